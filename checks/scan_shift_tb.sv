// ----------------------------------------------------------------------
// scan_shift_tb.sv
// Shift test patterns through every scan chain
// ----------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int    CHAINS       = 16;
  localparam real   PERIOD_NS    = 40.0;
  localparam int    PATTERN_BITS = 256;

  // ====================================================================
  // Design under test
  // ====================================================================

  logic               test_clock = 1'b0;
  logic [CHAINS-1:0]  scan_in    = '0;
  wire  [CHAINS-1:0]  scan_out;
  wire                s_axis_tready;
  wire  [47:0]        m_axis_tdata;
  wire                m_axis_tlast;
  wire                m_axis_tvalid;
  wire  [143:0]       link_out;
  wire  [31:0]        ahb_hrdata;
  wire                ahb_hreadyout;
  wire                ahb_hresp;
  wire                irq;

  // Both clock pins carry the test clock, resets stay released
  clogher_odm dut (
    .core_clk      (test_clock),
    .core_rst_n    (1'b1),
    .hclk          (test_clock),
    .hresetn       (1'b1),
    .s_axis_tdata  (32'h0),
    .s_axis_tid    (2'h0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .link_in       (144'h0),
    .link_out      (link_out),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'h0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'h0),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD_NS / 2) test_clock = ~test_clock;

  // ====================================================================
  // Patterns
  // ====================================================================

  // Each chain gets alternating bits, a walking one, a walking zero and
  // a pseudo-random tail. The random part makes a lag error of any size
  // visible, which the alternating part alone would miss at even lags.
  function automatic logic pattern_bit(int chain, int index);
    int segment;
    logic [15:0] state;
    segment = index / 64;
    case (segment)
      0:       return logic'(index % 2);
      1:       return (index % 64) == (chain * 3 + 5);
      2:       return (index % 64) != (chain * 3 + 7);
      default: begin
        state = 16'hACE1 ^ 16'(chain * 16'h1F35);
        for (int step = 0; step < index; step++) begin
          state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        end
        return state[0];
      end
    endcase
  endfunction

  // ====================================================================
  // Shift and compare
  // ====================================================================

  int                      traced_length [CHAINS];
  logic                    inverted      [CHAINS];
  logic [PATTERN_BITS-1:0] sent          [CHAINS];
  int                      seen_length   [CHAINS];
  int                      checked       [CHAINS];
  int                      wrong         [CHAINS];
  int                      first_wrong   [CHAINS];
  int                      cycles;
  int                      failures;
  string                   lengths_file;
  string                   inversions_file;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file) || !$value$plusargs("inversions=%s", inversions_file)) begin
      $display("SCAN ERROR missing +lengths= or +inversions=");
      $finish;
    end
    $readmemh(lengths_file, traced_length);
    $readmemh(inversions_file, inverted);

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (traced_length[chain] > cycles) begin
        cycles = traced_length[chain];
      end
      for (int index = 0; index < PATTERN_BITS; index++) begin
        sent[chain][index] = pattern_bit(chain, index);
      end
      seen_length[chain] = -1;
      checked[chain]     = 0;
      wrong[chain]       = 0;
      first_wrong[chain] = -1;
    end
    cycles += PATTERN_BITS;

    // Bit j enters at rising edge j + 1, so after e edges the last flop
    // of a chain of length L holds bit e - L. Both sampling and driving
    // happen at the falling edge.
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = sent[chain][0];
    end
    for (int edges = 1; edges <= cycles; edges++) begin
      @(negedge test_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = edges - traced_length[chain];
        if (seen_length[chain] < 0 && !$isunknown(scan_out[chain])) begin
          seen_length[chain] = edges;
        end
        if (index >= 0 && index < PATTERN_BITS) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][index] ^ inverted[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = index;
            end
          end
        end
        scan_in[chain] = (edges < PATTERN_BITS) ? sent[chain][edges] : 1'b0;
      end
    end

    // Report
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (seen_length[chain] != traced_length[chain] || wrong[chain] != 0 || checked[chain] != PATTERN_BITS) begin
        failures++;
        $display("SCAN chain %2d  traced %4d  shifted %4d  bits %3d  wrong %3d  first wrong bit %0d  FAIL",
                 chain, traced_length[chain], seen_length[chain], checked[chain], wrong[chain], first_wrong[chain]);
      end else begin
        $display("SCAN chain %2d  traced %4d  shifted %4d  bits %3d  wrong %3d  ok",
                 chain, traced_length[chain], seen_length[chain], checked[chain], wrong[chain]);
      end
    end
    $display("SCAN %0d cycles, %0d chains failed", cycles, failures);
    if (failures) begin
      $display("SCAN RESULT FAIL");
    end else begin
      $display("SCAN RESULT PASS");
    end
    $finish;
  end

endmodule
