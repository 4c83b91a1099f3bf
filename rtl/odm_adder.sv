// ----------------------------------------------------------------------
// odm_adder.sv
// Carry-propagate adder mapped on its own
// ----------------------------------------------------------------------

// The flat netlist is mapped by ABC against the delay of its slowest
// cone, the multiplier trees, and area recovery then folds every prefix
// adder beside them back into a carry chain (a 37-bit sum took 35 gate
// levels and 4.5 ns). A kept module is mapped alone, at its own minimum
// delay, so the sums of the solver stay prefix adders.
(* keep_hierarchy *)
module odm_adder #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  assign sum = a + b + WIDTH'(carry_in);

endmodule
