// Duty of every macro and register group of the design on one bench run: the count of core (or
// fabric) cycles, after both resets have risen, in which the group's macro enable or load
// condition is high. It is bound into the bench and reads the design by hierarchical names, the
// same in release 1.1 and 1.3. It judges nothing: it prints one line a group, 'DUTY group high
// cycles', at the end of the run, for the power plan of release 1.3 (specification, Power).
module let_duty;

  localparam int BANKS = 4;
  localparam int ENTRIES = 16;

  longint core_cycles;
  longint fabric_cycles;
  longint record_read [BANKS];
  longint record_write [BANKS];
  longint payload_read [BANKS];
  longint payload_write [BANKS];
  longint queue_read;
  longint queue_write;
  longint stack_read;
  longint stack_write;
  longint write_data;
  longint record_reg;
  longint entry [ENTRIES];
  longint stream_out;
  longint stack_top;
  longint snapshot;
  longint counters;
  longint stack_gate;
  longint passes_gate;
  longint tested_gate;
  longint flits_gate;
  longint stalls_gate;
  longint copy;
  longint walker_valid [1:7];
  longint pack_path [1:3];
  longint issue;

  initial begin
    core_cycles = 0;
    fabric_cycles = 0;
    for (int b = 0; b < BANKS; b++) begin
      record_read[b] = 0;
      record_write[b] = 0;
      payload_read[b] = 0;
      payload_write[b] = 0;
    end
    for (int e = 0; e < ENTRIES; e++) entry[e] = 0;
    for (int s = 1; s <= 7; s++) walker_valid[s] = 0;
    for (int s = 1; s <= 3; s++) pack_path[s] = 0;
    queue_read = 0;
    queue_write = 0;
    stack_read = 0;
    stack_write = 0;
    write_data = 0;
    record_reg = 0;
    stream_out = 0;
    stack_top = 0;
    snapshot = 0;
    counters = 0;
    stack_gate = 0;
    passes_gate = 0;
    tested_gate = 0;
    flits_gate = 0;
    stalls_gate = 0;
    copy = 0;
    issue = 0;
  end

  wire running = let_builder_tb.core_rst_n & let_builder_tb.fabric_rst_n;

  always @(posedge let_builder_tb.core_clk) begin
    if (running) begin
      core_cycles++;
      for (int b = 0; b < BANKS; b++) begin
        if (let_builder_tb.dut.u_store.record_enable[b]) begin
          if (let_builder_tb.dut.u_store.write_q) record_write[b]++;
          else record_read[b]++;
        end
        if (let_builder_tb.dut.u_store.payload_enable[b]) begin
          if (let_builder_tb.dut.u_store.write_q) payload_write[b]++;
          else payload_read[b]++;
        end
      end
      if (let_builder_tb.dut.u_pack.write) queue_write++;
      else if (let_builder_tb.dut.u_pack.read) queue_read++;
      if (let_builder_tb.dut.u_walker.u_stack_control.memory_enable) begin
        if (let_builder_tb.dut.u_walker.u_stack_control.memory_write) stack_write++;
        else stack_read++;
      end
      if (let_builder_tb.dut.u_store.load_accept) write_data++;
      if (let_builder_tb.dut.u_store.record_read_valid) record_reg++;
      if (let_builder_tb.dut.u_pack.commit) entry[let_builder_tb.dut.u_pack.tail[3:0]]++;
      if (let_builder_tb.dut.u_pack.queue_valid | let_builder_tb.dut.u_pack.bypass) stream_out++;
      if (let_builder_tb.dut.u_walker.u_stack_control.push | let_builder_tb.dut.u_walker.u_stack_control.refill_valid) stack_top++;
      if (let_builder_tb.dut.u_status.request & ~let_builder_tb.dut.u_status.acknowledge) snapshot++;
      if (let_builder_tb.dut.u_status.pass_end_q | let_builder_tb.dut.u_status.tested_q | let_builder_tb.dut.u_status.stalled_q
          | let_builder_tb.dut.u_status.flit_sent | let_builder_tb.dut.u_status.clear) counters++;
      if (let_builder_tb.dut.u_walker.u_stack_control.push | let_builder_tb.dut.u_walker.u_stack_control.pop
          | let_builder_tb.dut.u_walker.u_stack_control.refill_valid | let_builder_tb.dut.u_walker.u_stack_control.clear
          | ~let_builder_tb.dut.u_walker.u_stack_control.rst_n) stack_gate++;
      if (let_builder_tb.dut.u_status.pass_end_q | let_builder_tb.dut.u_status.pass_end | let_builder_tb.dut.u_status.credit_overflow
          | let_builder_tb.dut.u_status.clear | ~let_builder_tb.dut.u_status.rst_n) passes_gate++;
      if (let_builder_tb.dut.u_status.tested_q | let_builder_tb.dut.u_status.clear | ~let_builder_tb.dut.u_status.rst_n) tested_gate++;
      if (let_builder_tb.dut.u_status.flit_sent | let_builder_tb.dut.u_status.clear | ~let_builder_tb.dut.u_status.rst_n) flits_gate++;
      if (let_builder_tb.dut.u_status.stalled_q | let_builder_tb.dut.u_status.clear | ~let_builder_tb.dut.u_status.rst_n) stalls_gate++;
      for (int s = 1; s <= 7; s++) if (let_builder_tb.dut.u_walker.valid[s]) walker_valid[s]++;
      if (let_builder_tb.dut.u_pack.path1_valid) pack_path[1]++;
      if (let_builder_tb.dut.u_pack.path2_valid) pack_path[2]++;
      if (let_builder_tb.dut.u_pack.path3_valid) pack_path[3]++;
      if (let_builder_tb.dut.u_walker.issue) issue++;
    end
  end

  always @(posedge let_builder_tb.fabric_clk) begin
    if (running) begin
      fabric_cycles++;
      if (let_builder_tb.dut.u_regs.request & let_builder_tb.dut.u_regs.acknowledge) copy++;
    end
  end

  final begin
    $display("DUTY core_cycles %0d", core_cycles);
    $display("DUTY fabric_cycles %0d", fabric_cycles);
    for (int b = 0; b < BANKS; b++) begin
      $display("DUTY record%0d_read %0d", b, record_read[b]);
      $display("DUTY record%0d_write %0d", b, record_write[b]);
      $display("DUTY payload%0d_read %0d", b, payload_read[b]);
      $display("DUTY payload%0d_write %0d", b, payload_write[b]);
    end
    $display("DUTY queue_read %0d", queue_read);
    $display("DUTY queue_write %0d", queue_write);
    $display("DUTY stack_read %0d", stack_read);
    $display("DUTY stack_write %0d", stack_write);
    $display("DUTY store_write_data %0d", write_data);
    $display("DUTY store_record %0d", record_reg);
    for (int e = 0; e < ENTRIES; e++) $display("DUTY pack_entry%0d %0d", e, entry[e]);
    $display("DUTY pack_stream_out %0d", stream_out);
    $display("DUTY stack_top %0d", stack_top);
    $display("DUTY status_snapshot %0d", snapshot);
    $display("DUTY status_counters %0d", counters);
    $display("DUTY stack_gate %0d", stack_gate);
    $display("DUTY passes_errors_gate %0d", passes_gate);
    $display("DUTY nodes_tested_gate %0d", tested_gate);
    $display("DUTY flits_sent_gate %0d", flits_gate);
    $display("DUTY issue_stalls_gate %0d", stalls_gate);
    $display("DUTY regs_copy %0d", copy);
    $display("DUTY walker_issue %0d", issue);
    for (int s = 1; s <= 7; s++) $display("DUTY walker_valid%0d %0d", s, walker_valid[s]);
    for (int s = 1; s <= 3; s++) $display("DUTY pack_path%0d_valid %0d", s, pack_path[s]);
  end

endmodule

bind let_builder_tb let_duty u_duty ();
