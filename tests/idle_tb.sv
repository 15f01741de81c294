`timescale 1ns / 1ps

module idle_tb;

  localparam int IDLE_CYCLES = 1000;
  localparam int SETTLE_CYCLES = 16;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int FABRIC_RESET_CYCLES = 10;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  string vcd_file = "idle.vcd";

  wire [511:0] result_out_data;
  wire         result_out_valid;
  wire         stream_valid;
  wire [2:0]   stream_lane;
  wire [255:0] stream_data;
  wire         load_ready;
  wire         pass_ready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire [7:0]   scan_out;

  // every input quiet and known, the bus idle and not selected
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

  // resets
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        core_rst_n <= 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
        fabric_rst_n <= 1'b1;
      end
    join
  end

  // The dump starts at the window rather than being switched on there, because the power
  // tool takes the first time stamp of the file as the start of the activity window.
  initial begin
    void'($value$plusargs("vcd=%s", vcd_file));
    wait (core_rst_n === 1'b1 && fabric_rst_n === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    $timeformat(-9, 3, " ns", 0);
    $dumpfile(vcd_file);
    $dumpvars(0, dut);
    $display("idle window start %0t", $realtime);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    $display("idle window end %0t, %0d core cycles", $realtime, IDLE_CYCLES);
    $dumpflush;
    $finish;
  end

endmodule
