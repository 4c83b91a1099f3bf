// ----------------------------------------------------------------------
// odm_mul.sv
// Radix-4 Booth multiplier with carry-save product
// ----------------------------------------------------------------------

module odm_mul #(
  parameter int WIDTH_A = 18,
  parameter int WIDTH_B = 18,
  parameter int GUARD   = 6
) (
  input  logic                              clk,
  input  logic signed [WIDTH_A-1:0]         a,
  input  logic signed [WIDTH_B-1:0]         b,
  output logic [WIDTH_A+WIDTH_B+GUARD-1:0]  p_sum,
  output logic [WIDTH_A+WIDTH_B+GUARD-1:0]  p_carry
);

  // The product is p_sum + p_carry modulo 2^WIDTH_P. A caller forms each
  // sum of products in one expression of width W <= WIDTH_P, from W-bit
  // slices of both vectors of every product and the other terms, modulo
  // 2^W. Neither vector may be sign-extended on its own, and p_sum + p_carry
  // must not be formed in a narrower expression that is then extended.
  localparam int WIDTH_P = WIDTH_A + WIDTH_B + GUARD;
  localparam int DIGITS  = (WIDTH_B + 1) / 2;
  localparam int ROWS    = DIGITS + 1;

  // Booth digits
  logic [WIDTH_B+1:0] b_padded;

  assign b_padded = {{(WIDTH_B % 2 + 1){b[WIDTH_B-1]}}, b, 1'b0};

  logic [WIDTH_P-1:0] row [ROWS];
  logic [WIDTH_P-1:0] negate_bits;

  always_comb begin
    negate_bits = '0;
    for (int i = 0; i < DIGITS; i++) begin
      logic [2:0]         window;
      logic [WIDTH_P-1:0] selected;
      logic               negate;

      window = b_padded[2*i +: 3];
      negate = window[2] & ~(window[1] & window[0]);

      case (window)
        3'b001, 3'b010, 3'b101, 3'b110: selected = WIDTH_P'(a);
        3'b011, 3'b100:                 selected = WIDTH_P'(a) << 1;
        default:                        selected = '0;
      endcase

      // Negative digits add the inverted row and a one at its weight
      row[i] = (negate ? ~selected : selected) << (2 * i);
      negate_bits[2*i] = negate;
    end
    row[DIGITS] = negate_bits;
  end

  // Carry-save reduction
  // Rows are reduced three to two until two remain, so the carry chain
  // is left to the stage that uses the product.
  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_needed();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level = level + 1;
    end
    return level;
  endfunction

  localparam int LEVELS = levels_needed();

  logic [WIDTH_P-1:0] tree [LEVELS+1][ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : g_leaf
    assign tree[0][r] = row[r];
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN     = rows_at(l);
    localparam int GROUPS = IN / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH_P-1:0] x;
      logic [WIDTH_P-1:0] y;
      logic [WIDTH_P-1:0] z;

      assign x = tree[l][3*g];
      assign y = tree[l][3*g+1];
      assign z = tree[l][3*g+2];
      assign tree[l+1][2*g]   = x ^ y ^ z;
      assign tree[l+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < IN; r++) begin : g_pass
      assign tree[l+1][2*GROUPS+r-3*GROUPS] = tree[l][r];
    end

    for (genvar r = rows_at(l + 1); r < ROWS; r++) begin : g_unused
      assign tree[l+1][r] = '0;
    end
  end

  for (genvar r = rows_at(0); r < ROWS; r++) begin : g_leaf_unused
    assign tree[0][r] = '0;
  end

  always_ff @(posedge clk) begin
    p_sum   <= tree[LEVELS][0];
    p_carry <= tree[LEVELS][1];
  end

endmodule
