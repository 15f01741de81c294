`timescale 1ns/1ps

// record bank 1's gate forced open once flits flow, in a run that never reads or writes that bank
module let_gate_force;

  let_builder_tb bench ();

  initial begin
    wait (bench.flits_seen >= 10);
    @(negedge bench.core_clk);
    force bench.dut.u_store.g_bank[1].u_record.u_gate.enable = 1'b1;
  end

endmodule
