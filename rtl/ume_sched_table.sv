module ume_sched_table
  import ume_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 tbl_req,
  input  logic                                 tbl_write,
  input  logic [11:0]                          tbl_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                          tbl_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                 tbl_ack,
  output logic [31:0]                          tbl_rdata,

  input  logic                                 idle,
  input  logic                                 step_pulse,
  output logic                                 run_next,
  output logic                                 copying,
  output logic                                 restart,

  output logic [BANKS-1:0]                     cfg_valid,
  output logic [5:0]                           cfg_slot,
  output logic                                 cfg_parity,
  output logic [CFG_WORD_BITS-1:0]             cfg_word,
  output logic                                 cfg_clear,

  output logic [BANKS-1:0][SLOTS-1:0]          slot_valid,
  output logic [BANKS-1:0][SLOTS-1:0][3:0]     slot_clock,
  output logic [BANKS-1:0][SLOTS-1:0]          slot_edge,
  output logic [BANKS-1:0][SLOTS-1:0]          slot_write,
  output logic [BANKS-1:0][SLOTS-1:0]          slot_narrow,
  output logic [BANKS-1:0][SLOTS-1:0][7:0]     slot_tag,
  output logic [BANKS-1:0][CLOCKS-1:0][1:0][1:0] has_entries
);

  typedef enum logic [2:0] {
    WAIT_REQUEST,
    DECODE,
    REPLY,
    WALK_START,
    WALK_READ,
    WALK_CHECK,
    WALK_SECOND,
    WALK_END
  } state_t;

  state_t state;
  logic   run;

  // request registers
  logic        request_write;
  logic [11:0] request_addr;
  logic [3:0]  request_width;
  logic [16:0] request_wdata;
  logic [7:0]  pointer;
  logic        request_clk;

  ume_clock_gate u_request_gate (
    .clk         (clk),
    .enable      ((tbl_req && state == WAIT_REQUEST) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_addr <= '0;
      request_width <= '0;
      request_wdata <= '0;
    end else begin
      request_write <= tbl_write;
      request_addr <= tbl_addr;
      request_width <= tbl_wdata[27:24];
      request_wdata <= tbl_wdata[16:0];
    end
  end

  // address decode
  logic       in_range;
  logic       is_entry;
  logic       is_base;
  logic       is_control;
  logic       is_status;
  logic       is_errors;
  logic       is_step_count;
  logic       busy;
  logic [3:0] width_code;
  logic [16:0] base_address;
  logic       bad_base;

  assign in_range = {1'b0, request_addr[7:0]} < 9'(NUM_PORTS);
  assign is_entry = request_addr[11:8] == ENTRY_BASE[11:8] && in_range;
  assign is_base = request_addr[11:8] == BASE_WORD_BASE[11:8] && in_range;
  assign is_control = request_addr == CONTROL_ADDRESS;
  assign is_status = request_addr == STATUS_ADDRESS;
  assign is_errors = request_addr == ERRORS_ADDRESS;
  assign is_step_count = request_addr == STEP_COUNT_ADDRESS;
  assign busy = run | ~idle;
  assign width_code = request_width;
  assign base_address = request_wdata[16:0];
  assign bad_base = width_code > 4'd8 || (base_address & ((17'd1 << width_code) - 17'd1)) != 17'd0;

  logic entry_store;
  logic base_store;
  logic base_fetch;

  assign entry_store = state == DECODE && request_write && is_entry && !busy;
  assign base_store = state == DECODE && request_write && is_base && !busy && !bad_base;
  assign base_fetch = state == DECODE && !request_write && is_base;

  // port table entries
  logic [NUM_PORTS-1:0][8:0] entry_word;

  for (genvar entry = 0; entry < NUM_PORTS; entry++) begin : g_entry
    logic       entry_clk;
    logic [8:0] word;

    ume_clock_gate u_gate (
      .clk         (clk),
      .enable      ((entry_store && pointer == 8'(entry)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= request_wdata[8:0];
      end
    end

    assign entry_word[entry] = word;
  end

  logic [8:0] entry_selected;
  logic       entry_valid;
  logic       entry_write;
  logic [1:0] entry_bank;
  logic       entry_edge;
  logic [3:0] entry_clock;

  always_ff @(posedge clk) begin
    entry_selected <= entry_word[pointer];
  end

  assign entry_valid = entry_selected[8];
  assign entry_write = entry_selected[7];
  assign entry_bank = entry_selected[6:5];
  assign entry_edge = entry_selected[4];
  assign entry_clock = entry_selected[3:0];

  // derived fields read back from the slot table
  logic [5:0] derived_slot;
  logic       derived_narrow;

  logic [BANKS-1:0][SLOTS-1:0] derived_hit;
  logic [5:0][BANKS-1:0][SLOTS-1:0] slot_mask;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        derived_hit[bank][slot] = slot_valid[bank][slot] && slot_tag[bank][slot] == pointer;
        for (int bit_index = 0; bit_index < 6; bit_index++) begin
          slot_mask[bit_index][bank][slot] = slot[bit_index];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      derived_slot[bit_index] <= |(derived_hit & slot_mask[bit_index]);
    end
    derived_narrow <= |(derived_hit & slot_narrow);
  end

  // base and width words
  logic        sram_select;
  logic [31:0] sram_read;

  assign sram_select = base_store | base_fetch | state == WALK_READ;

  ume_base_sram u_base_sram (
    .clk        (clk),
    .select     (sram_select),
    .write      (base_store),
    .address    (pointer),
    .write_data ({4'b0, width_code, 7'b0, base_address}),
    .read_data  (sram_read)
  );

  // walk
  logic [BANKS-1:0][6:0] bank_count;
  logic                  overflow;
  logic                  walk_store;
  logic                  walk_last;
  logic [5:0]            walk_slot;
  logic                  walk_narrow;

  assign walk_slot = bank_count[entry_bank][5:0];
  assign walk_store = state == WALK_CHECK && entry_valid && !bank_count[entry_bank][6];
  assign walk_last = {1'b0, pointer} == 9'(NUM_PORTS - 1);
  assign walk_narrow = entry_write && sram_read[27:24] < 4'd8;
  assign copying = state == WALK_START || state == WALK_READ || state == WALK_CHECK || state == WALK_SECOND || state == WALK_END;
  assign restart = state == WALK_END && !overflow;

  always_ff @(posedge clk) begin
    if (state == WALK_START) begin
      bank_count <= '0;
    end else if (walk_store) begin
      bank_count[entry_bank] <= bank_count[entry_bank] + 7'd1;
    end
  end

  // the engines read the table by bank and slot, as copied during the walk
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_slot_bank
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic       slot_clk;
      logic       slot_store;
      logic       valid;
      logic [3:0] clock;
      logic       edge_bit;
      logic       write;
      logic       narrow;
      logic [7:0] tag;

      assign slot_store = walk_store && entry_bank == bank[1:0] && walk_slot == slot[5:0];

      ume_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_store | state == WALK_START | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        if (!rst_n) begin
          valid <= 1'b0;
        end else begin
          valid <= slot_store;
        end
        clock <= entry_clock;
        edge_bit <= entry_edge;
        write <= entry_write;
        narrow <= walk_narrow;
        tag <= pointer;
      end

      assign slot_valid[bank][slot] = valid;
      assign slot_clock[bank][slot] = clock;
      assign slot_edge[bank][slot] = edge_bit;
      assign slot_write[bank][slot] = write;
      assign slot_narrow[bank][slot] = narrow;
      assign slot_tag[bank][slot] = tag;
    end
  end

  logic has_clk;

  ume_clock_gate u_has_gate (
    .clk         (clk),
    .enable      (walk_store | state == WALK_START | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (has_clk)
  );

  always_ff @(posedge has_clk) begin
    if (!rst_n || state == WALK_START) begin
      has_entries <= '0;
    end else begin
      has_entries[entry_bank][entry_clock][entry_edge][entry_write] <= 1'b1;
    end
  end

  // configuration bus
  logic cfg_clk;

  ume_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (walk_store | state == WALK_SECOND | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      cfg_slot <= '0;
      cfg_parity <= 1'b0;
      cfg_word <= '0;
    end else if (state == WALK_SECOND) begin
      cfg_parity <= 1'b1;
    end else begin
      cfg_slot <= walk_slot;
      cfg_parity <= 1'b0;
      cfg_word <= {sram_read[27:24], sram_read[16:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      cfg_clear <= 1'b0;
    end else begin
      cfg_valid <= '0;
      if (walk_store || state == WALK_SECOND) begin
        cfg_valid[entry_bank] <= 1'b1;
      end
      cfg_clear <= state == WALK_START;
    end
  end

  // step count
  logic [31:0] step_count;
  logic        count_clk;

  ume_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (step_pulse | restart | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n || restart) begin
      step_count <= '0;
    end else begin
      step_count <= step_count + 32'd1;
    end
  end

  // responses
  logic [3:0]  errors;
  logic [31:0] status_word;
  logic [31:0] errors_word;
  logic [31:0] reply_data;
  logic        reply;
  logic [3:0]  error_set;
  logic        run_start;
  logic        run_stop;

  assign status_word = {16'b0, 4'b0, errors, 5'b0, run, copying, idle};
  assign errors_word = {20'b0, errors, 8'b0};

  always_comb begin
    reply = 1'b0;
    reply_data = '0;
    error_set = '0;
    run_start = 1'b0;
    run_stop = 1'b0;
    case (state)
      DECODE: begin
        reply = 1'b1;
        if (request_write) begin
          if (is_entry) begin
            reply_data = busy ? RESPONSE_BUSY : RESPONSE_DONE;
            error_set[0] = busy;
          end else if (is_base) begin
            if (busy) begin
              reply_data = RESPONSE_BUSY;
              error_set[0] = 1'b1;
            end else if (bad_base) begin
              reply_data = RESPONSE_BAD_BASE;
              error_set[1] = 1'b1;
            end else begin
              reply_data = RESPONSE_DONE;
            end
          end else if (is_control) begin
            if (!request_wdata[0]) begin
              run_stop = 1'b1;
              reply_data = RESPONSE_DONE;
            end else if (busy) begin
              reply_data = RESPONSE_BUSY;
              error_set[0] = 1'b1;
            end else begin
              run_start = 1'b1;
              reply = 1'b0;
            end
          end else if (is_errors) begin
            reply_data = RESPONSE_DONE;
          end else begin
            reply_data = RESPONSE_UNMAPPED;
            error_set[3] = 1'b1;
          end
        end else begin
          if (is_entry || is_base) begin
            reply = 1'b0;
          end else if (is_control) begin
            reply_data = {31'b0, run};
          end else if (is_status) begin
            reply_data = status_word;
          end else if (is_errors) begin
            reply_data = errors_word;
          end else if (is_step_count) begin
            reply_data = step_count;
          end else begin
            error_set[3] = 1'b1;
          end
        end
      end
      REPLY: begin
        reply = 1'b1;
        if (is_entry) begin
          reply_data = {7'b0, derived_narrow, 2'b0, derived_slot, 7'b0, entry_selected};
        end else begin
          reply_data = sram_read;
        end
      end
      WALK_END: begin
        reply = 1'b1;
        reply_data = overflow ? RESPONSE_BANK_FULL : RESPONSE_DONE;
        error_set[2] = overflow;
      end
      default: begin
      end
    endcase
  end

  assign run_next = restart | (run & ~run_stop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      errors <= '0;
      tbl_ack <= 1'b0;
    end else begin
      run <= run_next;
      if (state == DECODE && request_write && is_errors) begin
        errors <= errors & ~request_wdata[11:8];
      end else begin
        errors <= errors | error_set;
      end
      tbl_ack <= reply;
    end
  end

  logic rdata_clk;

  ume_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (reply | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      tbl_rdata <= '0;
    end else begin
      tbl_rdata <= reply_data;
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_REQUEST;
      pointer <= '0;
      overflow <= 1'b0;
    end else begin
      case (state)
        WAIT_REQUEST: begin
          if (tbl_req) begin
            pointer <= tbl_addr[7:0];
            state <= DECODE;
          end
        end
        DECODE: begin
          if (run_start) begin
            state <= WALK_START;
          end else if (reply) begin
            state <= WAIT_REQUEST;
          end else begin
            state <= REPLY;
          end
        end
        REPLY: begin
          state <= WAIT_REQUEST;
        end
        WALK_START: begin
          pointer <= '0;
          overflow <= 1'b0;
          state <= WALK_READ;
        end
        WALK_READ: begin
          state <= WALK_CHECK;
        end
        WALK_CHECK: begin
          if (entry_valid && bank_count[entry_bank][6]) begin
            overflow <= 1'b1;
            state <= WALK_END;
          end else if (entry_valid) begin
            state <= WALK_SECOND;
          end else if (walk_last) begin
            state <= WALK_END;
          end else begin
            pointer <= pointer + 8'd1;
            state <= WALK_READ;
          end
        end
        WALK_SECOND: begin
          if (walk_last) begin
            state <= WALK_END;
          end else begin
            pointer <= pointer + 8'd1;
            state <= WALK_READ;
          end
        end
        WALK_END: begin
          state <= WAIT_REQUEST;
        end
        default: begin
          state <= WAIT_REQUEST;
        end
      endcase
    end
  end

endmodule
