// ----------------------------------------------------------------------
// odm_enable_tb.sv
// Testbench of ENABLE cleared during a dropped block
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module odm_enable_tb;

  // ====================================================================
  // Limits and register map
  // ====================================================================

  localparam int FRAME_BEATS   = 320;
  localparam int BLOCK_BEATS   = 1280;
  localparam int BLOCK_SYMBOLS = 128;
  localparam int MAX_BEATS     = 4096;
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
  localparam logic [31:0] STATUS_FRAMING      = 32'h0000_0002;
  localparam logic [31:0] STATUS_GUARD        = 32'h0000_0004;
  localparam logic [31:0] STATUS_BUSY         = 32'h0000_0100;
  localparam logic [31:0] STATUS_OFFSET       = 32'h0000_0600;
  localparam logic [31:0] STATUS_OFFSET_VALID = 32'h0000_0800;

  // GUARD reads 0 in revision A0 and stays 0 in A1 for the vectors used
  localparam logic [31:0] STATUS_CHECKED = STATUS_BLOCK_DONE | STATUS_FRAMING | STATUS_GUARD | STATUS_BUSY
                                           | STATUS_OFFSET | STATUS_OFFSET_VALID;

  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;

  localparam real HCLK_PERIOD_NS  = 20.0;
  localparam real RESET_LENGTH_NS = 80.0;

  // Windows in core cycles. The wait outlasts the intake and latency of a
  // block (about 19,900 cycles), so a block taken too early also shows
  // its symbols.
  localparam int INTAKE_CYCLES  = 1400;
  localparam int HOLD_CYCLES    = 21000;
  localparam int SYMBOL_CYCLES  = 30000;
  localparam int QUIET_CYCLES   = 3000;
  localparam int HELD_BEATS_MAX = 2;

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
  string  case_name;
  string  lead_kind;
  int     clear_at;
  int     seed;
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

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  // ====================================================================
  // Stimulus
  // ====================================================================

  // Beat words as in the case vectors: TLAST in bit 36, TID in bits 33:32
  logic [39:0] case_mem    [MAX_BEATS];
  logic [55:0] symbol_mem  [BLOCK_SYMBOLS + 1];
  logic [31:0] counts_mem  [8];
  logic [31:0] offsets_mem [2];

  logic [39:0] beat_mem    [MAX_BEATS];
  int          lead_beats;
  int          beats_total;

  function automatic logic [39:0] beat_word(input logic [1:0] tid, input bit last, input logic [31:0] data);
    return {3'b0, last, 2'b0, tid, data};
  endfunction

  // The good block D, which must be one interleaved block in order 0 to 3
  task automatic load_case(input string name);
    string folder;
    int    beats;
    bit    ordered;

    case_name = name;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < MAX_BEATS; i++) begin
      case_mem[i] = 40'hFF_FFFF_FFFF;
    end
    for (int i = 0; i <= BLOCK_SYMBOLS; i++) begin
      symbol_mem[i] = 56'hFF_FFFF_FFFF_FFFF;
    end
    for (int i = 0; i < 8; i++) begin
      counts_mem[i] = 32'hFFFF_FFFF;
    end
    offsets_mem[0] = 32'hFFFF_FFFF;
    offsets_mem[1] = 32'hFFFF_FFFF;
    $readmemh({folder, "stream_in.mem"}, case_mem);
    $readmemh({folder, "symbols_out.mem"}, symbol_mem);
    $readmemh({folder, "counts.mem"}, counts_mem);
    $readmemh({folder, "offsets.mem"}, offsets_mem);

    beats = 0;
    while (beats < MAX_BEATS && case_mem[beats] !== 40'hFF_FFFF_FFFF) begin
      beats++;
    end
    ordered = beats == BLOCK_BEATS;
    for (int b = 0; b < beats && ordered; b++) begin
      ordered = case_mem[b][33:32] == 2'(b % 4) && case_mem[b][36] == (b / 4 == FRAME_BEATS - 1)
                && case_mem[b][39:37] == 3'd0 && case_mem[b][35:34] == 2'd0;
    end
    expect_true(ordered, $sformatf("case %s: %0d beats, not one interleaved block in order 0, 1, 2, 3", name, beats));
    expect_true(counts_mem[0] == BLOCK_BEATS && counts_mem[1] == BLOCK_SYMBOLS && counts_mem[2] == 1
                && counts_mem[3] == STATUS_BLOCK_DONE && offsets_mem[0] !== 32'hFFFF_FFFF
                && symbol_mem[BLOCK_SYMBOLS - 1] !== 56'hFF_FFFF_FFFF_FFFF
                && symbol_mem[BLOCK_SYMBOLS] === 56'hFF_FFFF_FFFF_FFFF,
                $sformatf("case %s: vectors missing or not those of one good block in %s", name, folder));
  endtask

  task automatic push_beat(input logic [1:0] tid, input bit last);
    beat_mem[lead_beats] = beat_word(tid, last, random32());
    lead_beats++;
  endtask

  // Block C, dropped, without any beat of hydrophone 3. Every form ends
  // with hydrophone 0's TLAST already seen, so D's first beat ends the drop.
  task automatic build_lead(input string kind);
    logic [1:0] order [3];

    lead_beats = 0;
    case (kind)
      "interleaved": begin
        order = '{2'd1, 2'd2, 2'd0};
        for (int n = 0; n < FRAME_BEATS; n++) begin
          for (int h = 0; h < 3; h++) begin
            push_beat(order[h], n == FRAME_BEATS - 1);
          end
        end
      end
      "whole": begin
        order = '{2'd1, 2'd2, 2'd0};
        for (int h = 0; h < 3; h++) begin
          for (int n = 0; n < FRAME_BEATS; n++) begin
            push_beat(order[h], n == FRAME_BEATS - 1);
          end
        end
      end
      "repeat1": begin
        for (int n = 0; n < FRAME_BEATS; n++) begin
          for (int h = 0; h < 3; h++) begin
            push_beat(2'(h), n == FRAME_BEATS - 1);
          end
        end
        push_beat(2'd1, 0);
      end
      "repeat2": begin
        for (int h = 0; h < 3; h++) begin
          for (int n = 0; n < FRAME_BEATS; n++) begin
            push_beat(2'(h), n == FRAME_BEATS - 1);
          end
        end
        push_beat(2'd2, 0);
      end
      default: fail({"unknown lead block ", kind});
    endcase

    for (int b = 0; b < BLOCK_BEATS; b++) begin
      beat_mem[lead_beats + b] = case_mem[b];
    end
    beats_total = lead_beats + BLOCK_BEATS;
    $display("block C: %s, %0d beats, then block D from case %s, %0d beats", kind, lead_beats, case_name, BLOCK_BEATS);
  endtask

  // ====================================================================
  // Sample stream source
  // ====================================================================

  longint core_cycle;
  int     stream_next;
  bit     stream_run;
  longint taken_cycle [MAX_BEATS];

  always @(posedge core_clk) begin : stream_source
    core_cycle++;

    if (s_axis_tvalid && s_axis_tready) begin
      taken_cycle[stream_next] = core_cycle;
      stream_next++;
    end

    if (!s_axis_tvalid || s_axis_tready) begin
      if (stream_run && stream_next < beats_total) begin
        s_axis_tdata <= beat_mem[stream_next][31:0];
        s_axis_tid <= beat_mem[stream_next][33:32];
        s_axis_tlast <= beat_mem[stream_next][36];
        s_axis_tvalid <= 1'b1;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  task automatic wait_taken(input int count, input int limit, input string where);
    int waited;
    waited = 0;
    while (stream_next < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    expect_true(stream_next >= count, $sformatf("%s: %0d of %0d beats taken after %0d cycles",
                                                where, stream_next, count, waited));
  endtask

  // D beats taken so far
  function automatic int block_d_taken();
    return stream_next > lead_beats ? stream_next - lead_beats : 0;
  endfunction

  // ====================================================================
  // Symbol sink
  // ====================================================================

  int     out_index;
  longint first_symbol_cycle;
  longint last_symbol_cycle;

  always @(posedge core_clk) begin : symbol_sink
    if (m_axis_tvalid && m_axis_tready) begin
      check_count++;
      if (out_index == 0) begin
        first_symbol_cycle = core_cycle;
      end
      last_symbol_cycle = core_cycle;
      if (out_index >= BLOCK_SYMBOLS) begin
        fail($sformatf("symbol %0d beyond the %0d of block D (tdata %012h tlast %0d)",
                       out_index, BLOCK_SYMBOLS, m_axis_tdata, m_axis_tlast));
      end else begin
        if (m_axis_tlast != (out_index == BLOCK_SYMBOLS - 1)) begin
          fail($sformatf("symbol %0d of block D has m_axis_tlast %0d", out_index, m_axis_tlast));
        end
        if ({m_axis_tlast, m_axis_tdata} != symbol_mem[out_index][48:0]) begin
          fail($sformatf("case %s symbol %0d: %013h, expected %013h", case_name, out_index,
                         {m_axis_tlast, m_axis_tdata}, symbol_mem[out_index][48:0]));
        end
      end
      out_index++;
    end
    m_axis_tready <= 1'b1;
  end

  task automatic wait_symbols(input int count, input int limit, input string where);
    int waited;
    waited = 0;
    while (out_index < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    expect_true(out_index >= count, $sformatf("%s: %0d of %0d symbols after %0d cycles",
                                              where, out_index, count, waited));
  endtask

  // ====================================================================
  // AHB-Lite master
  // ====================================================================

  // One transfer at a time, driven and sampled at the falling edge of hclk
  assign ahb_hready = ahb_hreadyout;

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'h0;
    ahb_hwrite = 1'b0;
  endtask

  task automatic ahb_transfer(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                              output int response, output logic [31:0] rdata);
    int waited;

    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;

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

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input string where);
    int          response;
    logic [31:0] unused;
    ahb_transfer(addr, 1, data, response, unused);
    expect_true(response == RESP_OKAY, $sformatf("%s: write of %s answered ERROR", where, register_name(addr)));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                             input string where);
    int          response;
    logic [31:0] data;
    ahb_transfer(addr, 0, 32'h0, response, data);
    expect_true(response == RESP_OKAY, $sformatf("%s: read of %s answered ERROR", where, register_name(addr)));
    expect_true((data & mask) == (expected & mask),
                $sformatf("%s: %s reads %08h, expected %08h (mask %08h)", where, register_name(addr), data,
                          expected, mask));
  endtask

  // irq in the hclk cycle after the last completed transfer
  task automatic expect_irq(input bit value, input string where);
    @(posedge hclk);
    #0.001;
    expect_true(irq === value, $sformatf("%s: irq %b, expected %0d", where, irq, value));
  endtask

  // ====================================================================
  // Reset
  // ====================================================================

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #(5.0 * HCLK_PERIOD_NS + random_range(0, 1000) / 100.0);
    core_rst_n = 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
    hclk_cycles(5);
  endtask

  task automatic check_reset_values(input string where);
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, where);
    expect_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, where);
    expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, where);
    expect_read(ADDR_IRQ_EN, 32'h0, 32'hFFFF_FFFF, where);
    expect_read(ADDR_REG, REG_RESET, 32'hFFFF_FFFF, where);
    expect_read(ADDR_BLOCKS, 32'h0, 32'hFFFF_FFFF, where);
  endtask

  // ====================================================================
  // Runs
  // ====================================================================

  // Block C then block D, the source valid in every cycle and the sink
  // always ready. With disable_during_lead set, CTRL is written with 0
  // once clear_at beats of C are taken, and D must wait until CTRL is
  // written with 1.
  task automatic run_blocks(input bit disable_during_lead);
    longint lead_end_cycle;
    longint enable_cycle;
    int     held;
    int     symbols_held;
    bit     dropped_from_start;
    string  where;

    load_case(case_name);
    build_lead(lead_kind);
    if (error_count > 0) return;
    dropped_from_start = lead_kind == "interleaved" || lead_kind == "whole";
    expect_true(clear_at >= 10 && clear_at <= lead_beats - 150,
                $sformatf("+clear_at=%0d outside 10 to %0d for block C", clear_at, lead_beats - 150));
    if (error_count > 0) return;

    power_on_reset();
    check_reset_values("after reset");
    reg_write(ADDR_IRQ_EN, 32'h3, "IRQ_EN");
    reg_write(ADDR_CTRL, 32'h1, "CTRL.ENABLE set");
    expect_read(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL.ENABLE set");

    stream_next = 0;
    stream_run = 1;

    // ENABLE cleared while C is received. A C dropped from its first beat
    // has FRAMING_ERROR cleared during the drop, so that D's first beat
    // is seen to end the drop without setting it again.
    wait_taken(clear_at, 4 * clear_at + 100, "block C");
    if (disable_during_lead) begin
      reg_write(ADDR_CTRL, 32'h0, "CTRL.ENABLE cleared");
    end
    if (dropped_from_start) begin
      expect_read(ADDR_STATUS, STATUS_FRAMING, STATUS_CHECKED & ~(STATUS_OFFSET | STATUS_OFFSET_VALID),
                  "block C dropped");
      reg_write(ADDR_STATUS, STATUS_FRAMING, "FRAMING_ERROR cleared during the drop");
    end
    if (disable_during_lead || dropped_from_start) begin
      $display("register accesses from beat %0d of block C, completed at beat %0d of %0d",
               clear_at, stream_next, lead_beats);
      expect_true(stream_next < lead_beats,
                  $sformatf("register accesses completed with %0d beats taken, after the last beat of block C",
                            stream_next));
    end

    // block C, taken in full whatever ENABLE
    wait_taken(lead_beats, 2 * lead_beats + 200, "block C");
    if (error_count > 0) return;
    lead_end_cycle = taken_cycle[lead_beats - 1];
    expect_true(out_index == 0, $sformatf("%0d symbols from the dropped block C", out_index));

    if (disable_during_lead) begin
      // D waits with its first beat, and at most one more, held inside.
      // The source is valid in every cycle, so each cycle with
      // s_axis_tready high takes a beat and the count covers it.
      core_cycles(HOLD_CYCLES);
      held = block_d_taken();
      symbols_held = out_index;
      if (held > 0) begin
        $display("block D with CTRL.ENABLE at 0: %0d beats taken in %0d cycles after block C's last beat, %0d symbols sent",
                 held, taken_cycle[lead_beats + held - 1] - lead_end_cycle, symbols_held);
      end else begin
        $display("block D with CTRL.ENABLE at 0: no beat taken in %0d cycles after block C's last beat", HOLD_CYCLES);
      end
      expect_true(held >= 1 && held <= HELD_BEATS_MAX,
                  $sformatf("%0d beats of block D taken with CTRL.ENABLE at 0, expected 1 to %0d", held, HELD_BEATS_MAX));
      expect_true(s_axis_tvalid === 1'b1 && s_axis_tready === 1'b0,
                  $sformatf("s_axis_tvalid %b and s_axis_tready %b at the end of the wait, expected 1 and 0",
                            s_axis_tvalid, s_axis_tready));
      expect_true(symbols_held == 0, $sformatf("%0d symbols of block D sent with CTRL.ENABLE at 0", symbols_held));

      where = "block D waiting";
      expect_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, where);
      expect_read(ADDR_STATUS, dropped_from_start ? 32'h0 : STATUS_FRAMING,
                  STATUS_CHECKED & ~(STATUS_OFFSET | STATUS_OFFSET_VALID), where);
      expect_read(ADDR_BLOCKS, 32'h0, 32'hFFFF_FFFF, where);
      expect_irq(!dropped_from_start, where);
      if (!dropped_from_start) begin
        reg_write(ADDR_STATUS, STATUS_FRAMING, where);
        expect_irq(0, {where, ", FRAMING_ERROR cleared"});
        expect_read(ADDR_STATUS, 32'h0, STATUS_CHECKED & ~(STATUS_OFFSET | STATUS_OFFSET_VALID),
                    {where, ", FRAMING_ERROR cleared"});
      end
      expect_true(block_d_taken() == held && out_index == symbols_held,
                  $sformatf("%s: %0d beats and %0d symbols of block D during the register accesses",
                            where, block_d_taken() - held, out_index - symbols_held));

      // D as a normal block
      reg_write(ADDR_CTRL, 32'h1, "CTRL.ENABLE set again");
      enable_cycle = core_cycle;
      wait_taken(beats_total, INTAKE_CYCLES, "block D after CTRL.ENABLE set again");
      if (block_d_taken() > held) begin
        $display("block D after CTRL.ENABLE set again: %0d beats taken in %0d cycles after the write completed",
                 block_d_taken() - held, taken_cycle[stream_next - 1] - enable_cycle);
      end else begin
        $display("block D after CTRL.ENABLE set again: no beat left to take");
      end
    end else begin
      wait_taken(beats_total, INTAKE_CYCLES, "block D with CTRL.ENABLE at 1");
      $display("block D with CTRL.ENABLE at 1: %0d beats taken in %0d cycles after block C's last beat",
               block_d_taken(), taken_cycle[stream_next - 1] - lead_end_cycle);
    end

    // symbols and registers after D
    wait_symbols(BLOCK_SYMBOLS, SYMBOL_CYCLES, "block D");
    core_cycles(QUIET_CYCLES);
    $display("block D: %0d symbols, first at cycle %0d, last at cycle %0d", out_index,
             first_symbol_cycle - lead_end_cycle, last_symbol_cycle - lead_end_cycle);
    expect_true(out_index == BLOCK_SYMBOLS, $sformatf("block D: %0d symbols, expected %0d", out_index, BLOCK_SYMBOLS));
    expect_true(stream_next == beats_total, $sformatf("%0d beats taken of %0d sent", stream_next, beats_total));

    where = "after block D";
    expect_read(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, where);
    expect_read(ADDR_STATUS,
                STATUS_BLOCK_DONE | (disable_during_lead || dropped_from_start ? 32'h0 : STATUS_FRAMING)
                | STATUS_OFFSET_VALID
                | (offsets_mem[0][1:0] << 9),
                STATUS_CHECKED, where);
    expect_read(ADDR_BLOCKS, 32'h1, 32'hFFFF_FFFF, where);
    expect_irq(1, where);
  endtask

  // ====================================================================
  // Watchdog
  // ====================================================================

  longint watchdog_cycles;

  always @(posedge core_clk) begin : watchdog
    if (watchdog_cycles > 0 && core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still busy after %0d core cycles (beat %0d of %0d, symbol %0d)",
                     core_cycle, stream_next, beats_total, out_index));
      finish_run();
    end
  end

  // ====================================================================
  // Main
  // ====================================================================

  initial begin : main
    // settings
    if (!$value$plusargs("test=%s", test_name)) test_name = "disable";
    if (!$value$plusargs("case=%s", case_name)) case_name = "basic";
    if (!$value$plusargs("lead=%s", lead_kind)) lead_kind = "interleaved";
    if (!$value$plusargs("clear_at=%d", clear_at)) clear_at = 10;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 7.142;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(random32());
    hclk_phase_ns = random_range(37, 1963) / 100.0;
    $display("test %s, block C %s, case %s, seed %0d, core period %0.3f ns, hclk phase %0.2f ns",
             test_name, lead_kind, case_name, seed, core_period_ns, hclk_phase_ns);

    // bench state
    error_count = 0;
    print_count = 0;
    check_count = 0;
    core_cycle = 0;
    watchdog_cycles = 100000;
    stream_run = 0;
    stream_next = 0;
    lead_beats = 0;
    beats_total = 0;
    out_index = 0;
    first_symbol_cycle = 0;
    last_symbol_cycle = 0;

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
      "disable": run_blocks(1);
      "control": run_blocks(0);
      default:   fail({"unknown test ", test_name});
    endcase

    finish_run();
  end

endmodule
