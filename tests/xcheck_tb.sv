`timescale 1ns / 1ps

module xcheck_tb;

  localparam int CHECK_CYCLES = 400;

  // reset lengths in cycles of each clock, above the minimums of 16 core and 8 fabric cycles
  int core_reset_cycles = 20;
  int fabric_reset_cycles = 10;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n;
  logic fabric_rst_n;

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
  logic [7:0]   scan_out;

  // every input quiet and known, every state element from X
  let_builder dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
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
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  always #0.588 core_clk = ~core_clk;
  always #1.0 fabric_clk = ~fabric_clk;

  // a length of zero never asserts that reset
  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles));
    core_rst_n = core_reset_cycles == 0;
    fabric_rst_n = fabric_reset_cycles == 0;
    fork
      begin
        repeat (core_reset_cycles) @(posedge core_clk);
        core_rst_n <= 1'b1;
      end
      begin
        repeat (fabric_reset_cycles) @(posedge fabric_clk);
        fabric_rst_n <= 1'b1;
      end
    join
  end

  // outputs are judged once both domains are out of reset, on the third edge after release
  localparam int OUTPUTS = 7;
  string names [OUTPUTS] = '{"load_ready", "pass_ready", "stream_valid", "result_out_valid",
                             "ahb_hreadyout", "ahb_hresp", "scan_out"};
  int unknown [OUTPUTS];
  int checked;
  logic [OUTPUTS-1:0] unknown_now;

  function automatic logic [OUTPUTS-1:0] is_x();
    return {$isunknown(scan_out), $isunknown(ahb_hresp), $isunknown(ahb_hreadyout),
            $isunknown(result_out_valid), $isunknown(stream_valid), $isunknown(pass_ready),
            $isunknown(load_ready)};
  endfunction

  initial begin
    fork
      begin
        wait (core_rst_n === 1'b1);
        repeat (3) @(posedge core_clk);
        wait (fabric_rst_n === 1'b1);
        repeat (3) @(posedge fabric_clk);
      end
      repeat (core_reset_cycles + 200) @(posedge core_clk);
    join_any
    disable fork;
    $timeformat(-9, 1, " ns", 0);
    $display("checked from %0t", $time);
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      checked++;
      unknown_now = is_x();
      for (int output_index = 0; output_index < OUTPUTS; output_index++)
        if (unknown_now[output_index]) unknown[output_index]++;
    end
    for (int output_index = 0; output_index < OUTPUTS; output_index++)
      $display("%0s: X in %0d of %0d cycles", names[output_index], unknown[output_index], checked);
    if (unknown.sum() != 0) $error("XCHECK FAIL");
    else $display("XCHECK PASS");
    $finish;
  end

endmodule
