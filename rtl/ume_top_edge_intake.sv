module ume_top_edge_intake
  import ume_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  edge_valid,
  output logic                  edge_ready,
  input  logic [6*CLOCKS-1:0]   edge_record,
  output logic                  step_done,
  output logic                  sched_edge_valid,
  input  logic                  sched_edge_ready,
  output logic [6*CLOCKS-1:0]   sched_edge_record,
  input  logic                  sched_edge_enable,
  input  logic                  sched_step_done
);

  // record buffer
  ume_top_skid_buffer #(
    .WIDTH (6 * CLOCKS)
  ) u_record_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .enable      (sched_edge_enable),
    .clear       (1'b0),
    .in_valid    (edge_valid),
    .in_ready    (edge_ready),
    .in_data     (edge_record),
    .out_valid   (sched_edge_valid),
    .out_ready   (sched_edge_ready),
    .out_data    (sched_edge_record)
  );

  // step done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_done <= 1'b0;
    end else begin
      step_done <= sched_step_done;
    end
  end

endmodule
