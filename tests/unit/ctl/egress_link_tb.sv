// ----------------------------------------------------------------------
// egress_link_tb.sv
// Symbol stream filter and link latency bench
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module egress_link_tb;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #3.571 clk = ~clk;

  // ====================================================================
  // Units under test
  // ====================================================================

  logic         sym_valid = 1'b0;
  logic         sym_ready;
  logic [7:0]   sym_carrier = '0;
  logic [47:0]  sym_data = '0;
  logic         sym_last = 1'b0;
  logic [47:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         block_done;
  logic [143:0] link_in = '0;
  logic [143:0] link_out;

  odm_egress u_egress (
    .clk           (clk),
    .rst_n         (rst_n),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_carrier   (sym_carrier),
    .sym_data      (sym_data),
    .sym_last      (sym_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .block_done    (block_done)
  );

  odm_link u_link (
    .clk      (clk),
    .link_in  (link_in),
    .link_out (link_out)
  );

  // ====================================================================
  // Expected stream
  // ====================================================================

  function automatic logic data_carrier(input logic [7:0] carrier);
    int c;
    c = carrier % 16;
    return (c == 1) || (c == 2) || (c == 3) || (c == 5) || (c == 11) || (c == 13) || (c == 14) || (c == 15);
  endfunction

  function automatic logic [47:0] symbol(input int block, input int carrier);
    return {16'(block * 977 + carrier * 31), 16'(carrier * 257 + block), 16'(carrier ^ (block << 8))};
  endfunction

  int          errors      = 0;
  int          received    = 0;
  int          done_pulses = 0;
  int          last_beats  = 0;
  int          pressure    = 50;
  logic        checking    = 1'b1;
  logic [48:0] expected [$];

  task automatic fail(input string what);
    errors++;
    $display("BENCH FAIL %s at %0t", what, $time);
  endtask

  // ====================================================================
  // Producer and consumer
  // ====================================================================

  task automatic send_block(input int block);
    for (int carrier = 0; carrier < 256; carrier++) begin
      sym_valid   = 1'b1;
      sym_carrier = 8'(carrier);
      sym_data    = symbol(block, carrier);
      sym_last    = (carrier == 255);
      if (data_carrier(8'(carrier))) begin
        expected.push_back({sym_last, sym_data});
      end
      @(posedge clk);
      while (!sym_ready) begin
        @(posedge clk);
      end
      #0.5;
      sym_valid = 1'b0;
      if ($urandom_range(0, 99) < 20) begin
        @(posedge clk);
        #0.5;
      end
    end
  endtask

  // Output holds while stalled, symbols arrive in order
  logic        held_valid = 1'b0;
  logic [48:0] held_beat;

  always @(posedge clk) begin
    if (rst_n && checking) begin
      if (held_valid && !(m_axis_tvalid && {m_axis_tlast, m_axis_tdata} == held_beat)) begin
        fail("output changed while stalled");
      end
      held_valid <= m_axis_tvalid && !m_axis_tready;
      held_beat  <= {m_axis_tlast, m_axis_tdata};
      if (m_axis_tvalid && m_axis_tready) begin
        if (expected.size() == 0) begin
          fail("unexpected symbol");
        end else begin
          if ({m_axis_tlast, m_axis_tdata} !== expected[0]) begin
            fail($sformatf("symbol %0d is %013h, expected %013h", received, {m_axis_tlast, m_axis_tdata}, expected[0]));
          end
          void'(expected.pop_front());
        end
        received++;
        if (m_axis_tlast) begin
          last_beats++;
        end
      end
      if (block_done) begin
        done_pulses++;
        if (done_pulses != last_beats) begin
          fail("block_done out of step with tlast");
        end
      end
    end
  end

  always @(negedge clk) begin
    m_axis_tready = ($urandom_range(0, 99) >= pressure);
  end

  // ====================================================================
  // Link
  // ====================================================================

  logic [143:0] link_history [3];

  always @(posedge clk) begin
    link_history[2] <= link_history[1];
    link_history[1] <= link_history[0];
    link_history[0] <= link_in;
  end

  always @(negedge clk) begin
    link_in = {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
  end

  int link_checks = 0;

  // Output after two edges equals the input of two edges before, through resets
  always @(posedge clk) begin
    #0.2;
    if ($time > 30) begin
      if (link_out !== link_history[1]) begin
        fail("link latency");
      end
      link_checks++;
    end
  end

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    #20.1;
    rst_n = 1'b1;
    @(posedge clk);
    #0.5;

    pressure = 0;
    send_block(0);
    pressure = 50;
    send_block(1);
    pressure = 90;
    send_block(2);

    // core reset in mid-block leaves the link running
    pressure = 30;
    fork
      send_block(3);
      begin
        repeat (200) begin
          @(posedge clk);
        end
        #1.1;
        checking = 1'b0;
        rst_n    = 1'b0;
        #30.0;
        rst_n = 1'b1;
      end
    join
    repeat (10) begin
      @(posedge clk);
    end
    expected.delete();
    last_beats  = 0;
    done_pulses = 0;
    held_valid  = 1'b0;
    checking    = 1'b1;
    send_block(4);

    while (expected.size() != 0) begin
      @(posedge clk);
    end
    repeat (5) begin
      @(posedge clk);
    end

    $display("FIGURE symbols %0d", received);
    $display("FIGURE link_checks %0d", link_checks);
    if (done_pulses != 1 || last_beats != 1) begin
      fail($sformatf("%0d block_done pulses, %0d tlast beats after the reset", done_pulses, last_beats));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
