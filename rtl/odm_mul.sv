// ----------------------------------------------------------------------
// odm_mul.sv
// Signed multiplier stage with registered product
// ----------------------------------------------------------------------

module odm_mul #(
  parameter int WIDTH_A = 18,
  parameter int WIDTH_B = 18
) (
  input  logic                              clk,
  input  logic signed [WIDTH_A-1:0]         a,
  input  logic signed [WIDTH_B-1:0]         b,
  output logic signed [WIDTH_A+WIDTH_B-1:0] p
);

  // Operands come from registers in the caller, so the whole stage is
  // the partial-product tree. Synthesis maps it as a radix-4 Booth tree.
  always_ff @(posedge clk) begin
    p <= a * b;
  end

endmodule
