`timescale 1ns/1ps

module ume_scan_tb;

  localparam int WIDTH = `SCAN_WIDTH;
  localparam int EXTRA = 256;
  localparam int MAX_LENGTH = 100000;

  logic             clk = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;

  always #5 clk = ~clk;

  // both clocks share one 10 ns source in shift mode, and the resets are held inactive
  `SCAN_TOP dut (
    .clk      (clk),
`ifdef SCAN_CONTROL_CLOCK
    .ctl_clk   (clk),
    .ctl_rst_n (1'b1),
`endif
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int               length [WIDTH];
  logic [WIDTH-1:0] pattern [];
  logic [WIDTH-1:0] observed [];
  logic [WIDTH-1:0] unknown [];
  int errors = 0;

  // chain lengths from the chain file
  task automatic read_chains(string path);
    int file;
    string line;
    int chain;
    string clock;
    string source;
    string sink;
    int count;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open %s", path);
      $finish;
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d clock %s in %s out %s length %d", chain, clock, source, sink, count) == 5) begin
        if (chain < 0 || chain >= WIDTH || count < 1 || count > MAX_LENGTH || length[chain] != 0) begin
          $display("SCAN FAIL bad chain line: %s", line);
          errors++;
        end else begin
          length[chain] = count;
        end
      end
    end
    $fclose(file);
  endtask

  // the output after a chain of some length, each stage inverting once
  function automatic bit comes_out(int chain, int stages, int cycles);
    logic [WIDTH-1:0] lost;
    logic [WIDTH-1:0] seen;
    logic [WIDTH-1:0] sent;

    for (int n = stages; n <= cycles; n++) begin
      lost = unknown[n];
      seen = observed[n];
      sent = pattern[n - stages];
      if (lost[chain] || seen[chain] != (sent[chain] ^ stages[0])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    string path;
    logic [WIDTH-1:0] lost;
    int longest;
    int cycles;
    int seed;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL no +chains file");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < WIDTH; chain++) begin
      length[chain] = 0;
    end
    read_chains(path);

    longest = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      if (length[chain] == 0) begin
        $display("SCAN FAIL scan bit %0d has no chain in %s", chain, path);
        errors++;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + EXTRA;

    unknown = new[cycles + 1];
    observed = new[cycles + 1];
    pattern = new[cycles];
    for (int n = 0; n < cycles; n++) begin
      logic [WIDTH-1:0] bits;

      for (int chain = 0; chain < WIDTH; chain++) begin
        bits[chain] = $urandom_range(1, 0);
      end
      pattern[n] = bits;
    end

    // shift: sample after rising edge n, then drive the bit for edge n + 1
    for (int n = 0; n <= cycles; n++) begin
      @(negedge clk);
      for (int chain = 0; chain < WIDTH; chain++) begin
        lost[chain] = $isunknown(scan_out[chain]);
      end
      unknown[n] = lost;
      observed[n] = scan_out;
      if (n < cycles) begin
        scan_in = pattern[n];
      end
    end

    for (int chain = 0; chain < WIDTH; chain++) begin
      if (length[chain] == 0) begin
        continue;
      end
      if (comes_out(chain, length[chain], cycles)) begin
        $display("SCAN chain %0d length %0d: pass", chain, length[chain]);
      end else begin
        int found;

        errors++;
        found = 0;
        for (int stages = 1; stages <= cycles - 32; stages++) begin
          if (comes_out(chain, stages, cycles)) begin
            found = stages;
            break;
          end
        end
        if (found != 0) begin
          $display("SCAN FAIL chain %0d length %0d: the pattern comes out after %0d cycles", chain, length[chain], found);
        end else begin
          $display("SCAN FAIL chain %0d length %0d: the pattern never comes out (%0d unknown samples)", chain, length[chain], count_unknown(chain, cycles));
        end
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS %0d chains, %0d cycles", WIDTH, cycles);
    end else begin
      $display("SCAN FAIL %0d errors", errors);
    end
    $finish;
  end

  function automatic int count_unknown(int chain, int cycles);
    int count = 0;
    logic [WIDTH-1:0] lost;

    for (int n = 0; n <= cycles; n++) begin
      lost = unknown[n];
      count += lost[chain];
    end
    return count;
  endfunction

endmodule
