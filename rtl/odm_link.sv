// ----------------------------------------------------------------------
// odm_link.sv
// Two register stages of the SoC link
// ----------------------------------------------------------------------

module odm_link (
  input  logic         clk,
  input  logic [143:0] link_in,
  output logic [143:0] link_out
);

  // No reset, so the latency stays two cycles through a core reset
  logic [143:0] west_stage;
  logic [143:0] east_stage;

  always_ff @(posedge clk) begin
    west_stage <= link_in;
    east_stage <= west_stage;
  end

  assign link_out = east_stage;

endmodule
