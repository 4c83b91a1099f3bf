// ----------------------------------------------------------------------
// odm_ahb_bridge.sv
// AHB-Lite slave and request crossing to the core
// ----------------------------------------------------------------------

module odm_ahb_bridge (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        core_rst_n_core,
  input  logic        test_mode,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        req_toggle,
  output logic [11:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,

  input  logic        irq_core,
  output logic        irq
);

  // ====================================================================
  // Core reset copy and crossing reset
  // ====================================================================

  logic core_up;
  logic crossing_rst_n;

  // The copy has no reset of its own so that it already shows the core
  // state in the first cycle after hrst_n is released.
  odm_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_core_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_rst_n_core),
    .q     (core_up)
  );

  // Toggle, acknowledge stages and edge detector are held clear while
  // either domain is in reset, so no access is replayed afterwards.
  // The copy is a scan flop, so in test mode it must not reach the
  // asynchronous clears of the crossing flops during shift.
  assign crossing_rst_n = hrst_n & (core_up | test_mode);

  // ====================================================================
  // Acknowledge synchronizer
  // ====================================================================

  logic ack_sync;
  logic ack_last;
  logic ack_seen;

  odm_sync #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (crossing_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  always_ff @(posedge hclk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      ack_last <= 1'b0;
    end else begin
      ack_last <= ack_sync;
    end
  end

  assign ack_seen = ack_sync ^ ack_last;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WAIT,
    HOLD,
    ERROR
  } state_t;

  state_t state;

  // ====================================================================
  // Address phase
  // ====================================================================

  logic address_phase;
  logic size_ok;

  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];

  // Held request registers
  always_ff @(posedge hclk) begin
    if ((state == IDLE) && address_phase) begin
      req_addr  <= ahb_haddr;
      req_write <= ahb_hwrite;
      size_ok   <= (ahb_hsize == 3'b010);
    end
  end

  // ====================================================================
  // Transfer state
  // ====================================================================

  logic launch;
  logic irq_write;

  assign launch    = (state == DECODE) & size_ok & core_up;
  assign irq_write = req_write & ((req_addr == 12'h008) | (req_addr == 12'h00C));

  // hrst_n comes straight from hresetn, which AHB-Lite releases
  // synchronously to hclk. A synchronizer here would lose a transfer taken
  // in the first cycle after the release.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      state         <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (address_phase) begin
            state         <= DECODE;
            ahb_hreadyout <= 1'b0;
          end else begin
            ahb_hreadyout <= 1'b1;
          end
        end

        DECODE: begin
          if (launch) begin
            state <= WAIT;
          end else begin
            state     <= ERROR;
            ahb_hresp <= 1'b1;
          end
        end

        WAIT: begin
          if (!core_up) begin
            state     <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (ack_seen) begin
            ahb_hrdata <= ack_rdata;
            if (ack_error) begin
              state     <= ERROR;
              ahb_hresp <= 1'b1;
            end else if (irq_write) begin
              state <= HOLD;
            end else begin
              state         <= IDLE;
              ahb_hreadyout <= 1'b1;
            end
          end
        end

        HOLD: begin
          state         <= IDLE;
          ahb_hreadyout <= 1'b1;
        end

        ERROR: begin
          state         <= IDLE;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          state         <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
        end
      endcase
    end
  end

  // ====================================================================
  // Request toggle and write data
  // ====================================================================

  always_ff @(posedge hclk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      req_toggle <= 1'b0;
    end else if (launch) begin
      req_toggle <= ~req_toggle;
    end
  end

  always_ff @(posedge hclk) begin
    if (launch) begin
      req_wdata <= ahb_hwdata;
    end
  end

  // ====================================================================
  // Interrupt
  // ====================================================================

  logic irq_sync;

  odm_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_irq_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (irq_core),
    .q     (irq_sync)
  );

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

endmodule
