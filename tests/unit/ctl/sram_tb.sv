// ----------------------------------------------------------------------
// sram_tb.sv
// Read latency and data check of the SRAM wrappers
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module sram_tb;

  logic clk = 1'b0;

  always #3.571 clk = ~clk;

  // ====================================================================
  // Wrappers under test
  // ====================================================================

  logic        en;
  logic        we;
  logic [7:0]  addr;
  logic [63:0] wdata;
  logic [31:0] sp32_rdata;
  logic [63:0] sp64_rdata;
  logic [31:0] dp_a_rdata;
  logic [31:0] dp_b_rdata;
  logic        b_en;
  logic [7:0]  b_addr;

  odm_sram_sp256x32 u_sp32 (
    .clk   (clk),
    .en    (en),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[31:0]),
    .rdata (sp32_rdata)
  );

  odm_sram_sp256x64 u_sp64 (
    .clk   (clk),
    .en    (en),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (sp64_rdata)
  );

  // Port A writes and reads, port B reads alone
  odm_sram_dp256x32 u_dp (
    .clk     (clk),
    .a_en    (en),
    .a_we    (we),
    .a_addr  (addr),
    .a_wdata (wdata[63:32]),
    .a_rdata (dp_a_rdata),
    .b_en    (b_en),
    .b_we    (1'b0),
    .b_addr  (b_addr),
    .b_wdata (32'h0),
    .b_rdata (dp_b_rdata)
  );

  // ====================================================================
  // Stimulus and check
  // ====================================================================

  function automatic logic [63:0] pattern(input logic [7:0] a);
    return {a ^ 8'h5A, ~a, a, 8'hC3 ^ a, a + 8'd17, a, ~a, a ^ 8'h96};
  endfunction

  int errors = 0;
  logic [63:0] expected;
  logic [63:0] expected_b;

  task automatic step;
    @(posedge clk);
    #0.5;
  endtask

  initial begin
    en     = 1'b0;
    we     = 1'b0;
    b_en   = 1'b0;
    addr   = '0;
    b_addr = '0;
    wdata  = '0;
    step();

    // Fill every address
    for (int a = 0; a < 256; a++) begin
      en    = 1'b1;
      we    = 1'b1;
      addr  = 8'(a);
      wdata = pattern(8'(a));
      step();
    end

    // Read back, request sampled at edge t, data checked at edge t+2
    we = 1'b0;
    for (int a = 0; a < 258; a++) begin
      en     = (a < 256);
      b_en   = (a < 256);
      addr   = 8'(a);
      b_addr = 8'(255 - a);
      @(posedge clk);
      if (a >= 2) begin
        expected   = pattern(8'(a - 2));
        expected_b = pattern(8'(257 - a));
        if (sp32_rdata !== expected[31:0]) begin
          errors++;
        end
        if (sp64_rdata !== expected) begin
          errors++;
        end
        if (dp_a_rdata !== expected[63:32]) begin
          errors++;
        end
        if (dp_b_rdata !== expected_b[63:32]) begin
          errors++;
        end
      end
      #0.5;
    end

    // Read data holds through idle cycles and a write
    en    = 1'b1;
    we    = 1'b1;
    addr  = 8'd7;
    wdata = 64'h0;
    step();
    en = 1'b0;
    repeat (3) begin
      step();
    end
    expected = pattern(8'd255);
    if (sp64_rdata !== expected || sp32_rdata !== expected[31:0]) begin
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors=%0d", errors);
    end
    $finish;
  end

endmodule
