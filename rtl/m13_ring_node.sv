// Register ring node
module m13_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // Ring
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sof,
  output logic [7:0]  ring_out_data,

  // Request to the core
  output logic        reg_req,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  output logic        reg_write,

  // Answer from the core
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_found,
  input  logic        reg_in_reset
);

  localparam logic [3:0] STATUS_OK          = 4'h8;
  localparam logic [3:0] STATUS_NOT_READY   = 4'h9;
  localparam logic [3:0] STATUS_BUSY        = 4'hA;
  localparam logic [3:0] STATUS_NO_REGISTER = 4'hB;
  localparam logic [3:0] STATUS_NO_COMMAND  = 4'hC;

  // Delay line, with the output register as the 24th stage
  localparam int STAGES = 23;
  localparam int HEAD   = 7;

  // The late patch sits where a core at twice the ring clock has answered before byte 1 arrives,
  // and where byte 7 has passed before a frame 16 cycles behind can start the next access.
  localparam int LATE = 15;

  // Cycles from the start of an access until bytes 1, 4 and 7 reach the late patch
  localparam logic [3:0] AGE_STATUS = 4'd8;
  localparam logic [3:0] AGE_DATA   = 4'd11;
  localparam logic [3:0] AGE_LAST   = 4'd14;

  logic [STAGES-1:0]      line_valid;
  logic [STAGES-1:0]      line_sof;
  logic [STAGES-1:0][7:0] line_data;
  logic [STAGES-1:0][7:0] next_data;
  logic                   in_frame;

  logic                   ack_seen;
  logic                   core_reset_seen;

  logic                   pending;
  logic [3:0]             age;
  logic                   answered;
  logic                   cut;
  logic                   use_answer;

  // Synchronize the core's acknowledge and reset flag.
  // Both read 0 for two cycles after a ring reset, which is safe because no frame reaches the
  // head stage in fewer than eight.
  m13_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (reg_ack),
    .q     (ack_seen)
  );

  m13_sync u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (reg_in_reset),
    .q     (core_reset_seen)
  );

  // Decide on a frame whose byte 0 has reached the head stage
  logic       frame_head;
  logic       for_node;
  logic [7:0] command;
  logic       known_command;
  logic       handshake_busy;
  logic       start;
  logic       early_patch;
  logic [3:0] early_status;

  assign frame_head     = line_valid[HEAD] & line_sof[HEAD];
  assign for_node       = frame_head & (line_data[HEAD] == 8'h00);
  assign command        = line_data[HEAD-1];
  assign known_command  = (command == 8'h01) | (command == 8'h02);
  assign handshake_busy = reg_req | ack_seen | pending;
  assign start          = for_node & known_command & ~core_reset_seen & ~handshake_busy;
  assign early_patch    = for_node & ~start;

  always_comb begin
    if (!known_command) begin
      early_status = STATUS_NO_COMMAND;
    end else if (core_reset_seen) begin
      early_status = STATUS_NOT_READY;
    end else begin
      early_status = STATUS_BUSY;
    end
  end

  // Fix the status of the executed access as byte 1 passes the late patch
  logic       answer_good;
  logic [3:0] late_status;

  assign answer_good = answered & ~cut & ~core_reset_seen;
  assign late_status = !answer_good ? STATUS_NOT_READY :
                       reg_found    ? STATUS_OK : STATUS_NO_REGISTER;

  // Pick read data bytes 4 to 7, most significant first.
  // They come straight from the core's answer flops, which hold until the next access, and no
  // access starts while a frame waits for its patch.
  logic [7:0] answer_byte;

  always_comb begin
    case (age)
      AGE_DATA:        answer_byte = reg_rdata[31:24];
      AGE_DATA + 4'd1: answer_byte = reg_rdata[23:16];
      AGE_DATA + 4'd2: answer_byte = reg_rdata[15:8];
      default:         answer_byte = reg_rdata[7:0];
    endcase
  end

  // Patch the bytes as they move along the line
  always_comb begin
    next_data[0] = ring_in_data;
    for (int stage = 1; stage < STAGES; stage++) begin
      next_data[stage] = line_data[stage-1];
    end

    // Status of a frame that starts no access
    if (early_patch) begin
      next_data[HEAD] = {early_status, line_data[HEAD-1][3:0]};
    end

    // Hop count of every frame
    if (frame_head) begin
      next_data[HEAD+1] = line_data[HEAD] - 8'd1;
    end

    // Status and read data of an executed access
    if (pending && age == AGE_STATUS) begin
      next_data[LATE+1] = {late_status, line_data[LATE][3:0]};
    end
    if (pending && use_answer && age >= AGE_DATA) begin
      next_data[LATE+1] = answer_byte;
    end
  end

  always_ff @(posedge ring_clk) begin
    line_data <= next_data;
  end

  // Carry valid and sof, and drop a frame's tail when its head came during reset
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      line_valid <= '0;
      line_sof   <= '0;
      in_frame   <= 1'b0;
    end else begin
      line_valid <= {line_valid[STAGES-2:1], line_valid[0] & (line_sof[0] | in_frame), ring_in_valid};
      line_sof   <= {line_sof[STAGES-2:0], ring_in_sof};
      in_frame   <= line_valid[0] & (line_sof[0] | in_frame);
    end
  end

  // Register the outputs, with zero data between frames
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_sof   <= 1'b0;
      ring_out_data  <= 8'h00;
    end else begin
      ring_out_valid <= line_valid[STAGES-1];
      ring_out_sof   <= line_sof[STAGES-1];
      ring_out_data  <= line_valid[STAGES-1] ? line_data[STAGES-1] : 8'h00;
    end
  end

  // Load the request fields when an access starts
  always_ff @(posedge ring_clk) begin
    if (start) begin
      reg_addr  <= {line_data[HEAD-2], line_data[HEAD-3]};
      reg_wdata <= {line_data[HEAD-4], line_data[HEAD-5], line_data[HEAD-6], line_data[HEAD-7]};
      reg_write <= command[1];
    end
  end

  // Run the handshake and track the frame until its last byte is patched
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      reg_req    <= 1'b0;
      pending    <= 1'b0;
      age        <= 4'd0;
      answered   <= 1'b0;
      cut        <= 1'b0;
      use_answer <= 1'b0;
    end else begin
      if (start) begin
        reg_req    <= 1'b1;
        pending    <= 1'b1;
        age        <= 4'd0;
        answered   <= 1'b0;
        cut        <= 1'b0;
        use_answer <= 1'b0;
      end else begin
        if (reg_req && (ack_seen || core_reset_seen)) begin
          reg_req <= 1'b0;
        end
        if (reg_req && ack_seen) begin
          answered <= 1'b1;
        end
        if (pending && core_reset_seen) begin
          cut <= 1'b1;
        end
        if (pending) begin
          age <= age + 4'd1;
        end
        if (pending && age == AGE_STATUS) begin
          use_answer <= answer_good & ~reg_write;
        end
        if (pending && age == AGE_LAST) begin
          pending <= 1'b0;
        end
      end
    end
  end

  // Check that the request fields hold while the request is raised
  // The check is held off until the reset is known to be released, because the reset
  // synchronizer's output is unknown before its second clock edge.
  request_stable : assert property (@(posedge ring_clk) disable iff (ring_rst_n !== 1'b1) reg_req && $past(reg_req) |-> $stable({reg_addr, reg_wdata, reg_write}));

endmodule
