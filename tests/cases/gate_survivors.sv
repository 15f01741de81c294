`timescale 1ns/1ps

// the gate enables that the sign-off mutants left stuck open (survivors 10, 105 and 107 of
// release 1.3), each forced open once flits flow, in a run that passes without it
module let_gate_survivor;

  let_builder_tb bench ();

  string gate;

  initial begin
    if (!$value$plusargs("gate=%s", gate)) $fatal(1, "no +gate= given");
    wait (bench.flits_seen >= 10);
    @(negedge bench.core_clk);
    case (gate)
      "flits": force bench.dut.u_status.u_flits_gate.enable = 1'b1;
      "copy": force bench.dut.u_regs.u_copy_gate.enable = 1'b1;
      "stack": force bench.dut.u_walker.u_stack_control.u_gate.enable = 1'b1;
      default: $fatal(1, "unknown gate %s", gate);
    endcase
  end

endmodule
