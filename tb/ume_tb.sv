module ume_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ume_pkg::*;
  import ume_reference::*;
  import ume_bench::*;
  import ume_fabric_model::*;

  localparam longint CYCLE_LIMIT = 600000;
  localparam int STALL_LIMIT = 6000;
  localparam int QUIET_CYCLES = 40;
  localparam int ENTRIES_PER_BANK = NUM_PORTS / BANKS;

  // L and D are typed in from the Ergene-UME interface (Parameters) and not taken from
  // ume_pkg, so that a change of the RTL's latency or pick delay fails the bench.
  localparam int SPECIFIED_READ_LATENCY = 9;
  localparam int SPECIFIED_RECORD_TO_PICK = 4;

  logic clk;
  logic rst_n;
  logic ctl_clk;
  logic ctl_rst_n;

  logic        edge_valid;
  logic        edge_ready;
  logic [95:0] edge_record;
  logic        step_done;

  logic        reg_req;
  logic        reg_ack;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  logic         fab_in_valid [BANKS];
  logic         fab_in_ready [BANKS];
  logic [279:0] fab_in_data [BANKS];
  logic         fab_out_valid [BANKS];
  logic [7:0]   fab_out_tag [BANKS];
  logic [255:0] fab_out_data [BANKS];

  logic                  scan_en;
  logic [ALL_CHAINS-1:0] scan_in;
  logic [ALL_CHAINS-1:0] scan_out;

  ume_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ctl_clk         (ctl_clk),
    .ctl_rst_n       (ctl_rst_n),
    .edge_valid      (edge_valid),
    .edge_ready      (edge_ready),
    .edge_record     (edge_record),
    .step_done       (step_done),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .fab_in0_valid   (fab_in_valid[0]),
    .fab_in0_ready   (fab_in_ready[0]),
    .fab_in0_data    (fab_in_data[0]),
    .fab_in1_valid   (fab_in_valid[1]),
    .fab_in1_ready   (fab_in_ready[1]),
    .fab_in1_data    (fab_in_data[1]),
    .fab_in2_valid   (fab_in_valid[2]),
    .fab_in2_ready   (fab_in_ready[2]),
    .fab_in2_data    (fab_in_data[2]),
    .fab_in3_valid   (fab_in_valid[3]),
    .fab_in3_ready   (fab_in_ready[3]),
    .fab_in3_data    (fab_in_data[3]),
    .fab_out0_valid  (fab_out_valid[0]),
    .fab_out0_tag    (fab_out_tag[0]),
    .fab_out0_data   (fab_out_data[0]),
    .fab_out1_valid  (fab_out_valid[1]),
    .fab_out1_tag    (fab_out_tag[1]),
    .fab_out1_data   (fab_out_data[1]),
    .fab_out2_valid  (fab_out_valid[2]),
    .fab_out2_tag    (fab_out_tag[2]),
    .fab_out2_data   (fab_out_data[2]),
    .fab_out3_valid  (fab_out_valid[3]),
    .fab_out3_tag    (fab_out_tag[3]),
    .fab_out3_data   (fab_out_data[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  ume_control_port control (
    .ctl_clk   (ctl_clk),
    .ctl_rst_n (ctl_rst_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  ume_edge_source source (
    .clk         (clk),
    .edge_valid  (edge_valid),
    .edge_ready  (edge_ready),
    .edge_record (edge_record),
    .step_done   (step_done)
  );

  for (genvar b = 0; b < BANKS; b++) begin : lanes
    ume_lane #(.LANE(b)) lane (
      .clk           (clk),
      .fab_in_valid  (fab_in_valid[b]),
      .fab_in_ready  (fab_in_ready[b]),
      .fab_in_data   (fab_in_data[b]),
      .fab_out_valid (fab_out_valid[b]),
      .fab_out_tag   (fab_out_tag[b]),
      .fab_out_data  (fab_out_data[b])
    );
  end

  ume_model  model;
  ume_fabric fabric [BANKS];

  string  test;
  int     seed;
  real    period_ns;
  real    ctl_period_ns;
  int     prepared;
  int     latency [BANKS];
  int     reset_low_cycles;
  bit     reset_quiet;
  longint last_progress;
  bit     started;
  bit     finished;

  // clocks
  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = !clk;
    end
  end

  // control clock is asynchronous, started at an odd offset
  initial begin
    ctl_period_ns = 10.0;
    void'($value$plusargs("ctl_period_ns=%f", ctl_period_ns));
    ctl_clk = 1'b0;
    #(0.377);
    forever begin
      #(ctl_period_ns / 2.0) ctl_clk = !ctl_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // watchdogs
  always @(posedge clk) begin
    if (record_queue.size() == 0 && accepted == done) begin
      last_progress = cycle;
    end else if (accept_cycles.size() > 0 && accept_cycles[$] > last_progress) begin
      last_progress = accept_cycles[$];
    end
    if (done_cycles.size() > 0 && done_cycles[$] > last_progress) begin
      last_progress = done_cycles[$];
    end
    if (rst_n && cycle - last_progress > longint'(STALL_LIMIT)) begin
      fail($sformatf("no step progress for %0d cycles: %0d records waiting, %0d accepted, %0d done", STALL_LIMIT, record_queue.size(), accepted, done));
      finish_run();
    end
    if (cycle > CYCLE_LIMIT) begin
      fail("run watchdog expired");
      finish_run();
    end
  end

  // nothing is taken or given while the core is in reset
  always @(posedge clk) begin
    if (rst_n) begin
      reset_low_cycles <= 0;
    end else begin
      reset_low_cycles <= reset_low_cycles + 1;
      if (reset_low_cycles >= 4) begin
        if (edge_ready) begin
          fail("edge_ready high during a core reset");
        end
        if (step_done) begin
          fail("step_done high during a core reset");
        end
        for (int b = 0; b < BANKS; b++) begin
          if (fab_in_ready[b]) begin
            fail($sformatf("fab_in%0d_ready high during a core reset", b));
          end
          if (fab_out_valid[b]) begin
            fail($sformatf("fab_out%0d_valid high during a core reset", b));
          end
        end
      end
    end
  end

  // after a core reset nothing returns and no step ends until a record is taken
  always @(posedge clk) begin
    if (!rst_n && reset_low_cycles >= 3) begin
      reset_quiet <= 1'b1;
    end else if (edge_valid && edge_ready) begin
      reset_quiet <= 1'b0;
    end
    if (reset_quiet) begin
      if (step_done) begin
        fail("step_done after a core reset before any record was taken");
      end
      for (int b = 0; b < BANKS; b++) begin
        if (fab_out_valid[b]) begin
          fail($sformatf("fab_out%0d_valid after a core reset before any record was taken", b));
        end
      end
    end
  end

  // register access
  task automatic control_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata, output bit dropped);
    control_request_t request;
    int ticket = control_issued;
    request.write = write;
    request.address = address;
    request.data = wdata;
    control_issued++;
    control_requests.push_back(request);
    while (control_served <= ticket) begin
      @(posedge ctl_clk);
    end
    rdata = control_answers.pop_front();
    dropped = control_dropped.pop_front();
  endtask

  function automatic bit quiet();
    if ((model.run && record_queue.size() != 0) || accepted != done) begin
      return 1'b0;
    end
    if (done_cycles.size() == 0) begin
      return 1'b1;
    end
    return cycle - done_cycles[$] >= longint'(QUIET_CYCLES);
  endfunction

  task automatic wait_quiet();
    int waited = 0;
    while (!quiet() && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (!quiet()) begin
      fail("engine never became quiet");
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] response;
    bit dropped;
    bit idle = quiet();
    int code;
    control_access(1'b1, address, data, response, dropped);
    code = model.write_register(address, data, idle);
    if (dropped) begin
      fail($sformatf("write to %h dropped", address));
    end else if (response != 32'(code)) begin
      fail($sformatf("write of %h to %h answered with code %0d, expected %0d", data, address, response, code));
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic [31:0] expected;
    logic [31:0] mask;
    bit dropped;
    control_access(1'b0, address, 32'd0, data, dropped);
    model.read_register(address, quiet() ? 1 : 2, expected, mask);
    if (dropped) begin
      fail($sformatf("read of %h dropped", address));
    end else if (((data ^ expected) & mask) != 0) begin
      fail($sformatf("read of %h returned %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  task automatic check_register(logic [11:0] address);
    logic [31:0] data;
    read_register(address, data);
  endtask

  function automatic logic [31:0] entry_word(int clock, bit fall, int bank, bit write, bit valid);
    logic [31:0] word = '0;
    word[3:0] = 4'(clock);
    word[4] = fall;
    word[6:5] = 2'(bank);
    word[7] = write;
    word[8] = valid;
    return word;
  endfunction

  function automatic logic [31:0] base_word(int base, int width_code);
    logic [31:0] word = '0;
    word[16:0] = 17'(base);
    word[27:24] = 4'(width_code);
    return word;
  endfunction

  task automatic set_entry(int entry, int clock, int fall, int bank, int write, int base, int width_code);
    write_register(ENTRY_BASE + 12'(entry), entry_word(clock, fall != 0, bank, write != 0, 1'b1));
    write_register(BASE_WORD_BASE + 12'(entry), base_word(base, width_code));
  endtask

  // invalidate every entry the model still holds valid
  task automatic clear_table();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (model.valid_of[p]) begin
        write_register(ENTRY_BASE + 12'(p), 32'd0);
      end
    end
  endtask

  task automatic clear_entries_from(int first);
    for (int p = first; p < NUM_PORTS; p++) begin
      if (model.valid_of[p]) begin
        write_register(ENTRY_BASE + 12'(p), 32'd0);
      end
    end
  endtask

  task automatic set_run();
    write_register(CONTROL_ADDRESS, 32'd1);
    for (int b = 0; b < BANKS; b++) begin
      fabric[b].restart();
    end
  endtask

  task automatic stop_run();
    write_register(CONTROL_ADDRESS, 32'd0);
    wait_quiet();
  endtask

  function automatic int aligned_base(int width_code, int words);
    int base = int'($urandom % words) * WORD_BITS;
    if (width_code < 8) begin
      base += int'($urandom % (WORD_BITS >> width_code)) << width_code;
    end
    return base;
  endfunction

  // edge records
  function automatic logic [95:0] with_edge(logic [95:0] record, int clock, bit rise, bit fall, int rank);
    record[6 * clock] = rise;
    record[6 * clock + 1] = fall;
    record[6 * clock + 2 +: 4] = 4'(rank);
    return record;
  endfunction

  function automatic logic [95:0] random_record(int rise_percent, int fall_percent, int ranks);
    logic [95:0] record = '0;
    for (int c = 0; c < CLOCKS; c++) begin
      record = with_edge(record, c, ($urandom % 100) < rise_percent, ($urandom % 100) < fall_percent, int'($urandom % ranks));
    end
    return record;
  endfunction

  // operands to the lanes, fires through the model, reads to the checkers
  function automatic void prepare_step(logic [95:0] record, int order, bit probe);
    for (int b = 0; b < BANKS; b++) begin
      fabric[b].send_step(record, order);
    end
    model.execute_step(record);
    for (int b = 0; b < BANKS; b++) begin
      if (probe && (model.results[b].size() == 0 || model.results[b][0].write)) begin
        fail($sformatf("latency step: first fire of bank %0d is not a read", b));
      end
      for (int i = 0; i < model.results[b].size(); i++) begin
        if (!model.results[b][i].write) begin
          expected_return_t expected;
          expected.tag = model.results[b][i].entry;
          expected.data = model.results[b][i].data;
          expected.known = model.results[b][i].known;
          expected.step = prepared;
          expected.probe = probe && i == 0;
          expect_queue[b].push_back(expected);
        end
      end
    end
    prepared++;
  endfunction

  function automatic void issue_step(logic [95:0] record, int order);
    prepare_step(record, order, 1'b0);
    record_queue.push_back(record);
  endfunction

  function automatic bit lanes_empty();
    for (int b = 0; b < BANKS; b++) begin
      if (send_queue[b].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_lanes_empty();
    int waited = 0;
    while (!lanes_empty() && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (!lanes_empty()) begin
      fail("lanes never took every operand");
    end
  endtask

  // with run 0 the lanes stop taking operands once the held steps are done, so the
  // fabric withdraws the rest. setting run again discards whatever was taken.
  task automatic drain_held();
    int waited = 0;
    while ((accepted != done || expect_queue_size() != 0) && waited < 30000) begin
      @(posedge clk);
      waited++;
    end
    wait_quiet();
    repeat (20) @(posedge clk);
    for (int b = 0; b < BANKS; b++) begin
      send_queue[b].delete();
    end
    repeat (4) @(posedge clk);
  endtask

  function automatic int expect_queue_size();
    int total = 0;
    for (int b = 0; b < BANKS; b++) begin
      total += expect_queue[b].size();
    end
    return total;
  endfunction

  task automatic drain();
    int waited = 0;
    bit busy = 1'b1;
    while (busy && waited < 30000) begin
      @(posedge clk);
      waited++;
      busy = record_queue.size() != 0 || accepted != done || !lanes_empty();
      for (int b = 0; b < BANKS; b++) begin
        busy |= expect_queue[b].size() != 0;
      end
    end
    if (busy) begin
      fail($sformatf("drain incomplete: %0d records waiting, %0d accepted, %0d done", record_queue.size(), accepted, done));
      for (int b = 0; b < BANKS; b++) begin
        if (send_queue[b].size() != 0 || expect_queue[b].size() != 0) begin
          fail($sformatf("lane %0d: %0d operands unsent, %0d reads not returned", b, send_queue[b].size(), expect_queue[b].size()));
        end
      end
    end
    repeat (QUIET_CYCLES) @(posedge clk);
  endtask

  task automatic expect_returned(int entry, logic [255:0] data, string label);
    if (returned_data[entry] !== data) begin
      fail($sformatf("%s: entry %0d returned %h, the rule gives %h", label, entry, returned_data[entry], data));
    end
  endtask

  // resets
  task automatic core_reset(int cycles, bit keep_offering);
    checking = 1'b0;
    record_queue.delete();
    for (int b = 0; b < BANKS; b++) begin
      send_queue[b].delete();
      expect_queue[b].delete();
    end
    @(negedge clk);
    rst_n = 1'b0;
    accepted = 0;
    done = 0;
    accept_cycles.delete();
    done_cycles.delete();
    repeat (4) @(posedge clk);
    offer_dummy = 1'b1;
    repeat (cycles - 4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    model.reset_core();
    fork
      begin
        repeat (keep_offering ? 200 : 3) @(posedge clk);
        offer_dummy = 1'b0;
        repeat (2) @(posedge clk);
        checking = 1'b1;
      end
    join_none
  endtask

  task automatic control_reset(int cycles);
    @(negedge ctl_clk);
    ctl_rst_n = 1'b0;
    repeat (cycles) @(posedge ctl_clk);
    @(negedge ctl_clk);
    ctl_rst_n = 1'b1;
  endtask

  // read latency at the block edge
  task automatic latency_probe();
    logic [95:0] fill = with_edge('0, 1, 1'b1, 1'b0, 0);
    logic [95:0] probe = with_edge('0, 0, 1'b1, 1'b0, 0);
    longint accepted_in;
    if (model.run) begin
      stop_run();
    end
    clear_table();
    for (int b = 0; b < BANKS; b++) begin
      set_entry(b, 0, 0, b, 0, 0, 8);
      set_entry(BANKS + b, 1, 0, b, 1, 0, 8);
    end
    set_run();
    for (int b = 0; b < BANKS; b++) begin
      logic [16:0] word = 17'($urandom % WORDS);
      fabric[b].forced[b] = 1'b1;
      fabric[b].forced[BANKS + b] = 1'b1;
      fabric[b].forced_address[b] = word;
      fabric[b].forced_address[BANKS + b] = word;
      fabric[b].forced_data[BANKS + b] = random_word();
    end
    issue_step(fill, ORDER_SLOT);
    drain();

    for (int b = 0; b < BANKS; b++) begin
      probe_cycle[b] = -1;
    end
    prepare_step(probe, ORDER_SLOT, 1'b1);
    wait_lanes_empty();
    repeat (20) @(posedge clk);
    wait_quiet();
    record_queue.push_back(probe);
    drain();
    accepted_in = accept_cycles[$];
    for (int b = 0; b < BANKS; b++) begin
      fabric[b].forced[b] = 1'b0;
      fabric[b].forced[BANKS + b] = 1'b0;
      if (probe_cycle[b] < 0) begin
        fail($sformatf("latency step: no return on lane %0d", b));
        latency[b] = -1;
      end else begin
        latency[b] = int'(probe_cycle[b] - accepted_in) - SPECIFIED_RECORD_TO_PICK;
      end
      if (latency[b] != SPECIFIED_READ_LATENCY) begin
        fail($sformatf("read latency of bank %0d is %0d cycles, specified %0d", b, latency[b], SPECIFIED_READ_LATENCY));
      end
    end
  endtask

  // sustained workload
  task automatic test_workload();
    int writes_per_bank = ENTRIES_PER_BANK / 2;
    int fill_steps = (WORDS + writes_per_bank - 1) / writes_per_bank;
    int steady_steps = 96;
    int first_steady;
    logic [95:0] normal = '0;
    logic [95:0] reverse = '0;
    real step_cycles;
    longint span;
    longint sent_before;
    logic [95:0] records [$];

    latency_probe();
    stop_run();
    clear_table();

    // entry p on bank p mod 4, so each bank holds a quarter of the table
    for (int p = 0; p < NUM_PORTS; p++) begin
      int slot = p / BANKS;
      int clock = slot * CLOCKS / ENTRIES_PER_BANK;
      int fall = slot % 2;
      int write = (slot / 2) % 2;
      set_entry(p, clock, fall, p % BANKS, write, 0, 8);
    end
    set_run();

    first_steady = done_cycles.size() + fill_steps + 2;
    for (int c = 0; c < CLOCKS; c++) begin
      normal = with_edge(normal, c, 1'b1, 1'b1, c);
      reverse = with_edge(reverse, c, 1'b1, 1'b1, CLOCKS - 1 - c);
    end

    // fill every word once so that reads are checked in full
    sent_before = lane_transfers[BANKS - 1];
    for (int step = 0; step < fill_steps; step++) begin
      for (int b = 0; b < BANKS; b++) begin
        int k = 0;
        for (int p = b; p < NUM_PORTS; p += BANKS) begin
          if (model.write_of[p]) begin
            fabric[b].forced[p] = 1'b1;
            fabric[b].forced_address[p] = 17'((step * writes_per_bank + k) % WORDS);
            fabric[b].forced_data[p] = random_word();
            k++;
          end
        end
      end
      prepare_step(normal, ORDER_SLOT, 1'b0);
      records.push_back(normal);
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        fabric[b].forced[p] = 1'b0;
      end
      fabric[b].address_span = WORDS;
    end

    // steady state, blocks of eight steps in slot order and in reverse
    for (int step = 0; step < steady_steps; step++) begin
      logic [95:0] record = (step / 8) % 2 != 0 ? reverse : normal;
      prepare_step(record, ORDER_SLOT, 1'b0);
      records.push_back(record);
    end

    // the lanes run at the rate of the banks, so the fabric starts two steps ahead
    while (lane_transfers[BANKS - 1] < sent_before + 2 * ENTRIES_PER_BANK) begin
      @(posedge clk);
    end
    foreach (records[i]) begin
      record_queue.push_back(records[i]);
    end
    drain();

    span = done_cycles[$] - done_cycles[first_steady];
    step_cycles = real'(span) / real'(done_cycles.size() - 1 - first_steady);

    // every steady step fires a quarter of the table, one entry per cycle
    for (int i = first_steady + 1; i < done_cycles.size(); i++) begin
      longint interval = done_cycles[i] - done_cycles[i - 1];
      if (interval != longint'(ENTRIES_PER_BANK)) begin
        fail($sformatf("workload step %0d after run set took %0d cycles (step_done in cycles %0d and %0d), expected %0d", i + fill_steps + 2 - first_steady, interval, done_cycles[i - 1], done_cycles[i], ENTRIES_PER_BANK));
      end
    end
    $display("FIGURE step_cycles %0.2f", step_cycles);
    $display("FIGURE port_entries %0d", NUM_PORTS);
    $display("FIGURE workload_start_ns %0.1f", real'(done_cycles[first_steady]) * period_ns);
    $display("FIGURE workload_end_ns %0.1f", real'(done_cycles[$]) * period_ns);

    workload_full_banks();
  endtask

  // banks 0 and 1 hold 64 entries each and fire them in slot order, while their lanes send
  // every step in the exact reverse, so that most operands find their row still held by the
  // step two before. a cycle lost between the lane and the row makes every second step 65
  // cycles long. +lane_tail=N sends the N entries fired first last instead, in slot order.
  task automatic workload_full_banks();
    int steps = 20;
    int lane_tail = 0;
    int first_steady;
    longint sent_before;
    logic [95:0] record = '0;
    logic [95:0] records [$];

    stop_run();
    for (int p = 0; p < NUM_PORTS; p++) begin
      int bank = p < 2 * SLOTS ? p / SLOTS : 2;
      int slot = bank < 2 ? p % SLOTS : p - 2 * SLOTS;
      write_register(ENTRY_BASE + 12'(p), entry_word(slot / 4, 1'b0, bank, slot % 4 >= 2, 1'b1));
    end
    set_run();
    for (int c = 0; c < CLOCKS; c++) begin
      record = with_edge(record, c, 1'b1, 1'b0, c);
    end
    void'($value$plusargs("lane_tail=%d", lane_tail));
    for (int b = 0; b < BANKS; b++) begin
      fabric[b].in_order_tail = lane_tail;
    end

    first_steady = done_cycles.size() + 3;
    sent_before = lane_transfers[0];
    for (int step = 0; step < steps; step++) begin
      prepare_step(record, ORDER_REVERSE, 1'b0);
      records.push_back(record);
    end
    while (lane_transfers[0] < sent_before + 2 * SLOTS) begin
      @(posedge clk);
    end
    foreach (records[i]) begin
      record_queue.push_back(records[i]);
    end
    drain();
    for (int b = 0; b < BANKS; b++) begin
      fabric[b].in_order_tail = 0;
    end

    // each bank picks back to back, so a step takes as many cycles as the fullest bank has entries
    for (int i = first_steady + 1; i < done_cycles.size(); i++) begin
      longint interval = done_cycles[i] - done_cycles[i - 1];
      if (interval != longint'(SLOTS)) begin
        fail($sformatf("full bank step %0d took %0d cycles (step_done in cycles %0d and %0d), expected %0d", i + 3 - first_steady, interval, done_cycles[i - 1], done_cycles[i], SLOTS));
      end
    end
    $display("FIGURE full_bank_step_cycles %0.2f", real'(done_cycles[$] - done_cycles[first_steady]) / real'(done_cycles.size() - 1 - first_steady));
  endtask

  // random mixed traffic
  task automatic load_random_table(int valid_percent, int words);
    int population [BANKS];
    for (int b = 0; b < BANKS; b++) begin
      population[b] = 0;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      int bank = int'($urandom % BANKS);
      int width_code = int'($urandom % 9);
      if (($urandom % 100) >= valid_percent) begin
        if (model.valid_of[p]) begin
          write_register(ENTRY_BASE + 12'(p), 32'd0);
        end
      end else begin
        while (population[bank] >= SLOTS) begin
          bank = (bank + 1) % BANKS;
        end
        population[bank]++;
        set_entry(p, int'($urandom % 6), int'($urandom % 2), bank, int'($urandom % 2), aligned_base(width_code, words), width_code);
      end
    end
  endtask

  task automatic test_random();
    latency_probe();
    for (int round = 0; round < 2; round++) begin
      stop_run();
      load_random_table(round == 0 ? 70 : 40, 4);
      set_run();
      for (int b = 0; b < BANKS; b++) begin
        fabric[b].address_span = 8;
        fabric[b].gap_percent = 10;
        fabric[b].gap_limit = 4;
      end
      for (int i = 0; i < 32; i++) begin
        check_register(ENTRY_BASE + 12'($urandom % NUM_PORTS));
      end
      for (int step = 0; step < 90; step++) begin
        int order = (step % 3 == 0) ? ORDER_SLOT : (step % 3 == 1) ? ORDER_REVERSE : ORDER_SHUFFLE;
        if (step % 17 == 5) begin
          issue_step('0, order);
        end else begin
          issue_step(random_record(50, 50, 1 + step % 4), order);
        end
      end
      drain();
      check_register(STEP_COUNT_ADDRESS);
      check_register(STATUS_ADDRESS);
    end
  endtask

  // ordering rule, written out case by case
  task automatic ordering_pair(string label, int write_clock, int read_clock);
    logic [255:0] old_word = random_word();
    logic [255:0] new_word = random_word();
    logic [95:0] record;
    stop_run();
    clear_table();
    set_entry(2, write_clock, 0, 1, 1, 0, 8);
    set_entry(9, read_clock, 0, 1, 0, 0, 8);
    set_run();
    fabric[1].forced[2] = 1'b1;
    fabric[1].forced[9] = 1'b1;
    fabric[1].forced_address[2] = 17'd7;
    fabric[1].forced_address[9] = 17'd7;
    fabric[1].forced_data[2] = old_word;
    issue_step(with_edge('0, write_clock, 1'b1, 1'b0, 0), ORDER_SLOT);
    drain();

    fabric[1].forced_data[2] = new_word;
    record = with_edge('0, write_clock, 1'b1, 1'b0, 5);
    record = with_edge(record, read_clock, 1'b1, 1'b0, 5);
    issue_step(record, ORDER_SLOT);
    drain();
    expect_returned(9, old_word, {label, " read at equal rank"});

    issue_step(with_edge('0, read_clock, 1'b1, 1'b0, 2), ORDER_SLOT);
    drain();
    expect_returned(9, new_word, {label, " read in the next step"});
    fabric[1].forced[2] = 1'b0;
    fabric[1].forced[9] = 1'b0;
  endtask

  task automatic test_ordering();
    logic [255:0] old_word;
    logic [255:0] new_word;
    logic [255:0] low_word;
    logic [255:0] high_word;
    logic [95:0] record;

    latency_probe();

    // (a) and (b) equal-rank first edges, one group with reads first
    ordering_pair("(a)", 0, 1);
    ordering_pair("(b)", 1, 0);

    // (c) the fall of a clock with its rise active comes later
    old_word = random_word();
    new_word = random_word();
    stop_run();
    clear_table();
    set_entry(1, 3, 1, 2, 0, 0, 8);
    set_entry(4, 3, 0, 2, 1, 0, 8);
    set_run();
    fabric[2].forced[1] = 1'b1;
    fabric[2].forced[4] = 1'b1;
    fabric[2].forced_address[1] = 17'd7;
    fabric[2].forced_address[4] = 17'd7;
    fabric[2].forced_data[4] = old_word;
    issue_step(with_edge('0, 3, 1'b1, 1'b0, 6), ORDER_SLOT);
    drain();
    fabric[2].forced_data[4] = new_word;
    issue_step(with_edge('0, 3, 1'b1, 1'b1, 6), ORDER_SLOT);
    drain();
    expect_returned(1, new_word, "(c) read on the fall after a write on the rise");
    fabric[2].forced[1] = 1'b0;
    fabric[2].forced[4] = 1'b0;

    // (d) two writes in one group, the higher entry wins
    low_word = random_word();
    high_word = random_word();
    stop_run();
    clear_table();
    set_entry(3, 5, 0, 3, 1, 0, 8);
    set_entry(7, 2, 0, 3, 1, 0, 8);
    set_entry(11, 9, 0, 3, 0, 0, 8);
    set_run();
    for (int p = 3; p <= 11; p += 4) begin
      fabric[3].forced[p] = 1'b1;
      fabric[3].forced_address[p] = 17'd7;
    end
    fabric[3].forced_data[3] = low_word;
    fabric[3].forced_data[7] = high_word;
    record = with_edge('0, 5, 1'b1, 1'b0, 4);
    record = with_edge(record, 2, 1'b1, 1'b0, 4);
    issue_step(record, ORDER_REVERSE);
    issue_step(with_edge('0, 9, 1'b1, 1'b0, 0), ORDER_SLOT);
    drain();
    expect_returned(11, high_word, "(d) equal-rank writes to one word");
    for (int p = 3; p <= 11; p += 4) begin
      fabric[3].forced[p] = 1'b0;
    end

    // equal ranks with narrow writes on both edges, every bank
    stop_run();
    clear_table();
    for (int p = 0; p < 48; p++) begin
      int width_code = p % 9;
      set_entry(p, p % 3, (p / 3) % 2, p % BANKS, (p / 6) % 2, aligned_base(width_code, 1), width_code);
    end
    set_run();
    for (int b = 0; b < BANKS; b++) begin
      fabric[b].address_span = 2;
    end
    for (int step = 0; step < 24; step++) begin
      issue_step(random_record(70, 70, 2), ORDER_SHUFFLE);
    end
    drain();

    single_key_steps();
    key_sweep();
  endtask

  // a step sent to an idle engine with its operands staged, every read returned
  // no later than L cycles after its step_done
  task automatic issue_alone(logic [95:0] record);
    int done_from;
    longint done_cycle;
    prepare_step(record, ORDER_SLOT, 1'b0);
    wait_lanes_empty();
    repeat (20) @(posedge clk);
    wait_quiet();
    done_from = done;
    record_queue.push_back(record);
    while (done == done_from) begin
      @(posedge clk);
    end
    done_cycle = done_cycles[$];
    while (cycle <= done_cycle + longint'(SPECIFIED_READ_LATENCY)) begin
      @(negedge clk);
    end
    for (int b = 0; b < BANKS; b++) begin
      if (expect_queue[b].size() != 0) begin
        fail($sformatf("step_done in cycle %0d came before the pick of tag %0d on bank %0d", done_cycle, expect_queue[b][0].tag, b));
      end
    end
    drain();
  endtask

  // steps with one key on one bank and nothing on the others, at both parities
  task automatic single_key_steps();
    stop_run();
    clear_table();
    for (int p = 0; p < 5 * BANKS; p++) begin
      int bank = p / 5;
      bit write = p % 5 < 2;
      set_entry(p, write ? 8 + bank : bank, 0, bank, write, 0, 8);
    end
    set_run();
    for (int b = 0; b < BANKS; b++) begin
      fabric[b].address_span = 2;
    end
    for (int b = 0; b < BANKS; b++) begin
      issue_alone(with_edge('0, 8 + b, 1'b1, 1'b0, 3));
      issue_alone(with_edge('0, b, 1'b1, 1'b0, 9));
      issue_alone(with_edge('0, b, 1'b1, 1'b0, 14));
    end
  endtask

  // two copies of a step, both staged before either record is sent, so the
  // second takes exactly as many cycles as each bank has entries in it
  task automatic timed_pair(logic [95:0] record);
    int size;
    int done_from;
    longint interval;
    prepare_step(record, ORDER_FIRE, 1'b0);
    prepare_step(record, ORDER_FIRE, 1'b0);
    size = model.results[0].size();
    for (int b = 1; b < BANKS; b++) begin
      if (model.results[b].size() != size) begin
        fail($sformatf("timed step: bank %0d fires %0d entries, bank 0 fires %0d", b, model.results[b].size(), size));
      end
    end
    wait_lanes_empty();
    repeat (20) @(posedge clk);
    wait_quiet();
    done_from = done_cycles.size();
    record_queue.push_back(record);
    record_queue.push_back(record);
    while (done_cycles.size() < done_from + 2) begin
      @(posedge clk);
    end
    interval = done_cycles[done_from + 1] - done_cycles[done_from];
    if (interval != longint'(size)) begin
      fail($sformatf("step of %0d entries a bank took %0d cycles after the same step (record %h)", size, interval, record));
    end
  endtask

  // every clock alone at every rank, while no clock is active at a rank one bit away
  task automatic key_sweep();
    logic [95:0] record;
    for (int kind = 0; kind < 2; kind++) begin
      // every bank holds one rise and one fall entry of every clock, one of them a write
      stop_run();
      for (int p = 0; p < 8 * CLOCKS; p++) begin
        int fall = p / (4 * CLOCKS);
        int write = fall ^ kind;
        if (kind == 0) begin
          set_entry(p, (p / BANKS) % CLOCKS, fall, p % BANKS, write, 0, 8);
        end else begin
          write_register(ENTRY_BASE + 12'(p), entry_word((p / BANKS) % CLOCKS, fall != 0, p % BANKS, write != 0, 1'b1));
        end
      end
      clear_entries_from(8 * CLOCKS);
      set_run();
      for (int b = 0; b < BANKS; b++) begin
        fabric[b].address_span = 8;
      end

      // both edges, then the fall alone, on the ranks of even weight and then of odd
      for (int fall_only = 0; fall_only < 2; fall_only++) begin
        for (int mask = 0; mask < CLOCKS; mask++) begin
          for (int weight = 0; weight < 2; weight++) begin
            record = '0;
            for (int c = 0; c < CLOCKS; c++) begin
              if ($countones(c ^ mask) % 2 == weight) begin
                record = with_edge(record, c, fall_only == 0, 1'b1, c ^ mask);
              end
            end
            timed_pair(record);
          end
        end
      end
      drain();
    end
  endtask

  // staging reuse and the outcome of an operand for an entry that does not fire
  task automatic test_staging();
    logic [95:0] all_edges = '0;
    logic [95:0] sparse = '0;
    logic [95:0] record;
    logic [255:0] extra_word = random_word();
    logic [255:0] early_word;
    logic [255:0] late_word;
    logic [31:0] data;
    int held_from;
    int done_from;
    int waited;
    longint sent;

    latency_probe();
    stop_run();
    clear_table();
    for (int p = 0; p < 32; p++) begin
      int bank = p / 8;
      int width_code = bank < 2 ? 8 : p % 9;
      int base = (p == 3 || p == 4) ? 0 : aligned_base(width_code, 2);
      set_entry(p, p % 8, 0, bank, p % 2, base, width_code);
    end
    set_run();
    for (int c = 0; c < 8; c++) begin
      all_edges = with_edge(all_edges, c, 1'b1, 1'b0, c);
    end
    sparse = with_edge(sparse, 0, 1'b1, 1'b0, 0);
    sparse = with_edge(sparse, 1, 1'b1, 1'b0, 1);
    for (int b = 0; b < BANKS; b++) begin
      fabric[b].address_span = 4;
    end

    // sparse step, then the same slots again at the same parity
    issue_step(sparse, ORDER_SLOT);
    issue_step(all_edges, ORDER_SLOT);
    issue_step(sparse, ORDER_REVERSE);
    issue_step(all_edges, ORDER_SHUFFLE);
    issue_step(all_edges, ORDER_SLOT);
    issue_step(sparse, ORDER_SLOT);
    for (int step = 0; step < 12; step++) begin
      issue_step(random_record(40, 0, 8), ORDER_SHUFFLE);
    end
    drain();

    // entry 3 (bank 0, slot 3) is a full write that does not fire in the next two steps
    fabric[0].forced[3] = 1'b1;
    fabric[0].forced_address[3] = 17'd20;
    fabric[0].forced_data[3] = extra_word;
    fabric[0].send_extra(3);
    fabric[0].forced[3] = 1'b0;
    issue_step(with_edge(all_edges, 3, 1'b0, 1'b0, 3), ORDER_SLOT);
    issue_step(with_edge(all_edges, 3, 1'b0, 1'b0, 3), ORDER_SLOT);
    fabric[0].skip_once[3] = 1'b1;
    fabric[0].forced[4] = 1'b1;
    fabric[0].forced_address[4] = 17'd20;
    issue_step(with_edge(with_edge('0, 3, 1'b1, 1'b0, 0), 4, 1'b1, 1'b0, 1), ORDER_SLOT);
    drain();
    expect_returned(4, extra_word, "operand staged for an entry that did not fire");
    fabric[0].forced[4] = 1'b0;
    for (int step = 0; step < 6; step++) begin
      issue_step(all_edges, ORDER_SHUFFLE);
    end
    drain();

    // run cleared while the edge intake holds a record taken at the block edge
    stop_run();
    clear_table();
    for (int p = 0; p < 16; p++) begin
      set_entry(p, p % 4, 0, p % BANKS, (p / 4) % 2, 0, 8);
    end
    set_run();
    for (int b = 0; b < BANKS; b++) begin
      fabric[b].address_span = 4;
    end
    record = '0;
    for (int c = 0; c < 4; c++) begin
      record = with_edge(record, c, 1'b1, 1'b0, c);
    end
    lanes_held = 1'b1;
    held_from = accepted;
    done_from = done;
    for (int step = 0; step < 3; step++) begin
      issue_step(record, ORDER_SLOT);
    end
    waited = 0;
    while (accepted < held_from + 3 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    if (accepted != held_from + 3 || done != done_from) begin
      fail($sformatf("with the lanes held %0d records were taken and %0d steps done, expected 3 and 0", accepted - held_from, done - done_from));
    end
    write_register(CONTROL_ADDRESS, 32'd0);
    read_register(STATUS_ADDRESS, data);
    if (data[0] || data[2]) begin
      fail($sformatf("status %h with run cleared and three records held, expected idle 0 and run 0", data));
    end
    lanes_held = 1'b0;
    drain();
    if (done != done_from + 3) begin
      fail($sformatf("%0d of the three held steps gave step_done after run was cleared", done - done_from));
    end
    check_register(STATUS_ADDRESS);

    // an operand sent before any record, then run cleared and set again at once
    clear_table();
    set_entry(0, 0, 0, 0, 1, 0, 8);
    set_entry(1, 1, 0, 0, 0, 0, 8);
    set_run();
    early_word = random_word();
    late_word = random_word();
    fabric[0].forced[0] = 1'b1;
    fabric[0].forced[1] = 1'b1;
    fabric[0].forced_address[0] = 17'd9;
    fabric[0].forced_address[1] = 17'd9;
    fabric[0].forced_data[0] = early_word;
    sent = lane_transfers[0];
    fabric[0].send_extra(0);
    waited = 0;
    while (lane_transfers[0] == sent && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (lane_transfers[0] == sent) begin
      fail("the operand sent before any record was never taken");
    end
    repeat (8) @(posedge clk);
    write_register(CONTROL_ADDRESS, 32'd0);
    set_run();
    fabric[0].forced_data[0] = late_word;
    issue_step('0, ORDER_SLOT);
    issue_step('0, ORDER_SLOT);
    issue_step(with_edge(with_edge('0, 0, 1'b1, 1'b0, 0), 1, 1'b1, 1'b0, 1), ORDER_SLOT);
    drain();
    expect_returned(1, late_word, "operand sent before any record and discarded by run set");
    fabric[0].forced[0] = 1'b0;
    fabric[0].forced[1] = 1'b0;

    // three steps of operands sent ahead, some waiting for busy rows, then run cleared and set
    stop_run();
    for (int p = 2; p < 24; p++) begin
      set_entry(p, p % 4, p % 2, p % BANKS, (p / 3) % 2, 0, 8);
    end
    set_run();
    record = '0;
    for (int c = 0; c < 4; c++) begin
      record = with_edge(record, c, 1'b1, 1'b1, c);
    end
    for (int step = 0; step < 3; step++) begin
      for (int b = 0; b < BANKS; b++) begin
        fabric[b].send_step(record, ORDER_SHUFFLE);
      end
    end
    repeat (60) @(posedge clk);
    write_register(CONTROL_ADDRESS, 32'd0);
    wait_quiet();
    for (int b = 0; b < BANKS; b++) begin
      send_queue[b].delete();
    end
    set_run();
    for (int step = 0; step < 6; step++) begin
      issue_step(record, ORDER_SHUFFLE);
    end
    drain();
  endtask

  // a write while steps are held may be refused until the engine is idle
  task automatic write_while_draining(logic [11:0] address, logic [31:0] data, output int code);
    logic [31:0] response;
    bit dropped;
    bit busy_at_raise = !quiet();
    bit busy_at_ack;
    control_access(1'b1, address, data, response, dropped);
    busy_at_ack = accepted != done;
    code = int'(response);
    if (dropped || (code != 0 && code != 1)) begin
      fail($sformatf("write of %h to %h while draining answered %0d", data, address, code));
      return;
    end
    if (code == 0 && busy_at_ack) begin
      fail($sformatf("write to %h performed while steps were still held", address));
    end
    if (code == 1 && !busy_at_raise) begin
      fail($sformatf("write to %h refused on an idle engine", address));
    end
    void'(model.write_register(address, data, code == 0));
  endtask

  task automatic test_table();
    logic [31:0] data;
    logic [95:0] record;
    int code;
    int tries;
    int held_from;
    longint raised;
    logic [255:0] full_word;

    latency_probe();

    // register map
    write_register(STATUS_ADDRESS, 32'd5);
    write_register(STEP_COUNT_ADDRESS, 32'd5);
    check_register(12'h300);
    check_register(12'hfff);
    check_register(STATUS_ADDRESS);
    check_register(ERRORS_ADDRESS);
    write_register(ENTRY_BASE + 12'd9, entry_word(1, 1'b0, 0, 1'b0, 1'b1));
    write_register(BASE_WORD_BASE + 12'd9, base_word(0, 8));
    check_register(ERRORS_ADDRESS);
    write_register(CONTROL_ADDRESS, 32'd1);
    write_register(ERRORS_ADDRESS, 32'h0000_0f00);
    check_register(ERRORS_ADDRESS);

    // 64 entries on one bank
    stop_run();
    clear_table();
    for (int p = 0; p < SLOTS; p++) begin
      int width_code = p % 9;
      set_entry(p, p % 16, (p / 16) % 2, 2, p % 2, aligned_base(width_code, 8), width_code);
    end
    set_run();
    for (int p = 0; p < SLOTS; p++) begin
      check_register(ENTRY_BASE + 12'(p));
    end
    fabric[2].address_span = 16;
    for (int step = 0; step < 4; step++) begin
      issue_step(random_record(100, 100, 3), ORDER_SHUFFLE);
    end
    drain();

    // a 65th entry on the bank
    stop_run();
    set_entry(SLOTS, 4, 0, 2, 0, 0, 8);
    write_register(CONTROL_ADDRESS, 32'd1);
    check_register(CONTROL_ADDRESS);
    check_register(STATUS_ADDRESS);
    write_register(ERRORS_ADDRESS, 32'h0000_0400);
    check_register(ERRORS_ADDRESS);

    // bad base words
    write_register(BASE_WORD_BASE + 12'd5, base_word(240, 5));
    write_register(BASE_WORD_BASE + 12'd5, base_word(512, 9));
    write_register(BASE_WORD_BASE + 12'd6, base_word(3, 1));
    write_register(BASE_WORD_BASE + 12'd7, base_word(256, 8));
    check_register(BASE_WORD_BASE + 12'd5);
    check_register(BASE_WORD_BASE + 12'd6);
    check_register(BASE_WORD_BASE + 12'd7);
    check_register(STATUS_ADDRESS);
    write_register(ERRORS_ADDRESS, 32'h0000_ff00);

    // round trips at every width
    clear_table();
    for (int w = 0; w <= 8; w++) begin
      int base = w * 32 * WORD_BITS + aligned_base(w, 1);
      set_entry(2 * w, 0, 0, w % BANKS, 1, base, w);
      set_entry(2 * w + 1, 1, 0, w % BANKS, 0, base, w);
    end
    set_run();
    write_register(ENTRY_BASE + 12'd3, 32'd0);
    check_register(STATUS_ADDRESS);
    record = with_edge(with_edge('0, 0, 1'b1, 1'b0, 0), 1, 1'b1, 1'b0, 1);
    for (int step = 0; step < 10; step++) begin
      for (int w = 0; w <= 8; w++) begin
        int bank = w % BANKS;
        logic [16:0] address = 17'($urandom % (1024 >> w));
        fabric[bank].forced[2 * w] = 1'b1;
        fabric[bank].forced[2 * w + 1] = 1'b1;
        fabric[bank].forced_address[2 * w] = address;
        fabric[bank].forced_address[2 * w + 1] = address;
        fabric[bank].forced_data[2 * w] = random_word();
      end
      issue_step(record, ORDER_SHUFFLE);
      drain();
      for (int w = 0; w <= 8; w++) begin
        expect_returned(2 * w + 1, fabric[w % BANKS].forced_data[2 * w] & model.field_mask(w), $sformatf("round trip of width %0d", 1 << w));
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < 18; p++) begin
        fabric[b].forced[p] = 1'b0;
      end
    end

    // clear run with two steps held, rewrite a width, set run again
    stop_run();
    clear_table();
    for (int p = 0; p < 16; p++) begin
      set_entry(p, p, 0, 0, p % 2, p == 6 ? 2560 : 0, p == 5 ? 3 : 8);
    end
    write_register(BASE_WORD_BASE + 12'd5, base_word(2560, 3));
    set_run();
    check_register(ENTRY_BASE + 12'd5);
    record = '0;
    for (int c = 0; c < 16; c++) begin
      record = with_edge(record, c, 1'b1, 1'b0, c);
    end
    fabric[0].address_span = 4;
    fabric[0].gap_percent = 100;
    fabric[0].gap_limit = 1;
    fabric[0].gap_minimum = 40;
    fabric[0].forced[6] = 1'b1;
    fabric[0].forced_address[6] = 17'd0;
    held_from = accepted;
    issue_step(record, ORDER_SLOT);
    issue_step(record, ORDER_SLOT);
    while (accepted < held_from + 2) begin
      @(posedge clk);
    end
    write_register(CONTROL_ADDRESS, 32'd0);
    record_queue.push_back(record);
    check_register(STATUS_ADDRESS);
    tries = 0;
    do begin
      write_while_draining(BASE_WORD_BASE + 12'd5, base_word(2560, 8), code);
      tries++;
    end while (code == 1 && tries < 200);
    if (tries < 2) begin
      fail("the width rewrite was never refused while steps were held");
    end
    write_register(BASE_WORD_BASE + 12'd6, base_word(2560, 8));
    check_register(STATUS_ADDRESS);
    raised = cycle;
    fabric[0].gap_percent = 0;
    fabric[0].gap_minimum = 0;
    set_run();
    check_register(ENTRY_BASE + 12'd5);
    fabric[0].forced[5] = 1'b1;
    fabric[0].forced_address[5] = 17'd0;
    full_word = random_word();
    fabric[0].forced_data[5] = full_word;
    prepare_step(record, ORDER_SLOT, 1'b0);
    drain();
    if (accept_cycles[$] < raised) begin
      fail("an edge record was accepted while run was 0");
    end
    expect_returned(6, full_word, "full write after the width rewrite");
    fabric[0].forced[5] = 1'b0;
    fabric[0].forced[6] = 1'b0;
    for (int step = 0; step < 4; step++) begin
      issue_step(record, ORDER_REVERSE);
    end
    drain();
    check_register(STEP_COUNT_ADDRESS);
  endtask

  // a core reset swept over a status read
  task automatic test_reset_status();
    int read_before_reset = 0;
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] mask;
    logic [31:0] data;
    bit dropped;

    latency_probe();
    for (int offset = 0; offset < 60; offset++) begin
      if (!model.run) begin
        write_register(CONTROL_ADDRESS, 32'd1);
      end
      write_register(12'hfff, 32'd0);
      model.read_register(STATUS_ADDRESS, 1, status_before, mask);
      status_after = 32'h0000_0001;
      fork
        control_access(1'b0, STATUS_ADDRESS, 32'd0, data, dropped);
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge clk);
          core_reset(6, 1'b0);
        end
      join
      if (dropped || (data != status_before && data != status_after)) begin
        fail($sformatf("status read with a core reset %0d cycles after the request returned %h, expected %h or %h", offset, data, status_before, status_after));
      end else if (data == status_before) begin
        read_before_reset++;
      end
      repeat (8) @(posedge clk);
    end
    $display("status reads answered before the reset: %0d of 60", read_before_reset);
    if (read_before_reset == 0 || read_before_reset == 60) begin
      fail("the reset sweep never straddled the status read");
    end
    check_register(STATUS_ADDRESS);
    check_register(CONTROL_ADDRESS);
    check_register(ERRORS_ADDRESS);
    latency_probe();
  endtask

  task automatic load_full_table();
    for (int p = 0; p < NUM_PORTS; p++) begin
      int width_code = int'($urandom % 9);
      set_entry(p, p % CLOCKS, (p / CLOCKS) % 2, p % BANKS, int'((p % 3) == 0), aligned_base(width_code, 8), width_code);
    end
  endtask

  // control reset during the run copy and in mid-traffic
  task automatic test_reset_control();
    int done_from;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    bit dropped;

    latency_probe();
    stop_run();
    load_full_table();
    fork
      begin
        control_access(1'b1, CONTROL_ADDRESS, 32'd1, data, dropped);
        if (!dropped) begin
          fail("run copy acknowledged across a control reset");
        end
      end
      begin
        @(posedge reg_req);
        repeat (6) @(posedge ctl_clk);
        control_reset(5);
      end
    join
    void'(model.write_register(CONTROL_ADDRESS, 32'd1, 1'b1));
    for (int b = 0; b < BANKS; b++) begin
      fabric[b].restart();
    end
    control_access(1'b0, ENTRY_BASE + 12'd5, 32'd0, data, dropped);
    model.read_register(ENTRY_BASE + 12'd5, 1, expected, mask);
    if (dropped || ((data ^ expected) & mask) != 0) begin
      fail($sformatf("first request after a control reset returned %h, expected %h", data, expected));
    end
    check_register(CONTROL_ADDRESS);
    check_register(STATUS_ADDRESS);
    check_register(ENTRY_BASE + 12'(NUM_PORTS - 1));

    // control reset alone while steps run
    for (int b = 0; b < BANKS; b++) begin
      fabric[b].address_span = 64;
    end
    done_from = done;
    for (int step = 0; step < 24; step++) begin
      issue_step(random_record(60, 60, 4), ORDER_SHUFFLE);
    end
    while (done < done_from + 3) begin
      @(posedge clk);
    end
    fork
      begin
        control_access(1'b0, STATUS_ADDRESS, 32'd0, data, dropped);
      end
      begin
        @(posedge reg_req);
        repeat (2) @(posedge ctl_clk);
        control_reset(4);
      end
    join
    control_access(1'b0, ENTRY_BASE + 12'd9, 32'd0, data, dropped);
    model.read_register(ENTRY_BASE + 12'd9, 1, expected, mask);
    if (dropped || ((data ^ expected) & mask) != 0) begin
      fail($sformatf("first request after a control reset in traffic returned %h, expected %h", data, expected));
    end
    if (done >= done_from + 23) begin
      fail("traffic ended before the control reset; the case was not exercised");
    end
    drain();
    check_register(STEP_COUNT_ADDRESS);
  endtask

  // core reset mid-step with a full table, then after an odd number of steps
  task automatic test_reset_core();
    int done_from;
    logic [95:0] everything = '0;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    bit dropped;

    latency_probe();
    stop_run();
    load_full_table();
    set_run();
    for (int c = 0; c < CLOCKS; c++) begin
      everything = with_edge(everything, c, 1'b1, 1'b1, c % 4);
    end
    for (int b = 0; b < BANKS; b++) begin
      fabric[b].address_span = 64;
    end
    done_from = done;
    for (int step = 0; step < 8; step++) begin
      issue_step(everything, ORDER_SLOT);
    end
    while (done < done_from + 2) begin
      @(posedge clk);
    end
    repeat (30) @(posedge clk);
    core_reset(8, 1'b1);
    control_access(1'b0, STATUS_ADDRESS, 32'd0, data, dropped);
    if (dropped || data != 32'h0000_0001) begin
      fail($sformatf("status in the first cycle after a core reset read %h, expected 00000001", data));
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      check_register(ENTRY_BASE + 12'(p));
    end
    check_register(CONTROL_ADDRESS);
    check_register(ERRORS_ADDRESS);
    check_register(STEP_COUNT_ADDRESS);
    wait (checking);
    set_run();
    issue_step(everything, ORDER_SLOT);
    drain();
    check_register(STEP_COUNT_ADDRESS);

    // odd number of steps, then a reset
    stop_run();
    for (int p = 0; p < 24; p++) begin
      int width_code = p % 9;
      set_entry(p, p % 4, 0, p % BANKS, p % 2, aligned_base(width_code, 2), width_code);
    end
    set_run();
    for (int step = 0; step < 3; step++) begin
      issue_step(random_record(80, 0, 4), ORDER_SHUFFLE);
    end
    drain();
    core_reset(5, 1'b0);
    wait (checking);
    for (int p = 0; p < 24; p++) begin
      int width_code = p % 9;
      set_entry(p, p % 4, 0, p % BANKS, p % 2, aligned_base(width_code, 2), width_code);
    end
    set_run();
    for (int step = 0; step < 5; step++) begin
      issue_step(random_record(80, 0, 4), ORDER_SHUFFLE);
    end
    drain();

    // resets of the shortest length while every bank fires, then full traffic on every bank
    for (int trial = 0; trial < 2; trial++) begin
      for (int load = 0; load < 2; load++) begin
        if (model.run) begin
          stop_run();
        end
        for (int p = 0; p < 16 * BANKS; p++) begin
          int width_code = p % 3 == 0 ? int'($urandom % 9) : 8;
          set_entry(p, p % CLOCKS, 0, p % BANKS, int'((p / BANKS) % 4 == 1), aligned_base(width_code, 8), width_code);
        end
        clear_entries_from(16 * BANKS);
        set_run();
        for (int b = 0; b < BANKS; b++) begin
          fabric[b].address_span = 64;
        end
        done_from = done;
        if (load == 0) begin
          for (int step = 0; step < 12; step++) begin
            issue_step(everything, ORDER_SHUFFLE);
          end
          while (done < done_from + 3) begin
            @(posedge clk);
          end
          repeat (3 + 7 * trial) @(posedge clk);
          core_reset(4, 1'b0);
          wait (checking);
        end else begin
          for (int step = 0; step < 8; step++) begin
            issue_step(everything, ORDER_SHUFFLE);
          end
          drain();
          check_register(STEP_COUNT_ADDRESS);
        end
      end
    end
    latency_probe();
  endtask

  // one entry per clock on every bank, full writes and reads taking turns in fire order
  task automatic load_alternating_table();
    for (int p = 0; p < 8 * BANKS; p++) begin
      int clock = p / BANKS;
      int bank = p % BANKS;
      int write = (clock + bank) % 2;
      int width_code = write != 0 ? 8 : (p * 5) % 9;
      set_entry(p, clock, 0, bank, write, aligned_base(width_code, 2), width_code);
    end
  endtask

  // operands sent ahead across a run clear and set, and core resets in traffic
  task automatic test_reset_traffic();
    int done_from;
    int resets;
    int distances [8] = '{0, 7, 3, 12, 5, 10, 1, 8};
    logic [95:0] record;
    logic [31:0] data;
    bit dropped;

    latency_probe();
    stop_run();
    clear_table();
    for (int p = 0; p < 32; p++) begin
      int width_code = (p * 5) % 9;
      set_entry(p, p % 8, 0, p % BANKS, (p / 4) % 2, aligned_base(width_code, 2), width_code);
    end
    set_run();
    record = '0;
    for (int c = 0; c < 8; c++) begin
      record = with_edge(record, c, 1'b1, 1'b0, c);
    end
    for (int b = 0; b < BANKS; b++) begin
      fabric[b].address_span = 4;
    end
    for (int step = 0; step < 3; step++) begin
      issue_step(record, ORDER_SLOT);
    end

    // the operands of a fourth step go out, its record never does
    for (int b = 0; b < BANKS; b++) begin
      fabric[b].send_step(record, ORDER_SLOT);
    end
    drain();
    stop_run();
    set_run();
    for (int step = 0; step < 6; step++) begin
      issue_step(record, step % 2 != 0 ? ORDER_REVERSE : ORDER_SLOT);
    end
    drain();

    // run cleared with two records held, operands of the next step already offered
    done_from = accepted;
    issue_step(record, ORDER_SLOT);
    issue_step(record, ORDER_SLOT);
    while (accepted < done_from + 2) begin
      @(posedge clk);
    end
    write_register(CONTROL_ADDRESS, 32'd0);
    for (int b = 0; b < BANKS; b++) begin
      fabric[b].send_step(record, ORDER_SLOT);
    end
    drain_held();
    set_run();
    for (int step = 0; step < 6; step++) begin
      issue_step(record, ORDER_SHUFFLE);
    end
    drain();

    // core reset alone in mid-traffic, an access right after it
    for (int step = 0; step < 12; step++) begin
      issue_step(record, ORDER_SHUFFLE);
    end
    done_from = done;
    while (done < done_from + 4) begin
      @(posedge clk);
    end
    core_reset(6, 1'b1);
    control_access(1'b1, ENTRY_BASE + 12'd1, entry_word(3, 1'b0, 1, 1'b0, 1'b1), data, dropped);
    if (dropped || data != 32'd0) begin
      fail($sformatf("write in the first cycle after a core reset answered %h", data));
    end
    void'(model.write_register(ENTRY_BASE + 12'd1, entry_word(3, 1'b0, 1, 1'b0, 1'b1), 1'b1));
    check_register(ENTRY_BASE + 12'd1);
    check_register(ENTRY_BASE + 12'd2);
    check_register(STATUS_ADDRESS);
    wait (checking);
    resets = 1;

    // core resets that cut full writes and reads in flight
    // Each bank picks in every cycle with full writes and reads taking turns, and
    // neighbouring banks start on opposite kinds, so that at every reset some tile holds
    // a full write in its staging register and a read picked three cycles before it.
    clear_table();
    foreach (distances[trial]) begin
      load_alternating_table();
      set_run();
      done_from = done;
      for (int step = 0; step < 10; step++) begin
        issue_step(record, trial % 4 == 3 ? ORDER_SHUFFLE : ORDER_SLOT);
      end
      while (done < done_from + 3) begin
        @(posedge clk);
      end
      repeat (distances[trial]) @(posedge clk);
      core_reset(4 + trial % 3, trial % 2 != 0);
      resets++;

      control_access(1'b0, STATUS_ADDRESS, 32'd0, data, dropped);
      if (dropped || data != 32'h0000_0001) begin
        fail($sformatf("status in the first cycle after core reset %0d read %h, expected 00000001", resets, data));
      end
      check_register(CONTROL_ADDRESS);
      check_register(ERRORS_ADDRESS);
      check_register(STEP_COUNT_ADDRESS);
      check_register(ENTRY_BASE + 12'(trial));
      check_register(ENTRY_BASE + 12'(8 * BANKS - 1));
      wait (checking);
    end

    // traffic resumes after the last reset
    load_alternating_table();
    set_run();
    for (int step = 0; step < 8; step++) begin
      issue_step(record, ORDER_SHUFFLE);
    end
    drain();
    check_register(STEP_COUNT_ADDRESS);
    check_register(STATUS_ADDRESS);
    $display("FIGURE core_resets_in_traffic %0d", resets);
    latency_probe();
  endtask

  // status read cut by a control reset
  // The reset falls in mid-cycle, offset cycles after the edge that raises the read (offset -1
  // raises none). The requester is reset with the port and shows a write on the bus at that moment.
  task automatic dropped_status_read(int offset, int trial, logic [11:0] address, logic [31:0] wdata, string label, output bit acknowledged, output bit offered);
    logic [31:0] status = '0;
    logic [31:0] status_mask = '0;
    logic [31:0] entry_before;
    logic [31:0] entry_mask;
    logic [31:0] errors_before = {16'd0, model.errors, 8'd0};
    logic [31:0] run_before = 32'(model.run);
    logic [31:0] data;
    bit dropped;
    string where = $sformatf("control reset in cycle %0d of a status read (trial %0d), %s on the bus", offset, trial, label);

    model.read_register(ENTRY_BASE + 12'd7, 1, entry_before, entry_mask);
    acknowledged = 1'b0;
    repeat (trial) @(posedge clk);

    // raise
    @(posedge ctl_clk);
    if (offset >= 0) begin
      #(0.05);
      control.present(1'b1, 1'b0, STATUS_ADDRESS, 32'd0);
      model.read_register(STATUS_ADDRESS, quiet() ? 1 : 2, status, status_mask);
    end

    // wait for the offset, noting an acknowledge that comes first
    @(negedge ctl_clk);
    for (int count = 0; count < offset; count++) begin
      @(negedge ctl_clk);
      if (reg_ack && !acknowledged) begin
        acknowledged = 1'b1;
        if (((reg_rdata ^ status) & status_mask) != 0) begin
          fail($sformatf("%s: status read acknowledged with %h, expected %h (mask %h)", where, reg_rdata, status, status_mask));
        end
      end
    end

    // reset with the other access on the bus
    offered = record_queue.size() != 0;
    ctl_rst_n = 1'b0;
    control.present(1'b0, 1'b1, address, wdata);
    repeat (6) @(posedge ctl_clk);
    @(negedge ctl_clk);
    if (reg_ack || reg_rdata != '0) begin
      fail($sformatf("%s: reg_ack %b and reg_rdata %h at the end of the control reset", where, reg_ack, reg_rdata));
    end
    ctl_rst_n = 1'b1;

    // run
    control_access(1'b0, CONTROL_ADDRESS, 32'd0, data, dropped);
    if (dropped || data != run_before) begin
      fail($sformatf("%s: control reads %h, expected %h", where, data, run_before));
    end
    if (!dropped && data[0] != run_before[0]) begin
      void'(model.write_register(CONTROL_ADDRESS, {31'd0, data[0]}, 1'b1));
      if (data[0]) begin
        for (int b = 0; b < BANKS; b++) begin
          fabric[b].restart();
        end
        stop_run();
      end else begin
        abandon_steps();
      end
    end

    // entry 7
    control_access(1'b0, ENTRY_BASE + 12'd7, 32'd0, data, dropped);
    if (dropped || ((data ^ entry_before) & entry_mask) != 0) begin
      fail($sformatf("%s: entry 7 reads %h, expected %h (mask %h)", where, data, entry_before & entry_mask, entry_mask));
      if (!dropped) begin
        model.clock_of[7] = data[3:0];
        model.edge_of[7] = data[4];
        model.bank_of[7] = data[6:5];
        model.write_of[7] = data[7];
        model.valid_of[7] = data[8];
        if (!model.run) begin
          write_register(ENTRY_BASE + 12'd7, entry_before & 32'h0000_01ff);
        end
      end
    end

    // errors
    control_access(1'b0, ERRORS_ADDRESS, 32'd0, data, dropped);
    if (dropped || data != errors_before) begin
      fail($sformatf("%s: errors reads %h, expected %h", where, data, errors_before));
      if (!dropped) begin
        model.errors = data[15:8];
        write_register(ERRORS_ADDRESS, 32'h0000_ff00);
      end
    end
  endtask

  // steps whose records were never taken are given up, with their operands and reads
  task automatic abandon_steps();
    int waited = 0;
    record_queue.delete();
    while (accepted != done && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    wait_quiet();
    repeat (20) @(posedge clk);
    for (int b = 0; b < BANKS; b++) begin
      send_queue[b].delete();
      expect_queue[b].delete();
    end
  endtask

  // control resets cutting a status read
  task automatic test_reset_fields();
    int offsets [14] = '{-1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12};
    int trials = 3;
    int cases = 0;
    int cut = 0;
    int offered_when_idle = 0;
    int answered [14];
    bit acknowledged;
    bit offered;
    logic [95:0] record = '0;

    latency_probe();
    stop_run();
    clear_table();
    for (int p = 8; p < 40; p++) begin
      set_entry(p, (p / BANKS) % 8, 0, p % BANKS, 0, aligned_base(8, 2), 8);
    end
    set_run();
    stop_run();
    write_register(ERRORS_ADDRESS, 32'h0000_ff00);
    for (int c = 0; c < 8; c++) begin
      record = with_edge(record, c, 1'b1, 1'b0, c % 4);
    end
    foreach (answered[i]) begin
      answered[i] = 0;
    end

    // idle, run 0
    foreach (offsets[i]) begin
      for (int trial = 0; trial < trials; trial++) begin
        dropped_status_read(offsets[i], trial, CONTROL_ADDRESS, 32'd1, "a write of 1 to run", acknowledged, offered);
        answered[i] += acknowledged;
        cut += offsets[i] >= 1 && !acknowledged;
        offered_when_idle += offered;
        cases++;
        dropped_status_read(offsets[i], trial, ENTRY_BASE + 12'd7, 32'h0000_01ab, "a write of 1ab to entry 7", acknowledged, offered);
        answered[i] += acknowledged;
        cut += offsets[i] >= 1 && !acknowledged;
        offered_when_idle += offered;
        cases++;
      end
    end
    if (offered_when_idle != 0) begin
      fail($sformatf("%0d idle cases had records offered", offered_when_idle));
    end

    // run 1 with steps offered
    for (int b = 0; b < BANKS; b++) begin
      fabric[b].address_span = 4;
    end
    foreach (offsets[i]) begin
      for (int trial = 0; trial < trials; trial++) begin
        if (!model.run) begin
          set_run();
        end
        while (record_queue.size() < 32) begin
          issue_step(record, ORDER_SHUFFLE);
        end
        dropped_status_read(offsets[i], trial, CONTROL_ADDRESS, 32'd0, "a write of 0 to run", acknowledged, offered);
        answered[i] += acknowledged;
        cut += offsets[i] >= 1 && !acknowledged;
        cases++;
        if (!offered) begin
          fail($sformatf("traffic ended before the control reset in cycle %0d of a status read; the case was not exercised", offsets[i]));
        end
      end
    end
    drain();
    stop_run();
    check_register(CONTROL_ADDRESS);
    check_register(STATUS_ADDRESS);
    check_register(ERRORS_ADDRESS);
    check_register(ENTRY_BASE + 12'd7);

    foreach (offsets[i]) begin
      $display("control reset in cycle %0d: %0d of %0d status reads acknowledged before it", offsets[i], answered[i], 3 * trials);
    end
    if (cut == 0) begin
      fail("no status read was cut by a control reset after the control side took it");
    end
    $display("FIGURE control_reset_cases %0d", cases);
    latency_probe();
  endtask

  // narrow writes at every width code and offset, each read back as a whole word
  task automatic sweep_widths();
    int widths [13] = '{0, 0, 0, 0, 1, 1, 1, 2, 3, 4, 5, 6, 7};
    int rounds = 64;
    int share [13];
    int position [13];
    logic [95:0] record = '0;
    logic [95:0] records [$];

    // fills on clock 0, narrow writes on clock 1, reads on clock 2, thirteen of each per bank
    stop_run();
    clear_table();
    for (int p = 0; p < 3 * 13 * BANKS; p++) begin
      int role = p / (13 * BANKS);
      int triple = (p / BANKS) % 13;
      set_entry(p, role, 0, p % BANKS, int'(role != 2), 0, role == 1 ? widths[triple] : 8);
    end
    set_run();
    for (int c = 0; c < 3; c++) begin
      record = with_edge(record, c, 1'b1, 1'b0, c);
    end
    for (int t = 0; t < 13; t++) begin
      share[t] = 0;
      position[t] = 0;
      for (int u = 0; u < 13; u++) begin
        if (widths[u] == widths[t]) begin
          share[t]++;
          if (u < t) begin
            position[t]++;
          end
        end
      end
    end

    // pattern 0 sets a field in a cleared word, 1 clears one in a set word, 2 is random
    for (int step = 0; step < 3 * rounds; step++) begin
      int round = step / 3;
      int pattern = step % 3;
      for (int b = 0; b < BANKS; b++) begin
        for (int t = 0; t < 13; t++) begin
          int width = widths[t];
          int offset = ((round * share[t] + position[t]) % (WORD_BITS >> width)) << width;
          int word = (step * 13 + t) % WORDS;
          int fill = b + BANKS * t;
          int narrow = fill + 13 * BANKS;
          int read = narrow + 13 * BANKS;
          fabric[b].forced[fill] = 1'b1;
          fabric[b].forced[narrow] = 1'b1;
          fabric[b].forced[read] = 1'b1;
          fabric[b].forced_address[fill] = 17'(word);
          fabric[b].forced_address[narrow] = 17'((word * WORD_BITS + offset) >> width);
          fabric[b].forced_address[read] = 17'(word);
          fabric[b].forced_data[fill] = pattern == 0 ? '0 : pattern == 1 ? '1 : random_word();
          fabric[b].forced_data[narrow] = pattern == 0 ? '1 : pattern == 1 ? '0 : random_word();
        end
      end
      prepare_step(record, ORDER_SHUFFLE, 1'b0);
      records.push_back(record);
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        fabric[b].forced[p] = 1'b0;
      end
    end
    foreach (records[i]) begin
      record_queue.push_back(records[i]);
    end
    drain();
  endtask

  // every clock at every rank on every bank, with reads and writes of a few shared words
  task automatic sweep_ranks();
    logic [95:0] record;
    for (int half = 0; half < 2; half++) begin
      stop_run();
      for (int p = 0; p < 32 * BANKS; p++) begin
        int k = p / BANKS;
        int width_code = int'($urandom % 9);
        write_register(ENTRY_BASE + 12'(p), entry_word(8 * half + k / 4, k % 2 != 0, p % BANKS, (k / 2) % 2 != 0, 1'b1));
        if (half == 0) begin
          write_register(BASE_WORD_BASE + 12'(p), base_word(aligned_base(width_code, 2), width_code));
        end
      end
      clear_entries_from(32 * BANKS);
      set_run();
      for (int b = 0; b < BANKS; b++) begin
        fabric[b].address_span = 4;
      end

      // ranks rotate over the clocks, then clocks share ranks in pairs with random edges
      for (int step = 0; step < 32; step++) begin
        record = '0;
        for (int c = 0; c < CLOCKS; c++) begin
          if (step < 16) begin
            record = with_edge(record, c, 1'b1, 1'b1, (step + c) % 16);
          end else begin
            record = with_edge(record, c, ($urandom % 100) < 70, ($urandom % 100) < 70, (step * 7 + c / 2) % 16);
          end
        end
        issue_step(record, ORDER_SHUFFLE);
      end
      drain();
    end
    for (int b = 0; b < BANKS; b++) begin
      fabric[b].address_span = 0;
    end
  endtask

  // every slot in turn waits for its operand at the head of its key while later slots are staged
  task automatic sweep_slots();
    logic [95:0] record = with_edge(with_edge('0, 0, 1'b1, 1'b0, 0), 1, 1'b1, 1'b0, 1);
    int step = 0;
    longint sent [BANKS];
    int waited;

    for (int pair = 0; pair < 2; pair++) begin
      for (int layout = 0; layout < 4; layout++) begin
        // 64 entries on each of two banks, writes on even slots, on the low half or on every third slot
        stop_run();
        for (int p = 0; p < 2 * SLOTS; p++) begin
          int slot = p / 2;
          bit write = layout == 0 ? slot % 2 == 0 : layout == 1 ? slot < SLOTS / 2 : slot % 3 == 2;
          write_register(ENTRY_BASE + 12'(p), entry_word(write ? 0 : 1, 1'b0, 2 * pair + p % 2, write, 1'b1));
          if (!model.base_known[p] || model.width_of[p] != 4'd8 || model.base_of[p] != '0) begin
            write_register(BASE_WORD_BASE + 12'(p), base_word(0, 8));
          end
        end
        clear_entries_from(2 * SLOTS);
        set_run();

        for (int round = 0; round < 8; round++) begin
          for (int side = 0; side < 2; side++) begin
            int b = 2 * pair + side;
            for (int p = side; p < 2 * SLOTS; p += 2) begin
              int slot = p / 2;
              int partner = layout == 0 ? slot / 2 : layout == 1 ? slot % (SLOTS / 2) : slot / 3;
              fabric[b].forced[p] = 1'b1;
              fabric[b].forced_address[p] = 17'(32 * (step % 16) + partner);
              fabric[b].forced_data[p] = random_word();
              // in layouts 2 and 3 a slot is late at both parities, while every slot
              // that differs from it in one bit is already staged
              if (layout == 0) begin
                fabric[b].late[p] = (slot / 2) % 8 == round;
              end else if (layout == 1) begin
                fabric[b].late[p] = slot % 8 == round;
              end else begin
                fabric[b].late[p] = (slot + slot / 8 + layout) % 8 == round;
              end
            end
            fabric[b].late_gap = 28;
            sent[b] = lane_transfers[b];
          end
          prepare_step(record, ORDER_LATE, 1'b0);

          // the record goes out once everything but the late operands is staged
          waited = 0;
          while ((lane_transfers[2 * pair] < sent[2 * pair] + SLOTS - 8 || lane_transfers[2 * pair + 1] < sent[2 * pair + 1] + SLOTS - 8) && waited < 5000) begin
            @(posedge clk);
            waited++;
          end
          if (waited >= 5000) begin
            fail($sformatf("slot sweep step %0d: the lanes never took the early operands", step));
          end
          repeat (8) @(posedge clk);
          record_queue.push_back(record);
          drain();
          step++;
        end
        for (int side = 0; side < 2; side++) begin
          for (int p = 0; p < NUM_PORTS; p++) begin
            fabric[2 * pair + side].forced[p] = 1'b0;
            fabric[2 * pair + side].late[p] = 1'b0;
          end
        end
      end
    end
  endtask

  task automatic test_sweep();
    latency_probe();
    sweep_widths();
    sweep_ranks();
    sweep_slots();
    check_register(STEP_COUNT_ADDRESS);
  endtask

  task automatic finish_run();
    for (int b = 0; b < BANKS; b++) begin
      $display("FIGURE read_latency_bank%0d %0d", b, latency[b]);
    end
    if (model.missing != 0) begin
      fail($sformatf("%0d fires had no operand in the model", model.missing));
    end
    $display("cycles %0d, requests %0d, steps %0d", cycle, control.requests, prepared);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  endtask

  initial begin
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    started = 1'b0;
    finished = 1'b0;
    reset_low_cycles = 0;
    reset_quiet = 1'b0;
    lanes_held = 1'b0;
    cycle = 0;
    failures = 0;
    checking = 1'b0;
    offer_dummy = 1'b0;
    accepted = 0;
    done = 0;
    control_issued = 0;
    control_served = 0;
    prepared = 0;
    last_progress = 0;
    for (int b = 0; b < BANKS; b++) begin
      latency[b] = -1;
      lane_transfers[b] = 0;
      returns_seen[b] = 0;
      probe_cycle[b] = -1;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      returned_count[p] = 0;
      returned_data[p] = '0;
    end
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    for (int b = 0; b < BANKS; b++) begin
      fabric[b] = new(b, model);
    end

    // both resets at the start
    repeat (6) @(posedge ctl_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (10) @(posedge clk);
    checking = 1'b1;

    started = 1'b1;
    if (!(test inside {"workload", "random", "ordering", "staging", "table", "reset_status", "reset_control", "reset_core", "reset_traffic", "reset_fields", "sweep"})) begin
      fail($sformatf("unknown test %s", test));
      finished = 1'b1;
    end
    wait (finished);
    drain();
    finish_run();
  end

  // one process per test keeps each one a separate routine in the compiled bench
  initial begin
    wait (started);
    if (test == "workload") begin
      test_workload();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test == "random") begin
      test_random();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test == "ordering") begin
      test_ordering();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test == "staging") begin
      test_staging();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test == "table") begin
      test_table();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test == "reset_status") begin
      test_reset_status();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test == "reset_control") begin
      test_reset_control();
      test_reset_fields();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test == "reset_core") begin
      test_reset_core();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test == "reset_traffic") begin
      test_reset_traffic();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test == "reset_fields") begin
      test_reset_fields();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test == "sweep") begin
      test_sweep();
      finished = 1'b1;
    end
  end

endmodule
