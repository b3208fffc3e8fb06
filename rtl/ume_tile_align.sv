module ume_tile_align
  import ume_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 result_valid,
  input  logic [7:0]           result_tag,
  input  logic [7:0]           result_offset,
  input  logic [3:0]           result_width,
  input  logic [WORD_BITS-1:0] source,
  output logic                 lane_out_valid,
  output logic [7:0]           lane_out_tag,
  output logic [WORD_BITS-1:0] lane_out_data
);

  localparam int COLUMN_BITS = 64;

  // coarse shift by whole columns
  // fields of 128 bits or more start at column 0 or 2 and smaller ones sit inside one column,
  // so only the low two columns need a selector
  logic [WORD_BITS-1:0] coarse;

  always_comb begin
    case (result_offset[7:6])
      2'd0: coarse[63:0] = source[63:0];
      2'd1: coarse[63:0] = source[127:64];
      2'd2: coarse[63:0] = source[191:128];
      default: coarse[63:0] = source[255:192];
    endcase
    coarse[127:64] = result_offset[7] ? source[255:192] : source[127:64];
    coarse[255:128] = source[255:128];
  end

  // alignment register
  logic                 aligned_clk;
  logic                 aligned_valid;
  logic [7:0]           aligned_tag;
  logic [5:0]           aligned_offset;
  logic [3:0]           aligned_width;
  logic [WORD_BITS-1:0] aligned;

  ume_clock_gate u_aligned_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (aligned_clk)
  );

  always_ff @(posedge aligned_clk) begin
    aligned_tag <= result_tag;
    aligned_offset <= result_offset[5:0];
    aligned_width <= result_width;
    aligned <= coarse;
  end

  // fine shift and width mask
  logic [COLUMN_BITS-1:0] shifted;
  logic [COLUMN_BITS-1:0] low_mask;
  logic [WORD_BITS-1:0] field;

  assign shifted = aligned[COLUMN_BITS-1:0] >> aligned_offset;

  always_comb begin
    for (int index = 0; index < COLUMN_BITS; index++) begin
      low_mask[index] = index < (1 << aligned_width);
    end
  end

  assign field[63:0] = shifted & low_mask;
  assign field[127:64] = (aligned_width >= 4'd7) ? aligned[127:64] : '0;
  assign field[255:128] = (aligned_width >= 4'd8) ? aligned[255:128] : '0;

  // tile output register
  logic output_clk;

  ume_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (aligned_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    lane_out_tag <= aligned_tag;
    lane_out_data <= field;
  end

  // read data at the alignment when a reset starts
  reset_meets_result: cover property (@(posedge clk) !rst_n && result_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
      lane_out_valid <= 1'b0;
    end else begin
      aligned_valid <= result_valid;
      lane_out_valid <= aligned_valid;
    end
  end

endmodule
