// ----------------------------------------------------------------------
// odm_fft_tb.sv
// Unit testbench of the FFT against model vectors
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module odm_fft_tb;

  localparam int    MAX_CASES    = 16;
  localparam int    TRIAL_CYCLES = 2130;
  localparam int    FINAL_CYCLES = 2059;
  localparam int    SOURCE_CYCLES = 515;
  localparam int    WATCHDOG     = 200000;
  localparam string CASES        = "tests/cases/unit_fft/";

  localparam string VECTOR_FILES [6] = '{"count.mem", "hb.mem", "tails.mem", "banks.mem", "spectra.mem",
                                         "params.mem"};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real  period_ns = 7.142;

  always #(period_ns / 2.0) clk = ~clk;

  // ====================================================================
  // Device and memories
  // ====================================================================

  logic         start = 1'b0;
  logic         final_pass = 1'b0;
  logic [1:0]   offset = 2'd0;
  logic         busy;
  logic         src_done;
  logic         done;
  logic [39:0]  null_energy;
  logic         null_valid;

  logic [3:0]   fft_hb_en;
  logic [31:0]  fft_hb_addr;
  logic [127:0] hb_rdata;
  logic [3:0]   tail_shift;
  logic [127:0] tail_word;
  logic [3:0]   fb_a_en;
  logic [3:0]   fb_a_we;
  logic [31:0]  fb_a_addr;
  logic [127:0] fb_a_wdata;
  logic [127:0] fb_a_rdata;
  logic [3:0]   fb_b_en;
  logic [3:0]   fb_b_we;
  logic [31:0]  fb_b_addr;
  logic [127:0] fb_b_wdata;
  logic [127:0] fb_b_rdata;

  logic         est_rd_en = 1'b0;
  logic [7:0]   est_rd_carrier = 8'd0;
  logic [127:0] est_rd_data;
  logic         est_mul_en = 1'b0;
  logic [143:0] est_mul_a = '0;
  logic [143:0] est_mul_b = '0;
  logic [335:0] est_mul_sum;
  logic [335:0] est_mul_carry;

  odm_fft dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .final_pass     (final_pass),
    .offset         (offset),
    .busy           (busy),
    .src_done       (src_done),
    .done           (done),
    .null_energy    (null_energy),
    .null_valid     (null_valid),
    .hb_en          (fft_hb_en),
    .hb_addr        (fft_hb_addr),
    .hb_rdata       (hb_rdata),
    .tail_shift     (tail_shift),
    .tail_word      (tail_word),
    .fb_a_en        (fb_a_en),
    .fb_a_we        (fb_a_we),
    .fb_a_addr      (fb_a_addr),
    .fb_a_wdata     (fb_a_wdata),
    .fb_a_rdata     (fb_a_rdata),
    .fb_b_en        (fb_b_en),
    .fb_b_we        (fb_b_we),
    .fb_b_addr      (fb_b_addr),
    .fb_b_wdata     (fb_b_wdata),
    .fb_b_rdata     (fb_b_rdata),
    .est_rd_en      (est_rd_en),
    .est_rd_carrier (est_rd_carrier),
    .est_rd_data    (est_rd_data),
    .est_mul_en     (est_mul_en),
    .est_mul_a      (est_mul_a),
    .est_mul_b      (est_mul_b),
    .est_mul_sum    (est_mul_sum),
    .est_mul_carry  (est_mul_carry)
  );

  // Buffers and tail store are filled by the bench through their own
  // ports, as ingress does
  logic         load_en = 1'b0;
  logic [7:0]   load_addr = 8'd0;
  logic [127:0] load_data = '0;
  logic [3:0]   tail_write = 4'd0;
  logic [31:0]  tail_data = '0;

  odm_tail_store u_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .write_en    (tail_write),
    .write_zero  (4'd0),
    .write_data  (tail_data),
    .read_shift  (tail_shift),
    .tail_word   (tail_word)
  );

  for (genvar i = 0; i < 4; i++) begin : g_hb
    odm_sram_sp256x32 u_hb (
      .clk   (clk),
      .en    (load_en | fft_hb_en[i]),
      .we    (load_en),
      .addr  (load_en ? load_addr : fft_hb_addr[8*i +: 8]),
      .wdata (load_data[32*i +: 32]),
      .rdata (hb_rdata[32*i +: 32])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_fb
    odm_sram_dp256x32 u_fb (
      .clk     (clk),
      .a_en    (fb_a_en[i]),
      .a_we    (fb_a_we[i]),
      .a_addr  (fb_a_addr[8*i +: 8]),
      .a_wdata (fb_a_wdata[32*i +: 32]),
      .a_rdata (fb_a_rdata[32*i +: 32]),
      .b_en    (fb_b_en[i]),
      .b_we    (fb_b_we[i]),
      .b_addr  (fb_b_addr[8*i +: 8]),
      .b_wdata (fb_b_wdata[32*i +: 32]),
      .b_rdata (fb_b_rdata[32*i +: 32])
    );
  end

  function automatic logic [31:0] bank_word(int bank, int address);
    case (bank)
      0:       return g_fb[0].u_fb.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      1:       return g_fb[1].u_fb.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      2:       return g_fb[2].u_fb.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      default: return g_fb[3].u_fb.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
    endcase
  endfunction

  function automatic logic [31:0] ring_word(int hydrophone, int word);
    case (hydrophone)
      0:       return u_store.g_ring[0].ring[32*word +: 32];
      1:       return u_store.g_ring[1].ring[32*word +: 32];
      2:       return u_store.g_ring[2].ring[32*word +: 32];
      default: return u_store.g_ring[3].ring[32*word +: 32];
    endcase
  endfunction

  // ====================================================================
  // Vectors
  // ====================================================================

  logic [7:0]   case_count [1];
  logic [31:0]  hb_vector [MAX_CASES * 1024];
  logic [31:0]  tail_vector [MAX_CASES * 128];
  logic [31:0]  bank_vector [MAX_CASES * 1024];
  logic [127:0] spectrum_vector [MAX_CASES * 256];
  logic [47:0]  param_vector [MAX_CASES];

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL %s (cycle %0d)", text, cycle);
  endtask

  // ====================================================================
  // Port monitors
  // ====================================================================

  int  start_cycle = 0;
  bit  source_seen = 1'b0;
  int  shift_count [4];

  always @(negedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < 4; i++) begin
        if (fb_a_en[i] && fb_b_en[i] && fb_b_we[i] && fb_a_addr[8*i +: 8] == fb_b_addr[8*i +: 8])
          fail($sformatf("bank %0d reads and writes address %0d in one cycle", i, fb_a_addr[8*i +: 8]));
      end
      if (fb_a_we != 4'd0)
        fail("port A written");
      if (source_seen && fft_hb_en != 4'd0)
        fail("buffer read after src_done");
      if (!busy && (fft_hb_en != 4'd0 || fb_b_we != 4'd0 || tail_shift != 4'd0))
        fail("memory access while idle");
      for (int h = 0; h < 4; h++)
        if (tail_shift[h])
          shift_count[h]++;
      if (null_valid && !done)
        fail("null_valid without done");
    end
  end

  // ====================================================================
  // Steps
  // ====================================================================

  task automatic load_buffers(int index);
    for (int n = 0; n < 256; n++) begin
      @(posedge clk);
      #1;
      load_en   = 1'b1;
      load_addr = 8'(n);
      for (int h = 0; h < 4; h++)
        load_data[32*h +: 32] = hb_vector[index * 1024 + h * 256 + n];
    end
    @(posedge clk);
    #1;
    load_en = 1'b0;
  endtask

  logic [31:0] tail_loaded [4][32];

  task automatic load_tails(int index, bit corrupt);
    for (int h = 0; h < 4; h++) begin
      for (int n = 0; n < 32; n++) begin
        @(posedge clk);
        #1;
        tail_write = 4'(1 << h);
        tail_data  = tail_vector[index * 128 + h * 32 + n];
        if (corrupt && h == 1 && n == 5)
          tail_data = tail_data ^ 32'h0000_0100;
        tail_loaded[h][n] = tail_data;
      end
    end
    @(posedge clk);
    #1;
    tail_write = 4'd0;
  endtask

  task automatic run_transform(int index, bit corrupt);
    logic [47:0] param;
    int          expected_cycles;
    int          done_cycles;
    int          source_cycles;
    logic [31:0] expected;
    bit          trial;

    param = param_vector[index];
    trial = !param[44];

    @(posedge clk);
    #1;
    start      = 1'b1;
    final_pass = param[44];
    offset     = param[41:40];
    shift_count = '{default: 0};
    @(posedge clk);
    #1;
    start_cycle = cycle;
    start       = 1'b0;
    final_pass  = 1'b0;
    source_seen = 1'b0;

    // offset is sampled with start, so it is inverted for the rest of the pass
    offset = ~param[41:40];

    // A second start while busy must be ignored
    repeat (100) @(posedge clk);
    #1;
    start = 1'b1;
    @(posedge clk);
    #1;
    start = 1'b0;

    source_cycles = -1;
    forever begin
      @(negedge clk);
      if (src_done) begin
        if (source_cycles >= 0)
          fail("second src_done");
        source_cycles = cycle - start_cycle + 1;
        source_seen   = 1'b1;
      end
      if (!busy)
        fail("busy low before done");
      if (done)
        break;
    end
    done_cycles = cycle - start_cycle + 1;
    expected_cycles = trial ? TRIAL_CYCLES : FINAL_CYCLES;
    $display("case %0d  %s offset %0d  src_done %0d  done %0d cycles", index,
             trial ? "trial" : "final", param[41:40], source_cycles, done_cycles);
    if (done_cycles != expected_cycles)
      fail($sformatf("case %0d done after %0d cycles, expected %0d", index, done_cycles, expected_cycles));
    if (source_cycles != SOURCE_CYCLES)
      fail($sformatf("case %0d src_done after %0d cycles", index, source_cycles));
    if (null_valid != trial)
      fail($sformatf("case %0d null_valid %0b", index, null_valid));
    if (trial && null_energy != param[39:0])
      fail($sformatf("case %0d null energy %0d, expected %0d", index, null_energy, param[39:0]));

    // The pass must take every tail word once and leave the store as loaded
    for (int h = 0; h < 4; h++) begin
      if (shift_count[h] != 32)
        fail($sformatf("case %0d hydrophone %0d tail shifted %0d times", index, h, shift_count[h]));
      for (int n = 0; n < 32; n++)
        if (ring_word(h, n) !== tail_loaded[h][n])
          fail($sformatf("case %0d hydrophone %0d tail word %0d: %08h after the pass, loaded %08h",
                         index, h, n, ring_word(h, n), tail_loaded[h][n]));
    end

    @(negedge clk);
    if (busy || done || null_valid)
      fail("busy, done or null_valid after the done cycle");

    // Bank images
    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < 256; address++) begin
        expected = bank_vector[index * 1024 + bank * 256 + address];
        if (corrupt && bank == 2 && address == 77)
          expected = expected ^ 32'h0001_0000;
        if (bank_word(bank, address) !== expected)
          fail($sformatf("case %0d bank %0d address %0d: %08h, expected %08h", index, bank, address,
                         bank_word(bank, address), expected));
      end
    end
  endtask

  // Read every carrier back to back; data of a request in cycle c is valid in cycle c+3
  task automatic read_spectra(int index);
    logic [127:0] expected;
    for (int c = 0; c < 259; c++) begin
      @(posedge clk);
      #1;
      est_rd_en      = (c < 256);
      est_rd_carrier = 8'(c);
      @(negedge clk);
      if (c >= 3) begin
        expected = spectrum_vector[index * 256 + c - 3];
        if (est_rd_data !== expected)
          fail($sformatf("case %0d carrier %0d read %032h, expected %032h", index, c - 3, est_rd_data,
                         expected));
      end
    end
    est_rd_en = 1'b0;
  endtask

  // Operands in cycle c give products in cycle c+2
  task automatic check_multipliers(int count);
    logic signed [17:0] a_history [3][8];
    logic signed [17:0] b_history [3][8];
    logic signed [41:0] expected;
    logic signed [41:0] product;
    logic [143:0]       a_word;
    logic [143:0]       b_word;

    for (int c = 0; c < count + 2; c++) begin
      @(posedge clk);
      #1;
      for (int m = 0; m < 8; m++) begin
        a_word[18*m +: 18] = 18'($urandom);
        b_word[18*m +: 18] = 18'($urandom);
        if (c % 7 == 0) begin
          a_word[18*m +: 18] = 18'h20000;
          b_word[18*m +: 18] = (m % 2 == 0) ? 18'h20000 : 18'h1ffff;
        end
      end
      est_mul_en = (c < count);
      est_mul_a  = a_word;
      est_mul_b  = b_word;
      for (int m = 0; m < 8; m++) begin
        a_history[c % 3][m] = a_word[18*m +: 18];
        b_history[c % 3][m] = b_word[18*m +: 18];
      end
      @(negedge clk);
      if (c >= 2) begin
        for (int m = 0; m < 8; m++) begin
          expected = 42'(a_history[(c - 2) % 3][m]) * 42'(b_history[(c - 2) % 3][m]);
          product  = est_mul_sum[42*m +: 42] + est_mul_carry[42*m +: 42];
          if (product !== expected)
            fail($sformatf("multiplier %0d: %0d, expected %0d", m, product, expected));
        end
      end
    end
    est_mul_en = 1'b0;
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    string corrupt;
    int    count;

    // +corrupt=bank flips an expected bank word, +corrupt=tail a loaded tail word
    if (!$value$plusargs("corrupt=%s", corrupt))
      corrupt = "";
    void'($value$plusargs("period_ns=%f", period_ns));
    foreach (VECTOR_FILES[i]) begin
      int file;
      file = $fopen({CASES, VECTOR_FILES[i]}, "r");
      if (file == 0)
        fail({"missing ", CASES, VECTOR_FILES[i]});
      else
        $fclose(file);
    end
    $readmemh({CASES, "count.mem"}, case_count);
    $readmemh({CASES, "hb.mem"}, hb_vector);
    $readmemh({CASES, "tails.mem"}, tail_vector);
    $readmemh({CASES, "banks.mem"}, bank_vector);
    $readmemh({CASES, "spectra.mem"}, spectrum_vector);
    $readmemh({CASES, "params.mem"}, param_vector);
    count = int'(case_count[0]);

    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    check_multipliers(200);

    for (int index = 0; index < count; index++) begin
      load_buffers(index);
      load_tails(index, corrupt == "tail");
      run_transform(index, corrupt == "bank");
      read_spectra(index);
    end

    check_multipliers(50);

    $display("FIGURE fft_trial_cycles %0d", TRIAL_CYCLES);
    $display("FIGURE fft_final_cycles %0d", FINAL_CYCLES);
    if (count == 0)
      fail("no cases read");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(WATCHDOG * 8.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
