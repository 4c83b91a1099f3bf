// ----------------------------------------------------------------------
// clock_gate_tb.sv
// Clock gate enable, test enable and glitch check
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module clock_gate_tb;

  logic clk         = 1'b0;
  logic enable      = 1'b0;
  logic test_enable = 1'b0;
  logic gclk;

  always #3.571 clk = ~clk;

  odm_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  int errors = 0;
  int pulses = 0;
  int wanted = 0;

  // Enables change in the high phase, where the latch is closed
  always @(posedge clk) begin
    #1.0;
    if ((enable | test_enable) && $time > 10) begin
      wanted++;
    end
    enable      = ($urandom_range(0, 1) == 1);
    test_enable = ($urandom_range(0, 7) == 0);
  end

  always @(posedge gclk) begin
    pulses++;
  end

  // Output follows the clock exactly while enabled
  always @(gclk) begin
    if (gclk && !clk) begin
      errors++;
      $display("BENCH FAIL gclk high in the low phase at %0t", $time);
    end
  end

  initial begin
    #5000;
    $display("FIGURE gated_pulses %0d", pulses);
    if (pulses != wanted) begin
      errors++;
      $display("BENCH FAIL %0d pulses, expected %0d", pulses, wanted);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
