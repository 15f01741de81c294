--- a/tb/let_builder_tb.sv
+++ b/tb/let_builder_tb.sv
@@ -14,6 +14,11 @@
   localparam int ERROR_LIMIT = 12;
   localparam int HISTORY = 64;
   localparam int STATUS_AGE = 40;
+  // The core's clear bit takes a new CONTROL.clear at the second core edge after clear_sample, the
+  // first edge that can see the bank's flop change, or one edge later if the first synchronizer
+  // flop resolves late. Either outcome is allowed for an event between the two.
+  localparam int TAKE_FIRST = 2;
+  localparam int TAKE_LAST = 3;
   localparam real PASS_DATA_NS = 0.590;
   localparam real PASS_HOLD_NS = 0.050;
 
@@ -209,6 +214,11 @@
   int load_job_gap = 0;
   int load_job_first = 0;
   bit load_job_busy = 1'b0;
+  int clear_sample = 0;
+  int sweep_count [2];
+  int sweep_low [2];
+  int sweep_high [2];
+  bit [31:0] sweep_near = '0;
 
   // reporting
 
@@ -1737,11 +1747,12 @@
     reg_write(REG_CONTROL, 32'h0);
     wait_streams(4000, "pass held by CONTROL.hold");
 
-    // CONTROL.clear holds the counters at zero
+    // CONTROL.clear holds the counters and ERRORS at zero
+    lane_overflow();
+    overflow_expected = 1'b1;
     expect_counters("before CONTROL.clear");
     reg_write(REG_CONTROL, 32'h2);
-    counter_base_passes = passes_started;
-    counter_base_flits = flits_seen;
+    forget_counts();
     send_pass(4);
     wait_streams(4000, "pass under CONTROL.clear");
     core_cycles(64);
@@ -1749,10 +1760,10 @@
     reg_expect(REG_FLITS_SENT, 32'h0, '1, "FLITS_SENT under CONTROL.clear");
     reg_expect(REG_NODES_TESTED, 32'h0, '1, "NODES_TESTED under CONTROL.clear");
     reg_expect(REG_ISSUE_STALLS, 32'h0, '1, "ISSUE_STALLS under CONTROL.clear");
+    reg_expect(REG_ERRORS, 32'h0, '1, "ERRORS under CONTROL.clear");
     reg_write(REG_CONTROL, 32'h0);
     core_cycles(20);
-    counter_base_passes = passes_started;
-    counter_base_flits = flits_seen;
+    forget_counts();
     send_pass(3);
     wait_streams(4000, "pass after CONTROL.clear");
     expect_counters("after CONTROL.clear");
@@ -1770,6 +1781,518 @@
     expect_counters("after the races");
   endtask
 
+  // clearing ERRORS
+
+  task automatic write_clear(input bit value);
+    reg_write(REG_CONTROL, {30'd0, value, 1'b0});
+    @(posedge fabric_clk);
+    clear_sample = core_cycle + 1;
+  endtask
+
+  // the bank's flop is reset at the third fabric edge of a reset, behind the two registered copies
+  task automatic fabric_reset_clear(input int length);
+    fabric_reset_start(length);
+    @(negedge fabric_rst_n);
+    repeat (3) @(posedge fabric_clk);
+    clear_sample = core_cycle + 1;
+    fabric_reset_wait();
+  endtask
+
+  // One credit above 16 on a lane that holds 16 while its peer is held. The pulse leaves at the next
+  // falling edge and passes the credit input register, so the overflow is raised two cycles on.
+  task automatic credit_over(input int lane, output int raised);
+    @(negedge core_clk);
+    raised = core_cycle + 2;
+    #(core_period / 4.0);
+    extra_credit[lane] = 1;
+    core_cycles(3);
+    outstanding[lane] = CREDIT_MAX;
+  endtask
+
+  task automatic lane_overflow();
+    int raised;
+    settle_credits();
+    ni_hold[0] = 1'b1;
+    core_cycles(4);
+    credit_over(0, raised);
+    ni_hold[0] = 1'b0;
+  endtask
+
+  function automatic void forget_counts();
+    flags_seen = 0;
+    overflow_expected = 1'b0;
+    counter_base_passes = passes_started;
+    counter_base_flits = flits_seen;
+  endfunction
+
+  task automatic read_at(input logic [11:0] address, output logic [31:0] data, output int cycle);
+    reg_read(address, data);
+    cycle = core_cycle;
+  endtask
+
+  task automatic expect_zero(input string what);
+    core_cycles(64);
+    reg_expect(REG_ERRORS, 32'h0, '1, {what, ", ERRORS"});
+    reg_expect(REG_PASSES, 32'h0, '1, {what, ", PASSES"});
+    reg_expect(REG_NODES_TESTED, 32'h0, '1, {what, ", NODES_TESTED"});
+    reg_expect(REG_FLITS_SENT, 32'h0, '1, {what, ", FLITS_SENT"});
+    reg_expect(REG_ISSUE_STALLS, 32'h0, '1, {what, ", ISSUE_STALLS"});
+  endtask
+
+  // Software's sequence, steps 1 and 2: hold, STATUS bit 0 read low 60 ns after the write, then hold
+  // and clear, after which every read issued 60 ns on returns zero.
+  task automatic clear_begin(input string what, output int busy_reads);
+    logic [31:0] data;
+    realtime written;
+    reg_write(REG_CONTROL, 32'h1);
+    written = $realtime;
+    while ($realtime < written + 60.0) @(negedge fabric_clk);
+    busy_reads = 0;
+    forever begin
+      reg_read(REG_STATUS, data);
+      if (data[0] === 1'b0) break;
+      if (++busy_reads > 4000) begin
+        error($sformatf("%s: STATUS reads %h after %0d reads under CONTROL.hold", what, data, busy_reads));
+        break;
+      end
+    end
+    reg_write(REG_CONTROL, 32'h3);
+    written = $realtime;
+    while ($realtime < written + 60.0) @(negedge fabric_clk);
+    reg_expect(REG_ERRORS, 32'h0, '1, {what, ", ERRORS 60 ns after the clear"});
+    reg_expect(REG_PASSES, 32'h0, '1, {what, ", PASSES 60 ns after the clear"});
+    reg_expect(REG_NODES_TESTED, 32'h0, '1, {what, ", NODES_TESTED 60 ns after the clear"});
+    reg_expect(REG_FLITS_SENT, 32'h0, '1, {what, ", FLITS_SENT 60 ns after the clear"});
+    reg_expect(REG_ISSUE_STALLS, 32'h0, '1, {what, ", ISSUE_STALLS 60 ns after the clear"});
+  endtask
+
+  // step 3: the clear falls three fabric cycles before the hold
+  task automatic clear_end();
+    reg_write(REG_CONTROL, 32'h1);
+    fabric_cycles(3);
+    reg_write(REG_CONTROL, 32'h0);
+  endtask
+
+  // read until zero, which must come within one status age of the latest take
+  task automatic wait_cleared(input string what);
+    logic [31:0] flags;
+    logic [31:0] passes;
+    int flags_cycle;
+    int passes_cycle;
+    int limit;
+    limit = clear_sample + TAKE_LAST + STATUS_AGE + 2;
+    forever begin
+      read_at(REG_ERRORS, flags, flags_cycle);
+      read_at(REG_PASSES, passes, passes_cycle);
+      if (flags == 0 && passes == 0) break;
+      if ((flags != 0 && flags_cycle > limit) || (passes != 0 && passes_cycle > limit)) begin
+        error($sformatf("%s: ERRORS reads %h and PASSES %0d, %0d core cycles after CONTROL.clear reached the core", what,
+                        flags, passes, passes_cycle - clear_sample));
+        break;
+      end
+    end
+  endtask
+
+  // sweeps
+
+  function automatic void sweep_start();
+    sweep_count = '{0, 0};
+    sweep_low = '{1000, 1000};
+    sweep_high = '{-1000, -1000};
+    sweep_near = '0;
+  endfunction
+
+  function automatic void sweep_note(input int offset, input bit kept);
+    sweep_count[kept]++;
+    if (offset < sweep_low[kept]) sweep_low[kept] = offset;
+    if (offset > sweep_high[kept]) sweep_high[kept] = offset;
+    if (offset >= -8 && offset < 24) sweep_near[offset + 8] = 1'b1;
+  endfunction
+
+  // both outcomes, and every offset from just before the earliest take to the latest
+  function automatic void sweep_end(input string what, input string kept_word, input string lost_word);
+    $display("%s: %s in %0d trials at offsets %0d to %0d, %s in %0d at %0d to %0d", what, kept_word, sweep_count[1], sweep_low[1],
+             sweep_high[1], lost_word, sweep_count[0], sweep_low[0], sweep_high[0]);
+    if (sweep_count[0] == 0 || sweep_count[1] == 0) error($sformatf("%s: the sweep did not reach both outcomes", what));
+    for (int offset = TAKE_FIRST - 1; offset <= TAKE_LAST; offset++)
+      if (!sweep_near[offset + 8]) error($sformatf("%s: the sweep missed offset %0d", what, offset));
+  endfunction
+
+  // lost while the core's bit must still be one, kept once it must have dropped
+  function automatic bit drop_allowed(input int offset, input bit kept);
+    return !(offset < TAKE_FIRST && kept) && !(offset >= TAKE_LAST && !kept);
+  endfunction
+
+  // credit_overflow around the take: recorded and cleared at the next edge, or lost, and never seen late
+  task automatic take_trial(input int delay, input int shift);
+    logic [31:0] data;
+    int raised;
+    int offset;
+    int cycle;
+    int limit;
+    bit seen;
+    core_cycles(shift);
+    fork
+      begin
+        fabric_cycles(20);
+        write_clear(1'b1);
+      end
+      begin
+        core_cycles(delay);
+        credit_over(0, raised);
+      end
+    join
+    offset = raised - clear_sample;
+    limit = clear_sample + TAKE_LAST + STATUS_AGE + 2;
+    seen = 1'b0;
+    do begin
+      read_at(REG_ERRORS, data, cycle);
+      if (data[5]) begin
+        seen = 1'b1;
+        if (offset >= TAKE_LAST || cycle > limit)
+          error($sformatf("credit_overflow raised %0d cycles from the first sample of a clear reads back %0d cycles after it",
+                          offset, cycle - clear_sample));
+      end
+    end while (cycle <= limit + 8);
+    reg_expect(REG_ERRORS, 32'h0, '1, $sformatf("overflow at offset %0d of a clear, under the clear", offset));
+    write_clear(1'b0);
+    core_cycles(64);
+    reg_expect(REG_ERRORS, 32'h0, '1, $sformatf("overflow at offset %0d of a clear, after the clear", offset));
+    sweep_note(offset, seen);
+  endtask
+
+  task automatic drop_trial(input int delay, input int shift);
+    logic [31:0] data;
+    int raised;
+    int offset;
+    core_cycles(shift);
+    fork
+      begin
+        fabric_cycles(4);
+        write_clear(1'b0);
+      end
+      begin
+        core_cycles(delay);
+        credit_over(0, raised);
+      end
+    join
+    offset = raised - clear_sample;
+    core_cycles(64);
+    reg_read(REG_ERRORS, data);
+    if (data[4:0] != 0 || !drop_allowed(offset, data[5]))
+      error($sformatf("credit_overflow at offset %0d of a dropped clear: ERRORS reads %h", offset, data));
+    sweep_note(offset, data[5]);
+    write_clear(1'b1);
+    wait_cleared($sformatf("after the drop at offset %0d", offset));
+  endtask
+
+  task automatic fabric_trial(input int delay, input int shift);
+    logic [31:0] data;
+    int raised;
+    int offset;
+    core_cycles(shift);
+    fork
+      fabric_reset_clear(8);
+      begin
+        core_cycles(delay);
+        credit_over(0, raised);
+      end
+    join
+    offset = raised - clear_sample;
+    core_cycles(64);
+    reg_expect(REG_CONTROL, 32'h0, 32'h3, "CONTROL after a fabric reset under CONTROL.clear");
+    reg_read(REG_ERRORS, data);
+    if (data[4:0] != 0 || !drop_allowed(offset, data[5]))
+      error($sformatf("credit_overflow at offset %0d of a fabric reset under CONTROL.clear: ERRORS reads %h", offset, data));
+    sweep_note(offset, data[5]);
+    write_clear(1'b1);
+    wait_cleared($sformatf("after the fabric reset at offset %0d", offset));
+  endtask
+
+  // A pass starts at the edge after its closing beat. Starting before the core's bit drops, it keeps
+  // the bit until its end entry, so its no_tree flag and its count are lost together.
+  task automatic pass_trial(input int delay, input int shift);
+    logic [31:0] data;
+    logic [31:0] passes;
+    logic [31:0] flits;
+    int offset;
+    bit kept;
+    core_cycles(shift);
+    fork
+      begin
+        fabric_cycles(6);
+        write_clear(1'b0);
+      end
+      begin
+        core_cycles(delay);
+        send_pass(0);
+      end
+    join
+    offset = pass_close_cycle + 1 - clear_sample;
+    wait_streams(2000, $sformatf("pass with no tree at offset %0d", offset));
+    core_cycles(64);
+    reg_read(REG_ERRORS, data);
+    reg_read(REG_PASSES, passes);
+    reg_read(REG_FLITS_SENT, flits);
+    kept = data[0];
+    if (data[5:1] != 0 || !drop_allowed(offset, kept))
+      error($sformatf("pass with no tree starting at offset %0d of a dropped clear: ERRORS reads %h", offset, data));
+    if (passes != 32'(kept) || flits > LANES || (kept && flits != LANES))
+      error($sformatf("pass with no tree starting at offset %0d of a dropped clear: ERRORS %h, PASSES %0d, FLITS_SENT %0d",
+                      offset, data, passes, flits));
+    sweep_note(offset, kept);
+    write_clear(1'b1);
+    wait_cleared($sformatf("after the pass at offset %0d", offset));
+  endtask
+
+  // a snapshot in the clear's first cycle: old values for at most one status age, then zero in every register
+  task automatic snapshot_trial(input int delay, output int stale_last, output int zero_first);
+    logic [31:0] old [2];
+    logic [31:0] data;
+    logic [11:0] address;
+    string name;
+    int cycle;
+    int limit;
+    send_pass(2);
+    wait_streams(2000, "child_order before a clear");
+    core_cycles(64 + delay);
+    reg_read(REG_ERRORS, old[0]);
+    reg_read(REG_PASSES, old[1]);
+    if (old[0] == 0 || old[1] == 0) error($sformatf("ERRORS %h and PASSES %0d before a clear", old[0], old[1]));
+    write_clear(1'b1);
+    limit = clear_sample + TAKE_LAST + STATUS_AGE + 2;
+    stale_last = -1000;
+    zero_first = 1000;
+    cycle = clear_sample;
+    for (int turn = 0; cycle <= limit + 8; turn++) begin
+      address = turn % 2 == 0 ? REG_ERRORS : REG_PASSES;
+      name = turn % 2 == 0 ? "ERRORS" : "PASSES";
+      read_at(address, data, cycle);
+      if (data == 0) begin
+        if (cycle - clear_sample < zero_first) zero_first = cycle - clear_sample;
+      end else if (data == old[turn % 2]) begin
+        stale_last = cycle - clear_sample;
+        if (zero_first < 1000)
+          error($sformatf("%s reads %h %0d cycles after CONTROL.clear reached the core, after a read of zero", name, data,
+                          cycle - clear_sample));
+        else if (cycle > limit)
+          error($sformatf("%s reads %h %0d cycles after CONTROL.clear reached the core", name, data, cycle - clear_sample));
+      end else begin
+        error($sformatf("%s reads %h under CONTROL.clear, neither %h nor zero", name, data, old[turn % 2]));
+      end
+    end
+    write_clear(1'b0);
+    core_cycles(20);
+    forget_counts();
+  endtask
+
+  task automatic run_clear_errors();
+    int flagged [4] = '{2, 6, 12, 16};
+    logic [31:0] flits;
+    int pass_flits;
+    int stale_last;
+    int zero_first;
+    int stale_most;
+    int zero_least;
+    int busy_reads;
+    ni_settings(CREDIT_MAX, 100, 0);
+    result_rate = 30;
+
+    // every flag recorded
+    send_pass(0);
+    wait_streams(2000, "pass with no tree");
+    foreach (flagged[i]) begin
+      load_tree(flagged[i] - 1, 10);
+      send_pass(flagged[i]);
+      wait_streams(5000, $sformatf("pass step %0d", flagged[i]));
+    end
+    lane_overflow();
+    overflow_expected = 1'b1;
+    expect_counters("every flag raised");
+
+    // the clearing sequence up to its zero reads
+    clear_begin("every flag raised", busy_reads);
+    reg_expect(REG_CONTROL, 32'h3, 32'h3, "CONTROL with hold and clear");
+    forget_counts();
+
+    // passes let through under the clear: their flags are lost
+    reg_write(REG_CONTROL, 32'h2);
+    send_pass(16);
+    wait_streams(5000, "walk_bound under CONTROL.clear");
+    load_tree(1, 10);
+    send_pass(2);
+    wait_streams(5000, "child_order under CONTROL.clear");
+    lane_overflow();
+    expect_zero("flags raised under CONTROL.clear");
+
+    // the sequence's end: nothing recorded, then new flags count again
+    reg_write(REG_CONTROL, 32'h3);
+    clear_end();
+    forget_counts();
+    expect_zero("after the clearing sequence");
+    load_tree(11, 10);
+    send_pass(12);
+    wait_streams(5000, "stack_full after CONTROL.clear");
+    lane_overflow();
+    overflow_expected = 1'b1;
+    expect_counters("flags after CONTROL.clear");
+
+    // written and overwritten within one pass: never taken
+    settle_credits();
+    ni_hold_all(1'b1);
+    send_pass(12);
+    core_cycles(200);
+    reg_write(REG_CONTROL, 32'h2);
+    core_cycles(20);
+    reg_write(REG_CONTROL, 32'h0);
+    core_cycles(20);
+    ni_settings(CREDIT_MAX, 100, 0);
+    wait_streams(6000, "stack_full pass with CONTROL.clear written and overwritten");
+    expect_counters("CONTROL.clear written and overwritten within one pass");
+
+    // written during a pass: taken after its end entry, which clears the pass's own flags too
+    settle_credits();
+    ni_hold_all(1'b1);
+    send_pass(12);
+    core_cycles(200);
+    write_clear(1'b1);
+    core_cycles(100);
+    expect_status(1'b1, 1'b1, step_nodes(11), "stalled pass with CONTROL.clear set");
+    reg_expect(REG_ERRORS, 32'h28, '1, "ERRORS while a pass holds CONTROL.clear off");
+    reg_expect(REG_PASSES, 32'(passes_started - counter_base_passes - 1), '1, "PASSES while a pass holds CONTROL.clear off");
+    reg_expect(REG_FLITS_SENT, 32'(flits_seen - counter_base_flits), '1, "FLITS_SENT while a pass holds CONTROL.clear off");
+    ni_settings(CREDIT_MAX, 100, 0);
+    wait_streams(6000, "stack_full pass ending under CONTROL.clear");
+    forget_counts();
+    expect_zero("after a pass that ended with CONTROL.clear set");
+
+    // started under the clear: the bit stays until its end entry, so its flags are lost
+    settle_credits();
+    ni_hold_all(1'b1);
+    send_pass(12);
+    pass_flits = 0;
+    for (int lane = 0; lane < LANES; lane++) pass_flits += step_lane_count(12, lane);
+    core_cycles(200);
+    write_clear(1'b0);
+    core_cycles(100);
+    reg_expect(REG_CONTROL, 32'h0, 32'h3, "CONTROL.clear dropped during a pass");
+    core_cycles(64);
+    reg_expect(REG_PASSES, 32'h0, '1, "PASSES during a pass that started under CONTROL.clear");
+    reg_expect(REG_NODES_TESTED, 32'h0, '1, "NODES_TESTED during a pass that started under CONTROL.clear");
+    reg_expect(REG_ISSUE_STALLS, 32'h0, '1, "ISSUE_STALLS during a pass that started under CONTROL.clear");
+    ni_settings(CREDIT_MAX, 100, 0);
+    wait_streams(6000, "stack_full pass started under CONTROL.clear");
+    core_cycles(64);
+    reg_expect(REG_ERRORS, 32'h0, '1, "ERRORS after a pass that started under CONTROL.clear");
+    reg_expect(REG_PASSES, 32'h0, '1, "PASSES after a pass that started under CONTROL.clear");
+    reg_expect(REG_NODES_TESTED, 32'h0, '1, "NODES_TESTED after a pass that started under CONTROL.clear");
+    reg_read(REG_FLITS_SENT, flits);
+    if (flits < 3 || flits > 32'(pass_flits))
+      error($sformatf("FLITS_SENT reads %0d after a pass of %0d flits whose end flits left after the clear", flits, pass_flits));
+    forget_counts();
+    counter_base_flits = flits_seen - int'(flits);
+    send_pass(12);
+    wait_streams(5000, "stack_full after a pass under CONTROL.clear");
+    expect_counters("flags after a pass that started under CONTROL.clear");
+
+    // the sequence with a long pass in the walker: hold waits for it, and its flags are cleared too
+    settle_credits();
+    ni_hold_all(1'b1);
+    send_pass(12);
+    core_cycles(200);
+    fork
+      clear_begin("with a stalled pass", busy_reads);
+      begin
+        core_cycles(300);
+        ni_settings(CREDIT_MAX, 100, 0);
+      end
+    join
+    if (busy_reads == 0) error("the clearing sequence saw no pass in the walker or pack");
+    wait_streams(6000, "stack_full pass under the clearing sequence");
+    clear_end();
+    forget_counts();
+    expect_zero("after the clearing sequence with a stalled pass");
+
+    // a pass waiting on the hold starts after the clear has fallen, so its flags stay
+    clear_begin("before a waiting pass", busy_reads);
+    forget_counts();
+    send_pass(12);
+    flits_forbidden = 1'b1;
+    core_cycles(100);
+    flits_forbidden = 1'b0;
+    clear_end();
+    wait_streams(5000, "stack_full pass released by the clearing sequence");
+    expect_counters("pass released by the clearing sequence");
+
+    // overflow around the take, from well before it to after it
+    clear_begin("before the take sweep", busy_reads);
+    clear_end();
+    core_cycles(20);
+    settle_credits();
+    ni_hold[0] = 1'b1;
+    core_cycles(4);
+    sweep_start();
+    for (int delay = 0; delay < 30; delay += 3) take_trial(delay, 0);
+    for (int trial = 0; trial < 72; trial++) take_trial(30 + trial / 4, trial % 4);
+    sweep_end("clear taken", "read back", "never seen");
+
+    // snapshot in the first cycle of the clear
+    ni_hold[0] = 1'b0;
+    load_tree(1, 0);
+    forget_counts();
+    stale_most = -1000;
+    zero_least = 1000;
+    for (int delay = 0; delay < 12; delay++) begin
+      snapshot_trial(delay, stale_last, zero_first);
+      if (stale_last > stale_most) stale_most = stale_last;
+      if (zero_first < zero_least) zero_least = zero_first;
+    end
+    $display("snapshot: old values read up to %0d cycles after the first sample of a clear, zero from %0d", stale_most, zero_least);
+    if (stale_most <= TAKE_LAST) error("the snapshot sweep read no old value after the clear could be taken");
+
+    // overflow around the drop
+    settle_credits();
+    ni_hold[0] = 1'b1;
+    core_cycles(4);
+    write_clear(1'b1);
+    wait_cleared("before the drop sweep");
+    sweep_start();
+    for (int trial = 0; trial < 64; trial++) drop_trial(trial / 4, trial % 4);
+    sweep_end("clear dropped", "kept", "lost");
+
+    // fabric reset under the clear
+    sweep_start();
+    for (int trial = 0; trial < 56; trial++) fabric_trial(trial / 4, trial % 4);
+    sweep_end("fabric reset", "kept", "lost");
+
+    // core reset under the clear: taken again as the core leaves the reset, before any flag can be raised
+    core_reset_start(16);
+    core_cycles(4);
+    extra_credit[0] = CREDIT_MAX + 1;
+    core_reset_wait();
+    while (extra_credit[0] > 0) @(negedge core_clk);
+    core_cycles(3);
+    outstanding[0] = CREDIT_MAX;
+    ni_hold[0] = 1'b0;
+    send_pass(0);
+    wait_streams(2000, "pass with no tree after a core reset under CONTROL.clear");
+    reg_expect(REG_CONTROL, 32'h2, 32'h3, "CONTROL.clear after a core reset");
+    forget_counts();
+    expect_zero("after a core reset under CONTROL.clear");
+
+    // no-tree passes around the drop
+    sweep_start();
+    for (int trial = 0; trial < 64; trial++) pass_trial(trial / 4, trial % 4);
+    sweep_end("pass start", "kept", "lost");
+
+    write_clear(1'b0);
+    core_cycles(20);
+    forget_counts();
+    send_pass(0);
+    wait_streams(2000, "pass with no tree after the sweeps");
+    expect_counters("after the sweeps");
+  endtask
+
   // main
 
   initial begin : main
@@ -1798,6 +2321,7 @@
       "backpressure": read_suite("backpressure");
       "malformed": read_suite("malformed");
       "races": read_suite("races");
+      "clear_errors": read_suite("malformed");
       "opening": read_suite("opening");
       "core_reset", "fabric_reset", "both_resets", "crossing", "handshake": read_suite("resets");
       default: fail({"unknown test ", test_name});
@@ -1819,6 +2343,7 @@
       "handshake": run_handshake();
       "races": run_races();
       "opening": run_opening();
+      "clear_errors": run_clear_errors();
       default: ;
     endcase
     core_cycles(20);
