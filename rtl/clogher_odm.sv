// ----------------------------------------------------------------------
// clogher_odm.sv
// Four-hydrophone OFDM demodulator, top level
// ----------------------------------------------------------------------

module clogher_odm (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic [31:0]  s_axis_tdata,
  input  logic [1:0]   s_axis_tid,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [47:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic [143:0] link_in,
  output logic [143:0] link_out,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ====================================================================
  // Resets
  // ====================================================================

  logic core_rst_n_sync;

  odm_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  // ====================================================================
  // Control registers and AHB bridge
  // ====================================================================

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
  logic        block_done;
  logic        framing_error;
  logic        busy;
  logic [1:0]  offset_index;
  logic        offset_valid;

  odm_ahb_bridge u_ahb_bridge (
    .hclk            (hclk),
    .hrst_n          (hresetn),
    .core_rst_n_core (core_rst_n_sync),
    .test_mode       (test_mode),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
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
    .test_mode         (test_mode),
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
    .block_done_set    (block_done),
    .framing_error_set (framing_error),
    .busy              (busy),
    .offset_index      (offset_index),
    .offset_valid      (offset_valid)
  );

  // ====================================================================
  // Sequencer and unit clocks
  // ====================================================================

  logic        ing_enable;
  logic        ing_block_done;
  logic [3:0]  tail_we;
  logic [3:0]  tail_zero;
  logic [31:0] tail_wdata;
  logic [3:0]  tail_shift;
  logic [127:0] tail_word;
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

  odm_sequencer u_sequencer (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .ctrl_enable    (ctrl_enable),
    .ing_enable     (ing_enable),
    .ing_block_done (ing_block_done),
    .prev_offset    (prev_offset),
    .prev_valid     (prev_valid),
    .hb_owner_fft   (hb_owner_fft),
    .fft_start      (fft_start),
    .fft_final      (fft_final),
    .fft_offset     (fft_offset),
    .fft_src_done   (fft_src_done),
    .fft_done       (fft_done),
    .null_energy    (null_energy),
    .null_valid     (null_valid),
    .fft_busy       (fft_busy),
    .est_start      (est_start),
    .est_done       (est_done),
    .est_busy       (est_busy),
    .ldl_start      (ldl_start),
    .ldl_nm_free    (ldl_nm_free),
    .ldl_busy       (ldl_busy),
    .nm_owner_ldl   (nm_owner_ldl),
    .fft_clk_en     (fft_clk_en),
    .est_clk_en     (est_clk_en),
    .ldl_clk_en     (ldl_clk_en),
    .busy           (busy),
    .offset_index   (offset_index),
    .offset_valid   (offset_valid)
  );

  logic fft_clk;
  logic est_clk;
  logic ldl_clk;

  odm_clock_gate u_fft_clock_gate (
    .clk         (core_clk),
    .enable      (fft_clk_en),
    .test_enable (scan_en),
    .gclk        (fft_clk)
  );

  odm_clock_gate u_est_clock_gate (
    .clk         (core_clk),
    .enable      (est_clk_en),
    .test_enable (scan_en),
    .gclk        (est_clk)
  );

  odm_clock_gate u_ldl_clock_gate (
    .clk         (core_clk),
    .enable      (ldl_clk_en),
    .test_enable (scan_en),
    .gclk        (ldl_clk)
  );

  // ====================================================================
  // Hydrophone buffers
  // ====================================================================

  logic [3:0]   ing_hb_en;
  logic [3:0]   ing_hb_we;
  logic [31:0]  ing_hb_addr;
  logic [127:0] ing_hb_wdata;
  logic [3:0]   fft_hb_en;
  logic [31:0]  fft_hb_addr;
  logic [127:0] hb_rdata;

  logic [3:0]   hb_en;
  logic [3:0]   hb_we;
  logic [31:0]  hb_addr;

  // Ingress owns the buffers unless the transform reads them
  assign hb_en   = hb_owner_fft ? fft_hb_en   : ing_hb_en;
  assign hb_we   = hb_owner_fft ? 4'b0000     : ing_hb_we;
  assign hb_addr = hb_owner_fft ? fft_hb_addr : ing_hb_addr;

  odm_sram_sp256x32 hb0 (
    .clk   (core_clk),
    .en    (hb_en[0]),
    .we    (hb_we[0]),
    .addr  (hb_addr[7:0]),
    .wdata (ing_hb_wdata[31:0]),
    .rdata (hb_rdata[31:0])
  );

  odm_sram_sp256x32 hb1 (
    .clk   (core_clk),
    .en    (hb_en[1]),
    .we    (hb_we[1]),
    .addr  (hb_addr[15:8]),
    .wdata (ing_hb_wdata[63:32]),
    .rdata (hb_rdata[63:32])
  );

  odm_sram_sp256x32 hb2 (
    .clk   (core_clk),
    .en    (hb_en[2]),
    .we    (hb_we[2]),
    .addr  (hb_addr[23:16]),
    .wdata (ing_hb_wdata[95:64]),
    .rdata (hb_rdata[95:64])
  );

  odm_sram_sp256x32 hb3 (
    .clk   (core_clk),
    .en    (hb_en[3]),
    .we    (hb_we[3]),
    .addr  (hb_addr[31:24]),
    .wdata (ing_hb_wdata[127:96]),
    .rdata (hb_rdata[127:96])
  );

  // ====================================================================
  // Ingress
  // ====================================================================

  odm_ingress u_ingress (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .enable        (ing_enable),
    .prev_offset   (prev_offset),
    .prev_valid    (prev_valid),
    .hb_en         (ing_hb_en),
    .hb_we         (ing_hb_we),
    .hb_addr       (ing_hb_addr),
    .hb_wdata      (ing_hb_wdata),
    .hb_rdata      (hb_rdata),
    .block_done    (ing_block_done),
    .framing_error (framing_error),
    .tail_we       (tail_we),
    .tail_zero     (tail_zero),
    .tail_wdata    (tail_wdata)
  );

  odm_tail_store u_tail_store (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .test_enable (scan_en),
    .write_en    (tail_we),
    .write_zero  (tail_zero),
    .write_data  (tail_wdata),
    .read_shift  (tail_shift),
    .tail_word   (tail_word)
  );

  // ====================================================================
  // Transform and its banks
  // ====================================================================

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

  logic         est_rd_en;
  logic [7:0]   est_rd_carrier;
  logic [127:0] est_rd_data;
  logic         est_mul_en;
  logic [143:0] est_mul_a;
  logic [143:0] est_mul_b;
  logic [335:0] est_mul_sum;
  logic [335:0] est_mul_carry;

  odm_fft u_fft (
    .clk            (fft_clk),
    .rst_n          (core_rst_n_sync),
    .start          (fft_start),
    .final_pass     (fft_final),
    .offset         (fft_offset),
    .busy           (fft_busy),
    .src_done       (fft_src_done),
    .done           (fft_done),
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

  odm_sram_dp256x32 fb0 (
    .clk     (fft_clk),
    .a_en    (fb_a_en[0]),
    .a_we    (fb_a_we[0]),
    .a_addr  (fb_a_addr[7:0]),
    .a_wdata (fb_a_wdata[31:0]),
    .a_rdata (fb_a_rdata[31:0]),
    .b_en    (fb_b_en[0]),
    .b_we    (fb_b_we[0]),
    .b_addr  (fb_b_addr[7:0]),
    .b_wdata (fb_b_wdata[31:0]),
    .b_rdata (fb_b_rdata[31:0])
  );

  odm_sram_dp256x32 fb1 (
    .clk     (fft_clk),
    .a_en    (fb_a_en[1]),
    .a_we    (fb_a_we[1]),
    .a_addr  (fb_a_addr[15:8]),
    .a_wdata (fb_a_wdata[63:32]),
    .a_rdata (fb_a_rdata[63:32]),
    .b_en    (fb_b_en[1]),
    .b_we    (fb_b_we[1]),
    .b_addr  (fb_b_addr[15:8]),
    .b_wdata (fb_b_wdata[63:32]),
    .b_rdata (fb_b_rdata[63:32])
  );

  odm_sram_dp256x32 fb2 (
    .clk     (fft_clk),
    .a_en    (fb_a_en[2]),
    .a_we    (fb_a_we[2]),
    .a_addr  (fb_a_addr[23:16]),
    .a_wdata (fb_a_wdata[95:64]),
    .a_rdata (fb_a_rdata[95:64]),
    .b_en    (fb_b_en[2]),
    .b_we    (fb_b_we[2]),
    .b_addr  (fb_b_addr[23:16]),
    .b_wdata (fb_b_wdata[95:64]),
    .b_rdata (fb_b_rdata[95:64])
  );

  odm_sram_dp256x32 fb3 (
    .clk     (fft_clk),
    .a_en    (fb_a_en[3]),
    .a_we    (fb_a_we[3]),
    .a_addr  (fb_a_addr[31:24]),
    .a_wdata (fb_a_wdata[127:96]),
    .a_rdata (fb_a_rdata[127:96]),
    .b_en    (fb_b_en[3]),
    .b_we    (fb_b_we[3]),
    .b_addr  (fb_b_addr[31:24]),
    .b_wdata (fb_b_wdata[127:96]),
    .b_rdata (fb_b_rdata[127:96])
  );

  // ====================================================================
  // Channel estimator
  // ====================================================================

  logic        est_nm0_en;
  logic        est_nm0_we;
  logic [7:0]  est_nm0_addr;
  logic [63:0] est_nm0_wdata;
  logic        est_nm1_en;
  logic        est_nm1_we;
  logic [7:0]  est_nm1_addr;
  logic [63:0] est_nm1_wdata;
  logic [63:0] nm0_rdata;
  logic [63:0] nm1_rdata;

  odm_estimator u_estimator (
    .clk        (est_clk),
    .rst_n      (core_rst_n_sync),
    .start      (est_start),
    .done       (est_done),
    .busy       (est_busy),
    .rd_en      (est_rd_en),
    .rd_carrier (est_rd_carrier),
    .rd_data    (est_rd_data),
    .mul_en     (est_mul_en),
    .mul_a      (est_mul_a),
    .mul_b      (est_mul_b),
    .mul_sum    (est_mul_sum),
    .mul_carry  (est_mul_carry),
    .nm0_en     (est_nm0_en),
    .nm0_we     (est_nm0_we),
    .nm0_addr   (est_nm0_addr),
    .nm0_wdata  (est_nm0_wdata),
    .nm0_rdata  (nm0_rdata),
    .nm1_en     (est_nm1_en),
    .nm1_we     (est_nm1_we),
    .nm1_addr   (est_nm1_addr),
    .nm1_wdata  (est_nm1_wdata),
    .nm1_rdata  (nm1_rdata)
  );

  // ====================================================================
  // Normal-matrix memories
  // ====================================================================

  logic        ldl_nm0_en;
  logic        ldl_nm0_we;
  logic [7:0]  ldl_nm0_addr;
  logic [63:0] ldl_nm0_wdata;
  logic        ldl_nm1_en;
  logic        ldl_nm1_we;
  logic [7:0]  ldl_nm1_addr;
  logic [63:0] ldl_nm1_wdata;

  logic        nm0_en;
  logic        nm0_we;
  logic [7:0]  nm0_addr;
  logic [63:0] nm0_wdata;
  logic        nm1_en;
  logic        nm1_we;
  logic [7:0]  nm1_addr;
  logic [63:0] nm1_wdata;

  // The estimator fills the system, then the factorization owns it
  assign nm0_en    = nm_owner_ldl ? ldl_nm0_en    : est_nm0_en;
  assign nm0_we    = nm_owner_ldl ? ldl_nm0_we    : est_nm0_we;
  assign nm0_addr  = nm_owner_ldl ? ldl_nm0_addr  : est_nm0_addr;
  assign nm0_wdata = nm_owner_ldl ? ldl_nm0_wdata : est_nm0_wdata;
  assign nm1_en    = nm_owner_ldl ? ldl_nm1_en    : est_nm1_en;
  assign nm1_we    = nm_owner_ldl ? ldl_nm1_we    : est_nm1_we;
  assign nm1_addr  = nm_owner_ldl ? ldl_nm1_addr  : est_nm1_addr;
  assign nm1_wdata = nm_owner_ldl ? ldl_nm1_wdata : est_nm1_wdata;

  odm_sram_sp256x64 nm0 (
    .clk   (core_clk),
    .en    (nm0_en),
    .we    (nm0_we),
    .addr  (nm0_addr),
    .wdata (nm0_wdata),
    .rdata (nm0_rdata)
  );

  odm_sram_sp256x64 nm1 (
    .clk   (core_clk),
    .en    (nm1_en),
    .we    (nm1_we),
    .addr  (nm1_addr),
    .wdata (nm1_wdata),
    .rdata (nm1_rdata)
  );

  // ====================================================================
  // Factorization and substitution
  // ====================================================================

  logic        sym_valid;
  logic        sym_ready;
  logic [7:0]  sym_carrier;
  logic [47:0] sym_data;
  logic        sym_last;

  odm_ldl u_ldl (
    .clk         (ldl_clk),
    .rst_n       (core_rst_n_sync),
    .start       (ldl_start),
    .busy        (ldl_busy),
    .nm_free     (ldl_nm_free),
    .reg_value   (reg_value),
    .nm0_en      (ldl_nm0_en),
    .nm0_we      (ldl_nm0_we),
    .nm0_addr    (ldl_nm0_addr),
    .nm0_wdata   (ldl_nm0_wdata),
    .nm0_rdata   (nm0_rdata),
    .nm1_en      (ldl_nm1_en),
    .nm1_we      (ldl_nm1_we),
    .nm1_addr    (ldl_nm1_addr),
    .nm1_wdata   (ldl_nm1_wdata),
    .nm1_rdata   (nm1_rdata),
    .sym_valid   (sym_valid),
    .sym_ready   (sym_ready),
    .sym_carrier (sym_carrier),
    .sym_data    (sym_data),
    .sym_last    (sym_last)
  );

  // ====================================================================
  // Symbol stream
  // ====================================================================

  odm_egress u_egress (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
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

  // ====================================================================
  // SoC link
  // ====================================================================

  odm_link u_link (
    .clk      (core_clk),
    .link_in  (link_in),
    .link_out (link_out)
  );

  // ====================================================================
  // Scan
  // ====================================================================

  // Chains are stitched in the flow, which connects scan_in and scan_out
  assign scan_out = 16'h0000;

endmodule
