// ----------------------------------------------------------------------
// tb_odm_adder.sv
// Prefix adder against the + operator
// ----------------------------------------------------------------------

module tb_odm_adder;

  // Widths of the solver, and small widths compared on every input
  localparam int SMALL = 9;

  logic             carry_in;
  logic [SMALL-1:0] a9;
  logic [SMALL-1:0] b9;
  logic [SMALL-1:0] sum9;
  logic [7:0]       a8;
  logic [7:0]       b8;
  logic [7:0]       sum8;
  logic [4:0]       a5;
  logic [4:0]       b5;
  logic [4:0]       sum5;
  logic [2:0]       a3;
  logic [2:0]       b3;
  logic [2:0]       sum3;
  logic [22:0]      a23;
  logic [22:0]      b23;
  logic [22:0]      sum23;
  logic [26:0]      a27;
  logic [26:0]      b27;
  logic [26:0]      sum27;
  logic [27:0]      a28;
  logic [27:0]      b28;
  logic [27:0]      sum28;
  logic [33:0]      a34;
  logic [33:0]      b34;
  logic [33:0]      sum34;
  logic [35:0]      a36;
  logic [35:0]      b36;
  logic [35:0]      sum36;
  logic [36:0]      a37;
  logic [36:0]      b37;
  logic [36:0]      sum37;
  logic [38:0]      a39;
  logic [38:0]      b39;
  logic [38:0]      sum39;
  logic [39:0]      a40;
  logic [39:0]      b40;
  logic [39:0]      sum40;

  odm_adder #(.WIDTH (9))  u_adder_9  (.a (a9),  .b (b9),  .carry_in (carry_in), .sum (sum9));
  odm_adder #(.WIDTH (8))  u_adder_8  (.a (a8),  .b (b8),  .carry_in (carry_in), .sum (sum8));
  odm_adder #(.WIDTH (5))  u_adder_5  (.a (a5),  .b (b5),  .carry_in (carry_in), .sum (sum5));
  odm_adder #(.WIDTH (3))  u_adder_3  (.a (a3),  .b (b3),  .carry_in (carry_in), .sum (sum3));
  odm_adder #(.WIDTH (23)) u_adder_23 (.a (a23), .b (b23), .carry_in (carry_in), .sum (sum23));
  odm_adder #(.WIDTH (27)) u_adder_27 (.a (a27), .b (b27), .carry_in (carry_in), .sum (sum27));
  odm_adder #(.WIDTH (28)) u_adder_28 (.a (a28), .b (b28), .carry_in (carry_in), .sum (sum28));
  odm_adder #(.WIDTH (34)) u_adder_34 (.a (a34), .b (b34), .carry_in (carry_in), .sum (sum34));
  odm_adder #(.WIDTH (36)) u_adder_36 (.a (a36), .b (b36), .carry_in (carry_in), .sum (sum36));
  odm_adder #(.WIDTH (37)) u_adder_37 (.a (a37), .b (b37), .carry_in (carry_in), .sum (sum37));
  odm_adder #(.WIDTH (39)) u_adder_39 (.a (a39), .b (b39), .carry_in (carry_in), .sum (sum39));
  odm_adder #(.WIDTH (40)) u_adder_40 (.a (a40), .b (b40), .carry_in (carry_in), .sum (sum40));

  int unsigned compared;
  int unsigned errors;
  int unsigned corrupt;

  task automatic compare(input string name, input logic [39:0] got, input logic [39:0] expected);
    compared++;
    if (got !== expected) begin
      errors++;
      if (errors <= 5) begin
        $display("BENCH FAIL %s: got %h, expected %h", name, got, expected);
      end
    end
  endtask

  function automatic logic [39:0] random40();
    return {$urandom, $urandom};
  endfunction

  initial begin
    compared = 0;
    errors = 0;
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = 0;
    end

    // Every input pair and carry of the small widths
    for (int x = 0; x < 2 ** SMALL; x++) begin
      for (int y = 0; y < 2 ** SMALL; y++) begin
        for (int c = 0; c < 2; c++) begin
          a9 = x[SMALL-1:0];
          b9 = y[SMALL-1:0];
          a8 = x[7:0];
          b8 = y[7:0];
          a5 = x[4:0];
          b5 = y[4:0];
          a3 = x[2:0];
          b3 = y[2:0];
          carry_in = c[0];
          #1;
          compare("width 9", 40'(sum9), 40'(SMALL'(a9 + b9 + carry_in)));
          compare("width 8", 40'(sum8), 40'(8'(a8 + b8 + carry_in)));
          compare("width 5", 40'(sum5), 40'(5'(a5 + b5 + carry_in)));
          compare("width 3", 40'(sum3), 40'(3'(a3 + b3 + carry_in)));
        end
      end
    end

    // Random pairs of the solver's widths; every fourth pair propagates a
    // carry over the whole width, and every eighth through a run of ones
    for (int n = 0; n < 100000; n++) begin
      a40 = random40();
      b40 = random40();
      if (n % 4 == 0) begin
        b40 = ~a40;
      end else if (n % 8 == 1) begin
        b40 = 40'd1;
        a40 = ~(random40() & (40'd1 << ($urandom % 40)));
      end
      {a39, a37, a36, a34} = {a40[38:0], a40[36:0], a40[35:0], a40[33:0]};
      {b39, b37, b36, b34} = {b40[38:0], b40[36:0], b40[35:0], b40[33:0]};
      {a28, a27, a23} = {a40[27:0], a40[26:0], a40[22:0]};
      {b28, b27, b23} = {b40[27:0], b40[26:0], b40[22:0]};
      carry_in = $urandom % 2;
      #1;
      compare("width 40", sum40 ^ 40'(corrupt == 40), 40'(a40 + b40 + carry_in));
      compare("width 39", 40'(sum39), 40'(39'(a39 + b39 + carry_in)));
      compare("width 37", 40'(sum37), 40'(37'(a37 + b37 + carry_in)));
      compare("width 36", 40'(sum36), 40'(36'(a36 + b36 + carry_in)));
      compare("width 34", 40'(sum34), 40'(34'(a34 + b34 + carry_in)));
      compare("width 28", 40'(sum28), 40'(28'(a28 + b28 + carry_in)));
      compare("width 27", 40'(sum27), 40'(27'(a27 + b27 + carry_in)));
      compare("width 23", 40'(sum23), 40'(23'(a23 + b23 + carry_in)));
    end

    $display("FIGURE sums %0d", compared);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d of %0d sums", errors, compared);
    end
    $finish;
  end

endmodule
