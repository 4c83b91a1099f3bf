// ----------------------------------------------------------------------
// odm_clock_gate.sv
// Latch-based clock gate around the kit cell
// ----------------------------------------------------------------------

module odm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .GATE (enable),
    .SCE  (test_enable),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
