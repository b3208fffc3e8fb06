module ume_tile
  import ume_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [TILE_CHAINS-1:0]   scan_in,
  output logic [TILE_CHAINS-1:0]   scan_out,
  input  logic                     lane_in_valid,
  output logic                     lane_in_ready,
  input  logic [OPERAND_BITS-1:0]  lane_in_data,
  output logic                     lane_out_valid,
  output logic [7:0]               lane_out_tag,
  output logic [WORD_BITS-1:0]     lane_out_data,
  input  logic                     fire_valid,
  input  logic [7:0]               fire_tag,
  input  logic [5:0]               fire_slot,
  input  logic                     fire_parity,
  input  logic                     fire_write,
  input  logic                     fire_narrow,
  output logic                     staged_valid,
  output logic [5:0]               staged_slot,
  output logic                     staged_parity,
  input  logic                     cfg_valid,
  input  logic [5:0]               cfg_slot,
  input  logic                     cfg_parity,
  input  logic [CFG_WORD_BITS-1:0] cfg_word,
  input  logic                     cfg_clear,
  input  logic                     cfg_lane_enable
);

  localparam int COLUMNS = WORD_BITS / 64;

  // chains are stitched in the flow
  logic [TILE_CHAINS-1:0] unused_scan;

  assign unused_scan = scan_in;
  assign scan_out = '0;

  // staging
  logic                    read_enable;
  logic [6:0]              read_row;
  logic [WORD_BITS-1:0]    staging_data;
  logic [ADDRESS_BITS-1:0] staging_address;
  logic [ADDRESS_BITS-1:0] staging_base;
  logic [3:0]              staging_width;

  ume_tile_intake u_intake (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lane_in_valid   (lane_in_valid),
    .lane_in_ready   (lane_in_ready),
    .lane_in_data    (lane_in_data),
    .staged_valid    (staged_valid),
    .staged_slot     (staged_slot),
    .staged_parity   (staged_parity),
    .cfg_valid       (cfg_valid),
    .cfg_slot        (cfg_slot),
    .cfg_parity      (cfg_parity),
    .cfg_word        (cfg_word),
    .cfg_clear       (cfg_clear),
    .cfg_lane_enable (cfg_lane_enable),
    .read_enable     (read_enable),
    .read_row        (read_row),
    .read_data       (staging_data),
    .read_address    (staging_address),
    .read_base       (staging_base),
    .read_width      (staging_width)
  );

  // fire pipeline
  logic [7:0]           bank_address;
  logic [1:0]           bank_select;
  logic [1:0]           bank_write;
  logic                 writeback;
  logic [WORD_BITS-1:0] access_data;
  logic [WORD_BITS-1:0] access_mask;
  logic                 narrow_capture;
  logic                 bank_capture;
  logic                 bank_capture_row;
  logic                 merge_capture;
  logic                 forward;
  logic                 merged_capture;
  logic                 result_valid;
  logic [7:0]           result_tag;
  logic [7:0]           result_offset;
  logic [3:0]           result_width;

  ume_tile_pipeline u_pipeline (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .fire_valid       (fire_valid),
    .fire_tag         (fire_tag),
    .fire_slot        (fire_slot),
    .fire_parity      (fire_parity),
    .fire_write       (fire_write),
    .fire_narrow      (fire_narrow),
    .read_enable      (read_enable),
    .read_row         (read_row),
    .staging_data     (staging_data),
    .staging_address  (staging_address),
    .staging_base     (staging_base),
    .staging_width    (staging_width),
    .bank_address     (bank_address),
    .bank_select      (bank_select),
    .bank_write       (bank_write),
    .writeback        (writeback),
    .access_data      (access_data),
    .access_mask      (access_mask),
    .narrow_capture   (narrow_capture),
    .bank_capture     (bank_capture),
    .bank_capture_row (bank_capture_row),
    .merge_capture    (merge_capture),
    .forward          (forward),
    .merged_capture   (merged_capture),
    .result_valid     (result_valid),
    .result_tag       (result_tag),
    .result_offset    (result_offset),
    .result_width     (result_width)
  );

  // bank columns
  logic [WORD_BITS-1:0] source;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    ume_tile_column u_column (
      .clk              (clk),
      .scan_en          (scan_en),
      .bank_address     (bank_address),
      .bank_select      (bank_select),
      .bank_write       (bank_write),
      .writeback        (writeback),
      .access_data      (access_data[64*column +: 64]),
      .access_mask      (access_mask[64*column +: 64]),
      .narrow_capture   (narrow_capture),
      .bank_capture     (bank_capture),
      .bank_capture_row (bank_capture_row),
      .merge_capture    (merge_capture),
      .forward          (forward),
      .merged_capture   (merged_capture),
      .source           (source[64*column +: 64])
    );
  end

  // read alignment
  ume_tile_align u_align (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .result_valid   (result_valid),
    .result_tag     (result_tag),
    .result_offset  (result_offset),
    .result_width   (result_width),
    .source         (source),
    .lane_out_valid (lane_out_valid),
    .lane_out_tag   (lane_out_tag),
    .lane_out_data  (lane_out_data)
  );

endmodule
