// ----------------------------------------------------------------------
// odm_egress.sv
// Symbol stream output with data-carrier filter
// ----------------------------------------------------------------------

module odm_egress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [7:0]  sym_carrier,
  input  logic [47:0] sym_data,
  input  logic        sym_last,

  output logic [47:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic        block_done
);

  // ====================================================================
  // Carrier filter
  // ====================================================================

  logic data_carrier;

  always_comb begin
    case (sym_carrier[3:0])
      4'd1, 4'd2, 4'd3, 4'd5, 4'd11, 4'd13, 4'd14, 4'd15: data_carrier = 1'b1;
      default:                                              data_carrier = 1'b0;
    endcase
  end

  // ====================================================================
  // Output register and skid buffer
  // ====================================================================

  logic        out_valid;
  logic        out_last;
  logic [47:0] out_data;
  logic        skid_valid;
  logic        skid_last;
  logic [47:0] skid_data;
  logic        keep;
  logic        out_free;

  // Pilots and nulls are accepted and dropped
  assign sym_ready = ~skid_valid;
  assign keep      = sym_valid & sym_ready & data_carrier;
  assign out_free  = ~out_valid | m_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_last   <= 1'b0;
      skid_valid <= 1'b0;
      skid_last  <= 1'b0;
    end else if (out_free) begin
      if (skid_valid) begin
        out_valid  <= 1'b1;
        out_last   <= skid_last;
        skid_valid <= 1'b0;
      end else begin
        out_valid  <= keep;
        out_last   <= keep & sym_last;
      end
    end else if (keep) begin
      skid_valid <= 1'b1;
      skid_last  <= sym_last;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else begin
        out_data <= sym_data;
      end
    end
    if (!out_free && keep) begin
      skid_data <= sym_data;
    end
  end

  assign m_axis_tdata  = out_data;
  assign m_axis_tlast  = out_last;
  assign m_axis_tvalid = out_valid;

  // ====================================================================
  // Block completion
  // ====================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_done <= 1'b0;
    end else begin
      block_done <= out_valid & out_last & m_axis_tready;
    end
  end

endmodule
