module ume_top_reset #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_n,
  output logic [COPIES-1:0] reset_copy_n
);

  logic synchronized_n;

  ume_synchronizer u_synchronizer (
    .clk      (clk),
    .async_in (reset_n),
    .sync_out (synchronized_n)
  );

  // one register for each destination, so that each can be placed beside the logic it resets
  // synthesis merges equal registers, so the flow must keep these apart
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    logic copy_q;

    always_ff @(posedge clk) begin
      copy_q <= synchronized_n;
    end

    assign reset_copy_n[i] = copy_q;
  end

endmodule
