// ----------------------------------------------------------------------
// odm_fft_lane.sv
// One FFT lane: multipliers, radix-4 and butterfly
// ----------------------------------------------------------------------

module odm_fft_lane (
  input  logic                clk,
  input  logic                rst_n,

  // hydrophone buffers and banks of the lane
  input  logic [31:0]         hb_frame0,
  input  logic [31:0]         hb_frame1,
  input  logic [31:0]         tail_frame0,
  input  logic [31:0]         tail_frame1,
  input  logic [31:0]         even_a_rdata,
  input  logic [31:0]         odd_a_rdata,
  input  logic [31:0]         even_b_rdata,
  input  logic [31:0]         odd_b_rdata,
  output logic [31:0]         read_frame0,
  output logic [31:0]         read_frame1,

  // shared rotation factor
  input  logic signed [17:0]  cosine,
  input  logic signed [17:0]  sine,

  // tail word at issue, sample select one stage ahead
  input  logic                tail_take,
  input  logic                tail_frame,
  input  logic [1:0]          tail_offset,
  input  logic                sample_frame,

  // operand stage, one cycle ahead
  input  logic                early_valid,
  input  logic [1:0]          early_kind,
  input  logic                early_parity,
  input  logic                idle_next,
  input  logic                est_mul_en,
  input  logic [71:0]         est_a,
  input  logic [71:0]         est_b,
  output logic [167:0]        est_sum,
  output logic [167:0]        est_carry,

  // sum and butterfly stages
  input  logic                base_rotate,
  input  logic                base_increment,
  input  logic                base_shift,
  input  logic                butterfly_load,
  input  logic                clip_shift,
  input  logic                sum_invert,
  input  logic                pair_load,
  input  logic                quad_load,
  input  logic                right_invert_re,
  input  logic                right_invert_im,
  output logic [31:0]         wdata_even,
  output logic [31:0]         wdata_odd
);

  localparam logic [1:0] KIND_ROTATE    = 2'd1;
  localparam logic [1:0] KIND_NULLS     = 2'd3;

  // ====================================================================
  // Operand controls
  // ====================================================================

  // Each lane registers its own operand controls, decoded from the stage
  // before, because one shared copy crossed the die to both lanes. The keep
  // attribute stops flat synthesis from merging the copies of the two lanes.
  // The copies are reset, unlike the pipeline, so that synthesis does not
  // merge them with its stage 3 either.
  logic nulls_load;
  logic data_load;
  logic select_sample;
  logic read_parity;
  logic idle;
  logic est_load;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nulls_load    <= 1'b0;
      data_load     <= 1'b0;
      idle          <= 1'b1;
      select_sample <= 1'b0;
      read_parity   <= 1'b0;
    end else begin
      nulls_load    <= early_valid && early_kind == KIND_NULLS;
      data_load     <= early_valid && early_kind != KIND_NULLS;
      idle          <= idle_next;
      select_sample <= early_kind == KIND_ROTATE;
      read_parity   <= early_parity;
    end
  end

  assign est_load = est_mul_en && idle;

  // ====================================================================
  // Tail term
  // ====================================================================

  // The tail word is rotated by the offset of the pass, because it
  // arrived one block length after the head word it is added to. It is
  // zero for every other word.
  logic [31:0]        tail_source;
  logic signed [17:0] tail_rotated_re;
  logic signed [17:0] tail_rotated_im;
  logic signed [17:0] tail_re;
  logic signed [17:0] tail_im;
  logic signed [20:0] tail_re_times_five;
  logic signed [20:0] tail_im_times_five;
  logic signed [25:0] tail_re_scaled;
  logic signed [25:0] tail_im_scaled;
  logic signed [16:0] tail_term_re;
  logic signed [16:0] tail_term_im;

  assign tail_source = tail_frame ? tail_frame1 : tail_frame0;

  odm_tail_rotate u_tail_rotate (
    .i      (tail_source[15:0]),
    .q      (tail_source[31:16]),
    .rotate (1'b1),
    .offset (tail_offset),
    .re     (tail_rotated_re),
    .im     (tail_rotated_im)
  );

  always_ff @(posedge clk) begin
    tail_re <= tail_take ? tail_rotated_re : 18'sd0;
    tail_im <= tail_take ? tail_rotated_im : 18'sd0;
  end

  // 181/256 as (5 * 36 + 1) / 256, rounded half up
  assign tail_re_times_five = 21'(tail_re) + (21'(tail_re) <<< 2);
  assign tail_im_times_five = 21'(tail_im) + (21'(tail_im) <<< 2);
  assign tail_re_scaled     = (26'(tail_re_times_five) <<< 5) + (26'(tail_re_times_five) <<< 2)
                            + 26'(tail_re) + 26'sd128;
  assign tail_im_scaled     = (26'(tail_im_times_five) <<< 5) + (26'(tail_im_times_five) <<< 2)
                            + 26'(tail_im) + 26'sd128;

  always_ff @(posedge clk) begin
    tail_term_re <= tail_re_scaled[24:8];
    tail_term_im <= tail_im_scaled[24:8];
  end

  // ====================================================================
  // Sample register
  // ====================================================================

  // The buffer word plus the tail term, saturated to 16 bits. The sum
  // fits in 18 bits, so it is in range exactly when its top three bits
  // agree.
  logic               frame_select;
  logic [31:0]        hb_word;
  logic signed [17:0] sample_sum_re;
  logic signed [17:0] sample_sum_im;
  logic [15:0]        sample_re;
  logic [15:0]        sample_im;
  logic [31:0]        hb_sample;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      frame_select <= 1'b0;
    else
      frame_select <= sample_frame;
  end

  assign hb_word = frame_select ? hb_frame1 : hb_frame0;

  odm_adder #(
    .WIDTH (18)
  ) u_sample_add_re (
    .a        (18'(signed'(hb_word[15:0]))),
    .b        (18'(tail_term_re)),
    .carry_in (1'b0),
    .sum      (sample_sum_re)
  );

  odm_adder #(
    .WIDTH (18)
  ) u_sample_add_im (
    .a        (18'(signed'(hb_word[31:16]))),
    .b        (18'(tail_term_im)),
    .carry_in (1'b0),
    .sum      (sample_sum_im)
  );

  always_comb begin
    sample_re = sample_sum_re[15:0];
    if ((sample_sum_re[17] != sample_sum_re[16]) | (sample_sum_re[17] != sample_sum_re[15]))
      sample_re = {sample_sum_re[17], {15{~sample_sum_re[17]}}};

    sample_im = sample_sum_im[15:0];
    if ((sample_sum_im[17] != sample_sum_im[16]) | (sample_sum_im[17] != sample_sum_im[15]))
      sample_im = {sample_sum_im[17], {15{~sample_sum_im[17]}}};
  end

  always_ff @(posedge clk) begin
    hb_sample <= {sample_im, sample_re};
  end

  // ====================================================================
  // Read selection
  // ====================================================================

  // A carrier holds both frames at one address pair of the bank of its parity
  assign read_frame0 = read_parity ? odd_a_rdata : even_a_rdata;
  assign read_frame1 = read_parity ? odd_b_rdata : even_b_rdata;

  // Point p of a butterfly sits in the bank of its parity, point q in the other
  logic [31:0] point_p;
  logic [31:0] point_q;
  logic [31:0] data_word;

  assign point_p   = read_parity ? odd_a_rdata : even_a_rdata;
  assign point_q   = read_parity ? even_a_rdata : odd_a_rdata;
  assign data_word = select_sample ? hb_sample : point_q;

  // ====================================================================
  // Operand registers
  // ====================================================================

  logic signed [17:0] operand_a [4];
  logic signed [17:0] operand_b [4];
  logic signed [15:0] point_re_e4;
  logic signed [15:0] point_im_e4;
  logic signed [15:0] point_re_e5;
  logic signed [15:0] point_im_e5;

  always_ff @(posedge clk) begin
    if (nulls_load) begin
      operand_a[0] <= 18'(signed'(read_frame0[15:0]));
      operand_a[1] <= 18'(signed'(read_frame0[31:16]));
      operand_a[2] <= 18'(signed'(read_frame1[15:0]));
      operand_a[3] <= 18'(signed'(read_frame1[31:16]));
      operand_b[0] <= 18'(signed'(read_frame0[15:0]));
      operand_b[1] <= 18'(signed'(read_frame0[31:16]));
      operand_b[2] <= 18'(signed'(read_frame1[15:0]));
      operand_b[3] <= 18'(signed'(read_frame1[31:16]));
    end else if (data_load) begin
      operand_a[0] <= 18'(signed'(data_word[15:0]));
      operand_a[1] <= 18'(signed'(data_word[31:16]));
      operand_a[2] <= 18'(signed'(data_word[15:0]));
      operand_a[3] <= 18'(signed'(data_word[31:16]));
      operand_b[0] <= cosine;
      operand_b[1] <= sine;
      operand_b[2] <= sine;
      operand_b[3] <= cosine;
    end else if (est_load) begin
      operand_a[0] <= est_a[17:0];
      operand_a[1] <= est_a[35:18];
      operand_a[2] <= est_a[53:36];
      operand_a[3] <= est_a[71:54];
      operand_b[0] <= est_b[17:0];
      operand_b[1] <= est_b[35:18];
      operand_b[2] <= est_b[53:36];
      operand_b[3] <= est_b[71:54];
    end
  end

  // Point p waits for the product of point q
  always_ff @(posedge clk) begin
    point_re_e4 <= point_p[15:0];
    point_im_e4 <= point_p[31:16];
    point_re_e5 <= point_re_e4;
    point_im_e5 <= point_im_e4;
  end

  // ====================================================================
  // Multipliers
  // ====================================================================

  logic [41:0]        product_sum [4];
  logic [41:0]        product_carry [4];
  logic signed [21:0] sum_re;
  logic signed [21:0] sum_im;

  for (genvar m = 0; m < 4; m++) begin : g_mul
    odm_mul #(
      .WIDTH_A (18),
      .WIDTH_B (18)
    ) u_mul (
      .clk     (clk),
      .a       (operand_a[m]),
      .b       (operand_b[m]),
      .p_sum   (product_sum[m]),
      .p_carry (product_carry[m])
    );
    assign est_sum[42*m +: 42]   = product_sum[m];
    assign est_carry[42*m +: 42] = product_carry[m];
  end

  // ====================================================================
  // Complex sum and butterfly base
  // ====================================================================

  function automatic logic [20:0] majority(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Products are floored to 1/16 of an output LSB before the sum, which
  // keeps every later adder within 24 bits. The sum is stored inverted
  // when the even bank takes base - t, with the subtract flag beside it.
  logic signed [21:0] product_re;
  logic signed [21:0] product_im;
  logic [3:0]         low_carry;
  logic               even_subtract;

  // Each product is floored on its own, so the carry out of its low 12 bits
  // enters the sum as a separate term.
  for (genvar m = 0; m < 4; m++) begin : g_low
    logic [12:0] low_sum;

    odm_adder #(
      .WIDTH (13)
    ) u_low_add (
      .a        ({1'b0, product_sum[m][11:0]}),
      .b        ({1'b0, product_carry[m][11:0]}),
      .carry_in (1'b0),
      .sum      (low_sum)
    );

    assign low_carry[m] = low_sum[12];
  end

  // Two carry-save layers and one prefix adder per part. The subtracted
  // products of the real part enter complemented; with their low carries
  // the ones of the negations sum to 1 + low_carry[0] + !low_carry[1],
  // which fill the two free carry bits and the carry-in.
  logic [21:0] re_first_sum;
  logic [21:0] re_first_carry;
  logic [21:0] re_second_sum;
  logic [21:0] re_second_carry;
  logic [21:0] im_first_sum;
  logic [21:0] im_first_carry;
  logic [21:0] im_second_sum;
  logic [21:0] im_second_carry;

  assign re_first_sum    = product_sum[0][33:12] ^ product_carry[0][33:12] ^ ~product_sum[1][33:12];
  assign re_first_carry  = {majority(product_sum[0][32:12], product_carry[0][32:12], ~product_sum[1][32:12]),
                            low_carry[0]};
  assign re_second_sum   = re_first_sum ^ re_first_carry ^ ~product_carry[1][33:12];
  assign re_second_carry = {majority(re_first_sum[20:0], re_first_carry[20:0], ~product_carry[1][32:12]),
                            !low_carry[1]};
  assign im_first_sum    = product_sum[2][33:12] ^ product_carry[2][33:12] ^ product_sum[3][33:12];
  assign im_first_carry  = {majority(product_sum[2][32:12], product_carry[2][32:12], product_sum[3][32:12]),
                            low_carry[2]};
  assign im_second_sum   = im_first_sum ^ im_first_carry ^ product_carry[3][33:12];
  assign im_second_carry = {majority(im_first_sum[20:0], im_first_carry[20:0], product_carry[3][32:12]),
                            low_carry[3]};

  odm_adder #(
    .WIDTH (22)
  ) u_product_add_re (
    .a        (re_second_sum),
    .b        (re_second_carry),
    .carry_in (1'b1),
    .sum      (product_re)
  );

  odm_adder #(
    .WIDTH (22)
  ) u_product_add_im (
    .a        (im_second_sum),
    .b        (im_second_carry),
    .carry_in (1'b0),
    .sum      (product_im)
  );

  always_ff @(posedge clk) begin
    sum_re        <= product_re ^ {22{sum_invert}};
    sum_im        <= product_im ^ {22{sum_invert}};
    even_subtract <= sum_invert;
  end

  // The base is point p with half an output LSB added, or in the rotation
  // pass the previous rotated sample, with half an LSB for the first pair.
  logic signed [19:0] base_high_re;
  logic signed [19:0] base_high_im;
  logic [3:0]         base_low_re;
  logic [3:0]         base_low_im;
  logic signed [23:0] base_re;
  logic signed [23:0] base_im;

  assign base_high_re = base_rotate ? 20'(signed'(sum_re[21:4])) : 20'(point_re_e5);
  assign base_high_im = base_rotate ? 20'(signed'(sum_im[21:4])) : 20'(point_im_e5);
  assign base_low_re  = base_rotate ? sum_re[3:0] : (base_shift ? 4'b0000 : 4'b1000);
  assign base_low_im  = base_rotate ? sum_im[3:0] : (base_shift ? 4'b0000 : 4'b1000);

  always_ff @(posedge clk) begin
    base_re <= {base_high_re + 20'(base_increment), base_low_re};
    base_im <= {base_high_im + 20'(base_increment), base_low_im};
  end

  // ====================================================================
  // Butterfly
  // ====================================================================

  function automatic logic [15:0] clip(input logic signed [23:0] value, input logic shift);
    logic high_ok;
    logic low_ok;
    high_ok = (value[23:20] == 4'b0000) || (value[23:20] == 4'b1111);
    low_ok  = (value[23:19] == 5'b00000) || (value[23:19] == 5'b11111);
    if (shift && high_ok)
      return value[20:5];
    if (!shift && low_ok)
      return value[19:4];
    return value[23] ? 16'h8000 : 16'h7fff;
  endfunction

  // The extra LSB carries the increment of a subtraction, whose operand
  // arrives inverted, so the bank choice costs no multiplexer after the
  // carry chain.
  function automatic logic signed [23:0] add_carry(input logic signed [23:0] a, input logic signed [23:0] b,
                                                   input logic carry);
    logic [24:0] total;
    total = {a, 1'b1} + {b, carry};
    return total[24:1];
  endfunction

  // Point p takes base + t in the bank of its parity, point q takes
  // base - t in the other one. In the rotation pass even holds the sum.
  logic signed [23:0] even_re;
  logic signed [23:0] even_im;
  logic signed [23:0] odd_re;
  logic signed [23:0] odd_im;

  assign even_re = add_carry(base_re, 24'(sum_re), even_subtract);
  assign even_im = add_carry(base_im, 24'(sum_im), even_subtract);
  assign odd_re  = add_carry(base_re, ~24'(sum_re), !even_subtract);
  assign odd_im  = add_carry(base_im, ~24'(sum_im), !even_subtract);

  // ====================================================================
  // Radix-4 second level
  // ====================================================================

  // Samples arrive as r0, r2, r1, r3 of a group. The butterfly adders form
  // the pairs r0 + r2, r0 - r2 and r1 + r3, r1 - r3; the second level then
  // gives outputs 0 and 2 in one cycle and 1 and 3 (times -j) in the next.
  logic signed [23:0] pair_sum_re;
  logic signed [23:0] pair_sum_im;
  logic signed [23:0] pair_diff_re;
  logic signed [23:0] pair_diff_im;
  logic signed [23:0] quad_diff_re;
  logic signed [23:0] quad_diff_im;
  logic signed [23:0] left_re;
  logic signed [23:0] left_im;
  logic signed [23:0] right_re;
  logic signed [23:0] right_im;
  logic               right_subtract_re;
  logic               right_subtract_im;

  always_ff @(posedge clk) begin
    if (pair_load) begin
      pair_sum_re  <= even_re;
      pair_sum_im  <= even_im;
      pair_diff_re <= odd_re;
      pair_diff_im <= odd_im;
    end
  end

  // Second-level operands come straight from registers, the right one
  // inverted where the even bank takes the difference. Outputs 0 and 3 go
  // to the bank of the group's parity, 2 and 1 to the other one.
  always_ff @(posedge clk) begin
    if (quad_load) begin
      left_re      <= pair_sum_re;
      left_im      <= pair_sum_im;
      right_re     <= even_re ^ {24{right_invert_re}};
      right_im     <= even_im ^ {24{right_invert_im}};
      quad_diff_re <= odd_re;
      quad_diff_im <= odd_im;
    end else begin
      left_re  <= pair_diff_re;
      left_im  <= pair_diff_im;
      right_re <= quad_diff_im ^ {24{right_invert_re}};
      right_im <= quad_diff_re ^ {24{right_invert_im}};
    end
  end

  // The carry-in of the second level is registered in each lane, with a
  // reset and the keep attribute as for the operand controls, because flat
  // synthesis merged the two lanes' copies and one register drove both
  // lanes' adders across the die.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      right_subtract_re <= 1'b0;
      right_subtract_im <= 1'b0;
    end else begin
      right_subtract_re <= right_invert_re;
      right_subtract_im <= right_invert_im;
    end
  end

  logic signed [23:0] level2_even_re;
  logic signed [23:0] level2_even_im;
  logic signed [23:0] level2_odd_re;
  logic signed [23:0] level2_odd_im;

  assign level2_even_re = add_carry(left_re, right_re, right_subtract_re);
  assign level2_even_im = add_carry(left_im, right_im, right_subtract_im);
  assign level2_odd_re  = add_carry(left_re, ~right_re, !right_subtract_re);
  assign level2_odd_im  = add_carry(left_im, ~right_im, !right_subtract_im);

  // ====================================================================
  // Write data
  // ====================================================================

  // Full-width results are registered before the clip, so the carry chains
  // and the saturation each have a stage of their own.
  logic signed [23:0] result_even_re;
  logic signed [23:0] result_even_im;
  logic signed [23:0] result_odd_re;
  logic signed [23:0] result_odd_im;

  always_ff @(posedge clk) begin
    if (butterfly_load) begin
      result_even_re <= even_re;
      result_even_im <= even_im;
      result_odd_re  <= odd_re;
      result_odd_im  <= odd_im;
    end else begin
      result_even_re <= level2_even_re;
      result_even_im <= level2_even_im;
      result_odd_re  <= level2_odd_re;
      result_odd_im  <= level2_odd_im;
    end
  end

  always_ff @(posedge clk) begin
    wdata_even <= {clip(result_even_im, clip_shift), clip(result_even_re, clip_shift)};
    wdata_odd  <= {clip(result_odd_im, clip_shift), clip(result_odd_re, clip_shift)};
  end

endmodule
