module ume_control_port (
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  output logic        reg_req,
  input  logic        reg_ack,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import ume_bench::*;

  // request lines change shortly after the edge, as a register would drive them
  localparam real DRIVE_DELAY = 0.05;
  localparam int ACK_LIMIT = 20000;

  logic        ack_before;
  logic [31:0] data_before;
  longint      requests;
  longint      raise_cycle;

  control_request_t request;
  logic [31:0]      answer;
  bit               dropped;

  // requests are served here, so that callers stay small
  initial begin
    forever begin
      @(posedge ctl_clk);
      if (control_requests.size() > 0) begin
        request = control_requests[0];
        access(request.write, request.address, request.data, answer, dropped);
        void'(control_requests.pop_front());
        control_answers.push_back(answer);
        control_dropped.push_back(dropped);
        control_served++;
      end
    end
  end

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    ack_before = 1'b0;
    data_before = '0;
    requests = 0;
  end

  // read data must hold while the acknowledge is high
  always @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      ack_before <= 1'b0;
    end else begin
      if (reg_ack && ack_before && reg_rdata !== data_before) begin
        fail($sformatf("reg_rdata changed from %h to %h with reg_ack high", data_before, reg_rdata));
      end
      if (reg_ack && !ack_before && !reg_req) begin
        fail("reg_ack rose with no request");
      end
      ack_before <= reg_ack;
      data_before <= reg_rdata;
    end
  end

  // bus driven directly by a test
  // Call it only while no queued request is served, because access() drives the same lines.
  task automatic present(input bit request, input bit write, input logic [11:0] address, input logic [31:0] wdata);
    if (request && !reg_req) begin
      raise_cycle = cycle;
      requests++;
    end
    reg_req = request;
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;
  endtask

  // four-phase request, dropped when a control reset ends it first
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata, output logic [31:0] rdata, output bit dropped);
    int waited = 0;
    dropped = 1'b0;
    rdata = '0;
    while (!ctl_rst_n) begin
      @(posedge ctl_clk);
    end
    #(DRIVE_DELAY);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;
    raise_cycle = cycle;
    requests++;

    do begin
      @(posedge ctl_clk);
      waited++;
      if (!ctl_rst_n) begin
        #(DRIVE_DELAY);
        reg_req = 1'b0;
        dropped = 1'b1;
        return;
      end
    end while (!reg_ack && waited < ACK_LIMIT);
    if (!reg_ack) begin
      fail($sformatf("no acknowledge for a request to %h", address));
      #(DRIVE_DELAY);
      reg_req = 1'b0;
      return;
    end
    rdata = reg_rdata;
    #(DRIVE_DELAY);
    reg_req = 1'b0;

    waited = 0;
    do begin
      @(posedge ctl_clk);
      waited++;
      if (!ctl_rst_n) begin
        return;
      end
    end while (reg_ack && waited < ACK_LIMIT);
    if (reg_ack) begin
      fail($sformatf("reg_ack stuck high after a request to %h", address));
    end
  endtask

endmodule
