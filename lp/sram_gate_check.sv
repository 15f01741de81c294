// the gated release 1.3 wrapper, scan_en at 0, with a probe in place of the macro
module sram_gate_check #(
  parameter int ADDR_BITS = 6,
  parameter int DATA_BITS = 28
) (
  input logic                 clk,
  input logic                 enable,
  input logic                 write,
  input logic [ADDR_BITS-1:0] addr,
  input logic [DATA_BITS-1:0] wdata
);

  logic [DATA_BITS-1:0] rdata;
  logic                 macro_clk;
  logic                 macro_enable;
  logic                 macro_write;
  logic [ADDR_BITS-1:0] macro_addr;

  `WRAPPER u_wrapper (
    .clk    (clk),
    .scan_en(1'b0),
    .enable (enable),
    .write  (write),
    .addr   (addr),
    .wdata  (wdata),
    .rdata  (rdata)
  );

  assign {macro_addr, macro_write, macro_clk, macro_enable} = rdata[ADDR_BITS+2:0];

  // the check starts in a low phase of clk, where the gate's latch follows its enable
  initial assume (!clk);

  // the inputs come from flops of the same clock, so none of them moves at a rising edge
  always @($global_clock) begin
    if ($rose(clk)) begin
      assume ($stable({enable, write, addr, wdata}));
    end
  end

  // the macro sees a rising edge exactly at the rising edges of clk with enable high
  always @($global_clock) begin
    if ($rose(macro_clk)) begin
      assert ($rose(clk) && enable && macro_enable && macro_write == write && macro_addr == addr);
    end
    if ($rose(clk) && enable) begin
      assert ($rose(macro_clk));
    end
  end

endmodule

// macro probe: its address, write, clock and ce_in pins on the low bits of rd_out
module let_macro_probe #(
  parameter int ADDR_BITS = 6,
  parameter int DATA_BITS = 28
) (
  output logic [DATA_BITS-1:0] rd_out,
  input  logic [ADDR_BITS-1:0] addr_in,
  input  logic                 we_in,
  input  logic [DATA_BITS-1:0] wd_in,
  input  logic                 clk,
  input  logic                 ce_in
);

  assign rd_out = {{(DATA_BITS-ADDR_BITS-3){1'b0}}, addr_in, we_in, clk, ce_in};

endmodule

module fakeram_256x128 (output logic [127:0] rd_out, input logic [7:0] addr_in, input logic we_in,
                        input logic [127:0] wd_in, input logic clk, input logic ce_in);
  let_macro_probe #(8, 128) u_probe (.*);
endmodule

module fakeram7_64x256 (output logic [255:0] rd_out, input logic [5:0] addr_in, input logic we_in,
                        input logic [255:0] wd_in, input logic clk, input logic ce_in);
  let_macro_probe #(6, 256) u_probe (.*);
endmodule

module fakeram7_64x28 (output logic [27:0] rd_out, input logic [5:0] addr_in, input logic we_in,
                       input logic [27:0] wd_in, input logic clk, input logic ce_in);
  let_macro_probe #(6, 28) u_probe (.*);
endmodule

// function of the kit's clock gate cells: a latch open while CLK is low, then an AND
module let_icg_function (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_q;

  always_latch begin
    if (!CLK) begin
      open_q = ENA | SE;
    end
  end

  assign GCLK = CLK & open_q;

endmodule

module ICGx2_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  let_icg_function u_function (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  let_icg_function u_function (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
