// ----------------------------------------------------------------------
// tb_odm_ingress.sv
// Ingress unit bench against model vectors
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_odm_ingress;

  localparam int MAX_BEATS  = 16384;
  localparam int MAX_BLOCKS = 16;
  localparam int MAX_EVENTS = 64;
  localparam int EVENT_ERROR = 1;
  localparam int EVENT_DONE  = 2;

  localparam string VECTOR_FILES [7] = '{"stream_in.mem", "buffers.mem", "events.mem", "offsets.mem",
                                         "tails.mem", "resets.mem", "counts.mem"};

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.571 clk = ~clk;

  // ====================================================================
  // Vectors
  // ====================================================================

  logic [39:0] stream [MAX_BEATS];
  logic [31:0] buffers [MAX_BLOCKS * 1024];
  logic [3:0]  events [MAX_EVENTS];
  logic [3:0]  offsets [MAX_BLOCKS];
  logic [31:0] tails [MAX_BLOCKS * 128];
  logic [31:0] resets [8];
  logic [31:0] counts [5];

  string       case_dir;
  int          gaps;
  int          toggle;
  int          beat_count;
  int          event_count;
  int          block_count;
  int          offset_count;
  string       corrupt;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/unit_ingress/interleaved";
    end
    if (!$value$plusargs("gaps=%d", gaps)) begin
      gaps = 0;
    end
    if (!$value$plusargs("toggle=%d", toggle)) begin
      toggle = 0;
    end
    if (!$value$plusargs("corrupt=%s", corrupt)) begin
      corrupt = "";
    end
    foreach (VECTOR_FILES[i]) begin
      int file;
      file = $fopen({case_dir, "/", VECTOR_FILES[i]}, "r");
      if (file == 0) begin
        fail({"missing ", case_dir, "/", VECTOR_FILES[i]});
      end else begin
        $fclose(file);
      end
    end
    $readmemh({case_dir, "/stream_in.mem"}, stream);
    $readmemh({case_dir, "/buffers.mem"}, buffers);
    $readmemh({case_dir, "/events.mem"}, events);
    $readmemh({case_dir, "/offsets.mem"}, offsets);
    $readmemh({case_dir, "/tails.mem"}, tails);
    $readmemh({case_dir, "/resets.mem"}, resets);
    $readmemh({case_dir, "/counts.mem"}, counts);
    beat_count = int'(counts[0]);
    event_count = int'(counts[1]);
    block_count = int'(counts[2]);
    offset_count = int'(counts[3]);

    // +corrupt=buffer or +corrupt=tail flips one expected word of the first block
    if (corrupt == "buffer") begin
      buffers[2 * 256 + 40] ^= 32'h0000_0004;
    end else if (corrupt == "tail") begin
      tails[3 * 32 + 7] ^= 32'h0004_0000;
    end
    $display("case %s: %0d beats, %0d events, %0d blocks, gaps %0d%%", case_dir, beat_count,
             event_count, block_count, gaps);
  end

  // ====================================================================
  // Unit and buffers
  // ====================================================================

  logic [31:0]  s_axis_tdata;
  logic [1:0]   s_axis_tid;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         enable;
  logic [1:0]   prev_offset;
  logic         prev_valid;
  logic [3:0]   hb_en;
  logic [3:0]   hb_we;
  logic [31:0]  hb_addr;
  logic [127:0] hb_wdata;
  logic [127:0] hb_rdata;
  logic         block_done;
  logic         framing_error;
  logic [3:0]   tail_we;
  logic [3:0]   tail_zero;
  logic [31:0]  tail_wdata;
  logic [127:0] tail_word;

  odm_ingress dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .enable        (enable),
    .prev_offset   (prev_offset),
    .prev_valid    (prev_valid),
    .hb_en         (hb_en),
    .hb_we         (hb_we),
    .hb_addr       (hb_addr),
    .hb_wdata      (hb_wdata),
    .hb_rdata      (hb_rdata),
    .block_done    (block_done),
    .framing_error (framing_error),
    .tail_we       (tail_we),
    .tail_zero     (tail_zero),
    .tail_wdata    (tail_wdata)
  );

  odm_tail_store u_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .write_en    (tail_we),
    .write_zero  (tail_zero),
    .write_data  (tail_wdata),
    .read_shift  (4'b0000),
    .tail_word   (tail_word)
  );

  // The bench reads the buffers back through the same ports while it
  // owns them, as the transform would.
  logic        bench_owns;
  logic        read_en;
  logic [7:0]  read_addr;

  for (genvar h = 0; h < 4; h++) begin : g_buffer
    odm_sram_sp256x32 u_buffer (
      .clk   (clk),
      .en    (bench_owns ? read_en : hb_en[h]),
      .we    (bench_owns ? 1'b0 : hb_we[h]),
      .addr  (bench_owns ? read_addr : hb_addr[8*h +: 8]),
      .wdata (hb_wdata[32*h +: 32]),
      .rdata (hb_rdata[32*h +: 32])
    );
  end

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

  function automatic logic [1023:0] ring(int hydrophone);
    case (hydrophone)
      0:       return u_store.g_ring[0].ring;
      1:       return u_store.g_ring[1].ring;
      2:       return u_store.g_ring[2].ring;
      default: return u_store.g_ring[3].ring;
    endcase
  endfunction

  task automatic check_tails(int block);
    for (int h = 0; h < 4; h++) begin
      for (int n = 0; n < 32; n++) begin
        logic [31:0] seen;
        logic [31:0] expected;
        seen = ring(h)[32*n +: 32];
        expected = tails[block * 128 + h * 32 + n];
        if (seen !== expected) begin
          fail($sformatf("block %0d hydrophone %0d tail word %0d: %08x, model %08x", block, h, n, seen,
                         expected));
        end
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ====================================================================
  // Stream source
  // ====================================================================

  int position = 0;
  int reset_index = 0;
  int reset_hold = 0;
  int block_start = -1;

  always @(posedge clk) begin
    int next;
    next = position;
    if (rst_n && s_axis_tvalid && s_axis_tready) begin
      next = position + 1;
      if (block_start < 0) begin
        block_start = cycle;
      end
    end
    position <= next;

    if (reset_hold > 0) begin
      reset_hold <= reset_hold - 1;
      rst_n <= (reset_hold == 1);
      s_axis_tvalid <= 1'b0;
    end else if (next == int'(resets[reset_index]) && rst_n) begin
      // reset after the beat before this position was accepted
      reset_index <= reset_index + 1;
      reset_hold <= 4;
      rst_n <= 1'b0;
      s_axis_tvalid <= 1'b0;
      block_start = -1;
    end else if (s_axis_tvalid && !(s_axis_tready && rst_n)) begin
      s_axis_tvalid <= 1'b1;
    end else if (next < beat_count && $urandom_range(99) >= gaps) begin
      s_axis_tvalid <= 1'b1;
      {s_axis_tlast, s_axis_tid, s_axis_tdata} <= {stream[next][36], stream[next][33:32], stream[next][31:0]};
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
  end

  // ====================================================================
  // Sequencer stand-in
  // ====================================================================

  int event_index = 0;
  int block_index = 0;
  int read_step = 0;
  int wait_cycles = 0;
  int toggle_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      prev_valid <= 1'b0;
      bench_owns <= 1'b0;
      read_en <= 1'b0;
      read_step <= 0;
      wait_cycles <= 2;
      toggle_cycles <= 0;
    end else begin

      // event order
      if (framing_error && block_done) begin
        fail("framing_error and block_done in one cycle");
      end
      if (framing_error || block_done) begin
        if (event_index >= event_count) begin
          fail("more events than the model raises");
        end else if (framing_error && events[event_index] != 4'(EVENT_ERROR)) begin
          fail($sformatf("framing_error where the model expects event %0d", events[event_index]));
        end else if (block_done && events[event_index] != 4'(EVENT_DONE)) begin
          fail($sformatf("block_done where the model expects event %0d", events[event_index]));
        end
        event_index <= event_index + 1;
      end

      // ownership
      if (bench_owns && s_axis_tready) begin
        fail("tready high while the buffers are handed over");
      end
      if (bench_owns && (hb_en != 4'b0000)) begin
        fail("buffer access while the buffers are handed over");
      end
      if (bench_owns && (tail_we != 4'b0000)) begin
        fail("tail store written while the buffers are handed over");
      end

      if (block_done) begin
        if (bench_owns) begin
          fail("block_done while the buffers are handed over");
        end
        if (block_index >= block_count) begin
          fail("more blocks than the model hands over");
        end else begin
          check_tails(block_index);
        end
        $display("FIGURE ingress_cycles %0d", cycle - block_start);
        enable <= 1'b0;
        bench_owns <= 1'b1;
        read_step <= 0;
      end else if (bench_owns) begin

        // read back 256 words, data two edges later
        read_en <= (read_step < 256);
        read_addr <= 8'(read_step);
        if (read_step >= 3 && read_step < 259) begin
          for (int h = 0; h < 4; h++) begin
            logic [31:0] expected;
            expected = buffers[block_index * 1024 + h * 256 + read_step - 3];
            if (hb_rdata[32*h +: 32] !== expected) begin
              fail($sformatf("block %0d hydrophone %0d word %0d: %08x, model %08x", block_index, h,
                             read_step - 3, hb_rdata[32*h +: 32], expected));
            end
          end
        end
        read_step <= read_step + 1;
        if (read_step == 259) begin
          bench_owns <= 1'b0;
          if (block_index < offset_count) begin
            prev_offset <= offsets[block_index][1:0];
            prev_valid <= 1'b1;
          end
          block_index <= block_index + 1;
          wait_cycles <= $urandom_range(12);
          block_start = -1;
        end
      end else if (wait_cycles > 0) begin
        wait_cycles <= wait_cycles - 1;
        enable <= (wait_cycles == 1);
      end else if (toggle != 0 && toggle_cycles > 0) begin
        toggle_cycles <= toggle_cycles - 1;
        enable <= (toggle_cycles == 1);
      end else if (toggle != 0 && $urandom_range(199) == 0) begin
        // ENABLE cleared for a while: a block already begun must go on
        toggle_cycles <= $urandom_range(40, 1);
        enable <= 1'b0;
      end else begin
        enable <= 1'b1;
      end
    end
  end

  // ====================================================================
  // End of run
  // ====================================================================

  int quiet = 0;

  always @(posedge clk) begin
    if (position == beat_count && !bench_owns && wait_cycles == 0 && rst_n) begin
      quiet <= quiet + 1;
    end else begin
      quiet <= 0;
    end

    if (quiet == 600) begin
      if (event_index != event_count) begin
        fail($sformatf("%0d events seen, model raises %0d", event_index, event_count));
      end
      if (block_index != block_count) begin
        fail($sformatf("%0d blocks handed over, model hands over %0d", block_index, block_count));
      end
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors", errors);
      end
      $finish;
    end

    if (cycle > 4 * beat_count + 20000) begin
      $display("BENCH FAIL watchdog at beat %0d of %0d", position, beat_count);
      $finish;
    end
  end

endmodule
