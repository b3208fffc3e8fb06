package ume_fabric_model;

  import ume_pkg::*;
  import ume_reference::*;
  import ume_bench::*;

  localparam int ORDER_SLOT = 0;
  localparam int ORDER_REVERSE = 1;
  localparam int ORDER_SHUFFLE = 2;
  localparam int ORDER_LATE = 3;
  localparam int ORDER_FIRE = 4;

  class ume_fabric;

    int       bank;
    bit       parity;
    ume_model model;

    // the fabric's own copy of the table, taken when run is set
    bit       member [NUM_PORTS];
    bit [3:0] clock_of [NUM_PORTS];
    bit       edge_of [NUM_PORTS];
    int       slot_of [NUM_PORTS];

    // operand choice
    bit           forced [NUM_PORTS];
    logic [16:0]  forced_address [NUM_PORTS];
    logic [255:0] forced_data [NUM_PORTS];
    bit           skip_once [NUM_PORTS];
    bit           late [NUM_PORTS];
    int           late_gap;
    int unsigned  address_span;
    int           gap_percent;
    int           gap_limit;
    int           gap_minimum;
    int           in_order_tail;

    function new(int lane, ume_model shared_model);
      bank = lane;
      model = shared_model;
      parity = 1'b0;
      address_span = 0;
      gap_percent = 0;
      gap_limit = 0;
      gap_minimum = 0;
      in_order_tail = 0;
      late_gap = 0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        member[p] = 1'b0;
        forced[p] = 1'b0;
        skip_once[p] = 1'b0;
        late[p] = 1'b0;
      end
    endfunction

    // table copy, own slot numbering and parity restart at run set
    function void restart();
      int count = 0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        member[p] = model.valid_of[p] && int'(model.bank_of[p]) == bank;
        clock_of[p] = model.clock_of[p];
        edge_of[p] = model.edge_of[p];
        slot_of[p] = count;
        if (member[p]) begin
          count++;
        end
      end
      parity = 1'b0;
    endfunction

    function bit fires(logic [95:0] record, int entry);
      int clock = int'(clock_of[entry]);
      if (!member[entry]) begin
        return 1'b0;
      end
      return record[6 * clock + int'(edge_of[entry])];
    endfunction

    function lane_operand_t make_operand(int entry);
      lane_operand_t operand;
      operand.slot = 6'(slot_of[entry]);
      operand.parity = parity;
      if (forced[entry]) begin
        operand.address = forced_address[entry];
        operand.data = forced_data[entry];
      end else begin
        operand.address = 17'($urandom);
        if (address_span != 0) begin
          operand.address = 17'($urandom % address_span);
        end
        operand.data = random_word();
      end
      operand.gap = gap_minimum;
      if (gap_percent > 0 && ($urandom % 100) < gap_percent) begin
        operand.gap += 1 + int'($urandom % gap_limit);
      end
      return operand;
    endfunction

    function void send(lane_operand_t operand);
      operand_t staged;
      staged.address = operand.address;
      staged.data = operand.data;
      model.stage(bank, operand.parity, int'(operand.slot), staged);
      send_queue[bank].push_back(operand);
    endfunction

    // one operand per firing entry, in the order asked for
    function void send_step(logic [95:0] record, int order);
      int entries[$];
      int fire_order[$];
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (fires(record, p) && !(order == ORDER_LATE && late[p])) begin
          entries.push_back(p);
        end
      end
      // a reversed step can end with its lowest entries in slot order
      if (order == ORDER_REVERSE) begin
        int reversed[$];
        for (int i = entries.size() - 1; i >= in_order_tail && i >= 0; i--) begin
          reversed.push_back(entries[i]);
        end
        for (int i = 0; i < in_order_tail && i < entries.size(); i++) begin
          reversed.push_back(entries[i]);
        end
        entries = reversed;
      end else if (order == ORDER_SHUFFLE) begin
        entries.shuffle();
      end else if (order == ORDER_FIRE) begin
        model.fire_order(record, bank, entries);
      end

      // late entries follow the rest in firing order, each after a gap
      if (order == ORDER_LATE) begin
        model.fire_order(record, bank, fire_order);
        foreach (fire_order[i]) begin
          if (late[fire_order[i]]) begin
            entries.push_back(fire_order[i]);
          end
        end
      end

      foreach (entries[i]) begin
        int p = entries[i];
        lane_operand_t operand;
        if (skip_once[p]) begin
          skip_once[p] = 1'b0;
        end else begin
          operand = make_operand(p);
          if (order == ORDER_LATE && late[p]) begin
            operand.gap = late_gap;
          end
          send(operand);
        end
      end
      parity = !parity;
    endfunction

    // an operand for an entry that does not fire in the coming step
    function void send_extra(int entry);
      send(make_operand(entry));
    endfunction

  endclass

endpackage
