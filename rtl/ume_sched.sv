module ume_sched
  import ume_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [SCHED_CHAINS-1:0]     scan_in,
  output logic [SCHED_CHAINS-1:0]     scan_out,

  input  logic                        edge_valid,
  output logic                        edge_ready,
  input  logic [6*CLOCKS-1:0]         edge_record,
  output logic                        edge_enable,
  output logic                        step_done,

  input  logic                        tbl_req,
  input  logic                        tbl_write,
  input  logic [11:0]                 tbl_addr,
  input  logic [31:0]                 tbl_wdata,
  output logic                        tbl_ack,
  output logic [31:0]                 tbl_rdata,

  output logic [BANKS-1:0]            fire_valid,
  output logic [8*BANKS-1:0]          fire_tag,
  output logic [6*BANKS-1:0]          fire_slot,
  output logic [BANKS-1:0]            fire_parity,
  output logic [BANKS-1:0]            fire_write,
  output logic [BANKS-1:0]            fire_narrow,

  input  logic [BANKS-1:0]            staged_valid,
  input  logic [6*BANKS-1:0]          staged_slot,
  input  logic [BANKS-1:0]            staged_parity,

  output logic [BANKS-1:0]            cfg_valid,
  output logic [5:0]                  cfg_slot,
  output logic                        cfg_parity,
  output logic [CFG_WORD_BITS-1:0]    cfg_word,
  output logic                        cfg_clear,
  output logic                        cfg_lane_enable
);

  // chains are stitched in the flow
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  assign scan_unused = ^scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  logic run_next;
  logic copying;
  logic restart;
  logic idle;
  logic complete;

  logic [BANKS-1:0][SLOTS-1:0]            slot_valid;
  logic [BANKS-1:0][SLOTS-1:0][3:0]       slot_clock;
  logic [BANKS-1:0][SLOTS-1:0]            slot_edge;
  logic [BANKS-1:0][SLOTS-1:0]            slot_write;
  logic [BANKS-1:0][SLOTS-1:0]            slot_narrow;
  logic [BANKS-1:0][SLOTS-1:0][7:0]       slot_tag;
  logic [BANKS-1:0][CLOCKS-1:0][1:0][1:0] has_entries;

  ume_sched_table u_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .tbl_req     (tbl_req),
    .tbl_write   (tbl_write),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_ack     (tbl_ack),
    .tbl_rdata   (tbl_rdata),
    .idle        (idle),
    .step_pulse  (complete),
    .run_next    (run_next),
    .copying     (copying),
    .restart     (restart),
    .cfg_valid   (cfg_valid),
    .cfg_slot    (cfg_slot),
    .cfg_parity  (cfg_parity),
    .cfg_word    (cfg_word),
    .cfg_clear   (cfg_clear),
    .slot_valid  (slot_valid),
    .slot_clock  (slot_clock),
    .slot_edge   (slot_edge),
    .slot_write  (slot_write),
    .slot_narrow (slot_narrow),
    .slot_tag    (slot_tag),
    .has_entries (has_entries)
  );

  // held records, slot number equals step parity
  logic                          accept;
  logic [1:0]                    held;
  logic [1:0]                    armed;
  logic [1:0]                    held_next;
  logic                          write_slot;
  logic                          head_slot;
  logic                          arrive;
  logic                          arrive_slot;
  logic [1:0][CLOCKS-1:0]        record_rise;
  logic [1:0][CLOCKS-1:0]        record_fall;
  logic [1:0][CLOCKS-1:0][3:0]   record_rank;
  logic [BANKS-1:0][1:0]         finished;

  assign accept = edge_valid & edge_ready;
  assign complete = armed[head_slot] & (&{finished[3][head_slot], finished[2][head_slot], finished[1][head_slot], finished[0][head_slot]});

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      held_next[slot] = (held[slot] & ~(complete && head_slot == slot[0])) | (accept && write_slot == slot[0]);
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_record
    logic                   record_clk;
    logic [CLOCKS-1:0]      rise;
    logic [CLOCKS-1:0]      fall;
    logic [CLOCKS-1:0][3:0] rank;

    ume_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && write_slot == slot[0]),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      for (int clock = 0; clock < CLOCKS; clock++) begin
        rise[clock] <= edge_record[6*clock];
        fall[clock] <= edge_record[6*clock+1];
        rank[clock] <= edge_record[6*clock+2 +: 4];
      end
    end

    assign record_rise[slot] = rise;
    assign record_fall[slot] = fall;
    assign record_rank[slot] = rank;
  end

  // own copy of the arriving record, to keep the slot select off the key logic
  logic [CLOCKS-1:0]      arrive_rise;
  logic [CLOCKS-1:0]      arrive_fall;
  logic [CLOCKS-1:0][3:0] arrive_rank;
  logic                   arrive_clk;

  ume_clock_gate u_arrive_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (arrive_clk)
  );

  always_ff @(posedge arrive_clk) begin
    for (int clock = 0; clock < CLOCKS; clock++) begin
      arrive_rise[clock] <= edge_record[6*clock];
      arrive_fall[clock] <= edge_record[6*clock+1];
      arrive_rank[clock] <= edge_record[6*clock+2 +: 4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      held <= '0;
      armed <= '0;
      write_slot <= 1'b0;
      head_slot <= 1'b0;
      arrive <= 1'b0;
      arrive_slot <= 1'b0;
      step_done <= 1'b0;
    end else begin
      held <= held_next;
      for (int slot = 0; slot < 2; slot++) begin
        if (complete && head_slot == slot[0]) begin
          armed[slot] <= 1'b0;
        end else if (arrive && arrive_slot == slot[0]) begin
          armed[slot] <= 1'b1;
        end
      end
      write_slot <= write_slot ^ accept;
      head_slot <= head_slot ^ complete;
      arrive <= accept;
      arrive_slot <= write_slot;
      step_done <= complete;
    end
  end

  // intake handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_ready <= 1'b0;
      edge_enable <= 1'b0;
    end else begin
      // a record that the intake took is fired whatever run is now, since the port
      // closes with edge_enable and a record left behind would keep the engine busy
      edge_ready <= ~(held_next[0] & held_next[1]);
      edge_enable <= run_next;
    end
  end

  // pick engines
  logic [BANKS-1:0] bank_fire;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    ume_pick_engine u_engine (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .restart       (restart),
      .slot_valid    (slot_valid[bank]),
      .slot_clock    (slot_clock[bank]),
      .slot_edge     (slot_edge[bank]),
      .slot_write    (slot_write[bank]),
      .slot_narrow   (slot_narrow[bank]),
      .slot_tag      (slot_tag[bank]),
      .has_entries   (has_entries[bank]),
      .record_rise   (record_rise),
      .record_fall   (record_fall),
      .record_rank   (record_rank),
      .arrive        (arrive),
      .arrive_slot   (arrive_slot),
      .arrive_rise   (arrive_rise),
      .arrive_fall   (arrive_fall),
      .arrive_rank   (arrive_rank),
      .staged_valid  (staged_valid[bank]),
      .staged_slot   (staged_slot[6*bank +: 6]),
      .staged_parity (staged_parity[bank]),
      .fire_valid    (bank_fire[bank]),
      .fire_tag      (fire_tag[8*bank +: 8]),
      .fire_slot     (fire_slot[6*bank +: 6]),
      .fire_parity   (fire_parity[bank]),
      .fire_write    (fire_write[bank]),
      .fire_narrow   (fire_narrow[bank]),
      .finished      (finished[bank])
    );
  end

  assign fire_valid = bank_fire;

  // idle after the tile pipelines drain
  localparam int DRAIN_CYCLES = 12;

  logic [3:0] quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= 4'(DRAIN_CYCLES);
    end else if (|bank_fire) begin
      quiet <= '0;
    end else if (quiet != 4'(DRAIN_CYCLES)) begin
      quiet <= quiet + 4'd1;
    end
  end

  assign idle = ~(|held) & ~edge_valid & (quiet == 4'(DRAIN_CYCLES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_lane_enable <= 1'b0;
    end else begin
      cfg_lane_enable <= ~copying & (run_next | ~idle);
    end
  end

endmodule
