// The status counters against counts of their own events: every edge after the core reset,
// each counter must hold the events taken since the last reset or clear, modulo 2^32. The bench
// reads NODES_TESTED only around single passes, so a counter bit above the counts of those
// passes (bit 12, past 4,096 nodes tested) is otherwise never seen.
module let_counter_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        clear,
  input logic        pass_end_q,
  input logic        tested_q,
  input logic        flit_sent,
  input logic        stalled_q,
  input logic [31:0] passes,
  input logic [31:0] nodes_tested,
  input logic [31:0] flits_sent,
  input logic [31:0] issue_stalls
);

  localparam int COUNTERS = 4;

  logic [31:0] expected [COUNTERS];
  logic [31:0] actual [COUNTERS];
  logic        event_bit [COUNTERS];
  logic        armed;
  longint      checked [COUNTERS];
  longint      failed [COUNTERS];
  longint      highest [COUNTERS];

  assign actual = '{passes, nodes_tested, flits_sent, issue_stalls};
  assign event_bit = '{pass_end_q, tested_q, flit_sent, stalled_q};

  function automatic string counter_name(input int counter);
    case (counter)
      0: return "PASSES";
      1: return "NODES_TESTED";
      2: return "FLITS_SENT";
      default: return "ISSUE_STALLS";
    endcase
  endfunction

  initial begin
    armed = 1'b0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      checked[counter] = 0;
      failed[counter] = 0;
      highest[counter] = 0;
    end
  end

  // the model follows the counters' own next-state rule, from their events alone
  always @(posedge clk) begin
    if (armed) begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        checked[counter]++;
        if (actual[counter] !== expected[counter]) begin
          failed[counter]++;
          if (failed[counter] <= 8) begin
            $error("counter check %s: %0d, the events since the last clear give %0d, at %t",
                   counter_name(counter), actual[counter], expected[counter], $realtime);
          end
        end
        if (longint'(actual[counter]) > highest[counter]) highest[counter] = actual[counter];
      end
    end
    for (int counter = 0; counter < COUNTERS; counter++) begin
      expected[counter] <= (!rst_n || clear) ? 32'd0 : expected[counter] + 32'(event_bit[counter]);
    end
    if (!rst_n) armed <= 1'b1;
  end

  final begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      $display("COUNTER %s: %0d edges checked, highest %0d, %0d failed", counter_name(counter), checked[counter],
               highest[counter], failed[counter]);
    end
  end

endmodule

bind let_status let_counter_checks u_counter_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .clear       (clear),
  .pass_end_q  (pass_end_q),
  .tested_q    (tested_q),
  .flit_sent   (flit_sent),
  .stalled_q   (stalled_q),
  .passes      (passes),
  .nodes_tested(nodes_tested),
  .flits_sent  (flits_sent),
  .issue_stalls(issue_stalls)
);
