module let_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // every gate drives 128 to 152 flops, and the tree builder buffers past the gate
  ICGx4_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (scan_en),
    .GCLK(gated_clk)
  );

endmodule
