module ume_pick_engine
  import ume_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         restart,

  input  logic [SLOTS-1:0]             slot_valid,
  input  logic [SLOTS-1:0][3:0]        slot_clock,
  input  logic [SLOTS-1:0]             slot_edge,
  input  logic [SLOTS-1:0]             slot_write,
  input  logic [SLOTS-1:0]             slot_narrow,
  input  logic [SLOTS-1:0][7:0]        slot_tag,
  input  logic [CLOCKS-1:0][1:0][1:0]  has_entries,

  input  logic [1:0][CLOCKS-1:0]       record_rise,
  input  logic [1:0][CLOCKS-1:0]       record_fall,
  input  logic [1:0][CLOCKS-1:0][3:0]  record_rank,
  input  logic                         arrive,
  input  logic                         arrive_slot,
  input  logic [CLOCKS-1:0]            arrive_rise,
  input  logic [CLOCKS-1:0]            arrive_fall,
  input  logic [CLOCKS-1:0][3:0]       arrive_rank,

  input  logic                         staged_valid,
  input  logic [5:0]                   staged_slot,
  input  logic                         staged_parity,

  output logic                         fire_valid,
  output logic [7:0]                   fire_tag,
  output logic [5:0]                   fire_slot,
  output logic                         fire_parity,
  output logic                         fire_write,
  output logic                         fire_narrow,
  output logic [1:0]                   finished
);

  // a key is {rank, second edge, write}, so firing order is increasing key
  localparam int KEYS = 64;

  function automatic logic [KEYS-1:0] below(input logic [KEYS-1:0] value);
    logic [KEYS-1:0] spread;
    spread = value << 1;
    for (int step = 1; step < KEYS; step = step * 2) begin
      spread = spread | (spread << step);
    end
    return spread;
  endfunction

  function automatic logic [5:0] encode(input logic [KEYS-1:0] onehot);
    logic [5:0]      index;
    logic [KEYS-1:0] mask;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      for (int position = 0; position < KEYS; position++) begin
        mask[position] = position[bit_index];
      end
      index[bit_index] = |(onehot & mask);
    end
    return index;
  endfunction

  // whether the lowest set bit of value is also set in staged, as a tree of
  // two-input selects so that the pick does not wait for the find-first
  function automatic logic lowest_staged(input logic [KEYS-1:0] value, input logic [KEYS-1:0] staged_bits);
    logic [KEYS-1:0] any_level;
    logic [KEYS-1:0] ready_level;
    any_level = value;
    ready_level = value & staged_bits;
    for (int width = KEYS / 2; width >= 1; width = width / 2) begin
      for (int node = 0; node < width; node++) begin
        ready_level[node] = ready_level[2*node] | (~any_level[2*node] & ready_level[2*node+1]);
        any_level[node] = any_level[2*node] | any_level[2*node+1];
      end
    end
    return ready_level[0];
  endfunction

  // at least two bits set, as a balanced tree beside the find-first
  function automatic logic several(input logic [KEYS-1:0] value);
    logic [KEYS-1:0] any_level;
    logic [KEYS-1:0] two_level;
    any_level = value;
    two_level = '0;
    for (int width = KEYS / 2; width >= 1; width = width / 2) begin
      for (int node = 0; node < width; node++) begin
        two_level[node] = two_level[2*node] | two_level[2*node+1] | (any_level[2*node] & any_level[2*node+1]);
        any_level[node] = any_level[2*node] | any_level[2*node+1];
      end
    end
    return two_level[0];
  endfunction

  logic                   clear;
  assign clear = restart | ~rst_n;

  // keys present in the arriving record
  logic [CLOCKS-1:0][1:0][1:0] arrive_term;
  logic [KEYS-1:0][CLOCKS-1:0] present_hits;
  logic [KEYS-1:0]             present;

  always_comb begin
    for (int clock = 0; clock < CLOCKS; clock++) begin
      for (int write = 0; write < 2; write++) begin
        arrive_term[clock][0][write] = (arrive_rise[clock] & has_entries[clock][0][write]) | (arrive_fall[clock] & ~arrive_rise[clock] & has_entries[clock][1][write]);
        arrive_term[clock][1][write] = arrive_fall[clock] & arrive_rise[clock] & has_entries[clock][1][write];
      end
    end
  end

  always_comb begin
    for (int key = 0; key < KEYS; key++) begin
      for (int clock = 0; clock < CLOCKS; clock++) begin
        present_hits[key][clock] = arrive_rank[clock] == key[5:2] && arrive_term[clock][key[1]][key[0]];
      end
      present[key] = |present_hits[key];
    end
  end

  // key draw, one record after another
  logic [1:0][KEYS-1:0]   remaining;
  logic [1:0]             fresh;
  logic                   cursor;
  logic                   next_valid;
  logic [5:0]             next_key;
  logic                   next_slot;
  logic [1:0][KEYS-1:0]   remaining_view;
  logic [1:0]             fresh_view;
  logic [KEYS-1:0]        source;
  logic [KEYS-1:0]        source_first;
  logic [KEYS-1:0]        source_rest;
  logic                   need_draw;
  logic                   draw;
  logic                   advance;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      remaining_view[slot] = (arrive && arrive_slot == slot[0]) ? present : remaining[slot];
      fresh_view[slot] = fresh[slot] | (arrive && arrive_slot == slot[0]);
    end
  end

  assign source = remaining_view[cursor];
  assign source_first = source & ~below(source);
  assign source_rest = source & ~source_first;
  assign draw = need_draw & fresh_view[cursor] & (|source);
  assign advance = fresh_view[cursor] & ~(|(draw ? source_rest : source));

  for (genvar slot = 0; slot < 2; slot++) begin : g_remaining
    logic            remaining_clk;
    logic            take;
    logic [KEYS-1:0] keys;

    assign take = draw && cursor == slot[0];

    ume_clock_gate u_gate (
      .clk         (clk),
      .enable      ((arrive && arrive_slot == slot[0]) | take),
      .test_enable (scan_en),
      .gated_clk   (remaining_clk)
    );

    always_ff @(posedge remaining_clk) begin
      keys <= take ? source_rest : remaining_view[slot];
    end

    assign remaining[slot] = keys;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      fresh <= '0;
      cursor <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        fresh[slot] <= fresh_view[slot] & ~(advance && cursor == slot[0]);
      end
      cursor <= cursor ^ advance;
    end
  end

  logic next_clk;

  ume_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (need_draw | clear),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (clear) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= draw;
    end
    next_key <= encode(source_first);
    next_slot <= cursor;
  end

  // match set of the next key
  logic [CLOCKS-1:0]      next_rise;
  logic [CLOCKS-1:0]      next_fall;
  logic [CLOCKS-1:0][3:0] next_rank;
  logic [CLOCKS-1:0][1:0] group;
  logic [KEYS-1:0]        match;

  assign next_rise = record_rise[next_slot];
  assign next_fall = record_fall[next_slot];
  assign next_rank = record_rank[next_slot];

  always_comb begin
    for (int clock = 0; clock < CLOCKS; clock++) begin
      group[clock][0] = next_rank[clock] == next_key[5:2] && next_rise[clock] && !next_key[1];
      group[clock][1] = next_rank[clock] == next_key[5:2] && next_fall[clock] && next_rise[clock] == next_key[1];
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      match[slot] = next_valid & slot_valid[slot] & (slot_write[slot] == next_key[0]) & group[slot_clock[slot]][slot_edge[slot]];
    end
  end

  // pick loop
  logic [KEYS-1:0]        pending;
  logic                   pending_parity;
  logic [1:0][KEYS-1:0]   staged;
  logic                   bubble;
  logic                   occupied;
  logic [KEYS-1:0]        head;
  logic                   more;
  logic [KEYS-1:0]        staged_row;
  logic                   pick;
  logic                   consume;

  assign occupied = |pending;
  assign head = pending & ~below(pending);
  assign more = several(pending);
  assign staged_row = staged[pending_parity];
  assign pick = lowest_staged(pending, staged_row) & ~bubble;
  assign consume = next_valid & ((pick & ~more) | ~occupied);
  assign need_draw = ~next_valid | consume;

  logic pending_clk;

  ume_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pick | (~occupied & next_valid) | clear),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (clear) begin
      pending <= '0;
      pending_parity <= 1'b0;
    end else if (more) begin
      pending <= pending & ~head;
    end else begin
      pending <= match;
      pending_parity <= next_slot;
    end
  end

  // staged bits are cleared from the fire register, a cycle after the pick,
  // to keep the pick off the row decode. a slot cannot come up again with the
  // same parity that soon.
  for (genvar parity = 0; parity < 2; parity++) begin : g_staged
    logic             staged_clk;
    logic             set_row;
    logic             clear_row;
    logic [SLOTS-1:0] row;

    assign set_row = staged_valid && staged_parity == parity[0];
    assign clear_row = fire_valid && fire_parity == parity[0];

    ume_clock_gate u_gate (
      .clk         (clk),
      .enable      (set_row | clear_row | clear),
      .test_enable (scan_en),
      .gated_clk   (staged_clk)
    );

    always_ff @(posedge staged_clk) begin
      if (clear) begin
        row <= '0;
      end else begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (set_row && staged_slot == slot[5:0]) begin
            row[slot] <= 1'b1;
          end else if (clear_row && fire_slot == slot[5:0]) begin
            row[slot] <= 1'b0;
          end
        end
      end
    end

    assign staged[parity] = row;
  end

  // fire register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fire_valid <= 1'b0;
      bubble <= 1'b0;
    end else begin
      fire_valid <= pick;
      bubble <= fire_valid & fire_narrow;
    end
  end

  logic fire_clk;

  ume_clock_gate u_fire_gate (
    .clk         (clk),
    .enable      (pick),
    .test_enable (scan_en),
    .gated_clk   (fire_clk)
  );

  logic [7:0][SLOTS-1:0] tag_columns;
  logic [7:0]            head_tag;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        tag_columns[bit_index][slot] = slot_tag[slot][bit_index];
      end
      head_tag[bit_index] = |(head & tag_columns[bit_index]);
    end
  end

  always_ff @(posedge fire_clk) begin
    if (!rst_n) begin
      fire_tag <= '0;
      fire_slot <= '0;
      fire_parity <= 1'b0;
      fire_write <= 1'b0;
      fire_narrow <= 1'b0;
    end else begin
      fire_tag <= head_tag;
      fire_slot <= encode(head);
      fire_parity <= pending_parity;
      fire_write <= |(head & slot_write);
      fire_narrow <= |(head & slot_narrow);
    end
  end

  // record finished by this bank
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      finished[slot] = ~fresh[slot] & ~(next_valid && next_slot == slot[0]) & ~(occupied && pending_parity == slot[0]);
    end
  end

endmodule
