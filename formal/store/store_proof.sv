// After any sequence of loads and core resets that starts in a core reset, a read of node A
// below the loaded count returns the beat last loaded at A. A record read (issue) gives the low
// half of the beat in record three cycles later, and a payload read gives the high half with
// payload_valid two cycles later. A is one free address held constant, so the proof covers every
// half, word and bank. Every macro write follows the specification's access rule, and after a
// load that ends on an even address the odd half of its last word is zero.
//
// Left out:
// - Every store macro is cut to its word A[8:1], a register written as the macro writes it, and
//   only the two macros of bank A[10:9] keep even that word. Every other read gives free data, so
//   nothing is proved of two addresses together. Words at or past the count, other than the
//   zero odd half after an even last beat, and words written before a core reset are not checked.
// - The cut gives free data in each cycle after a read of another word or a cycle without a read,
//   where the macro model gives x or holds its last read.
// - Reads are assumed to wait for the load (reads_outside_load): no issue or payload_read while
//   loading or in a cycle with a beat, as the interface manual (let_builder interface, section
//   Where requests meet) requires of the walker, sender and pack. The store read checker, bound
//   into let_store over the twelve bench runs, discharges it. The assumption carries weight,
//   because a read that meets an even beat takes the write address and returns the old word
//   flagged valid.
// - A read is checked only if no core reset comes before its data.
// - Macro reads are checked only through the data they return, so a needless read enable or
//   gate pulse is not caught.
// - scan_en is 0, and every gate is its kit cell's function taken as an enable of the one clock,
//   so gate timing, glitches and shift are not covered. Power-up without a core reset is not
//   covered.
// - Task midload starts in a load from the relations alone and runs seven cycles from a write
//   index of 252 to 255, so it searches for faults near address 256 and proves nothing.
module store_proof #(
  parameter bit READS_ONLY = 1'b0,
  parameter bit START_IN_LOAD = 1'b0
) (
  input logic         clk,
  input logic         rst_n,
  input logic         port_rst_n,
  input logic         load_valid,
  input logic         load_last,
  input logic [255:0] load_data,
  input logic         pass_busy_next,
  input logic         issue,
  input logic [10:0]  issue_addr,
  input logic         payload_read,
  input logic [10:0]  payload_addr
);

  localparam int NODES = 2048;
  localparam int BANKS = 4;

  logic         load_ready;
  logic         load_accept;
  logic [127:0] record;
  logic         payload_valid;
  logic [127:0] payload;
  logic         loading;
  logic         tree_loaded;
  logic [11:0]  node_count;

  let_store u_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .scan_en       (1'b0),
    .load_valid    (load_valid),
    .load_last     (load_last),
    .load_data     (load_data),
    .load_ready    (load_ready),
    .load_accept   (load_accept),
    .pass_busy_next(pass_busy_next),
    .issue         (issue),
    .issue_addr    (issue_addr),
    .record        (record),
    .payload_read  (payload_read),
    .payload_addr  (payload_addr),
    .payload_valid (payload_valid),
    .payload       (payload),
    .loading       (loading),
    .tree_loaded   (tree_loaded),
    .node_count    (node_count)
  );

  // watched node
  logic [10:0] watch_address;

  store_free_constant #(11) u_watch_address (.value(watch_address));

  // first cycle
  logic first = 1'b1;
  logic started;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  assign started = START_IN_LOAD || !first;

  // reads wait for the load
  always_comb begin
    reads_outside_load: assume (!(issue || payload_read) || !(loading || load_accept));
  end

  // macro cut on the word that holds A
  logic [255:0] record_words [BANKS];
  logic [255:0] payload_words [BANKS];
  logic [BANKS-1:0] record_writes;
  logic [BANKS-1:0] payload_writes;
  logic [7:0]   record_write_words [BANKS];
  logic [7:0]   payload_write_words [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    always_comb begin
      record_cut: assume (u_store.g_bank[bank].u_record.u_macro.watched == (watch_address[10:9] == bank) &&
                          u_store.g_bank[bank].u_record.u_macro.watch_word == watch_address[8:1]);
      payload_cut: assume (u_store.g_bank[bank].u_payload.u_macro.watched == (watch_address[10:9] == bank) &&
                           u_store.g_bank[bank].u_payload.u_macro.watch_word == watch_address[8:1]);
    end

    assign record_words[bank] = u_store.g_bank[bank].u_record.u_macro.word;
    assign payload_words[bank] = u_store.g_bank[bank].u_payload.u_macro.word;

    // macro writes at the pins
    assign record_writes[bank] = u_store.g_bank[bank].u_record.u_macro.ce_in && u_store.g_bank[bank].u_record.u_macro.we_in;
    assign payload_writes[bank] = u_store.g_bank[bank].u_payload.u_macro.ce_in && u_store.g_bank[bank].u_payload.u_macro.we_in;
    assign record_write_words[bank] = u_store.g_bank[bank].u_record.u_macro.addr_in;
    assign payload_write_words[bank] = u_store.g_bank[bank].u_payload.u_macro.addr_in;
  end

  // reference load: beats from address 0 until load_last or the 2,048th beat
  logic [10:0]  next_address;
  logic [11:0]  loaded_count;
  logic         in_load;
  logic         beat_final;
  logic [255:0] watch_beat;

  assign beat_final = load_last || next_address == 11'(NODES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_address <= '0;
      loaded_count <= '0;
      in_load <= 1'b0;
    end else if (load_accept) begin
      next_address <= beat_final ? '0 : next_address + 1'b1;
      loaded_count <= {1'b0, next_address} + 1'b1;
      in_load <= !beat_final;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && load_accept && next_address == watch_address) begin
      watch_beat <= load_data;
    end
  end

  // the count at the ports, from the cycle after the reset
  logic count_ok;

  assign count_ok = node_count == loaded_count && loading == in_load &&
                    tree_loaded == (!in_load && loaded_count != '0);

  always_comb begin
    if (started) begin
      count_match: assert (count_ok);
    end
  end

  // access rule: a write in the cycle after an odd beat or an even last beat, to the bank and
  // word of that beat, in both stores, and no other write
  logic             write_due;
  logic [10:0]      write_address;
  logic [BANKS-1:0] due_banks;
  logic             access_ok;

  always_ff @(posedge clk) begin
    write_due <= rst_n && load_accept && (next_address[0] || load_last);
    write_address <= next_address;
  end

  assign due_banks = write_due ? BANKS'(1) << write_address[10:9] : '0;
  assign access_ok = record_writes == due_banks && payload_writes == due_banks &&
                     (!write_due || record_write_words[write_address[10:9]] == write_address[8:1] &&
                                    payload_write_words[write_address[10:9]] == write_address[8:1]);

  // odd half of A's word after an even last beat there, until the word is written again
  logic [255:0] record_word;
  logic [255:0] payload_word;
  logic         zero_half;
  logic         zero_ok;

  assign record_word = record_words[watch_address[10:9]];
  assign payload_word = payload_words[watch_address[10:9]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_half <= 1'b0;
    end else if (write_due && write_address[10:1] == watch_address[10:1]) begin
      zero_half <= !write_address[0];
    end
  end

  assign zero_ok = !zero_half || record_word[255:128] == '0 && payload_word[255:128] == '0;

  // the reads task checks the reads alone
  logic checked;

  assign checked = !READS_ONLY && started;

  always_comb begin
    if (checked) begin
      access_rule: assert (access_ok);
      odd_zero: assert (zero_ok);
    end
  end

  // The relations below make the induction close. They are asserted as well.

  // load index and count
  logic index_ok;
  logic shape_ok;

  assign index_ok = u_store.write_index == next_address;
  assign shape_ok = in_load ? loaded_count == {1'b0, next_address} && loaded_count != '0 :
                              next_address == '0 && loaded_count <= 12'(NODES);

  // a store write is the last beat taken, to its own bank of both stores, and an even one ends
  // the load
  logic target_ok;
  logic due_ok;

  assign target_ok = !u_store.write_q ||
                     {1'b0, u_store.record_addr} + 1'b1 == loaded_count &&
                     u_store.payload_addr_q == u_store.record_addr &&
                     u_store.record_enable == BANKS'(1) << u_store.record_addr[10:9] &&
                     u_store.payload_enable == BANKS'(1) << u_store.record_addr[10:9];
  assign due_ok = !write_due || {1'b0, write_address} + 1'b1 == loaded_count && (write_address[0] || !in_load);

  // beat at A: held, on its way to the macros, or in the word
  logic         watch_taken;
  logic         watch_held;
  logic         watch_pending;
  logic [255:0] pair_beat;
  logic [255:0] watch_stored;
  logic         held_ok;
  logic         pending_ok;
  logic         stored_ok;

  assign watch_taken = {1'b0, watch_address} < loaded_count;
  assign watch_held = loaded_count == {1'b0, watch_address} + 1'b1 && !watch_address[0];
  assign watch_pending = u_store.write_q && u_store.record_addr[10:1] == watch_address[10:1];
  assign pair_beat = {u_store.pair_payload, u_store.pair_record};
  assign watch_stored = watch_address[0] ? {payload_word[255:128], record_word[255:128]} :
                                           {payload_word[127:0], record_word[127:0]};

  assign held_ok = !watch_held || pair_beat == watch_beat;
  assign pending_ok = !(watch_taken && watch_pending) ||
                      (watch_address[0] ? u_store.write_data : pair_beat) == watch_beat;
  assign stored_ok = !(watch_taken && !watch_pending && !(watch_held && in_load)) ||
                     watch_stored == watch_beat;

  always_comb begin
    if (checked) begin
      index_match: assert (index_ok);
      load_shape: assert (shape_ok);
      write_target: assert (target_ok);
      due_beat: assert (due_ok);
      held_beat: assert (held_ok);
      pending_beat: assert (pending_ok);
      stored_beat: assert (stored_ok);
    end
  end

  // Task midload starts with every relation and rule holding, a few beats below address 256. That
  // is the first address whose bits 9:8 differ from the bank bits 10:9, so a fault there shows
  // within a few cycles and not after 256 beats.
  always_comb begin
    if (first && !START_IN_LOAD) begin
      start_in_reset: assume (!rst_n);
    end
    if (first && START_IN_LOAD) begin
      start_in_load: assume (rst_n && in_load && next_address >= 11'd252 && next_address <= 11'd255 &&
                             count_ok && access_ok && zero_ok && index_ok && shape_ok && target_ok &&
                             due_ok && held_ok && pending_ok && stored_ok);
    end
  end

  // reads of A once the tree is loaded
  logic         read_allowed;
  logic [3:1]   record_check = '0;
  logic [2:1]   payload_check = '0;
  logic [127:0] record_expected [3:1];
  logic [127:0] payload_expected [2:1];

  assign read_allowed = rst_n && !load_accept && !in_load && watch_taken;

  always_ff @(posedge clk) begin
    record_check[1] <= issue && issue_addr == watch_address && read_allowed;
    record_check[2] <= record_check[1] && rst_n;
    record_check[3] <= record_check[2];
    record_expected[1] <= watch_beat[127:0];
    record_expected[2] <= record_expected[1];
    record_expected[3] <= record_expected[2];

    payload_check[1] <= payload_read && payload_addr == watch_address && read_allowed;
    payload_check[2] <= payload_check[1] && rst_n;
    payload_expected[1] <= watch_beat[255:128];
    payload_expected[2] <= payload_expected[1];
  end

  always_comb begin
    if (record_check[3]) begin
      record_read: assert (record == record_expected[3]);
    end
    if (payload_check[2]) begin
      payload_read_data: assert (payload_valid && payload == payload_expected[2]);
    end
  end

  // what the cover tasks must reach
  if (START_IN_LOAD) begin : g_cover_load
    always_comb begin
      index_reaches_256: cover (u_store.write_index >= 11'd256);
      write_reaches_256: cover (write_due && write_address >= 11'd256);
    end
  end else begin : g_cover_reads
    always_comb begin
      record_even: cover (record_check[3] && !watch_address[0]);
      record_odd: cover (record_check[3] && watch_address[0]);
      payload_even: cover (payload_check[2] && !watch_address[0]);
      payload_odd: cover (payload_check[2] && watch_address[0]);
      odd_zero_held: cover (started && zero_half);
    end
  end

endmodule
