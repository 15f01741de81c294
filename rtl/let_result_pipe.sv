module let_result_pipe #(
  parameter int WIDTH = 512,
  parameter int SLICES = 4
) (
  input  logic             clk,
  input  logic             port_rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid
);

  localparam int SLICE_BITS = WIDTH / SLICES;

  logic                  stage1_valid;
  logic                  stage2_valid;

  // valid bits take the port reset so a beat right after reset is carried
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic                  stage1_clk;
    logic                  stage2_clk;
    logic [SLICE_BITS-1:0] stage1_data;
    logic [SLICE_BITS-1:0] stage2_data;

    let_clock_gate u_stage1_gate (
      .clk      (clk),
      .enable   (in_valid),
      .scan_en  (scan_en),
      .gated_clk(stage1_clk)
    );

    let_clock_gate u_stage2_gate (
      .clk      (clk),
      .enable   (stage1_valid),
      .scan_en  (scan_en),
      .gated_clk(stage2_clk)
    );

    always_ff @(posedge stage1_clk) begin
      stage1_data <= in_data[slice*SLICE_BITS +: SLICE_BITS];
    end

    always_ff @(posedge stage2_clk) begin
      stage2_data <= stage1_data;
    end

    assign out_data[slice*SLICE_BITS +: SLICE_BITS] = stage2_data;
  end

  assign out_valid = stage2_valid;

endmodule
