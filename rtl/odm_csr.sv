// ----------------------------------------------------------------------
// odm_csr.sv
// Control and status registers in the core domain
// ----------------------------------------------------------------------

module odm_csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hrst_n_hclk,
  input  logic        test_mode,

  input  logic        req_toggle,
  input  logic [11:0] req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,
  output logic        ack_error,

  output logic        ctrl_enable,
  output logic [15:0] reg_value,
  output logic        irq_core,

  input  logic        block_done_set,
  input  logic        framing_error_set,
  input  logic        busy,
  input  logic [1:0]  offset_index,
  input  logic        offset_valid
);

  // ====================================================================
  // Register map
  // ====================================================================

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_EN = 12'h00C;
  localparam logic [11:0] ADDR_REG    = 12'h010;
  localparam logic [11:0] ADDR_BLOCKS = 12'h014;

  localparam logic [31:0] ID_VALUE    = 32'h0D4D_0A00;
  localparam logic [14:0] REG_RESET   = 15'h0040;

  // ====================================================================
  // AHB reset copy and crossing reset
  // ====================================================================

  logic hclk_up;
  logic crossing_rst_n;

  // No reset on the copy, so it is valid as soon as rst_n is released
  odm_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_hclk_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (hrst_n_hclk),
    .q     (hclk_up)
  );

  // The copy is a scan flop, so in test mode it must not reach the
  // asynchronous clears of the crossing flops during shift.
  assign crossing_rst_n = rst_n & (hclk_up | test_mode);

  // ====================================================================
  // Request synchronizer
  // ====================================================================

  logic req_sync;
  logic req_last;
  logic access;

  odm_sync #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (crossing_rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  always_ff @(posedge clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      req_last <= 1'b0;
    end else begin
      req_last <= req_sync;
    end
  end

  assign access = req_sync ^ req_last;

  // ====================================================================
  // Address decode
  // ====================================================================

  logic select_id;
  logic select_ctrl;
  logic select_status;
  logic select_irq_en;
  logic select_reg;
  logic select_blocks;
  logic mapped;

  assign select_id     = (req_addr == ADDR_ID);
  assign select_ctrl   = (req_addr == ADDR_CTRL);
  assign select_status = (req_addr == ADDR_STATUS);
  assign select_irq_en = (req_addr == ADDR_IRQ_EN);
  assign select_reg    = (req_addr == ADDR_REG);
  assign select_blocks = (req_addr == ADDR_BLOCKS);

  assign mapped = select_id | select_ctrl | select_status | select_irq_en | select_reg | select_blocks;

  logic write_ctrl;
  logic write_status;
  logic write_irq_en;
  logic write_reg;

  assign write_ctrl   = access & req_write & select_ctrl;
  assign write_status = access & req_write & select_status;
  assign write_irq_en = access & req_write & select_irq_en;
  assign write_reg    = access & req_write & select_reg;

  // ====================================================================
  // Registers
  // ====================================================================

  logic [14:0] regularization;
  logic [1:0]  sticky;
  logic [1:0]  sticky_next;
  logic [1:0]  irq_enable;
  logic [1:0]  irq_enable_next;
  logic [15:0] blocks;

  // A hardware set in the cycle of a clearing write wins
  assign sticky_next[0] = block_done_set    | (sticky[0] & ~(write_status & req_wdata[0]));
  assign sticky_next[1] = framing_error_set | (sticky[1] & ~(write_status & req_wdata[1]));

  assign irq_enable_next = write_irq_en ? req_wdata[1:0] : irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable    <= 1'b0;
      regularization <= REG_RESET;
      sticky         <= 2'b00;
      irq_enable     <= 2'b00;
      irq_core       <= 1'b0;
      blocks         <= '0;
    end else begin
      if (write_ctrl) begin
        ctrl_enable <= req_wdata[0];
      end
      if (write_reg) begin
        regularization <= req_wdata[14:0];
      end
      sticky     <= sticky_next;
      irq_enable <= irq_enable_next;
      irq_core   <= |(sticky_next & irq_enable_next);
      if (block_done_set) begin
        blocks <= blocks + 16'd1;
      end
    end
  end

  // REG stops at 15 bits so that the solver, which reads it as a signed
  // pivot substitute, always sees a positive value.
  assign reg_value = {1'b0, regularization};

  // ====================================================================
  // Read data and acknowledge
  // ====================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = ID_VALUE;
    end
    if (select_ctrl) begin
      read_value[0] = ctrl_enable;
    end
    if (select_status) begin
      read_value[1:0]  = sticky;
      read_value[8]    = busy;
      read_value[10:9] = offset_index;
      read_value[11]   = offset_valid;
    end
    if (select_irq_en) begin
      read_value[1:0] = irq_enable;
    end
    if (select_reg) begin
      read_value[14:0] = regularization;
    end
    if (select_blocks) begin
      read_value[15:0] = blocks;
    end
  end

  always_ff @(posedge clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (access) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  // Held for the bridge, which samples them only after the toggle
  always_ff @(posedge clk) begin
    if (access) begin
      ack_rdata <= read_value;
      ack_error <= ~mapped;
    end
  end

endmodule
