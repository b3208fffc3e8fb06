package ume_bench;

  import ume_pkg::*;

  typedef struct {
    logic [5:0]   slot;
    bit           parity;
    logic [16:0]  address;
    logic [255:0] data;
    int           gap;
  } lane_operand_t;

  typedef struct {
    int           tag;
    logic [255:0] data;
    logic [255:0] known;
    int           step;
    bit           probe;
  } expected_return_t;

  longint cycle;
  int     failures;
  bit     checking;

  // lanes
  lane_operand_t    send_queue [BANKS][$];
  expected_return_t expect_queue [BANKS][$];
  longint           lane_transfers [BANKS];
  longint           last_transfer_cycle [BANKS];
  longint           probe_cycle [BANKS];
  longint           returns_seen [BANKS];
  bit               offer_dummy;
  bit               lanes_held;

  // last data returned for each tag
  logic [255:0] returned_data [NUM_PORTS];
  int           returned_count [NUM_PORTS];

  // control requests, served in order by the control port driver
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } control_request_t;

  control_request_t control_requests [$];
  logic [31:0]      control_answers [$];
  bit               control_dropped [$];
  int               control_issued;
  int               control_served;

  // edge records
  logic [95:0] record_queue [$];
  longint      accept_cycles [$];
  longint      done_cycles [$];
  int          accepted;
  int          done;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) begin
      $display("BENCH FAIL [cycle %0d] %s", cycle, message);
    end
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32 * i +: 32] = $urandom;
    end
    return word;
  endfunction

endpackage
