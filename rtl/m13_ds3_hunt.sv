// DS3 and E3 hunt RAM pipeline
module m13_ds3_hunt (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        op_valid,
  input  logic        op_rcw,
  input  logic        op_e3,
  input  logic        op_sel,
  input  logic [3:0]  op_line,
  input  logic [7:0]  op_slot,
  input  logic [9:0]  op_hw,
  input  logic        op_lane,
  input  logic [7:0]  op_bits,
  input  logic [7:0]  op_excl,

  output logic        ram_wr_en,
  output logic [8:0]  ram_wr_addr,
  output logic [3:0]  ram_wr_mask,
  output logic [31:0] ram_wr_data,
  output logic        ram_rd_en,
  output logic [8:0]  ram_rd_addr,
  input  logic [31:0] ram_rd_data,

  output logic        mb_valid,
  output logic [3:0]  mb_line,
  output logic [7:0]  mb_slot,
  output logic [2:0]  mb_bit,

  output logic        busy
);

  // Hunt algorithm
  //
  // DS3: a line's 85 slots are the 85 bytes of one 680-bit M-subframe,
  // counted from the byte at which the hunt started. Each slot is a
  // half-word: the low byte holds the value seen at each of its 8 bit
  // positions, the high byte a failed flag for each. The first pass writes
  // every slot (values, no failures). Each of the next DS3_HUNT passes reads
  // the slot, sets the failed flag of every position whose value changed,
  // and writes the new values back. F-bit positions never change, so they
  // survive. In the last pass the first surviving position with value 1 is
  // the candidate, and the line switches to verification when its slot
  // comes round again. A candidate that fails verification is marked
  // failed at its next read, and selection runs again on the survivors.
  //
  // E3: a slot is one byte lane per line byte of one half of the 1,536-bit
  // frame (bytes 0 to 127, then 128 to 191), holding a flag for each bit
  // position at which the alignment signal ended. The first pass writes the
  // flags seen, the second ANDs in the flags of the next frame and takes the
  // first survivor, and the line switches when that byte comes round in the
  // third frame. With no survivor the hunt moves to the other half.
  //
  // Read-modify-write window: a read presented in cycle c returns data in
  // c+2, and the write of its result is presented in c+3. A slot is read
  // again only a whole pass later (85 or 192 bytes of its line), so no key
  // comes back inside the window and no forwarding is needed. Neighbouring
  // slots of a line sit in different words. Only the last and first words of
  // two lines' regions can meet: a read presented together with a write of
  // the same word is dropped, and that slot misses one comparison.

  typedef struct packed {
    logic       rcw;
    logic       e3;
    logic       sel;
    logic [3:0] line;
    logic [7:0] slot;
    logic [9:0] hw;
    logic       lane;
    logic [7:0] bits;
    logic [7:0] excl;
  } hunt_op_t;

  hunt_op_t op_in;
  hunt_op_t p1_op;
  hunt_op_t p2_op;
  hunt_op_t p3_op;

  logic p1_valid;
  logic p2_valid;
  logic p3_valid;

  logic collide;

  logic [15:0] half_word;
  logic [7:0]  lane_byte;
  logic [7:0]  new_flags;
  logic [15:0] new_half;
  logic [7:0]  survivors;
  logic [31:0] wr_data_next;
  logic [3:0]  wr_mask_next;
  logic        found;
  logic [2:0]  found_bit;

  assign op_in = '{rcw: op_rcw, e3: op_e3, sel: op_sel, line: op_line, slot: op_slot,
                   hw: op_hw, lane: op_lane, bits: op_bits, excl: op_excl};

  // Drop a read that meets the write of the same word
  assign collide = p3_valid && p3_op.hw[9:1] == op_hw[9:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid  <= 1'b0;
      p2_valid  <= 1'b0;
      p3_valid  <= 1'b0;
      ram_rd_en <= 1'b0;
    end else begin
      p1_valid  <= op_valid && !(op_rcw && collide);
      p2_valid  <= p1_valid;
      p3_valid  <= p2_valid;
      ram_rd_en <= op_valid && op_rcw && !collide;
    end
  end

  always_ff @(posedge clk) begin
    p1_op       <= op_in;
    p2_op       <= p1_op;
    p3_op       <= p2_op;
    ram_rd_addr <= op_hw[9:1];
  end

  // Compare and update the slot
  always_comb begin
    half_word = p3_op.hw[0] ? ram_rd_data[31:16] : ram_rd_data[15:0];
    lane_byte = ram_rd_data[8*{p3_op.hw[0], p3_op.lane} +: 8];

    if (p3_op.e3) begin
      new_flags    = p3_op.rcw ? lane_byte & p3_op.bits : p3_op.bits;
      new_half     = '0;
      survivors    = new_flags;
      wr_data_next = {4{new_flags}};
      wr_mask_next = 4'b0001 << {p3_op.hw[0], p3_op.lane};
    end else begin
      new_flags    = p3_op.rcw ? half_word[15:8] | (half_word[7:0] ^ p3_op.bits) | p3_op.excl : 8'h00;
      new_half     = {new_flags, p3_op.bits};
      survivors    = p3_op.bits & ~new_flags;
      wr_data_next = {2{new_half}};
      wr_mask_next = p3_op.hw[0] ? 4'b1100 : 4'b0011;
    end

    found     = p3_valid && p3_op.rcw && p3_op.sel && |survivors;
    found_bit = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (survivors[i]) begin
        found_bit = 3'(i);
      end
    end
  end

  // Write back and report a candidate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_wr_en <= 1'b0;
      mb_valid  <= 1'b0;
    end else begin
      ram_wr_en <= p3_valid;
      mb_valid  <= found;
    end
  end

  always_ff @(posedge clk) begin
    ram_wr_addr <= p3_op.hw[9:1];
    ram_wr_mask <= wr_mask_next;
    ram_wr_data <= wr_data_next;
    mb_line     <= p3_op.line;
    mb_slot     <= p3_op.slot;
    mb_bit      <= found_bit;
  end

  assign busy = p1_valid || p2_valid || p3_valid || ram_rd_en || ram_wr_en || mb_valid;

endmodule
