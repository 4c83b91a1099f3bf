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
  logic [39:0] magnitude;
  logic [40:0] trial;
  logic [16:0] bits;
  logic        saturated;
  logic        first;
  logic        negative;
  logic        zero;

  logic        absolute;
  logic [40:0] initial_a;
  logic [40:0] initial_b;
  logic [40:0] initial_c;
  logic [40:0] initial_sum;
  logic [40:0] initial_carry;
  logic [40:0] initial_trial;
  logic [40:0] trial_add;
  logic [40:0] trial_subtract;
  logic [16:0] limited;

  // First trial difference
  // The magnitude is held in ones' complement, so the missing 1 of a
  // negative numerator joins the 1 of the subtraction in a 3:2 row.
  assign initial_a     = {1'b0, magnitude};
  assign initial_b     = {1'b1, ~divisor};
  assign initial_c     = {39'd0, negative, !negative};
  assign initial_sum   = initial_a ^ initial_b ^ initial_c;
  assign initial_carry = {(initial_a[39:0] & initial_b[39:0]) | (initial_a[39:0] & initial_c[39:0]) | (initial_b[39:0] & initial_c[39:0]), 1'b0};
  assign initial_trial = initial_sum + initial_carry;

  // Non-restoring step
  assign trial_add      = {trial[39:0], 1'b0} + {1'b0, divisor};
  assign trial_subtract = {trial[39:0], 1'b1} + {1'b1, ~divisor};

  // The register holds the trial difference (remainder minus divisor)
  // rather than the remainder, so the quotient bit and the add or subtract
  // select come from a flop and not from the end of the carry chain.
  always_ff @(posedge clk) begin
    absolute <= load;
    first    <= absolute;
    if (first) begin
      saturated <= !trial[40] && trial[39:0] >= divisor;
    end

    if (load) begin
      divisor   <= denominator;
      magnitude <= numerator[39] ? ~numerator : numerator;
      bits      <= '0;
      negative  <= numerator[39];
      zero      <= numerator == '0;
    end else if (absolute) begin
      trial     <= initial_trial;
    end else begin
      trial     <= trial[40] ? trial_add : trial_subtract;
      bits      <= {bits[15:0], !trial[40]};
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
