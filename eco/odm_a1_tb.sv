// ----------------------------------------------------------------------
// odm_a1_tb.sv
// Pivot-guard testbench of revision A1
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module odm_a1_tb;

  // ====================================================================
  // Limits and register map
  // ====================================================================

  localparam int MAX_BEATS     = 8192;
  localparam int MAX_SYMBOLS   = 1024;
  localparam int MAX_BLOCKS    = 8;
  localparam int BLOCK_SYMBOLS = 128;
  localparam int PRINT_LIMIT   = 40;

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_EN = 12'h00C;
  localparam logic [11:0] ADDR_REG    = 12'h010;
  localparam logic [11:0] ADDR_BLOCKS = 12'h014;

  localparam logic [31:0] ID_VALUE    = 32'h0D4D_0A00;
  localparam logic [31:0] REG_RESET   = 32'h0000_0040;

  localparam logic [31:0] STATUS_BLOCK_DONE   = 32'h0000_0001;
  localparam logic [31:0] STATUS_GUARD        = 32'h0000_0004;
  localparam logic [31:0] STATUS_BUSY         = 32'h0000_0100;
  localparam logic [31:0] STATUS_OFFSET_VALID = 32'h0000_0800;

  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;

  localparam real HCLK_PERIOD_NS  = 20.0;
  localparam real RESET_LENGTH_NS = 80.0;

  // Clearing writes of the sweep are issued on hclk edges that fall this
  // far after a core_clk edge. Every later hclk edge of the access then
  // falls at least 0.6 ns from a core_clk edge, so the request crosses in
  // the same number of core cycles in every trial.
  localparam real ANCHOR_PHASE_LOW  = 3.47;
  localparam real ANCHOR_PHASE_HIGH = 3.67;

  // ====================================================================
  // Design under test
  // ====================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic         hclk;
  logic         hresetn;

  logic [31:0]  s_axis_tdata;
  logic [1:0]   s_axis_tid;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;

  logic [47:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;

  logic [143:0] link_in;
  logic [143:0] link_out;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;

  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  clogher_odm dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .link_in       (link_in),
    .link_out      (link_out),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ====================================================================
  // Run settings, random numbers and verdict
  // ====================================================================

  string  test_name;
  string  case_names;
  string  case_name;
  int     seed;
  int     block_limit;
  real    core_period_ns;
  real    hclk_phase_ns;

  logic [63:0] random_state;

  int     error_count;
  string  first_error;
  int     check_count;
  int     print_count;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  // inclusive range
  function automatic int random_range(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic void fail(input string message);
    if (error_count == 0) begin
      first_error = message;
    end
    error_count++;
    print_count++;
    if (print_count <= PRINT_LIMIT) begin
      $display("[%0.1f ns] MISMATCH %s", $realtime, message);
    end
  endfunction

  function automatic void expect_true(input bit condition, input string message);
    check_count++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  task automatic finish_run();
    $display("checks %0d, failures %0d", check_count, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures, first: %s", error_count, first_error);
    end
    $finish;
  endtask

  // ====================================================================
  // Clocks
  // ====================================================================

  // core_clk rises at (m + 1/2) periods and hclk at the phase plus whole
  // periods, so the edges of either clock can be computed ahead.
  task automatic start_clocks();
    fork
      forever begin
        #(core_period_ns / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(hclk_phase_ns);
        forever begin
          hclk = ~hclk;
          #(HCLK_PERIOD_NS / 2.0);
        end
      end
    join_none
  endtask

  function automatic real core_edge_time(input longint index);
    return core_period_ns / 2.0 + real'(index) * core_period_ns;
  endfunction

  function automatic longint core_edge_index(input real at);
    return longint'($floor((at - core_period_ns / 2.0) / core_period_ns + 0.5));
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  // ====================================================================
  // Test vectors
  // ====================================================================

  logic [39:0] stream_mem  [MAX_BEATS];
  logic [55:0] symbol_mem  [MAX_SYMBOLS];
  logic [31:0] counts_mem  [8];
  logic [31:0] offsets_mem [MAX_BLOCKS];
  logic [31:0] guard_mem   [MAX_BLOCKS + 1];

  int          beats_total;
  int          blocks_total;
  int          symbols_expected;
  logic [31:0] case_reg;
  int          block_end [MAX_BLOCKS];

  task automatic load_case(input string name);
    string folder;
    int    symbols_in_file;

    case_name = name;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < MAX_BEATS; i++) begin
      stream_mem[i] = 40'hFF_FFFF_FFFF;
    end
    for (int i = 0; i < MAX_SYMBOLS; i++) begin
      symbol_mem[i] = 56'hFF_FFFF_FFFF_FFFF;
    end
    for (int i = 0; i < 8; i++) begin
      counts_mem[i] = 32'hFFFF_FFFF;
    end
    for (int i = 0; i < MAX_BLOCKS; i++) begin
      offsets_mem[i] = 32'hFFFF_FFFF;
    end
    for (int i = 0; i <= MAX_BLOCKS; i++) begin
      guard_mem[i] = 32'hFFFF_FFFF;
    end
    $readmemh({folder, "stream_in.mem"}, stream_mem);
    $readmemh({folder, "symbols_out.mem"}, symbol_mem);
    $readmemh({folder, "counts.mem"}, counts_mem);
    $readmemh({folder, "offsets.mem"}, offsets_mem);

    // Cases of revision A0 have no guard file and no guarded carrier
    if (name.len() > 3 && name.substr(0, 2) == "a1_") begin
      $readmemh({folder, "guard.mem"}, guard_mem);
    end else begin
      guard_mem[0] = REG_RESET;
      for (int i = 1; i <= MAX_BLOCKS; i++) begin
        guard_mem[i] = 32'h0;
      end
    end

    beats_total = 0;
    blocks_total = 0;
    while (beats_total < MAX_BEATS && stream_mem[beats_total] !== 40'hFF_FFFF_FFFF) begin
      if (stream_mem[beats_total][33:32] == 2'd3 && stream_mem[beats_total][36] && blocks_total < MAX_BLOCKS) begin
        block_end[blocks_total] = beats_total + 1;
        blocks_total++;
      end
      beats_total++;
    end
    symbols_in_file = 0;
    while (symbols_in_file < MAX_SYMBOLS && symbol_mem[symbols_in_file] !== 56'hFF_FFFF_FFFF_FFFF) begin
      symbols_in_file++;
    end

    // Only cases without framing faults are used, so every block is handed over
    if (counts_mem[5] === 32'hFFFF_FFFF || guard_mem[0] === 32'hFFFF_FFFF || beats_total == 0) begin
      fail($sformatf("case %s: vectors missing or incomplete in %s", name, folder));
      return;
    end
    expect_true(counts_mem[0] == beats_total && counts_mem[2] == blocks_total
                && symbols_in_file == blocks_total * BLOCK_SYMBOLS && counts_mem[1] == symbols_in_file,
                $sformatf("case %s: %0d beats, %0d blocks and %0d symbols do not agree with counts.mem",
                          name, beats_total, blocks_total, symbols_in_file));
    if (block_limit > 0 && block_limit < blocks_total) begin
      blocks_total = block_limit;
    end
    symbols_expected = blocks_total * BLOCK_SYMBOLS;
    case_reg = guard_mem[0];
    $display("case %s: %0d blocks, REG 0x%04h, guarded carriers %0d in block 0",
             name, blocks_total, case_reg[15:0], guard_mem[1]);
  endtask

  function automatic bit block_guarded(input int block);
    return guard_mem[block + 1] != 32'h0;
  endfunction

  // ====================================================================
  // Sample stream source
  // ====================================================================

  int  stream_next;
  int  stream_end;
  bit  stream_run;
  bit  hold_last;
  real last_release_ns;
  real last_accept_ns;

  // With hold_last set, the final beat of the range is presented for the
  // core edge that follows last_release_ns.
  always @(posedge core_clk) begin : stream_source
    if (s_axis_tvalid && s_axis_tready) begin
      if (stream_next == stream_end - 1) begin
        last_accept_ns = $realtime;
      end
      stream_next++;
    end

    if (!s_axis_tvalid || s_axis_tready) begin
      if (stream_run && stream_next < stream_end
          && !(hold_last && stream_next == stream_end - 1 && $realtime < last_release_ns - 0.01)) begin
        s_axis_tdata <= stream_mem[stream_next][31:0];
        s_axis_tid <= stream_mem[stream_next][33:32];
        s_axis_tlast <= stream_mem[stream_next][36];
        s_axis_tvalid <= 1'b1;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  task automatic start_stream(input int first, input int last, input bit hold);
    stream_next = first;
    stream_end = last;
    hold_last = hold;
    last_release_ns = 1.0e18;
    last_accept_ns = 0.0;
    stream_run = 1;
  endtask

  task automatic stop_stream();
    stream_run = 0;
    core_cycles(2);
  endtask

  // ====================================================================
  // Symbol sink and scoreboard
  // ====================================================================

  bit score_on;
  int out_index;
  int mismatch_prints;

  always @(posedge core_clk) begin : symbol_sink
    if (score_on && m_axis_tvalid && m_axis_tready) begin
      check_count++;
      if (out_index >= symbols_expected) begin
        fail($sformatf("case %s: symbol %0d beyond the %0d expected", case_name, out_index, symbols_expected));
      end else if ({m_axis_tlast, m_axis_tdata} != symbol_mem[out_index][48:0]) begin
        if (mismatch_prints < 12) begin
          mismatch_prints++;
          $display("[%0.1f ns] MISMATCH case %s symbol %0d: got %013h, expected %013h", $realtime, case_name,
                   out_index, {m_axis_tlast, m_axis_tdata}, symbol_mem[out_index][48:0]);
        end
        fail($sformatf("case %s symbol %0d: %013h, expected %013h", case_name, out_index,
                       {m_axis_tlast, m_axis_tdata}, symbol_mem[out_index][48:0]));
      end
      out_index++;
    end
    m_axis_tready <= 1'b1;
  end

  task automatic wait_symbols(input int count, input string where);
    longint waited;
    waited = 0;
    while (out_index < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > 60000) begin
        fail($sformatf("%s: %0d of %0d symbols after %0d cycles", where, out_index, count, waited));
        return;
      end
    end
  endtask

  // ====================================================================
  // AHB-Lite master
  // ====================================================================

  // One transfer at a time. The master drives and samples at the falling
  // edge of hclk, half a cycle away from the edges at which the slave
  // samples and changes.
  assign ahb_hready = ahb_hreadyout;

  bit ahb_owned;

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'h0;
    ahb_hwrite = 1'b0;
  endtask

  // Called at the falling edge before the address is sampled
  task automatic ahb_address(input logic [11:0] addr, input bit write);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
  endtask

  task automatic ahb_data_phase(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                                output int response, output logic [31:0] rdata);
    int waited;

    @(negedge hclk);
    ahb_idle();
    ahb_hwdata = write ? wdata : random32();
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < 200) begin
      @(negedge hclk);
      waited++;
    end
    if (waited >= 200) begin
      fail($sformatf("AHB transfer to %03h never completed", addr));
    end
    response = ahb_hresp ? RESP_ERROR : RESP_OKAY;
    rdata = ahb_hrdata;
  endtask

  task automatic ahb_transfer(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                              output int response, output logic [31:0] rdata);
    while (ahb_owned) @(negedge hclk);
    ahb_owned = 1;
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    ahb_address(addr, write);
    ahb_data_phase(addr, write, wdata, response, rdata);
    ahb_owned = 0;
  endtask

  function automatic string register_name(input logic [11:0] addr);
    case (addr)
      ADDR_ID:     return "ID";
      ADDR_CTRL:   return "CTRL";
      ADDR_STATUS: return "STATUS";
      ADDR_IRQ_EN: return "IRQ_EN";
      ADDR_REG:    return "REG";
      ADDR_BLOCKS: return "BLOCKS";
      default:     return $sformatf("%03h", addr);
    endcase
  endfunction

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input string where);
    int response;
    ahb_transfer(addr, 0, 32'h0, response, data);
    expect_true(response == RESP_OKAY, $sformatf("%s: read of %s answered ERROR", where, register_name(addr)));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input string where);
    int          response;
    logic [31:0] unused;
    ahb_transfer(addr, 1, data, response, unused);
    expect_true(response == RESP_OKAY, $sformatf("%s: write of %s answered ERROR", where, register_name(addr)));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                             input string where);
    logic [31:0] data;
    reg_read(addr, data, where);
    expect_true((data & mask) == (expected & mask),
                $sformatf("%s: %s reads %08h, expected %08h (mask %08h)", where, register_name(addr), data,
                          expected, mask));
  endtask

  task automatic expect_guard(input bit value, input string where);
    expect_read(ADDR_STATUS, value ? STATUS_GUARD : 32'h0, STATUS_GUARD, where);
  endtask

  // Reads meet the core still in reset for a few hclk cycles after a core
  // reset, and are answered ERROR until the bridge sees the release.
  task automatic read_after_core_reset(input logic [11:0] addr, output logic [31:0] data, input string where);
    int response;
    for (int attempt = 0; attempt < 8; attempt++) begin
      ahb_transfer(addr, 0, 32'h0, response, data);
      if (response == RESP_OKAY) begin
        break;
      end
    end
    expect_true(response == RESP_OKAY, $sformatf("%s: %s still answers ERROR after the core reset", where,
                                                  register_name(addr)));
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  task automatic release_ahb_reset();
    @(posedge hclk);
    hresetn <= 1'b1;
    @(posedge hclk);
  endtask

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #(5.0 * HCLK_PERIOD_NS + random_range(0, 1000) / 100.0);
    core_rst_n = 1'b1;
    release_ahb_reset();
    hclk_cycles(4);
  endtask

  task automatic core_reset(input string where);
    logic [31:0] data;
    core_rst_n = 1'b0;
    #(RESET_LENGTH_NS);
    core_rst_n = 1'b1;
    read_after_core_reset(ADDR_ID, data, where);
  endtask

  task automatic ahb_reset();
    hresetn = 1'b0;
    #(RESET_LENGTH_NS);
    release_ahb_reset();
  endtask

  // Every register at its reset value, GUARD included
  task automatic check_reset_values(input string where);
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, where);
    expect_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, where);
    expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, where);
    expect_read(ADDR_IRQ_EN, 32'h0, 32'hFFFF_FFFF, where);
    expect_read(ADDR_REG, REG_RESET, 32'hFFFF_FFFF, where);
    expect_read(ADDR_BLOCKS, 32'h0, 32'hFFFF_FFFF, where);
  endtask

  // ====================================================================
  // Blocks
  // ====================================================================

  task automatic prepare_case(input string where);
    if (case_reg != REG_RESET) begin
      reg_write(ADDR_REG, case_reg, where);
      expect_read(ADDR_REG, case_reg, 32'hFFFF_FFFF, where);
    end
    reg_write(ADDR_CTRL, 32'h1, where);
  endtask

  task automatic wait_idle(input string where);
    logic [31:0] data;
    for (int attempt = 0; attempt < 40; attempt++) begin
      core_cycles(100);
      reg_read(ADDR_STATUS, data, where);
      if (!data[8]) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS.BUSY still set after the last symbol", where));
  endtask

  // All blocks of the case from a clean core, symbols compared
  task automatic run_blocks(input string where);
    out_index = 0;
    score_on = 1;
    start_stream(0, block_end[blocks_total - 1], 0);
    wait_symbols(symbols_expected, where);
    stop_stream();
    wait_idle(where);
  endtask

  // STATUS after the blocks: BLOCK_DONE, OFFSET and GUARD as the vectors give
  function automatic logic [31:0] status_after_blocks();
    logic [31:0] value;
    value = STATUS_BLOCK_DONE | STATUS_OFFSET_VALID | (offsets_mem[blocks_total - 1][1:0] << 9);
    for (int b = 0; b < blocks_total; b++) begin
      if (block_guarded(b)) begin
        value |= STATUS_GUARD;
      end
    end
    return value;
  endfunction

  // ====================================================================
  // Runs
  // ====================================================================

  // Each case from a core reset, one block at a time. GUARD must follow
  // the block's guarded carriers, and a clear must hold in the idle cycles
  // after it although the pivot register still holds the last pivot.
  task automatic test_guard_cases();
    string names [$];
    int    start;
    string where;

    start = 0;
    for (int i = 0; i <= case_names.len(); i++) begin
      if (i == case_names.len() || case_names[i] == ",") begin
        names.push_back(case_names.substr(start, i - 1));
        start = i + 1;
      end
    end

    power_on_reset();
    check_reset_values("after power-on reset");
    for (int n = 0; n < names.size(); n++) begin
      load_case(names[n]);
      if (error_count > 0) return;
      if (n > 0) begin
        core_reset({"before case ", case_name});
        check_reset_values({"before case ", case_name});
      end
      prepare_case({"case ", case_name});
      out_index = 0;
      score_on = 1;
      for (int b = 0; b < blocks_total; b++) begin
        where = $sformatf("case %s block %0d", case_name, b);
        start_stream(b == 0 ? 0 : block_end[b - 1], block_end[b], 0);
        wait_symbols((b + 1) * BLOCK_SYMBOLS, where);
        stop_stream();
        wait_idle(where);
        expect_guard(block_guarded(b), where);
        reg_write(ADDR_STATUS, STATUS_GUARD, where);
        expect_guard(0, {where, ", after the clear"});
        core_cycles(random_range(500, 3000));
        expect_guard(0, {where, ", idle after the clear"});
      end
      expect_read(ADDR_STATUS, status_after_blocks() & ~STATUS_GUARD, 32'hFFFF_FFFF, {"end of case ", case_name});
      expect_read(ADDR_BLOCKS, blocks_total, 32'hFFFF_FFFF, {"end of case ", case_name});
    end
  endtask

  // Blocks without a guarded carrier, with STATUS read back to back the
  // whole time: GUARD must never be seen set (DR-6).
  bit poll_stop;
  int poll_count;

  task automatic poll_status(input string where);
    logic [31:0] data;
    poll_count = 0;
    while (!poll_stop) begin
      reg_read(ADDR_STATUS, data, where);
      poll_count++;
      expect_true(!data[2], $sformatf("%s: GUARD set in STATUS %08h at poll %0d", where, data, poll_count));
      hclk_cycles(2);
    end
  endtask

  task automatic test_guard_idle();
    load_case(case_names);
    if (error_count > 0) return;
    for (int b = 0; b < blocks_total; b++) begin
      expect_true(!block_guarded(b), $sformatf("case %s: block %0d has guarded carriers", case_name, b));
    end
    power_on_reset();
    check_reset_values("after power-on reset");
    core_cycles(random_range(100, 2000));
    expect_guard(0, "idle after power-on reset");

    poll_stop = 0;
    fork
      poll_status("blocks without a guarded carrier");
    join_none
    prepare_case("guard idle");
    run_blocks("guard idle");
    poll_stop = 1;
    hclk_cycles(30);
    $display("STATUS read %0d times during %0d blocks", poll_count, blocks_total);
    expect_true(poll_count > 200, $sformatf("only %0d STATUS reads during the blocks", poll_count));
    expect_read(ADDR_STATUS, status_after_blocks(), 32'hFFFF_FEFF, "after the blocks");

    core_reset("core reset after the blocks");
    check_reset_values("core reset after the blocks");
    ahb_reset();
    expect_guard(0, "AHB reset after the blocks");
  endtask

  // Set, read and clear through AHB. GUARD has no interrupt enable, so
  // irq must stay low while GUARD alone is set.
  task automatic test_guard_ahb();
    logic [31:0] status;

    load_case(case_names);
    if (error_count > 0) return;
    expect_true(block_guarded(0), $sformatf("case %s: block 0 has no guarded carrier", case_name));
    blocks_total = 1;
    symbols_expected = BLOCK_SYMBOLS;
    power_on_reset();
    check_reset_values("after power-on reset");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF, "clear of every bit with none set");
    expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "clear of every bit with none set");
    reg_write(ADDR_IRQ_EN, 32'hFFFF_FFFF, "IRQ_EN");
    expect_read(ADDR_IRQ_EN, 32'h3, 32'hFFFF_FFFF, "IRQ_EN has no bit for GUARD");
    prepare_case("guard AHB");
    run_blocks("guard AHB");

    status = status_after_blocks();
    expect_read(ADDR_STATUS, status, 32'hFFFF_FFFF, "after the block");
    hclk_cycles(6);
    expect_true(irq === 1'b1, "irq low with BLOCK_DONE set and enabled");

    reg_write(ADDR_STATUS, STATUS_BLOCK_DONE, "clear of BLOCK_DONE");
    hclk_cycles(1);
    expect_true(irq === 1'b0, "irq high with GUARD alone set");
    status &= ~STATUS_BLOCK_DONE;
    expect_read(ADDR_STATUS, status, 32'hFFFF_FFFF, "GUARD kept by a clear of BLOCK_DONE");

    reg_write(ADDR_STATUS, 32'h0, "write of 0 to STATUS");
    expect_read(ADDR_STATUS, status, 32'hFFFF_FFFF, "GUARD kept by a write of 0");
    reg_write(ADDR_STATUS, ~STATUS_GUARD, "write of 1 to every bit but GUARD");
    expect_read(ADDR_STATUS, status, 32'hFFFF_FFFF, "GUARD kept by a write of 1 to every other bit");
    expect_read(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "GUARD set");
    expect_read(ADDR_REG, case_reg, 32'hFFFF_FFFF, "GUARD set");
    expect_read(ADDR_BLOCKS, 32'h1, 32'hFFFF_FFFF, "GUARD set");
    expect_true(irq === 1'b0, "irq high with GUARD alone set and IRQ_EN all ones");

    reg_write(ADDR_STATUS, STATUS_GUARD, "clear of GUARD");
    status &= ~STATUS_GUARD;
    expect_read(ADDR_STATUS, status, 32'hFFFF_FFFF, "after the clear of GUARD");
    core_cycles(2000);
    expect_read(ADDR_STATUS, status, 32'hFFFF_FFFF, "idle after the clear of GUARD");
    expect_true(irq === 1'b0, "irq high after the clear of GUARD");
  endtask

  // GUARD through each reset. A core reset clears it, an AHB reset alone
  // leaves it, and a guard set while hresetn is asserted is kept.
  task automatic test_guard_reset();
    logic [31:0] status;

    load_case(case_names);
    if (error_count > 0) return;
    expect_true(block_guarded(0), $sformatf("case %s: block 0 has no guarded carrier", case_name));
    blocks_total = 1;
    symbols_expected = BLOCK_SYMBOLS;
    power_on_reset();
    check_reset_values("after power-on reset");

    // AHB reset alone
    prepare_case("AHB reset");
    run_blocks("AHB reset");
    status = status_after_blocks();
    expect_read(ADDR_STATUS, status, 32'hFFFF_FFFF, "before the AHB reset");
    ahb_reset();
    expect_read(ADDR_STATUS, status, 32'hFFFF_FFFF, "after the AHB reset alone");
    expect_read(ADDR_REG, case_reg, 32'hFFFF_FFFF, "after the AHB reset alone");

    // core reset alone
    core_reset("core reset alone");
    check_reset_values("after the core reset alone");

    // guard set while hresetn is asserted, from the last beat to the
    // first symbol, which spans the whole factorization
    prepare_case("guard during an AHB reset");
    out_index = 0;
    score_on = 1;
    start_stream(0, block_end[0], 0);
    while (stream_next < stream_end) @(posedge core_clk);
    hresetn = 1'b0;
    while (out_index == 0) @(posedge core_clk);
    release_ahb_reset();
    wait_symbols(symbols_expected, "guard during an AHB reset");
    stop_stream();
    wait_idle("guard during an AHB reset");
    expect_read(ADDR_STATUS, status, 32'hFFFF_FFFF, "guard set during an AHB reset");

    // both resets
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_LENGTH_NS);
    core_rst_n = 1'b1;
    release_ahb_reset();
    begin
      logic [31:0] data;
      read_after_core_reset(ADDR_STATUS, data, "both resets");
    end
    check_reset_values("after both resets");
  endtask

  // ====================================================================
  // Clear swept across the last guard set of a block
  // ====================================================================

  // One trial: core reset, the block with its last beat accepted at a
  // chosen core edge, and a GUARD clear whose address phase falls on an
  // anchor hclk edge `offset` core cycles after that beat. Returns GUARD
  // after the block.
  real anchor_ns;

  task automatic sweep_trial(input int offset, output bit guard, input string where);
    longint      earliest;
    longint      edge_index;
    longint      anchor_core;
    real         phase;
    longint      hclk_index;
    int          response;
    logic [31:0] data;
    logic [31:0] unused;

    core_reset(where);
    prepare_case(where);
    out_index = 0;
    score_on = 1;
    start_stream(0, block_end[0], 1);
    while (stream_next < stream_end - 1) @(posedge core_clk);

    // anchor hclk edge in the phase window, with the last beat still ahead
    earliest = core_edge_index($realtime) + 4 + offset;
    hclk_index = longint'($floor((core_edge_time(earliest) - hclk_phase_ns) / HCLK_PERIOD_NS)) + 1;
    forever begin
      anchor_ns = hclk_phase_ns + real'(hclk_index) * HCLK_PERIOD_NS;
      anchor_core = longint'($floor((anchor_ns - core_period_ns / 2.0) / core_period_ns));
      phase = anchor_ns - core_edge_time(anchor_core);
      if (anchor_core >= earliest && phase >= ANCHOR_PHASE_LOW && phase <= ANCHOR_PHASE_HIGH) begin
        break;
      end
      hclk_index++;
    end
    edge_index = anchor_core - offset;
    last_release_ns = core_edge_time(edge_index - 1);

    // clearing write on the anchor edge
    while ($realtime < anchor_ns - HCLK_PERIOD_NS / 2.0 - 0.01) @(negedge hclk);
    expect_true($realtime < anchor_ns - HCLK_PERIOD_NS / 2.0 + 0.01, {where, ": anchor edge missed"});
    expect_true(ahb_hreadyout === 1'b1, {where, ": bus busy at the anchor"});
    ahb_address(ADDR_STATUS, 1);
    ahb_data_phase(ADDR_STATUS, 1, STATUS_GUARD, response, unused);
    expect_true(response == RESP_OKAY, {where, ": clearing write answered ERROR"});
    expect_true(last_accept_ns > 0.0 && core_edge_index(last_accept_ns) == edge_index,
                $sformatf("%s: last beat accepted at core edge %0d, expected %0d", where,
                          core_edge_index(last_accept_ns), edge_index));

    wait_symbols(symbols_expected, where);
    stop_stream();
    wait_idle(where);
    reg_read(ADDR_STATUS, data, where);
    guard = data[2];
  endtask

  task automatic test_guard_clear();
    int          low;
    int          high;
    int          middle;
    int          step;
    bit          guard;
    bit          results [int];
    logic [31:0] data;
    int          last_set;
    longint      clear_cycle;
    longint      beat_edge;
    int          polls;

    load_case(case_names);
    if (error_count > 0) return;
    expect_true(block_guarded(0), $sformatf("case %s: block 0 has no guarded carrier", case_name));
    blocks_total = 1;
    symbols_expected = BLOCK_SYMBOLS;
    power_on_reset();

    // coarse pass: read and clear GUARD back to back through the block
    prepare_case("coarse pass");
    out_index = 0;
    score_on = 1;
    start_stream(0, block_end[0], 0);
    while (last_accept_ns == 0.0) @(posedge core_clk);
    beat_edge = core_edge_index(last_accept_ns);
    last_set = -1;
    clear_cycle = 0;
    polls = 0;
    while (out_index < symbols_expected && polls < 4000) begin
      reg_read(ADDR_STATUS, data, "coarse pass");
      polls++;
      if (data[2]) begin
        last_set = int'(clear_cycle);
        reg_write(ADDR_STATUS, STATUS_GUARD, "coarse pass");
        clear_cycle = core_edge_index($realtime) - beat_edge;
      end
    end
    wait_symbols(symbols_expected, "coarse pass");
    stop_stream();
    wait_idle("coarse pass");
    expect_guard(0, "coarse pass");
    expect_true(last_set >= 0, "coarse pass: GUARD never seen set");
    if (error_count > 0) return;
    $display("coarse pass: last set after the clear ending %0d core cycles past the last beat, before %0d",
             last_set, clear_cycle);

    // bisection of the offset between the last beat and the clear
    low = last_set - 40;
    high = int'(clear_cycle) + 10;
    sweep_trial(low, guard, $sformatf("offset %0d", low));
    results[low] = guard;
    sweep_trial(high, guard, $sformatf("offset %0d", high));
    results[high] = guard;
    expect_true(results[low] && !results[high],
                $sformatf("GUARD %0d after a clear at offset %0d and %0d at %0d, expected 1 and 0",
                          results[low], low, results[high], high));
    if (error_count > 0) return;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      sweep_trial(middle, guard, $sformatf("offset %0d", middle));
      results[middle] = guard;
      if (guard) begin
        low = middle;
      end else begin
        high = middle;
      end
    end

    // neighbours of the step: one step, no set lost
    for (int offset = low - 2; offset <= high + 2; offset++) begin
      if (!results.exists(offset)) begin
        sweep_trial(offset, guard, $sformatf("offset %0d", offset));
        results[offset] = guard;
      end
    end
    step = 0;
    for (int offset = low - 2; offset <= high + 2; offset++) begin
      expect_true(results[offset] == (offset <= low),
                  $sformatf("clear at offset %0d: GUARD %0d, expected %0d", offset, results[offset], offset <= low));
      if (offset > low - 2 && results[offset] != results[offset - 1]) begin
        step++;
      end
    end
    expect_true(step == 1, $sformatf("GUARD steps %0d times around offset %0d", step, low));
    $display("clear swept across the last guard set: GUARD kept up to offset %0d, cleared from %0d, %0d trials",
             low, high, results.num());
  endtask

  // ====================================================================
  // Watchdog
  // ====================================================================

  longint core_cycle;
  longint watchdog_cycles;

  always @(posedge core_clk) begin : watchdog
    core_cycle++;
    if (watchdog_cycles > 0 && core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still busy after %0d core cycles", core_cycle));
      finish_run();
    end
  end

  // ====================================================================
  // Main
  // ====================================================================

  initial begin : main
    // settings
    if (!$value$plusargs("test=%s", test_name)) test_name = "guard_cases";
    if (!$value$plusargs("case=%s", case_names)) case_names = "a1_zero";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("blocks=%d", block_limit)) block_limit = 0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 7.142;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(random32());
    hclk_phase_ns = random_range(37, 1963) / 100.0;
    $display("test %s, case %s, seed %0d, core period %0.3f ns, hclk phase %0.2f ns",
             test_name, case_names, seed, core_period_ns, hclk_phase_ns);

    // bench state
    error_count = 0;
    print_count = 0;
    check_count = 0;
    core_cycle = 0;
    watchdog_cycles = 1500000;
    stream_run = 0;
    stream_next = 0;
    stream_end = 0;
    hold_last = 0;
    last_release_ns = 0.0;
    last_accept_ns = 0.0;
    score_on = 0;
    out_index = 0;
    mismatch_prints = 0;
    poll_stop = 0;
    poll_count = 0;
    ahb_owned = 0;
    case_reg = REG_RESET;

    // pins
    core_clk = 1'b0;
    hclk = 1'b0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    s_axis_tdata = 32'h0;
    s_axis_tid = 2'd0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    link_in = 144'h0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'h0;

    start_clocks();

    case (test_name)
      "guard_cases": test_guard_cases();
      "guard_idle":  test_guard_idle();
      "guard_ahb":   test_guard_ahb();
      "guard_reset": test_guard_reset();
      "guard_clear": test_guard_clear();
      default:       fail({"unknown test ", test_name});
    endcase

    finish_run();
  end

endmodule
