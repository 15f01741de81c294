module let_stack #(
  parameter int WIDTH = 17
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic [WIDTH-1:0] top,
  output logic             nonempty,
  output logic             full
);

  localparam int PLACES = 64;
  localparam int MACRO_BITS = 28;
  localparam int INDEX_BITS = $clog2(PLACES);

  logic [INDEX_BITS:0]   depth;
  logic                  top_valid;
  logic                  memory_enable;
  logic                  memory_write;
  logic                  refill_valid;
  logic [INDEX_BITS-1:0] memory_addr;
  logic [MACRO_BITS-1:0] memory_wdata;
  logic [MACRO_BITS-1:0] memory_rdata;

  // the top entry lives in registers; the macro holds the entries below it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth <= '0;
      top_valid <= 1'b0;
      memory_enable <= 1'b0;
      refill_valid <= 1'b0;
    end else begin
      memory_enable <= (push & top_valid) | (pop & (depth != '0));
      refill_valid <= memory_enable & ~memory_write;
      if (clear) begin
        depth <= '0;
        top_valid <= 1'b0;
      end else if (push) begin
        top_valid <= 1'b1;
        depth <= depth + (INDEX_BITS+1)'(top_valid);
      end else if (pop) begin
        top_valid <= 1'b0;
        depth <= depth - (INDEX_BITS+1)'(depth != '0);
      end else if (refill_valid) begin
        top_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    memory_write <= push;
    memory_addr <= push ? depth[INDEX_BITS-1:0] : depth[INDEX_BITS-1:0] - 1'b1;
    memory_wdata <= MACRO_BITS'(top);
    if (push) begin
      top <= push_entry;
    end else if (refill_valid) begin
      top <= memory_rdata[WIDTH-1:0];
    end
  end

  let_sram_64x28 u_stack (
    .clk   (clk),
    .enable(memory_enable),
    .write (memory_write),
    .addr  (memory_addr),
    .wdata (memory_wdata),
    .rdata (memory_rdata)
  );

  assign nonempty = top_valid;
  assign full = top_valid & depth[INDEX_BITS];

endmodule
