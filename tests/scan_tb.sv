`timescale 1ns / 1ps

module scan_tb;

  `include "chains.svh"

  localparam int EXTRA = 200;

  logic         tester_clk = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  logic [511:0] result_out_data;
  logic         result_out_valid;
  logic         stream_valid;
  logic [2:0]   stream_lane;
  logic [255:0] stream_data;
  logic         load_ready;
  logic         pass_ready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // shift mode: both clock ports on the tester clock, scan_en high, functional inputs quiet
  let_builder dut (
    .core_clk        (tester_clk),
    .core_rst_n      (1'b1),
    .fabric_clk      (tester_clk),
    .fabric_rst_n    (1'b1),
    .result_in_data  ('0),
    .result_in_valid (1'b0),
    .result_out_data (result_out_data),
    .result_out_valid(result_out_valid),
    .stream_valid    (stream_valid),
    .stream_lane     (stream_lane),
    .stream_data     (stream_data),
    .stream_credit   ('0),
    .load_valid      (1'b0),
    .load_ready      (load_ready),
    .load_last       (1'b0),
    .load_data       ('0),
    .pass_valid      (1'b0),
    .pass_ready      (pass_ready),
    .pass_data       ('0),
    .ahb_hsel        (1'b0),
    .ahb_haddr       ('0),
    .ahb_htrans      ('0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       ('0),
    .ahb_hburst      ('0),
    .ahb_hprot       ('0),
    .ahb_hwdata      ('0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #5 tester_clk = ~tester_clk;

  function automatic int longest();
    int result = 0;
    foreach (CHAIN_LENGTH[chain]) result = CHAIN_LENGTH[chain] > result ? CHAIN_LENGTH[chain] : result;
    return result;
  endfunction

  localparam int CYCLES = longest() + EXTRA;

  // a different 32-bit LFSR stream for each chain
  logic [7:0] pattern [CYCLES];
  int errors [8];
  int checked [8];

  initial begin
    logic [31:0] state;
    state = 32'hACE1_2468;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < 8; chain++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[cycle][chain] = state[0];
      end
    end
  end

  // after posedge number cycle, the last flop of a chain holds the bit shifted in at
  // cycle - length; bits go in and out at the falling edge, away from the clock
  initial begin
    @(negedge tester_clk);
    scan_in = pattern[0];
    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      @(negedge tester_clk);
      for (int chain = 0; chain < 8; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = pattern[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERT[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors[chain]++;
          end
        end
      end
      scan_in = pattern[cycle];
    end
    for (int chain = 0; chain < 8; chain++)
      $display("chain %0d: %0d flops, %0s, %0d bits checked, %0d wrong", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERT[chain] ? "inverting" : "not inverting", checked[chain], errors[chain]);
    if (errors.sum() != 0 || checked.sum() == 0) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
