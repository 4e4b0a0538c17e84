// Nankeen-M13 receive framer and M13 demultiplexer
module m13_rx #(
  parameter int UPD_BITS = 8
) (
  // Clocks, resets and test
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       test_mode,

  // Line input
  input  logic       li_valid,
  input  logic [3:0] li_chan,
  input  logic [7:0] li_data,

  // DS1 output
  output logic       ds1_valid,
  output logic [8:0] ds1_trib,
  output logic [7:0] ds1_data,
  input  logic       ds1_ready,

  // Register ring
  input  logic       ring_in_valid,
  input  logic       ring_in_sof,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic       ring_out_sof,
  output logic [7:0] ring_out_data,

  // Scan
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // Stop elaboration for any update width but 8
  if (UPD_BITS != 8) begin : g_upd_bits_check
    $fatal(1, "m13_rx: UPD_BITS is %0d, and only 8 is built", UPD_BITS);
  end

  // Tie the chain outputs low until the chains are stitched
  assign scan_out = 8'h00;

  // Resets
  logic core_rst_n;
  logic ring_node_rst_n;

  m13_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  m13_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_node_rst_n)
  );

  // Configuration
  logic [23:0] cfg_mode;
  logic [11:0] cfg_enable;
  logic [11:0] cfg_restart;
  logic [3:0]  cfg_ds3_hunt;
  logic [3:0]  cfg_ds2_hunt;
  logic [7:0]  cfg_lof_set;

  // Register access between the ring node and the core
  logic        reg_req;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_write;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_found;
  logic        reg_in_reset;

  logic        alarm_rd_en;
  logic [7:0]  alarm_rd_addr;
  logic [31:0] alarm_rd_data;

  // Line input to the DS3 engine and the alarm stage
  logic        lin_valid;
  logic [11:0] lin_sel;
  logic [3:0]  lin_line;
  logic [1:0]  lin_mode;
  logic [7:0]  lin_data;

  logic        lb_valid;
  logic [3:0]  lb_line;
  logic [7:0]  lb_data;
  logic        ev_dropped;

  // DS3 engine outputs
  logic        item_valid;
  logic [6:0]  item_key;
  logic [7:0]  item_data;
  logic [11:0] line_frame_start;
  logic [11:0] line_oof;

  logic        ev3_valid;
  logic [3:0]  ev3_line;
  logic [3:0]  ev3_f_errors;
  logic        ev3_p_error;
  logic        ev3_cp_error;
  logic        ev3_febe;
  logic        ev3_rdi;
  logic        ev3_rdi_value;

  // DS2 engine outputs
  logic [83:0] ds2_oof;
  logic [83:0] ds2_ais;
  logic        ev2_valid;
  logic [3:0]  ev2_line;
  logic [3:0]  ev2_f_errors;

  // Finished payload groups between the DS2 engine and the buffer stage
  logic        grp_commit;
  logic        grp_tag;
  logic        grp_flush;
  logic        grp_start;
  logic [6:0]  grp_key;
  logic [3:0]  grp_tag_lanes;
  logic [2:0]  grp_tag_bit;
  logic [2:0]  grp_tag_index;
  logic [11:0] grp_line_flush;
  logic        grp_rd_req;
  logic [8:0]  grp_rd_addr;
  logic        grp_rd_grant;
  logic [31:0] grp_rd_data;

  // Buffer stage outputs
  logic        ev_overflow;

  m13_line_input u_line_input (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .li_valid   (li_valid),
    .li_chan    (li_chan),
    .li_data    (li_data),
    .cfg_mode   (cfg_mode),
    .cfg_enable (cfg_enable),
    .lin_valid  (lin_valid),
    .lin_sel    (lin_sel),
    .lin_line   (lin_line),
    .lin_mode   (lin_mode),
    .lin_data   (lin_data),
    .lb_valid   (lb_valid),
    .lb_line    (lb_line),
    .lb_data    (lb_data),
    .ev_dropped (ev_dropped)
  );

  m13_ds3_engine u_ds3_engine (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .lin_valid        (lin_valid),
    .lin_sel          (lin_sel),
    .lin_line         (lin_line),
    .lin_mode         (lin_mode),
    .lin_data         (lin_data),
    .cfg_restart      (cfg_restart),
    .cfg_ds3_hunt     (cfg_ds3_hunt),
    .item_valid       (item_valid),
    .item_key         (item_key),
    .item_data        (item_data),
    .line_frame_start (line_frame_start),
    .line_oof         (line_oof),
    .ev3_valid        (ev3_valid),
    .ev3_line         (ev3_line),
    .ev3_f_errors     (ev3_f_errors),
    .ev3_p_error      (ev3_p_error),
    .ev3_cp_error     (ev3_cp_error),
    .ev3_febe         (ev3_febe),
    .ev3_rdi          (ev3_rdi),
    .ev3_rdi_value    (ev3_rdi_value)
  );

  m13_ds2_engine u_ds2_engine (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cfg_mode         (cfg_mode),
    .cfg_restart      (cfg_restart),
    .cfg_ds2_hunt     (cfg_ds2_hunt),
    .item_valid       (item_valid),
    .item_key         (item_key),
    .item_data        (item_data),
    .line_frame_start (line_frame_start),
    .ds2_oof          (ds2_oof),
    .ds2_ais          (ds2_ais),
    .ev2_valid        (ev2_valid),
    .ev2_line         (ev2_line),
    .ev2_f_errors     (ev2_f_errors),
    .grp_commit       (grp_commit),
    .grp_tag          (grp_tag),
    .grp_flush        (grp_flush),
    .grp_start        (grp_start),
    .grp_key          (grp_key),
    .grp_tag_lanes    (grp_tag_lanes),
    .grp_tag_bit      (grp_tag_bit),
    .grp_tag_index    (grp_tag_index),
    .grp_line_flush   (grp_line_flush),
    .grp_rd_req       (grp_rd_req),
    .grp_rd_addr      (grp_rd_addr),
    .grp_rd_grant     (grp_rd_grant),
    .grp_rd_data      (grp_rd_data)
  );

  m13_buffer_stage u_buffer_stage (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .grp_commit     (grp_commit),
    .grp_tag        (grp_tag),
    .grp_flush      (grp_flush),
    .grp_start      (grp_start),
    .grp_key        (grp_key),
    .grp_tag_lanes  (grp_tag_lanes),
    .grp_tag_bit    (grp_tag_bit),
    .grp_tag_index  (grp_tag_index),
    .grp_line_flush (grp_line_flush),
    .grp_rd_req     (grp_rd_req),
    .grp_rd_addr    (grp_rd_addr),
    .grp_rd_grant   (grp_rd_grant),
    .grp_rd_data    (grp_rd_data),
    .ds1_valid      (ds1_valid),
    .ds1_trib       (ds1_trib),
    .ds1_data       (ds1_data),
    .ds1_ready      (ds1_ready),
    .ev_overflow    (ev_overflow)
  );

  m13_alarm u_alarm (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cfg_mode     (cfg_mode),
    .cfg_restart  (cfg_restart),
    .cfg_lof_set  (cfg_lof_set),
    .lb_valid     (lb_valid),
    .lb_line      (lb_line),
    .lb_data      (lb_data),
    .ev_dropped   (ev_dropped),
    .line_oof     (line_oof),
    .line_frame_start (line_frame_start),
    .ev3_valid    (ev3_valid),
    .ev3_line     (ev3_line),
    .ev3_f_errors (ev3_f_errors),
    .ev3_p_error  (ev3_p_error),
    .ev3_cp_error (ev3_cp_error),
    .ev3_febe     (ev3_febe),
    .ev3_rdi      (ev3_rdi),
    .ev3_rdi_value (ev3_rdi_value),
    .ds2_oof      (ds2_oof),
    .ds2_ais      (ds2_ais),
    .ev2_valid    (ev2_valid),
    .ev2_line     (ev2_line),
    .ev2_f_errors (ev2_f_errors),
    .ev_overflow  (ev_overflow),
    .alarm_rd_en   (alarm_rd_en),
    .alarm_rd_addr (alarm_rd_addr),
    .alarm_rd_data (alarm_rd_data)
  );

  m13_config u_config (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .reg_req      (reg_req),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_write    (reg_write),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_found    (reg_found),
    .reg_in_reset (reg_in_reset),
    .alarm_rd_en   (alarm_rd_en),
    .alarm_rd_addr (alarm_rd_addr),
    .alarm_rd_data (alarm_rd_data),
    .cfg_mode     (cfg_mode),
    .cfg_enable   (cfg_enable),
    .cfg_restart  (cfg_restart),
    .cfg_ds3_hunt (cfg_ds3_hunt),
    .cfg_ds2_hunt (cfg_ds2_hunt),
    .cfg_lof_set  (cfg_lof_set)
  );

  m13_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_node_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .reg_req        (reg_req),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_write      (reg_write),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_found      (reg_found),
    .reg_in_reset   (reg_in_reset)
  );

endmodule
