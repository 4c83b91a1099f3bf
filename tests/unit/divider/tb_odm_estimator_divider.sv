// ----------------------------------------------------------------------
// tb_odm_estimator_divider.sv
// Neighbor-ratio divider against the estimator model
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_odm_estimator_divider;

  localparam real PERIOD_NS     = 7.142;
  localparam int  MAX_VECTORS   = 8192;
  localparam int  DIVIDE_CYCLES = 19;

  logic clk = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  logic               load;
  logic signed [39:0] numerator;
  logic        [39:0] denominator;
  logic signed [17:0] quotient;

  odm_estimator_divider dut (
    .clk         (clk),
    .load        (load),
    .numerator   (numerator),
    .denominator (denominator),
    .quotient    (quotient)
  );

  logic [99:0] vectors [MAX_VECTORS];
  int          count;
  int          corrupt;
  int          failures;
  int          checked;
  int          negative;

  // ====================================================================
  // Vectors
  // ====================================================================

  initial begin
    for (int i = 0; i < MAX_VECTORS; i++) begin
      vectors[i] = {100{1'b1}};
    end
    $readmemh("tests/cases/unit_divider/vectors.mem", vectors);
    count = 0;
    while (count < MAX_VECTORS && vectors[count] !== {100{1'b1}}) begin
      count++;
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) corrupt = -1;
  end

  // ====================================================================
  // Loads and checks
  // ====================================================================

  function automatic logic signed [17:0] expected_quotient(input int index);
    logic signed [17:0] value;
    value = vectors[index][17:0];
    if (index == corrupt) begin
      value = value ^ 18'sd1;
    end
    return value;
  endfunction

  // As in the estimator, the next load shares its edge with the capture of
  // the previous quotient, and the operands change in the cycle after a
  // load. Inputs change a quarter period after the rising edge.
  initial begin
    load = 1'b0;
    numerator = '0;
    denominator = '0;
    failures = 0;
    checked = 0;
    negative = 0;
    repeat (3) @(posedge clk);
    #(PERIOD_NS / 4.0);

    if (count == 0) begin
      $display("BENCH FAIL no vectors in tests/cases/unit_divider/vectors.mem");
      $finish;
    end

    for (int i = 0; i <= count; i++) begin
      if (i > 0) begin
        checked++;
        if (quotient !== expected_quotient(i - 1)) begin
          failures++;
          if (failures <= 10) begin
            $display("BENCH FAIL numerator %0d denominator %0d: quotient %0d, expected %0d",
                     $signed(vectors[i - 1][99:60]), vectors[i - 1][59:20], quotient, expected_quotient(i - 1));
          end
        end
      end
      if (i < count) begin
        negative += vectors[i][99] ? 1 : 0;
        load = 1'b1;
        numerator = vectors[i][99:60];
        denominator = vectors[i][59:20];
        @(posedge clk);
        #(PERIOD_NS / 4.0);
        load = 1'b0;
        numerator = {$random, $random};
        denominator = {$random, $random};
        repeat (DIVIDE_CYCLES - 1) @(posedge clk);
        #(PERIOD_NS / 4.0);
      end
    end

    $display("FIGURE vectors %0d negative %0d", checked, negative);
    if (failures == 0 && checked == count) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d of %0d quotients differ", failures, checked);
    end
    $finish;
  end

endmodule
