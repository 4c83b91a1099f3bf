// ----------------------------------------------------------------------
// tb_odm_estimator.sv
// Estimator unit testbench against the integer model
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_odm_estimator;

  localparam real PERIOD_NS   = 7.142;
  localparam int  BLOCKS      = 2;
  localparam int  CYCLE_LIMIT = 4900;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  logic         done;
  logic         busy;
  logic         rd_en;
  logic [7:0]   rd_carrier;
  logic [127:0] rd_data;
  logic         mul_en;
  logic [143:0] mul_a;
  logic [143:0] mul_b;
  logic [335:0] mul_sum;
  logic [335:0] mul_carry;
  logic         nm0_en;
  logic         nm0_we;
  logic [7:0]   nm0_addr;
  logic [63:0]  nm0_wdata;
  logic         nm1_en;
  logic         nm1_we;
  logic [7:0]   nm1_addr;
  logic [63:0]  nm1_wdata;

  odm_estimator dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .done       (done),
    .busy       (busy),
    .rd_en      (rd_en),
    .rd_carrier (rd_carrier),
    .rd_data    (rd_data),
    .mul_en     (mul_en),
    .mul_a      (mul_a),
    .mul_b      (mul_b),
    .mul_sum    (mul_sum),
    .mul_carry  (mul_carry),
    .nm0_en     (nm0_en),
    .nm0_we     (nm0_we),
    .nm0_addr   (nm0_addr),
    .nm0_wdata  (nm0_wdata),
    .nm0_rdata  (64'h0),
    .nm1_en     (nm1_en),
    .nm1_we     (nm1_we),
    .nm1_addr   (nm1_addr),
    .nm1_wdata  (nm1_wdata),
    .nm1_rdata  (64'h0)
  );

  // ----------------------------------------------------------------------
  // Case data
  // ----------------------------------------------------------------------

  logic [127:0] spectra [256];
  logic [63:0]  expect0 [256];
  logic [63:0]  expect1 [256];
  string        folder;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/unit_estimator/spread32_eighth";
    end
    $readmemh({folder, "/spectra.mem"}, spectra);
    $readmemh({folder, "/nm0.mem"}, expect0);
    $readmemh({folder, "/nm1.mem"}, expect1);
  end

  // ----------------------------------------------------------------------
  // Spectrum read service
  // ----------------------------------------------------------------------

  // Outside a request the data lines carry noise, so a read sampled in the
  // wrong cycle shows up as a mismatch
  logic         request_valid;
  logic [7:0]   request_carrier;
  logic [127:0] read_stage;

  always_ff @(posedge clk) begin
    request_valid   <= rd_en;
    request_carrier <= rd_carrier;
    if (request_valid) begin
      read_stage <= spectra[request_carrier];
    end else begin
      read_stage <= {$urandom, $urandom, $urandom, $urandom};
    end
    rd_data <= read_stage;
  end

  // ----------------------------------------------------------------------
  // Multiplier service
  // ----------------------------------------------------------------------

  logic [143:0] held_a;
  logic [143:0] held_b;

  always_ff @(posedge clk) begin
    if (mul_en) begin
      held_a <= mul_a;
      held_b <= mul_b;
    end else begin
      held_a <= {$urandom, $urandom, $urandom, $urandom, $urandom};
      held_b <= {$urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_multiplier
    odm_mul #(.WIDTH_A(18), .WIDTH_B(18)) u_mul (
      .clk (clk),
      .a       (held_a[18*n +: 18]),
      .b       (held_b[18*n +: 18]),
      .p_sum   (mul_sum[42*n +: 42]),
      .p_carry (mul_carry[42*n +: 42])
    );
  end

  // ----------------------------------------------------------------------
  // Normal-matrix memories
  // ----------------------------------------------------------------------

  logic [63:0] memory0 [256];
  logic [63:0] memory1 [256];
  int          writes0 [256];
  int          writes1 [256];
  int          errors;

  always @(posedge clk) begin
    if (nm0_en && nm0_we) begin
      memory0[nm0_addr] <= nm0_wdata;
      writes0[nm0_addr] <= writes0[nm0_addr] + 1;
    end
    if (nm1_en && nm1_we) begin
      memory1[nm1_addr] <= nm1_wdata;
      writes1[nm1_addr] <= writes1[nm1_addr] + 1;
    end
    if (nm0_en != nm1_en || nm0_addr != nm1_addr) begin
      $display("BENCH FAIL nm0 and nm1 writes differ at %0t", $time);
      errors++;
    end
    if (rst_n && !busy && (rd_en || mul_en || nm0_en)) begin
      $display("BENCH FAIL service or memory request while idle at %0t", $time);
      errors++;
    end
  end

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  task automatic clear_memories();
    for (int k = 0; k < 256; k++) begin
      memory0[k] = 64'hDEAD_DEAD_DEAD_DEAD;
      memory1[k] = 64'hDEAD_DEAD_DEAD_DEAD;
      writes0[k] = 0;
      writes1[k] = 0;
    end
  endtask

  task automatic check_block(int block);
    int mismatches = 0;
    for (int k = 0; k < 256; k++) begin
      if (writes0[k] != 1 || writes1[k] != 1) begin
        $display("BENCH FAIL block %0d carrier %0d written %0d and %0d times", block, k, writes0[k], writes1[k]);
        errors++;
      end
      if (memory0[k] !== expect0[k] || memory1[k] !== expect1[k]) begin
        if (mismatches < 8) begin
          $display("BENCH FAIL block %0d carrier %0d nm0 %h expected %h nm1 %h expected %h",
                   block, k, memory0[k], expect0[k], memory1[k], expect1[k]);
        end
        mismatches++;
        errors++;
      end
    end
    $display("block %0d: %0d of 256 rows differ", block, mismatches);
  endtask

  int cycles;

  initial begin
    errors = 0;
    clear_memories();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int block = 0; block < BLOCKS; block++) begin
      clear_memories();
      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 0;
      while (!done && cycles < CYCLE_LIMIT) begin
        if (!busy) begin
          $display("BENCH FAIL busy low before done at cycle %0d", cycles);
          errors++;
        end
        // a second start while busy must be ignored
        start = cycles == 1000;
        @(negedge clk);
        cycles++;
      end
      if (!done) begin
        $display("BENCH FAIL no done within %0d cycles", CYCLE_LIMIT);
        errors++;
      end
      @(negedge clk);
      if (busy) begin
        $display("BENCH FAIL busy still high after done");
        errors++;
      end
      $display("FIGURE cycles %0d", cycles);
      check_block(block);
      repeat (5) @(posedge clk);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * (BLOCKS * CYCLE_LIMIT + 200));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
