// Free values for the store proof. The elaborator keeps each box, and the formal reader then
// fills it with a value drawn once (constant) or anew in every cycle (sequence).
`ifndef FORMAL
(* blackbox *)
`endif
module store_free_constant #(
  parameter WIDTH = 1
) (
  output logic [WIDTH-1:0] value
);

`ifdef FORMAL
  assign value = $anyconst;
`endif

endmodule

`ifndef FORMAL
(* blackbox *)
`endif
module store_free_sequence #(
  parameter WIDTH = 1
) (
  output logic [WIDTH-1:0] value
);

`ifdef FORMAL
  assign value = $anyseq;
`endif

endmodule
