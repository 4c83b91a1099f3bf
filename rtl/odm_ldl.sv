// ----------------------------------------------------------------------
// odm_ldl.sv
// Banded LDL factorization and substitution
// ----------------------------------------------------------------------

module odm_ldl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        busy,
  output logic        nm_free,
  input  logic [15:0] reg_value,

  output logic        nm0_en,
  output logic        nm0_we,
  output logic [7:0]  nm0_addr,
  output logic [63:0] nm0_wdata,
  input  logic [63:0] nm0_rdata,
  output logic        nm1_en,
  output logic        nm1_we,
  output logic [7:0]  nm1_addr,
  output logic [63:0] nm1_wdata,
  input  logic [63:0] nm1_rdata,

  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [7:0]  sym_carrier,
  output logic [47:0] sym_data,
  output logic        sym_last
);

  // ====================================================================
  // Helpers
  // ====================================================================

  // Seed i is the reciprocal of the middle of its interval, 1.0 = 2^10
  function automatic logic [1279:0] build_seeds();
    logic [1279:0] table_value;
    for (int i = 0; i < 128; i++) begin
      table_value[10 * i +: 10] = 10'((((1 << 19) / (257 + 2 * i)) + 1) >> 1);
    end
    return table_value;
  endfunction

  localparam logic [1279:0] SEEDS = build_seeds();

  // Saturation tests the bits above the result for a copy of the sign, so it
  // needs no carry chain.
  function automatic logic signed [15:0] sat16(input logic signed [39:0] value);
    if (&value[39:15] || ~|value[39:15]) begin
      return value[15:0];
    end
    return {value[39], {15{!value[39]}}};
  endfunction

  function automatic logic signed [17:0] sat18(input logic signed [39:0] value);
    if (&value[39:17] || ~|value[39:17]) begin
      return value[17:0];
    end
    return {value[39], {17{!value[39]}}};
  endfunction

  // Round half up and saturate a value already shifted by the shift less one.
  // The increment of the kept bits comes from a prefix adder, and the bits
  // above them are tested for a copy of the sign.
  function automatic logic signed [15:0] round_sat16(input logic [17:0] low, input logic [18:0] high);
    if (low[17]) begin
      return &high ? 16'sd0 : {high[18], {15{!high[18]}}};
    end
    if (&{high, low[16]} || ~|{high, low[16]}) begin
      return low[16:1];
    end
    return {high[18], {15{!high[18]}}};
  endfunction

  function automatic logic signed [19:0] round_sat20(input logic [21:0] low, input logic [14:0] high);
    if (low[21]) begin
      return &high ? 20'sd0 : {high[14], {19{!high[14]}}};
    end
    if (&{high, low[20]} || ~|{high, low[20]}) begin
      return low[20:1];
    end
    return {high[14], {19{!high[14]}}};
  endfunction

  // Carry-save layer
  // The carry vector is shifted left by one, so its low bit is free and
  // takes the one that completes a two's complement negation.
  function automatic logic [79:0] compress(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c,
                                           input logic increment);
    logic [39:0] sum;
    logic [39:0] majority;
    sum      = a ^ b ^ c;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[38:0], increment, sum};
  endfunction

  // Sums of four and five terms modulo 2^40
  // Each sum is reduced to two vectors, {carry, sum}, before its only
  // carry-propagate adder (odm_adder), because a multi-operand + maps to a
  // slow adder tree.
  function automatic logic [79:0] reduce4(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c,
                                          input logic [39:0] d, input logic [1:0] increments);
    logic [79:0] level1;
    level1 = compress(a, b, c, increments[0]);
    return compress(level1[39:0], level1[79:40], d, increments[1]);
  endfunction

  function automatic logic [79:0] reduce5(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c,
                                          input logic [39:0] d, input logic [39:0] e);
    logic [79:0] level1;
    logic [79:0] level2;
    level1 = compress(a, b, c, 1'b0);
    level2 = compress(level1[39:0], level1[79:40], d, 1'b0);
    return compress(level2[39:0], level2[79:40], e, 1'b0);
  endfunction

  // ====================================================================
  // Sequencing
  // ====================================================================

  typedef enum logic [2:0] {
    IDLE,
    PROLOGUE,
    FACTOR,
    EPILOGUE,
    BACK,
    DRAIN
  } state_t;

  state_t            state;
  logic [3:0]        step;
  logic [7:0]        carrier;
  logic signed [9:0] window;
  logic              first;
  logic              out_free;
  logic              back_advance;

  assign out_free = !sym_valid || sym_ready;
  assign back_advance = state == BACK && step == 4'd0 && (out_free || window < 10'sd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      carrier <= '0;
      window <= '0;
      first <= 1'b0;
      busy <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PROLOGUE;
            step <= 4'd1;
            busy <= 1'b1;
          end
        end

        PROLOGUE: begin
          step <= step + 4'd1;
          if (step == 4'd4) begin
            state <= FACTOR;
            step <= 4'd1;
            carrier <= 8'd255;
            first <= 1'b1;
          end
        end

        FACTOR: begin
          step <= step + 4'd1;
          if (step == 4'd3) begin
            first <= 1'b0;
          end
          if (step == 4'd10) begin
            step <= 4'd1;
            carrier <= carrier - 8'd1;
            if (carrier == 8'd0) begin
              state <= EPILOGUE;
            end
          end
        end

        EPILOGUE: begin
          step <= step + 4'd1;
          if (step == 4'd2) begin
            state <= BACK;
            step <= 4'd0;
            window <= -10'sd2;
          end
        end

        BACK: begin
          if (step == 4'd0) begin
            if (back_advance) begin
              step <= 4'd1;
              if (window == 10'sd256) begin
                state <= DRAIN;
              end
            end
          end else if (step == 4'd2) begin
            step <= 4'd0;
            window <= window + 10'sd1;
          end else begin
            step <= step + 4'd1;
          end
        end

        DRAIN: begin
          if (sym_valid && sym_ready) begin
            state <= IDLE;
            busy <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Cycle strobes of the factorization loop
  logic factor_cycle_1;
  logic factor_cycle_2;
  logic factor_cycle_3;
  logic factor_cycle_4;
  logic factor_cycle_5;
  logic factor_cycle_6;
  logic factor_cycle_7;
  logic factor_cycle_8;
  logic factor_cycle_9;
  logic factor_cycle_10;
  logic tail_cycle_1;
  logic tail_cycle_2;
  logic load_first_operands;

  assign factor_cycle_1 = state == FACTOR && step == 4'd1;
  assign factor_cycle_2 = state == FACTOR && step == 4'd2;
  assign factor_cycle_3 = state == FACTOR && step == 4'd3;
  assign factor_cycle_4 = state == FACTOR && step == 4'd4;
  assign factor_cycle_5 = state == FACTOR && step == 4'd5;
  assign factor_cycle_6 = state == FACTOR && step == 4'd6;
  assign factor_cycle_7 = state == FACTOR && step == 4'd7;
  assign factor_cycle_8 = state == FACTOR && step == 4'd8;
  assign factor_cycle_9 = state == FACTOR && step == 4'd9;
  assign factor_cycle_10 = state == FACTOR && step == 4'd10;
  assign tail_cycle_1 = state == EPILOGUE && step == 4'd1;
  assign tail_cycle_2 = state == EPILOGUE && step == 4'd2;
  assign load_first_operands = factor_cycle_10 || (state == PROLOGUE && step == 4'd4);

  logic back_cycle_1;
  logic back_cycle_2;
  logic tail_write;
  logic window_in_range;

  assign back_cycle_1 = state == BACK && step == 4'd1;
  assign tail_write = state == BACK && step == 4'd0 && window == -10'sd2;
  assign back_cycle_2 = state == BACK && step == 4'd2;
  assign window_in_range = window >= 10'sd0;

  // ====================================================================
  // Multipliers
  // ====================================================================

  logic signed [17:0] mul_a [4];
  logic signed [17:0] mul_b [4];
  logic [41:0]        product_sum [4];
  logic [41:0]        product_carry [4];

  for (genvar i = 0; i < 4; i++) begin : g_mul
    odm_mul #(
      .WIDTH_A (18),
      .WIDTH_B (18)
    ) u_mul (
      .clk     (clk),
      .a       (mul_a[i]),
      .b       (mul_b[i]),
      .p_sum   (product_sum[i]),
      .p_carry (product_carry[i])
    );
  end

  // Every sum of products below reduces the sum and carry slices with
  // reduce4 or reduce5 and resolves them in one odm_adder. A subtracted
  // pair enters complemented, and the two ones of its negation go into free
  // carry bits or into the low bits of a rounding constant. Products that
  // are shifted or rounded alone are resolved first.
  logic [36:0]        s0;
  logic [36:0]        s1;
  logic [36:0]        s2;
  logic [36:0]        s3;
  logic [36:0]        c0;
  logic [36:0]        c1;
  logic [36:0]        c2;
  logic [36:0]        c3;
  logic signed [35:0] product [4];

  assign s0 = product_sum[0][36:0];
  assign s1 = product_sum[1][36:0];
  assign s2 = product_sum[2][36:0];
  assign s3 = product_sum[3][36:0];
  assign c0 = product_carry[0][36:0];
  assign c1 = product_carry[1][36:0];
  assign c2 = product_carry[2][36:0];
  assign c3 = product_carry[3][36:0];

  for (genvar i = 0; i < 4; i++) begin : g_product
    odm_adder #(
      .WIDTH (36)
    ) u_add (
      .a        (product_sum[i][35:0]),
      .b        (product_carry[i][35:0]),
      .carry_in (1'b0),
      .sum      (product[i])
    );
  end

  // Shifted products
  // U1, U2 and y are rounded from these registers, so the variable shift and
  // the multiplier operand select fall in different cycles. The shift amount
  // of lanes 1 and 2 is loaded one cycle ahead of each use. Lanes 0 and 3
  // only carry products that take the U shift.
  logic [4:0]         product_shift;
  logic [4:0]         lane_shift [4];
  logic signed [35:0] product_shifted [4];

  for (genvar i = 0; i < 4; i++) begin : g_shifted
    always_ff @(posedge clk) begin
      product_shifted[i] <= product[i] >>> lane_shift[i];
    end
  end

  // Rounding increments
  // Mapped from the flat netlist, the increment of U1 became a chain of 17
  // gates in front of the multiplier operand select (-0.857 ns after the
  // clock tree). Lanes 0, 2 and 3 round U1 and U2, lanes 1 and 2 round y.
  logic [17:0] round16_low [4];
  logic [21:0] round20_low [4];

  for (genvar i = 0; i < 4; i++) begin : g_round
    if (i != 1) begin : g_u
      odm_adder #(
        .WIDTH (18)
      ) u_add (
        .a        ({1'b0, product_shifted[i][16:0]}),
        .b        (18'd0),
        .carry_in (1'b1),
        .sum      (round16_low[i])
      );
    end else begin : g_no_u
      assign round16_low[i] = '0;
    end

    if (i == 1 || i == 2) begin : g_y
      odm_adder #(
        .WIDTH (22)
      ) u_add (
        .a        ({1'b0, product_shifted[i][20:0]}),
        .b        (22'd0),
        .carry_in (1'b1),
        .sum      (round20_low[i])
      );
    end else begin : g_no_y
      assign round20_low[i] = '0;
    end
  end

  // ====================================================================
  // Carried state
  // ====================================================================

  logic signed [15:0] u2_i;
  logic signed [15:0] u2_q;
  logic signed [15:0] u2_old_i;
  logic signed [15:0] u2_old_q;
  // n and w_a are held unsaturated, and saturated where they are read: the
  // saturation then falls in the operand selects of later cycles, not in
  // the cycle of the final adder.
  logic signed [22:0] n_held_i;
  logic signed [22:0] n_held_q;
  logic signed [22:0] w_a_held_i;
  logic signed [22:0] w_a_held_q;
  logic signed [17:0] n_i;
  logic signed [17:0] n_q;
  logic signed [17:0] w_a_i;
  logic signed [17:0] w_a_q;
  logic signed [17:0] w_b_i;
  logic signed [17:0] w_b_q;
  logic signed [15:0] z_a_i;
  logic signed [15:0] z_a_q;
  logic signed [15:0] z_b_i;
  logic signed [15:0] z_b_q;
  logic signed [15:0] e_i;
  logic signed [15:0] e_q;
  logic signed [33:0] diagonal_term;
  logic signed [15:0] pivot;
  // The strobe has no load in A0. It is kept because the A1 pivot guard
  // qualifies its flag with it, using spare cells only.
  (* keep *) logic    pivot_valid;
  logic [15:0]        magnitude;
  logic               negative;
  logic [3:0]         norm_shift;
  logic signed [17:0] recip;
  logic [3:0]         recip_shift;
  logic [4:0]         u_shift;
  logic [4:0]         y_shift;
  logic [35:0]        energy;
  logic [4:0]         energy_exponent;
  logic [4:0]         leak_shift;
  logic               leak_clamp;
  logic signed [36:0] partial_w_i;
  logic signed [36:0] partial_w_q;

  // Memory fields
  logic [15:0]        rd_diagonal;
  logic signed [15:0] rd_b_i;
  logic signed [15:0] rd_b_q;
  logic signed [15:0] rd_c_i;
  logic signed [15:0] rd_c_q;
  logic signed [15:0] rd_z_i;
  logic signed [15:0] rd_z_q;

  assign rd_diagonal = nm0_rdata[15:0];
  assign rd_b_i = nm0_rdata[47:32];
  assign rd_b_q = nm0_rdata[63:48];
  assign rd_c_i = nm1_rdata[15:0];
  assign rd_c_q = nm1_rdata[31:16];
  assign rd_z_i = nm1_rdata[47:32];
  assign rd_z_q = nm1_rdata[63:48];

  // ====================================================================
  // Pivot and reciprocal
  // ====================================================================

  // Leak term, cycle 1
  // Nm Rs is multiplied in cycle 10, so the leak is resolved and shifted a
  // cycle ahead of the pivot. The first carrier has no leak.
  logic signed [37:0] leak_scaled;
  logic signed [37:0] leak;
  logic signed [38:0] pivot_full;

  assign leak_scaled = (38'(product[0]) <<< 2) >>> leak_shift;

  always_ff @(posedge clk) begin
    if (factor_cycle_1) begin
      if (first) begin
        leak <= '0;
      end else if (leak_clamp) begin
        leak <= product[0][35] ? -38'sd1 <<< 36 : 38'sd1 <<< 36;
      end else begin
        leak <= leak_scaled;
      end
    end
  end

  // Pivot, cycle 2
  odm_adder #(
    .WIDTH (39)
  ) u_pivot_add (
    .a        (39'(diagonal_term)),
    .b        (~39'(leak)),
    .carry_in (1'b1),
    .sum      (pivot_full)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_valid <= 1'b0;
    end else begin
      pivot_valid <= factor_cycle_2;
    end
  end

  always_ff @(posedge clk) begin
    if (factor_cycle_2) begin
      pivot <= sat16(40'(pivot_full >>> 14));
    end
  end

  // A copy of the pivot feeds the write data, so that the normalizer is the
  // only load of the pivot register and the register is placed beside it
  // (run route_10: the write data of nm1 pulled u_ldl.pivot[6] 189 fF away,
  // and the reserve of the next stage fell to 2.960 ns). It is kept and
  // reset so that synthesis does not merge it with the pivot.
  (* keep *) logic signed [15:0] pivot_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_write <= '0;
    end else if (factor_cycle_2) begin
      pivot_write <= sat16(40'(pivot_full >>> 14));
    end
  end

  // Normalizer, cycle 3
  // The magnitude is formed by a prefix OR rather than a negation, so the
  // stage after the pivot register keeps the slack reserved for the A1
  // guard. A bit of -pivot is the inverse of pivot's bit wherever a lower
  // bit is set. The levels are kept, or mapping folds them into a chain.
  (* keep *) logic [15:0] lower_set [5];
  logic [15:0] pivot_magnitude;
  logic [3:0]  leading_zeros;

  assign lower_set[0] = {pivot[14:0], 1'b0};

  for (genvar level = 0; level < 4; level++) begin : g_lower_set
    assign lower_set[level+1] = lower_set[level] | (lower_set[level] << (1 << level));
  end

  assign pivot_magnitude = pivot ^ ({16{pivot[15]}} & lower_set[4]);

  always_comb begin
    leading_zeros = 4'd15;
    for (int i = 1; i < 16; i++) begin
      if (pivot_magnitude[i]) begin
        leading_zeros = 4'(15 - i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (factor_cycle_3) begin
      magnitude <= pivot_magnitude;
      negative <= pivot[15];
      norm_shift <= leading_zeros;
    end
  end

  // Seed, cycle 4
  logic [15:0] mantissa;
  logic [9:0]  seed;

  assign mantissa = (magnitude << norm_shift) | 16'h8000;
  assign seed = SEEDS[10 * mantissa[14:8] +: 10];

  // Newton step, cycles 6 and 8
  logic [79:0] newton_error_terms;
  logic [26:0] newton_error_full;
  logic [17:0] newton_error;
  logic [79:0] quotient_terms;
  logic [27:0] quotient_full;
  logic [16:0] quotient;

  assign newton_error_terms = compress(40'h4000101, 40'(~s0), 40'(~c0), 1'b1);
  assign newton_error = 18'(newton_error_full >> 9);
  assign quotient_terms = compress(40'(s0), 40'(c0), 40'd512, 1'b0);
  assign quotient = 17'(quotient_full >> 10);

  odm_adder #(
    .WIDTH (27)
  ) u_newton_add (
    .a        (newton_error_terms[26:0]),
    .b        (newton_error_terms[66:40]),
    .carry_in (1'b0),
    .sum      (newton_error_full)
  );

  odm_adder #(
    .WIDTH (28)
  ) u_quotient_add (
    .a        (quotient_terms[27:0]),
    .b        (quotient_terms[67:40]),
    .carry_in (1'b0),
    .sum      (quotient_full)
  );

  always_ff @(posedge clk) begin
    if (start && state == IDLE) begin
      recip <= '0;
      recip_shift <= '0;
      u_shift <= 5'd16;
      y_shift <= 5'd17;
    end else if (factor_cycle_8) begin
      recip <= negative ? -18'($signed({1'b0, quotient})) : 18'($signed({1'b0, quotient}));
      recip_shift <= norm_shift;
      u_shift <= 5'd16 - 5'(norm_shift);
      y_shift <= 5'd17 - 5'(norm_shift);
    end
  end

  // U2 shift in cycle 1, y shift in cycle 2
  assign lane_shift[0] = u_shift;
  assign lane_shift[1] = product_shift;
  assign lane_shift[2] = product_shift;
  assign lane_shift[3] = u_shift;

  always_ff @(posedge clk) begin
    if (load_first_operands) begin
      product_shift <= u_shift;
    end else if (factor_cycle_1 || tail_cycle_1) begin
      product_shift <= y_shift;
    end
  end

  // ====================================================================
  // Energy of n, cycles 8 to 10
  // ====================================================================

  logic [5:0] energy_top;

  always_comb begin
    energy_top = '0;
    for (int i = 0; i < 36; i++) begin
      if (energy[i]) begin
        energy_top = 6'(i);
      end
    end
  end

  logic [79:0] energy_rows;
  logic [35:0] energy_sum;

  assign energy_rows = reduce4(40'(s1), 40'(c1), 40'(s2), 40'(c2), 2'b00);

  odm_adder #(
    .WIDTH (36)
  ) u_energy_add (
    .a        (energy_rows[35:0]),
    .b        (energy_rows[75:40]),
    .carry_in (1'b0),
    .sum      (energy_sum)
  );

  always_ff @(posedge clk) begin
    if (factor_cycle_8) begin
      energy <= energy_sum;
    end
  end

  // The mantissa goes straight into the multiplier in cycle 9
  logic [16:0] energy_mantissa;

  assign energy_mantissa = energy_top > 6'd16 ? 17'(energy >> (energy_top - 6'd16)) : energy[16:0];

  always_ff @(posedge clk) begin
    if (factor_cycle_9) begin
      energy_exponent <= energy_top > 6'd16 ? 5'(energy_top - 6'd16) : 5'd0;
    end
  end

  // Shift of the next leak term: right by 19 - (t + s) after a left shift by 2
  logic [5:0] exponent_sum;

  assign exponent_sum = 6'(energy_exponent) + 6'(recip_shift);

  always_ff @(posedge clk) begin
    if (factor_cycle_10) begin
      leak_clamp <= exponent_sum > 6'd19;
      leak_shift <= 5'(6'd19 - exponent_sum);
    end
  end

  // ====================================================================
  // Factor products
  // ====================================================================

  // U2 of the previous carrier, cycle 2
  logic signed [15:0] u2_next_i;
  logic signed [15:0] u2_next_q;
  logic signed [17:0] u2_load_i;
  logic signed [17:0] u2_load_q;

  assign u2_next_i = round_sat16(round16_low[2], product_shifted[2][35:17]);
  assign u2_next_q = round_sat16(round16_low[3], product_shifted[3][35:17]);
  assign u2_load_i = first ? 18'sd0 : 18'(u2_next_i);
  assign u2_load_q = first ? 18'sd0 : 18'(u2_next_q);

  always_ff @(posedge clk) begin
    if (start && state == IDLE) begin
      u2_i <= '0;
      u2_q <= '0;
      u2_old_i <= '0;
      u2_old_q <= '0;
    end else if ((factor_cycle_2 && !first) || tail_cycle_2) begin
      u2_i <= u2_next_i;
      u2_q <= u2_next_q;
      u2_old_i <= u2_i;
      u2_old_q <= u2_q;
    end
  end

  // U1 of the previous carrier, cycle 3
  // U1 feeds the multipliers and the write data straight from the rounding.
  logic signed [15:0] u1_i;
  logic signed [15:0] u1_q;

  assign u1_i = first ? 16'sd0 : round_sat16(round16_low[0], product_shifted[0][35:17]);
  assign u1_q = first ? 16'sd0 : round_sat16(round16_low[3], product_shifted[3][35:17]);

  // n, cycles 4 and 5
  // Only the bits above the rounding point are kept in cycle 4, with a
  // borrow for a low part above one half, so the subtraction of cycle 5
  // is 23 bits wide instead of 37.
  logic [79:0]        n_rows_i;
  logic [79:0]        n_rows_q;
  logic [36:0]        n_product_i;
  logic [36:0]        n_product_q;
  logic signed [22:0] n_high_i;
  logic signed [22:0] n_high_q;
  logic               n_borrow_i;
  logic               n_borrow_q;
  logic signed [22:0] n_sum_i;
  logic signed [22:0] n_sum_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;
  logic               b_zero;

  assign n_rows_i = reduce4(40'(s0), 40'(c0), 40'(s1), 40'(c1), 2'b00);
  assign n_rows_q = reduce4(40'(s2), 40'(c2), 40'(~s3), 40'(~c3), 2'b11);

  odm_adder #(
    .WIDTH (37)
  ) u_n_add_i (
    .a        (n_rows_i[36:0]),
    .b        (n_rows_i[76:40]),
    .carry_in (1'b0),
    .sum      (n_product_i)
  );

  odm_adder #(
    .WIDTH (37)
  ) u_n_add_q (
    .a        (n_rows_q[36:0]),
    .b        (n_rows_q[76:40]),
    .carry_in (1'b0),
    .sum      (n_product_q)
  );

  always_ff @(posedge clk) begin
    if (factor_cycle_4) begin
      n_high_i   <= n_product_i[36:14];
      n_high_q   <= n_product_q[36:14];
      n_borrow_i <= n_product_i[13:0] > 14'h2000;
      n_borrow_q <= n_product_q[13:0] > 14'h2000;
      b_zero     <= carrier == 8'd0;
    end
  end

  // The b = 0 test of carrier 0 is registered in cycle 4 and placed beside
  // the subtraction, because the test decoded in cycle 5 crossed the solver
  // on a long wire.
  assign b_i = b_zero ? 16'sd0 : rd_b_i;
  assign b_q = b_zero ? 16'sd0 : rd_b_q;
  // b - high - borrow is b + ~high + 1 - borrow, so the complement of the
  // borrow is the carry-in.
  odm_adder #(
    .WIDTH (23)
  ) u_n_sub_i (
    .a        (23'(b_i)),
    .b        (~n_high_i),
    .carry_in (!n_borrow_i),
    .sum      (n_sum_i)
  );

  odm_adder #(
    .WIDTH (23)
  ) u_n_sub_q (
    .a        (23'(b_q)),
    .b        (~n_high_q),
    .carry_in (!n_borrow_q),
    .sum      (n_sum_q)
  );

  always_ff @(posedge clk) begin
    if (start && state == IDLE) begin
      n_held_i <= '0;
      n_held_q <= '0;
    end else if (factor_cycle_5) begin
      n_held_i <= n_sum_i;
      n_held_q <= n_sum_q;
    end
  end

  assign n_i = sat18(40'(n_held_i));
  assign n_q = sat18(40'(n_held_q));

  // w, cycles 5 and 9
  logic signed [36:0] w_sum_i;
  logic signed [36:0] w_sum_q;

  logic [79:0] w_rows_i;
  logic [79:0] w_rows_q;

  assign w_rows_i = reduce5(40'(partial_w_i), 40'(~s0), 40'(~c0), 40'(s1), 40'(c1));
  assign w_rows_q = reduce5(40'(partial_w_q), 40'(~s2), 40'(~c2), 40'(~s3), 40'(~c3));

  odm_adder #(
    .WIDTH (37)
  ) u_w_add_i (
    .a        (w_rows_i[36:0]),
    .b        (w_rows_i[76:40]),
    .carry_in (1'b0),
    .sum      (w_sum_i)
  );

  odm_adder #(
    .WIDTH (37)
  ) u_w_add_q (
    .a        (w_rows_q[36:0]),
    .b        (w_rows_q[76:40]),
    .carry_in (1'b0),
    .sum      (w_sum_q)
  );

  // The rounding constant also holds the negation ones of both halves,
  // four for w_i and eight for w_q.
  logic [79:0]        partial_rows_i;
  logic [79:0]        partial_rows_q;
  logic signed [36:0] partial_sum_i;
  logic signed [36:0] partial_sum_q;

  assign partial_rows_i = reduce5(40'($signed({z_b_i, 15'h2004})), 40'(~s0), 40'(~c0), 40'(s1), 40'(c1));
  assign partial_rows_q = reduce5(40'($signed({z_b_q, 15'h2008})), 40'(~s2), 40'(~c2), 40'(~s3), 40'(~c3));

  odm_adder #(
    .WIDTH (37)
  ) u_partial_add_i (
    .a        (partial_rows_i[36:0]),
    .b        (partial_rows_i[76:40]),
    .carry_in (1'b0),
    .sum      (partial_sum_i)
  );

  odm_adder #(
    .WIDTH (37)
  ) u_partial_add_q (
    .a        (partial_rows_q[36:0]),
    .b        (partial_rows_q[76:40]),
    .carry_in (1'b0),
    .sum      (partial_sum_q)
  );

  always_ff @(posedge clk) begin
    if (factor_cycle_5) begin
      partial_w_i <= partial_sum_i;
      partial_w_q <= partial_sum_q;
    end
  end

  always_ff @(posedge clk) begin
    if (start && state == IDLE) begin
      w_a_held_i <= '0;
      w_a_held_q <= '0;
      w_b_i <= '0;
      w_b_q <= '0;
    end else if (factor_cycle_9) begin
      w_a_held_i <= w_sum_i[36:14];
      w_a_held_q <= w_sum_q[36:14];
      w_b_i <= w_a_i;
      w_b_q <= w_a_q;
    end
  end

  assign w_a_i = sat18(40'(w_a_held_i));
  assign w_a_q = sat18(40'(w_a_held_q));

  // z and M_(j,j+2) from the memory, held for later carriers
  always_ff @(posedge clk) begin
    if (state == PROLOGUE && step == 4'd3) begin
      z_b_i <= rd_z_i;
      z_b_q <= rd_z_q;
    end else if (state == PROLOGUE && step == 4'd4) begin
      z_a_i <= rd_z_i;
      z_a_q <= rd_z_q;
    end else if (factor_cycle_9) begin
      z_a_i <= rd_z_i;
      z_a_q <= rd_z_q;
      z_b_i <= z_a_i;
      z_b_q <= z_a_q;
    end
  end

  always_ff @(posedge clk) begin
    if (start && state == IDLE) begin
      e_i <= '0;
      e_q <= '0;
    end else if (factor_cycle_9) begin
      e_i <= rd_c_i;
      e_q <= rd_c_q;
    end
  end

  // Diagonal with REG, less |M_(j,j+2)|^2 r_(j+2)
  // REG of this block
  // A write of REG during a factorization takes effect from the next block.
  logic [15:0] reg_held;

  always_ff @(posedge clk) begin
    if (start && state == IDLE) begin
      reg_held <= reg_value;
    end
  end

  logic [16:0]        diagonal_sum;
  logic signed [33:0] diagonal_scaled;

  assign diagonal_sum = 17'(rd_diagonal) + 17'(reg_held);
  assign diagonal_scaled = $signed({3'b0, diagonal_sum, 14'h2000});

  logic signed [33:0] leak_far;
  logic [79:0]        leak_far_rows;
  logic [33:0]        leak_far_sum;

  assign leak_far_rows = reduce4(40'(s2), 40'(c2), 40'(s3), 40'(c3), 2'b00);

  odm_adder #(
    .WIDTH (34)
  ) u_leak_far_add (
    .a        (leak_far_rows[33:0]),
    .b        (leak_far_rows[73:40]),
    .carry_in (1'b0),
    .sum      (leak_far_sum)
  );

  always_ff @(posedge clk) begin
    if (factor_cycle_10) begin
      leak_far <= leak_far_sum;
    end
  end

  // AR less the far leak
  logic [79:0] diagonal_terms;

  assign diagonal_terms = compress({10'd0, rd_diagonal, 14'h2000}, {10'd0, reg_held, 14'h0000},
                                   40'(~leak_far), 1'b1);

  logic [33:0] diagonal_sum_full;

  odm_adder #(
    .WIDTH (34)
  ) u_diagonal_add (
    .a        (diagonal_terms[33:0]),
    .b        (diagonal_terms[73:40]),
    .carry_in (1'b0),
    .sum      (diagonal_sum_full)
  );

  // The memory still holds the word of the previous carrier in cycle 1
  always_ff @(posedge clk) begin
    if (state == PROLOGUE && step == 4'd3) begin
      diagonal_term <= diagonal_scaled;
    end else if (factor_cycle_1 && !first) begin
      diagonal_term <= diagonal_sum_full;
    end
  end

  // y of the previous carrier, cycle 3
  logic signed [19:0] y_i;
  logic signed [19:0] y_q;

  assign y_i = round_sat20(round20_low[1], product_shifted[1][35:21]);
  assign y_q = round_sat20(round20_low[2], product_shifted[2][35:21]);

  // ====================================================================
  // Back substitution
  // ====================================================================

  logic signed [15:0] u1_back_i;
  logic signed [15:0] u1_back_q;
  logic signed [19:0] y_back_i;
  logic signed [19:0] y_back_q;
  logic signed [15:0] pivot_next;
  logic signed [15:0] pivot_out;
  logic signed [36:0] back_sum_i;
  logic signed [36:0] back_sum_q;
  // x1 is held unsaturated, as n and w_a are, and saturated where it is read
  logic signed [25:0] x1_held_i;
  logic signed [25:0] x1_held_q;
  logic signed [17:0] x1_i;
  logic signed [17:0] x1_q;

  always_ff @(posedge clk) begin
    if (back_cycle_1) begin
      u1_back_i <= nm0_rdata[47:32];
      u1_back_q <= nm0_rdata[63:48];
      y_back_i <= nm1_rdata[19:0];
      y_back_q <= nm1_rdata[39:20];
      pivot_next <= nm1_rdata[55:40];
      pivot_out <= pivot_next;
    end
  end

  // The rounding constant also holds the negation ones of both halves,
  // eight for x_i and four for x_q.
  logic [79:0] back_rows_i;
  logic [79:0] back_rows_q;
  logic [36:0] back_next_i;
  logic [36:0] back_next_q;

  assign back_rows_i = reduce5(40'($signed({y_back_i, 14'h2008})), 40'(~s0), 40'(~c0), 40'(~s1), 40'(~c1));
  assign back_rows_q = reduce5(40'($signed({y_back_q, 14'h2004})), 40'(~s2), 40'(~c2), 40'(s3), 40'(c3));

  odm_adder #(
    .WIDTH (37)
  ) u_back_add_i (
    .a        (back_rows_i[36:0]),
    .b        (back_rows_i[76:40]),
    .carry_in (1'b0),
    .sum      (back_next_i)
  );

  odm_adder #(
    .WIDTH (37)
  ) u_back_add_q (
    .a        (back_rows_q[36:0]),
    .b        (back_rows_q[76:40]),
    .carry_in (1'b0),
    .sum      (back_next_q)
  );

  always_ff @(posedge clk) begin
    if (back_advance) begin
      back_sum_i <= back_next_i;
      back_sum_q <= back_next_q;
    end
  end

  logic [79:0]        x_rows_i;
  logic [79:0]        x_rows_q;
  logic signed [39:0] x_sum_i;
  logic signed [39:0] x_sum_q;

  assign x_rows_i = reduce5(40'(back_sum_i), ~product_sum[0][39:0], ~product_carry[0][39:0],
                            ~product_sum[1][39:0], ~product_carry[1][39:0]);
  assign x_rows_q = reduce5(40'(back_sum_q), ~product_sum[2][39:0], ~product_carry[2][39:0],
                            product_sum[3][39:0], product_carry[3][39:0]);

  odm_adder #(
    .WIDTH (40)
  ) u_x_add_i (
    .a        (x_rows_i[39:0]),
    .b        (x_rows_i[79:40]),
    .carry_in (1'b0),
    .sum      (x_sum_i)
  );

  odm_adder #(
    .WIDTH (40)
  ) u_x_add_q (
    .a        (x_rows_q[39:0]),
    .b        (x_rows_q[79:40]),
    .carry_in (1'b0),
    .sum      (x_sum_q)
  );

  always_ff @(posedge clk) begin
    if (back_cycle_2) begin
      x1_held_i <= window_in_range ? x_sum_i[39:14] : 26'sd0;
      x1_held_q <= window_in_range ? x_sum_q[39:14] : 26'sd0;
    end
  end

  assign x1_i = sat18(40'(x1_held_i));
  assign x1_q = sat18(40'(x1_held_q));

  // ====================================================================
  // Multiplier operands
  // ====================================================================

  // The c = 0 test of carriers 0 and 1 is registered in cycle 8 for the
  // operand selects of cycle 9, for the same reason as the b = 0 test.
  logic c_zero;

  always_ff @(posedge clk) begin
    if (factor_cycle_8) begin
      c_zero <= carrier < 8'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (load_first_operands) begin
      mul_a[0] <= n_i;
      mul_b[0] <= recip;
      mul_a[1] <= w_a_i;
      mul_b[1] <= recip;
      mul_a[2] <= w_a_q;
      mul_b[2] <= recip;
      mul_a[3] <= n_q;
      mul_b[3] <= recip;
    end else if (factor_cycle_2) begin
      mul_a[0] <= u2_load_i;
      mul_b[0] <= n_i;
      mul_a[1] <= u2_load_q;
      mul_b[1] <= n_q;
      mul_a[2] <= u2_load_q;
      mul_b[2] <= n_i;
      mul_a[3] <= u2_load_i;
      mul_b[3] <= n_q;
    end else if (factor_cycle_3) begin
      mul_a[0] <= 18'(u1_i);
      mul_b[0] <= w_a_i;
      mul_a[1] <= 18'(u1_q);
      mul_b[1] <= w_a_q;
      mul_a[2] <= 18'(u1_i);
      mul_b[2] <= w_a_q;
      mul_a[3] <= 18'(u1_q);
      mul_b[3] <= w_a_i;
    end else if (factor_cycle_4) begin
      mul_a[0] <= 18'($signed({8'd0, seed}));
      mul_b[0] <= 18'($signed({2'd0, mantissa}));
    end else if (factor_cycle_6) begin
      mul_b[0] <= newton_error;
      mul_a[1] <= n_i;
      mul_b[1] <= n_i;
      mul_a[2] <= n_q;
      mul_b[2] <= n_q;
    end else if (factor_cycle_7) begin
      mul_a[0] <= 18'(u2_old_i);
      mul_b[0] <= w_b_i;
      mul_a[1] <= 18'(u2_old_q);
      mul_b[1] <= w_b_q;
      mul_a[2] <= 18'(u2_old_i);
      mul_b[2] <= w_b_q;
      mul_a[3] <= 18'(u2_old_q);
      mul_b[3] <= w_b_i;
    end else if (factor_cycle_8) begin
      mul_a[2] <= 18'(e_i);
      mul_b[2] <= 18'(u2_i);
      mul_a[3] <= 18'(e_q);
      mul_b[3] <= 18'(u2_q);
    end else if (factor_cycle_9) begin
      mul_a[0] <= 18'($signed({1'b0, energy_mantissa}));
      mul_b[0] <= recip;
      mul_a[2] <= c_zero ? 18'sd0 : 18'(rd_c_i);
      mul_b[2] <= recip;
      mul_a[3] <= c_zero ? 18'sd0 : 18'(rd_c_q);
      mul_b[3] <= recip;
    end else if (back_advance) begin
      mul_a[0] <= 18'(u1_back_i);
      mul_b[0] <= x1_i;
      mul_a[1] <= 18'(u1_back_q);
      mul_b[1] <= x1_q;
      mul_a[2] <= 18'(u1_back_i);
      mul_b[2] <= x1_q;
      mul_a[3] <= 18'(u1_back_q);
      mul_b[3] <= x1_i;
    end else if (back_cycle_1) begin
      mul_a[0] <= 18'($signed(nm0_rdata[15:0]));
      mul_b[0] <= x1_i;
      mul_a[1] <= 18'($signed(nm0_rdata[31:16]));
      mul_b[1] <= x1_q;
      mul_a[2] <= 18'($signed(nm0_rdata[15:0]));
      mul_b[2] <= x1_q;
      mul_a[3] <= 18'($signed(nm0_rdata[31:16]));
      mul_b[3] <= x1_i;
    end
  end

  // ====================================================================
  // Memory requests
  // ====================================================================

  logic signed [9:0] back_read;

  assign back_read = window + 10'sd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nm0_en <= 1'b0;
      nm0_we <= 1'b0;
      nm1_en <= 1'b0;
      nm1_we <= 1'b0;
    end else begin
      nm0_en <= 1'b0;
      nm0_we <= 1'b0;
      nm1_en <= 1'b0;
      nm1_we <= 1'b0;
      if (start && state == IDLE) begin
        nm0_en <= 1'b1;
        nm1_en <= 1'b1;
      end else if (state == PROLOGUE && step == 4'd1) begin
        nm1_en <= 1'b1;
      end else if (load_first_operands) begin
        nm0_en <= state == PROLOGUE || carrier >= 8'd2;
        nm1_en <= state == PROLOGUE || carrier >= 8'd3;
      end else if ((factor_cycle_3 && !first) || tail_write) begin
        nm0_en <= 1'b1;
        nm0_we <= 1'b1;
        nm1_en <= 1'b1;
        nm1_we <= 1'b1;
      end else if (back_cycle_1 && back_read >= 10'sd0 && back_read <= 10'sd255) begin
        nm0_en <= 1'b1;
        nm1_en <= 1'b1;
      end
    end
  end

  // The pivot register moves on at the end of cycle 2, one cycle before the
  // write request, so D of the written carrier is taken here.
  always_ff @(posedge clk) begin
    if (factor_cycle_2 || tail_cycle_2) begin
      nm1_wdata[55:40] <= pivot_write;
    end

    if (start && state == IDLE) begin
      nm0_addr <= 8'd255;
      nm1_addr <= 8'd255;
    end else if (state == PROLOGUE && step == 4'd1) begin
      nm1_addr <= 8'd254;
    end else if (load_first_operands) begin
      nm0_addr <= state == PROLOGUE ? 8'd254 : carrier - 8'd2;
      nm1_addr <= state == PROLOGUE ? 8'd253 : carrier - 8'd3;
    end else if ((factor_cycle_3 && !first) || tail_write) begin
      nm0_addr <= tail_write ? 8'd0 : carrier + 8'd1;
      nm1_addr <= tail_write ? 8'd0 : carrier + 8'd1;
      nm0_wdata <= {u1_q, u1_i, u2_q, u2_i};
      nm1_wdata[63:56] <= 8'd0;
      nm1_wdata[39:0] <= {y_q, y_i};
    end else if (back_cycle_1) begin
      nm0_addr <= back_read[7:0];
      nm1_addr <= back_read[7:0];
    end
  end

  // ====================================================================
  // Symbol output
  // ====================================================================

  logic signed [15:0] x_out_i;
  logic signed [15:0] x_out_q;

  assign x_out_i = sat16(40'((19'(x1_i) + 19'sd2) >>> 2));
  assign x_out_q = sat16(40'((19'(x1_q) + 19'sd2) >>> 2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      nm_free <= 1'b0;
    end else begin
      nm_free <= back_cycle_1 && window == 10'sd254;
      if (back_advance && window >= 10'sd1) begin
        sym_valid <= 1'b1;
      end else if (sym_ready) begin
        sym_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (back_advance && window >= 10'sd1) begin
      sym_carrier <= 8'(window - 10'sd1);
      sym_data <= {pivot_out, x_out_q, x_out_i};
      sym_last <= window == 10'sd256;
    end
  end

endmodule
