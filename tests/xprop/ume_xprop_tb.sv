`timescale 1ns/1ps

module ume_xprop_tb;
  import ume_pkg::*;

  localparam real CLK_HALF_NS = 0.588;
  localparam real CTL_HALF_NS = 5.0;

  // the engine enters reset in the third or fourth cycle after the input falls
  // and leaves it in the third or fourth after it rises
  localparam int ENTRY_CYCLES = 4;
  localparam int EXIT_CYCLES = 3;

  localparam int CONTROL_OUTPUTS = 3 + 2 * BANKS;

  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;

  logic                    edge_valid = 1'b0;
  logic                    edge_ready;
  logic [6*CLOCKS-1:0]     edge_record = 'x;
  logic                    step_done;
  logic                    reg_req = 1'b0;
  logic                    reg_ack;
  logic                    reg_we = 1'b0;
  logic [11:0]             reg_addr = 'x;
  logic [31:0]             reg_wdata = 'x;
  logic [31:0]             reg_rdata;
  logic [BANKS-1:0]        fab_in_valid = '0;
  logic [BANKS-1:0]        fab_in_ready;
  logic [OPERAND_BITS-1:0] fab_in_data = 'x;
  logic [BANKS-1:0]        fab_out_valid;
  logic [7:0]              fab_out_tag [BANKS];
  logic [WORD_BITS-1:0]    fab_out_data [BANKS];
  logic                    scan_en = 1'b0;
  logic [ALL_CHAINS-1:0]   scan_in = '0;
  logic [ALL_CHAINS-1:0]   scan_out;

  always #(CLK_HALF_NS) clk = ~clk;
  always #(CTL_HALF_NS) ctl_clk = ~ctl_clk;

  ume_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_clk        (ctl_clk),
    .ctl_rst_n      (ctl_rst_n),
    .edge_valid     (edge_valid),
    .edge_ready     (edge_ready),
    .edge_record    (edge_record),
    .step_done      (step_done),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .fab_in0_valid  (fab_in_valid[0]),
    .fab_in0_ready  (fab_in_ready[0]),
    .fab_in0_data   (fab_in_data),
    .fab_in1_valid  (fab_in_valid[1]),
    .fab_in1_ready  (fab_in_ready[1]),
    .fab_in1_data   (fab_in_data),
    .fab_in2_valid  (fab_in_valid[2]),
    .fab_in2_ready  (fab_in_ready[2]),
    .fab_in2_data   (fab_in_data),
    .fab_in3_valid  (fab_in_valid[3]),
    .fab_in3_ready  (fab_in_ready[3]),
    .fab_in3_data   (fab_in_data),
    .fab_out0_valid (fab_out_valid[0]),
    .fab_out0_tag   (fab_out_tag[0]),
    .fab_out0_data  (fab_out_data[0]),
    .fab_out1_valid (fab_out_valid[1]),
    .fab_out1_tag   (fab_out_tag[1]),
    .fab_out1_data  (fab_out_data[1]),
    .fab_out2_valid (fab_out_valid[2]),
    .fab_out2_tag   (fab_out_tag[2]),
    .fab_out2_data  (fab_out_data[2]),
    .fab_out3_valid (fab_out_valid[3]),
    .fab_out3_tag   (fab_out_tag[3]),
    .fab_out3_data  (fab_out_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // cycles since the last change of each reset input
  int core_cycles = 0;
  int control_cycles = 0;
  int errors = 0;
  int samples = 0;
  logic core_reset_seen = 1'b0;
  logic control_reset_seen = 1'b0;

  always @(rst_n) core_cycles = 0;
  always @(ctl_rst_n) control_cycles = 0;
  always @(posedge clk) core_cycles <= core_cycles + 1;
  always @(posedge ctl_clk) control_cycles <= control_cycles + 1;

  logic [2+2*BANKS-1:0] core_outputs;
  string                core_names [2+2*BANKS];

  assign core_outputs = {fab_out_valid, fab_in_ready, step_done, edge_ready};

  initial begin
    $timeformat(-9, 3, " ns", 0);
    core_names[0] = "edge_ready";
    core_names[1] = "step_done";
    for (int b = 0; b < BANKS; b++) begin
      core_names[2 + b] = $sformatf("fab_in%0d_ready", b);
      core_names[2 + BANKS + b] = $sformatf("fab_out%0d_valid", b);
    end
  end

  task automatic fail(string name, logic value, string what);
    errors++;
    if (errors <= 20) begin
      $display("XPROP FAIL %t: %s is %b %s", $realtime, name, value, what);
    end
  endtask

  // core outputs, sampled mid-cycle
  always @(negedge clk) begin
    bit in_reset;
    bit acted;

    in_reset = (!rst_n && core_cycles >= ENTRY_CYCLES) || (rst_n && core_reset_seen && core_cycles <= EXIT_CYCLES);
    acted = core_reset_seen || (!rst_n && core_cycles >= ENTRY_CYCLES);
    if (!rst_n && core_cycles >= ENTRY_CYCLES) begin
      core_reset_seen = 1'b1;
    end

    if (acted) begin
      samples++;
      for (int index = 0; index < 2 + 2 * BANKS; index++) begin
        if ($isunknown(core_outputs[index])) begin
          fail(core_names[index], core_outputs[index], "once reset has acted");
        end else if (in_reset && core_outputs[index] !== 1'b0) begin
          fail(core_names[index], core_outputs[index], "during reset");
        end
      end
    end
  end

  // control output
  always @(negedge ctl_clk) begin
    bit in_reset;
    bit acted;

    in_reset = (!ctl_rst_n && control_cycles >= ENTRY_CYCLES) || (ctl_rst_n && control_reset_seen && control_cycles <= EXIT_CYCLES);
    acted = control_reset_seen || (!ctl_rst_n && control_cycles >= ENTRY_CYCLES);
    if (!ctl_rst_n && control_cycles >= ENTRY_CYCLES) begin
      control_reset_seen = 1'b1;
    end

    if (acted) begin
      samples++;
      if ($isunknown(reg_ack)) begin
        fail("reg_ack", reg_ack, "once reset has acted");
      end else if (in_reset && reg_ack !== 1'b0) begin
        fail("reg_ack", reg_ack, "during reset");
      end
    end
  end

  // four-phase register access
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;

    @(negedge ctl_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 'x;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 100) begin
      @(negedge ctl_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail("reg_ack", reg_ack, $sformatf("after 100 cycles of a request to %h", address));
    end

    reg_req = 1'b0;
    reg_addr = 'x;
    reg_wdata = 'x;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 100) begin
      @(negedge ctl_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      fail("reg_ack", reg_ack, "after 100 cycles without request");
    end
  endtask

  task automatic core_cycles_wait(int count);
    repeat (count) @(negedge clk);
  endtask

  // reset inputs change a quarter cycle after the rising edge, clear of the sampling edge
  task automatic set_core_reset(logic value);
    @(posedge clk);
    #(CLK_HALF_NS / 2);
    rst_n = value;
  endtask

  task automatic set_control_reset(logic value);
    @(posedge ctl_clk);
    #(CTL_HALF_NS / 2);
    ctl_rst_n = value;
  endtask

  initial begin
    // power-up reset of both domains
    core_cycles_wait(64);
    set_core_reset(1'b1);
    set_control_reset(1'b1);
    core_cycles_wait(64);

    // status read, then run on an empty table
    access(1'b0, STATUS_ADDRESS, 'x);
    access(1'b1, CONTROL_ADDRESS, 32'd1);
    access(1'b0, STATUS_ADDRESS, 'x);
    core_cycles_wait(200);

    // core reset alone
    set_core_reset(1'b0);
    core_cycles_wait(16);
    set_core_reset(1'b1);
    core_cycles_wait(64);
    access(1'b0, STATUS_ADDRESS, 'x);

    // control reset alone
    set_control_reset(1'b0);
    repeat (8) @(negedge ctl_clk);
    set_control_reset(1'b1);
    repeat (8) @(negedge ctl_clk);
    access(1'b0, STATUS_ADDRESS, 'x);
    core_cycles_wait(100);

    if (!core_reset_seen || !control_reset_seen || samples == 0) begin
      fail("reset", 1'bx, "never reached");
    end
    if (errors == 0) begin
      $display("XPROP PASS %0d samples of %0d control outputs", samples, CONTROL_OUTPUTS);
    end else begin
      $display("XPROP FAIL %0d errors in %0d samples", errors, samples);
    end
    $finish;
  end

endmodule
