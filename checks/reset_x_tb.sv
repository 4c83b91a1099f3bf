// ----------------------------------------------------------------------
// reset_x_tb.sv
// Control outputs known after a minimum-length reset
// ----------------------------------------------------------------------

`timescale 1ns/10ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 7.142;
  localparam real AHB_PERIOD_NS  = 20.0;
  localparam real RESET_NS       = 80.0;
  localparam real WATCH_NS       = 4000.0;

  // ====================================================================
  // Clocks and resets
  // ====================================================================

  logic core_clk   = 1'b0;
  logic hclk       = 1'b0;
  logic core_rst_n = 1'b1;
  logic hresetn    = 1'b1;

  // Clocks out of phase
  initial begin
    #1.3;
    forever #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  end

  initial begin
    #4.0;
    forever #(AHB_PERIOD_NS / 2) hclk = ~hclk;
  end

  // ====================================================================
  // Design under test
  // ====================================================================

  // Handshakes idle, every data input unknown
  wire         s_axis_tready;
  wire  [47:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  wire [143:0] link_out;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;
  wire  [15:0] scan_out;

  clogher_odm dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (32'hx),
    .s_axis_tid    (2'hx),
    .s_axis_tlast  (1'bx),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .link_in       (144'hx),
    .link_out      (link_out),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'hx),
    .ahb_htrans    (2'h0),
    .ahb_hwrite    (1'bx),
    .ahb_hsize     (3'hx),
    .ahb_hwdata    (32'hx),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'hx),
    .scan_out      (scan_out)
  );

  // ====================================================================
  // Watched outputs
  // ====================================================================

  // link_out, m_axis_tdata and ahb_hrdata carry data without reset.
  // scan_out shows the last flop of each chain, which in functional mode
  // is often a data register without reset.
  localparam int WATCHED = 6;

  function automatic logic [WATCHED-1:0] controls();
    return {s_axis_tready, m_axis_tvalid, m_axis_tlast, ahb_hreadyout, ahb_hresp, irq};
  endfunction

  string names [WATCHED] = '{"irq", "ahb_hresp", "ahb_hreadyout", "m_axis_tlast", "m_axis_tvalid", "s_axis_tready"};

  logic watching = 1'b0;
  int   unknown_samples [WATCHED];
  real  first_unknown   [WATCHED];
  int   samples = 0;

  task automatic sample();
    logic [WATCHED-1:0] value;
    value = controls();
    samples++;
    for (int bit_index = 0; bit_index < WATCHED; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        if (unknown_samples[bit_index] == 0) begin
          first_unknown[bit_index] = $realtime;
        end
        unknown_samples[bit_index]++;
      end
    end
  endtask

  always @(posedge core_clk or negedge core_clk or posedge hclk or negedge hclk) begin
    if (watching) begin
      sample();
    end
  end

  // ====================================================================
  // Sequence
  // ====================================================================

  real assert_time;
  int  failures;

  initial begin
    for (int bit_index = 0; bit_index < WATCHED; bit_index++) begin
      unknown_samples[bit_index] = 0;
    end

    // Run from the unknown start, then assert both resets together for
    // exactly the minimum length. The length is a whole number of hclk
    // periods, so hresetn is released 1 ns after a rising hclk edge, as
    // the AHB system would release it.
    #200.0;
    @(posedge hclk);
    #1.0;
    assert_time = $realtime;
    $display("RESET %0d of %0d watched outputs unknown before the reset", $countbits(controls(), 1'bx, 1'bz), WATCHED);
    core_rst_n  = 1'b0;
    hresetn     = 1'b0;
    #(RESET_NS);
    core_rst_n  = 1'b1;
    hresetn     = 1'b1;
    $display("RESET asserted at %0.3f ns for %0.3f ns", assert_time, $realtime - assert_time);

    watching = 1'b1;
    #(WATCH_NS);
    watching = 1'b0;

    // Report
    failures = 0;
    for (int bit_index = WATCHED - 1; bit_index >= 0; bit_index--) begin
      if (unknown_samples[bit_index]) begin
        failures++;
        $display("RESET %-14s unknown in %0d of %0d samples, first at %0.3f ns  FAIL",
                 names[bit_index], unknown_samples[bit_index], samples, first_unknown[bit_index]);
      end else begin
        $display("RESET %-14s known in all %0d samples  ok", names[bit_index], samples);
      end
    end
    $display("RESET watched %0.0f ns after release", WATCH_NS);
    if (failures) begin
      $display("RESET RESULT FAIL");
    end else begin
      $display("RESET RESULT PASS");
    end
    $finish;
  end

endmodule
