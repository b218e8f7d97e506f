// Two-input clock multiplexer kept as its own cell group for clock tree and pin timing.
(* keep_hierarchy *)
module clock_mux (
  input  logic select,
  input  logic clock_0,   // passed while select is low
  input  logic clock_1,   // passed while select is high
  output logic clock_out
);

  assign clock_out = select ? clock_1 : clock_0;

endmodule
