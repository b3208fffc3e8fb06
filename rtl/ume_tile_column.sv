module ume_tile_column (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [7:0]  bank_address,
  input  logic [1:0]  bank_select,
  input  logic [1:0]  bank_write,
  input  logic        writeback,
  input  logic [63:0] access_data,
  input  logic [63:0] access_mask,
  input  logic        narrow_capture,
  input  logic        bank_capture,
  input  logic        bank_capture_row,
  input  logic        merge_capture,
  input  logic        forward,
  input  logic        merged_capture,
  output logic [63:0] source
);

  logic [63:0] merged_word;
  logic [63:0] write_data;
  logic [63:0] read_data [2];

  // SRAM rows
  assign write_data = writeback ? merged_word : access_data;

  for (genvar row = 0; row < 2; row++) begin : g_row
    ume_bank_sram u_sram (
      .clk        (clk),
      .select     (bank_select[row]),
      .write      (bank_write[row]),
      .address    (bank_address),
      .write_data (write_data),
      .read_data  (read_data[row])
    );
  end

  // narrow write data and mask
  logic        pending_clk;
  logic [63:0] pending_data;
  logic [63:0] pending_mask;

  ume_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (narrow_capture),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_data <= access_data;
    pending_mask <= access_mask;
  end

  // SRAM output register
  logic        output_clk;
  logic [63:0] bank_word;

  ume_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (bank_capture),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    bank_word <= bank_capture_row ? read_data[1] : read_data[0];
  end

  // merge inputs
  logic        merge_clk;
  logic [63:0] merge_data;
  logic [63:0] merge_mask;

  ume_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_capture),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data <= pending_data;
    merge_mask <= pending_mask;
  end

  // forwarding and merge
  logic        merged_clk;
  logic [63:0] merged_q;

  assign source = forward ? merged_q : bank_word;
  assign merged_word = (source & ~merge_mask) | (merge_data & merge_mask);

  ume_clock_gate u_merged_gate (
    .clk         (clk),
    .enable      (merged_capture),
    .test_enable (scan_en),
    .gated_clk   (merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    merged_q <= merged_word;
  end

endmodule
