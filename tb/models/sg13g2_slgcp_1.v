// ----------------------------------------------------------------------
// sg13g2_slgcp_1.v
// Simulation stand-in for the kit clock-gate cell
// ----------------------------------------------------------------------

// Stands in for the kit cell in simulation only, because the kit's
// Verilog uses primitives that Verilator cannot read. Synthesis and
// gate-level runs use the kit cell.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
