// After any sequence of loads and core resets that starts in a core reset, a read of node A
// below the loaded count returns the beat last loaded at A. A record read (issue) gives the low
// half of the beat in record three cycles later, and a payload read gives the high half with
// payload_valid two cycles later. A is one free address held constant, so the proof covers every
// half, word and bank.
//
// Left out:
// - Every store macro is cut to its word A[8:1], a register written as the macro writes it, and
//   only the two macros of bank A[10:9] keep even that word. Every other read gives free data, so
//   nothing is proved of two addresses together. The zero half after an even load_last, words at
//   or past the count and words written before a core reset are not checked.
// - The cut gives free data in each cycle after a read of another word or a cycle without a read,
//   where the macro model gives x or holds its last read.
// - A read is checked only if it is issued while the tree is loaded, in a cycle without a beat,
//   and no core reset comes before its data. Reads during a load are not checked.
// - The number of writes, their banks and the gate pulses are checked only through their effect
//   on word A.
// - scan_en is 0, and every gate is its kit cell's function taken as an enable of the one clock,
//   so gate timing, glitches and shift are not covered. Power-up without a core reset is not
//   covered.
module store_proof #(
  parameter bit INVARIANTS = 1'b1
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

  // start in core reset
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      start_in_reset: assume (!rst_n);
    end
  end

  // macro cut on the word that holds A
  logic [255:0] record_words [BANKS];
  logic [255:0] payload_words [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    always_comb begin
      record_cut: assume (u_store.g_bank[bank].u_record.u_macro.watched == (watch_address[10:9] == bank) &&
                          u_store.g_bank[bank].u_record.u_macro.watch_word == watch_address[8:1]);
      payload_cut: assume (u_store.g_bank[bank].u_payload.u_macro.watched == (watch_address[10:9] == bank) &&
                           u_store.g_bank[bank].u_payload.u_macro.watch_word == watch_address[8:1]);
    end

    assign record_words[bank] = u_store.g_bank[bank].u_record.u_macro.word;
    assign payload_words[bank] = u_store.g_bank[bank].u_payload.u_macro.word;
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
  always_comb begin
    if (!first) begin
      count_match: assert (node_count == loaded_count && loading == in_load &&
                           tree_loaded == (!in_load && loaded_count != '0));
    end
  end

  // The relations below make the induction close. They are asserted as well, and a bounded
  // check of the reads alone leaves them out.
  logic invariants;

  assign invariants = INVARIANTS && !first;

  // load index and count
  always_comb begin
    if (invariants) begin
      index_match: assert (u_store.write_index == next_address);
      load_shape: assert (in_load ? loaded_count == {1'b0, next_address} && loaded_count != '0 :
                                    next_address == '0 && loaded_count <= 12'(NODES));
    end
  end

  // a store write is the last beat taken, to its own bank of both stores
  always_comb begin
    if (invariants && u_store.write_q) begin
      write_target: assert ({1'b0, u_store.record_addr} + 1'b1 == loaded_count &&
                            u_store.payload_addr_q == u_store.record_addr &&
                            u_store.record_enable == BANKS'(1) << u_store.record_addr[10:9] &&
                            u_store.payload_enable == BANKS'(1) << u_store.record_addr[10:9]);
    end
  end

  // beat at A: held, on its way to the macros, or in the word
  logic         watch_taken;
  logic         watch_held;
  logic         watch_pending;
  logic [255:0] pair_beat;
  logic [255:0] record_word;
  logic [255:0] payload_word;
  logic [255:0] watch_stored;

  assign watch_taken = {1'b0, watch_address} < loaded_count;
  assign watch_held = loaded_count == {1'b0, watch_address} + 1'b1 && !watch_address[0];
  assign watch_pending = u_store.write_q && u_store.record_addr[10:1] == watch_address[10:1];
  assign pair_beat = {u_store.pair_payload, u_store.pair_record};

  assign record_word = record_words[watch_address[10:9]];
  assign payload_word = payload_words[watch_address[10:9]];
  assign watch_stored = watch_address[0] ? {payload_word[255:128], record_word[255:128]} :
                                           {payload_word[127:0], record_word[127:0]};

  always_comb begin
    if (invariants && watch_held) begin
      held_beat: assert (pair_beat == watch_beat);
    end
    if (invariants && watch_taken && watch_pending) begin
      pending_beat: assert ((watch_address[0] ? u_store.write_data : pair_beat) == watch_beat);
    end
    if (invariants && watch_taken && !watch_pending && !(watch_held && in_load)) begin
      stored_beat: assert (watch_stored == watch_beat);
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

  // reads that the cover task must reach, in both halves
  always_comb begin
    record_even: cover (record_check[3] && !watch_address[0]);
    record_odd: cover (record_check[3] && watch_address[0]);
    payload_even: cover (payload_check[2] && !watch_address[0]);
    payload_odd: cover (payload_check[2] && watch_address[0]);
  end

endmodule
