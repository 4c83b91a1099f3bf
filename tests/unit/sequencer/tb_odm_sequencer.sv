// ----------------------------------------------------------------------
// tb_odm_sequencer.sv
// Sequencer bench with stand-ins for the other units
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_odm_sequencer;

  localparam int SEARCHES = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.571 clk = ~clk;

  logic [39:0] energies [SEARCHES * 4];
  logic [3:0]  choices [SEARCHES];
  int          slow_ldl;
  int          stall_ldl;
  int          reset_at;
  int          pause_at;

  initial begin
    $readmemh("tests/cases/unit_sequencer/energies.mem", energies);
    $readmemh("tests/cases/unit_sequencer/choices.mem", choices);
    if (!$value$plusargs("slow_ldl=%d", slow_ldl)) begin
      slow_ldl = 0;
    end
    if (!$value$plusargs("stall_ldl=%d", stall_ldl)) begin
      stall_ldl = 0;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = -1;
    end
    if (!$value$plusargs("pause_at=%d", pause_at)) begin
      pause_at = -1;
    end
  end

  // ====================================================================
  // Unit
  // ====================================================================

  logic        ctrl_enable;
  logic        ing_enable;
  logic        ing_block_done;
  logic [1:0]  prev_offset;
  logic        prev_valid;
  logic        hb_owner_fft;
  logic        fft_start;
  logic        fft_final;
  logic [1:0]  fft_offset;
  logic        fft_src_done;
  logic        fft_done;
  logic [39:0] null_energy;
  logic        null_valid;
  logic        fft_busy;
  logic        est_start;
  logic        est_done;
  logic        est_busy;
  logic        ldl_start;
  logic        ldl_nm_free;
  logic        ldl_busy;
  logic        nm_owner_ldl;
  logic        fft_clk_en;
  logic        est_clk_en;
  logic        ldl_clk_en;
  logic        busy;
  logic [1:0]  offset_index;
  logic        offset_valid;

  odm_sequencer dut (.*);

  // ====================================================================
  // Checks
  // ====================================================================

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ====================================================================
  // Ingress stand-in
  // ====================================================================

  int  ingress_left = 0;
  int  blocks_received = 0;
  int  prev_seen = -1;
  logic receiving = 1'b0;

  always @(posedge clk) begin
    ing_block_done <= 1'b0;
    if (!rst_n) begin
      receiving <= 1'b0;
      ingress_left <= 0;
    end else if (receiving) begin
      if (hb_owner_fft) begin
        fail("buffers taken while ingress receives");
      end
      if (prev_valid && (2'(prev_seen) != prev_offset)) begin
        fail("prev_offset changed while ingress receives");
      end
      if (ingress_left == 0) begin
        receiving <= 1'b0;
        ing_block_done <= 1'b1;
        blocks_received <= blocks_received + 1;
      end else begin
        ingress_left <= ingress_left - 1;
      end
    end else if (ing_enable && !ing_block_done) begin
      if (hb_owner_fft) begin
        fail("ing_enable while the transform owns the buffers");
      end
      receiving <= 1'b1;
      ingress_left <= $urandom_range(400, 60);
      prev_seen <= prev_valid ? int'(prev_offset) : -1;
    end
  end

  // ====================================================================
  // Transform stand-in
  // ====================================================================

  int  fft_left = 0;
  int  fft_null_at = 0;
  int  fft_src_at = 0;
  int  search_index = -1;
  int  trial_expected = 0;
  logic fft_is_final = 1'b0;

  always @(posedge clk) begin
    fft_done <= 1'b0;
    fft_src_done <= 1'b0;
    null_valid <= 1'b0;
    if (!rst_n) begin
      fft_busy <= 1'b0;
      fft_left <= 0;
      trial_expected <= 0;
    end else begin
      if ((fft_start || fft_busy) && !fft_clk_en) begin
        fail("transform running with its clock gated");
      end

      if (fft_start) begin
        if (fft_busy || est_busy) begin
          fail("fft_start while the transform or the estimator is busy");
        end
        if (!hb_owner_fft) begin
          fail("fft_start without the buffers");
        end
        if (!fft_final && fft_offset == 2'd0) begin
          search_index = search_index + 1;
          trial_expected = 0;
        end
        if (fft_final) begin
          if (trial_expected != 4) begin
            fail("final transform before four trials");
          end
          if (fft_offset != choices[search_index][1:0]) begin
            fail($sformatf("search %0d chose %0d, model %0d", search_index, fft_offset, choices[search_index]));
          end
        end else if (int'(fft_offset) != trial_expected) begin
          fail($sformatf("trial %0d started where %0d is due", fft_offset, trial_expected));
        end
        fft_is_final <= fft_final;
        fft_busy <= 1'b1;
        fft_left <= $urandom_range(90, 20);
        fft_null_at <= $urandom_range(3, 1);
        fft_src_at <= $urandom_range(15, 5);
      end else if (fft_busy) begin
        fft_left <= fft_left - 1;
        if (!fft_is_final && fft_left == fft_null_at) begin
          null_valid <= 1'b1;
          null_energy <= energies[search_index * 4 + trial_expected];
        end
        if (fft_is_final && fft_left == fft_src_at) begin
          fft_src_done <= 1'b1;
        end
        if (fft_is_final && !(offset_valid && offset_index == choices[search_index][1:0])) begin
          fail("offset_index differs from the chosen offset");
        end
        if (fft_left == 1) begin
          fft_done <= 1'b1;
          fft_busy <= 1'b0;
          if (!fft_is_final) begin
            trial_expected <= trial_expected + 1;
          end
        end
      end

      if (hb_owner_fft && ing_enable) begin
        fail("buffers owned twice");
      end
    end
  end

  // ====================================================================
  // Estimator and factorization stand-ins
  // ====================================================================

  int  est_left = 0;
  int  ldl_left = 0;
  int  ldl_free_at = 0;
  int  est_runs = 0;
  int  ldl_runs = 0;
  int  overlap_cycles = 0;
  logic ldl_holds_nm = 1'b0;
  logic matrix_waiting = 1'b0;

  always @(posedge clk) begin
    est_done <= 1'b0;
    ldl_nm_free <= 1'b0;
    if (!rst_n) begin
      est_busy <= 1'b0;
      ldl_busy <= 1'b0;
      ldl_holds_nm <= 1'b0;
      matrix_waiting <= 1'b0;
    end else begin
      if ((est_start || est_busy) && !(est_clk_en && fft_clk_en)) begin
        fail("estimator running with its clock or the transform clock gated");
      end
      if ((ldl_start || ldl_busy) && !ldl_clk_en) begin
        fail("factorization running with its clock gated");
      end
      if (est_busy && receiving) begin
        overlap_cycles <= overlap_cycles + 1;
      end

      if (est_start) begin
        if (est_busy || fft_busy || ldl_holds_nm || nm_owner_ldl) begin
          fail("est_start while the transform runs or the factorization holds the matrix");
        end
        if (matrix_waiting) begin
          fail("est_start overwrites a matrix that the solver has not freed");
        end
        matrix_waiting <= 1'b1;
        est_busy <= 1'b1;
        est_left <= $urandom_range(160, 40);
      end else if (est_busy) begin
        est_left <= est_left - 1;
        if (est_left == 1) begin
          est_busy <= 1'b0;
          est_done <= 1'b1;
          est_runs <= est_runs + 1;
        end
      end

      if (ldl_start) begin
        if (ldl_busy) begin
          fail("ldl_start while the factorization is busy");
        end
        if (!nm_owner_ldl) begin
          fail("ldl_start without the matrix");
        end
        ldl_busy <= 1'b1;
        ldl_holds_nm <= 1'b1;
        ldl_left <= slow_ldl != 0 ? 1500 : $urandom_range(300, 80);
        ldl_free_at <= $urandom_range(60, 10);

        // symbol stream held long after the matrix is freed
        if (stall_ldl != 0) begin
          ldl_left <= stall_ldl;
          ldl_free_at <= stall_ldl - $urandom_range(60, 20);
        end
      end else if (ldl_busy) begin
        ldl_left <= ldl_left - 1;
        if (ldl_holds_nm && ldl_left == ldl_free_at) begin
          ldl_nm_free <= 1'b1;
          ldl_holds_nm <= 1'b0;
          matrix_waiting <= 1'b0;
        end
        if (ldl_left == 1) begin
          ldl_busy <= 1'b0;
          ldl_runs <= ldl_runs + 1;
        end
      end
    end
  end

  // ====================================================================
  // Control, reset and end of run
  // ====================================================================

  int  pause_left = 0;
  logic was_reset = 1'b0;

  always @(posedge clk) begin
    if (cycle == 5) begin
      rst_n <= 1'b1;
      ctrl_enable <= 1'b1;
    end
    if (cycle == reset_at) begin
      rst_n <= 1'b0;
      was_reset <= 1'b1;
    end
    if (reset_at >= 0 && cycle == reset_at + 4) begin
      rst_n <= 1'b1;
    end
    if (was_reset && rst_n && (prev_valid || offset_valid) && search_index < 0) begin
      fail("offset state survives a reset");
    end
    if (reset_at >= 0 && cycle == reset_at + 4) begin
      search_index = -1;
    end

    // ENABLE cleared: blocks inside finish, then everything idles
    if (cycle == pause_at) begin
      ctrl_enable <= 1'b0;
      pause_left <= 3000;
    end
    if (pause_left > 0) begin
      pause_left <= pause_left - 1;
      if (ing_enable && pause_left < 2999) begin
        fail("ing_enable while ENABLE is cleared");
      end
      if (pause_left == 1) begin
        if (busy || fft_busy || est_busy || ldl_busy || fft_clk_en || est_clk_en || ldl_clk_en) begin
          fail("blocks inside did not finish with ENABLE cleared");
        end
        ctrl_enable <= 1'b1;
      end
    end

    if (rst_n && (fft_busy || est_busy || ldl_busy) && !busy) begin
      fail("busy low while a unit is active");
    end

    if (search_index == SEARCHES - 2 && !fft_busy && !est_busy && est_runs > 0 && ctrl_enable) begin
      ctrl_enable <= 1'b0;
    end
    if (ctrl_enable == 1'b0 && pause_left == 0 && cycle > 10 && !busy && !fft_busy && !est_busy && !ldl_busy
        && !receiving) begin
      $display("blocks %0d, searches %0d, estimator runs %0d, factorization runs %0d", blocks_received,
               search_index + 1, est_runs, ldl_runs);
      $display("FIGURE overlap_cycles %0d", overlap_cycles);
      $display("FIGURE cycles %0d", cycle);
      if (ldl_runs < SEARCHES - 6 || overlap_cycles == 0) begin
        fail("too few blocks completed or no overlap of ingress with the estimator");
      end
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors", errors);
      end
      $finish;
    end

    if (cycle > 200000) begin
      $display("BENCH FAIL watchdog: %0d searches, %0d factorization runs, engine %0d ready %0b hb %0b ing %0b ctrl %0b nm %0b", search_index + 1, ldl_runs, dut.engine, dut.block_ready, hb_owner_fft, ing_enable, ctrl_enable, nm_owner_ldl);
      $finish;
    end
  end

endmodule
