module ume_top
  import ume_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ctl_clk,
  input  logic                    ctl_rst_n,
  input  logic                    edge_valid,
  output logic                    edge_ready,
  input  logic [6*CLOCKS-1:0]     edge_record,
  output logic                    step_done,
  input  logic                    reg_req,
  output logic                    reg_ack,
  input  logic                    reg_we,
  input  logic [11:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic [31:0]             reg_rdata,
  input  logic                    fab_in0_valid,
  output logic                    fab_in0_ready,
  input  logic [OPERAND_BITS-1:0] fab_in0_data,
  input  logic                    fab_in1_valid,
  output logic                    fab_in1_ready,
  input  logic [OPERAND_BITS-1:0] fab_in1_data,
  input  logic                    fab_in2_valid,
  output logic                    fab_in2_ready,
  input  logic [OPERAND_BITS-1:0] fab_in2_data,
  input  logic                    fab_in3_valid,
  output logic                    fab_in3_ready,
  input  logic [OPERAND_BITS-1:0] fab_in3_data,
  output logic                    fab_out0_valid,
  output logic [7:0]              fab_out0_tag,
  output logic [WORD_BITS-1:0]    fab_out0_data,
  output logic                    fab_out1_valid,
  output logic [7:0]              fab_out1_tag,
  output logic [WORD_BITS-1:0]    fab_out1_data,
  output logic                    fab_out2_valid,
  output logic [7:0]              fab_out2_tag,
  output logic [WORD_BITS-1:0]    fab_out2_data,
  output logic                    fab_out3_valid,
  output logic [7:0]              fab_out3_tag,
  output logic [WORD_BITS-1:0]    fab_out3_data,
  input  logic                    scan_en,
  // bits 23 to 20 are the top's own chains, stitched in the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ALL_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ALL_CHAINS-1:0]   scan_out
);

  logic [BANKS+1:0]         core_reset_n;
  logic [BANKS-1:0]         tile_reset_n;
  logic                     sched_reset_n;
  logic                     top_reset_n;
  logic                     control_reset_n;

  logic                     sched_edge_valid;
  logic                     sched_edge_ready;
  logic [6*CLOCKS-1:0]      sched_edge_record;
  logic                     sched_edge_enable;
  logic                     sched_step_done;

  logic                     request;
  logic                     held_write;
  logic [11:0]              held_address;
  logic [31:0]              held_wdata;
  logic                     core_ack;
  logic [31:0]              core_rdata;
  logic                     tbl_req;
  logic                     tbl_write;
  logic [11:0]              tbl_addr;
  logic [31:0]              tbl_wdata;
  logic                     tbl_ack;
  logic [31:0]              tbl_rdata;

  logic [BANKS-1:0]         fire_valid;
  logic [8*BANKS-1:0]       fire_tag;
  logic [6*BANKS-1:0]       fire_slot;
  logic [BANKS-1:0]         fire_parity;
  logic [BANKS-1:0]         fire_write;
  logic [BANKS-1:0]         fire_narrow;
  logic [BANKS-1:0]         staged_valid;
  logic [6*BANKS-1:0]       staged_slot;
  logic [BANKS-1:0]         staged_parity;
  logic [BANKS-1:0]         cfg_valid;
  logic [5:0]               cfg_slot;
  logic                     cfg_parity;
  logic [CFG_WORD_BITS-1:0] cfg_word;
  logic                     cfg_clear;
  logic                     cfg_lane_enable;

  logic [BANKS-1:0]         lane_in_valid;
  logic [BANKS-1:0]         lane_in_ready;
  logic [OPERAND_BITS-1:0]  lane_in_data [BANKS];
  logic [BANKS-1:0]         lane_out_valid;
  logic [7:0]               lane_out_tag [BANKS];
  logic [WORD_BITS-1:0]     lane_out_data [BANKS];
  logic [SCHED_CHAINS-1:0]  sched_scan_out;
  logic [TILE_CHAINS-1:0]   tile_scan_out [BANKS];

  // resets
  ume_top_reset #(
    .COPIES (BANKS + 2)
  ) u_core_reset (
    .clk          (clk),
    .reset_n      (rst_n),
    .reset_copy_n (core_reset_n)
  );

  ume_top_reset #(
    .COPIES (1)
  ) u_control_reset (
    .clk          (ctl_clk),
    .reset_n      (ctl_rst_n),
    .reset_copy_n (control_reset_n)
  );

  assign tile_reset_n = core_reset_n[BANKS-1:0];
  assign sched_reset_n = core_reset_n[BANKS];
  assign top_reset_n = core_reset_n[BANKS+1];

  // edge intake
  ume_top_edge_intake u_edge_intake (
    .clk               (clk),
    .rst_n             (top_reset_n),
    .test_enable       (scan_en),
    .edge_valid        (edge_valid),
    .edge_ready        (edge_ready),
    .edge_record       (edge_record),
    .step_done         (step_done),
    .sched_edge_valid  (sched_edge_valid),
    .sched_edge_ready  (sched_edge_ready),
    .sched_edge_record (sched_edge_record),
    .sched_edge_enable (sched_edge_enable),
    .sched_step_done   (sched_step_done)
  );

  // control port
  ume_top_control_port u_control_port (
    .ctl_clk      (ctl_clk),
    .ctl_rst_n    (control_reset_n),
    .test_enable  (scan_en),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .request      (request),
    .held_write   (held_write),
    .held_address (held_address),
    .held_wdata   (held_wdata),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata)
  );

  ume_top_control_core u_control_core (
    .clk          (clk),
    .rst_n        (top_reset_n),
    .test_enable  (scan_en),
    .request      (request),
    .held_write   (held_write),
    .held_address (held_address),
    .held_wdata   (held_wdata),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata),
    .tbl_req      (tbl_req),
    .tbl_write    (tbl_write),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_ack      (tbl_ack),
    .tbl_rdata    (tbl_rdata)
  );

  // fabric spine
  ume_top_spine u_spine0 (
    .clk            (clk),
    .rst_n          (top_reset_n),
    .test_enable    (scan_en),
    .lane_enable    (cfg_lane_enable),
    .lane_clear     (cfg_clear),
    .fab_in_valid   (fab_in0_valid),
    .fab_in_ready   (fab_in0_ready),
    .fab_in_data    (fab_in0_data),
    .fab_out_valid  (fab_out0_valid),
    .fab_out_tag    (fab_out0_tag),
    .fab_out_data   (fab_out0_data),
    .lane_in_valid  (lane_in_valid[0]),
    .lane_in_ready  (lane_in_ready[0]),
    .lane_in_data   (lane_in_data[0]),
    .lane_out_valid (lane_out_valid[0]),
    .lane_out_tag   (lane_out_tag[0]),
    .lane_out_data  (lane_out_data[0])
  );

  ume_top_spine u_spine1 (
    .clk            (clk),
    .rst_n          (top_reset_n),
    .test_enable    (scan_en),
    .lane_enable    (cfg_lane_enable),
    .lane_clear     (cfg_clear),
    .fab_in_valid   (fab_in1_valid),
    .fab_in_ready   (fab_in1_ready),
    .fab_in_data    (fab_in1_data),
    .fab_out_valid  (fab_out1_valid),
    .fab_out_tag    (fab_out1_tag),
    .fab_out_data   (fab_out1_data),
    .lane_in_valid  (lane_in_valid[1]),
    .lane_in_ready  (lane_in_ready[1]),
    .lane_in_data   (lane_in_data[1]),
    .lane_out_valid (lane_out_valid[1]),
    .lane_out_tag   (lane_out_tag[1]),
    .lane_out_data  (lane_out_data[1])
  );

  ume_top_spine u_spine2 (
    .clk            (clk),
    .rst_n          (top_reset_n),
    .test_enable    (scan_en),
    .lane_enable    (cfg_lane_enable),
    .lane_clear     (cfg_clear),
    .fab_in_valid   (fab_in2_valid),
    .fab_in_ready   (fab_in2_ready),
    .fab_in_data    (fab_in2_data),
    .fab_out_valid  (fab_out2_valid),
    .fab_out_tag    (fab_out2_tag),
    .fab_out_data   (fab_out2_data),
    .lane_in_valid  (lane_in_valid[2]),
    .lane_in_ready  (lane_in_ready[2]),
    .lane_in_data   (lane_in_data[2]),
    .lane_out_valid (lane_out_valid[2]),
    .lane_out_tag   (lane_out_tag[2]),
    .lane_out_data  (lane_out_data[2])
  );

  ume_top_spine u_spine3 (
    .clk            (clk),
    .rst_n          (top_reset_n),
    .test_enable    (scan_en),
    .lane_enable    (cfg_lane_enable),
    .lane_clear     (cfg_clear),
    .fab_in_valid   (fab_in3_valid),
    .fab_in_ready   (fab_in3_ready),
    .fab_in_data    (fab_in3_data),
    .fab_out_valid  (fab_out3_valid),
    .fab_out_tag    (fab_out3_tag),
    .fab_out_data   (fab_out3_data),
    .lane_in_valid  (lane_in_valid[3]),
    .lane_in_ready  (lane_in_ready[3]),
    .lane_in_data   (lane_in_data[3]),
    .lane_out_valid (lane_out_valid[3]),
    .lane_out_tag   (lane_out_tag[3]),
    .lane_out_data  (lane_out_data[3])
  );

  // port scheduler
  ume_sched u_sched (
    .clk             (clk),
    .rst_n           (sched_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (sched_scan_out),
    .edge_valid      (sched_edge_valid),
    .edge_ready      (sched_edge_ready),
    .edge_record     (sched_edge_record),
    .edge_enable     (sched_edge_enable),
    .step_done       (sched_step_done),
    .tbl_req         (tbl_req),
    .tbl_write       (tbl_write),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_ack         (tbl_ack),
    .tbl_rdata       (tbl_rdata),
    .fire_valid      (fire_valid),
    .fire_tag        (fire_tag),
    .fire_slot       (fire_slot),
    .fire_parity     (fire_parity),
    .fire_write      (fire_write),
    .fire_narrow     (fire_narrow),
    .staged_valid    (staged_valid),
    .staged_slot     (staged_slot),
    .staged_parity   (staged_parity),
    .cfg_valid       (cfg_valid),
    .cfg_slot        (cfg_slot),
    .cfg_parity      (cfg_parity),
    .cfg_word        (cfg_word),
    .cfg_clear       (cfg_clear),
    .cfg_lane_enable (cfg_lane_enable)
  );

  // bank tiles
  ume_tile u_tile0 (
    .clk             (clk),
    .rst_n           (tile_reset_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (tile_scan_out[0]),
    .lane_in_valid   (lane_in_valid[0]),
    .lane_in_ready   (lane_in_ready[0]),
    .lane_in_data    (lane_in_data[0]),
    .lane_out_valid  (lane_out_valid[0]),
    .lane_out_tag    (lane_out_tag[0]),
    .lane_out_data   (lane_out_data[0]),
    .fire_valid      (fire_valid[0]),
    .fire_tag        (fire_tag[7:0]),
    .fire_slot       (fire_slot[5:0]),
    .fire_parity     (fire_parity[0]),
    .fire_write      (fire_write[0]),
    .fire_narrow     (fire_narrow[0]),
    .staged_valid    (staged_valid[0]),
    .staged_slot     (staged_slot[5:0]),
    .staged_parity   (staged_parity[0]),
    .cfg_valid       (cfg_valid[0]),
    .cfg_slot        (cfg_slot),
    .cfg_parity      (cfg_parity),
    .cfg_word        (cfg_word),
    .cfg_clear       (cfg_clear),
    .cfg_lane_enable (cfg_lane_enable)
  );

  ume_tile u_tile1 (
    .clk             (clk),
    .rst_n           (tile_reset_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (tile_scan_out[1]),
    .lane_in_valid   (lane_in_valid[1]),
    .lane_in_ready   (lane_in_ready[1]),
    .lane_in_data    (lane_in_data[1]),
    .lane_out_valid  (lane_out_valid[1]),
    .lane_out_tag    (lane_out_tag[1]),
    .lane_out_data   (lane_out_data[1]),
    .fire_valid      (fire_valid[1]),
    .fire_tag        (fire_tag[15:8]),
    .fire_slot       (fire_slot[11:6]),
    .fire_parity     (fire_parity[1]),
    .fire_write      (fire_write[1]),
    .fire_narrow     (fire_narrow[1]),
    .staged_valid    (staged_valid[1]),
    .staged_slot     (staged_slot[11:6]),
    .staged_parity   (staged_parity[1]),
    .cfg_valid       (cfg_valid[1]),
    .cfg_slot        (cfg_slot),
    .cfg_parity      (cfg_parity),
    .cfg_word        (cfg_word),
    .cfg_clear       (cfg_clear),
    .cfg_lane_enable (cfg_lane_enable)
  );

  ume_tile u_tile2 (
    .clk             (clk),
    .rst_n           (tile_reset_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (tile_scan_out[2]),
    .lane_in_valid   (lane_in_valid[2]),
    .lane_in_ready   (lane_in_ready[2]),
    .lane_in_data    (lane_in_data[2]),
    .lane_out_valid  (lane_out_valid[2]),
    .lane_out_tag    (lane_out_tag[2]),
    .lane_out_data   (lane_out_data[2]),
    .fire_valid      (fire_valid[2]),
    .fire_tag        (fire_tag[23:16]),
    .fire_slot       (fire_slot[17:12]),
    .fire_parity     (fire_parity[2]),
    .fire_write      (fire_write[2]),
    .fire_narrow     (fire_narrow[2]),
    .staged_valid    (staged_valid[2]),
    .staged_slot     (staged_slot[17:12]),
    .staged_parity   (staged_parity[2]),
    .cfg_valid       (cfg_valid[2]),
    .cfg_slot        (cfg_slot),
    .cfg_parity      (cfg_parity),
    .cfg_word        (cfg_word),
    .cfg_clear       (cfg_clear),
    .cfg_lane_enable (cfg_lane_enable)
  );

  ume_tile u_tile3 (
    .clk             (clk),
    .rst_n           (tile_reset_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (tile_scan_out[3]),
    .lane_in_valid   (lane_in_valid[3]),
    .lane_in_ready   (lane_in_ready[3]),
    .lane_in_data    (lane_in_data[3]),
    .lane_out_valid  (lane_out_valid[3]),
    .lane_out_tag    (lane_out_tag[3]),
    .lane_out_data   (lane_out_data[3]),
    .fire_valid      (fire_valid[3]),
    .fire_tag        (fire_tag[31:24]),
    .fire_slot       (fire_slot[23:18]),
    .fire_parity     (fire_parity[3]),
    .fire_write      (fire_write[3]),
    .fire_narrow     (fire_narrow[3]),
    .staged_valid    (staged_valid[3]),
    .staged_slot     (staged_slot[23:18]),
    .staged_parity   (staged_parity[3]),
    .cfg_valid       (cfg_valid[3]),
    .cfg_slot        (cfg_slot),
    .cfg_parity      (cfg_parity),
    .cfg_word        (cfg_word),
    .cfg_clear       (cfg_clear),
    .cfg_lane_enable (cfg_lane_enable)
  );

  // scan outputs of the top's own chains are tied off until the flow stitches them
  assign scan_out = {{TOP_CHAINS{1'b0}}, sched_scan_out, tile_scan_out[3], tile_scan_out[2], tile_scan_out[1], tile_scan_out[0]};

endmodule
