module let_status
  import let_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // handshake with the fabric
  input  logic                     fabric_in_reset,
  input  logic                     request,
  output logic                     acknowledge,
  output logic [SNAPSHOT_BITS-1:0] snapshot,

  // control, taken between passes
  input  logic                     clear_sync,
  input  logic                     walker_idle,

  // events
  input  logic                     pass_end,
  input  logic [FLAG_BITS-1:0]     pass_errors,
  input  logic                     credit_overflow,
  input  logic                     tested,
  input  logic                     stalled,
  input  logic                     flit_sent,

  // state
  input  logic                     pass_busy,
  input  logic                     tree_loaded,
  input  logic                     loading,
  input  logic [COUNT_BITS-1:0]    node_count
);

  logic        clear;
  logic        pass_end_q;
  logic        tested_q;
  logic        stalled_q;
  logic [5:0]  errors;
  logic [31:0] passes;
  logic [31:0] nodes_tested;
  logic [31:0] flits_sent;
  logic [31:0] issue_stalls;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= 1'b0;
    end else if (walker_idle) begin
      clear <= clear_sync;
    end
  end

  // events are registered first, so the counters start from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_end_q <= 1'b0;
      tested_q <= 1'b0;
      stalled_q <= 1'b0;
    end else begin
      pass_end_q <= pass_end;
      tested_q <= tested;
      stalled_q <= stalled;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      passes <= '0;
      nodes_tested <= '0;
      flits_sent <= '0;
      issue_stalls <= '0;
    end else begin
      passes <= passes + 32'(pass_end_q);
      nodes_tested <= nodes_tested + 32'(tested_q);
      flits_sent <= flits_sent + 32'(flit_sent);
      issue_stalls <= issue_stalls + 32'(stalled_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= '0;
    end else begin
      errors <= errors | {credit_overflow, pass_end ? pass_errors : FLAG_BITS'(0)};
    end
  end

  // four-phase handshake, with the snapshot held while the acknowledge is high
  always_ff @(posedge clk) begin
    if (!rst_n || fabric_in_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && request && !acknowledge) begin
      snapshot <= {issue_stalls, flits_sent, nodes_tested, passes, errors, node_count, loading, tree_loaded, pass_busy};
    end
  end

endmodule
