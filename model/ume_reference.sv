package ume_reference;

  import ume_pkg::*;

  localparam int WORDS = 512;

  typedef struct {
    logic [16:0]  address;
    logic [255:0] data;
  } operand_t;

  typedef struct {
    int           entry;
    bit           write;
    logic [255:0] data;
    logic [255:0] known;
  } fire_t;

  class ume_model;

    // port table
    bit [3:0] clock_of [NUM_PORTS];
    bit       edge_of [NUM_PORTS];
    bit [1:0] bank_of [NUM_PORTS];
    bit       write_of [NUM_PORTS];
    bit       valid_of [NUM_PORTS];

    // fields derived when run is set
    bit [5:0] slot_of [NUM_PORTS];
    bit       narrow_of [NUM_PORTS];
    bit       derived_known [NUM_PORTS];

    // base and width words
    bit [16:0] base_of [NUM_PORTS];
    bit [3:0]  width_of [NUM_PORTS];
    bit        base_known [NUM_PORTS];

    bit       run;
    bit [7:0] errors;
    int       step_count;
    bit       parity;

    logic [255:0] memory [BANKS][WORDS];
    logic [255:0] known [BANKS][WORDS];

    // staging rows, a queue each so that a waiting operand follows the one in the row
    operand_t rows [BANKS][2][SLOTS][$];

    fire_t results [BANKS][$];
    int    missing;

    function new();
      for (int b = 0; b < BANKS; b++) begin
        for (int w = 0; w < WORDS; w++) begin
          memory[b][w] = '0;
          known[b][w] = '0;
        end
      end
      missing = 0;
      reset_core();
    endfunction

    function void clear_staging();
      for (int b = 0; b < BANKS; b++) begin
        for (int q = 0; q < 2; q++) begin
          for (int s = 0; s < SLOTS; s++) begin
            rows[b][q][s].delete();
          end
        end
      end
    endfunction

    // core reset clears the table, derived fields, run, errors, count and staging
    // SRAM contents survive but are not trusted
    function void reset_core();
      for (int p = 0; p < NUM_PORTS; p++) begin
        clock_of[p] = '0;
        edge_of[p] = 1'b0;
        bank_of[p] = '0;
        write_of[p] = 1'b0;
        valid_of[p] = 1'b0;
        slot_of[p] = '0;
        narrow_of[p] = 1'b0;
        derived_known[p] = 1'b1;
        base_known[p] = 1'b0;
      end
      for (int b = 0; b < BANKS; b++) begin
        for (int w = 0; w < WORDS; w++) begin
          known[b][w] = '0;
        end
      end
      run = 1'b0;
      errors = '0;
      step_count = 0;
      parity = 1'b0;
      clear_staging();
    endfunction

    // edge record fields
    function bit rise_active(logic [95:0] record, int clock);
      return record[6 * clock];
    endfunction

    function bit fall_active(logic [95:0] record, int clock);
      return record[6 * clock + 1];
    endfunction

    function int rank_of(logic [95:0] record, int clock);
      return int'(record[6 * clock + 2 +: 4]);
    endfunction

    function bit fires(logic [95:0] record, int entry);
      int clock = int'(clock_of[entry]);
      if (!valid_of[entry]) begin
        return 1'b0;
      end
      return edge_of[entry] ? fall_active(record, clock) : rise_active(record, clock);
    endfunction

    // ordering key (rank, second edge, write, entry number)
    function int fire_key(logic [95:0] record, int entry);
      int clock = int'(clock_of[entry]);
      bit second = edge_of[entry] && rise_active(record, clock);
      return (rank_of(record, clock) << 10) | (int'(second) << 9) | (int'(write_of[entry]) << 8) | entry;
    endfunction

    function void fire_order(logic [95:0] record, int bank, ref int order[$]);
      order.delete();
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (int'(bank_of[p]) == bank && fires(record, p)) begin
          int key = fire_key(record, p);
          int position = order.size();
          for (int i = 0; i < order.size(); i++) begin
            if (fire_key(record, order[i]) > key) begin
              position = i;
              break;
            end
          end
          order.insert(position, p);
        end
      end
    endfunction

    // effective address and data
    function logic [255:0] field_mask(int width_code);
      if (width_code >= 8) begin
        return '1;
      end
      return (256'b1 << (1 << width_code)) - 256'b1;
    endfunction

    function logic [16:0] bit_address(int entry, logic [16:0] address);
      logic [31:0] sum;
      sum = {15'b0, base_of[entry]} + ({15'b0, address} << width_of[entry]);
      return sum[16:0];
    endfunction

    function fire_t access(int bank, int entry, operand_t operand);
      fire_t result;
      logic [16:0] location = bit_address(entry, operand.address);
      int word = int'(location[16:8]);
      int offset = int'(location[7:0]);
      logic [255:0] mask = field_mask(int'(width_of[entry]));
      result.entry = entry;
      result.write = write_of[entry];
      result.data = '0;
      result.known = '1;
      if (!write_of[entry]) begin
        result.data = (memory[bank][word] >> offset) & mask;
        result.known = (known[bank][word] >> offset) & mask | ~mask;
      end else if (width_of[entry] >= 8) begin
        memory[bank][word] = operand.data;
        known[bank][word] = '1;
      end else begin
        memory[bank][word] = (memory[bank][word] & ~(mask << offset)) | ((operand.data & mask) << offset);
        known[bank][word] = known[bank][word] | (mask << offset);
      end
      return result;
    endfunction

    // staging
    function void stage(int bank, bit row_parity, int slot, operand_t operand);
      rows[bank][row_parity][slot].push_back(operand);
    endfunction

    // fire one step in key order, bank by bank, leaving every fire in results
    function void execute_step(logic [95:0] record);
      int order[$];
      for (int b = 0; b < BANKS; b++) begin
        results[b].delete();
        fire_order(record, b, order);
        foreach (order[i]) begin
          int p = order[i];
          int slot = int'(slot_of[p]);
          operand_t operand;
          if (!base_known[p]) begin
            missing++;
            $display("BENCH FAIL model: entry %0d fires with an unwritten base word", p);
          end
          if (rows[b][parity][slot].size() == 0) begin
            missing++;
            $display("BENCH FAIL model: no operand for entry %0d (bank %0d, parity %0d, slot %0d)", p, b, parity, slot);
          end else begin
            operand = rows[b][parity][slot].pop_front();
            results[b].push_back(access(b, p, operand));
          end
        end
      end
      parity = !parity;
      step_count++;
    endfunction

    // slot and narrow flag derivation
    function int bank_population(int bank);
      int count = 0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (valid_of[p] && int'(bank_of[p]) == bank) begin
          count++;
        end
      end
      return count;
    endfunction

    function void derive();
      int count [BANKS];
      for (int b = 0; b < BANKS; b++) begin
        count[b] = 0;
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (valid_of[p]) begin
          slot_of[p] = 6'(count[bank_of[p]]);
          count[bank_of[p]]++;
          narrow_of[p] = write_of[p] && width_of[p] < 8;
          derived_known[p] = base_known[p];
        end else begin
          derived_known[p] = 1'b0;
        end
      end
    endfunction

    // register map
    function int refuse(int code);
      errors[code - 1] = 1'b1;
      return code;
    endfunction

    function bit is_entry(logic [11:0] address);
      return address < 12'(NUM_PORTS);
    endfunction

    function bit is_base(logic [11:0] address);
      return address >= BASE_WORD_BASE && address < BASE_WORD_BASE + 12'(NUM_PORTS);
    endfunction

    // idle is the bench's view of the engine, with no record held and nothing in flight
    function int write_register(logic [11:0] address, logic [31:0] data, bit idle);
      bit quiet = !run && idle;
      if (is_entry(address)) begin
        int p = int'(address);
        if (!quiet) begin
          return refuse(1);
        end
        clock_of[p] = data[3:0];
        edge_of[p] = data[4];
        bank_of[p] = data[6:5];
        write_of[p] = data[7];
        valid_of[p] = data[8];
        return 0;
      end
      if (is_base(address)) begin
        int p = int'(address) - int'(BASE_WORD_BASE);
        int width_code = int'(data[27:24]);
        if (!quiet) begin
          return refuse(1);
        end
        if (width_code > 8 || (int'(data[16:0]) % (1 << width_code)) != 0) begin
          return refuse(2);
        end
        base_of[p] = data[16:0];
        width_of[p] = data[27:24];
        base_known[p] = 1'b1;
        return 0;
      end
      if (address == CONTROL_ADDRESS) begin
        if (!data[0]) begin
          run = 1'b0;
          return 0;
        end
        if (!quiet) begin
          return refuse(1);
        end
        for (int b = 0; b < BANKS; b++) begin
          if (bank_population(b) > SLOTS) begin
            for (int p = 0; p < NUM_PORTS; p++) begin
              derived_known[p] = 1'b0;
            end
            return refuse(3);
          end
        end
        derive();
        run = 1'b1;
        step_count = 0;
        parity = 1'b0;
        clear_staging();
        return 0;
      end
      if (address == ERRORS_ADDRESS) begin
        errors = errors & ~data[15:8];
        return 0;
      end
      return refuse(4);
    endfunction

    // idle_state is 0 when busy, 1 when idle and 2 when either is possible
    function void read_register(logic [11:0] address, int idle_state, output logic [31:0] data, output logic [31:0] mask);
      data = '0;
      mask = '1;
      if (is_entry(address)) begin
        int p = int'(address);
        data[3:0] = clock_of[p];
        data[4] = edge_of[p];
        data[6:5] = bank_of[p];
        data[7] = write_of[p];
        data[8] = valid_of[p];
        data[21:16] = slot_of[p];
        data[24] = narrow_of[p];
        if (!derived_known[p]) begin
          mask[21:16] = '0;
          mask[24] = 1'b0;
        end
      end else if (is_base(address)) begin
        int p = int'(address) - int'(BASE_WORD_BASE);
        data[16:0] = base_of[p];
        data[27:24] = width_of[p];
        if (!base_known[p]) begin
          mask = '0;
        end
      end else if (address == CONTROL_ADDRESS) begin
        data[0] = run;
      end else if (address == STATUS_ADDRESS) begin
        data[0] = idle_state == 1;
        data[2] = run;
        data[15:8] = errors;
        if (idle_state == 2) begin
          mask[0] = 1'b0;
        end
      end else if (address == ERRORS_ADDRESS) begin
        data[15:8] = errors;
      end else if (address == STEP_COUNT_ADDRESS) begin
        data = step_count;
        if (idle_state != 1) begin
          mask = '0;
        end
      end else begin
        void'(refuse(4));
      end
    endfunction

  endclass

endpackage
