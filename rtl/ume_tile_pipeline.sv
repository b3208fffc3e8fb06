module ume_tile_pipeline
  import ume_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    fire_valid,
  input  logic [7:0]              fire_tag,
  input  logic [5:0]              fire_slot,
  input  logic                    fire_parity,
  input  logic                    fire_write,
  input  logic                    fire_narrow,
  output logic                    read_enable,
  output logic [6:0]              read_row,
  input  logic [WORD_BITS-1:0]    staging_data,
  input  logic [ADDRESS_BITS-1:0] staging_address,
  input  logic [ADDRESS_BITS-1:0] staging_base,
  input  logic [3:0]              staging_width,
  output logic [7:0]              bank_address,
  output logic [1:0]              bank_select,
  output logic [1:0]              bank_write,
  output logic                    writeback,
  output logic [WORD_BITS-1:0]    access_data,
  output logic [WORD_BITS-1:0]    access_mask,
  output logic                    narrow_capture,
  output logic                    bank_capture,
  output logic                    bank_capture_row,
  output logic                    merge_capture,
  output logic                    forward,
  output logic                    merged_capture,
  output logic                    result_valid,
  output logic [7:0]              result_tag,
  output logic [7:0]              result_offset,
  output logic [3:0]              result_width
);

  localparam int TAG_BITS = 8;
  localparam int OFFSET_BITS = $clog2(WORD_BITS);
  localparam int WORD_ADDRESS_BITS = ADDRESS_BITS - OFFSET_BITS;
  localparam int COLUMN_BITS = 64;

  // fire register
  logic                s1_clk;
  logic                s1_valid;
  logic [TAG_BITS-1:0] s1_tag;
  logic                s1_write;
  logic                s1_narrow;

  ume_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (fire_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_tag <= fire_tag;
    s1_write <= fire_write;
    s1_narrow <= fire_write & fire_narrow;
  end

  // staging read, which also frees the row
  // The row is read straight from the fire ports, not from the fire register, so
  // that it takes its next operand a cycle sooner. A lane that sends a full bank in
  // reverse fire order needs that cycle.
  assign read_enable = fire_valid;
  assign read_row = {fire_parity, fire_slot};

  // staging register
  logic                    s2_clk;
  logic                    s2_valid;
  logic [TAG_BITS-1:0]     s2_tag;
  logic                    s2_write;
  logic                    s2_narrow;
  logic [WORD_BITS-1:0]    s2_data;
  logic [ADDRESS_BITS-1:0] s2_address;
  logic [ADDRESS_BITS-1:0] s2_base;
  logic [3:0]              s2_width;

  ume_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_tag <= s1_tag;
    s2_write <= s1_write;
    s2_narrow <= s1_narrow;
    s2_data <= staging_data;
    s2_address <= staging_address;
    s2_base <= staging_base;
    s2_width <= staging_width;
  end

  // effective address
  logic [ADDRESS_BITS-1:0] scaled_address;
  logic [ADDRESS_BITS-1:0] bit_address;

  assign scaled_address = s2_address << s2_width;
  assign bit_address = s2_base + scaled_address;

  // a narrow field repeats across the low column, so that any aligned offset finds it
  logic [COLUMN_BITS-1:0] replicated;

  always_comb begin
    replicated = s2_data[COLUMN_BITS-1:0];
    for (int level = 5; level >= 0; level--) begin
      if (s2_width <= 4'(level)) begin
        for (int index = 0; index < COLUMN_BITS; index++) begin
          if (index[level]) begin
            replicated[index] = replicated[index - (1 << level)];
          end
        end
      end
    end
  end

  // address register
  logic                         s3_clk;
  logic                         s3_valid;
  logic [TAG_BITS-1:0]          s3_tag;
  logic                         s3_write;
  logic                         s3_narrow;
  logic [WORD_ADDRESS_BITS-1:0] s3_word;
  logic [OFFSET_BITS-1:0]       s3_offset;
  logic [3:0]                   s3_width;
  logic [WORD_BITS-1:0]         s3_data;

  ume_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_tag <= s2_tag;
    s3_write <= s2_write;
    s3_narrow <= s2_narrow;
    s3_word <= bit_address[ADDRESS_BITS-1:OFFSET_BITS];
    s3_offset <= bit_address[OFFSET_BITS-1:0];
    s3_width <= s2_width;
    s3_data <= {s2_data[WORD_BITS-1:COLUMN_BITS], replicated};
  end

  // write data spread over the columns
  logic small_field;
  logic half_field;

  assign small_field = s3_width < 4'd7;
  assign half_field = s3_width == 4'd7;
  assign access_data[63:0] = s3_data[63:0];
  assign access_data[127:64] = small_field ? s3_data[63:0] : s3_data[127:64];
  assign access_data[191:128] = (small_field | half_field) ? s3_data[63:0] : s3_data[191:128];
  assign access_data[255:192] = small_field ? s3_data[63:0] : (half_field ? s3_data[127:64] : s3_data[255:192]);

  // width mask
  always_comb begin
    for (int index = 0; index < WORD_BITS; index++) begin
      access_mask[index] = 1'b1;
      for (int level = 0; level < OFFSET_BITS; level++) begin
        if ((4'(level) >= s3_width) && (index[level] != s3_offset[level])) begin
          access_mask[index] = 1'b0;
        end
      end
    end
  end

  // SRAM output cycle
  logic                         s4_clk;
  logic                         s4_valid;
  logic [TAG_BITS-1:0]          s4_tag;
  logic                         s4_write;
  logic                         s4_narrow;
  logic [WORD_ADDRESS_BITS-1:0] s4_word;
  logic [OFFSET_BITS-1:0]       s4_offset;
  logic [3:0]                   s4_width;

  ume_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_tag <= s3_tag;
    s4_write <= s3_write;
    s4_narrow <= s3_narrow;
    s4_word <= s3_word;
    s4_offset <= s3_offset;
    s4_width <= s3_width;
  end

  // merge cycle
  logic                         s5_clk;
  logic                         s5_valid;
  logic [TAG_BITS-1:0]          s5_tag;
  logic                         s5_write;
  logic                         s5_narrow;
  logic [WORD_ADDRESS_BITS-1:0] s5_word;
  logic [OFFSET_BITS-1:0]       s5_offset;
  logic [3:0]                   s5_width;
  logic                         s5_forward;
  logic                         s5_writeback;
  logic                         forward_next;
  logic                         cancel_next;

  // a full write one pick behind a narrow write to the same word reaches the SRAM first,
  // so the narrow write-back is dropped
  assign cancel_next = s3_valid & s3_write & ~s3_narrow & (s3_word == s4_word);

  // an access one pick behind a narrow write has read the word before its write-back,
  // so it takes the merged word instead
  assign forward_next = s5_valid & s5_narrow & (s5_word == s4_word);

  ume_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_tag <= s4_tag;
    s5_write <= s4_write;
    s5_narrow <= s4_narrow;
    s5_word <= s4_word;
    s5_offset <= s4_offset;
    s5_width <= s4_width;
    s5_forward <= forward_next;
  end

  // stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s5_writeback <= 1'b0;
    end else begin
      s1_valid <= fire_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s5_writeback <= s4_valid & s4_narrow & ~cancel_next;
    end
  end

  // an access in the staging register when a reset starts
  reset_meets_access: cover property (@(posedge clk) !rst_n && s2_valid);
  reset_meets_full_write: cover property (@(posedge clk) !rst_n && s2_valid && s2_write && !s2_narrow);

  // bank pins, shared by the access in the address register and the write-back
  assign writeback = s5_writeback;
  assign bank_address = writeback ? s5_word[7:0] : s3_word[7:0];
  assign bank_select[0] = writeback ? ~s5_word[8] : s3_valid & ~s3_word[8];
  assign bank_select[1] = writeback ? s5_word[8] : s3_valid & s3_word[8];
  assign bank_write[0] = writeback ? ~s5_word[8] : s3_valid & s3_write & ~s3_narrow & ~s3_word[8];
  assign bank_write[1] = writeback ? s5_word[8] : s3_valid & s3_write & ~s3_narrow & s3_word[8];

  // column register enables
  assign narrow_capture = s3_valid & s3_narrow;
  assign bank_capture = s4_valid & (~s4_write | s4_narrow);
  assign bank_capture_row = s4_word[8];
  assign merge_capture = s4_valid & s4_narrow;
  assign forward = s5_forward;
  assign merged_capture = s5_valid & s5_narrow;

  // read result to the alignment
  assign result_valid = s5_valid & ~s5_write;
  assign result_tag = s5_tag;
  assign result_offset = s5_offset;
  assign result_width = s5_width;

endmodule
