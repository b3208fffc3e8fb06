module ume_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  output logic         fab_in_valid,
  input  logic         fab_in_ready,
  output logic [279:0] fab_in_data,
  input  logic         fab_out_valid,
  input  logic [7:0]   fab_out_tag,
  input  logic [255:0] fab_out_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import ume_pkg::*;
  import ume_bench::*;

  int               wait_cycles;
  bit               offering_dummy;
  expected_return_t expected;

  initial begin
    fab_in_valid = 1'b0;
    fab_in_data = '0;
    wait_cycles = 0;
    offering_dummy = 1'b0;
  end

  // operand sender
  always @(posedge clk) begin
    if (fab_in_valid && fab_in_ready) begin
      if (offering_dummy) begin
        fail($sformatf("lane %0d took an operand during a core reset", LANE));
      end else if (send_queue[LANE].size() > 0) begin
        void'(send_queue[LANE].pop_front());
        lane_transfers[LANE]++;
        last_transfer_cycle[LANE] = cycle;
        if (send_queue[LANE].size() > 0) begin
          wait_cycles = send_queue[LANE][0].gap;
        end
      end
    end

    offering_dummy = offer_dummy;
    if (offer_dummy) begin
      fab_in_valid <= 1'b1;
      fab_in_data <= '0;
    end else if (send_queue[LANE].size() > 0 && wait_cycles == 0 && (!lanes_held || (fab_in_valid && !fab_in_ready))) begin
      fab_in_valid <= 1'b1;
      fab_in_data <= {send_queue[LANE][0].slot, send_queue[LANE][0].parity, send_queue[LANE][0].address, send_queue[LANE][0].data};
    end else begin
      fab_in_valid <= 1'b0;
      if (wait_cycles > 0) begin
        wait_cycles--;
      end
    end
  end

  // return checker
  always @(posedge clk) begin
    if (fab_out_valid && checking) begin
      returns_seen[LANE]++;
      returned_data[fab_out_tag] = fab_out_data;
      returned_count[fab_out_tag]++;
      if (expect_queue[LANE].size() == 0) begin
        fail($sformatf("lane %0d returned tag %0d with no read outstanding", LANE, fab_out_tag));
      end else begin
        expected = expect_queue[LANE].pop_front();
        if (int'(fab_out_tag) != expected.tag) begin
          fail($sformatf("lane %0d step %0d returned tag %0d, expected tag %0d", LANE, expected.step, fab_out_tag, expected.tag));
        end else if (((fab_out_data ^ expected.data) & expected.known) != '0) begin
          fail($sformatf("lane %0d step %0d tag %0d returned %h, expected %h (known bits %h)", LANE, expected.step, fab_out_tag, fab_out_data, expected.data, expected.known));
        end
        if (expected.probe) begin
          probe_cycle[LANE] = cycle;
        end
      end
    end
  end

endmodule
