module ume_top_control_port (
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        test_enable,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        held_write,
  output logic [11:0] held_address,
  output logic [31:0] held_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic request_in;
  logic request_q;
  logic ack_q;
  logic core_ack_sync;
  logic core_busy;
  logic field_clk;
  logic rdata_clk;

  logic launch;
  logic capture;
  logic release_request;

  // port request
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      request_in <= 1'b0;
    end else begin
      request_in <= reg_req;
    end
  end

  // port fields
  // they are taken at the edge that takes reg_req and stay still until the request is
  // released, because a requester reset with the port may change them before the launch
  ume_clock_gate u_field_gate (
    .clk         (ctl_clk),
    .enable      (~request_in & ~request_q),
    .test_enable (test_enable),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    held_write <= reg_we;
    held_address <= reg_addr;
    held_wdata <= reg_wdata;
  end

  // core acknowledge
  ume_synchronizer u_ack_synchronizer (
    .clk      (ctl_clk),
    .async_in (core_ack),
    .sync_out (core_ack_sync)
  );

  // the copy resets to busy, so that no request is passed on before the core acknowledge is seen low
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      core_busy <= 1'b1;
    end else begin
      core_busy <= core_ack_sync;
    end
  end

  // four-phase handshake
  assign launch = request_in & ~request_q & ~ack_q & ~core_busy;
  assign capture = request_q & ~ack_q & core_busy;
  assign release_request = ack_q & ~request_in;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      request_q <= 1'b0;
    end else if (launch) begin
      request_q <= 1'b1;
    end else if (release_request) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      ack_q <= 1'b0;
    end else if (capture) begin
      ack_q <= 1'b1;
    end else if (release_request) begin
      ack_q <= 1'b0;
    end
  end

  // read data
  ume_clock_gate u_rdata_gate (
    .clk         (ctl_clk),
    .enable      (capture | ~ctl_rst_n),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!ctl_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= core_rdata;
    end
  end

  assign reg_ack = ack_q;
  assign request = request_q;

endmodule
