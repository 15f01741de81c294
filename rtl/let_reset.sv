module let_reset (
  input  logic clk,
  input  logic port_rst_n,
  output logic rst_n
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= port_rst_n;
    stage2_n <= stage1_n;
  end

  assign rst_n = stage2_n;

endmodule
