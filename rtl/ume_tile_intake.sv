module ume_tile_intake
  import ume_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     lane_in_valid,
  output logic                     lane_in_ready,
  input  logic [OPERAND_BITS-1:0]  lane_in_data,
  output logic                     staged_valid,
  output logic [5:0]               staged_slot,
  output logic                     staged_parity,
  input  logic                     cfg_valid,
  input  logic [5:0]               cfg_slot,
  input  logic                     cfg_parity,
  input  logic [CFG_WORD_BITS-1:0] cfg_word,
  input  logic                     cfg_clear,
  input  logic                     cfg_lane_enable,
  input  logic                     read_enable,
  input  logic [6:0]               read_row,
  output logic [WORD_BITS-1:0]     read_data,
  output logic [ADDRESS_BITS-1:0]  read_address,
  output logic [ADDRESS_BITS-1:0]  read_base,
  output logic [3:0]               read_width
);

  localparam int ROW_BITS = $clog2(SLOTS) + 1;
  localparam int ROWS = 2 * SLOTS;
  localparam int FILE_BITS = 64;
  localparam int DATA_FILES = WORD_BITS / FILE_BITS;
  localparam int PARITY_BIT = WORD_BITS + ADDRESS_BITS;
  localparam int SLOT_LOW = PARITY_BIT + 1;
  localparam int BASE_LOW = ADDRESS_BITS;
  localparam int WIDTH_LOW = BASE_LOW + ADDRESS_BITS;
  localparam int SPARE_LOW = ADDRESS_BITS + CFG_WORD_BITS;
  localparam int COUNT_BITS = $clog2(SIDE_REGISTERS + 2);

  // The assertions below are judged only after a reset has acted, because the state
  // before the first reset is arbitrary. reset_seen is set in the action of
  // reset_applied, so that synthesis, which drops assertions, sees no logic for it.
  // It takes two cycles of reset, since a simulator may sample the first clock edge
  // from values that no register saw.
  reset_applied: assert property (@(posedge clk) !rst_n |=> rst_n) else reset_seen = 1'b1;

  // lane input register
  logic                    lane_take;
  logic                    intake_clk;
  logic                    intake_valid;
  logic [ROW_BITS-1:0]     intake_row;
  logic [ADDRESS_BITS-1:0] intake_address;
  logic [WORD_BITS-1:0]    intake_data;

  assign lane_take = lane_in_valid & lane_in_ready;

  ume_clock_gate u_intake_gate (
    .clk         (clk),
    .enable      (lane_take),
    .test_enable (scan_en),
    .gated_clk   (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    intake_row <= {lane_in_data[PARITY_BIT], lane_in_data[OPERAND_BITS-1:SLOT_LOW]};
    intake_address <= lane_in_data[PARITY_BIT-1:WORD_BITS];
    intake_data <= lane_in_data[WORD_BITS-1:0];
  end

  // an operand taken in the cycle of cfg_clear is discarded with the rest
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
    end else begin
      intake_valid <= lane_take & ~cfg_clear;
    end
  end

  // configuration word register
  logic                     config_clk;
  logic                     config_valid;
  logic [ROW_BITS-1:0]      config_row;
  logic [CFG_WORD_BITS-1:0] config_word;

  ume_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_row <= {cfg_parity, cfg_slot};
    config_word <= cfg_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= cfg_valid;
    end
  end

  // staged bits
  logic [ROWS-1:0] staged;
  logic [ROWS-1:0] row_release;
  logic [ROWS-1:0] row_fill;
  logic            operand_write;
  logic [ROW_BITS-1:0] write_row;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      row_release[row] = read_enable && (read_row == ROW_BITS'(row));
      row_fill[row] = operand_write && (write_row == ROW_BITS'(row));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cfg_clear) begin
      staged <= '0;
    end else begin
      staged <= (staged & ~row_release) | row_fill;
    end
  end

  // side registers
  logic [SIDE_REGISTERS-1:0] side_valid;
  logic [SIDE_REGISTERS-1:0] side_ready;
  logic [SIDE_REGISTERS-1:0] side_write;
  logic [SIDE_REGISTERS-1:0] side_load;
  logic [SIDE_REGISTERS-1:0] side_free;
  logic [SIDE_REGISTERS-1:0] same_row;
  logic [SIDE_REGISTERS-1:0] earlier_ready;
  logic [ROW_BITS-1:0]       side_row [SIDE_REGISTERS];
  logic [ADDRESS_BITS-1:0]   side_address [SIDE_REGISTERS];
  logic [WORD_BITS-1:0]      side_data [SIDE_REGISTERS];
  logic                      port_free;
  logic                      intake_direct;
  logic                      intake_to_side;
  logic                      intake_released;
  logic                      intake_free_next;

  // each side register keeps the staged bit of its row a cycle ahead,
  // so that no row lookup sits in front of the write port select
  assign intake_released = read_enable & (read_row == intake_row);
  assign intake_free_next = (~staged[intake_row] | intake_released) & ~|(same_row & side_write);

  for (genvar k = 0; k < SIDE_REGISTERS; k++) begin : g_side
    logic                      side_clk;
    logic                      valid_q;
    logic                      free_q;
    logic                      row_released;
    logic                      row_filled;
    logic [SIDE_REGISTERS-1:0] older_q;
    logic [SIDE_REGISTERS-1:0] earlier_q;
    logic [ROW_BITS-1:0]       row_q;
    logic [ADDRESS_BITS-1:0]   address_q;
    logic [WORD_BITS-1:0]      data_q;

    ume_clock_gate u_side_gate (
      .clk         (clk),
      .enable      (side_load[k]),
      .test_enable (scan_en),
      .gated_clk   (side_clk)
    );

    always_ff @(posedge side_clk) begin
      row_q <= intake_row;
      address_q <= intake_address;
      data_q <= intake_data;
    end

    assign row_released = read_enable & (read_row == row_q);
    assign row_filled = operand_write & (write_row == row_q);

    // older_q marks side registers that hold an earlier operand for the same row,
    // earlier_q every side register loaded before this one
    always_ff @(posedge clk) begin
      if (!rst_n || cfg_clear) begin
        valid_q <= 1'b0;
        free_q <= 1'b0;
        older_q <= '0;
        earlier_q <= '0;
      end else if (side_load[k]) begin
        valid_q <= 1'b1;
        free_q <= intake_free_next;
        older_q <= same_row & ~side_write;
        earlier_q <= side_valid & ~side_write;
      end else begin
        valid_q <= valid_q & ~side_write[k];
        free_q <= (free_q | row_released) & ~row_filled;
        older_q <= older_q & ~side_write;
        earlier_q <= earlier_q & ~side_write;
      end
    end

    // free_q must equal the inverse of its row's staged bit while the register is valid.
    // The arbitration relies on it, because older_q then never holds back a register
    // that an earlier ready one does not hold back already.
    free_follows_row: assert property (@(posedge clk)
      rst_n && reset_seen && !scan_en && valid_q |-> free_q == ~staged[row_q]);

    older_never_decides: assert property (@(posedge clk)
      rst_n && reset_seen && !scan_en && valid_q && free_q && |older_q |-> earlier_ready[k]);

    free_behind_older: cover property (@(posedge clk) valid_q && free_q && |older_q);

    assign side_valid[k] = valid_q;
    assign side_row[k] = row_q;
    assign side_address[k] = address_q;
    assign side_data[k] = data_q;
    assign side_ready[k] = valid_q & free_q & ~|older_q;
    assign earlier_ready[k] = |(earlier_q & side_ready);
    assign same_row[k] = valid_q & (row_q == intake_row);
  end

  // write port arbitration
  assign port_free = ~config_valid;
  // the oldest ready operand goes first, since a fixed priority lets a stream of
  // new operands starve one that waited for its row
  assign side_write = port_free ? side_ready & ~earlier_ready : '0;
  assign intake_direct = intake_valid & port_free & ~|side_ready & ~staged[intake_row] & ~|same_row;
  assign intake_to_side = intake_valid & ~intake_direct;

  // A base and width word never meets an operand at the write port, because the lanes
  // take no operand while the configuration is copied. port_free relies on it.
  config_alone: assert property (@(posedge clk)
    rst_n && reset_seen && !scan_en |-> !(config_valid && (intake_valid || |side_valid)));

  // a same-row side register of a free row is always ready, so ~|side_ready decides
  same_row_never_decides: assert property (@(posedge clk)
    rst_n && reset_seen && !scan_en |-> !(intake_valid && port_free && !(|side_ready) && !staged[intake_row] && |same_row));
  assign side_free = ~side_valid;
  assign side_load = intake_to_side ? side_free & (~side_free + 1'b1) : '0;
  assign operand_write = |side_write | intake_direct;

  // operand write mux
  logic                    intake_select;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [WORD_BITS-1:0]    write_data;

  assign intake_select = ~|side_write;

  always_comb begin
    write_row = intake_row & {ROW_BITS{intake_select}};
    write_address = intake_address & {ADDRESS_BITS{intake_select}};
    write_data = intake_data & {WORD_BITS{intake_select}};
    for (int k = 0; k < SIDE_REGISTERS; k++) begin
      write_row = write_row | (side_row[k] & {ROW_BITS{side_write[k]}});
      write_address = write_address | (side_address[k] & {ADDRESS_BITS{side_write[k]}});
      write_data = write_data | (side_data[k] & {WORD_BITS{side_write[k]}});
    end
  end

  // ready for the next cycle
  logic [SIDE_REGISTERS-1:0] side_valid_next;
  logic                      intake_valid_next;
  logic [COUNT_BITS-1:0]     held_next;
  logic                      ready_next;

  assign side_valid_next = cfg_clear ? '0 : (side_valid & ~side_write) | side_load;
  assign intake_valid_next = lane_take & ~cfg_clear;

  // ready stays 1 only while a free side register is sure to be left for the operand
  // taken next, because the register leaves no time to look at that operand's row
  always_comb begin
    held_next = COUNT_BITS'(intake_valid_next);
    for (int k = 0; k < SIDE_REGISTERS; k++) begin
      held_next = held_next + COUNT_BITS'(side_valid_next[k]);
    end
  end

  assign ready_next = cfg_lane_enable & ~cfg_clear & (held_next < COUNT_BITS'(SIDE_REGISTERS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_in_ready <= 1'b0;
    end else begin
      lane_in_ready <= ready_next;
    end
  end

  // staged report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      staged_parity <= 1'b0;
      staged_slot <= '0;
    end else begin
      staged_valid <= operand_write & ~cfg_clear;
      if (operand_write) begin
        {staged_parity, staged_slot} <= write_row;
      end
    end
  end

  // staging register files
  logic                    address_write;
  logic [ROW_BITS-1:0]     address_row;
  logic [FILE_BITS-1:0]    address_file_data;
  logic [FILE_BITS-1:0]    address_file_mask;
  logic [FILE_BITS-1:0]    address_file_read;
  logic [FILE_BITS-SPARE_LOW-1:0] unused_spare;

  for (genvar file = 0; file < DATA_FILES; file++) begin : g_data_file
    ume_staging_regfile u_file (
      .clk           (clk),
      .write         (operand_write),
      .write_address (write_row),
      .write_data    (write_data[FILE_BITS*file +: FILE_BITS]),
      .write_mask    ({FILE_BITS{1'b1}}),
      .read          (read_enable),
      .read_address  (read_row),
      .read_data     (read_data[FILE_BITS*file +: FILE_BITS])
    );
  end

  // the copy writes only base and width, an operand only its address
  assign address_write = operand_write | config_valid;
  assign address_row = config_valid ? config_row : write_row;
  assign address_file_data = {{(FILE_BITS-SPARE_LOW){1'b0}}, config_word, write_address};
  assign address_file_mask = config_valid ? {{(FILE_BITS-SPARE_LOW){1'b0}}, {CFG_WORD_BITS{1'b1}}, {ADDRESS_BITS{1'b0}}} : {{(FILE_BITS-ADDRESS_BITS){1'b0}}, {ADDRESS_BITS{1'b1}}};

  ume_staging_regfile u_address_file (
    .clk           (clk),
    .write         (address_write),
    .write_address (address_row),
    .write_data    (address_file_data),
    .write_mask    (address_file_mask),
    .read          (read_enable),
    .read_address  (read_row),
    .read_data     (address_file_read)
  );

  assign read_address = address_file_read[ADDRESS_BITS-1:0];
  assign read_base = address_file_read[WIDTH_LOW-1:BASE_LOW];
  assign read_width = address_file_read[SPARE_LOW-1:WIDTH_LOW];
  assign unused_spare = address_file_read[FILE_BITS-1:SPARE_LOW];

endmodule
