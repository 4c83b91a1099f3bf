// ----------------------------------------------------------------------
// ahb_csr_tb.sv
// Bridge and register bench on two asynchronous clocks
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module ahb_csr_tb;

  // ====================================================================
  // Clocks and resets
  // ====================================================================

  localparam real CORE_HALF   = 3.571;
  localparam real HCLK_HALF   = 10.0;
  localparam real RESET_MIN   = 80.0;
  localparam real HCLK_OUTPUT = 1.0;

  logic core_clk = 1'b0;
  logic hclk     = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn    = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  logic core_rst_n_sync;

  odm_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n_sync)
  );

  // ====================================================================
  // Units under test
  // ====================================================================

  logic        hsel   = 1'b0;
  logic [11:0] haddr  = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize  = 3'b010;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  logic        req_toggle;
  logic [11:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        irq_core;

  logic        ctrl_enable;
  logic [15:0] reg_value;
  logic        block_done_set    = 1'b0;
  logic        framing_error_set = 1'b0;
  logic        busy              = 1'b0;
  logic [1:0]  offset_index      = 2'b00;
  logic        offset_valid      = 1'b0;

  odm_ahb_bridge u_bridge (
    .hclk            (hclk),
    .hrst_n          (hresetn),
    .core_rst_n_core (core_rst_n_sync),
    .test_mode       (1'b0),
    .ahb_hsel        (hsel),
    .ahb_haddr       (haddr),
    .ahb_htrans      (htrans),
    .ahb_hwrite      (hwrite),
    .ahb_hsize       (hsize),
    .ahb_hwdata      (hwdata),
    .ahb_hready      (hreadyout),
    .ahb_hrdata      (hrdata),
    .ahb_hreadyout   (hreadyout),
    .ahb_hresp       (hresp),
    .req_toggle      (req_toggle),
    .req_addr        (req_addr),
    .req_write       (req_write),
    .req_wdata       (req_wdata),
    .ack_toggle      (ack_toggle),
    .ack_rdata       (ack_rdata),
    .ack_error       (ack_error),
    .irq_core        (irq_core),
    .irq             (irq)
  );

  odm_csr u_csr (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .hrst_n_hclk       (hresetn),
    .test_mode         (1'b0),
    .req_toggle        (req_toggle),
    .req_addr          (req_addr),
    .req_write         (req_write),
    .req_wdata         (req_wdata),
    .ack_toggle        (ack_toggle),
    .ack_rdata         (ack_rdata),
    .ack_error         (ack_error),
    .ctrl_enable       (ctrl_enable),
    .reg_value         (reg_value),
    .irq_core          (irq_core),
    .block_done_set    (block_done_set),
    .framing_error_set (framing_error_set),
    .busy              (busy),
    .offset_index      (offset_index),
    .offset_valid      (offset_valid)
  );

  // ====================================================================
  // Register model
  // ====================================================================

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_EN = 12'h00C;
  localparam logic [11:0] ADDR_REG    = 12'h010;
  localparam logic [11:0] ADDR_BLOCKS = 12'h014;

  localparam int OKAY    = 0;
  localparam int ERROR   = 1;
  localparam int ABORTED = 2;

  logic        model_enable;
  logic [1:0]  model_irq_enable;
  logic [15:0] model_reg;
  logic [1:0]  model_sticky;
  logic [15:0] model_blocks;

  int errors             = 0;
  int set_wins           = 0;
  int bad_input          = 0;
  int okay_in_core_reset = 0;

  task automatic fail(input string what);
    errors++;
    $display("BENCH FAIL %s at %0t", what, $time);
  endtask

  task automatic model_reset;
    model_enable     = 1'b0;
    model_irq_enable = 2'b00;
    model_reg        = 16'h0040;
    model_sticky     = 2'b00;
    model_blocks     = 16'h0000;
  endtask

  function automatic logic [31:0] model_read(input logic [11:0] addr);
    logic [31:0] value;
    value = '0;
    case (addr)
      ADDR_ID:     value = 32'h0D4D_0A00;
      ADDR_CTRL:   value[0] = model_enable;
      ADDR_STATUS: value = {20'h0, offset_valid, offset_index, busy, 6'h00, model_sticky};
      ADDR_IRQ_EN: value[1:0] = model_irq_enable;
      ADDR_REG:    value[15:0] = model_reg;
      ADDR_BLOCKS: value[15:0] = model_blocks;
      default:     value = 'x;
    endcase
    return value;
  endfunction

  // ====================================================================
  // Core-side events
  // ====================================================================

  // Sets are pulsed only while no clearing write is in flight, except in
  // the set-wins sweep, which follows the acknowledge edge itself.
  task automatic pulse_sets(input logic block_done, input logic framing_error);
    @(negedge core_clk);
    block_done_set    = block_done;
    framing_error_set = framing_error;
    @(negedge core_clk);
    block_done_set    = 1'b0;
    framing_error_set = 1'b0;
    if (block_done) begin
      model_blocks = model_blocks + 16'd1;
      model_sticky[0] = 1'b1;
    end
    if (framing_error) begin
      model_sticky[1] = 1'b1;
    end
    @(negedge hclk);
  endtask

  // ====================================================================
  // AHB master
  // ====================================================================

  // Called at a falling edge of hclk, where it drives and samples. Returns in the cycle
  // that completes the transfer, so a following call is pipelined.
  int last_waits;

  task automatic ahb(input logic write, input logic [11:0] addr, input logic [2:0] size,
                     input logic [31:0] wdata, output logic [31:0] rdata, output int resp);
    logic error_first;

    last_waits  = 0;
    error_first = 1'b0;
    hsel   = 1'b1;
    haddr  = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize  = size;

    while (!hreadyout) begin
      @(negedge hclk);
      if (!hresetn) begin
        hsel   = 1'b0;
        htrans = 2'b00;
        resp   = ABORTED;
        return;
      end
    end

    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    while (!hreadyout) begin
      if (!hresetn) begin
        resp = ABORTED;
        return;
      end
      last_waits++;
      error_first = hresp;
      @(negedge hclk);
    end
    if (!hresetn) begin
      resp = ABORTED;
      return;
    end

    rdata = hrdata;
    resp  = hresp ? ERROR : OKAY;
    if (hresp && !error_first) begin
      fail("ERROR response without its first cycle");
    end
    if (error_first && !hresp) begin
      fail("second ERROR cycle missing");
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge hclk);
    end
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    int          resp;
    ahb(1'b1, addr, 3'b010, data, rdata, resp);
    if (resp != OKAY) begin
      fail($sformatf("write %03h answered %0d", addr, resp));
    end
    case (addr)
      ADDR_CTRL:   model_enable     = data[0];
      ADDR_STATUS: model_sticky     = model_sticky & ~data[1:0];
      ADDR_IRQ_EN: model_irq_enable = data[1:0];
      ADDR_REG:    model_reg        = {1'b0, data[14:0]};
      default: ;
    endcase
  endtask

  task automatic check_reg(input logic [11:0] addr);
    logic [31:0] rdata;
    int          resp;
    ahb(1'b0, addr, 3'b010, 32'h0, rdata, resp);
    if (resp != OKAY) begin
      fail($sformatf("read %03h answered %0d", addr, resp));
    end else if (rdata !== model_read(addr)) begin
      fail($sformatf("read %03h gave %08h, expected %08h", addr, rdata, model_read(addr)));
    end
  endtask

  task automatic check_all;
    check_reg(ADDR_ID);
    check_reg(ADDR_CTRL);
    check_reg(ADDR_STATUS);
    check_reg(ADDR_IRQ_EN);
    check_reg(ADDR_REG);
    check_reg(ADDR_BLOCKS);
  endtask

  task automatic expect_error(input logic write, input logic [11:0] addr, input logic [2:0] size);
    logic [31:0] rdata;
    int          resp;
    ahb(write, addr, size, 32'hFFFF_FFFF, rdata, resp);
    if (resp != ERROR) begin
      fail($sformatf("access %03h size %0d not answered with ERROR", addr, size));
    end
  endtask

  // ====================================================================
  // Reset helpers
  // ====================================================================

  // hresetn is released just after a rising edge of hclk, as an AHB-Lite
  // reset controller does, so it may be held up to one period longer.
  task automatic release_hresetn;
    @(posedge hclk);
    #(HCLK_OUTPUT);
    hresetn = 1'b1;
  endtask

  task automatic start_both_resets;
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    #(RESET_MIN);
    core_rst_n = 1'b1;
    release_hresetn();
    model_reset();
  endtask

  // The master drives its first address phase in the cycle that starts at
  // the hresetn release, so the bridge samples it at the next rising edge.
  task automatic after_hclk_release;
    @(negedge hclk);
  endtask

  // ====================================================================
  // Reset sweep
  // ====================================================================

  // domain 0: hresetn alone, 1: core_rst_n alone, 2: both
  task automatic reset_trial(input int domain, input logic odd, input real delay);
    logic [31:0] rdata;
    logic [15:0] previous;
    logic [15:0] target;
    int          resp;
    realtime     done_time;
    realtime     reset_time;

    // random start state
    write_reg(ADDR_CTRL, 32'($urandom_range(0, 1)));
    write_reg(ADDR_IRQ_EN, 32'($urandom_range(0, 3)));
    write_reg(ADDR_REG, 32'($urandom));
    idle(1);
    pulse_sets(1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)));
    busy         = 1'($urandom_range(0, 1));
    offset_index = 2'($urandom_range(0, 3));
    offset_valid = 1'($urandom_range(0, 1));
    idle(1);
    while (req_toggle != odd) begin
      check_reg(ADDR_ID);
    end
    previous = model_reg;
    target   = previous;
    while (target == previous || target == 16'h0040) begin
      target = {1'b0, 15'($urandom)};
    end

    done_time  = 0.0;
    reset_time = 0.0;
    fork
      begin
        ahb(1'b1, ADDR_REG, 3'b010, {17'($urandom), target[14:0]}, rdata, resp);
        done_time = $realtime;
      end
      begin
        #(delay);
        reset_time = $realtime;
        if (domain != 1) begin
          hresetn = 1'b0;
        end
        if (domain != 0) begin
          core_rst_n = 1'b0;
        end
        #(RESET_MIN - HCLK_OUTPUT);
        fork
          begin
            #(HCLK_OUTPUT);
            core_rst_n = 1'b1;
          end
          if (domain != 1) begin
            release_hresetn();
          end
        join
      end
    join

    // the interrupted master stays idle until the reset has ended
    wait (hresetn && core_rst_n);
    if (domain != 1) begin
      if (resp != ABORTED && done_time > reset_time) begin
        fail("transfer survived hresetn");
      end
      after_hclk_release();
    end else begin
      if (resp == OKAY && done_time > reset_time) begin
        okay_in_core_reset++;
      end
      @(negedge hclk);
    end

    // expected state of the written register
    if (domain == 0) begin
      if (resp == OKAY) begin
        model_reg = target;
      end
    end else begin
      model_reset();
    end

    // first access right after the reset, then the whole map
    ahb(1'b0, ADDR_REG, 3'b010, 32'h0, rdata, resp);
    if (resp == OKAY && last_waits == 0) begin
      fail("first access after the reset answered without being taken");
    end
    if (domain == 0) begin
      if (resp != OKAY) begin
        fail("first access after hresetn not OKAY");
      end else if (rdata[15:0] == target) begin
        model_reg = target;
      end else if (rdata[15:0] != previous) begin
        fail($sformatf("REG %04h after hresetn, neither %04h nor %04h", rdata[15:0], previous, target));
      end
    end else begin
      if (resp == OKAY && rdata[15:0] != 16'h0040) begin
        fail($sformatf("REG %04h after core reset", rdata[15:0]));
      end
      // the core may still be in reset as the bridge sees it
      while (resp != OKAY) begin
        idle(1);
        ahb(1'b0, ADDR_REG, 3'b010, 32'h0, rdata, resp);
      end
    end
    check_all();

    // no request may be left open by the reset
    idle(16);
    if (req_toggle != ack_toggle) begin
      fail("request and acknowledge toggles differ after the reset");
    end
  endtask

  // ====================================================================
  // Set meets clear
  // ====================================================================

  // Pulses a set in core cycle offset (counted from the request toggle)
  // and judges the sticky bit against the edge that executed the clear.
  task automatic set_meets_clear(input int offset);
    logic [31:0] rdata;
    int          resp;
    int          set_edge;
    int          clear_edge;
    int          edge_count;
    logic        ack_before;

    pulse_sets(1'b1, 1'b0);
    idle(2);
    set_edge   = -1;
    clear_edge = -1;
    ack_before = ack_toggle;
    fork
      begin
        ahb(1'b1, ADDR_STATUS, 3'b010, 32'h1, rdata, resp);
      end
      begin
        @(req_toggle);
        edge_count = 0;
        while (clear_edge < 0 || edge_count <= offset) begin
          @(negedge core_clk);
          block_done_set = (edge_count == offset);
          @(posedge core_clk);
          if (block_done_set) begin
            set_edge = edge_count;
          end
          #0.1;
          if (ack_toggle != ack_before && clear_edge < 0) begin
            clear_edge = edge_count;
          end
          edge_count++;
        end
        @(negedge core_clk);
        block_done_set = 1'b0;
      end
    join
    model_blocks++;
    if (resp != OKAY) begin
      fail("clearing write not OKAY");
    end
    model_sticky[0] = (set_edge >= clear_edge);
    if (set_edge == clear_edge) begin
      set_wins++;
    end
    check_reg(ADDR_STATUS);
  endtask

  // ====================================================================
  // Interrupt after a clearing write
  // ====================================================================

  task automatic irq_clear(input logic [11:0] addr, input logic [31:0] data);
    write_reg(addr, data);
    @(posedge hclk);
    #0.5;
    if (irq !== 1'b0) begin
      fail($sformatf("irq still high after the write to %03h completed", addr));
    end
    @(negedge hclk);
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  logic [31:0] rdata;
  int          resp;
  int          read_waits;
  int          write_waits;
  int          status_waits;
  int          first_write_waits;
  int          trials;

  initial begin
    #(HCLK_HALF * 2 + 0.7);
    start_both_resets();
    after_hclk_release();
    while (!core_rst_n_sync) begin
      @(negedge hclk);
    end
    idle(3);

    // reset values
    check_all();

    // every register written and read
    ahb(1'b0, ADDR_ID, 3'b010, 32'h0, rdata, resp);
    read_waits = last_waits;
    write_reg(ADDR_REG, 32'hFFFF_1234);
    write_waits = last_waits;
    check_all();
    write_reg(ADDR_CTRL, 32'hFFFF_FFFF);
    write_reg(ADDR_IRQ_EN, 32'hFFFF_FFFF);
    write_reg(ADDR_REG, 32'h0000_BEEF);
    write_reg(ADDR_ID, 32'h1234_5678);
    write_reg(ADDR_BLOCKS, 32'h0000_5555);
    busy         = 1'b1;
    offset_index = 2'd2;
    offset_valid = 1'b1;
    check_all();
    write_reg(ADDR_CTRL, 32'h0000_0000);
    write_reg(ADDR_IRQ_EN, 32'h0000_0001);
    check_all();

    // REG bit 15 ignores writes
    write_reg(ADDR_REG, 32'h0000_FFFF);
    check_reg(ADDR_REG);
    if (reg_value !== 16'h7FFF) begin
      fail($sformatf("reg_value %04h after writing FFFF", reg_value));
    end

    // write in the first cycle after hresetn alone
    hresetn = 1'b0;
    #(RESET_MIN - HCLK_OUTPUT);
    release_hresetn();
    after_hclk_release();
    write_reg(ADDR_REG, 32'h0000_1357);
    first_write_waits = last_waits;
    if (last_waits == 0) begin
      fail("write in the first cycle after hresetn not taken");
    end
    check_all();

    // pipelined transfers
    ahb(1'b1, ADDR_REG, 3'b010, 32'h0000_25A5, rdata, resp);
    model_reg = 16'h25A5;
    ahb(1'b0, ADDR_REG, 3'b010, 32'h0, rdata, resp);
    if (resp != OKAY || rdata !== 32'h0000_25A5) begin
      fail("pipelined read after write");
    end
    ahb(1'b0, ADDR_ID, 3'b010, 32'h0, rdata, resp);
    if (resp != OKAY || rdata !== 32'h0D4D_0A00) begin
      fail("pipelined read of ID");
    end

    // unmapped addresses and sizes
    expect_error(1'b1, 12'h018, 3'b010);
    expect_error(1'b0, 12'h018, 3'b010);
    expect_error(1'b1, 12'h011, 3'b010);
    expect_error(1'b1, 12'hFFC, 3'b010);
    expect_error(1'b0, 12'h100, 3'b010);
    expect_error(1'b1, ADDR_REG, 3'b000);
    expect_error(1'b1, ADDR_REG, 3'b001);
    expect_error(1'b0, ADDR_CTRL, 3'b011);
    ahb(1'b0, ADDR_REG, 3'b010, 32'h0, rdata, resp);
    if (resp != OKAY || rdata !== 32'h0000_25A5) begin
      fail("access after ERROR");
    end
    idle(1);
    check_all();

    // sticky bits, counter and write-one-to-clear
    repeat (5) begin
      pulse_sets(1'b1, 1'b0);
    end
    pulse_sets(1'b0, 1'b1);
    check_all();
    write_reg(ADDR_STATUS, 32'h0000_0001);
    status_waits = last_waits;
    check_all();
    pulse_sets(1'b1, 1'b0);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFE);
    check_all();
    write_reg(ADDR_STATUS, 32'h0000_0003);
    check_all();

    // set meeting a clear
    for (int offset = 0; offset < 10; offset++) begin
      set_meets_clear(offset);
    end
    if (set_wins == 0) begin
      fail("no set met a clear in the same cycle");
    end

    // interrupt
    write_reg(ADDR_IRQ_EN, 32'h3);
    pulse_sets(1'b1, 1'b1);
    idle(4);
    if (irq !== 1'b1) begin
      fail("irq not raised");
    end
    write_reg(ADDR_STATUS, 32'h1);
    idle(4);
    if (irq !== 1'b1) begin
      fail("irq lost the framing error");
    end
    irq_clear(ADDR_STATUS, 32'h2);
    pulse_sets(1'b0, 1'b1);
    idle(4);
    irq_clear(ADDR_IRQ_EN, 32'h1);
    write_reg(ADDR_STATUS, 32'h3);
    check_all();

    // resets of one domain, of the other and of both
    trials = 0;
    for (int domain = 0; domain < 3; domain++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (real delay = 0.0; delay < 260.0; delay = delay + 5.0) begin
          @(negedge hclk);
          reset_trial(domain, 1'(parity), delay + $urandom_range(0, 999) / 1000.0);
          trials++;
        end
      end
    end

    $display("FIGURE read_wait_cycles %0d", read_waits);
    $display("FIGURE write_wait_cycles %0d", write_waits);
    $display("FIGURE status_write_wait_cycles %0d", status_waits);
    $display("FIGURE first_cycle_write_wait_cycles %0d", first_write_waits);
    $display("FIGURE reset_trials %0d", trials);
    $display("FIGURE okay_in_core_reset %0d", okay_in_core_reset);
    $display("FIGURE irq_changes %0d", irq_changes);
    $display("FIGURE irq_worst_hclk_edges %0d", irq_edges_worst);
    if (irq_changes == 0) begin
      fail("no irq change measured");
    end
    $display("FIGURE set_wins %0d", set_wins);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // ====================================================================
  // Interrupt latency
  // ====================================================================

  // hclk rising edges from an irq_core change until irq follows. Four is
  // the bound without a late synchronizer stage, which simulation never
  // shows.
  localparam int IRQ_EDGES_MAX = 4;

  int irq_edges_worst = 0;
  int irq_changes     = 0;

  always @(irq_core) begin
    logic target_level;
    int   edges;
    target_level = irq_core;
    edges        = 0;
    while (irq !== target_level && irq_core === target_level && hresetn) begin
      @(posedge hclk or irq_core or negedge hresetn);
      if (hclk && irq_core === target_level && hresetn) begin
        edges++;
      end
      #0.1;
    end
    if (irq === target_level && irq_core === target_level) begin
      irq_changes++;
      if (edges > irq_edges_worst) begin
        irq_edges_worst = edges;
      end
      if (edges > IRQ_EDGES_MAX) begin
        fail($sformatf("irq followed irq_core after %0d hclk edges", edges));
      end
    end
  end

  // ====================================================================
  // Watchdog
  // ====================================================================

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
