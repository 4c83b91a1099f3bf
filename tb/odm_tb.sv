// ----------------------------------------------------------------------
// odm_tb.sv
// Self-checking top-level testbench of clogher_odm
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module odm_tb;

  // ====================================================================
  // Limits and register map
  // ====================================================================

  localparam int MAX_BEATS     = 65536;
  localparam int MAX_SYMBOLS   = 8192;
  localparam int MAX_BLOCKS    = 64;
  localparam int MAX_SEGMENTS  = 128;
  localparam int FRAME_BEATS   = 320;
  localparam int BLOCK_SYMBOLS = 128;
  localparam int AHB_SLOTS     = 1024;
  localparam int PRINT_LIMIT   = 40;

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_EN = 12'h00C;
  localparam logic [11:0] ADDR_REG    = 12'h010;
  localparam logic [11:0] ADDR_BLOCKS = 12'h014;

  localparam logic [31:0] ID_VALUE    = 32'h0D4D_0A00;
  localparam logic [15:0] REG_RESET   = 16'h0040;
  localparam logic [31:0] REG_MASK    = 32'h0000_7FFF;

  localparam logic [31:0] STATUS_BLOCK_DONE   = 32'h0000_0001;
  localparam logic [31:0] STATUS_FRAMING      = 32'h0000_0002;
  localparam logic [31:0] STATUS_BUSY         = 32'h0000_0100;
  localparam logic [31:0] STATUS_OFFSET       = 32'h0000_0600;
  localparam logic [31:0] STATUS_OFFSET_VALID = 32'h0000_0800;

  localparam int RESP_OKAY    = 0;
  localparam int RESP_ERROR   = 1;
  localparam int RESP_ABORTED = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LONG   = 2;

  localparam int RESET_CORE = 0;
  localparam int RESET_AHB  = 1;
  localparam int RESET_BOTH = 2;

  localparam real HCLK_PERIOD_NS  = 20.0;
  localparam real RESET_LENGTH_NS = 80.0;

  // Block period and solver figures, for aiming REG writes
  localparam longint BLOCK_PERIOD_CYCLES = 15202;
  localparam longint FIRST_SYMBOL_CYCLES = 2580;
  localparam longint FACTOR_CYCLES       = 2560;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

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

  function automatic logic [31:0] random_word(input int width);
    return random32() & ((64'd1 << width) - 1);
  endfunction

  function automatic bit chance(input int percent);
    return random_range(0, 99) < percent;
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

  // Symbol mismatches are printed by the scoreboard in their own format.
  function automatic void count_failure(input string message);
    if (error_count == 0) begin
      first_error = message;
    end
    error_count++;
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
  // Test vectors
  // ====================================================================

  logic [39:0] stream_mem  [MAX_BEATS];
  logic [55:0] symbol_mem  [MAX_SYMBOLS];
  logic [31:0] counts_mem  [8];
  logic [31:0] offsets_mem [MAX_BLOCKS];
  logic [31:0] reg_mem     [MAX_BLOCKS];
  bit          reg_listed;

  int  beats_total;
  int  beats_used;
  int  symbols_expected;
  int  blocks_expected;
  bit  case_whole;

  // segment = beats up to and including hydrophone 3's TLAST
  int  segment_count;
  int  segment_first  [MAX_SEGMENTS];
  int  segment_last   [MAX_SEGMENTS];
  bit  segment_handed [MAX_SEGMENTS];
  bit  segment_error  [MAX_SEGMENTS];
  int  segment_rank   [MAX_SEGMENTS];
  bit  any_framing_error;

  function automatic int data_carrier(input int index);
    int column [8] = '{1, 2, 3, 5, 11, 13, 14, 15};
    return 16 * (index / 8) + column[index % 8];
  endfunction

  function automatic int hex_lines_beats();
    int count = 0;
    while (count < MAX_BEATS && stream_mem[count] !== 40'hFF_FFFF_FFFF) begin
      count++;
    end
    return count;
  endfunction

  // Apply the framing rules to the stored stream so every segment is
  // known to be handed over or dropped before the run starts.
  task automatic analyse_stream();
    bit     ended [4];
    int     beats [4];
    bit     dropped;
    bit     error;
    int     start;
    int     rank;
    logic [1:0] tid;
    bit     last;

    segment_count = 0;
    any_framing_error = 0;
    rank = 0;
    start = 0;
    dropped = 0;
    error = 0;
    for (int h = 0; h < 4; h++) begin
      ended[h] = 0;
      beats[h] = 0;
    end

    for (int b = 0; b < beats_total; b++) begin
      tid = stream_mem[b][33:32];
      last = stream_mem[b][36];

      if (b == start && tid != 2'd0) begin
        dropped = 1;
        error = 1;
      end
      if (!dropped && tid != 2'd3 && ended[tid]) begin
        dropped = 1;
        error = 1;
      end
      if (!dropped) begin
        beats[tid]++;
        if (beats[tid] == FRAME_BEATS + 1) begin
          error = 1;
        end
        if (last) begin
          ended[tid] = 1;
          if (beats[tid] < FRAME_BEATS) begin
            error = 1;
          end
        end
      end

      if (tid == 2'd3 && last) begin
        if (!dropped) begin
          for (int h = 0; h < 3; h++) begin
            if (!ended[h]) begin
              error = 1;
            end
          end
        end
        segment_first[segment_count] = start;
        segment_last[segment_count] = b;
        segment_handed[segment_count] = !dropped;
        segment_error[segment_count] = error;
        segment_rank[segment_count] = rank;
        any_framing_error |= error;
        rank += dropped ? 0 : 1;
        segment_count++;
        start = b + 1;
        dropped = 0;
        error = 0;
        for (int h = 0; h < 4; h++) begin
          ended[h] = 0;
          beats[h] = 0;
        end
      end
    end
    if (start != beats_total) begin
      fail($sformatf("case %s: stream ends without hydrophone 3's TLAST after beat %0d", case_name, start));
    end
  endtask

  function automatic string arrival_name(input bit whole);
    if (whole) begin
      return "whole";
    end
    return "interleaved";
  endfunction

  function automatic string reset_name(input int kind);
    if (kind == RESET_CORE) begin
      return "core";
    end
    if (kind == RESET_AHB) begin
      return "AHB";
    end
    return "both";
  endfunction

  task automatic load_case(input string name);
    string folder;
    int    handed;
    int    symbols_in_file;
    int    offsets_in_file;
    int    reg_in_file;
    int    reg_file;
    logic [31:0] sticky;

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
    $readmemh({folder, "stream_in.mem"}, stream_mem);
    $readmemh({folder, "symbols_out.mem"}, symbol_mem);
    $readmemh({folder, "counts.mem"}, counts_mem);
    $readmemh({folder, "offsets.mem"}, offsets_mem);

    // REG by block, only in cases that change it
    for (int i = 0; i < MAX_BLOCKS; i++) begin
      reg_mem[i] = 32'hFFFF_FFFF;
    end
    reg_file = $fopen({folder, "reg.mem"}, "r");
    reg_listed = reg_file != 0;
    if (reg_listed) begin
      $fclose(reg_file);
      $readmemh({folder, "reg.mem"}, reg_mem);
    end

    beats_total = hex_lines_beats();
    symbols_in_file = 0;
    while (symbols_in_file < MAX_SYMBOLS && symbol_mem[symbols_in_file] !== 56'hFF_FFFF_FFFF_FFFF) begin
      symbols_in_file++;
    end
    offsets_in_file = 0;
    while (offsets_in_file < MAX_BLOCKS && offsets_mem[offsets_in_file] !== 32'hFFFF_FFFF) begin
      offsets_in_file++;
    end

    // format and file consistency
    if (counts_mem[5] === 32'hFFFF_FFFF || beats_total == 0) begin
      fail($sformatf("case %s: vectors missing or incomplete in %s", name, folder));
      return;
    end
    for (int b = 0; b < beats_total; b++) begin
      if (stream_mem[b][39:37] != 3'd0 || stream_mem[b][35:34] != 2'd0) begin
        fail($sformatf("case %s: stream_in.mem line %0d = %010h sets reserved bits (TLAST is bit 36, TID bits 33:32)",
                       name, b, stream_mem[b]));
        return;
      end
    end
    analyse_stream();

    handed = 0;
    sticky = 0;
    for (int s = 0; s < segment_count; s++) begin
      handed += segment_handed[s] ? 1 : 0;
    end
    if (handed > 0) begin
      sticky |= STATUS_BLOCK_DONE;
    end
    if (any_framing_error) begin
      sticky |= STATUS_FRAMING;
    end
    expect_true(counts_mem[0] == beats_total,
                $sformatf("case %s: counts.mem gives %0d beats, stream_in.mem holds %0d", name, counts_mem[0], beats_total));
    expect_true(counts_mem[1] == symbols_in_file,
                $sformatf("case %s: counts.mem gives %0d symbols, symbols_out.mem holds %0d", name, counts_mem[1], symbols_in_file));
    expect_true(counts_mem[1] == handed * BLOCK_SYMBOLS,
                $sformatf("case %s: %0d symbols for %0d handed-over blocks", name, counts_mem[1], handed));
    expect_true(counts_mem[2] == handed,
                $sformatf("case %s: counts.mem gives %0d blocks, the framing rules give %0d", name, counts_mem[2], handed));
    expect_true(offsets_in_file == handed,
                $sformatf("case %s: offsets.mem holds %0d lines for %0d blocks", name, offsets_in_file, handed));
    expect_true(counts_mem[3] == sticky,
                $sformatf("case %s: counts.mem gives sticky bits %0h, the framing rules give %0h", name, counts_mem[3], sticky));
    expect_true(counts_mem[5] == (handed & 32'hFFFF),
                $sformatf("case %s: counts.mem gives BLOCKS %0d for %0d blocks", name, counts_mem[5], handed));
    if (reg_listed) begin
      reg_in_file = 0;
      while (reg_in_file < MAX_BLOCKS && reg_mem[reg_in_file] !== 32'hFFFF_FFFF) begin
        reg_in_file++;
      end
      expect_true(reg_in_file == handed,
                  $sformatf("case %s: reg.mem holds %0d lines for %0d blocks", name, reg_in_file, handed));
    end
    if (handed > 0) begin
      expect_true(counts_mem[4] == offsets_mem[handed - 1],
                  $sformatf("case %s: final offset %0d differs from the last line of offsets.mem", name, counts_mem[4]));
    end

    // optional cut to the first segments
    if (block_limit > 0 && block_limit < segment_count) begin
      segment_count = block_limit;
      any_framing_error = 0;
      for (int s = 0; s < segment_count; s++) begin
        any_framing_error |= segment_error[s];
      end
    end
    beats_used = segment_last[segment_count - 1] + 1;
    blocks_expected = segment_rank[segment_count - 1] + (segment_handed[segment_count - 1] ? 1 : 0);
    symbols_expected = blocks_expected * BLOCK_SYMBOLS;

    case_whole = 0;
    if (beats_total > FRAME_BEATS) begin
      case_whole = stream_mem[1][33:32] == stream_mem[0][33:32];
    end
    $display("case %s: %0d beats, %0d segments, %0d blocks, %0d symbols, framing error %0d, hydrophones %s",
             name, beats_used, segment_count, blocks_expected, symbols_expected, any_framing_error,
             arrival_name(case_whole));
  endtask

  // ====================================================================
  // Link check
  // ====================================================================

  logic [143:0] link_sample_1;
  logic [143:0] link_sample_2;
  int           link_primed;
  longint       link_checks;

  // No reset reaches the link, so it is checked in every cycle, resets included.
  always @(posedge core_clk) begin : link_check
    if (link_primed >= 2) begin
      link_checks++;
      if (link_out !== link_sample_2) begin
        fail($sformatf("link_out %036h, expected %036h (link_in two cycles earlier)", link_out, link_sample_2));
      end
    end else begin
      link_primed++;
    end
    link_sample_2 = link_sample_1;
    link_sample_1 = link_in;
    link_in <= {random_word(16), random32(), random32(), random32(), random32()};
  end

  // ====================================================================
  // Sample stream source
  // ====================================================================

  longint core_cycle;
  longint progress_cycle;
  int     stream_next;
  int     stream_end;
  int     stream_segment;
  bit     stream_run;
  bit     stream_hold;
  bit     stream_pause_mode;
  bit     stream_flush;
  int     stream_gap_percent;
  int     segments_started;
  int     segments_ended;
  longint segment_start_cycle [MAX_SEGMENTS];
  longint stream_accepted;
  longint beat_cycle;
  bit     inject_pending;
  bit     source_inject;
  logic [39:0] inject_beat;
  longint input_stall_run;
  longint input_stall_longest;

  // Core cycles of block events since the last core reset, by block rank
  longint handed_cycle      [MAX_BLOCKS];
  int     handed_margin     [MAX_BLOCKS];
  longint first_symbol_cycle [MAX_BLOCKS];
  longint third_last_cycle  [MAX_BLOCKS];
  longint last_symbol_cycle [MAX_BLOCKS];

  // A padded block may need a pad write for every word of a frame.
  localparam int HANDOVER_CYCLES = 16;
  localparam int PAD_CYCLES      = 256;

  task automatic clear_block_cycles();
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      handed_cycle[b] = NEVER;
      handed_margin[b] = HANDOVER_CYCLES;
      first_symbol_cycle[b] = NEVER;
      third_last_cycle[b] = NEVER;
      last_symbol_cycle[b] = NEVER;
    end
  endtask

  task automatic accept_stream_beat();
    int rank;
    if (stream_next == segment_first[stream_segment]) begin
      segment_start_cycle[stream_segment] = core_cycle;
      segments_started++;
    end
    if (stream_next == segment_last[stream_segment]) begin
      rank = segment_rank[stream_segment];
      if (segment_handed[stream_segment] && rank < MAX_BLOCKS) begin
        handed_cycle[rank] = core_cycle;
        handed_margin[rank] = HANDOVER_CYCLES + (segment_error[stream_segment] ? PAD_CYCLES : 0);
      end
      segments_ended++;
      stream_segment++;
      if (stream_pause_mode) begin
        stream_hold = 1;
      end
    end
    stream_next++;
    stream_accepted++;
  endtask

  always @(posedge core_clk) begin : stream_source
    core_cycle++;

    if (s_axis_tvalid && s_axis_tready) begin
      progress_cycle = core_cycle;
      beat_cycle = core_cycle;
      input_stall_run = 0;
      if (source_inject) begin
        inject_pending = 0;
      end else begin
        accept_stream_beat();
      end
    end else if (s_axis_tvalid) begin
      input_stall_run++;
      if (input_stall_run > input_stall_longest) begin
        input_stall_longest = input_stall_run;
      end
    end

    if (stream_flush) begin
      s_axis_tvalid <= 1'b0;
      source_inject = 0;
    end else if (!s_axis_tvalid || s_axis_tready) begin
      if (inject_pending) begin
        source_inject = 1;
        s_axis_tdata <= inject_beat[31:0];
        s_axis_tid <= inject_beat[33:32];
        s_axis_tlast <= inject_beat[36];
        s_axis_tvalid <= 1'b1;
      end else if (stream_run && !stream_hold && stream_next < stream_end && !chance(stream_gap_percent)) begin
        source_inject = 0;
        s_axis_tdata <= stream_mem[stream_next][31:0];
        s_axis_tid <= stream_mem[stream_next][33:32];
        s_axis_tlast <= stream_mem[stream_next][36];
        s_axis_tvalid <= 1'b1;
      end else begin
        source_inject = 0;
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= random32();
        s_axis_tid <= random_word(2);
        s_axis_tlast <= random_word(1);
      end
    end
  end

  task automatic start_stream(input int gap_percent, input bit pause_mode);
    stream_flush = 0;
    stream_next = 0;
    stream_end = beats_used;
    stream_segment = 0;
    stream_hold = 0;
    stream_pause_mode = pause_mode;
    stream_gap_percent = gap_percent;
    segments_started = 0;
    segments_ended = 0;
    stream_run = 1;
  endtask

  task automatic stop_stream();
    stream_run = 0;
    stream_flush = 1;
    @(posedge core_clk);
    @(posedge core_clk);
    stream_flush = 0;
  endtask

  // one beat outside the vector stream, for framing errors
  task automatic inject(input logic [1:0] tid, input bit last);
    inject_beat = {3'b0, last, 2'b0, tid, random32()};
    inject_pending = 1;
    for (int waited = 0; inject_pending; waited++) begin
      @(posedge core_clk);
      if (waited > 20000) begin
        fail($sformatf("injected beat (tid %0d) never accepted", tid));
        inject_pending = 0;
      end
    end
  endtask

  // ====================================================================
  // Symbol stream sink and scoreboard
  // ====================================================================

  int     ready_mode;
  bit     ready_force_low;
  int     ready_left;
  bit     ready_state;
  bit     score_on;
  int     out_index;
  bit     out_pending;
  logic [48:0] out_pending_beat;
  int     block_mismatches;
  int     block_worst_iq;
  int     block_worst_reliability;
  int     mismatch_prints;
  longint output_stall_longest;
  longint output_stall_run;
  realtime last_symbol_time;

  function automatic int magnitude(input int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic bit next_ready();
    if (ready_force_low) begin
      return 0;
    end
    case (ready_mode)
      READY_ALWAYS: return 1;
      READY_RANDOM: return chance(85);
      default: begin
        if (ready_left <= 0) begin
          ready_state = !ready_state;
          ready_left = ready_state ? random_range(100, 2500) : random_range(1000, 4000);
        end
        ready_left--;
        return ready_state && chance(80);
      end
    endcase
  endfunction

  task automatic compare_symbol();
    logic [55:0] expected;
    int  block;
    int  index;
    int  delta_i;
    int  delta_q;
    int  delta_r;

    block = out_index / BLOCK_SYMBOLS;
    index = out_index % BLOCK_SYMBOLS;
    if (out_index >= symbols_expected) begin
      fail($sformatf("case %s: symbol %0d beyond the %0d expected (tdata %012h tlast %0d)",
                     case_name, out_index, symbols_expected, m_axis_tdata, m_axis_tlast));
      out_index++;
      return;
    end
    expected = symbol_mem[out_index];
    check_count++;
    if ({m_axis_tlast, m_axis_tdata} != expected[48:0]) begin
      delta_i = int'($signed(m_axis_tdata[15:0])) - int'($signed(expected[15:0]));
      delta_q = int'($signed(m_axis_tdata[31:16])) - int'($signed(expected[31:16]));
      delta_r = int'($signed(m_axis_tdata[47:32])) - int'($signed(expected[47:32]));
      block_mismatches++;
      if (magnitude(delta_i) > block_worst_iq) block_worst_iq = magnitude(delta_i);
      if (magnitude(delta_q) > block_worst_iq) block_worst_iq = magnitude(delta_q);
      if (magnitude(delta_r) > block_worst_reliability) block_worst_reliability = magnitude(delta_r);
      if (mismatch_prints < 12) begin
        mismatch_prints++;
        $display("[%0.1f ns] MISMATCH case %s block %0d carrier %0d: expected I %0d Q %0d reliability %0d last %0d, got I %0d Q %0d reliability %0d last %0d",
                 $realtime, case_name, block, data_carrier(index),
                 $signed(expected[15:0]), $signed(expected[31:16]), $signed(expected[47:32]), expected[48],
                 $signed(m_axis_tdata[15:0]), $signed(m_axis_tdata[31:16]), $signed(m_axis_tdata[47:32]), m_axis_tlast);
      end
      count_failure($sformatf("case %s block %0d carrier %0d: symbol %012h last %0d, expected %012h last %0d",
                     case_name, block, data_carrier(index), m_axis_tdata, m_axis_tlast, expected[47:0], expected[48]));
    end
    out_index++;
    if (index == BLOCK_SYMBOLS - 1) begin
      if (block_mismatches > 0) begin
        $display("case %s block %0d: %0d of %0d symbols differ, worst I/Q error %0d, worst reliability error %0d",
                 case_name, block, block_mismatches, BLOCK_SYMBOLS, block_worst_iq, block_worst_reliability);
      end
      block_mismatches = 0;
      block_worst_iq = 0;
      block_worst_reliability = 0;
    end
  endtask

  task automatic note_symbol_cycle();
    int block;
    block = out_index / BLOCK_SYMBOLS;
    if (block < MAX_BLOCKS) begin
      case (out_index % BLOCK_SYMBOLS)
        0:                 first_symbol_cycle[block] = core_cycle;
        BLOCK_SYMBOLS - 3: third_last_cycle[block] = core_cycle;
        BLOCK_SYMBOLS - 1: last_symbol_cycle[block] = core_cycle;
        default: ;
      endcase
    end
  endtask

  task automatic restart_scoreboard();
    out_index = 0;
    out_pending = 0;
    block_mismatches = 0;
    block_worst_iq = 0;
    block_worst_reliability = 0;
  endtask

  always @(posedge core_clk) begin : symbol_sink
    if (core_rst_n === 1'b0 && $realtime > core_reset_time) begin
      if (s_axis_tready) begin
        fail("s_axis_tready high during core reset");
      end
      if (m_axis_tvalid) begin
        fail("m_axis_tvalid high during core reset");
      end
      out_pending = 0;
    end else if (score_on) begin
      if (out_pending && (!m_axis_tvalid || {m_axis_tlast, m_axis_tdata} != out_pending_beat)) begin
        fail($sformatf("m_axis changed while stalled: was %013h, now valid %0d %013h",
                       out_pending_beat, m_axis_tvalid, {m_axis_tlast, m_axis_tdata}));
      end
      if (m_axis_tvalid && m_axis_tready) begin
        progress_cycle = core_cycle;
        last_symbol_time = $realtime;
        note_symbol_cycle();
        compare_symbol();
      end
      if (m_axis_tvalid && !m_axis_tready) begin
        output_stall_run++;
        if (output_stall_run > output_stall_longest) begin
          output_stall_longest = output_stall_run;
        end
      end else begin
        output_stall_run = 0;
      end
      out_pending = m_axis_tvalid && !m_axis_tready;
      out_pending_beat = {m_axis_tlast, m_axis_tdata};
    end
    m_axis_tready <= next_ready();
  end

  // ====================================================================
  // STATUS.BUSY reference
  // ====================================================================

  // BUSY is seen only through STATUS reads, and a read samples it in some
  // core cycle between its address phase and its completion. A read is
  // judged only when the reference holds one value over that whole span.
  localparam int BUSY_LATE_CYCLES   = 2;
  localparam int LAST_SYMBOL_CYCLES = 32;

  localparam int BUSY_CLEAR  = 0;
  localparam int BUSY_SET    = 1;
  localparam int BUSY_EITHER = 2;

  bit     busy_check_on;
  bit     busy_poll_on;
  longint busy_reset_cycle;
  int     busy_judged_set;
  int     busy_judged_clear;
  int     busy_not_judged;

  // A block counts from hydrophone 3's TLAST, after its hand-over margin,
  // until its last symbol has passed to the output buffer. That happens
  // after the handshake of its third-last symbol, which leaves room for the
  // last two, and shows in BUSY at most LAST_SYMBOL_CYCLES later, or
  // BUSY_LATE_CYCLES after the handshake of the last symbol.
  function automatic int busy_reference(input longint cycle);
    int handed_any;
    int handed_sure;
    int done_maybe;
    int done_sure;

    handed_any = 0;
    handed_sure = 0;
    done_maybe = 0;
    done_sure = 0;
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      if (handed_cycle[b] != NEVER) begin
        handed_any += (handed_cycle[b] <= cycle) ? 1 : 0;
        handed_sure += (handed_cycle[b] + handed_margin[b] <= cycle) ? 1 : 0;
      end
      if (third_last_cycle[b] != NEVER) begin
        done_maybe += (third_last_cycle[b] <= cycle) ? 1 : 0;
        if (third_last_cycle[b] + LAST_SYMBOL_CYCLES <= cycle
            || (last_symbol_cycle[b] != NEVER && last_symbol_cycle[b] + BUSY_LATE_CYCLES <= cycle)) begin
          done_sure++;
        end
      end
    end

    if (handed_sure > done_maybe) begin
      return BUSY_SET;
    end
    if (handed_any == done_sure) begin
      return BUSY_CLEAR;
    end
    return BUSY_EITHER;
  endfunction

  task automatic judge_busy(input longint first, input longint last, input bit seen);
    int verdict;

    // issued before the last core reset
    if (first <= busy_reset_cycle) begin
      busy_not_judged++;
      return;
    end

    verdict = busy_reference(first);
    for (longint cycle = first + 1; cycle < last && verdict != BUSY_EITHER; cycle++) begin
      if (busy_reference(cycle) != verdict) begin
        verdict = BUSY_EITHER;
      end
    end
    if (verdict == BUSY_EITHER) begin
      busy_not_judged++;
      return;
    end

    check_count++;
    if (verdict == BUSY_SET) begin
      busy_judged_set++;
    end else begin
      busy_judged_clear++;
    end
    if (seen != (verdict == BUSY_SET)) begin
      fail($sformatf("STATUS.BUSY reads %0d over core cycles %0d to %0d, expected %0d", seen, first, last, verdict));
    end
  endtask

  // STATUS read beside the other transfers, with up to three idle hclk
  // cycles between reads so that IDLE transfers still reach the slave
  task automatic busy_poller();
    int id;
    while (busy_poll_on) begin
      ahb_push(1, 0, ADDR_STATUS, 0, 32'h0, 3'd2, 0, id);
      ahb_wait(id);
      hclk_cycles(random_range(0, 3));
    end
  endtask

  task automatic start_busy_check(input bit poll);
    busy_check_on = 1;
    busy_poll_on = poll;
    if (poll) begin
      fork
        busy_poller();
      join_none
    end
  endtask

  // ====================================================================
  // AHB-Lite master, with a second slave on the same bus
  // ====================================================================

  logic [11:0] xfer_addr        [AHB_SLOTS];
  bit          xfer_write       [AHB_SLOTS];
  logic [31:0] xfer_wdata       [AHB_SLOTS];
  logic [2:0]  xfer_size        [AHB_SLOTS];
  bit          xfer_ours        [AHB_SLOTS];
  bit          xfer_idle        [AHB_SLOTS];
  int          xfer_other_waits [AHB_SLOTS];
  bit          xfer_issued      [AHB_SLOTS];
  bit          xfer_done        [AHB_SLOTS];
  int          xfer_resp        [AHB_SLOTS];
  logic [31:0] xfer_rdata       [AHB_SLOTS];
  int          xfer_waits       [AHB_SLOTS];
  realtime     xfer_issue_time  [AHB_SLOTS];
  longint      xfer_issue_cycle [AHB_SLOTS];
  realtime     xfer_done_time   [AHB_SLOTS];
  bit          xfer_irq_sampled [AHB_SLOTS];
  bit          xfer_irq_after   [AHB_SLOTS];

  int     xfer_pushed;
  int     xfer_issued_count;
  int     xfer_abort_below;
  bit     address_active;
  int     address_id;
  bit     idle_selected;
  bit     data_active;
  int     data_id;
  bit     data_idle_ours;
  int     other_wait_left;
  bit     data_phase_ours;
  bit     other_ready;
  bit     error_first_seen;
  longint hclk_cycle;
  bit     hresetn_release_request;
  int     accesses_since_reset;
  realtime core_reset_time;
  realtime ahb_reset_time;
  bit     irq_sample_due;
  int     irq_sample_id;

  // The bus HREADY comes from whichever slave owns the data phase.
  assign ahb_hready = data_phase_ours ? ahb_hreadyout : other_ready;

  function automatic int slot(input int id);
    return id % AHB_SLOTS;
  endfunction

  task automatic ahb_drive_idle();
    ahb_htrans <= 2'b00;
    idle_selected = random_word(1);
    ahb_hsel <= idle_selected;
    ahb_haddr <= random_word(12);
    ahb_hwrite <= random_word(1);
    ahb_hsize <= 3'd2;
  endtask

  task automatic ahb_issue_next();
    int index;
    if (xfer_issued_count < xfer_pushed) begin
      index = slot(xfer_issued_count);
      address_active = 1;
      address_id = xfer_issued_count;
      xfer_issued_count++;
      idle_selected = 0;
      xfer_issued[index] = 1;
      xfer_issue_time[index] = $realtime;
      xfer_issue_cycle[index] = core_cycle;
      ahb_hsel <= xfer_ours[index];
      ahb_haddr <= xfer_addr[index];
      ahb_htrans <= xfer_idle[index] ? 2'b00 : 2'b10;
      ahb_hwrite <= xfer_write[index];
      ahb_hsize <= xfer_size[index];
    end else begin
      address_active = 0;
      ahb_drive_idle();
    end
  endtask

  task automatic ahb_complete(input int id, input int response);
    int index;
    index = slot(id);
    xfer_done[index] = 1;
    xfer_resp[index] = response;
    xfer_rdata[index] = ahb_hrdata;
    xfer_done_time[index] = $realtime;
    irq_sample_due = 1;
    irq_sample_id = id;
    if (response == RESP_OKAY && xfer_ours[index] && !xfer_idle[index] && xfer_size[index] == 3'd2
        && xfer_addr[index] <= ADDR_BLOCKS && xfer_addr[index][1:0] == 2'b00) begin
      accesses_since_reset++;
      if (busy_check_on && !xfer_write[index] && xfer_addr[index] == ADDR_STATUS) begin
        judge_busy(xfer_issue_cycle[index], core_cycle, ahb_hrdata[8]);
      end
    end
  endtask

  task automatic ahb_abort_pending();
    for (int id = xfer_issued_count - 2; id < xfer_pushed; id++) begin
      if (id >= 0 && id < xfer_abort_below && !xfer_done[slot(id)]) begin
        xfer_done[slot(id)] = 1;
        xfer_resp[slot(id)] = RESP_ABORTED;
        xfer_done_time[slot(id)] = $realtime;
      end
    end
    if (xfer_issued_count < xfer_abort_below) begin
      xfer_issued_count = xfer_abort_below;
    end
  endtask

  always @(posedge hclk) begin : ahb_master
    bit bus_ready;
    int index;

    hclk_cycle++;

    // irq in the hclk cycle after the previous completion
    if (irq_sample_due) begin
      xfer_irq_after[slot(irq_sample_id)] = irq;
      xfer_irq_sampled[slot(irq_sample_id)] = 1;
      irq_sample_due = 0;
    end

    if (hresetn !== 1'b1) begin
      // an assertion in this very time step has not reached the flops yet
      if (hclk_cycle > 2 && $realtime > ahb_reset_time) begin
        expect_true(irq === 1'b0, "irq high while hresetn is asserted");
      end
      ahb_abort_pending();
      address_active = 0;
      data_active = 0;
      data_idle_ours = 0;
      error_first_seen = 0;
      data_phase_ours <= 1'b0;
      other_ready <= 1'b1;
      ahb_drive_idle();
      ahb_hsel <= 1'b0;
      idle_selected = 0;
      // Release on this edge and drive the first address phase with it,
      // so the slave's first sampling edge out of reset sees a transfer.
      if (hresetn_release_request) begin
        hresetn_release_request = 0;
        hresetn <= 1'b1;
        accesses_since_reset = 0;
        ahb_issue_next();
      end
    end else begin
      bus_ready = ahb_hready;
      index = slot(data_id);

      // data phase of an IDLE transfer to this slave
      if (data_idle_ours) begin
        expect_true(ahb_hreadyout && !ahb_hresp,
                    $sformatf("IDLE transfer answered hreadyout %0d hresp %0d, expected a zero-wait OKAY",
                              ahb_hreadyout, ahb_hresp));
      end

      // data phase of a real transfer
      if (data_active) begin
        if (xfer_ours[index] && !xfer_idle[index]) begin
          if (ahb_hresp && !ahb_hreadyout) begin
            if (error_first_seen) begin
              fail($sformatf("ERROR response to %03h longer than two cycles", xfer_addr[index]));
            end
            error_first_seen = 1;
          end else if (ahb_hresp && ahb_hreadyout) begin
            expect_true(error_first_seen, $sformatf("ERROR response to %03h without its first cycle", xfer_addr[index]));
          end else if (error_first_seen) begin
            fail($sformatf("ERROR response to %03h not completed in its second cycle", xfer_addr[index]));
          end
        end
        if (bus_ready) begin
          ahb_complete(data_id, (xfer_ours[index] && !xfer_idle[index] && ahb_hresp) ? RESP_ERROR : RESP_OKAY);
          error_first_seen = 0;
        end else begin
          xfer_waits[index]++;
        end
      end

      if (bus_ready) begin
        data_active = address_active && !xfer_idle[slot(address_id)];
        data_idle_ours = address_active ? (xfer_idle[slot(address_id)] && xfer_ours[slot(address_id)]) : idle_selected;
        data_id = address_id;
        index = slot(address_id);
        if (address_active && xfer_idle[index]) begin
          ahb_complete(address_id, RESP_OKAY);
        end
        if (data_active) begin
          ahb_hwdata <= xfer_write[index] ? xfer_wdata[index] : random32();
          data_phase_ours <= xfer_ours[index];
          other_wait_left = xfer_ours[index] ? 0 : xfer_other_waits[index];
          other_ready <= (other_wait_left == 0);
        end else begin
          ahb_hwdata <= random32();
          data_phase_ours <= data_idle_ours;
          other_ready <= 1'b1;
        end
        ahb_issue_next();
      end else if (data_active && !xfer_ours[index]) begin
        other_wait_left--;
        other_ready <= (other_wait_left <= 0);
      end
    end
  end

  task automatic ahb_push(input bit ours, input bit idle, input logic [11:0] addr, input bit write,
                          input logic [31:0] wdata, input logic [2:0] size, input int other_waits,
                          output int id);
    int index;
    id = xfer_pushed;
    index = slot(id);
    xfer_addr[index] = addr;
    xfer_write[index] = write;
    xfer_wdata[index] = wdata;
    xfer_size[index] = size;
    xfer_ours[index] = ours;
    xfer_idle[index] = idle;
    xfer_other_waits[index] = other_waits;
    xfer_issued[index] = 0;
    xfer_done[index] = 0;
    xfer_resp[index] = RESP_ABORTED;
    xfer_waits[index] = 0;
    xfer_irq_sampled[index] = 0;
    xfer_pushed++;
  endtask

  task automatic ahb_wait(input int id);
    for (int waited = 0; !xfer_done[slot(id)]; waited++) begin
      @(posedge hclk);
      if (waited > 2000) begin
        fail($sformatf("AHB transfer to %03h never completed", xfer_addr[slot(id)]));
        return;
      end
    end
  endtask

  task automatic wait_issued(input int id);
    while (!xfer_issued[slot(id)]) @(posedge hclk);
  endtask

  task automatic wait_irq_sample(input int id);
    while (!xfer_irq_sampled[slot(id)] && xfer_resp[slot(id)] != RESP_ABORTED) @(posedge hclk);
    #0.001;
  endtask

  task automatic delay_until(input realtime target);
    if (target > $realtime) begin
      #(target - $realtime);
    end
  endtask

  task automatic ahb_access(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                            input logic [2:0] size, output int response, output logic [31:0] rdata);
    int id;
    ahb_push(1, 0, addr, write, wdata, size, 0, id);
    ahb_wait(id);
    response = xfer_resp[slot(id)];
    rdata = xfer_rdata[slot(id)];
  endtask

  task automatic raw_reg_read(input logic [11:0] addr, output logic [31:0] data, output int response);
    ahb_access(addr, 0, 32'h0, 3'd2, response, data);
  endtask

  task automatic raw_reg_write(input logic [11:0] addr, input logic [31:0] data, output int response);
    logic [31:0] unused;
    ahb_access(addr, 1, data, 3'd2, response, unused);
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

  task automatic raw_expect_read(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                             input string where);
    logic [31:0] data;
    int response;
    raw_reg_read(addr, data, response);
    expect_true(response == RESP_OKAY, $sformatf("%s: read of %s answered %0d", where, register_name(addr), response));
    if (response == RESP_OKAY) begin
      expect_true((data & mask) == (expected & mask),
                  $sformatf("%s: %s reads %08h, expected %08h (mask %08h)", where, register_name(addr), data, expected, mask));
    end
  endtask

  task automatic raw_expect_write(input logic [11:0] addr, input logic [31:0] data, input string where);
    int response;
    raw_reg_write(addr, data, response);
    expect_true(response == RESP_OKAY, $sformatf("%s: write of %s answered %0d", where, register_name(addr), response));
  endtask

  // ====================================================================
  // Register model
  // ====================================================================

  bit          model_enable;
  logic [1:0]  model_irq_en;
  logic [15:0] model_reg;
  logic [1:0]  model_sticky;
  bit          model_sticky_known;
  int          model_blocks;
  bit          model_offset_known;
  bit          model_offset_valid;
  logic [1:0]  model_offset;

  task automatic model_core_reset();
    model_enable = 0;
    model_irq_en = 2'b00;
    model_reg = REG_RESET;
    model_sticky = 2'b00;
    model_sticky_known = 1;
    model_blocks = 0;
    model_offset_known = 1;
    model_offset_valid = 0;
    model_offset = 2'd0;
  endtask

  function automatic logic [31:0] model_status();
    return {20'b0, model_offset_valid, model_offset, 1'b0, 6'b0, model_sticky};
  endfunction

  function automatic logic [31:0] model_status_mask();
    logic [31:0] mask;
    mask = 32'hFFFF_F0FC;
    if (model_sticky_known) begin
      mask |= 32'h3;
    end
    if (model_offset_known) begin
      mask |= STATUS_OFFSET_VALID;
      if (model_offset_valid) begin
        mask |= STATUS_OFFSET;
      end
    end
    return mask;
  endfunction

  // Every register against the model. BUSY must read 0, so call this idle.
  task automatic raw_check_registers(input string where);
    raw_expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, where);
    raw_expect_read(ADDR_CTRL, {31'b0, model_enable}, 32'hFFFF_FFFF, where);
    raw_expect_read(ADDR_STATUS, model_status(), model_status_mask() | STATUS_BUSY, where);
    raw_expect_read(ADDR_IRQ_EN, {30'b0, model_irq_en}, 32'hFFFF_FFFF, where);
    raw_expect_read(ADDR_REG, {16'b0, model_reg}, 32'hFFFF_FFFF, where);
    raw_expect_read(ADDR_BLOCKS, model_blocks & 32'hFFFF, 32'hFFFF_FFFF, where);
  endtask

  task automatic set_enable(input bit value, input string where);
    expect_write(ADDR_CTRL, {31'b0, value}, where);
    model_enable = value;
  endtask

  task automatic set_irq_enable(input logic [1:0] value, input string where);
    expect_write(ADDR_IRQ_EN, {30'b0, value}, where);
    model_irq_en = value;
  endtask

  // irq as seen in the hclk cycle after an edge
  task automatic raw_expect_irq_after(input int cycles, input bit value, input string where);
    bit seen;
    seen = !value;
    for (int i = 0; i < cycles && seen != value; i++) begin
      @(posedge hclk);
      seen = irq;
    end
    expect_true(seen == value, $sformatf("%s: irq %0d, expected %0d", where, seen, value));
  endtask

  // W1C write of STATUS, then irq must already be low in the next cycle
  task automatic raw_clear_status(input logic [1:0] bits, input string where);
    int id;
    bit irq_next;
    ahb_push(1, 0, ADDR_STATUS, 1, {30'b0, bits}, 3'd2, 0, id);
    ahb_wait(id);
    wait_irq_sample(id);
    irq_next = xfer_irq_after[slot(id)];
    expect_true(xfer_resp[slot(id)] == RESP_OKAY, $sformatf("%s: STATUS clear answered %0d", where, xfer_resp[slot(id)]));
    model_sticky &= ~bits;
    if ((model_sticky & model_irq_en) == 2'b00) begin
      expect_true(!irq_next, $sformatf("%s: irq still high in the hclk cycle after the STATUS clear completed", where));
    end
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  task automatic assert_core_reset();
    core_reset_time = $realtime;
    core_rst_n = 1'b0;
    accesses_since_reset = 0;
    clear_block_cycles();
    busy_reset_cycle = core_cycle;
  endtask

  task automatic assert_ahb_reset();
    ahb_reset_time = $realtime;
    xfer_abort_below = xfer_pushed;
    hresetn = 1'b0;
  endtask

  // Release happens on an hclk edge with a transfer already queued, if any.
  task automatic release_ahb_reset();
    hresetn_release_request = 1;
    for (int waited = 0; hresetn !== 1'b1; waited++) begin
      @(posedge hclk);
      #0.001;
      if (waited > 10) begin
        fail("hresetn release not applied");
        return;
      end
    end
  endtask

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    clear_block_cycles();
    busy_reset_cycle = core_cycle;
    xfer_abort_below = 0;
    #(5.0 * HCLK_PERIOD_NS + random_range(0, 1000) / 100.0);
    core_rst_n = 1'b1;
    release_ahb_reset();
    model_core_reset();
    accesses_since_reset = 0;
    hclk_cycles(4);
  endtask

  // Reads after a core reset may meet the core still in reset and answer
  // ERROR for a few cycles, then the value must be right.
  task automatic raw_read_after_core_reset(input logic [11:0] addr, input logic [31:0] expected,
                                       input logic [31:0] mask, input string where);
    logic [31:0] data;
    int response;
    for (int attempt = 0; attempt < 6; attempt++) begin
      raw_reg_read(addr, data, response);
      if (response != RESP_ERROR) begin
        break;
      end
    end
    expect_true(response == RESP_OKAY, $sformatf("%s: %s still answers %0d after the core reset", where, register_name(addr), response));
    if (response == RESP_OKAY) begin
      expect_true((data & mask) == (expected & mask),
                  $sformatf("%s: %s reads %08h after the core reset, expected %08h", where, register_name(addr), data, expected));
    end
  endtask

  // ====================================================================
  // Register operations
  // ====================================================================

  // Register work runs in one server process, so that each operation is
  // compiled once and callers only post a request.
  localparam int OP_READ         = 0;
  localparam int OP_WRITE        = 1;
  localparam int OP_EXPECT_READ  = 2;
  localparam int OP_EXPECT_WRITE = 3;
  localparam int OP_CHECK_ALL    = 4;
  localparam int OP_EXPECT_IRQ   = 5;
  localparam int OP_CLEAR_STATUS = 6;
  localparam int OP_RECOVER      = 7;
  localparam int OP_WAIT_IDLE    = 8;
  localparam int OP_END_OF_CASE  = 9;

  bit          op_busy;
  bit          op_request;
  bit          op_done;
  int          op_kind;
  logic [11:0] op_addr;
  logic [31:0] op_data;
  logic [31:0] op_mask;
  string       op_where;
  int          op_response;
  logic [31:0] op_result;

  task automatic register_op(input int kind, input logic [11:0] addr, input logic [31:0] data,
                             input logic [31:0] mask, input string where);
    while (op_busy) begin
      @(posedge hclk);
    end
    op_busy = 1;
    op_kind = kind;
    op_addr = addr;
    op_data = data;
    op_mask = mask;
    op_where = where;
    op_done = 0;
    op_request = 1;
    while (!op_done) begin
      @(posedge hclk);
    end
    op_busy = 0;
  endtask

  always @(posedge hclk) begin : register_server
    if (op_request) begin
      op_request = 0;
      case (op_kind)
        OP_READ:         raw_reg_read(op_addr, op_result, op_response);
        OP_WRITE:        raw_reg_write(op_addr, op_data, op_response);
        OP_EXPECT_READ:  raw_expect_read(op_addr, op_data, op_mask, op_where);
        OP_EXPECT_WRITE: raw_expect_write(op_addr, op_data, op_where);
        OP_CHECK_ALL:    raw_check_registers(op_where);
        OP_EXPECT_IRQ:   raw_expect_irq_after(op_data, op_mask[0], op_where);
        OP_CLEAR_STATUS: raw_clear_status(op_data[1:0], op_where);
        OP_RECOVER:      raw_recover_after_core_reset(op_where);
        OP_WAIT_IDLE:    raw_wait_idle(op_where);
        default:         raw_check_end_of_case(op_data[0]);
      endcase
      op_done = 1;
    end
  end

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, output int response);
    register_op(OP_READ, addr, 0, 0, "");
    data = op_result;
    response = op_response;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, output int response);
    register_op(OP_WRITE, addr, data, 0, "");
    response = op_response;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                             input string where);
    register_op(OP_EXPECT_READ, addr, expected, mask, where);
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input string where);
    register_op(OP_EXPECT_WRITE, addr, data, 0, where);
  endtask

  task automatic check_registers(input string where);
    register_op(OP_CHECK_ALL, 0, 0, 0, where);
  endtask

  task automatic expect_irq_after(input int cycles, input bit value, input string where);
    register_op(OP_EXPECT_IRQ, 0, cycles, {31'b0, value}, where);
  endtask

  task automatic clear_status(input logic [1:0] bits, input string where);
    register_op(OP_CLEAR_STATUS, 0, {30'b0, bits}, 0, where);
  endtask

  task automatic recover_after_core_reset(input string where);
    register_op(OP_RECOVER, 0, 0, 0, where);
  endtask

  task automatic wait_idle(input string where);
    register_op(OP_WAIT_IDLE, 0, 0, 0, where);
  endtask

  task automatic check_end_of_case(input bit cleared_framing);
    register_op(OP_END_OF_CASE, 0, {31'b0, cleared_framing}, 0, "");
  endtask

  // ====================================================================
  // Watchdog
  // ====================================================================

  longint watchdog_cycles;

  always @(posedge core_clk) begin : watchdog
    if (watchdog_cycles > 0 && core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still busy after %0d core cycles (%0d of %0d symbols, beat %0d of %0d)",
                     core_cycle, out_index, symbols_expected, stream_next, stream_end));
      finish_run();
    end
  end

  // ====================================================================
  // Stream checks
  // ====================================================================

  bit checker_stop;
  int segments_checked;

  function automatic logic [31:0] offset_status(input int rank);
    if (rank == 0) begin
      return 32'h0;
    end
    return STATUS_OFFSET_VALID | (offsets_mem[rank - 1][1:0] << 9);
  endfunction

  // Checks OFFSET at the start of every segment but the first, or, in
  // pause mode, OFFSET and FRAMING_ERROR at the end of every segment.
  task automatic segment_checker();
    int started_done = 1;
    int ended_done = 0;
    logic [31:0] data;
    int response;
    int s;

    segments_checked = 0;

    while (!checker_stop) begin
      @(posedge hclk);
      if (!stream_pause_mode && segments_started > started_done) begin
        s = started_done;
        started_done++;
        reg_read(ADDR_STATUS, data, response);
        expect_true(response == RESP_OKAY, "STATUS read during the stream answered ERROR");
        expect_true((data & (STATUS_OFFSET_VALID | STATUS_OFFSET)) == offset_status(segment_rank[s]),
                    $sformatf("case %s segment %0d: STATUS %08h, expected offset field %08h", case_name, s, data,
                              offset_status(segment_rank[s])));
      end
      if (stream_pause_mode && segments_ended > ended_done) begin
        s = ended_done;
        ended_done++;
        core_cycles(8);
        reg_read(ADDR_STATUS, data, response);
        expect_true(response == RESP_OKAY, "STATUS read during the stream answered ERROR");
        expect_true((data & (STATUS_OFFSET_VALID | STATUS_OFFSET)) == offset_status(segment_rank[s]),
                    $sformatf("case %s segment %0d: STATUS %08h, expected offset field %08h", case_name, s, data,
                              offset_status(segment_rank[s])));
        expect_true(data[1] == segment_error[s],
                    $sformatf("case %s segment %0d: FRAMING_ERROR %0d, expected %0d", case_name, s, data[1], segment_error[s]));
        if (data[1]) begin
          model_sticky[1] = 1;
          clear_status(2'b10, $sformatf("case %s segment %0d", case_name, s));
        end
        segments_checked = ended_done;
        stream_hold = 0;
      end
    end
  endtask

  task automatic wait_symbols(input int count, input string where);
    longint limit;
    while (out_index < count) begin
      @(posedge core_clk);
      // Cycles in which the sink holds tready low are not counted.
      limit = ready_mode == READY_ALWAYS ? 60000 : 150000;
      if (core_cycle - progress_cycle > limit) begin
        fail($sformatf("%s: no progress for %0d cycles (%0d of %0d symbols, beat %0d of %0d)",
                       where, limit, out_index, count, stream_next, stream_end));
        return;
      end
    end
  endtask

  task automatic raw_wait_idle(input string where);
    logic [31:0] data;
    int response;
    for (int attempt = 0; attempt < 20; attempt++) begin
      core_cycles(100);
      raw_reg_read(ADDR_STATUS, data, response);
      if (response == RESP_OKAY && !data[8]) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS.BUSY still set after the last symbol", where));
  endtask

  task automatic raw_check_end_of_case(input bit cleared_framing);
    logic [31:0] expected;
    expect_true(out_index == symbols_expected,
                $sformatf("case %s: %0d symbols received, %0d expected", case_name, out_index, symbols_expected));
    expect_true(stream_next == stream_end,
                $sformatf("case %s: %0d of %0d beats accepted", case_name, stream_next, stream_end));
    model_blocks = blocks_expected;
    model_sticky = {any_framing_error && !cleared_framing, blocks_expected > 0};
    model_sticky_known = 1;
    model_offset_known = 1;
    model_offset_valid = blocks_expected > 0;
    model_offset = blocks_expected > 0 ? offsets_mem[blocks_expected - 1][1:0] : 2'd0;
    if (block_limit == 0) begin
      expected = {counts_mem[3][1] && !cleared_framing, counts_mem[3][0]};
      expect_true(model_sticky == expected[1:0], "final sticky bits differ from counts.mem");
      if (blocks_expected > 0) begin
        expect_true(model_offset == counts_mem[4][1:0], "final offset differs from counts.mem");
      end
    end
    raw_wait_idle({"case ", case_name});
    raw_check_registers({"end of case ", case_name});
  endtask

  function automatic longint block_period_max();
    longint period;
    longint worst;
    int     first_steady;
    worst = 0;
    first_steady = segment_count >= 3 ? 2 : 1;
    for (int s = first_steady; s < segment_count; s++) begin
      period = segment_start_cycle[s] - segment_start_cycle[s - 1];
      $display("block %0d to %0d: %0d cycles", s - 1, s, period);
      if (period > worst) begin
        worst = period;
      end
    end
    return worst;
  endfunction

  // ====================================================================
  // REG changes
  // ====================================================================

  longint reg_write_first [MAX_BLOCKS];
  longint reg_write_last  [MAX_BLOCKS];

  // A change for block b is written while block b-1 is in its
  // factorization. Its start is aimed at from the first symbol of block
  // b-2, one block period earlier, and then measured from the first symbol
  // of block b-1.
  task automatic reg_changer();
    longint target;
    int     id;
    for (int b = 1; b < blocks_expected; b++) begin
      reg_write_first[b] = NEVER;
      reg_write_last[b] = NEVER;
      if (reg_mem[b] == reg_mem[b - 1]) begin
        continue;
      end
      if (b < 2) begin
        fail($sformatf("case %s: a REG change for block %0d has no block two before it to time it", case_name, b));
        continue;
      end
      while (first_symbol_cycle[b - 2] == NEVER) @(posedge core_clk);
      target = first_symbol_cycle[b - 2] - FIRST_SYMBOL_CYCLES + BLOCK_PERIOD_CYCLES + FACTOR_CYCLES / 2;
      while (core_cycle < target) @(posedge core_clk);
      reg_write_first[b] = core_cycle;
      ahb_push(1, 0, ADDR_REG, 1, reg_mem[b], 3'd2, 0, id);
      ahb_wait(id);
      reg_write_last[b] = core_cycle;
      expect_true(xfer_resp[slot(id)] == RESP_OKAY,
                  $sformatf("case %s: REG write for block %0d answered %0d", case_name, b, xfer_resp[slot(id)]));
      model_reg = reg_mem[b][15:0];
    end
  endtask

  task automatic check_reg_changes();
    longint start;
    for (int b = 2; b < blocks_expected; b++) begin
      if (reg_mem[b] == reg_mem[b - 1]) begin
        continue;
      end
      start = first_symbol_cycle[b - 1] - FIRST_SYMBOL_CYCLES;
      expect_true(reg_write_first[b] > start && reg_write_last[b] < start + FACTOR_CYCLES,
                  $sformatf("case %s: REG write for block %0d in cycles %0d to %0d, outside the factorization of block %0d (%0d to %0d)",
                            case_name, b, reg_write_first[b], reg_write_last[b], b - 1, start, start + FACTOR_CYCLES));
      $display("case %s: REG %04h written in cycles %0d to %0d of the factorization of block %0d",
               case_name, reg_mem[b][15:0], reg_write_first[b] - start, reg_write_last[b] - start, b - 1);
    end
  endtask

  // One case from a clean core, outputs compared throughout.
  task automatic run_case(input int gap_percent, input bit pause_mode);
    if (reg_listed) begin
      expect_write(ADDR_REG, reg_mem[0], {"case ", case_name});
      model_reg = reg_mem[0][15:0];
    end
    restart_scoreboard();
    score_on = 1;
    checker_stop = 0;
    start_stream(gap_percent, pause_mode);
    fork
      segment_checker();
    join_none
    if (reg_listed) begin
      fork
        reg_changer();
      join_none
    end
    wait_symbols(symbols_expected, {"case ", case_name});
    while (stream_next != stream_end && error_count == 0) @(posedge core_clk);
    if (pause_mode) begin
      while (segments_checked != segment_count && error_count == 0) @(posedge core_clk);
    end
    if (reg_listed) begin
      check_reg_changes();
    end
    checker_stop = 1;
    hclk_cycles(4);
    stream_run = 0;
    check_end_of_case(pause_mode);
  endtask

  // ====================================================================
  // Runs: workload, review cases, backpressure
  // ====================================================================

  task automatic test_workload();
    longint period;
    load_case(case_names);
    if (error_count > 0) return;
    watchdog_cycles = longint'(segment_count + 3) * 30000;
    power_on_reset();
    check_registers("after reset");
    set_enable(1, "workload");
    ready_mode = READY_ALWAYS;
    start_busy_check(1);
    run_case(0, 0);
    period = block_period_max();
    $display("FIGURE block_cycles %0d", period);
  endtask

  // Cases in a comma-separated list, each from a fresh core reset.
  task automatic test_cases();
    string names [$];
    int    start;

    start = 0;
    for (int i = 0; i <= case_names.len(); i++) begin
      if (i == case_names.len() || case_names[i] == ",") begin
        names.push_back(case_names.substr(start, i - 1));
        start = i + 1;
      end
    end
    power_on_reset();
    check_registers("after reset");
    start_busy_check(1);
    for (int n = 0; n < names.size(); n++) begin
      load_case(names[n]);
      if (error_count > 0) return;
      watchdog_cycles = core_cycle + longint'(segment_count + 3) * 40000;
      if (n > 0) begin
        #(random_range(0, 700) / 100.0);
        assert_core_reset();
        #(RESET_LENGTH_NS);
        core_rst_n = 1'b1;
        model_core_reset();
        hclk_cycles(6);
      end
      set_enable(1, {"case ", case_name});
      ready_mode = READY_RANDOM;
      run_case(case_whole ? 0 : 8, 1);
    end
  endtask

  // Long random stalls of the symbol sink, and one hold long enough to
  // fill every stage, after which the sample stream must stop.
  task automatic test_backpressure();
    longint hold_start;
    int     blocks_at_hold;
    load_case(case_names);
    if (error_count > 0) return;
    watchdog_cycles = longint'(segment_count + 3) * 60000 + 100000;
    power_on_reset();
    set_enable(1, "backpressure");
    start_busy_check(1);
    ready_mode = READY_LONG;
    ready_force_low = 1;
    restart_scoreboard();
    score_on = 1;
    checker_stop = 0;
    start_stream(0, 0);
    fork
      segment_checker();
    join_none

    while (m_axis_tvalid !== 1'b1 && core_cycle <= 200000) begin
      @(posedge core_clk);
    end
    hold_start = core_cycle;
    blocks_at_hold = segments_ended;
    core_cycles(60000);
    $display("symbol stream held for %0d cycles: %0d more blocks accepted, last beat %0d cycles before the end of the hold",
             core_cycle - hold_start, segments_ended - blocks_at_hold, core_cycle - beat_cycle);
    expect_true(segments_ended - blocks_at_hold <= 2,
                $sformatf("%0d blocks accepted while the symbol stream was held", segments_ended - blocks_at_hold));
    expect_true(stream_next < stream_end && core_cycle - beat_cycle > 20000,
                "sample stream not stalled by a held symbol stream");
    ready_force_low = 0;

    wait_symbols(symbols_expected, "backpressure");
    checker_stop = 1;
    $display("longest symbol stall %0d cycles, longest sample stall %0d cycles", output_stall_longest, input_stall_longest);
    hclk_cycles(4);
    check_end_of_case(0);
  endtask

  // ====================================================================
  // Run: STATUS.BUSY
  // ====================================================================

  // Holds the symbol stream while the last two symbols of a block wait in
  // the output buffer, where they must not keep BUSY set.
  task automatic hold_last_symbols(input int block, input string where);
    int clear_before;
    wait_symbols(block * BLOCK_SYMBOLS + BLOCK_SYMBOLS - 2, where);
    ready_force_low = 1;
    clear_before = busy_judged_clear;
    core_cycles(600);
    ready_force_low = 0;
    expect_true(busy_judged_clear - clear_before >= 10,
                $sformatf("%s: %0d reads judged BUSY clear while the last symbols were held", where,
                          busy_judged_clear - clear_before));
  endtask

  // Blocks into an idle unit, back to back, and during a factorization,
  // with STATUS read back to back throughout.
  task automatic test_busy();
    int clear_before;
    load_case(case_names);
    if (error_count > 0) return;
    if (blocks_expected < 4 || segment_count < 4) begin
      fail($sformatf("busy: case %s has fewer than four good blocks", case_name));
      return;
    end
    segment_count = 4;
    beats_used = segment_last[3] + 1;
    blocks_expected = 4;
    symbols_expected = 4 * BLOCK_SYMBOLS;
    watchdog_cycles = 250000;
    power_on_reset();
    check_registers("after reset");
    set_enable(1, "busy");
    ready_mode = READY_RANDOM;
    restart_scoreboard();
    score_on = 1;
    start_busy_check(1);
    start_stream(40, 1);

    // block 0 alone, then block 1 received by an idle unit
    hold_last_symbols(0, "block 0");
    wait_symbols(BLOCK_SYMBOLS, "block 0");
    core_cycles(1000);
    clear_before = busy_judged_clear;
    stream_hold = 0;
    while (segments_ended < 2) @(posedge core_clk);
    expect_true(busy_judged_clear - clear_before >= 40,
                $sformatf("block 1: %0d reads judged BUSY clear while an idle unit received it",
                          busy_judged_clear - clear_before));

    // block 2 right behind block 1, block 3 while block 1 is solved
    stream_hold = 0;
    while (segments_ended < 3) @(posedge core_clk);
    wait_symbols(BLOCK_SYMBOLS + 1, "block 1");
    stream_hold = 0;
    hold_last_symbols(3, "block 3");

    wait_symbols(symbols_expected, "busy");
    busy_poll_on = 0;
    expect_true(busy_judged_set >= 100, $sformatf("busy: only %0d reads judged BUSY set", busy_judged_set));
    hclk_cycles(4);
    stream_run = 0;
    check_end_of_case(0);
  endtask

  // ====================================================================
  // Run: AHB-Lite slave and registers
  // ====================================================================

  int transfer_waits_min;
  int transfer_waits_max;

  task automatic note_waits(input int waits);
    if (waits < transfer_waits_min) transfer_waits_min = waits;
    if (waits > transfer_waits_max) transfer_waits_max = waits;
  endtask

  // Wait states at 140 MHz, counting the first ERROR cycle as one. One
  // more is allowed where a synchronizer resolves a cycle late.
  function automatic bit waits_as_specified(input int id);
    int index;
    int low;
    index = slot(id);
    if (core_period_ns < 7.07 || core_period_ns > 7.22) begin
      return 1;
    end
    if (xfer_size[index] != 3'd2) begin
      low = 2;
      return xfer_waits[index] == low;
    end
    if (xfer_addr[index] > ADDR_BLOCKS || xfer_addr[index][1:0] != 2'b00) begin
      low = 7;
    end else if (xfer_write[index] && (xfer_addr[index] == ADDR_STATUS || xfer_addr[index] == ADDR_IRQ_EN)) begin
      low = 7;
    end else begin
      low = 6;
    end
    return xfer_waits[index] == low || xfer_waits[index] == low + 1;
  endfunction

  task automatic ahb_basic_checks();
    logic [11:0] mapped [6] = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_IRQ_EN, ADDR_REG, ADDR_BLOCKS};
    logic [11:0] unmapped [8] = '{12'h018, 12'h01C, 12'h020, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
    logic [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0000_8001};
    int id;

    // wait states on every mapped register
    transfer_waits_min = 1000;
    transfer_waits_max = 0;
    for (int r = 0; r < 6; r++) begin
      ahb_push(1, 0, mapped[r], 0, 0, 3'd2, 0, id);
      ahb_wait(id);
      expect_true(xfer_resp[slot(id)] == RESP_OKAY, $sformatf("read of %s answered ERROR", register_name(mapped[r])));
      expect_true(waits_as_specified(id), $sformatf("read of %s took %0d wait states", register_name(mapped[r]), xfer_waits[slot(id)]));
      note_waits(xfer_waits[slot(id)]);
    end

    // read and write patterns
    for (int p = 0; p < 5; p++) begin
      expect_write(ADDR_CTRL, patterns[p], "CTRL pattern");
      expect_read(ADDR_CTRL, patterns[p] & 32'h1, 32'hFFFF_FFFF, "CTRL pattern");
      expect_write(ADDR_IRQ_EN, patterns[p], "IRQ_EN pattern");
      expect_read(ADDR_IRQ_EN, patterns[p] & 32'h3, 32'hFFFF_FFFF, "IRQ_EN pattern");
      expect_write(ADDR_REG, patterns[p], "REG pattern");
      expect_read(ADDR_REG, patterns[p] & REG_MASK, 32'hFFFF_FFFF, "REG pattern");
    end
    set_enable(0, "restore");
    set_irq_enable(2'b00, "restore");
    expect_write(ADDR_REG, REG_RESET, "restore");

    // writes to read-only registers and bits
    expect_write(ADDR_ID, 32'hFFFF_FFFF, "ID write");
    expect_write(ADDR_BLOCKS, 32'hFFFF_FFFF, "BLOCKS write");
    expect_write(ADDR_STATUS, 32'hFFFF_FFFC, "STATUS live bits write");
    check_registers("after read-only writes");

    // ERROR responses
    for (int a = 0; a < 8; a++) begin
      for (int w = 0; w < 2; w++) begin
        ahb_push(1, 0, unmapped[a], w[0], 32'hFFFF_FFFF, 3'd2, 0, id);
        ahb_wait(id);
        expect_true(xfer_resp[slot(id)] == RESP_ERROR,
                    $sformatf("%s of unmapped %03h answered %0d", w ? "write" : "read", unmapped[a], xfer_resp[slot(id)]));
        expect_true(waits_as_specified(id), $sformatf("ERROR to %03h after %0d wait states", unmapped[a], xfer_waits[slot(id)]));
      end
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      for (int r = 0; r < 6; r++) begin
        ahb_push(1, 0, mapped[r], 1, 32'h0000_1234, size[2:0], 0, id);
        ahb_wait(id);
        expect_true(xfer_resp[slot(id)] == RESP_ERROR,
                    $sformatf("write of %s with hsize %0d answered %0d", register_name(mapped[r]), size, xfer_resp[slot(id)]));
        expect_true(waits_as_specified(id), $sformatf("hsize %0d ERROR after %0d wait states", size, xfer_waits[slot(id)]));
        ahb_push(1, 0, mapped[r], 0, 32'h0, size[2:0], 0, id);
        ahb_wait(id);
        expect_true(xfer_resp[slot(id)] == RESP_ERROR,
                    $sformatf("read of %s with hsize %0d answered %0d", register_name(mapped[r]), size, xfer_resp[slot(id)]));
      end
    end
    check_registers("after ERROR responses");
  endtask

  // Pipelined transfers mixed with transfers to the other slave, which
  // holds HREADY low while this slave has an address phase waiting.
  task automatic ahb_pipeline_checks();
    int          ids [$];
    logic [31:0] expected [$];
    int          kinds [$];
    int          id;
    int          kind;
    logic [11:0] addr;
    logic [31:0] value;
    logic [1:0]  shadow_irq_en;
    logic [15:0] shadow_reg;
    bit          shadow_enable;

    shadow_irq_en = model_irq_en;
    shadow_reg = model_reg;
    shadow_enable = model_enable;
    for (int burst = 0; burst < 24; burst++) begin
      ids.delete();
      expected.delete();
      kinds.delete();
      for (int n = random_range(1, 6); n > 0; n--) begin
        kind = random_range(0, 9);
        value = random32();
        case (kind)
          0, 1: begin  // write RW register
            addr = kind == 0 ? ADDR_REG : ADDR_IRQ_EN;
            ahb_push(1, 0, addr, 1, value, 3'd2, 0, id);
            if (kind == 0) shadow_reg = value[15:0] & REG_MASK[15:0];
            else shadow_irq_en = value[1:0];
            expected.push_back(0);
          end
          2, 3: begin  // read RW register
            addr = kind == 2 ? ADDR_REG : ADDR_IRQ_EN;
            ahb_push(1, 0, addr, 0, 0, 3'd2, 0, id);
            expected.push_back(kind == 2 ? {16'b0, shadow_reg} : {30'b0, shadow_irq_en});
          end
          4: begin  // read ID or CTRL
            addr = chance(50) ? ADDR_ID : ADDR_CTRL;
            ahb_push(1, 0, addr, 0, 0, 3'd2, 0, id);
            expected.push_back(addr == ADDR_ID ? ID_VALUE : {31'b0, shadow_enable});
          end
          5: begin  // unmapped or wrong size
            ahb_push(1, 0, chance(50) ? 12'h018 + 4 * random_range(0, 8) : ADDR_REG, chance(50), value,
                     chance(50) ? 3'd1 : 3'd0, 0, id);
            expected.push_back(0);
          end
          6, 7: begin  // other slave, this slave's registers as addresses
            ahb_push(0, 0, chance(50) ? ADDR_CTRL : ADDR_REG, 1, value, 3'd2, random_range(0, 6), id);
            expected.push_back(0);
          end
          8: begin  // IDLE with hsel high
            ahb_push(1, 1, random_word(12), chance(50), value, 3'd2, 0, id);
            expected.push_back(0);
          end
          default: begin  // other slave read
            ahb_push(0, 0, random_word(12), 0, 0, 3'd2, random_range(1, 8), id);
            expected.push_back(0);
          end
        endcase
        ids.push_back(id);
        kinds.push_back(kind);
      end
      for (int i = 0; i < ids.size(); i++) begin
        ahb_wait(ids[i]);
        id = slot(ids[i]);
        case (kinds[i])
          5: expect_true(xfer_resp[id] == RESP_ERROR,
                         $sformatf("pipelined bad access to %03h size %0d answered %0d", xfer_addr[id], xfer_size[id], xfer_resp[id]));
          2, 3, 4: begin
            expect_true(xfer_resp[id] == RESP_OKAY, $sformatf("pipelined read of %s answered ERROR", register_name(xfer_addr[id])));
            expect_true(xfer_rdata[id] == expected[i],
                        $sformatf("pipelined read of %s gave %08h, expected %08h", register_name(xfer_addr[id]), xfer_rdata[id], expected[i]));
          end
          default: expect_true(xfer_resp[id] == RESP_OKAY,
                               $sformatf("pipelined access to %03h answered %0d", xfer_addr[id], xfer_resp[id]));
        endcase
        if (xfer_ours[id] && !xfer_idle[id]) begin
          expect_true(waits_as_specified(ids[i]), $sformatf("pipelined access to %03h size %0d took %0d wait states",
                                                            xfer_addr[id], xfer_size[id], xfer_waits[id]));
          if (kinds[i] != 5) note_waits(xfer_waits[id]);
        end
      end
    end
    model_reg = shadow_reg;
    model_irq_en = shadow_irq_en;
    check_registers("after pipelined transfers");
    expect_write(ADDR_REG, REG_RESET, "restore");
    model_reg = REG_RESET;
    set_irq_enable(2'b00, "restore");
    $display("register access wait states: %0d to %0d hclk cycles", transfer_waits_min, transfer_waits_max);
  endtask

  task automatic irq_enable_checked(input logic [1:0] value);
    int id;
    ahb_push(1, 0, ADDR_IRQ_EN, 1, {30'b0, value}, 3'd2, 0, id);
    ahb_wait(id);
    wait_irq_sample(id);
    model_irq_en = value;
    expect_true(xfer_irq_after[slot(id)] == ((model_sticky & value) != 2'b00),
                $sformatf("irq %0d in the hclk cycle after IRQ_EN = %0d completed", xfer_irq_after[slot(id)], value));
  endtask

  task automatic ahb_irq_checks();

    set_enable(1, "irq");
    set_irq_enable(2'b10, "irq");
    expect_irq_after(4, 0, "no sticky bit");

    // wrong first hydrophone: framing error, discard through hydrophone 3's TLAST
    inject(2'd1, 0);
    inject(2'd3, 1);
    core_cycles(10);
    model_sticky[1] = 1;
    expect_read(ADDR_STATUS, model_status(), 32'h0000_0003, "framing error set");
    expect_irq_after(12, 1, "framing error enabled");

    expect_write(ADDR_STATUS, 32'h0000_0001, "clear of BLOCK_DONE only");
    expect_write(ADDR_STATUS, 32'h0000_0000, "write of zero");
    expect_read(ADDR_STATUS, model_status(), 32'h0000_0003, "framing error kept");
    expect_irq_after(4, 1, "framing error kept");

    irq_enable_checked(2'b01);
    irq_enable_checked(2'b10);

    clear_status(2'b10, "framing clear");
    expect_read(ADDR_STATUS, model_status(), 32'h0000_0003, "framing error cleared");
    expect_irq_after(8, 0, "after clear");
  endtask

  // A framing error set at a swept time around a W1C write of the same
  // bit. The result must step once from cleared to set.
  task automatic ahb_set_meets_clear();
    bit          outcome [64];
    bit          irq_next [64];
    logic [31:0] data;
    int          response;
    int          id;
    int          steps;
    int          first_set;
    bit          monotonic;

    steps = 48;
    for (int delay = 0; delay < steps; delay++) begin
      ahb_push(1, 0, ADDR_STATUS, 1, STATUS_FRAMING, 3'd2, 0, id);
      wait_issued(id);
      @(posedge core_clk);
      core_cycles(delay);
      inject(2'd1, 0);
      ahb_wait(id);
      wait_irq_sample(id);
      irq_next[delay] = xfer_irq_after[slot(id)];
      inject(2'd3, 1);
      core_cycles(10);
      reg_read(ADDR_STATUS, data, response);
      outcome[delay] = data[1];
      expect_true(response == RESP_OKAY, "STATUS read answered ERROR");
      if (!outcome[delay]) begin
        expect_true(!irq_next[delay], $sformatf("set meets clear at %0d: irq high after the clear completed", delay));
      end else begin
        clear_status(2'b10, "set meets clear");
      end
    end

    first_set = steps;
    monotonic = 1;
    for (int delay = 0; delay < steps; delay++) begin
      if (outcome[delay] && first_set == steps) begin
        first_set = delay;
      end
      if (!outcome[delay] && first_set < steps) begin
        monotonic = 0;
      end
    end
    $display("framing set meets STATUS clear: cleared for delays 0 to %0d, set from %0d core cycles after the address phase",
             first_set - 1, first_set);
    expect_true(!outcome[0], "a framing error set before the clear reached the core survived it");
    expect_true(outcome[steps - 1], "a framing error set after the clear completed was lost");
    expect_true(monotonic, "framing error outcome not monotonic in the set time (a set was lost)");
  endtask

  task automatic ahb_block_checks();
    logic [31:0] data;
    int response;
    realtime set_time;
    int edges;

    set_irq_enable(2'b01, "block");
    set_enable(1, "block");
    ready_mode = READY_RANDOM;
    restart_scoreboard();
    score_on = 1;
    start_stream(0, 0);

    // BUSY during the block, then ENABLE cleared after its last beat
    while (segments_ended < 1) @(posedge core_clk);
    reg_read(ADDR_STATUS, data, response);
    expect_true(response == RESP_OKAY && data[8], $sformatf("STATUS %08h: BUSY not set during a block", data));
    set_enable(0, "clear during a block");
    wait_symbols(BLOCK_SYMBOLS, "first block");

    // BLOCK_DONE is set one core cycle after the last handshake, and irq
    // must follow by the fifth hclk edge after that
    set_time = last_symbol_time + core_period_ns;
    edges = 0;
    while (edges < 5) begin
      @(posedge hclk);
      if ($realtime > set_time) begin
        edges++;
      end
    end
    #0.001;
    expect_true(irq === 1'b1, "irq not high by the fifth hclk edge after BLOCK_DONE was set");
    core_cycles(3000);
    expect_true(stream_next == segment_first[1],
                $sformatf("%0d beats of the next block accepted with ENABLE cleared", stream_next - segment_first[1]));
    model_blocks = 1;
    model_sticky = 2'b01;
    model_offset_valid = 1;
    model_offset = offsets_mem[0][1:0];
    check_registers("block completed with ENABLE cleared");
    expect_irq_after(4, 1, "BLOCK_DONE enabled");
    clear_status(2'b01, "BLOCK_DONE clear");
    expect_irq_after(4, 0, "BLOCK_DONE cleared");

    // the next block after ENABLE is set again
    set_enable(1, "enable again");
    wait_symbols(symbols_expected, "after ENABLE");
    stream_run = 0;
    check_end_of_case(0);
  endtask

  task automatic test_ahb();
    load_case(case_names);
    if (error_count > 0) return;
    watchdog_cycles = 400000;
    power_on_reset();
    check_registers("after reset");
    start_busy_check(0);
    expect_irq_after(2, 0, "after reset");
    ahb_basic_checks();
    ahb_pipeline_checks();
    ahb_irq_checks();
    ahb_set_meets_clear();
    ahb_block_checks();
  endtask

  // ====================================================================
  // Runs: resets
  // ====================================================================

  int transfer_cycles;
  bit irq_cleared;

  // Typical register access length in hclk cycles, for the sweeps
  task automatic measure_transfer();
    int id;
    ahb_push(1, 0, ADDR_ID, 0, 0, 3'd2, 0, id);
    ahb_wait(id);
    transfer_cycles = xfer_waits[slot(id)] + 2;
    ahb_push(1, 0, ADDR_STATUS, 1, 32'h0, 3'd2, 0, id);
    ahb_wait(id);
    if (xfer_waits[slot(id)] + 2 > transfer_cycles) begin
      transfer_cycles = xfer_waits[slot(id)] + 2;
    end
    $display("register access: %0d hclk cycles from address phase to completion", transfer_cycles);
  endtask

  task automatic adjust_parity(input int parity);
    logic [31:0] data;
    int response;
    if ((accesses_since_reset % 2) != parity) begin
      reg_read(ADDR_ID, data, response);
    end
    expect_true((accesses_since_reset % 2) == parity, "access count parity not reached");
  endtask

  task automatic raw_recover_after_core_reset(input string where);
    raw_read_after_core_reset(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, where);
    raw_read_after_core_reset(ADDR_REG, {16'b0, REG_RESET}, 32'hFFFF_FFFF, where);
    raw_check_registers(where);
  endtask

  // One reset of the chosen kind, started at a swept time inside a register
  // write, then an access in the first hclk cycle after the release.
  task automatic reset_during_transfer(input int kind, input int step, input int parity);
    int          id;
    int          first_id;
    logic [31:0] value;
    realtime     asserted;
    realtime     offset_ns;
    string       where;

    where = $sformatf("%s reset, step %0d, parity %0d",
                      reset_name(kind), step, parity);
    adjust_parity(parity);

    // interrupted transfer
    value = kind == RESET_AHB ? STATUS_FRAMING : {16'b0, 16'h1000 + step[15:0]};
    ahb_push(1, 0, kind == RESET_AHB ? ADDR_STATUS : ADDR_REG, 1, value, 3'd2, 0, id);
    wait_issued(id);
    offset_ns = step * (HCLK_PERIOD_NS / 2.0) + (step % 3 == 0 ? 0.0 : random_range(1, 999) / 100.0);
    delay_until(xfer_issue_time[slot(id)] + offset_ns);
    asserted = $realtime;

    if (kind != RESET_AHB) begin
      assert_core_reset();
    end
    if (kind != RESET_CORE) begin
      assert_ahb_reset();
    end

    // A framing error set inside an AHB reset must survive it, which
    // shows that the clear held in the bridge is not replayed.
    if (kind == RESET_AHB) begin
      core_cycles(4);
      inject(2'd1, 0);
      inject(2'd3, 1);
      model_sticky[1] = 1;
    end

    if (kind == RESET_AHB) begin
      if ($realtime - asserted < RESET_LENGTH_NS) begin
        #(RESET_LENGTH_NS - ($realtime - asserted));
      end
      ahb_push(1, 0, ADDR_STATUS, 0, 0, 3'd2, 0, first_id);
      release_ahb_reset();
    end else if (kind == RESET_CORE) begin
      #(RESET_LENGTH_NS);
      core_rst_n = 1'b1;
      model_core_reset();
      ahb_push(1, 0, ADDR_REG, 0, 0, 3'd2, 0, first_id);
    end else begin
      #(RESET_LENGTH_NS);
      core_rst_n = 1'b1;
      model_core_reset();
      ahb_push(1, 0, ADDR_REG, 0, 0, 3'd2, 0, first_id);
      release_ahb_reset();
    end

    // interrupted transfer outcome
    ahb_wait(id);
    case (kind)
      RESET_CORE: begin
        if (xfer_resp[slot(id)] == RESP_OKAY) begin
          expect_true(xfer_done_time[slot(id)] <= asserted + 5 * HCLK_PERIOD_NS,
                      $sformatf("%s: write pending through the core reset answered OKAY", where));
        end
      end
      default: begin
        if (xfer_resp[slot(id)] != RESP_ABORTED) begin
          expect_true(xfer_done_time[slot(id)] <= asserted, $sformatf("%s: transfer completed during hresetn", where));
        end
      end
    endcase

    // first access after the release
    ahb_wait(first_id);
    if (kind == RESET_AHB) begin
      expect_true(xfer_resp[slot(first_id)] == RESP_OKAY,
                  $sformatf("%s: first access after hresetn answered %0d", where, xfer_resp[slot(first_id)]));
      expect_true(xfer_rdata[slot(first_id)][1] == 1'b1,
                  $sformatf("%s: framing error set during hresetn lost (STATUS %08h)", where, xfer_rdata[slot(first_id)]));
      check_registers(where);
      clear_status(2'b10, where);
      inject(2'd1, 0);
      inject(2'd3, 1);
      model_sticky[1] = 1;
    end else begin
      if (xfer_resp[slot(first_id)] == RESP_OKAY) begin
        expect_true(xfer_rdata[slot(first_id)] == {16'b0, REG_RESET},
                    $sformatf("%s: first access after the reset read REG %08h", where, xfer_rdata[slot(first_id)]));
      end
      recover_after_core_reset(where);
    end
  endtask

  task automatic reset_sweep(input int kind);
    int steps;
    steps = 2 * (transfer_cycles + 3);
    for (int parity = 0; parity < 2; parity++) begin
      for (int step = 0; step < steps; step++) begin
        reset_during_transfer(kind, step, parity);
      end
    end
    $display("%s reset swept over %0d points of a register write, both access parities",
             reset_name(kind), 2 * steps);
  endtask

  // Restart the case from its first beat and demodulate it in full.
  task automatic good_case_after_reset(input string where);
    set_enable(1, where);
    restart_scoreboard();
    score_on = 1;
    start_stream(4, 0);
    wait_symbols(symbols_expected, where);
    stream_run = 0;
    check_end_of_case(0);
  endtask

  // Random traffic for a random time, then the reset from that state.
  task automatic random_start(input int kind);
    int          id;
    longint      stop_cycle;
    longint      start_cycle;

    // clean core, so that the case starts from its first block
    stop_stream();
    assert_core_reset();
    #(RESET_LENGTH_NS);
    core_rst_n = 1'b1;
    model_core_reset();
    recover_after_core_reset("before random start");

    set_enable(1, "random start");
    set_irq_enable(2'b11, "random start");
    ready_mode = READY_RANDOM;
    restart_scoreboard();
    score_on = 1;
    start_stream(random_range(0, 60), 0);
    start_cycle = core_cycle;
    stop_cycle = core_cycle + random_range(500, 30000);
    while (core_cycle < stop_cycle) begin
      ahb_push(1, 0, chance(50) ? ADDR_STATUS : ADDR_BLOCKS, 0, 0, 3'd2, 0, id);
      ahb_wait(id);
      hclk_cycles(random_range(0, 40));
    end
    ahb_push(1, 0, ADDR_IRQ_EN, 1, {30'b0, model_irq_en}, 3'd2, 0, id);
    #(random_range(0, 5000) / 100.0);
    $display("random start: %s reset at %0d core cycles into the stream, beat %0d, symbol %0d",
             reset_name(kind),
             core_cycle - start_cycle, stream_next, out_index);
    if (kind != RESET_AHB) begin
      assert_core_reset();
      stream_run = 0;
      stream_flush = 1;
      score_on = 0;
    end
    if (kind != RESET_CORE) begin
      assert_ahb_reset();
    end

    // irq must fall within five hclk edges of a core reset
    fork
      begin
        irq_cleared = 0;
        for (int edge_count = 0; edge_count < 5 && !irq_cleared; edge_count++) begin
          @(posedge hclk);
          #0.001;
          irq_cleared = irq === 1'b0;
        end
        expect_true(irq_cleared, "irq still high five hclk edges into the reset");
      end
    join_none
    #(RESET_LENGTH_NS);
    if (kind != RESET_AHB) begin
      core_rst_n = 1'b1;
      model_core_reset();
    end
    if (kind != RESET_CORE) begin
      release_ahb_reset();
    end
    ahb_wait(id);
    stream_flush = 0;
    if (kind != RESET_AHB) begin
      good_case_after_reset("after random start");
    end else begin
      wait_symbols(symbols_expected, "through hresetn");
      stream_run = 0;
      check_end_of_case(0);
    end
  endtask

  // Core reset with samples, symbols and a register access in flight,
  // hydrophone 2 of a whole-arrival block half received. The source then
  // sends the rest of that block, which must be dropped, and the case again.
  task automatic core_reset_mid_traffic();
    int      id;
    int      first_id;
    longint  deadline;

    set_enable(1, "mid-traffic");
    ready_mode = READY_RANDOM;
    restart_scoreboard();
    score_on = 1;
    start_stream(0, 0);
    stream_end = segment_first[1] + (case_whole ? 2 * FRAME_BEATS + FRAME_BEATS / 2 : 2 * FRAME_BEATS);
    deadline = core_cycle + 100000;
    while ((out_index < 2 || stream_next < stream_end) && core_cycle <= deadline) begin
      @(posedge core_clk);
    end
    stream_end = beats_used;
    stream_gap_percent = 50;
    core_cycles(random_range(4, 40));
    $display("core reset with symbol %0d and beat %0d of block 1 in flight",
             out_index, stream_next - segment_first[1]);
    expect_true(out_index >= 2 && out_index < BLOCK_SYMBOLS && stream_next < segment_last[1]
                && (!case_whole || stream_next > segment_first[1] + 2 * FRAME_BEATS),
                "samples and symbols were not both in flight at the core reset");

    ahb_push(1, 0, ADDR_IRQ_EN, 1, 32'h3, 3'd2, 0, id);
    wait_issued(id);
    delay_until(xfer_issue_time[slot(id)] + random_range(0, 3999) / 100.0);
    assert_core_reset();
    score_on = 0;
    #(RESET_LENGTH_NS);
    core_rst_n = 1'b1;
    model_core_reset();
    ahb_push(1, 0, ADDR_CTRL, 0, 0, 3'd2, 0, first_id);
    ahb_wait(id);
    ahb_wait(first_id);
    if (xfer_resp[slot(first_id)] == RESP_OKAY) begin
      expect_true(xfer_rdata[slot(first_id)] == 32'h0, "first access after the core reset: CTRL not cleared");
    end
    recover_after_core_reset("after mid-traffic core reset");

    // rest of the interrupted block: dropped, framing error
    set_enable(1, "rest of the block");
    restart_scoreboard();
    score_on = 1;
    stream_end = segment_last[1] + 1;
    stream_gap_percent = 0;
    while (stream_next != stream_end && core_cycle <= deadline + 40000) @(posedge core_clk);
    core_cycles(20);
    model_sticky = 2'b10;
    expect_read(ADDR_STATUS, model_status(), 32'h0000_0003 | STATUS_OFFSET_VALID, "rest of an interrupted block");
    clear_status(2'b10, "rest of an interrupted block");
    core_cycles(5000);
    expect_true(out_index == 0, $sformatf("%0d symbols from the rest of an interrupted block", out_index));
    stream_run = 0;
    good_case_after_reset("after the interrupted block");
  endtask

  // hresetn with the stream running: the core must not notice.
  task automatic ahb_reset_mid_traffic();
    int      id;
    int      first_id;

    set_enable(1, "mid-traffic");
    set_irq_enable(2'b11, "mid-traffic");
    ready_mode = READY_RANDOM;
    restart_scoreboard();
    score_on = 1;
    start_stream(0, 0);
    stream_end = segment_first[1] + FRAME_BEATS;
    while ((out_index < 2 || stream_next < stream_end) && core_cycle <= 100000) begin
      @(posedge core_clk);
    end
    stream_end = beats_used;
    stream_gap_percent = 90;
    $display("AHB resets start with symbol %0d and beat %0d in flight", out_index, stream_next);

    // hresetn in flight, both parities, while blocks run
    for (int round = 0; round < 2 * (transfer_cycles + 3); round++) begin
      adjust_parity(round % 2);
      ahb_push(1, 0, ADDR_IRQ_EN, 1, {30'b0, 2'(round)}, 3'd2, 0, id);
      wait_issued(id);
      delay_until(xfer_issue_time[slot(id)] + (round / 2) * (HCLK_PERIOD_NS / 2.0) + random_range(0, 999) / 100.0);
      assert_ahb_reset();
      #(RESET_LENGTH_NS);
      ahb_push(1, 0, ADDR_IRQ_EN, 1, 32'h3, 3'd2, 0, first_id);
      release_ahb_reset();
      ahb_wait(first_id);
      expect_true(xfer_resp[slot(first_id)] == RESP_OKAY,
                  $sformatf("AHB reset round %0d: first access after hresetn answered %0d", round, xfer_resp[slot(first_id)]));
      model_irq_en = 2'b11;
      expect_read(ADDR_IRQ_EN, 32'h3, 32'hFFFF_FFFF, $sformatf("AHB reset round %0d", round));
      expect_read(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, $sformatf("AHB reset round %0d", round));
      expect_read(ADDR_REG, {16'b0, REG_RESET}, 32'hFFFF_FFFF, $sformatf("AHB reset round %0d", round));
      expect_read(ADDR_IRQ_EN, 32'h3, 32'hFFFF_FFFF, $sformatf("AHB reset round %0d, late replay", round));
      hclk_cycles(random_range(0, 100));
    end

    wait_symbols(symbols_expected, "through hresetn");
    stream_run = 0;
    check_end_of_case(0);
  endtask

  task automatic test_resets(input int kind);
    load_case(case_names);
    if (error_count > 0) return;
    watchdog_cycles = 600000;
    power_on_reset();
    check_registers("after reset");
    measure_transfer();

    if (kind == RESET_CORE) begin
      core_reset_mid_traffic();
      stop_stream();
    end else if (kind == RESET_AHB) begin
      ahb_reset_mid_traffic();
      set_enable(1, "sweep");
    end
    reset_sweep(kind);
    random_start(kind);
  endtask

  // ====================================================================
  // Main
  // ====================================================================

  initial begin : main
    // settings
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_names)) case_names = "workload";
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
    progress_cycle = 0;
    hclk_cycle = 0;
    watchdog_cycles = 0;
    link_primed = 0;
    link_checks = 0;
    stream_run = 0;
    stream_hold = 0;
    stream_flush = 0;
    stream_next = 0;
    stream_end = 0;
    stream_segment = 0;
    stream_pause_mode = 0;
    stream_gap_percent = 0;
    stream_accepted = 0;
    beat_cycle = 0;
    inject_pending = 0;
    source_inject = 0;
    input_stall_run = 0;
    input_stall_longest = 0;
    output_stall_run = 0;
    output_stall_longest = 0;
    segments_started = 0;
    segments_ended = 0;
    ready_mode = READY_ALWAYS;
    ready_force_low = 0;
    ready_left = 0;
    ready_state = 0;
    score_on = 0;
    mismatch_prints = 0;
    last_symbol_time = 0.0;
    checker_stop = 0;
    restart_scoreboard();
    xfer_pushed = 0;
    xfer_issued_count = 0;
    xfer_abort_below = 0;
    address_active = 0;
    data_active = 0;
    data_idle_ours = 0;
    idle_selected = 0;
    address_id = 0;
    data_id = 0;
    other_wait_left = 0;
    irq_cleared = 0;
    transfer_cycles = 0;
    error_first_seen = 0;
    hresetn_release_request = 0;
    accesses_since_reset = 0;
    core_reset_time = 0.0;
    ahb_reset_time = 0.0;
    op_busy = 0;
    op_request = 0;
    op_done = 0;
    irq_sample_due = 0;
    irq_sample_id = 0;
    busy_check_on = 0;
    busy_poll_on = 0;
    busy_reset_cycle = 0;
    busy_judged_set = 0;
    busy_judged_clear = 0;
    busy_not_judged = 0;
    reg_listed = 0;
    clear_block_cycles();
    model_core_reset();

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
    data_phase_ours = 1'b0;
    other_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'h0;

    start_clocks();

    case (test_name)
      "workload":     test_workload();
      "cases":        test_cases();
      "backpressure": test_backpressure();
      "busy":         test_busy();
      "ahb":          test_ahb();
      "reset_core", "reset_ahb", "reset_both":
        test_resets(test_name == "reset_core" ? RESET_CORE : (test_name == "reset_ahb" ? RESET_AHB : RESET_BOTH));
      default:        fail({"unknown test ", test_name});
    endcase

    $display("link checked in %0d cycles, %0d beats and %0d symbols exchanged",
             link_checks, stream_accepted, out_index);
    if (busy_check_on) begin
      $display("STATUS reads: BUSY judged set in %0d, clear in %0d, not judged near a change in %0d",
               busy_judged_set, busy_judged_clear, busy_not_judged);
    end
    finish_run();
  end

endmodule
