module ume_top_control_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        request,
  input  logic        held_write,
  input  logic [11:0] held_address,
  input  logic [31:0] held_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,
  output logic        tbl_req,
  output logic        tbl_write,
  output logic [11:0] tbl_addr,
  output logic [31:0] tbl_wdata,
  input  logic        tbl_ack,
  input  logic [31:0] tbl_rdata
);

  logic request_sync;
  logic busy;
  logic dropped;
  logic ack_q;
  logic field_clk;
  logic rdata_clk;

  logic start;
  logic drop;
  logic finish;
  logic ack_set;

  // the request synchronizer has no core reset, so that it keeps following the control side
  ume_synchronizer u_request_synchronizer (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // action sequence
  // a request that is still high after a core reset and not yet acknowledged is started again
  assign start = request_sync & ~ack_q & ~busy;
  assign drop = busy & ~request_sync;
  assign finish = busy & tbl_ack;
  assign ack_set = finish & ~drop & ~dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  // a request that falls during its action is finished without acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n || !busy || tbl_ack) begin
      dropped <= 1'b0;
    end else if (drop) begin
      dropped <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_req <= 1'b0;
    end else begin
      tbl_req <= start;
    end
  end

  // table request fields
  ume_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    tbl_write <= held_write;
    tbl_addr <= held_address;
    tbl_wdata <= held_wdata;
  end

  // acknowledge and read data
  // neither is cleared by a core reset, both are kept until the synchronized request falls
  always_ff @(posedge clk) begin
    if (!request_sync) begin
      ack_q <= 1'b0;
    end else if (ack_set) begin
      ack_q <= 1'b1;
    end
  end

  ume_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    core_rdata <= tbl_rdata;
  end

  assign core_ack = ack_q;

endmodule
