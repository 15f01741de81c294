`timescale 1ns/1ps

// the sender's lane index forced past the last lane for one cycle, once flits flow
module let_index_force;

  let_builder_tb bench ();

  initial begin
    wait (bench.flits_seen >= 10);
    @(negedge bench.core_clk);
    while (bench.dut.u_pack.head == bench.dut.u_pack.tail) @(negedge bench.core_clk);
    force bench.dut.u_pack.take_lane = 3'd6;
    @(negedge bench.core_clk);
    release bench.dut.u_pack.take_lane;
  end

endmodule
