// ----------------------------------------------------------------------
// odm_estimator_divider.sv
// Shift-subtract divider for the neighbor ratios
// ----------------------------------------------------------------------

module odm_estimator_divider (
  input  logic               clk,
  input  logic               load,
  input  logic signed [39:0] numerator,
  input  logic        [39:0] denominator,
  output logic signed [17:0] quotient
);

  localparam logic [16:0] RATIO_MAX = 17'h1FFFF;

  logic [39:0] divisor;
  logic [40:0] remainder;
  logic [16:0] bits;
  logic        saturated;
  logic        first;
  logic        negative;
  logic        zero;

  logic        absolute;
  logic [40:0] difference;
  logic [16:0] limited;

  assign difference = remainder - {1'b0, divisor};

  // The numerator is loaded as it is and made positive in the next cycle,
  // then the limit test runs beside the first of 17 restoring steps. The
  // quotient is final 19 cycles after load.
  always_ff @(posedge clk) begin
    absolute <= load;
    first    <= absolute;
    if (first) begin
      saturated <= remainder >= {divisor, 1'b0};
    end

    if (load) begin
      divisor   <= denominator;
      remainder <= 41'(numerator);
      bits      <= '0;
      negative  <= numerator[39];
      zero      <= numerator == '0;
    end else if (absolute) begin
      remainder <= negative ? -remainder : remainder;
    end else if (!difference[40]) begin
      remainder <= {difference[39:0], 1'b0};
      bits      <= {bits[15:0], 1'b1};
    end else begin
      remainder <= {remainder[39:0], 1'b0};
      bits      <= {bits[15:0], 1'b0};
    end
  end

  // Sign and limit
  assign limited = saturated ? RATIO_MAX : bits;

  always_comb begin
    if (zero) begin
      quotient = '0;
    end else if (negative) begin
      quotient = -signed'({1'b0, limited});
    end else begin
      quotient = signed'({1'b0, limited});
    end
  end

endmodule
