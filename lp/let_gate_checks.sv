module let_gate_checks
  import let_pkg::*;
#(
  parameter int LANES = 6,
  parameter int BANKS = 4
) (
  input logic                     core_clk,
  input logic                     fabric_clk,
  input logic                     core_rst_n,
  input logic                     core_rst_q,
  input logic                     fabric_rst_q,

  // gated clocks
  input logic [BANKS-1:0]         record_clk,
  input logic [BANKS-1:0]         payload_clk,
  input logic                     queue_clk,
  input logic                     stack_clk,
  input logic                     load_clk,
  input logic                     record_register_clk,
  input logic [ENTRIES-1:0]       entry_clk,
  input logic                     stream_clk,
  input logic                     stack_top_clk,
  input logic                     snapshot_clk,
  input logic                     passes_clk,
  input logic                     tested_clk,
  input logic                     flits_clk,
  input logic                     stalls_clk,
  input logic                     copy_clk,
  input logic [LANES-1:0]         distance_clk,
  input logic [LANES-1:0]         square_clk,
  input logic [LANES-1:0]         sum_clk,

  // macro pins: record banks, payload banks, queue, stack
  input logic [2*BANKS+1:0]       macro_clk,
  input logic [2*BANKS+1:0]       macro_enable,
  input logic [2*BANKS+1:0]       macro_write,

  // store
  input logic                     load_valid,
  input logic                     load_ready,
  input logic [ADDR_BITS-1:0]     write_index,
  input logic                     loading,
  input logic [COUNT_BITS-1:0]    node_count,
  input logic                     record_read_valid,
  input logic [1:0]               record_bank,
  input logic                     payload_valid,
  input logic [1:0]               payload_bank,

  // walker and stack
  input logic                     issue,
  input logic [ADDR_BITS-1:0]     issue_addr,
  input logic                     squash,
  input logic                     push,
  input logic                     pop,
  input logic                     failure,
  input logic                     stalled,
  input logic                     commit,
  input logic                     pass_end,
  input logic [FLAG_BITS-1:0]     pass_errors,
  input logic [6:0]               depth,
  input logic                     top_valid,
  input logic                     refill_valid,

  // pack
  input logic                     payload_read,
  input logic [ADDR_BITS-1:0]     payload_addr,
  input logic [$clog2(ENTRIES):0] tail,
  input logic [$clog2(queue_depth(LANES)):0] write_pointer [LANES],
  input logic [$clog2(queue_depth(LANES)):0] read_pointer [LANES],
  input logic                     path3_valid,
  input logic                     queue_valid,
  input logic                     credit_overflow,
  input logic                     stream_valid,

  // status
  input logic                     request_sync,
  input logic                     acknowledge,
  input logic                     clear,
  input logic [5:0]               errors,
  input logic [31:0]              passes,
  input logic [31:0]              nodes_tested,
  input logic [31:0]              flits_sent,
  input logic [31:0]              issue_stalls,

  // register bank
  input logic                     request,
  input logic                     acknowledge_sync,
  input logic                     core_in_reset,
  input logic [SNAPSHOT_BITS-1:0] copy
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RECORD = 0;
  localparam int PAYLOAD = RECORD + BANKS;
  localparam int QUEUE = PAYLOAD + BANKS;
  localparam int STACK = QUEUE + 1;
  localparam int MACROS = STACK + 1;
  localparam int LOAD = MACROS;
  localparam int RECORD_REGISTER = LOAD + 1;
  localparam int ENTRY = RECORD_REGISTER + 1;
  localparam int STREAM = ENTRY + ENTRIES;
  localparam int STACK_TOP = STREAM + 1;
  localparam int SNAPSHOT = STACK_TOP + 1;
  localparam int PASSES = SNAPSHOT + 1;
  localparam int TESTED = PASSES + 1;
  localparam int FLITS = TESTED + 1;
  localparam int STALLS = FLITS + 1;
  localparam int COPY = STALLS + 1;
  localparam int DISTANCE = COPY + 1;
  localparam int SQUARE = DISTANCE + LANES;
  localparam int SUM = SQUARE + LANES;
  localparam int GATES = SUM + LANES;

  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int SLOT_BITS = $clog2(queue_depth(LANES));
  localparam int STAGES = 5;
  localparam int SHOWN = 8;

  typedef enum int {
    TAKE_RECORD,
    TAKE_FLIT,
    TAKE_REFILL,
    TAKE_STREAM,
    TAKES
  } take_t;

  // what one core edge saw, kept for the edges after it
  typedef struct packed {
    logic       running;
    logic       beat;
    logic [1:0] beat_bank;
    logic       issue;
    logic [1:0] issue_bank;
    logic       payload_read;
    logic [1:0] payload_bank;
    logic       pass_end;
    logic       stalled;
    logic       failure;
    logic       spilled;
    logic       popped;
  } edge_t;

  logic [GATES-1:0] gated;
  logic [GATES-1:0] due;
  logic [GATES-1:0] allowed;
  edge_t            now;
  edge_t            past [1:2];

  // issued[s]: a node issued s edges before and not squashed since
  logic [1:STAGES]  issued;

  int pulses [GATES];
  bit unknown_pulse [GATES];
  int pulses_checked [GATES];
  int held_checked [GATES];
  int free_edges [GATES];
  int gate_failed [GATES];

  int               macro_pulses [MACROS];
  logic [MACROS-1:0] enable_at_edge;
  logic [MACROS-1:0] write_at_edge;
  bit               read_made [MACROS];
  int               takes_checked [TAKES];
  int               take_failed [TAKES];

  bit      core_armed;
  bit      fabric_armed;
  int      core_reset_edges;
  int      fabric_reset_edges;
  realtime core_edge;
  realtime fabric_edge;

  logic [POINTER_BITS:0] tail_before;
  logic [6:0]            depth_before;
  logic [SLOT_BITS:0]    write_before [LANES];
  logic [SLOT_BITS:0]    read_before [LANES];
  logic [ENTRIES-1:0]    entry_commit;
  logic                  port_running;
  logic                  queue_busy;
  logic                  stream_busy;
  logic                  zero;

  assign gated = {sum_clk, square_clk, distance_clk, copy_clk, stalls_clk, flits_clk, tested_clk, passes_clk,
                  snapshot_clk, stack_top_clk, stream_clk, entry_clk, record_register_clk, load_clk,
                  stack_clk, queue_clk, payload_clk, record_clk};

  function automatic string gate_name(input int gate);
    if (gate < PAYLOAD) return $sformatf("u_store.g_bank[%0d].u_record.u_gate", gate - RECORD);
    if (gate < QUEUE) return $sformatf("u_store.g_bank[%0d].u_payload.u_gate", gate - PAYLOAD);
    if (gate >= ENTRY && gate < STREAM) return $sformatf("u_pack.g_entry[%0d].u_gate", gate - ENTRY);
    if (gate >= SUM) return $sformatf("g_lane[%0d].u_lane.u_sum_gate", gate - SUM);
    if (gate >= SQUARE) return $sformatf("g_lane[%0d].u_lane.u_square_gate", gate - SQUARE);
    if (gate >= DISTANCE) return $sformatf("g_lane[%0d].u_lane.u_distance_gate", gate - DISTANCE);
    case (gate)
      QUEUE: return "u_pack.u_queue.u_gate";
      STACK: return "u_walker.u_stack_control.u_stack.u_gate";
      LOAD: return "u_store.u_load_gate";
      RECORD_REGISTER: return "u_store.u_record_gate";
      STREAM: return "u_pack.u_stream_gate";
      STACK_TOP: return "u_walker.u_stack_control.u_gate";
      SNAPSHOT: return "u_status.u_snapshot_gate";
      PASSES: return "u_status.u_passes_gate";
      TESTED: return "u_status.u_tested_gate";
      FLITS: return "u_status.u_flits_gate";
      STALLS: return "u_status.u_stalls_gate";
      COPY: return "u_regs.u_copy_gate";
      default: return "?";
    endcase
  endfunction

  function automatic string take_name(input int take);
    case (take)
      TAKE_RECORD: return "u_store.record";
      TAKE_FLIT: return "u_pack.flit";
      TAKE_REFILL: return "u_walker.u_stack_control.top";
      TAKE_STREAM: return "u_pack.stream_data";
      default: return "?";
    endcase
  endfunction

  function automatic logic counter_due(input logic counted, input logic zero, input logic set);
    return (counted & ~zero) | (zero & set);
  endfunction

  initial begin
    for (int gate = 0; gate < GATES; gate++) begin
      pulses[gate] = 0;
      unknown_pulse[gate] = 1'b0;
      pulses_checked[gate] = 0;
      held_checked[gate] = 0;
      free_edges[gate] = 0;
      gate_failed[gate] = 0;
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      macro_pulses[macro] = 0;
      read_made[macro] = 1'b0;
    end
    for (int take = 0; take < TAKES; take++) begin
      takes_checked[take] = 0;
      take_failed[take] = 0;
    end
    past[1] = '0;
    past[2] = '0;
    issued = '0;
    core_armed = 1'b0;
    fabric_armed = 1'b0;
    core_reset_edges = 0;
    fabric_reset_edges = 0;
  end

  // A gated edge falls in the same time step as its core edge, in an order that the simulator
  // chooses, so pulses are only counted as they come and judged at the falling edge.
  for (genvar gate = 0; gate < GATES; gate++) begin : g_count
    always @(posedge gated[gate]) begin
      pulses[gate]++;
      if (gated[gate] !== 1'b1) unknown_pulse[gate] = 1'b1;
    end
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro_count
    always @(posedge macro_clk[macro]) macro_pulses[macro]++;
  end

  task automatic miss(input int gate, input string what, input realtime at);
    gate_failed[gate]++;
    if (gate_failed[gate] <= SHOWN)
      $error("gate check %s: %s at the edge of %.3f ns", gate_name(gate), what, at);
  endtask

  // a pulse must come where one is due and may come only where one is allowed
  task automatic judge(input int gate, input realtime at);
    if (unknown_pulse[gate] || $isunknown({due[gate], allowed[gate]})) begin
      miss(gate, "clock or source unknown", at);
    end else if (pulses[gate] > 1) begin
      miss(gate, $sformatf("%0d pulses in one cycle", pulses[gate]), at);
    end else if (due[gate] && pulses[gate] == 0) begin
      miss(gate, "no pulse where one is due", at);
    end else if (!allowed[gate] && pulses[gate] != 0) begin
      miss(gate, "pulse where none is due", at);
    end else if (due[gate]) begin
      pulses_checked[gate]++;
    end else if (!allowed[gate]) begin
      held_checked[gate]++;
    end else begin
      free_edges[gate]++;
    end
    pulses[gate] = 0;
    unknown_pulse[gate] = 1'b0;
  endtask

  // data taken from a macro needs a read pulse at its pin at the edge before
  task automatic take(input int check, input logic taken, input int macro);
    if (taken === 1'b1 && macro >= 0 && read_made[macro]) begin
      takes_checked[check]++;
    end else if (taken !== 1'b0) begin
      take_failed[check]++;
      if (take_failed[check] <= SHOWN)
        $error("read check %s: data taken at the edge of %.3f ns without a read pulse at the edge before", take_name(check), $realtime);
    end
  endtask

  // Nothing is judged before the first reset has reached every register that the checks read;
  // an unknown value after that is a failure.
  always @(posedge core_clk) begin
    if (core_rst_q === 1'b0) core_reset_edges++;
    if (core_reset_edges >= 8) core_armed <= 1'b1;
  end

  always @(posedge fabric_clk) begin
    if (fabric_rst_q === 1'b0) fabric_reset_edges++;
    if (fabric_reset_edges >= 4) fabric_armed <= 1'b1;
  end

  // core edge, values before it
  always @(posedge core_clk) begin
    core_edge = $realtime;
    now.running = core_rst_q;
    now.beat = load_valid & load_ready;
    now.beat_bank = write_index[9:8];
    now.issue = issue;
    now.issue_bank = issue_addr[9:8];
    now.payload_read = payload_read;
    now.payload_bank = payload_addr[9:8];
    now.pass_end = pass_end;
    now.stalled = stalled;
    now.failure = failure;
    now.spilled = 1'b0;
    now.popped = 1'b0;

    // read data
    if (core_armed) begin
      take(TAKE_RECORD, record_read_valid, $isunknown(record_bank) ? -1 : RECORD + int'(record_bank));
      take(TAKE_FLIT, payload_valid, $isunknown(payload_bank) ? -1 : PAYLOAD + int'(payload_bank));
      take(TAKE_REFILL, refill_valid, STACK);
      take(TAKE_STREAM, queue_valid, QUEUE);
    end
    enable_at_edge = macro_enable;
    write_at_edge = macro_write;

    // record and payload banks: the walker's issue, pack's payload read or a beat at the ports one
    // edge before, outside the store's reset, with the bank decoded here; a beat wins the port
    for (int bank = 0; bank < BANKS; bank++) begin
      due[RECORD + bank] = past[1].running & (past[1].beat ? past[1].beat_bank == bank : past[1].issue & past[1].issue_bank == bank);
      due[PAYLOAD + bank] = past[1].running & (past[1].beat ? past[1].beat_bank == bank : past[1].payload_read & past[1].payload_bank == bank);
      allowed[RECORD + bank] = due[RECORD + bank];
      allowed[PAYLOAD + bank] = due[PAYLOAD + bank];
    end

    // stack macro: the stack's depth moved one edge before, by a spill or a pop that refills
    due[STACK] = past[1].spilled | past[1].popped;
    allowed[STACK] = due[STACK];

    // load group: the beat handshake at the ports; the reset opens it, and must where a register
    // is not at its reset value
    due[LOAD] = now.beat | (~core_rst_q & (loading | (write_index != '0) | (node_count != '0)));
    allowed[LOAD] = due[LOAD] | ~core_rst_q;

    // record register: the walker's issue two edges before, not displaced by a beat
    due[RECORD_REGISTER] = past[2].running & past[1].running & past[2].issue & ~past[2].beat;
    allowed[RECORD_REGISTER] = due[RECORD_REGISTER];

    // stack top: the walker's push or pop, the refill two edges after a pop that moved the depth,
    // and the walker's failure or the reset, which must open it while the stack is not empty
    due[STACK_TOP] = push | pop | (past[1].running & past[2].popped)
                   | ((failure | ~core_rst_q) & ((depth != '0) | top_valid));
    allowed[STACK_TOP] = due[STACK_TOP] | failure | ~core_rst_q;

    // snapshot: the bank's request through its synchronizer, not yet acknowledged by the core
    due[SNAPSHOT] = core_rst_q & request_sync & ~acknowledge;
    allowed[SNAPSHOT] = due[SNAPSHOT];

    // counters: the walker's event one edge before, or the flit on the stream port, and the reset
    // or the core's clear bit, which must open a counter that is not zero
    zero = ~core_rst_q | clear;
    due[PASSES] = counter_due((past[1].running & past[1].pass_end) | (pass_end & (pass_errors != '0)) | credit_overflow,
                              zero, (passes != '0) | (errors != '0));
    allowed[PASSES] = due[PASSES] | pass_end | zero;
    due[TESTED] = counter_due(past[1].running & past[1].issue, zero, nodes_tested != '0);
    allowed[TESTED] = due[TESTED] | zero;
    due[FLITS] = counter_due(stream_valid, zero, flits_sent != '0);
    allowed[FLITS] = due[FLITS] | zero;
    due[STALLS] = counter_due(past[1].running & past[1].stalled, zero, issue_stalls != '0);
    allowed[STALLS] = due[STALLS] | zero;

    // lane stages: the walker's issue three to five edges before, less its squashes
    for (int lane = 0; lane < LANES; lane++) begin
      due[DISTANCE + lane] = issued[3];
      due[SQUARE + lane] = issued[4];
      due[SUM + lane] = issued[5];
      allowed[DISTANCE + lane] = issued[3];
      allowed[SQUARE + lane] = issued[4];
      allowed[SUM + lane] = issued[5];
    end
    issued = {issue, issued[1:STAGES-1] & {(STAGES-1){~squash}}} & {STAGES{core_rst_q}};

    // state that the judgement compares with
    tail_before = tail;
    depth_before = depth;
    port_running = core_rst_n;
    queue_busy = path3_valid;
    for (int lane = 0; lane < LANES; lane++) begin
      write_before[lane] = write_pointer[lane];
      read_before[lane] = read_pointer[lane];
      queue_busy |= (write_pointer[lane] != read_pointer[lane]);
    end
    stream_busy = path3_valid | queue_valid;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_commit[entry] = commit & (tail[POINTER_BITS-1:0] == entry);
    end

    past[2] = past[1];
    past[1] = now;
  end

  // core judgement, values after the edge
  always @(negedge core_clk) begin
    logic advanced;

    // queue: a write or read pointer of pack advanced at the edge; in pack's reset the pointers
    // clear, and an access may come only while a flit is stored or arriving
    advanced = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      advanced |= (write_pointer[lane] != write_before[lane]) | (read_pointer[lane] != read_before[lane]);
    end
    due[QUEUE] = past[1].running & advanced;
    allowed[QUEUE] = due[QUEUE] | (~past[1].running & queue_busy);

    // result entries: the tail pointer advanced from the entry; in reset, the walker's commit
    for (int entry = 0; entry < ENTRIES; entry++) begin
      due[ENTRY + entry] = past[1].running & (tail != tail_before) & (tail_before[POINTER_BITS-1:0] == entry);
      allowed[ENTRY + entry] = due[ENTRY + entry] | (~past[1].running & entry_commit[entry]);
    end

    // stream output: the stream port's valid after the edge; in the port reset, a flit arriving
    // or read from the queue
    due[STREAM] = port_running & stream_valid;
    allowed[STREAM] = due[STREAM] | (~port_running & stream_busy);

    // depth moves that need the stack macro
    past[1].spilled = past[1].running & ~past[1].failure & (depth > depth_before);
    past[1].popped = past[1].running & ~past[1].failure & (depth < depth_before);

    if (core_armed) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (macro_pulses[macro] != pulses[macro]) miss(macro, "macro clock pin apart from its gate", core_edge);
      end
      for (int gate = 0; gate < GATES; gate++) begin
        if (gate != COPY) judge(gate, core_edge);
      end
    end else begin
      for (int gate = 0; gate < GATES; gate++) begin
        if (gate != COPY) begin
          pulses[gate] = 0;
          unknown_pulse[gate] = 1'b0;
        end
      end
    end

    for (int macro = 0; macro < MACROS; macro++) begin
      read_made[macro] = (macro_pulses[macro] == 1) && (enable_at_edge[macro] === 1'b1) && (write_at_edge[macro] === 1'b0);
      macro_pulses[macro] = 0;
    end
  end

  // bank copies: the core's acknowledge through its synchronizer while the bank requests; the
  // bank's reset and the core reset flag, which must open it while a copy is not zero
  always @(posedge fabric_clk) begin
    fabric_edge = $realtime;
    due[COPY] = (fabric_rst_q & ~core_in_reset & request & acknowledge_sync)
              | ((~fabric_rst_q | core_in_reset) & (copy != '0));
    allowed[COPY] = due[COPY] | ~fabric_rst_q | core_in_reset;
  end

  always @(negedge fabric_clk) begin
    if (fabric_armed) begin
      judge(COPY, fabric_edge);
    end else begin
      pulses[COPY] = 0;
      unknown_pulse[COPY] = 1'b0;
    end
  end

  final begin
    for (int gate = 0; gate < GATES; gate++)
      $display("GATE %s %m: %0d pulses, %0d held edges, %0d free edges checked, %0d failed",
               gate_name(gate), pulses_checked[gate], held_checked[gate], free_edges[gate], gate_failed[gate]);
    for (int check = 0; check < TAKES; check++)
      $display("READ %s %m: %0d reads checked, %0d failed", take_name(check), takes_checked[check], take_failed[check]);
  end

endmodule

bind let_builder let_gate_checks #(
  .LANES(LANES)
) u_gate_checks (
  .core_clk           (core_clk),
  .fabric_clk         (fabric_clk),
  .core_rst_n         (core_rst_n),
  .core_rst_q         (core_rst_q),
  .fabric_rst_q       (fabric_rst_q),
  .record_clk         ({u_store.g_bank[3].u_record.u_gate.gated_clk, u_store.g_bank[2].u_record.u_gate.gated_clk,
                        u_store.g_bank[1].u_record.u_gate.gated_clk, u_store.g_bank[0].u_record.u_gate.gated_clk}),
  .payload_clk        ({u_store.g_bank[3].u_payload.u_gate.gated_clk, u_store.g_bank[2].u_payload.u_gate.gated_clk,
                        u_store.g_bank[1].u_payload.u_gate.gated_clk, u_store.g_bank[0].u_payload.u_gate.gated_clk}),
  .queue_clk          (u_pack.u_queue.u_gate.gated_clk),
  .stack_clk          (u_walker.u_stack_control.u_stack.u_gate.gated_clk),
  .load_clk           (u_store.u_load_gate.gated_clk),
  .record_register_clk(u_store.u_record_gate.gated_clk),
  .entry_clk          ({u_pack.g_entry[15].u_gate.gated_clk, u_pack.g_entry[14].u_gate.gated_clk,
                        u_pack.g_entry[13].u_gate.gated_clk, u_pack.g_entry[12].u_gate.gated_clk,
                        u_pack.g_entry[11].u_gate.gated_clk, u_pack.g_entry[10].u_gate.gated_clk,
                        u_pack.g_entry[9].u_gate.gated_clk, u_pack.g_entry[8].u_gate.gated_clk,
                        u_pack.g_entry[7].u_gate.gated_clk, u_pack.g_entry[6].u_gate.gated_clk,
                        u_pack.g_entry[5].u_gate.gated_clk, u_pack.g_entry[4].u_gate.gated_clk,
                        u_pack.g_entry[3].u_gate.gated_clk, u_pack.g_entry[2].u_gate.gated_clk,
                        u_pack.g_entry[1].u_gate.gated_clk, u_pack.g_entry[0].u_gate.gated_clk}),
  .stream_clk         (u_pack.u_stream_gate.gated_clk),
  .stack_top_clk      (u_walker.u_stack_control.u_gate.gated_clk),
  .snapshot_clk       (u_status.u_snapshot_gate.gated_clk),
  .passes_clk         (u_status.u_passes_gate.gated_clk),
  .tested_clk         (u_status.u_tested_gate.gated_clk),
  .flits_clk          (u_status.u_flits_gate.gated_clk),
  .stalls_clk         (u_status.u_stalls_gate.gated_clk),
  .copy_clk           (u_regs.u_copy_gate.gated_clk),
  .distance_clk       ({g_lane[5].u_lane.u_distance_gate.gated_clk, g_lane[4].u_lane.u_distance_gate.gated_clk,
                        g_lane[3].u_lane.u_distance_gate.gated_clk, g_lane[2].u_lane.u_distance_gate.gated_clk,
                        g_lane[1].u_lane.u_distance_gate.gated_clk, g_lane[0].u_lane.u_distance_gate.gated_clk}),
  .square_clk         ({g_lane[5].u_lane.u_square_gate.gated_clk, g_lane[4].u_lane.u_square_gate.gated_clk,
                        g_lane[3].u_lane.u_square_gate.gated_clk, g_lane[2].u_lane.u_square_gate.gated_clk,
                        g_lane[1].u_lane.u_square_gate.gated_clk, g_lane[0].u_lane.u_square_gate.gated_clk}),
  .sum_clk            ({g_lane[5].u_lane.u_sum_gate.gated_clk, g_lane[4].u_lane.u_sum_gate.gated_clk,
                        g_lane[3].u_lane.u_sum_gate.gated_clk, g_lane[2].u_lane.u_sum_gate.gated_clk,
                        g_lane[1].u_lane.u_sum_gate.gated_clk, g_lane[0].u_lane.u_sum_gate.gated_clk}),
  .macro_clk          ({u_walker.u_stack_control.u_stack.u_macro.clk, u_pack.u_queue.u_macro.clk,
                        u_store.g_bank[3].u_payload.u_macro.clk, u_store.g_bank[2].u_payload.u_macro.clk,
                        u_store.g_bank[1].u_payload.u_macro.clk, u_store.g_bank[0].u_payload.u_macro.clk,
                        u_store.g_bank[3].u_record.u_macro.clk, u_store.g_bank[2].u_record.u_macro.clk,
                        u_store.g_bank[1].u_record.u_macro.clk, u_store.g_bank[0].u_record.u_macro.clk}),
  .macro_enable       ({u_walker.u_stack_control.u_stack.u_macro.ce_in, u_pack.u_queue.u_macro.ce_in,
                        u_store.g_bank[3].u_payload.u_macro.ce_in, u_store.g_bank[2].u_payload.u_macro.ce_in,
                        u_store.g_bank[1].u_payload.u_macro.ce_in, u_store.g_bank[0].u_payload.u_macro.ce_in,
                        u_store.g_bank[3].u_record.u_macro.ce_in, u_store.g_bank[2].u_record.u_macro.ce_in,
                        u_store.g_bank[1].u_record.u_macro.ce_in, u_store.g_bank[0].u_record.u_macro.ce_in}),
  .macro_write        ({u_walker.u_stack_control.u_stack.u_macro.we_in, u_pack.u_queue.u_macro.we_in,
                        u_store.g_bank[3].u_payload.u_macro.we_in, u_store.g_bank[2].u_payload.u_macro.we_in,
                        u_store.g_bank[1].u_payload.u_macro.we_in, u_store.g_bank[0].u_payload.u_macro.we_in,
                        u_store.g_bank[3].u_record.u_macro.we_in, u_store.g_bank[2].u_record.u_macro.we_in,
                        u_store.g_bank[1].u_record.u_macro.we_in, u_store.g_bank[0].u_record.u_macro.we_in}),
  .load_valid         (load_valid),
  .load_ready         (load_ready),
  .write_index        (u_store.write_index),
  .loading            (loading),
  .node_count         (node_count),
  .record_read_valid  (u_store.record_read_valid),
  .record_bank        (u_store.record_bank),
  .payload_valid      (payload_valid),
  .payload_bank       (u_store.payload_bank),
  .issue              (issue),
  .issue_addr         (issue_addr),
  .squash             (u_walker.squash),
  .push               (u_walker.push),
  .pop                (u_walker.pop),
  .failure            (u_walker.failure),
  .stalled            (stalled),
  .commit             (commit),
  .pass_end           (pass_end),
  .pass_errors        (pass_errors),
  .depth              (u_walker.u_stack_control.depth),
  .top_valid          (u_walker.u_stack_control.top_valid),
  .refill_valid       (u_walker.u_stack_control.refill_valid),
  .payload_read       (payload_read),
  .payload_addr       (payload_addr),
  .tail               (u_pack.tail),
  .write_pointer      (u_pack.write_pointer),
  .read_pointer       (u_pack.read_pointer),
  .path3_valid        (u_pack.path3_valid),
  .queue_valid        (u_pack.queue_valid),
  .credit_overflow    (credit_overflow),
  .stream_valid       (stream_valid),
  .request_sync       (request_sync),
  .acknowledge        (acknowledge),
  .clear              (u_status.clear),
  .errors             (u_status.errors),
  .passes             (u_status.passes),
  .nodes_tested       (u_status.nodes_tested),
  .flits_sent         (u_status.flits_sent),
  .issue_stalls       (u_status.issue_stalls),
  .request            (request),
  .acknowledge_sync   (acknowledge_sync),
  .core_in_reset      (~core_reset_seen),
  .copy               (u_regs.copy)
);
