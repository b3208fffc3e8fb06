module ume_top_spine
  import ume_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    lane_enable,
  input  logic                    lane_clear,
  input  logic                    fab_in_valid,
  output logic                    fab_in_ready,
  input  logic [OPERAND_BITS-1:0] fab_in_data,
  output logic                    fab_out_valid,
  output logic [7:0]              fab_out_tag,
  output logic [WORD_BITS-1:0]    fab_out_data,
  output logic                    lane_in_valid,
  input  logic                    lane_in_ready,
  output logic [OPERAND_BITS-1:0] lane_in_data,
  input  logic                    lane_out_valid,
  input  logic [7:0]              lane_out_tag,
  input  logic [WORD_BITS-1:0]    lane_out_data
);

  logic return_clk;

  // operand lane
  ume_top_skid_buffer #(
    .WIDTH (OPERAND_BITS)
  ) u_operand_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .enable      (lane_enable),
    .clear       (lane_clear),
    .in_valid    (fab_in_valid),
    .in_ready    (fab_in_ready),
    .in_data     (fab_in_data),
    .out_valid   (lane_in_valid),
    .out_ready   (lane_in_ready),
    .out_data    (lane_in_data)
  );

  // return register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_out_valid <= 1'b0;
    end else begin
      fab_out_valid <= lane_out_valid;
    end
  end

  ume_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (lane_out_valid),
    .test_enable (test_enable),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    fab_out_tag <= lane_out_tag;
    fab_out_data <= lane_out_data;
  end

endmodule
