module ume_macro_models_tb;

  timeunit 1ns;
  timeprecision 1ps;

  int failures;
  int checks;

  function automatic void check(bit ok, string message);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 40) begin
        $display("MACRO FAIL %s", message);
      end
    end
  endfunction

  logic clk = 1'b0;

  always #1 clk = ~clk;

  // single-port RAMs
  // Both RAMs take the same inputs, the base RAM the low 32 bits of them, and are checked
  // against one reference.
  logic        ram_select;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] bank_read_data;
  logic [31:0] base_read_data;

  fakeram_256x64 u_bank_ram (
    .clk     (clk),
    .ce_in   (ram_select),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   (ram_write_data),
    .rd_out  (bank_read_data)
  );

  fakeram7_256x32 u_base_ram (
    .clk     (clk),
    .ce_in   (ram_select),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   (ram_write_data[31:0]),
    .rd_out  (base_read_data)
  );

  logic [63:0] ram_words [256];
  bit          ram_written [256];
  logic [63:0] ram_output;
  bit          ram_output_known;

  task automatic ram_cycle(bit select, bit write, logic [7:0] address, logic [63:0] data, string label);
    @(negedge clk);
    ram_select = select;
    ram_write = write;
    ram_address = address;
    ram_write_data = data;
    @(posedge clk);
    #0.1;

    if (select) begin
      ram_output = ram_words[address];
      ram_output_known = ram_written[address];
      if (write) begin
        ram_words[address] = data;
        ram_written[address] = 1'b1;
      end
    end

    if (ram_output_known) begin
      check(bank_read_data === ram_output,
            $sformatf("fakeram_256x64 %s: address %0d gave %h, expected %h", label, address, bank_read_data, ram_output));
      check(base_read_data === ram_output[31:0],
            $sformatf("fakeram7_256x32 %s: address %0d gave %h, expected %h", label, address, base_read_data, ram_output[31:0]));
    end
  endtask

  task automatic ram_read_all(string label);
    for (int address = 0; address < 256; address++) begin
      ram_cycle(1'b1, 1'b0, 8'(address), {$urandom, $urandom}, label);
    end
  endtask

  task automatic test_rams();
    logic [7:0] address;
    logic [63:0] data;

    // fill and read back
    // A word that was never written has no known value, so the output is judged only
    // from the first read of a written word on.
    for (int index = 0; index < 256; index++) begin
      ram_cycle(1'b1, 1'b1, 8'(index), {$urandom, $urandom}, "fill");
    end
    ram_read_all("read back");

    // read during write
    foreach (ram_words[index]) begin
      ram_cycle(1'b1, 1'b1, 8'(index), ~ram_words[index], "write returns old word");
    end
    ram_read_all("read after write");

    // writes in consecutive cycles to one address
    for (int index = 0; index < 16; index++) begin
      ram_cycle(1'b1, 1'b1, 8'd77, {$urandom, $urandom}, "back-to-back write");
    end
    ram_cycle(1'b1, 1'b0, 8'd77, '0, "back-to-back write");

    // one address written, every other one kept
    foreach (ram_words[index]) begin
      ram_cycle(1'b1, 1'b1, 8'(index), 64'(index) * 64'h0101_0101_0101_0101, "pattern");
    end
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      address = 8'(1 << bit_index);
      ram_cycle(1'b1, 1'b1, address, '1, "single write");
      ram_read_all($sformatf("neighbour of %0d", address));
    end

    // data bits
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      ram_cycle(1'b1, 1'b1, 8'd200, 64'd1 << bit_index, "walking one");
      ram_cycle(1'b1, 1'b1, 8'd201, ~(64'd1 << bit_index), "walking zero");
    end
    ram_cycle(1'b1, 1'b0, 8'd200, '0, "walking one");
    ram_cycle(1'b1, 1'b0, 8'd201, '0, "walking zero");

    // deselected cycles
    // A write with ce_in low must leave the word as it was, and the output must hold the
    // last word read while the address changes.
    ram_cycle(1'b1, 1'b0, 8'd5, '0, "deselected");
    for (int index = 0; index < 32; index++) begin
      ram_cycle(1'b0, 1'b1, 8'($urandom), {$urandom, $urandom}, "write while deselected");
      ram_cycle(1'b0, 1'b0, 8'($urandom), {$urandom, $urandom}, "output holds");
    end
    ram_read_all("after deselected writes");

    // random traffic
    for (int index = 0; index < 4000; index++) begin
      address = 8'($urandom_range(0, 15) == 0 ? ram_address : $urandom);
      data = {$urandom, $urandom};
      ram_cycle($urandom_range(0, 3) != 0, $urandom_range(0, 1) != 0, address, data, "random");
    end
    ram_read_all("after random traffic");
  endtask

  // two-clock register file
  // Both ports run on clk, as in the staging wrapper, unless separate_clocks is set, when
  // each port is clocked by its own pulses.
  bit          separate_clocks;
  logic        write_pulse = 1'b0;
  logic        read_pulse = 1'b0;
  logic        file_wclk;
  logic        file_rclk;
  logic        file_write;
  logic [6:0]  file_write_address;
  logic [63:0] file_write_data;
  logic [63:0] file_write_mask;
  logic        file_read;
  logic [6:0]  file_read_address;
  logic [63:0] file_read_data;

  assign file_wclk = separate_clocks ? write_pulse : clk;
  assign file_rclk = separate_clocks ? read_pulse : clk;

  fakeregfile_128x64 u_staging_file (
    .wclk      (file_wclk),
    .wen_in    (file_write),
    .waddr_in  (file_write_address),
    .wdata_in  (file_write_data),
    .wmask_in  (file_write_mask),
    .rclk      (file_rclk),
    .ren_in    (file_read),
    .raddr_in  (file_read_address),
    .rdata_out (file_read_data)
  );

  logic [63:0] file_rows [128];
  logic [63:0] file_output;
  bit          file_output_known;

  function automatic void file_check(string label);
    if (file_output_known) begin
      check(file_read_data === file_output,
            $sformatf("fakeregfile_128x64 %s: read of row %0d gave %h, expected %h", label, file_read_address, file_read_data, file_output));
    end
  endfunction

  task automatic file_cycle(bit write, logic [6:0] write_address, logic [63:0] data, logic [63:0] mask,
                            bit read, logic [6:0] read_address, string label);
    @(negedge clk);
    file_write = write;
    file_write_address = write_address;
    file_write_data = data;
    file_write_mask = mask;
    file_read = read;
    file_read_address = read_address;
    @(posedge clk);
    #0.1;

    if (read) begin
      file_output = file_rows[read_address];
      file_output_known = 1'b1;
    end
    if (write) begin
      file_rows[write_address] = (file_rows[write_address] & ~mask) | (data & mask);
    end
    file_check(label);
  endtask

  task automatic file_read_all(string label);
    for (int row = 0; row < 128; row++) begin
      file_cycle(1'b0, 7'($urandom), {$urandom, $urandom}, '1, 1'b1, 7'(row), label);
    end
  endtask

  task automatic pulse(ref logic clock);
    #1 clock = 1'b1;
    #1 clock = 1'b0;
    #0.1;
  endtask

  task automatic test_register_file();
    logic [6:0] row;
    logic [63:0] mask;

    // fill and read back
    separate_clocks = 1'b0;
    file_output_known = 1'b0;
    for (int index = 0; index < 128; index++) begin
      file_cycle(1'b1, 7'(index), {$urandom, $urandom}, '1, 1'b0, '0, "fill");
    end
    file_read_all("read back");

    // read and write of one row in one cycle
    foreach (file_rows[index]) begin
      file_cycle(1'b1, 7'(index), ~file_rows[index], '1, 1'b1, 7'(index), "write returns old row");
    end
    file_read_all("read after write");

    // bit mask
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      file_cycle(1'b1, 7'd9, 64'd1 << bit_index, 64'd1 << bit_index, 1'b1, 7'd9, "mask bit");
    end
    file_cycle(1'b1, 7'd9, '1, '0, 1'b1, 7'd9, "empty mask");
    for (int index = 0; index < 64; index++) begin
      mask = {$urandom, $urandom};
      file_cycle(1'b1, 7'(index), {$urandom, $urandom}, mask, 1'b1, 7'(index + 64), "masked write");
    end
    file_read_all("after masked writes");

    // one row written, every other one kept
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      row = 7'(1 << bit_index);
      file_cycle(1'b1, row, '0, '1, 1'b0, '0, "single write");
      file_read_all($sformatf("neighbour of %0d", row));
    end

    // disabled ports
    file_cycle(1'b0, '0, '0, '1, 1'b1, 7'd33, "disabled");
    for (int index = 0; index < 32; index++) begin
      file_cycle(1'b0, 7'($urandom), {$urandom, $urandom}, '1, 1'b0, 7'($urandom), "wen_in low");
    end
    file_read_all("after wen_in low");

    // random traffic
    for (int index = 0; index < 4000; index++) begin
      row = 7'($urandom);
      mask = ($urandom_range(0, 1) != 0) ? '1 : {$urandom, $urandom};
      file_cycle($urandom_range(0, 1) != 0, row, {$urandom, $urandom}, mask,
                 $urandom_range(0, 3) != 0, ($urandom_range(0, 3) == 0) ? row : 7'($urandom), "random");
    end
    file_read_all("after random traffic");

    // each port on its own clock
    // A write edge must not load the read output and a read edge must not write, so each
    // port is pulsed alone with the other port's enable also raised.
    @(negedge clk);
    separate_clocks = 1'b1;
    for (int index = 0; index < 64; index++) begin
      row = 7'($urandom);
      file_write = 1'b1;
      file_write_address = row;
      file_write_data = {$urandom, $urandom};
      file_write_mask = '1;
      file_read = 1'b1;
      file_read_address = row;
      pulse(write_pulse);
      file_rows[row] = file_write_data;
      file_check("write clock alone");

      file_write_data = ~file_write_data;
      pulse(read_pulse);
      file_output = file_rows[row];
      file_output_known = 1'b1;
      file_check("read clock alone");
    end
    file_write = 1'b0;
    file_read = 1'b0;
    @(negedge clk);
    separate_clocks = 1'b0;
    file_read_all("after separate clocks");
  endtask

  int ram_checks;

  initial begin
    ram_select = 1'b0;
    ram_write = 1'b0;
    file_write = 1'b0;
    file_read = 1'b0;
    separate_clocks = 1'b0;
    repeat (2) @(posedge clk);

    test_rams();
    ram_checks = checks;
    test_register_file();

    if (failures == 0) begin
      $display("MACRO MODELS PASS fakeram_256x64 and fakeram7_256x32 %0d checks, fakeregfile_128x64 %0d checks",
               ram_checks, checks - ram_checks);
      $finish;
    end else begin
      $display("MACRO MODELS FAIL %0d of %0d checks", failures, checks);
      $fatal(1, "macro model test failed");
    end
  end

  initial begin
    #2ms;
    $display("MACRO MODELS FAIL watchdog");
    $fatal(1, "macro model test did not finish");
  end

endmodule
