`timescale 1ns/1ps

module let_builder_tb;

  localparam int LANES = 6;
  localparam int QUEUE_DEPTH = 8;
  localparam int CREDIT_MAX = 16;
  localparam int WORDS = 8192;
  localparam int PLACES = 4096;
  localparam int LOG_PLACES = 1024;
  localparam int NO_STEP = 'hFFFF;
  localparam int KIND_LOAD = 1;
  localparam int KIND_PASS = 2;
  localparam int ERROR_LIMIT = 12;
  localparam int HISTORY = 64;
  localparam int STATUS_AGE = 40;
  localparam real PASS_DATA_NS = 0.590;
  localparam real PASS_HOLD_NS = 0.050;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERRORS = 12'h00C;
  localparam logic [11:0] REG_PASSES = 12'h010;
  localparam logic [11:0] REG_NODES_TESTED = 12'h014;
  localparam logic [11:0] REG_FLITS_SENT = 12'h018;
  localparam logic [11:0] REG_ISSUE_STALLS = 12'h01C;
  localparam logic [31:0] ID_VALUE = {24'h4C4554, 8'(LANES)};

  // clocks

  real core_period = 1.176;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.176;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // the fabric clock starts off phase, so its edges walk across the core cycle
  initial begin
    #0.371;
    forever #1.0 fabric_clk = ~fabric_clk;
  end

  // design

  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic [511:0] result_in_data = '0;
  logic result_in_valid = 1'b0;
  wire [511:0] result_out_data;
  wire result_out_valid;
  wire stream_valid;
  wire [2:0] stream_lane;
  wire [255:0] stream_data;
  logic [LANES-1:0] stream_credit = '0;
  logic load_valid = 1'b0;
  wire load_ready;
  logic load_last = 1'b0;
  logic [255:0] load_data = '0;
  logic pass_valid = 1'b0;
  wire pass_ready;
  logic [159:0] pass_data = '0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // one slave on the bus, and a stand-in for another slave's wait states
  logic other_slave_waits = 1'b0;
  assign ahb_hready = ahb_hreadyout & ~other_slave_waits;

  let_builder dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .result_in_data(result_in_data),
    .result_in_valid(result_in_valid),
    .result_out_data(result_out_data),
    .result_out_valid(result_out_valid),
    .stream_valid(stream_valid),
    .stream_lane(stream_lane),
    .stream_data(stream_data),
    .stream_credit(stream_credit),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_last(load_last),
    .load_data(load_data),
    .pass_valid(pass_valid),
    .pass_ready(pass_ready),
    .pass_data(pass_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state

  string test_name = "workload";
  int errors = 0;
  int core_cycle = 0;
  int fabric_cycle = 0;

  logic [255:0] suite_mem [WORDS];
  int step_count = 0;
  int current_tree = NO_STEP;

  int core_reset_delay = 0;
  int core_reset_left = 24;
  int fabric_reset_delay = 0;
  int fabric_reset_left = 12;
  bit core_seen_reset = 1'b0;
  bit core_reset_sampled = 1'b0;
  int core_since_release = 0;
  bit fabric_seen_reset = 1'b0;
  bit fabric_reset_sampled = 1'b0;

  int outstanding [LANES];
  bit ni_hold [LANES];
  int ni_cap [LANES];
  int ni_rate [LANES];
  int ni_budget [LANES];
  int ni_delay [LANES];
  int ni_wait [LANES];
  int ni_reset_budget [LANES];
  int extra_credit [LANES];

  int result_rate = 0;
  int result_burst = 0;
  logic shadow_valid1 = 1'b0;
  logic shadow_valid2 = 1'b0;
  logic [511:0] shadow_data1 = '0;
  logic [511:0] shadow_data2 = '0;

  int expect_word [LANES][PLACES];
  int expect_step [LANES][PLACES];
  int expect_head [LANES];
  int expect_tail [LANES];
  int lane_flits [LANES];
  int flits_seen = 0;
  int passes_started = 0;
  int flags_seen = 0;
  int tested_total = 0;
  int issued_total = 0;
  int descents_total = 0;
  int exact_work = 0;
  bit overflow_expected = 1'b0;
  int counter_base_passes = 0;
  int counter_base_flits = 0;

  int pass_close_cycle = 0;
  int load_beats_taken = 0;
  int load_offer_cycle = 0;
  int load_first_cycle = 0;
  int last_flit_cycle = 0;
  real last_flit_ns = 0.0;
  bit mark_armed = 1'b0;
  int mark_cycle = 0;
  bit log_flits = 1'b0;
  int log_count = 0;
  int log_cycle [LOG_PLACES];
  int log_kind [LOG_PLACES];
  bit flits_forbidden = 1'b0;
  bit stream_held = 1'b0;
  logic [2:0] held_lane = '0;
  logic [255:0] held_data = '0;
  bit watch_load_ready = 1'b0;
  int flit_history [HISTORY];
  bit core_in_reset = 1'b0;
  int core_resets_seen = 0;
  int core_reset_first = 0;
  int core_reset_last = 0;
  int fabric_reset_edges = 0;
  int fabric_out_edges = 0;
  int fabric_out_cycle = 0;
  bit reader_on = 1'b0;
  bit reader_busy = 1'b0;
  int reads_strict = 0;
  int reads_aged = 0;
  int reads_loose = 0;
  bit disturb_on = 1'b0;
  int load_job = -1;
  int load_job_gap = 0;
  int load_job_first = 0;
  bit load_job_busy = 1'b0;

  // reporting

  function automatic void fail(input string text);
    $display("ERROR %s", text);
    $display("BENCH FAIL %s: %s", test_name, text);
    $finish;
  endfunction

  function automatic void error(input string text);
    errors++;
    $display("ERROR core cycle %0d (%0t): %s", core_cycle, $realtime, text);
    if (errors >= ERROR_LIMIT) fail($sformatf("%0d errors", errors));
  endfunction

  function automatic string describe(input logic [255:0] flit);
    case (flit[1:0])
      2'd1: return $sformatf("node tag %02x address %0d", flit[9:2], flit[19:10]);
      2'd2: return $sformatf("bucket tag %02x address %0d bucket %04x", flit[9:2], flit[19:10], flit[45:32]);
      2'd3: return $sformatf("end tag %02x flags %02x", flit[9:2], flit[36:32]);
      default: return $sformatf("kind %0d", flit[1:0]);
    endcase
  endfunction

  // suite steps

  function automatic logic [255:0] step_word(input int step);
    return suite_mem[1 + step];
  endfunction

  function automatic int step_kind(input int step);
    return int'(step_word(step)[7:0]);
  endfunction

  function automatic int step_first(input int step);
    return int'(step_word(step)[31:16]);
  endfunction

  function automatic int step_beats(input int step);
    return int'(step_word(step)[47:32]);
  endfunction

  function automatic int step_tree(input int step);
    return int'(step_word(step)[79:64]);
  endfunction

  function automatic int step_flags(input int step);
    return int'(step_word(step)[87:80]);
  endfunction

  function automatic logic [255:0] step_lanes(input int step);
    return suite_mem[int'(step_word(step)[111:96])];
  endfunction

  function automatic int step_lane_first(input int step, input int lane);
    return int'(step_lanes(step)[32 * lane +: 16]);
  endfunction

  function automatic int step_lane_count(input int step, input int lane);
    return int'(step_lanes(step)[16 + 32 * lane +: 16]);
  endfunction

  function automatic int step_issued(input int step);
    return int'(step_word(step)[223:208]);
  endfunction

  function automatic int step_descents(input int step);
    return int'(step_word(step)[239:224]);
  endfunction

  function automatic int step_tested(input int step);
    return int'(step_word(step)[255:240]);
  endfunction

  function automatic int step_nodes(input int step);
    return int'(step_word(step)[79:64]);
  endfunction

  function automatic void read_suite(input string name);
    string path;
    path = {"tests/cases/", name, ".hex"};
    for (int word = 0; word < WORDS; word++) suite_mem[word] = '0;
    $readmemh(path, suite_mem);
    step_count = int'(suite_mem[0][31:0]);
    if (step_count == 0 || suite_mem[0][63:32] == 0 || suite_mem[0][63:32] > WORDS) fail({"cannot read ", path});
    for (int step = 0; step < step_count; step++)
      if (step_kind(step) != KIND_LOAD && step_kind(step) != KIND_PASS) fail($sformatf("%s: step %0d has kind %0d", path, step, step_kind(step)));
  endfunction

  // expected streams

  function automatic void expect_pass(input int step);
    if (step_kind(step) != KIND_PASS) fail($sformatf("step %0d is not a pass", step));
    if (step_tree(step) != current_tree) fail($sformatf("pass step %0d walks step %0d, but step %0d is loaded", step, step_tree(step), current_tree));
    for (int lane = 0; lane < LANES; lane++) begin
      for (int flit = 0; flit < step_lane_count(step, lane); flit++) begin
        if (expect_tail[lane] - expect_head[lane] >= PLACES) fail("expected stream overflows the bench's queue");
        expect_word[lane][expect_tail[lane] % PLACES] = step_lane_first(step, lane) + flit;
        expect_step[lane][expect_tail[lane] % PLACES] = step;
        expect_tail[lane]++;
      end
    end
    passes_started++;
    flags_seen |= step_flags(step);
    tested_total += step_tested(step);
    issued_total += step_issued(step);
    descents_total += step_descents(step);
  endfunction

  function automatic int remaining(input int lane);
    return expect_tail[lane] - expect_head[lane];
  endfunction

  function automatic bit streams_done();
    for (int lane = 0; lane < LANES; lane++)
      if (remaining(lane) != 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void report_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      if (remaining(lane) == 0)
        $display("  lane %0d: complete, %0d credits held", lane, outstanding[lane]);
      else
        $display("  lane %0d: %0d flits missing, next %s of step %0d, %0d credits held", lane, remaining(lane),
                 describe(suite_mem[expect_word[lane][expect_head[lane] % PLACES]]), expect_step[lane][expect_head[lane] % PLACES],
                 outstanding[lane]);
    end
  endfunction

  // Inputs change and outputs are checked at the falling edge. Verilator can show a process woken by
  // the rising edge the design's registers already updated, so rising-edge blocks read only bench signals.

  // core clock: bookkeeping at the rising edge

  always @(posedge core_clk) begin
    core_cycle++;
    core_reset_sampled = !core_rst_n;
    if (!core_rst_n && !core_in_reset) begin
      core_in_reset = 1'b1;
      core_resets_seen++;
      core_reset_first = fabric_cycle;
    end else if (core_rst_n && core_in_reset) begin
      core_in_reset = 1'b0;
      core_reset_last = fabric_cycle;
    end
    shadow_valid2 = core_rst_n ? shadow_valid1 : 1'b0;
    shadow_data2 = shadow_data1;
    shadow_valid1 = core_rst_n ? result_in_valid : 1'b0;
    shadow_data1 = result_in_data;
    if (!core_rst_n) begin
      core_seen_reset = 1'b1;
      core_since_release = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        outstanding[lane] = 0;
        ni_budget[lane] = ni_reset_budget[lane];
        ni_wait[lane] = 0;
        expect_head[lane] = expect_tail[lane];
        lane_flits[lane] = 0;
      end
      flits_seen = 0;
      passes_started = 0;
      flags_seen = 0;
      tested_total = 0;
      issued_total = 0;
      descents_total = 0;
      overflow_expected = 1'b0;
      counter_base_passes = 0;
      counter_base_flits = 0;
      current_tree = NO_STEP;
    end else begin
      if (core_since_release < 1000000) core_since_release++;
      for (int lane = 0; lane < LANES; lane++)
        if (stream_credit[lane]) outstanding[lane]++;
    end
    flit_history[core_cycle % HISTORY] = flits_seen;
  end

  // core clock: checks and drives at the falling edge

  // the output register may still load in the first cycles of a core reset, so the hold is checked outside it
  function automatic void check_stream_hold();
    if (!core_reset_sampled && stream_held && stream_valid === 1'b0 && (stream_lane !== held_lane || stream_data !== held_data))
      error($sformatf("stream_lane or stream_data changed while stream_valid is low: lane %0d to %0d, data %s to %s", held_lane,
                      stream_lane, describe(held_data), describe(stream_data)));
    held_lane = stream_lane;
    held_data = stream_data;
    stream_held = 1'b1;
  endfunction

  function automatic void check_stream();
    int lane;
    int place;
    logic [255:0] wanted;
    check_stream_hold();
    if (core_reset_sampled) begin
      if (stream_valid !== 1'b0) error("stream_valid is not low in a core reset");
      return;
    end
    if (stream_valid === 1'b0) return;
    if (stream_valid !== 1'b1) begin
      error("stream_valid is unknown");
      return;
    end
    if ($isunknown(stream_lane) || stream_lane >= LANES) begin
      error($sformatf("flit on lane %0d", stream_lane));
      return;
    end
    lane = int'(stream_lane);
    flits_seen++;
    lane_flits[lane]++;
    last_flit_cycle = core_cycle;
    last_flit_ns = $realtime;
    if (mark_armed) begin
      mark_cycle = core_cycle;
      mark_armed = 1'b0;
    end
    if (log_flits && log_count < LOG_PLACES) begin
      log_cycle[log_count] = core_cycle;
      log_kind[log_count] = int'(stream_data[1:0]);
      log_count++;
    end
    if (flits_forbidden) error($sformatf("lane %0d: flit %s while no pass may run", lane, describe(stream_data)));
    if (outstanding[lane] <= 0) error($sformatf("lane %0d: flit %s sent without a credit", lane, describe(stream_data)));
    else outstanding[lane]--;
    if (remaining(lane) == 0) begin
      error($sformatf("lane %0d: unexpected flit %s (%h)", lane, describe(stream_data), stream_data));
      return;
    end
    place = expect_head[lane] % PLACES;
    wanted = suite_mem[expect_word[lane][place]];
    if (stream_data !== wanted) begin
      error($sformatf("lane %0d, step %0d, flit %0d: expected %s, got %s", lane, expect_step[lane][place],
                      expect_word[lane][place] - step_lane_first(expect_step[lane][place], lane), describe(wanted), describe(stream_data)));
      $display("  expected %h", wanted);
      $display("  got      %h", stream_data);
    end
    expect_head[lane]++;
  endfunction

  function automatic void check_ports();
    if (core_since_release < 2) begin
      if (load_ready !== 1'b0) error("load_ready is high before the core is out of reset");
      if (pass_ready !== 1'b0) error("pass_ready is high before the core is out of reset");
    end else begin
      if ($isunknown(load_ready) || $isunknown(pass_ready)) error("a ready output is unknown");
    end
    if (watch_load_ready && load_ready === 1'b1)
      for (int lane = 0; lane < LANES; lane++)
        if (remaining(lane) > QUEUE_DEPTH)
          error($sformatf("load_ready is high while lane %0d still has %0d flits to send, so payloads are unread", lane, remaining(lane)));
    if (result_out_valid !== shadow_valid2)
      error($sformatf("result_out_valid is %b, expected %b", result_out_valid, shadow_valid2));
    else if (shadow_valid2 && result_out_data !== shadow_data2)
      error("result_out_data differs from the beat two cycles earlier");
  endfunction

  function automatic void drive_credits();
    logic [LANES-1:0] pulses;
    pulses = '0;
    if (core_rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (extra_credit[lane] > 0) begin
          pulses[lane] = 1'b1;
          extra_credit[lane]--;
        end else if (ni_wait[lane] > 0) begin
          ni_wait[lane]--;
        end else if (!ni_hold[lane] && ni_budget[lane] != 0 && outstanding[lane] < ni_cap[lane]
                     && $urandom_range(99, 0) < ni_rate[lane]) begin
          pulses[lane] = 1'b1;
          if (ni_budget[lane] > 0) ni_budget[lane]--;
          ni_wait[lane] = ni_delay[lane];
        end
      end
    end
    stream_credit = pulses;
  endfunction

  function automatic logic [159:0] pass_garbage();
    return {$urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void drive_result_bus();
    for (int word = 0; word < 16; word++) result_in_data[32 * word +: 32] = $urandom;
    if (result_burst > 0) begin
      result_in_valid = 1'b1;
      result_burst--;
    end else begin
      result_in_valid = $urandom_range(99, 0) < result_rate;
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_reset_delay > 0) begin
      core_reset_delay--;
    end else if (core_reset_left > 0) begin
      core_rst_n = 1'b0;
      core_reset_left--;
    end else begin
      core_rst_n = 1'b1;
    end
    if (core_seen_reset) begin
      check_stream();
      check_ports();
    end
    drive_credits();
    drive_result_bus();
    if (pass_valid !== 1'b1) pass_data = pass_garbage();
  end

  // fabric clock

  always @(posedge fabric_clk) begin
    fabric_cycle++;
    fabric_reset_sampled = !fabric_rst_n;
    if (!fabric_rst_n) begin
      fabric_seen_reset = 1'b1;
      fabric_reset_edges++;
      fabric_out_edges = 0;
    end else if (fabric_out_edges < 3) begin
      fabric_out_edges++;
      if (fabric_out_edges == 3) fabric_out_cycle = core_cycle;
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_reset_delay > 0) begin
      fabric_reset_delay--;
    end else if (fabric_reset_left > 0) begin
      fabric_rst_n = 1'b0;
      fabric_reset_left--;
    end else begin
      fabric_rst_n = 1'b1;
    end
    if (fabric_seen_reset) begin
      if (ahb_hresp !== 1'b0) error("ahb_hresp is not OKAY");
      if (fabric_reset_sampled && ahb_hreadyout !== 1'b1) error("ahb_hreadyout is not high in a fabric reset");
    end
  end

  // waiting

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(negedge fabric_clk);
  endtask

  task automatic wait_streams(input int limit, input string what);
    int start;
    start = core_cycle;
    while (!streams_done()) begin
      @(negedge core_clk);
      if (core_cycle - start > limit) begin
        report_lanes();
        fail($sformatf("%s: streams incomplete after %0d core cycles", what, limit));
      end
    end
  endtask

  task automatic wait_lane_flits(input int lane, input int count, input int limit, input string what);
    int start;
    start = core_cycle;
    while (lane_flits[lane] < count) begin
      @(negedge core_clk);
      if (core_cycle - start > limit) begin
        report_lanes();
        fail($sformatf("%s: lane %0d sent %0d of %0d flits in %0d core cycles", what, lane, lane_flits[lane], count, limit));
      end
    end
  endtask

  // resets: asserted for length rising edges, after delay falling edges

  task automatic core_reset_start(input int length, input int delay = 0);
    @(posedge core_clk);
    core_reset_delay = delay;
    core_reset_left = length;
  endtask

  task automatic core_reset_wait();
    @(negedge core_clk);
    while (core_reset_delay > 0 || core_reset_left > 0 || !core_rst_n) @(negedge core_clk);
  endtask

  task automatic core_reset(input int length, input int delay = 0);
    core_reset_start(length, delay);
    core_reset_wait();
  endtask

  task automatic fabric_reset_start(input int length, input int delay = 0);
    @(posedge fabric_clk);
    fabric_reset_delay = delay;
    fabric_reset_left = length;
  endtask

  task automatic fabric_reset_wait();
    @(negedge fabric_clk);
    while (fabric_reset_delay > 0 || fabric_reset_left > 0 || !fabric_rst_n) @(negedge fabric_clk);
  endtask

  task automatic fabric_reset(input int length, input int delay = 0);
    fabric_reset_start(length, delay);
    fabric_reset_wait();
  endtask

  // network interface settings

  task automatic ni_settings(input int cap, input int rate, input int delay, input int budget = -1);
    for (int lane = 0; lane < LANES; lane++) begin
      ni_cap[lane] = cap;
      ni_rate[lane] = rate;
      ni_delay[lane] = delay;
      ni_budget[lane] = budget;
      ni_hold[lane] = 1'b0;
    end
  endtask

  task automatic ni_random();
    for (int lane = 0; lane < LANES; lane++) begin
      ni_cap[lane] = CREDIT_MAX;
      ni_rate[lane] = $urandom_range(100, 25);
      ni_delay[lane] = $urandom_range(2, 0);
      ni_budget[lane] = -1;
      ni_hold[lane] = 1'b0;
    end
  endtask

  task automatic ni_hold_all(input bit hold);
    for (int lane = 0; lane < LANES; lane++) ni_hold[lane] = hold;
  endtask

  task automatic settle_credits();
    int guard;
    guard = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      while (outstanding[lane] < ni_cap[lane]) begin
        @(negedge core_clk);
        if (++guard > 2000) fail($sformatf("lane %0d holds %0d credits, not %0d", lane, outstanding[lane], ni_cap[lane]));
      end
    end
  endtask

  // workload: a lane's peer stops returning credits now and then
  initial begin : disturber
    int lane;
    forever begin
      @(negedge core_clk);
      if (disturb_on) begin
        core_cycles($urandom_range(400, 80));
        lane = $urandom_range(LANES - 1, 0);
        ni_hold[lane] = 1'b1;
        core_cycles($urandom_range(150, 10));
        ni_hold[lane] = 1'b0;
        ni_rate[lane] = $urandom_range(100, 25);
        result_rate = $urandom_range(90, 10);
      end
    end
  end

  // tree-build block and sequencer

  task automatic load_tree(input int step, input int gap_percent = 0, input int limit = 20000, input int start = 0);
    int first;
    int beats;
    int guard;
    bit flagged;
    if (step_kind(step) != KIND_LOAD) fail($sformatf("step %0d is not a load", step));
    first = step_first(step);
    beats = step_beats(step);
    flagged = step_word(step)[48];
    @(negedge core_clk);
    for (int beat = start; beat < beats; beat++) begin
      while (gap_percent > 0 && $urandom_range(99, 0) < gap_percent) begin
        load_valid = 1'b0;
        @(negedge core_clk);
      end
      load_valid = 1'b1;
      load_data = suite_mem[first + beat];
      load_last = flagged && beat == beats - 1;
      if (beat == 0) load_offer_cycle = core_cycle + 1;
      guard = 0;
      while (load_ready !== 1'b1) begin
        @(negedge core_clk);
        if (++guard > limit) fail($sformatf("load step %0d: beat %0d not taken in %0d core cycles", step, beat, limit));
      end
      if (beat == 0) load_first_cycle = core_cycle + 1;
      load_beats_taken++;
      @(negedge core_clk);
    end
    load_valid = 1'b0;
    load_last = 1'b0;
    current_tree = step;
  endtask

  initial begin : loader
    int step;
    forever begin
      @(negedge core_clk);
      if (load_job >= 0) begin
        step = load_job;
        load_job = -1;
        load_tree(step, load_job_gap, 20000, load_job_first);
        load_job_busy = 1'b0;
      end
    end
  end

  task automatic start_load(input int step, input int gap_percent = 0, input int start = 0);
    @(posedge core_clk);
    load_job_gap = gap_percent;
    load_job_first = start;
    load_job_busy = 1'b1;
    load_job = step;
  endtask

  task automatic wait_load(input int limit, input string what);
    int start;
    start = core_cycle;
    while (load_job_busy) begin
      @(negedge core_clk);
      if (core_cycle - start > limit) fail($sformatf("%s: load not done in %0d core cycles", what, limit));
    end
  endtask

  // Pass data is garbage from just after the edge that takes a beat until the end of its 590 ps input
  // budget, which lies after the falling edge, so a register that samples it on any other edge fails.
  task automatic offer_pass_beat(input logic [159:0] beat);
    real skew;
    pass_data = pass_garbage();
    skew = PASS_DATA_NS - core_period / 2.0;
    #(skew > 0.002 ? skew : 0.002);
    pass_data = beat;
  endtask

  task automatic pass_beat_taken();
    @(posedge core_clk);
    #(PASS_HOLD_NS);
    pass_data = pass_garbage();
    @(negedge core_clk);
  endtask

  task automatic send_pass(input int step, input bit expecting = 1'b1, input int limit = 20000);
    int first;
    int beats;
    int guard;
    if (step_kind(step) != KIND_PASS) fail($sformatf("step %0d is not a pass", step));
    first = step_first(step);
    beats = step_beats(step);
    @(negedge core_clk);
    for (int beat = 0; beat < beats; beat++) begin
      pass_valid = 1'b1;
      offer_pass_beat(suite_mem[first + beat][159:0]);
      guard = 0;
      while (pass_ready !== 1'b1) begin
        @(negedge core_clk);
        if (++guard > limit) fail($sformatf("pass step %0d: beat %0d not taken in %0d core cycles", step, beat, limit));
      end
      if (beat == beats - 1) begin
        pass_close_cycle = core_cycle + 1;
        if (expecting) expect_pass(step);
      end
      pass_beat_taken();
    end
    pass_valid = 1'b0;
  endtask

  // AHB-Lite master

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] value, output logic [31:0] data,
                            input logic [2:0] size = 3'd2, input bit aligned = 1'b0);
    int guard;
    if (!aligned) @(negedge fabric_clk);
    guard = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fabric_clk);
      if (++guard > 200) fail("AHB bus not ready for an address phase");
    end
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = 12'($urandom);
    ahb_hsize = 3'd2;
    ahb_hwdata = value;
    guard = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fabric_clk);
      if (++guard > 200) fail($sformatf("AHB %s at %03x not completed", write ? "write" : "read", address));
    end
    data = ahb_hrdata;
  endtask

  // address phases that the slave must not take
  task automatic ahb_ignored(input logic select, input logic [1:0] transfer, input bit waits, input logic [11:0] address, input logic [31:0] value);
    @(negedge fabric_clk);
    while (ahb_hreadyout !== 1'b1) @(negedge fabric_clk);
    other_slave_waits = waits;
    ahb_hsel = select;
    ahb_haddr = address;
    ahb_htrans = transfer;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    repeat (2) @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = value;
    other_slave_waits = 1'b0;
    repeat (2) @(negedge fabric_clk);
  endtask

  // a write whose data phase overlaps the address phase of a read of the same register
  task automatic ahb_write_then_read(input logic [11:0] address, input logic [31:0] value, output logic [31:0] data);
    int guard;
    @(negedge fabric_clk);
    while (ahb_hreadyout !== 1'b1) @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(negedge fabric_clk);
    ahb_hwdata = value;
    ahb_htrans = 2'b11;
    ahb_hwrite = 1'b0;
    guard = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fabric_clk);
      if (++guard > 200) fail("pipelined AHB write not completed");
    end
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    guard = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fabric_clk);
      if (++guard > 200) fail("pipelined AHB read not completed");
    end
    data = ahb_hrdata;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    ahb_access(1'b0, address, 32'h0, data);
    if ($isunknown(data)) error($sformatf("register %03x reads %h", address, data));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    ahb_access(1'b1, address, value, ignored);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] wanted, input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (wanted & mask)) error($sformatf("%s: register %03x reads %h, expected %h under mask %h", what, address, data, wanted, mask));
  endtask

  task automatic expect_status(input bit busy, input bit loaded, input int nodes, input string what);
    logic [31:0] wanted;
    core_cycles(64);
    wanted = {5'd0, 11'(nodes), 12'd0, 1'b0, 1'b0, loaded, busy};
    reg_expect(REG_STATUS, wanted, loaded ? 32'h07FF_000F : 32'h0000_000F, what);
  endtask

  // counters after the status handshake has caught up with an idle core
  task automatic expect_counters(input string what, input int errors_wanted = -1);
    logic [31:0] flags;
    core_cycles(64);
    reg_expect(REG_PASSES, 32'(passes_started - counter_base_passes), '1, {what, ", PASSES"});
    reg_expect(REG_FLITS_SENT, 32'(flits_seen - counter_base_flits), '1, {what, ", FLITS_SENT"});
    flags = errors_wanted >= 0 ? 32'(errors_wanted) : {26'd0, overflow_expected, 5'(flags_seen)};
    reg_expect(REG_ERRORS, flags, 32'h3F, {what, ", ERRORS"});
  endtask

  // walk work of one pass, read from an idle core

  task automatic read_work(output logic [31:0] nodes, output logic [31:0] stalls);
    core_cycles(64);
    reg_read(REG_NODES_TESTED, nodes);
    reg_read(REG_ISSUE_STALLS, stalls);
  endtask

  // A pass with no issue stall tests exactly the addresses of the model, squashed ones included.
  // Stalls leave fewer siblings in flight behind a descent point, so the count can only fall.
  task automatic expect_work(input int step, input logic [31:0] nodes_before, input logic [31:0] stalls_before, input string what);
    logic [31:0] nodes;
    logic [31:0] stalls;
    int tested;
    read_work(nodes, stalls);
    tested = int'(nodes - nodes_before);
    if (stalls == stalls_before) begin
      exact_work++;
      if (tested != step_issued(step))
        error($sformatf("%s: NODES_TESTED grew by %0d in a pass with no issue stall, the model issues %0d", what, tested, step_issued(step)));
    end else if (tested < step_tested(step) || tested > step_issued(step)) begin
      error($sformatf("%s: NODES_TESTED grew by %0d with %0d issue stalls, the model handles %0d results and issues %0d", what, tested,
                      stalls - stalls_before, step_tested(step), step_issued(step)));
    end
  endtask

  // runs

  task automatic run_workload();
    int start_cycle;
    int cycles;
    real start_ns;
    logic [31:0] nodes;
    logic [31:0] flits;
    int tree_nodes;
    ni_random();
    result_rate = 50;
    start_cycle = core_cycle;
    start_ns = $realtime;
    tree_nodes = 0;
    disturb_on = 1'b1;
    for (int step = 0; step < step_count; step++) begin
      if (step_kind(step) == KIND_LOAD) begin
        wait_streams(20000, $sformatf("passes before load step %0d", step));
        load_tree(step, 8);
        tree_nodes = step_nodes(step);
      end else begin
        send_pass(step);
      end
    end
    wait_streams(20000, "workload");
    disturb_on = 1'b0;
    cycles = last_flit_cycle - start_cycle;
    expect_counters("after the workload", 0);
    expect_status(1'b0, 1'b1, tree_nodes, "after the workload");
    reg_read(REG_NODES_TESTED, nodes);
    reg_read(REG_FLITS_SENT, flits);
    if (nodes < tested_total || nodes > issued_total)
      error($sformatf("NODES_TESTED is %0d, the walk handles %0d node results and issues %0d addresses without stalls",
                      nodes, tested_total, issued_total));
    $display("workload: %0d passes, %0d core cycles, %0.3f nodes tested and %0.3f flits sent per cycle",
             passes_started, cycles, real'(nodes) / real'(cycles), real'(flits) / real'(cycles));
    $display("FIGURE workload_cycles %0d", cycles);
    $display("FIGURE workload_nodes_tested %0d", nodes);
    $display("FIGURE workload_flits_sent %0d", flits);
    $display("FIGURE workload_start_ns %0d", int'(start_ns));
    $display("FIGURE workload_end_ns %0d", int'(last_flit_ns + 1.0));
  endtask

  task automatic run_opening();
    int tree_nodes;
    ni_random();
    result_rate = 40;
    tree_nodes = 0;
    for (int step = 0; step < step_count; step++) begin
      if (step_kind(step) == KIND_LOAD) begin
        wait_streams(40000, $sformatf("passes before load step %0d", step));
        load_tree(step, 5);
        tree_nodes = step_nodes(step);
      end else begin
        send_pass(step);
      end
    end
    wait_streams(40000, "threshold ladders");
    expect_counters("after the threshold ladders", 0);
    expect_status(1'b0, 1'b1, tree_nodes, "after the threshold ladders");
  endtask

  task automatic run_figures();
    int short_time;
    int long_time;
    int depths;
    int descent;
    int gap;
    int previous;
    logic [31:0] stalls_before;
    logic [31:0] stalls_after;
    logic [31:0] nodes_before;

    // one peer, lane 0 came out of reset with four credits
    load_tree(4);
    send_pass(6);
    wait_lane_flits(0, 4, 2000, "one peer on four credits");
    core_cycles(100);
    if (lane_flits[0] != 4) error($sformatf("one peer: %0d flits on four credits", lane_flits[0]));
    ni_budget[0] = -1;
    ni_reset_budget[0] = -1;
    wait_streams(2000, "one peer after the held credit");

    ni_settings(CREDIT_MAX, 100, 0);
    settle_credits();
    load_tree(0);
    read_work(nodes_before, stalls_before);
    if (load_ready !== 1'b1) error("load_ready is low in the idle state");
    mark_armed = 1'b1;
    send_pass(1);
    core_cycles(2);
    while (mark_armed) begin
      if (load_ready !== 1'b0) error("load_ready is high while a pass walks");
      @(negedge core_clk);
    end
    wait_streams(4000, "short chain");
    short_time = mark_cycle - pass_close_cycle;
    expect_work(1, nodes_before, stalls_before, "short chain");

    load_tree(2);
    read_work(nodes_before, stalls_before);
    mark_armed = 1'b1;
    send_pass(3);
    wait_streams(4000, "long chain");
    long_time = mark_cycle - pass_close_cycle;
    expect_work(3, nodes_before, stalls_before, "long chain");
    depths = step_descents(3) - step_descents(1);
    descent = (long_time - short_time + depths - 1) / depths;
    $display("chains: first flit %0d core cycles after the pass at %0d descents, %0d at %0d",
             short_time, step_descents(1), long_time, step_descents(3));

    load_tree(4);
    settle_credits();
    read_work(nodes_before, stalls_before);
    log_count = 0;
    log_flits = 1'b1;
    send_pass(5);
    wait_streams(2000, "eight siblings");
    log_flits = 1'b0;
    expect_counters("after the eight siblings", 0);
    expect_work(5, nodes_before, stalls_before, "eight siblings");
    reg_read(REG_ISSUE_STALLS, stalls_after);
    gap = 0;
    previous = -1;
    for (int entry = 0; entry < log_count; entry++) begin
      if (log_kind[entry] == 1) begin
        if (previous >= 0 && log_cycle[entry] - previous > gap) gap = log_cycle[entry] - previous;
        previous = log_cycle[entry];
      end
    end
    $display("FIGURE descent_cycles %0d", descent);
    $display("FIGURE sibling_stall_cycles %0d", stalls_after - stalls_before);
    $display("FIGURE stream_gap_cycles %0d", gap);
  endtask

  task automatic run_backpressure();
    int lane;
    int base;
    int latency;
    int target;
    bit dropped_seen;
    bit kept_seen;
    logic [31:0] data;
    logic [31:0] stalls;

    // no credit since the reset: the queues fill and the sender stops
    load_tree(0);
    send_pass(1);
    send_pass(2);
    core_cycles(400);
    if (flits_seen != 0) error("flits were sent with no credit");
    if (load_ready !== 1'b0) error("load_ready is high while the pass cannot leave pack");
    if (pass_ready !== 1'b0) error("pass_ready is high while both pass buffers are taken");
    expect_status(1'b1, 1'b1, step_nodes(0), "with full queues");
    reg_read(REG_ISSUE_STALLS, data);
    stalls = data;
    core_cycles(100);
    reg_read(REG_ISSUE_STALLS, data);
    if (data - stalls < 60) error($sformatf("ISSUE_STALLS grew by %0d in 100 stalled cycles", data - stalls));
    for (int peer = 0; peer < LANES; peer++) ni_reset_budget[peer] = -1;
    ni_settings(CREDIT_MAX, 15, 0);
    wait_streams(20000, "full queues drained slowly");
    expect_counters("after full queues");

    // one credit at a time, so stored flits are read as new ones arrive
    load_tree(3);
    for (int round = 0; round < 8; round++) begin
      ni_settings(1 + round % 2, 100, round % 4);
      send_pass(round % 3 == 2 ? 5 : 4);
      wait_streams(4000, $sformatf("alternating items, round %0d", round));
    end
    ni_settings(CREDIT_MAX, 40, 1);
    send_pass(4);
    send_pass(5);
    wait_streams(4000, "alternating items, random credits");

    // credit overflow
    ni_settings(CREDIT_MAX, 100, 0);
    settle_credits();
    core_cycles(20);
    expect_counters("before the credit overflow");
    lane = 0;
    ni_hold[lane] = 1'b1;
    extra_credit[lane] = 1;
    core_cycles(4);
    outstanding[lane] = CREDIT_MAX;
    overflow_expected = 1'b1;
    expect_counters("after one credit too many");
    load_tree(6);
    base = lane_flits[lane];
    send_pass(7);
    wait_lane_flits(lane, base + CREDIT_MAX, 3000, "after the credit overflow");
    core_cycles(200);
    if (lane_flits[lane] - base != CREDIT_MAX)
      error($sformatf("lane %0d sent %0d flits on %0d credits", lane, lane_flits[lane] - base, CREDIT_MAX));
    ni_hold[lane] = 1'b0;
    wait_streams(4000, "after the credit overflow");

    lane = 1;
    settle_credits();
    ni_hold[lane] = 1'b1;
    extra_credit[lane] = 3;
    core_cycles(6);
    outstanding[lane] = CREDIT_MAX;
    base = lane_flits[lane];
    send_pass(8);
    wait_lane_flits(lane, base + CREDIT_MAX, 3000, "after three credits too many");
    core_cycles(200);
    if (lane_flits[lane] - base != CREDIT_MAX)
      error($sformatf("lane %0d sent %0d flits on %0d credits", lane, lane_flits[lane] - base, CREDIT_MAX));
    ni_settings(CREDIT_MAX, 60, 0);
    wait_streams(4000, "after three credits too many");
    expect_counters("after three credits too many");

    // a credit beyond 16 counts only if a flit leaves in its cycle, so the flag and the flit count must agree
    ni_settings(CREDIT_MAX, 100, 0);
    core_reset(16);
    load_tree(6);
    settle_credits();
    mark_armed = 1'b1;
    send_pass(7);
    wait_streams(4000, "credit timing trial");
    latency = mark_cycle - pass_close_cycle;
    dropped_seen = 1'b0;
    kept_seen = 1'b0;
    for (int shift = -4; shift <= 3; shift++) begin
      core_reset(16);
      load_tree(6);
      settle_credits();
      ni_hold[0] = 1'b1;
      send_pass(7);
      target = pass_close_cycle + latency + shift;
      while (core_cycle < target - 2) @(negedge core_clk);
      @(posedge core_clk);
      extra_credit[0] = 1;
      core_cycles(300);
      reg_read(REG_ERRORS, data);
      if (lane_flits[0] == CREDIT_MAX && data[5] === 1'b1) begin
        dropped_seen = 1'b1;
        outstanding[0]--;
        overflow_expected = 1'b1;
      end else if (lane_flits[0] == CREDIT_MAX + 1 && data[5] === 1'b0) begin
        kept_seen = 1'b1;
      end else begin
        error($sformatf("credit on edge %0d of the first flit: %0d flits sent, ERRORS %h", shift, lane_flits[0], data));
      end
      ni_hold[0] = 1'b0;
      wait_streams(4000, $sformatf("credit on edge %0d of the first flit", shift));
      expect_counters($sformatf("credit on edge %0d of the first flit", shift));
    end
    if (!dropped_seen || !kept_seen) error("the credit sweep did not see both a dropped and a counted credit");
  endtask

  task automatic run_malformed();
    int start;
    int flags;
    logic [31:0] nodes;
    logic [31:0] stalls;
    ni_random();
    result_rate = 30;
    for (int step = 0; step < step_count; step++) begin
      if (step_kind(step) == KIND_LOAD) begin
        if (!step_word(step)[48]) begin
          // the 1,024-beat load is watched as it goes
          start_load(step, 20);
          core_cycles(300);
          reg_expect(REG_STATUS, 32'h4, 32'hF, "in a long load");
          wait_load(4000, "1,024 beats");
          core_cycles(10);
          expect_status(1'b0, 1'b1, step_nodes(step), "after 1,024 beats without load_last");
        end else begin
          load_tree(step, 10);
        end
      end else begin
        start = core_cycle;
        flags = step_flags(step);
        read_work(nodes, stalls);
        send_pass(step);
        wait_streams(5000, $sformatf("pass step %0d", step));
        $display("pass step %0d: flags %02x, ended %0d core cycles after its last beat", step, flags, last_flit_cycle - pass_close_cycle);
        expect_work(step, nodes, stalls, $sformatf("pass step %0d", step));
        if (flags != 0) expect_counters($sformatf("after pass step %0d", step));
      end
    end
    expect_counters("after the malformed trees");
    if (flags_seen != 'h1F) error($sformatf("the suite covers flags %02x, not every flag", flags_seen));
    $display("malformed: %0d passes had no issue stall and were checked against the model's node count", exact_work);
  endtask

  task automatic run_core_reset();
    // in mid-pass, with four credits a lane
    for (int lane = 0; lane < LANES; lane++) ni_reset_budget[lane] = 4;
    core_reset(16);
    for (int lane = 0; lane < LANES; lane++) ni_reset_budget[lane] = -1;
    load_tree(0, 10);
    send_pass(1);
    for (int lane = 0; lane < LANES; lane++) wait_lane_flits(lane, 4, 3000, "before the reset in mid-pass");
    core_cycles($urandom_range(60, 10));
    result_rate = 70;
    core_reset(16 + $urandom_range(8, 0));
    flits_forbidden = 1'b1;
    core_cycles(150);
    flits_forbidden = 1'b0;
    expect_status(1'b0, 1'b0, 0, "after the reset in mid-pass");
    expect_counters("after the reset in mid-pass");
    load_tree(0, 10);
    send_pass(1);
    wait_streams(6000, "after the reset in mid-pass");

    // in mid-credit-return, then exactly 16 credits from the first cycle after the reset
    ni_settings(CREDIT_MAX, 100, 0);
    core_reset(16);
    core_cycles(6);
    for (int lane = 0; lane < LANES; lane++) ni_reset_budget[lane] = CREDIT_MAX;
    core_reset(16);
    for (int lane = 0; lane < LANES; lane++) ni_reset_budget[lane] = -1;
    load_tree(0);
    send_pass(3);
    wait_lane_flits(0, CREDIT_MAX, 3000, "on the credits returned from the first cycle");
    core_cycles(200);
    if (lane_flits[0] != CREDIT_MAX) error($sformatf("lane 0 sent %0d flits on %0d credits", lane_flits[0], CREDIT_MAX));
    ni_settings(CREDIT_MAX, 80, 0);
    wait_streams(6000, "after the credits returned from the first cycle");

    // reset at every phase of result-bus bursts
    for (int phase = 0; phase < 8; phase++) begin
      result_rate = 0;
      core_cycles(6);
      @(posedge core_clk);
      result_burst = 5;
      core_reset_delay = phase;
      core_reset_left = 16;
      core_cycles(phase + 12);
      @(posedge core_clk);
      result_burst = 6;
      while (!core_rst_n || core_reset_left > 0) @(negedge core_clk);
      core_cycles(10);
    end
    result_rate = 60;

    // handshakes held through the end of a reset
    ni_random();
    core_reset_start(16);
    core_cycles(3);
    load_tree(0);
    core_reset_wait();
    core_reset_start(16);
    core_cycles(3);
    send_pass(4);
    core_reset_wait();
    wait_streams(2000, "no-tree pass held through a reset");
    load_tree(0);
    send_pass(2);
    wait_streams(4000, "after handshakes through a reset");
    expect_counters("after handshakes through a reset");

    // long reset: the bank answers from its own copies and stores a CONTROL write
    core_reset_start(60);
    core_cycles(20);
    reg_expect(REG_STATUS, 32'h8, '1, "in a core reset");
    reg_expect(REG_PASSES, 32'h0, '1, "in a core reset");
    reg_write(REG_CONTROL, 32'h1);
    reg_expect(REG_CONTROL, 32'h1, 32'h3, "in a core reset");
    core_reset_wait();
    send_pass(4);
    flits_forbidden = 1'b1;
    core_cycles(200);
    flits_forbidden = 1'b0;
    reg_write(REG_CONTROL, 32'h0);
    wait_streams(2000, "after CONTROL.hold is cleared");

    // minimum length from random traffic at a random phase
    for (int round = 0; round < 4; round++) begin
      load_tree(0, 10);
      send_pass(1);
      send_pass(2);
      core_cycles($urandom_range(300, 1));
      core_reset(16, $urandom_range(3, 0));
      core_cycles(20);
      expect_counters($sformatf("after minimum reset %0d", round));
      load_tree(0);
      send_pass(2);
      wait_streams(4000, $sformatf("after minimum reset %0d", round));
    end
  endtask

  task automatic register_bank_checks();
    logic [31:0] data;
    reg_expect(REG_ID, ID_VALUE, '1, "ID");
    reg_expect(12'h020, 32'h0, '1, "unlisted address");
    reg_expect(12'hFFC, 32'h0, '1, "unlisted address");
    reg_write(REG_CONTROL, 32'h3);
    reg_expect(REG_CONTROL, 32'h3, 32'h3, "CONTROL written");
    ahb_access(1'b1, REG_CONTROL, 32'h0, data, 3'd0);
    reg_expect(REG_CONTROL, 32'h3, 32'h3, "CONTROL after a byte write");
    ahb_access(1'b1, REG_CONTROL, 32'h0, data, 3'd1);
    reg_expect(REG_CONTROL, 32'h3, 32'h3, "CONTROL after a halfword write");
    reg_write(REG_CONTROL, 32'h0);
    reg_expect(REG_CONTROL, 32'h0, 32'h3, "CONTROL cleared");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    reg_write(REG_PASSES, 32'h1234);
    reg_write(12'h020, 32'hFFFF_FFFF);
    reg_expect(12'h020, 32'h0, '1, "unlisted address after a write");
    ahb_ignored(1'b0, 2'b10, 1'b0, REG_CONTROL, 32'h3);
    reg_expect(REG_CONTROL, 32'h0, 32'h3, "CONTROL after a write to another slave");
    ahb_ignored(1'b1, 2'b00, 1'b0, REG_CONTROL, 32'h3);
    reg_expect(REG_CONTROL, 32'h0, 32'h3, "CONTROL after an IDLE transfer");
    ahb_ignored(1'b1, 2'b01, 1'b0, REG_CONTROL, 32'h3);
    reg_expect(REG_CONTROL, 32'h0, 32'h3, "CONTROL after a BUSY transfer");
    ahb_ignored(1'b1, 2'b10, 1'b1, REG_CONTROL, 32'h3);
    reg_expect(REG_CONTROL, 32'h0, 32'h3, "CONTROL after an address phase under another slave's wait state");
    ahb_write_then_read(REG_CONTROL, 32'h1, data);
    if (data[1:0] !== 2'b01) error($sformatf("CONTROL read right after a write reads %h", data));
    ahb_write_then_read(REG_CONTROL, 32'h2, data);
    if (data[1:0] !== 2'b10) error($sformatf("CONTROL read right after a write reads %h", data));
    reg_write(REG_CONTROL, 32'h0);
    reg_expect(REG_CONTROL, 32'h0, 32'h3, "CONTROL cleared");
  endtask

  // PASSES catches up with the core within the handshake's refresh time
  task automatic expect_fresh_passes(input int limit, input string what);
    logic [31:0] data;
    int start;
    start = last_flit_cycle;
    forever begin
      reg_read(REG_PASSES, data);
      if (data == 32'(passes_started - counter_base_passes)) break;
      if (core_cycle - start > limit) begin
        error($sformatf("%s: PASSES reads %0d, not %0d, %0d core cycles after the last flit", what, data,
                        passes_started - counter_base_passes, core_cycle - start));
        break;
      end
    end
  endtask

  task automatic run_fabric_reset();
    logic [31:0] data;
    register_bank_checks();
    ni_random();
    result_rate = 50;
    load_tree(0, 10);

    // in mid-traffic the core carries on
    send_pass(1);
    send_pass(2);
    fabric_cycles($urandom_range(40, 5));
    fabric_reset(8);
    wait_streams(6000, "through a fabric reset");
    expect_status(1'b0, 1'b1, step_nodes(0), "after a fabric reset");
    expect_counters("after a fabric reset");

    // an access in each of the first four cycles after the reset
    for (int cycle = 0; cycle < 4; cycle++) begin
      for (int first = 0; first < 2; first++) begin
        fabric_reset_start(8);
        @(posedge fabric_rst_n);
        repeat (cycle) @(negedge fabric_clk);
        if (first == 0) begin
          ahb_access(1'b1, REG_CONTROL, 32'h1, data, 3'd2, 1'b1);
          reg_expect(REG_CONTROL, 32'h1, 32'h3, $sformatf("write %0d cycles after a fabric reset", cycle));
          reg_write(REG_CONTROL, 32'h0);
        end else begin
          ahb_access(1'b0, REG_ID, 32'h0, data, 3'd2, 1'b1);
          if (data !== ID_VALUE) error($sformatf("ID read %0d cycles after a fabric reset is %h", cycle, data));
          reg_expect(REG_CONTROL, 32'h0, 32'h3, "CONTROL after a fabric reset");
        end
      end
    end

    // writes in the reset are ignored
    fabric_reset_start(12);
    fabric_cycles(3);
    reg_write(REG_CONTROL, 32'h1);
    fabric_reset_wait();
    reg_expect(REG_CONTROL, 32'h0, 32'h3, "CONTROL written in a fabric reset");
    send_pass(2);
    wait_streams(4000, "after a write in a fabric reset");

    // the fabric reset clears CONTROL.hold, which lets a waiting pass start
    reg_write(REG_CONTROL, 32'h1);
    core_cycles(30);
    send_pass(2);
    flits_forbidden = 1'b1;
    core_cycles(150);
    flits_forbidden = 1'b0;
    fabric_reset(8);
    wait_streams(4000, "held pass after a fabric reset");

    // minimum length at random phases, with traffic
    for (int round = 0; round < 6; round++) begin
      send_pass(1);
      if (round % 2 == 0) send_pass(3);
      fabric_cycles($urandom_range(60, 1));
      fabric_reset(8, $urandom_range(2, 0));
      reg_expect(REG_ID, ID_VALUE, '1, "ID after a minimum fabric reset");
      wait_streams(6000, $sformatf("after minimum fabric reset %0d", round));
      expect_status(1'b0, 1'b1, step_nodes(0), "after a minimum fabric reset");
      expect_counters($sformatf("after minimum fabric reset %0d", round));
    end
  endtask

  task automatic run_both_resets();
    int offset;
    ni_random();
    result_rate = 50;
    for (int round = 0; round < 6; round++) begin
      load_tree(0, 10);
      send_pass(1);
      send_pass(round % 2 == 0 ? 2 : 3);
      core_cycles($urandom_range(200, 1));
      offset = $urandom_range(12, 0);
      core_reset_start(16, round % 2 == 0 ? offset : 0);
      fabric_reset_start(8, round % 2 == 0 ? 0 : offset / 2);
      core_reset_wait();
      fabric_reset_wait();
      reg_expect(REG_ID, ID_VALUE, '1, "ID after both resets");
      reg_expect(REG_CONTROL, 32'h0, 32'h3, "CONTROL after both resets");
      expect_status(1'b0, 1'b0, 0, "after both resets");
      expect_counters($sformatf("after both resets, round %0d", round));
      load_tree(0);
      send_pass(2);
      wait_streams(4000, $sformatf("after both resets, round %0d", round));
      expect_counters($sformatf("after a pass following both resets, round %0d", round));
    end
  endtask

  task automatic run_crossing();
    logic [31:0] data;
    ni_settings(CREDIT_MAX, 100, 0);
    result_rate = 30;

    // core reset at each core-cycle offset from a fabric access
    for (int offset = 0; offset < 32; offset++) begin
      send_pass(4);
      wait_streams(2000, "no-tree pass");
      reg_read(REG_PASSES, data);
      core_reset(16, offset);
      core_cycles(4);
      reg_expect(REG_ID, ID_VALUE, '1, "ID after a core reset");
      expect_status(1'b0, 1'b0, 0, $sformatf("core reset at offset %0d", offset));
      expect_counters($sformatf("core reset at offset %0d", offset));
      send_pass(4);
      wait_streams(2000, "no-tree pass after a core reset");
      expect_fresh_passes(40, $sformatf("core reset at offset %0d", offset));
    end

    // fabric reset at each fabric-cycle offset from a pass, with the core counting
    load_tree(0);
    for (int offset = 0; offset < 24; offset++) begin
      send_pass(offset % 2 == 0 ? 2 : 3);
      fabric_reset(8, offset);
      reg_expect(REG_ID, ID_VALUE, '1, "ID after a fabric reset");
      wait_streams(4000, $sformatf("fabric reset at offset %0d", offset));
      expect_fresh_passes(40, $sformatf("fabric reset at offset %0d", offset));
      expect_status(1'b0, 1'b1, step_nodes(0), $sformatf("fabric reset at offset %0d", offset));
      expect_counters($sformatf("fabric reset at offset %0d", offset));
    end

    // STATUS read at each fabric-cycle offset into a core reset
    for (int offset = 0; offset < 30; offset++) begin
      send_pass(2);
      wait_streams(4000, "pass before a core reset");
      core_reset_start(20, offset % 3);
      fabric_cycles(offset / 3 + 1);
      reg_read(REG_STATUS, data);
      if (data[3] ? data[26:0] !== 27'h8 : data[26:16] != 0 && data[26:16] != step_nodes(0))
        error($sformatf("STATUS reads %h, %0d fabric cycles into a core reset", data, offset / 3 + 1));
      core_reset_wait();
      expect_counters($sformatf("core reset in the handshake, offset %0d", offset));
      load_tree(0);
      send_pass(3);
      wait_streams(4000, "pass after a core reset in the handshake");
      expect_fresh_passes(40, $sformatf("core reset in the handshake, offset %0d", offset));
    end
  endtask

  // status registers read back to back while either domain may be reset

  // the history holds the flits counted before each rising edge, and a snapshot may be 40 core cycles old
  function automatic bit flits_recent(input logic [31:0] value);
    for (int age = 0; age <= STATUS_AGE + 2 && age <= core_cycle; age++)
      if (value == 32'(flit_history[(core_cycle - age) % HISTORY])) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [11:0] reader_address(input int turn);
    case (turn % 10)
      1: return REG_STATUS;
      3: return REG_PASSES;
      5: return REG_NODES_TESTED;
      7: return REG_ERRORS;
      9: return REG_ISSUE_STALLS;
      default: return REG_FLITS_SENT;
    endcase
  endfunction

  // Each read is judged by where its data phase falls. From four fabric cycles after a core reset
  // starts until it ends the copies are zero. Outside the resets and 40 core cycles after the bank
  // is out of its own reset, FLITS_SENT is a count of the last 40 core cycles. In between, the copy
  // is that count or zero.
  task automatic check_status_read(input logic [11:0] address, input logic [31:0] data, input bit strict, input bit aged);
    logic [31:0] wanted;
    if (strict) begin
      reads_strict++;
      wanted = address == REG_STATUS ? 32'h8 : 32'h0;
      if (data !== wanted)
        error($sformatf("register %03x reads %h, %0d fabric cycles into a core reset", address, data, fabric_cycle - core_reset_first));
    end else if (aged) begin
      reads_aged++;
      case (address)
        REG_FLITS_SENT:
          if (!flits_recent(data)) error($sformatf("FLITS_SENT reads %0d, %0d flits were sent, no count of the last %0d core cycles",
                                                   data, flits_seen, STATUS_AGE));
        REG_STATUS:
          if (data[3] !== 1'b0) error($sformatf("STATUS reads %h outside a core reset", data));
        REG_PASSES:
          if (data > 32'(passes_started)) error($sformatf("PASSES reads %0d, %0d passes were sent", data, passes_started));
        REG_NODES_TESTED:
          if (data > 32'(issued_total)) error($sformatf("NODES_TESTED reads %0d, the passes sent issue at most %0d", data, issued_total));
        REG_ERRORS:
          if ((data & ~32'({overflow_expected, 5'(flags_seen)})) != 0)
            error($sformatf("ERRORS reads %h, the passes sent can set %h", data, {overflow_expected, 5'(flags_seen)}));
        default: ;
      endcase
    end else begin
      reads_loose++;
      if (address == REG_FLITS_SENT && data != 0 && !flits_recent(data))
        error($sformatf("FLITS_SENT reads %0d near a reset, neither zero nor a count of the last %0d core cycles", data, STATUS_AGE));
    end
  endtask

  initial begin : status_reader
    logic [11:0] address;
    logic [31:0] data;
    int turn;
    int resets_before;
    int fabric_before;
    bit strict;
    bit aged;
    turn = 0;
    forever begin
      @(negedge fabric_clk);
      if (!reader_on || fabric_rst_n !== 1'b1 || fabric_out_edges < 3) continue;
      reader_busy = 1'b1;
      address = reader_address(turn++);
      resets_before = core_resets_seen;
      fabric_before = fabric_reset_edges;
      strict = core_in_reset && fabric_cycle >= core_reset_first + 4;
      aged = !core_in_reset && fabric_cycle >= core_reset_last + 4 && core_cycle > fabric_out_cycle + STATUS_AGE;
      ahb_access(1'b0, address, 32'h0, data, 3'd2, 1'b1);
      strict &= core_in_reset && core_resets_seen == resets_before;
      aged &= !core_in_reset && core_resets_seen == resets_before;
      if (fabric_reset_edges == fabric_before) check_status_read(address, data, strict, aged);
      reader_busy = 1'b0;
    end
  end

  task automatic reader_pause();
    reader_on = 1'b0;
    while (reader_busy) @(negedge fabric_clk);
  endtask

  task automatic run_handshake();
    logic [31:0] nodes;
    logic [31:0] stalls;
    int pass;
    bit core_hit;
    ni_random();
    result_rate = 50;
    for (int round = 0; round < 40; round++) begin
      if (current_tree != 0) load_tree(0, 10);
      pass = 1 + round % 3;
      read_work(nodes, stalls);
      reader_on = 1'b1;
      send_pass(pass);
      core_hit = 1'b0;
      case (round % 5)
        // a core reset cuts the pass and the handshake at a phase that moves each round
        0, 3: begin
          core_cycles(1 + (round * 7) % 61);
          core_reset(round % 10 == 3 ? 48 : 16 + $urandom_range(4, 0), $urandom_range(2, 0));
          core_hit = 1'b1;
          flits_forbidden = 1'b1;
          core_cycles(100);
          flits_forbidden = 1'b0;
        end
        // a fabric reset while the core walks, which carries on
        1, 4: begin
          core_cycles(1 + (round * 11) % 53);
          fabric_reset(8 + $urandom_range(4, 0), $urandom_range(1, 0));
          wait_streams(6000, $sformatf("through a fabric reset, round %0d", round));
        end
        default: begin
          core_cycles(1 + (round * 5) % 41);
          core_reset_start(16, $urandom_range(3, 0));
          fabric_reset_start(8 + $urandom_range(2, 0), $urandom_range(4, 0));
          core_reset_wait();
          fabric_reset_wait();
          core_hit = 1'b1;
        end
      endcase
      if (!core_hit) wait_streams(6000, $sformatf("round %0d", round));
      core_cycles(STATUS_AGE + 24);
      reader_pause();
      expect_counters($sformatf("after round %0d", round));
      if (core_hit) expect_status(1'b0, 1'b0, 0, $sformatf("after the core reset of round %0d", round));
      else expect_work(pass, nodes, stalls, $sformatf("round %0d", round));
    end
    $display("handshake: %0d reads in a core reset, %0d held to the age bound, %0d near a reset, %0d passes checked against the model's node count",
             reads_strict, reads_aged, reads_loose, exact_work);
    if (reads_strict < 20 || reads_aged < 200) error("too few register reads in the reset windows or out of them");
  endtask

  // pass step 7 on tree step 6 closes on the fifth rising edge, and the first beat of tree step 8 is offered on edge 5 + offset
  task automatic race_load_and_pass(input int offset);
    int pass_beat;
    int close;
    int offered;
    bit decided;
    bit fresh;
    pass_beat = 0;
    close = -1;
    offered = -1;
    decided = 1'b0;
    fresh = 1'b0;
    @(negedge core_clk);
    for (int edge_number = 0; pass_beat < step_beats(7) || !decided; edge_number++) begin
      if (edge_number >= 4 && pass_beat < step_beats(7)) begin
        pass_valid = 1'b1;
        offer_pass_beat(suite_mem[step_first(7) + pass_beat][159:0]);
        if (pass_ready === 1'b1) begin
          if (pass_beat == step_beats(7) - 1) close = core_cycle + 1;
          pass_beat++;
        end
      end else begin
        pass_valid = 1'b0;
      end
      if (!decided && edge_number >= 5 + offset) begin
        load_valid = 1'b1;
        load_data = suite_mem[step_first(8)];
        load_last = 1'b0;
        offered = core_cycle + 1;
        fresh = load_ready === 1'b1;
        decided = 1'b1;
      end else if (decided && fresh) begin
        load_valid = 1'b0;
      end
      @(negedge core_clk);
    end
    pass_valid = 1'b0;
    if (fresh) load_valid = 1'b0;
    if (offered - close <= 1 && !fresh)
      error($sformatf("first load beat %0d cycles after the pass closed was not taken", offered - close));
    current_tree = fresh ? 8 : 6;
    expect_pass(fresh ? 9 : 7);
    $display("load and pass race: first load beat %0d cycles after the pass closed, the pass walks tree %s",
             offered - close, fresh ? "B" : "A");
    start_load(8, 0, fresh ? 1 : 0);
  endtask

  task automatic run_races();
    logic [31:0] data;

    // a load asked for while the pass's payloads wait for credit
    ni_hold_all(1'b1);
    load_tree(0);
    send_pass(1);
    core_cycles(200);
    watch_load_ready = 1'b1;
    load_beats_taken = 0;
    start_load(2);
    core_cycles(300);
    if (load_beats_taken != 0) error("a load beat was taken while the pass still held payloads");
    ni_settings(CREDIT_MAX, 30, 1);
    wait_load(8000, "load behind a stalled pass");
    watch_load_ready = 1'b0;
    wait_streams(6000, "pass on A with a load waiting");
    send_pass(3);
    wait_streams(4000, "pass on B after the load");

    // two passes back to back while the output is stalled
    ni_hold_all(1'b1);
    send_pass(3);
    send_pass(4);
    core_cycles(300);
    ni_settings(CREDIT_MAX, 50, 0);
    wait_streams(6000, "two passes behind a stalled output");

    // one free queue place and a run of items for that lane
    ni_hold_all(1'b1);
    send_pass(5);
    core_cycles(250);
    while (remaining(0) > 0) begin
      ni_settings(CREDIT_MAX, 100, 0, 1);
      ni_hold[0] = 1'b0;
      wait_lane_flits(0, lane_flits[0] + 1, 2000, "one credit at a time");
      core_cycles($urandom_range(12, 0));
    end
    ni_settings(CREDIT_MAX, 100, 0);
    wait_streams(2000, "one credit at a time");

    // CONTROL.hold written during a pass is taken when it ends
    ni_hold_all(1'b1);
    send_pass(4);
    core_cycles(40);
    reg_write(REG_CONTROL, 32'h1);
    send_pass(3);
    core_cycles(60);
    if (pass_ready !== 1'b0) error("pass_ready is high while both pass buffers are taken");
    ni_hold_all(1'b0);
    for (int lane = 0; lane < LANES; lane++)
      while (remaining(lane) > step_lane_count(3, lane)) @(negedge core_clk);
    core_cycles(60);
    flits_forbidden = 1'b1;
    core_cycles(200);
    flits_forbidden = 1'b0;
    reg_write(REG_CONTROL, 32'h0);
    wait_streams(4000, "pass held by CONTROL.hold");

    // CONTROL.clear holds the counters at zero
    expect_counters("before CONTROL.clear");
    reg_write(REG_CONTROL, 32'h2);
    counter_base_passes = passes_started;
    counter_base_flits = flits_seen;
    send_pass(4);
    wait_streams(4000, "pass under CONTROL.clear");
    core_cycles(64);
    reg_expect(REG_PASSES, 32'h0, '1, "PASSES under CONTROL.clear");
    reg_expect(REG_FLITS_SENT, 32'h0, '1, "FLITS_SENT under CONTROL.clear");
    reg_expect(REG_NODES_TESTED, 32'h0, '1, "NODES_TESTED under CONTROL.clear");
    reg_expect(REG_ISSUE_STALLS, 32'h0, '1, "ISSUE_STALLS under CONTROL.clear");
    reg_write(REG_CONTROL, 32'h0);
    core_cycles(20);
    counter_base_passes = passes_started;
    counter_base_flits = flits_seen;
    send_pass(3);
    wait_streams(4000, "pass after CONTROL.clear");
    expect_counters("after CONTROL.clear");

    // a pass that closes near the first beat of a load walks the new tree when the load came first
    ni_random();
    for (int offset = -3; offset <= 3; offset++) begin
      load_tree(6);
      wait_streams(2000, "before the load and pass race");
      core_cycles(10);
      race_load_and_pass(offset);
      wait_load(4000, "load in the race");
      wait_streams(2000, $sformatf("load and pass race at offset %0d", offset));
    end
    expect_counters("after the races");
  endtask

  // main

  initial begin : main
    logic [31:0] data;
    int seed;
    for (int lane = 0; lane < LANES; lane++) begin
      outstanding[lane] = 0;
      ni_hold[lane] = 1'b0;
      ni_cap[lane] = CREDIT_MAX;
      ni_rate[lane] = 100;
      ni_budget[lane] = -1;
      ni_delay[lane] = 0;
      ni_wait[lane] = 0;
      ni_reset_budget[lane] = -1;
      extra_credit[lane] = 0;
      expect_head[lane] = 0;
      expect_tail[lane] = 0;
      lane_flits[lane] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    case (test_name)
      "workload": read_suite("workload");
      "figures": read_suite("figures");
      "backpressure": read_suite("backpressure");
      "malformed": read_suite("malformed");
      "races": read_suite("races");
      "opening": read_suite("opening");
      "core_reset", "fabric_reset", "both_resets", "crossing", "handshake": read_suite("resets");
      default: fail({"unknown test ", test_name});
    endcase
    for (int lane = 0; lane < LANES; lane++) ni_reset_budget[lane] = test_name == "backpressure" ? 0 : -1;
    if (test_name == "figures") ni_reset_budget[0] = 4;

    while (!core_rst_n || !fabric_rst_n || core_since_release < 4) @(negedge core_clk);
    reg_expect(REG_ID, ID_VALUE, '1, "ID");
    case (test_name)
      "workload": run_workload();
      "figures": run_figures();
      "backpressure": run_backpressure();
      "malformed": run_malformed();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "both_resets": run_both_resets();
      "crossing": run_crossing();
      "handshake": run_handshake();
      "races": run_races();
      "opening": run_opening();
      default: ;
    endcase
    core_cycles(20);
    $display("%s: %0d core cycles", test_name, core_cycle);
    if (errors != 0) begin
      fail($sformatf("%0d errors", errors));
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  end

  initial begin : watchdog
    #400us;
    report_lanes();
    fail("watchdog: the run did not finish in 400 us");
  end

endmodule
