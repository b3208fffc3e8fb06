module ume_edge_source (
  input  logic        clk,
  output logic        edge_valid,
  input  logic        edge_ready,
  output logic [95:0] edge_record,
  input  logic        step_done
);

  timeunit 1ns;
  timeprecision 1ps;

  import ume_bench::*;

  bit offering_dummy;

  initial begin
    edge_valid = 1'b0;
    edge_record = '0;
    offering_dummy = 1'b0;
  end

  always @(posedge clk) begin
    if (edge_valid && edge_ready) begin
      if (offering_dummy) begin
        fail("edge record taken during a core reset");
      end else if (record_queue.size() > 0) begin
        void'(record_queue.pop_front());
        accept_cycles.push_back(cycle);
        accepted++;
      end
    end

    if (step_done && checking) begin
      done++;
      done_cycles.push_back(cycle);
      if (done > accepted) begin
        fail($sformatf("step_done pulse %0d with only %0d records accepted", done, accepted));
      end
    end

    offering_dummy = offer_dummy;
    if (offer_dummy) begin
      edge_valid <= 1'b1;
      edge_record <= '1;
    end else if (record_queue.size() > 0) begin
      edge_valid <= 1'b1;
      edge_record <= record_queue[0];
    end else begin
      edge_valid <= 1'b0;
    end
  end

endmodule
