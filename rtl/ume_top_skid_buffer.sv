module ume_top_skid_buffer #(
  parameter int WIDTH = 280
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             enable,
  input  logic             clear,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;
  logic             tail_valid;
  logic             ready;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] tail_data;
  logic             head_clk;
  logic             tail_clk;

  logic accept;
  logic leave;
  logic load_head;
  logic load_tail;
  logic head_valid_next;
  logic tail_valid_next;

  // transfers of this cycle
  assign accept = in_valid & ready;
  assign leave = head_valid & out_ready;

  // ready is 1 only with a free entry, so accept never meets a full tail
  assign load_head = tail_valid ? leave : accept & (~head_valid | leave);
  assign load_tail = accept & head_valid & ~leave;

  assign head_valid_next = load_head | head_valid & ~leave;
  assign tail_valid_next = load_tail | tail_valid & ~leave;

  // entry state
  // clear also drops an entry accepted in its own cycle
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  // registered ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= enable & (clear | ~tail_valid_next);
    end
  end

  // entry data
  ume_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  ume_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (load_tail),
    .test_enable (test_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (tail_valid) begin
      head_data <= tail_data;
    end else begin
      head_data <= in_data;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= in_data;
  end

  assign in_ready = ready;
  assign out_valid = head_valid;
  assign out_data = head_data;

endmodule
