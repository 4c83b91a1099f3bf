// ----------------------------------------------------------------------
// odm_tail_rotate.sv
// Tail sample times (+-1 +-j) by offset
// ----------------------------------------------------------------------

module odm_tail_rotate (
  input  logic [15:0]        i,
  input  logic [15:0]        q,
  input  logic               rotate,
  input  logic [1:0]         offset,
  output logic signed [17:0] re,
  output logic signed [17:0] im
);

  // Each part is one sum of +-I and +-Q. A negated term enters as its
  // complement, and its one goes into the free low bit of the carry row
  // or into the adder's carry-in, so no part takes an add and then a
  // negation in series.
  logic [17:0] i_wide;
  logic [17:0] q_wide;
  logic [17:0] re_first;
  logic [17:0] re_second;
  logic [1:0]  re_ones;
  logic [17:0] im_first;
  logic [17:0] im_second;
  logic [1:0]  im_ones;

  assign i_wide = 18'(signed'(i));
  assign q_wide = 18'(signed'(q));

  always_comb begin
    re_first  = i_wide;
    re_second = '0;
    re_ones   = 2'd0;
    im_first  = '0;
    im_second = q_wide;
    im_ones   = 2'd0;
    if (rotate) begin
      case (offset)
        2'd0: begin
          re_first  = ~i_wide;
          re_second = ~q_wide;
          re_ones   = 2'd2;
          im_first  = i_wide;
          im_second = ~q_wide;
          im_ones   = 2'd1;
        end
        2'd1: begin
          re_first  = i_wide;
          re_second = ~q_wide;
          re_ones   = 2'd1;
          im_first  = i_wide;
          im_second = q_wide;
          im_ones   = 2'd0;
        end
        2'd2: begin
          re_first  = i_wide;
          re_second = q_wide;
          re_ones   = 2'd0;
          im_first  = ~i_wide;
          im_second = q_wide;
          im_ones   = 2'd1;
        end
        default: begin
          re_first  = ~i_wide;
          re_second = q_wide;
          re_ones   = 2'd1;
          im_first  = ~i_wide;
          im_second = ~q_wide;
          im_ones   = 2'd2;
        end
      endcase
    end
  end

  // Half-adder row, then one prefix adder per part
  odm_adder #(
    .WIDTH (18)
  ) u_rotate_re (
    .a        (re_first ^ re_second),
    .b        ({re_first[16:0] & re_second[16:0], re_ones[1]}),
    .carry_in (re_ones[1] | re_ones[0]),
    .sum      (re)
  );

  odm_adder #(
    .WIDTH (18)
  ) u_rotate_im (
    .a        (im_first ^ im_second),
    .b        ({im_first[16:0] & im_second[16:0], im_ones[1]}),
    .carry_in (im_ones[1] | im_ones[0]),
    .sum      (im)
  );

endmodule
