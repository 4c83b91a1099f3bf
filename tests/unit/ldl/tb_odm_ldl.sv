// ----------------------------------------------------------------------
// tb_odm_ldl.sv
// Unit testbench of the banded solver
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_odm_ldl;

  localparam int CARRIERS = 256;
  localparam int LOOP_CYCLES = 10;
  localparam int START_TO_FIRST_PIVOT = 7;
  localparam int START_TO_LAST_SYMBOL = 3342;
  localparam int WATCHDOG_CYCLES = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.571 clk = !clk;

  // ====================================================================
  // Device and memories
  // ====================================================================

  logic        start;
  logic        busy;
  logic        nm_free;
  logic [15:0] reg_value;
  logic        sym_valid;
  logic        sym_ready;
  logic [7:0]  sym_carrier;
  logic [47:0] sym_data;
  logic        sym_last;

  logic        ldl_nm0_en;
  logic        ldl_nm0_we;
  logic [7:0]  ldl_nm0_addr;
  logic [63:0] ldl_nm0_wdata;
  logic        ldl_nm1_en;
  logic        ldl_nm1_we;
  logic [7:0]  ldl_nm1_addr;
  logic [63:0] ldl_nm1_wdata;
  logic [63:0] nm0_rdata;
  logic [63:0] nm1_rdata;

  logic        bench_en;
  logic        bench_we;
  logic [7:0]  bench_addr;
  logic [63:0] bench_wdata0;
  logic [63:0] bench_wdata1;

  odm_ldl dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .busy        (busy),
    .nm_free     (nm_free),
    .reg_value   (reg_value),
    .nm0_en      (ldl_nm0_en),
    .nm0_we      (ldl_nm0_we),
    .nm0_addr    (ldl_nm0_addr),
    .nm0_wdata   (ldl_nm0_wdata),
    .nm0_rdata   (nm0_rdata),
    .nm1_en      (ldl_nm1_en),
    .nm1_we      (ldl_nm1_we),
    .nm1_addr    (ldl_nm1_addr),
    .nm1_wdata   (ldl_nm1_wdata),
    .nm1_rdata   (nm1_rdata),
    .sym_valid   (sym_valid),
    .sym_ready   (sym_ready),
    .sym_carrier (sym_carrier),
    .sym_data    (sym_data),
    .sym_last    (sym_last)
  );

  // The bench owns the memory ports only while the solver is idle
  odm_sram_sp256x64 u_nm0 (
    .clk   (clk),
    .en    (bench_en | ldl_nm0_en),
    .we    (bench_en ? bench_we : ldl_nm0_we),
    .addr  (bench_en ? bench_addr : ldl_nm0_addr),
    .wdata (bench_en ? bench_wdata0 : ldl_nm0_wdata),
    .rdata (nm0_rdata)
  );

  odm_sram_sp256x64 u_nm1 (
    .clk   (clk),
    .en    (bench_en | ldl_nm1_en),
    .we    (bench_en ? bench_we : ldl_nm1_we),
    .addr  (bench_en ? bench_addr : ldl_nm1_addr),
    .wdata (bench_en ? bench_wdata1 : ldl_nm1_wdata),
    .rdata (nm1_rdata)
  );

  // ====================================================================
  // Case data
  // ====================================================================

  logic [63:0] input0 [CARRIERS];
  logic [63:0] input1 [CARRIERS];
  logic [63:0] factor0 [CARRIERS];
  logic [63:0] factor1 [CARRIERS];
  logic [47:0] expected [CARRIERS];
  logic [15:0] reg_word [1];

  string folder;
  int    stall_percent;
  int    seed;
  int    blocks;
  int    corrupt;
  int    errors = 0;

  // ====================================================================
  // Monitors
  // ====================================================================

  longint cycle = 0;
  longint start_cycle;
  longint first_pivot_cycle;
  longint last_pivot_cycle;
  longint last_symbol_cycle;
  longint free_cycle;
  int     pivot_count;
  int     symbol_count;
  int     free_count;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Loop period from the pivot strobe, which has no port
  always @(posedge clk) begin
    if (rst_n && dut.pivot_valid) begin
      if (pivot_count == 0) begin
        first_pivot_cycle = cycle;
      end else if (cycle - last_pivot_cycle != LOOP_CYCLES) begin
        $display("BENCH FAIL pivot %0d after %0d cycles", pivot_count, cycle - last_pivot_cycle);
        errors++;
      end
      last_pivot_cycle = cycle;
      pivot_count++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && nm_free) begin
      free_cycle = cycle;
      free_count++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && sym_valid && sym_ready) begin
      if (symbol_count >= CARRIERS) begin
        $display("BENCH FAIL extra symbol, carrier %0d", sym_carrier);
        errors++;
      end else begin
        if (sym_carrier != 8'(symbol_count) || sym_last != (symbol_count == CARRIERS - 1)) begin
          $display("BENCH FAIL symbol %0d carrier %0d last %0d", symbol_count, sym_carrier, sym_last);
          errors++;
        end
        if (sym_data !== expected[symbol_count]) begin
          if (errors < 10) begin
            $display("BENCH FAIL carrier %0d got %h expected %h", symbol_count, sym_data,
                     expected[symbol_count]);
          end
          errors++;
        end
      end
      symbol_count++;
      last_symbol_cycle = cycle;
    end
  end

  // Output register must hold while not accepted
  logic        held_valid;
  logic [47:0] held_data;
  logic [7:0]  held_carrier;

  always @(posedge clk) begin
    if (rst_n && held_valid && (!sym_valid || sym_data !== held_data || sym_carrier !== held_carrier)) begin
      $display("BENCH FAIL symbol changed before it was accepted");
      errors++;
    end
    held_valid <= sym_valid && !sym_ready;
    held_data <= sym_data;
    held_carrier <= sym_carrier;
  end

  always @(posedge clk) begin
    sym_ready <= ($urandom_range(99) >= stall_percent);
  end

  // ====================================================================
  // Sequence
  // ====================================================================

  task automatic load_memories();
    for (int k = 0; k < CARRIERS; k++) begin
      bench_en <= 1'b1;
      bench_we <= 1'b1;
      bench_addr <= 8'(k);
      bench_wdata0 <= input0[k];
      bench_wdata1 <= input1[k];
      @(posedge clk);
    end
    bench_en <= 1'b0;
    bench_we <= 1'b0;
    @(posedge clk);
  endtask

  task automatic check_factors();
    logic [63:0] word0;
    logic [63:0] word1;
    for (int k = 0; k < CARRIERS; k++) begin
      bench_en <= 1'b1;
      bench_we <= 1'b0;
      bench_addr <= 8'(k);
      @(posedge clk);
      bench_en <= 1'b0;
      @(posedge clk);
      @(posedge clk);
      word0 = nm0_rdata;
      word1 = nm1_rdata;
      if (word0 !== factor0[k] || word1 !== factor1[k]) begin
        if (errors < 10) begin
          $display("BENCH FAIL factors of carrier %0d: %h %h expected %h %h", k, word0, word1,
                   factor0[k], factor1[k]);
        end
        errors++;
      end
    end
  endtask

  task automatic run_block(int block);
    pivot_count = 0;
    symbol_count = 0;
    free_count = 0;
    load_memories();
    @(negedge clk);
    start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    if (!busy) begin
      $display("BENCH FAIL busy not raised by start");
      errors++;
    end

    // A second start while busy must be ignored
    repeat (20) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;

    wait (!busy);
    @(posedge clk);

    if (pivot_count != CARRIERS || symbol_count != CARRIERS || free_count != 1) begin
      $display("BENCH FAIL counts: pivots %0d symbols %0d nm_free %0d", pivot_count, symbol_count,
               free_count);
      errors++;
    end
    if (first_pivot_cycle - start_cycle != START_TO_FIRST_PIVOT) begin
      $display("BENCH FAIL first pivot %0d cycles after start", first_pivot_cycle - start_cycle);
      errors++;
    end
    if (stall_percent == 0 && last_symbol_cycle - start_cycle != START_TO_LAST_SYMBOL) begin
      $display("BENCH FAIL last symbol %0d cycles after start", last_symbol_cycle - start_cycle);
      errors++;
    end
    if (free_cycle > last_symbol_cycle) begin
      $display("BENCH FAIL nm_free after the last symbol");
      errors++;
    end
    $display("block %0d: first pivot %0d, nm_free %0d, last symbol %0d cycles after start", block,
             first_pivot_cycle - start_cycle, free_cycle - start_cycle, last_symbol_cycle - start_cycle);
    if (block == 0) begin
      $display("FIGURE cycles %0d", last_symbol_cycle - start_cycle);
    end
    check_factors();
  endtask

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/unit_ldl/flat";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("blocks=%d", blocks)) begin
      blocks = 1;
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = 0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    $readmemh({folder, "/nm0.mem"}, input0);
    $readmemh({folder, "/nm1.mem"}, input1);
    $readmemh({folder, "/factor0.mem"}, factor0);
    $readmemh({folder, "/factor1.mem"}, factor1);
    $readmemh({folder, "/symbols.mem"}, expected);
    $readmemh({folder, "/reg.mem"}, reg_word);
    if (corrupt != 0) begin
      expected[17][0] = !expected[17][0];
    end

    reg_value = reg_word[0];
    start = 1'b0;
    bench_en = 1'b0;
    bench_we = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (int block = 0; block < blocks; block++) begin
      run_block(block);
    end

    if (errors == 0) begin
      $display("BENCH PASS %s", folder);
    end else begin
      $display("BENCH FAIL %s, %0d errors", folder, errors);
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES * 4) @(posedge clk);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
