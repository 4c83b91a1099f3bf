// ----------------------------------------------------------------------
// odm_estimator.sv
// Channel estimator and normal-matrix builder
// ----------------------------------------------------------------------

module odm_estimator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         done,
  output logic         busy,
  output logic         rd_en,
  output logic [7:0]   rd_carrier,
  input  logic [127:0] rd_data,
  output logic         mul_en,
  output logic [143:0] mul_a,
  output logic [143:0] mul_b,
  input  logic [335:0] mul_sum,
  input  logic [335:0] mul_carry,
  output logic         nm0_en,
  output logic         nm0_we,
  output logic [7:0]   nm0_addr,
  output logic [63:0]  nm0_wdata,
  input  logic [63:0]  nm0_rdata,
  output logic         nm1_en,
  output logic         nm1_we,
  output logic [7:0]   nm1_addr,
  output logic [63:0]  nm1_wdata,
  input  logic [63:0]  nm1_rdata
);

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------

  localparam logic [63:0] PILOT_SIGNS = 64'hA3C5_9E2B_71D4_0F68;

  localparam logic signed [17:0] ONE       = 18'sd65536;
  localparam logic signed [17:0] COS_8     = 18'sd60547;
  localparam logic signed [17:0] SIN_8     = 18'sd25080;
  localparam logic signed [17:0] ROOT_HALF = 18'sd46341;

  localparam logic signed [17:0] DATA_MAX  = 18'sd131071;
  localparam logic signed [17:0] DATA_MIN  = -18'sd131072;
  localparam logic signed [17:0] CONST_MIN = -18'sd131071;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_PRE,
    PHASE_DIVIDE,
    PHASE_CONST,
    PHASE_MAIN,
    PHASE_FINISH
  } phase_t;

  typedef enum logic [4:0] {
    OP_NONE,
    OP_NOISE,
    OP_DEN,
    OP_NUM_B_RE,
    OP_NUM_B_IM,
    OP_NUM_A_RE,
    OP_NUM_A_IM,
    OP_INTERP,
    OP_COMBINE,
    OP_ENERGY,
    OP_CROSS1_RE,
    OP_CROSS1_IM,
    OP_CROSS2_RE,
    OP_CROSS2_IM,
    OP_MATCH_RE,
    OP_MATCH_IM,
    OP_SCALE1,
    OP_SCALE2,
    OP_RATIOS,
    OP_C1,
    OP_C2
  } op_code_t;

  typedef struct packed {
    op_code_t   code;
    logic [1:0] hydrophone;
    logic       zero;
  } op_t;

  // one-hot operand families of the issue stage
  localparam int FAMILY_PAIR    = 0;
  localparam int FAMILY_INTERP  = 1;
  localparam int FAMILY_COMBINE = 2;
  localparam int FAMILY_SCALE1  = 3;
  localparam int FAMILY_SCALE2  = 4;
  localparam int FAMILY_RATIOS  = 5;
  localparam int FAMILY_C1      = 6;
  localparam int FAMILY_C2      = 7;

  // one-hot destinations of the result stage
  localparam int TARGET_ENERGY    = 0;
  localparam int TARGET_CROSS1_RE = 1;
  localparam int TARGET_CROSS1_IM = 2;
  localparam int TARGET_CROSS2_RE = 3;
  localparam int TARGET_CROSS2_IM = 4;
  localparam int TARGET_MATCH_RE  = 5;
  localparam int TARGET_MATCH_IM  = 6;
  localparam int TARGET_SCALE     = 7;

  typedef enum logic [3:0] {
    READ_NONE,
    READ_GAIN0,
    READ_GAIN1,
    READ_GAIN2,
    READ_PILOT0,
    READ_PILOT1,
    READ_PILOT2,
    READ_PILOT3,
    READ_PILOT_SHIFT,
    READ_SPECTRUM_SHIFT,
    READ_ZERO_SHIFT
  } read_tag_t;

  // ----------------------------------------------------------------------
  // Arithmetic helpers
  // ----------------------------------------------------------------------

  function automatic logic signed [17:0] sat18(input logic signed [39:0] value);
    if (value > 40'(DATA_MAX)) begin
      return DATA_MAX;
    end else if (value < 40'(DATA_MIN)) begin
      return DATA_MIN;
    end
    return value[17:0];
  endfunction

  function automatic logic signed [17:0] sat_const(input logic signed [39:0] value);
    if (value > 40'(DATA_MAX)) begin
      return DATA_MAX;
    end else if (value < 40'(CONST_MIN)) begin
      return CONST_MIN;
    end
    return value[17:0];
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -40'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [39:0] round_shift(input logic signed [39:0] value, input int shift);
    return (value + (40'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic logic signed [13:0] tap(input logic [1:0] phase, input logic [1:0] index);
    case ({phase, index})
      4'b00_01: return 14'sd4096;
      4'b01_00: return -14'sd356;
      4'b01_01: return 14'sd3479;
      4'b01_10: return 14'sd1165;
      4'b01_11: return -14'sd259;
      4'b10_00: return -14'sd415;
      4'b10_01: return 14'sd2417;
      4'b10_10: return 14'sd2417;
      4'b10_11: return -14'sd415;
      4'b11_00: return -14'sd259;
      4'b11_01: return 14'sd1165;
      4'b11_10: return 14'sd3479;
      4'b11_11: return -14'sd356;
      default:  return 14'sd0;
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Sequencing state
  // ----------------------------------------------------------------------

  phase_t     phase;
  logic [4:0] step;
  logic [4:0] cluster;
  logic [2:0] division;
  logic [8:0] iteration;

  op_t        op_next;
  logic       read_next;
  logic [7:0] read_carrier_next;
  read_tag_t  read_tag_next;
  logic       write_next;
  logic       divide_load_next;
  logic       divide_capture_next;
  logic       divide_load;
  logic       divide_capture;

  op_t        op_issue;
  op_t        op_stage [1:7];

  logic [7:0] family_next;
  logic [1:0] pair_source_next;
  logic       pair_cross_next;
  logic [7:0] issue_family;
  logic       issue_valid;
  logic [1:0] issue_pair_source;
  logic       issue_pair_cross;
  logic [1:0] issue_phase;
  logic [3:0] issue_swap;
  logic [3:0] issue_negative_re;
  logic [3:0] issue_negative_im;
  logic [3:0] issue_rotation;
  read_tag_t  read_stage [1:3];
  logic [2:0] read_gain;
  logic [3:0] read_pilot;
  logic       read_pilot_shift;
  logic       read_spectrum_shift;
  logic       read_spectrum_zero;

  // ----------------------------------------------------------------------
  // Data registers
  // ----------------------------------------------------------------------

  // gains of carriers k, k+1, k+2 (cluster carriers in the pre-pass)
  logic signed [16:0] gain_re [3][4];
  logic signed [16:0] gain_im [3][4];

  // raw pilot spectra of pilots i-1 .. i+2
  logic signed [15:0] pilot_re [4][4];
  logic signed [15:0] pilot_im [4][4];

  // spectra of carriers k-1, k, k+1
  logic signed [15:0] spectrum_re [3][4];
  logic signed [15:0] spectrum_im [3][4];

  logic signed [17:0] combined_re [4];
  logic signed [17:0] combined_im [4];

  logic signed [39:0] den;
  logic signed [39:0] num_a_re;
  logic signed [39:0] num_a_im;
  logic signed [39:0] num_b_re;
  logic signed [39:0] num_b_im;
  logic signed [39:0] noise;
  logic        [14:0] noise_m;

  logic signed [17:0] rho_a_re;
  logic signed [17:0] rho_a_im;
  logic signed [17:0] rho_a_im_neg;
  logic signed [17:0] rho_b_re;
  logic signed [17:0] rho_b_im;
  logic signed [17:0] rho_b_im_neg;
  logic signed [17:0] scale;
  logic signed [17:0] c1_re;
  logic signed [17:0] c1_im;
  logic signed [17:0] c1_im_neg;
  logic signed [17:0] c2_re;
  logic signed [17:0] c2_im;
  logic signed [17:0] c2_im_neg;

  // Row sums. cross2 also holds the unrotated c2 while the constants are formed.
  logic signed [17:0] energy;
  logic signed [17:0] cross1_re;
  logic signed [17:0] cross1_im;
  logic signed [17:0] cross2_re;
  logic signed [17:0] cross2_im;
  logic signed [17:0] match_re;
  logic signed [17:0] match_im;

  logic        [14:0] diagonal;
  logic signed [15:0] m1_re;
  logic signed [15:0] m1_im;
  logic signed [15:0] m2_re;
  logic signed [15:0] m2_im;
  logic signed [15:0] z_re;
  logic signed [15:0] z_im;

  logic        [7:0]  row;
  logic               write;

  logic signed [36:0] level1 [4];
  logic signed [37:0] level2 [2];

  // ----------------------------------------------------------------------
  // Phase control
  // ----------------------------------------------------------------------

  logic [3:0] cluster_offset;
  logic [6:0] pilot_base;
  logic [5:0] pilot_next;

  // cluster carriers in read order 16m+6, +10, +8, +7, +9
  always_comb begin
    case (step[2:0])
      3'd1:    cluster_offset = 4'd6;
      3'd2:    cluster_offset = 4'd10;
      3'd3:    cluster_offset = 4'd8;
      3'd4:    cluster_offset = 4'd7;
      default: cluster_offset = 4'd9;
    endcase
  end

  assign pilot_base = iteration[8:2];
  assign pilot_next = pilot_base[5:0] + 6'd3;

  always_comb begin
    op_next           = '{code: OP_NONE, hydrophone: 2'd0, zero: 1'b0};
    read_next         = 1'b0;
    read_carrier_next = 8'd0;
    read_tag_next     = READ_NONE;
    write_next        = 1'b0;
    divide_load_next    = 1'b0;
    divide_capture_next = 1'b0;

    case (phase)
      PHASE_PRE: begin
        if (!cluster[4] && step != 5'd0 && step <= 5'd5) begin
          read_next = 1'b1;
          read_carrier_next = {cluster[3:0], cluster_offset};
          case (step[2:0])
            3'd4:    read_tag_next = READ_GAIN1;
            3'd5:    read_tag_next = READ_GAIN2;
            default: read_tag_next = READ_GAIN0;
          endcase
        end
        if (!cluster[4] && step >= 5'd5) begin
          op_next.code = OP_NOISE;
        end
        if (cluster != 5'd0 && step <= 5'd4) begin
          case (step[2:0])
            3'd0:    op_next.code = OP_DEN;
            3'd1:    op_next.code = OP_NUM_B_RE;
            3'd2:    op_next.code = OP_NUM_B_IM;
            3'd3:    op_next.code = OP_NUM_A_RE;
            default: op_next.code = OP_NUM_A_IM;
          endcase
        end
      end

      PHASE_DIVIDE: begin
        divide_load_next    = step == 5'd2 && division != 3'd4;
        divide_capture_next = step == 5'd2 && division != 3'd0;
        if (division == 3'd0 && step <= 5'd3) begin
          read_next         = 1'b1;
          read_carrier_next = step[1:0] == 2'd0 ? 8'd252 : {4'd0, step[1:0] - 2'd1, 2'd0};
          read_tag_next     = read_tag_t'(4'(READ_PILOT0) + {2'd0, step[1:0]});
        end
      end

      PHASE_CONST: begin
        case (step[2:0])
          3'd0:    op_next.code = OP_RATIOS;
          3'd2:    op_next.code = OP_C1;
          3'd6:    op_next.code = OP_C2;
          default: op_next.code = OP_NONE;
        endcase
      end

      PHASE_MAIN: begin
        case (step)
          5'd0, 5'd1, 5'd2, 5'd3: begin
            op_next.code       = OP_INTERP;
            op_next.hydrophone = step[1:0];
            op_next.zero       = iteration[8];
          end
          5'd4, 5'd5, 5'd6, 5'd7: begin
            op_next.code       = OP_COMBINE;
            op_next.hydrophone = step[1:0];
          end
          5'd8:  op_next.code = OP_SCALE1;
          5'd9:  op_next.code = OP_SCALE2;
          5'd10: op_next.code = OP_ENERGY;
          5'd11: op_next.code = OP_CROSS1_RE;
          5'd12: op_next.code = OP_CROSS1_IM;
          5'd13: op_next.code = OP_CROSS2_RE;
          5'd14: op_next.code = OP_CROSS2_IM;
          5'd15: op_next.code = OP_MATCH_RE;
          default: op_next.code = OP_MATCH_IM;
        endcase

        write_next = step == 5'd15 && iteration >= 9'd3;

        if (step == 5'd11 && iteration[1:0] == 2'd3) begin
          read_next         = 1'b1;
          read_carrier_next = {pilot_next, 2'd0};
          read_tag_next     = READ_PILOT_SHIFT;
        end

        if (step == 5'd12) begin
          read_next         = !iteration[8];
          read_carrier_next = iteration[7:0];
          read_tag_next     = iteration[8] ? READ_ZERO_SHIFT : READ_SPECTRUM_SHIFT;
        end
      end

      default: begin
      end
    endcase
  end

  // Last row is written in cycle 15 of iteration 258
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= PHASE_IDLE;
      step      <= '0;
      cluster   <= '0;
      division  <= '0;
      iteration <= '0;
      busy      <= 1'b0;
      done      <= 1'b0;
    end else begin
      done <= 1'b0;
      if (done) begin
        busy <= 1'b0;
      end

      case (phase)
        PHASE_IDLE: begin
          if (start && !busy) begin
            phase   <= PHASE_PRE;
            step    <= '0;
            cluster <= '0;
            busy    <= 1'b1;
          end
        end

        PHASE_PRE: begin
          if (step == 5'd6) begin
            step    <= '0;
            cluster <= cluster + 5'd1;
            if (cluster == 5'd16) begin
              phase    <= PHASE_DIVIDE;
              division <= '0;
            end
          end else begin
            step <= step + 5'd1;
          end
        end

        PHASE_DIVIDE: begin
          if (step == 5'd18) begin
            step     <= '0;
            division <= division + 3'd1;
          end else begin
            step <= step + 5'd1;
          end
          if (division == 3'd4 && step == 5'd3) begin
            phase <= PHASE_CONST;
            step  <= '0;
          end
        end

        PHASE_CONST: begin
          step <= step + 5'd1;
          if (step == 5'd6) begin
            phase     <= PHASE_MAIN;
            step      <= '0;
            iteration <= '0;
          end
        end

        PHASE_MAIN: begin
          if (step == 5'd16) begin
            step      <= '0;
            iteration <= iteration + 9'd1;
          end else begin
            step <= step + 5'd1;
          end
          if (step == 5'd15 && iteration == 9'd258) begin
            phase <= PHASE_FINISH;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
          done  <= 1'b1;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Request registers and tag pipelines
  // ----------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en      <= 1'b0;
      rd_carrier <= '0;
      mul_en     <= 1'b0;
      write      <= 1'b0;
      row        <= '0;
      divide_load    <= 1'b0;
      divide_capture <= 1'b0;
      op_issue          <= '{code: OP_NONE, hydrophone: 2'd0, zero: 1'b0};
      issue_valid       <= 1'b0;
      issue_family      <= '0;
      issue_pair_source <= '0;
      issue_pair_cross  <= 1'b0;
      for (int s = 1; s <= 7; s++) begin
        op_stage[s] <= '{code: OP_NONE, hydrophone: 2'd0, zero: 1'b0};
      end
      for (int s = 1; s <= 3; s++) begin
        read_stage[s] <= READ_NONE;
      end
      read_gain           <= '0;
      read_pilot          <= '0;
      read_pilot_shift    <= 1'b0;
      read_spectrum_shift <= 1'b0;
      read_spectrum_zero  <= 1'b0;
    end else begin
      rd_en  <= read_next;
      mul_en <= issue_valid;
      divide_load    <= divide_load_next;
      divide_capture <= divide_capture_next;
      write  <= write_next;
      if (read_next) begin
        rd_carrier <= read_carrier_next;
      end
      if (write_next) begin
        row <= 8'(iteration - 9'd3);
      end
      op_issue          <= op_next;
      issue_valid       <= op_next.code != OP_NONE;
      issue_family      <= family_next;
      issue_pair_source <= pair_source_next;
      issue_pair_cross  <= pair_cross_next;
      op_stage[1] <= op_issue;
      for (int s = 2; s <= 7; s++) begin
        op_stage[s] <= op_stage[s-1];
      end
      read_stage[1] <= read_tag_next;
      for (int s = 2; s <= 3; s++) begin
        read_stage[s] <= read_stage[s-1];
      end
      read_gain[0]        <= read_stage[3] == READ_GAIN0;
      read_gain[1]        <= read_stage[3] == READ_GAIN1;
      read_gain[2]        <= read_stage[3] == READ_GAIN2;
      read_pilot[0]       <= read_stage[3] == READ_PILOT0;
      read_pilot[1]       <= read_stage[3] == READ_PILOT1;
      read_pilot[2]       <= read_stage[3] == READ_PILOT2;
      read_pilot[3]       <= read_stage[3] == READ_PILOT3;
      read_pilot_shift    <= read_stage[3] == READ_PILOT_SHIFT;
      read_spectrum_shift <= read_stage[3] == READ_SPECTRUM_SHIFT || read_stage[3] == READ_ZERO_SHIFT;
      read_spectrum_zero  <= read_stage[3] == READ_ZERO_SHIFT;
    end
  end

  assign nm0_en    = write;
  assign nm0_we    = write;
  assign nm0_addr  = row;
  assign nm0_wdata = {m1_im, m1_re, 16'h0000, 1'b0, diagonal};
  assign nm1_en    = write;
  assign nm1_we    = write;
  assign nm1_addr  = row;
  assign nm1_wdata = {z_im, z_re, m2_im, m2_re};

  // ----------------------------------------------------------------------
  // Operand selection
  // ----------------------------------------------------------------------

  logic signed [17:0] operand_a [8];
  logic signed [17:0] operand_b [8];

  logic [5:0] slot_pilot [4];
  logic [1:0] slot_turn [4];

  // Pilot i of the window is rotated by j^i and signed by bit i of
  // PILOT_SIGNS. Both are applied as an I/Q swap and signed taps.
  always_ff @(posedge clk) begin
    issue_phase    <= iteration[1:0];
    issue_rotation <= 4'(iteration - 9'd3);
    for (int m = 0; m < 4; m++) begin
      issue_swap[m]        <= slot_turn[m][0];
      issue_negative_re[m] <= PILOT_SIGNS[slot_pilot[m]] ^ slot_turn[m][0] ^ slot_turn[m][1];
      issue_negative_im[m] <= PILOT_SIGNS[slot_pilot[m]] ^ slot_turn[m][1];
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      slot_pilot[m] = pilot_base[5:0] + 6'(m) - 6'd1;
      slot_turn[m]  = slot_pilot[m][1:0];
    end
  end

  logic signed [13:0] slot_tap [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      slot_tap[m] = tap(issue_phase, 2'(m));
    end
  end

  logic signed [17:0] rotation_cos;
  logic signed [17:0] rotation_sin;
  logic signed [17:0] rotation_sin_neg;
  logic        [3:0]  rotation_index;

  assign rotation_index = issue_rotation;

  always_comb begin
    case (rotation_index[1:0])
      2'd0:    begin rotation_cos = ONE;       rotation_sin = 18'sd0;   end
      2'd1:    begin rotation_cos = COS_8;     rotation_sin = SIN_8;    end
      2'd2:    begin rotation_cos = ROOT_HALF; rotation_sin = ROOT_HALF; end
      default: begin rotation_cos = SIN_8;     rotation_sin = COS_8;    end
    endcase
    case (rotation_index[3:2])
      2'd1: {rotation_cos, rotation_sin} = {-rotation_sin, rotation_cos};
      2'd2: {rotation_cos, rotation_sin} = {-rotation_cos, -rotation_sin};
      2'd3: {rotation_cos, rotation_sin} = {rotation_sin, -rotation_cos};
      default: begin
      end
    endcase
    rotation_sin_neg = -rotation_sin;
  end

  // Registered operand controls
  always_comb begin
    family_next      = '0;
    pair_source_next = 2'd0;
    pair_cross_next  = 1'b0;
    case (op_next.code)
      OP_INTERP:  family_next[FAMILY_INTERP]  = 1'b1;
      OP_COMBINE: family_next[FAMILY_COMBINE] = 1'b1;
      OP_SCALE1:  family_next[FAMILY_SCALE1]  = 1'b1;
      OP_SCALE2:  family_next[FAMILY_SCALE2]  = 1'b1;
      OP_RATIOS:  family_next[FAMILY_RATIOS]  = 1'b1;
      OP_C1:      family_next[FAMILY_C1]      = 1'b1;
      OP_C2:      family_next[FAMILY_C2]      = 1'b1;
      default:    family_next[FAMILY_PAIR]    = 1'b1;
    endcase
    case (op_next.code)
      OP_NUM_B_RE, OP_NUM_B_IM, OP_CROSS1_RE, OP_CROSS1_IM: pair_source_next = 2'd1;
      OP_NUM_A_RE, OP_NUM_A_IM, OP_CROSS2_RE, OP_CROSS2_IM: pair_source_next = 2'd2;
      OP_MATCH_RE, OP_MATCH_IM:                             pair_source_next = 2'd3;
      default:                                              pair_source_next = 2'd0;
    endcase
    case (op_next.code)
      OP_NUM_B_IM, OP_NUM_A_IM, OP_CROSS1_IM, OP_CROSS2_IM, OP_MATCH_IM: pair_cross_next = 1'b1;
      default: pair_cross_next = 1'b0;
    endcase
  end

  logic signed [17:0] pair_re [4];
  logic signed [17:0] pair_im [4];

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      case (issue_pair_source)
        2'd1: begin
          pair_re[h] = 18'(gain_re[1][h]);
          pair_im[h] = 18'(gain_im[1][h]);
        end
        2'd2: begin
          pair_re[h] = 18'(gain_re[2][h]);
          pair_im[h] = 18'(gain_im[2][h]);
        end
        2'd3: begin
          pair_re[h] = combined_re[h];
          pair_im[h] = combined_im[h];
        end
        default: begin
          pair_re[h] = 18'(gain_re[0][h]);
          pair_im[h] = 18'(gain_im[0][h]);
        end
      endcase
    end
  end

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      operand_a[n] = '0;
      operand_b[n] = '0;
    end

    unique0 case (1'b1)
      issue_family[FAMILY_INTERP]: begin
        for (int m = 0; m < 4; m++) begin
          operand_a[m]     = issue_negative_re[m] ? -18'(slot_tap[m]) : 18'(slot_tap[m]);
          operand_a[m + 4] = issue_negative_im[m] ? -18'(slot_tap[m]) : 18'(slot_tap[m]);
          if (issue_swap[m]) begin
            operand_b[m]     = 18'(pilot_im[m][op_issue.hydrophone]);
            operand_b[m + 4] = 18'(pilot_re[m][op_issue.hydrophone]);
          end else begin
            operand_b[m]     = 18'(pilot_re[m][op_issue.hydrophone]);
            operand_b[m + 4] = 18'(pilot_im[m][op_issue.hydrophone]);
          end
        end
      end

      issue_family[FAMILY_COMBINE]: begin
        operand_a[0] = rho_b_re;
        operand_b[0] = 18'(spectrum_re[0][op_issue.hydrophone]);
        operand_a[1] = rho_b_im;
        operand_b[1] = 18'(spectrum_im[0][op_issue.hydrophone]);
        operand_a[2] = rho_a_re;
        operand_b[2] = 18'(spectrum_re[2][op_issue.hydrophone]);
        operand_a[3] = rho_a_im;
        operand_b[3] = 18'(spectrum_im[2][op_issue.hydrophone]);
        operand_a[4] = rho_b_re;
        operand_b[4] = 18'(spectrum_im[0][op_issue.hydrophone]);
        operand_a[5] = rho_b_im_neg;
        operand_b[5] = 18'(spectrum_re[0][op_issue.hydrophone]);
        operand_a[6] = rho_a_re;
        operand_b[6] = 18'(spectrum_im[2][op_issue.hydrophone]);
        operand_a[7] = rho_a_im_neg;
        operand_b[7] = 18'(spectrum_re[2][op_issue.hydrophone]);
      end

      issue_family[FAMILY_SCALE1]: begin
        operand_a[0] = c1_re;
        operand_b[0] = cross1_re;
        operand_a[1] = c1_im_neg;
        operand_b[1] = cross1_im;
        operand_a[2] = c2_re;
        operand_b[2] = cross2_re;
        operand_a[3] = c2_im_neg;
        operand_b[3] = cross2_im;
        operand_a[4] = c1_re;
        operand_b[4] = cross1_im;
        operand_a[5] = c1_im;
        operand_b[5] = cross1_re;
        operand_a[6] = c2_re;
        operand_b[6] = cross2_im;
        operand_a[7] = c2_im;
        operand_b[7] = cross2_re;
      end

      issue_family[FAMILY_SCALE2]: begin
        operand_a[0] = rotation_cos;
        operand_b[0] = match_re;
        operand_a[1] = rotation_sin_neg;
        operand_b[1] = match_im;
        operand_a[2] = scale;
        operand_b[2] = energy;
        operand_a[3] = 18'(signed'({1'b0, noise_m}));
        operand_b[3] = 18'sd32768;
        operand_a[4] = rotation_cos;
        operand_b[4] = match_im;
        operand_a[5] = rotation_sin;
        operand_b[5] = match_re;
      end

      issue_family[FAMILY_RATIOS]: begin
        operand_a[0] = rho_a_re;
        operand_b[0] = rho_a_re;
        operand_a[1] = rho_a_im;
        operand_b[1] = rho_a_im;
        operand_a[2] = rho_b_re;
        operand_b[2] = rho_b_re;
        operand_a[3] = rho_b_im;
        operand_b[3] = rho_b_im;
        operand_a[4] = rho_a_re;
        operand_b[4] = rho_b_re;
        operand_a[5] = rho_a_im;
        operand_b[5] = rho_b_im;
        operand_a[6] = rho_a_re;
        operand_b[6] = rho_b_im;
        operand_a[7] = rho_a_im_neg;
        operand_b[7] = rho_b_re;
      end

      issue_family[FAMILY_C1]: begin
        operand_a[0] = c1_re;
        operand_b[0] = COS_8;
        operand_a[1] = c1_im;
        operand_b[1] = SIN_8;
        operand_a[2] = c1_im;
        operand_b[2] = COS_8;
        operand_a[3] = c1_re;
        operand_b[3] = -SIN_8;
      end

      issue_family[FAMILY_C2]: begin
        operand_a[0] = cross2_re;
        operand_b[0] = ROOT_HALF;
        operand_a[1] = cross2_im;
        operand_b[1] = ROOT_HALF;
        operand_a[2] = cross2_im;
        operand_b[2] = ROOT_HALF;
        operand_a[3] = cross2_re;
        operand_b[3] = -ROOT_HALF;
      end

      // energy, correlations and matched filter
      issue_family[FAMILY_PAIR]: begin
        for (int h = 0; h < 4; h++) begin
          operand_a[h]     = 18'(gain_re[0][h]);
          operand_a[h + 4] = 18'(gain_im[0][h]);
          operand_b[h]     = issue_pair_cross ? pair_im[h] : pair_re[h];
          operand_b[h + 4] = issue_pair_cross ? pair_re[h] : pair_im[h];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      for (int n = 0; n < 8; n++) begin
        mul_a[18*n +: 18] <= operand_a[n];
        mul_b[18*n +: 18] <= operand_b[n];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Product tree
  // ----------------------------------------------------------------------

  logic [36:0] product_sum [8];
  logic [36:0] product_carry [8];

  // The vectors are registered before any logic because their flops sit in
  // the FFT lanes, far from this unit. Only the 37 low bits are kept.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      product_sum[n]   <= mul_sum[42*n +: 37];
      product_carry[n] <= mul_carry[42*n +: 37];
    end
  end

  // Rounding constants
  // Half an LSB of the later shift is added in the tree, so the result
  // stages only shift. A pair that also feeds a level-2 result gets none.
  logic [36:0] pair_half [4];
  logic [37:0] sum_half_re;
  logic [37:0] sum_half_im;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      pair_half[n] <= '0;
    end
    case (op_stage[3].code)
      OP_SCALE1, OP_C1, OP_C2: begin
        for (int n = 0; n < 4; n++) begin
          pair_half[n] <= 37'd1 << 15;
        end
      end
      OP_SCALE2: begin
        pair_half[0] <= 37'd1 << 15;
        pair_half[1] <= 37'd1 << 14;
        pair_half[2] <= 37'd1 << 15;
      end
      OP_RATIOS: begin
        pair_half[2] <= 37'd1 << 15;
        pair_half[3] <= 37'd1 << 15;
      end
      default: begin
      end
    endcase

    // The spectrum term of the combined spectra and 1.0 of the scale
    // (2^15 at bit 32, ahead of its shift by 17) join the rounding constant.
    sum_half_im <= '0;
    case (op_stage[4].code)
      OP_NOISE, OP_DEN, OP_NUM_B_RE, OP_NUM_B_IM, OP_NUM_A_RE, OP_NUM_A_IM, OP_SCALE1, OP_SCALE2, OP_C1, OP_C2: begin
        sum_half_re <= '0;
      end
      OP_INTERP: begin
        sum_half_re <= 38'd1 << 11;
        sum_half_im <= 38'd1 << 11;
      end
      OP_COMBINE: begin
        sum_half_re <= {{6{spectrum_re[1][op_stage[4].hydrophone][15]}}, spectrum_re[1][op_stage[4].hydrophone], 16'h8000};
        sum_half_im <= {{6{spectrum_im[1][op_stage[4].hydrophone][15]}}, spectrum_im[1][op_stage[4].hydrophone], 16'h8000};
      end
      OP_RATIOS: sum_half_re <= (38'd1 << 32) + (38'd1 << 16);
      default:   sum_half_re <= 38'd1 << 10;
    endcase
  end

  // Tree sums
  // Each sum is reduced to two rows by 3:2 layers and resolved by one prefix
  // adder (odm_adder). Mapped flat, the five-term sums of level 1 became
  // carry chains (run route_11: u_estimator.level1 at -0.595 ns after
  // routing, the worst endpoint).
  function automatic logic [75:0] carry_save(input logic [37:0] a, input logic [37:0] b, input logic [37:0] c);
    logic [37:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[36:0], 1'b0, a ^ b ^ c};
  endfunction

  logic [36:0] level1_next [4];
  logic [37:0] level2_next [2];

  for (genvar n = 0; n < 4; n++) begin : g_level1
    logic [75:0] first;
    logic [75:0] second;
    logic [75:0] third;

    assign first  = carry_save(38'(product_sum[2*n]), 38'(product_carry[2*n]), 38'(product_sum[2*n + 1]));
    assign second = carry_save(first[37:0], first[75:38], 38'(product_carry[2*n + 1]));
    assign third  = carry_save(second[37:0], second[75:38], 38'(pair_half[n]));

    odm_adder #(
      .WIDTH (37)
    ) u_add (
      .a        (third[36:0]),
      .b        (third[74:38]),
      .carry_in (1'b0),
      .sum      (level1_next[n])
    );
  end

  for (genvar n = 0; n < 2; n++) begin : g_level2
    logic [75:0] rows;

    assign rows = carry_save(38'(level1[2*n]), 38'(level1[2*n + 1]), n == 0 ? sum_half_re : sum_half_im);

    odm_adder #(
      .WIDTH (38)
    ) u_add (
      .a        (rows[37:0]),
      .b        (rows[75:38]),
      .carry_in (1'b0),
      .sum      (level2_next[n])
    );
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      level1[n] <= level1_next[n];
    end
    level2[0] <= level2_next[0];
    level2[1] <= level2_next[1];
  end

  // ----------------------------------------------------------------------
  // Results from pair sums
  // ----------------------------------------------------------------------

  op_t pair_op;

  assign pair_op = op_stage[5];

  logic signed [39:0] pair_round [4];
  logic signed [39:0] diagonal_sum;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      pair_round[n] = 40'(level1[n]) >>> 16;
    end
    diagonal_sum = 40'(level1[1]) >>> 15;
  end

  // ----------------------------------------------------------------------
  // Results from quad and full sums
  // ----------------------------------------------------------------------

  // Controls of the sum stage are decoded one stage early to keep the
  // decode off the adder path.
  logic               second_add;
  logic               second_subtract;
  logic [5:0]         accumulate_select;
  logic signed [39:0] accumulator;
  logic               shift_16;
  logic               shift_17;
  logic [7:0]         result_target;
  logic [3:0]         combine_target;
  logic [3:0]         interp_target;

  always_ff @(posedge clk) begin
    second_add      <= 1'b0;
    second_subtract <= 1'b0;
    case (op_stage[5].code)
      OP_NUM_B_IM, OP_NUM_A_IM, OP_CROSS1_IM, OP_CROSS2_IM, OP_MATCH_IM: second_subtract <= 1'b1;
      OP_INTERP, OP_COMBINE, OP_RATIOS: begin
      end
      default: second_add <= 1'b1;
    endcase

    result_target <= '0;
    case (op_stage[6].code)
      OP_ENERGY:    result_target[TARGET_ENERGY]    <= 1'b1;
      OP_CROSS1_RE: result_target[TARGET_CROSS1_RE] <= 1'b1;
      OP_CROSS1_IM: result_target[TARGET_CROSS1_IM] <= 1'b1;
      OP_CROSS2_RE: result_target[TARGET_CROSS2_RE] <= 1'b1;
      OP_CROSS2_IM: result_target[TARGET_CROSS2_IM] <= 1'b1;
      OP_MATCH_RE:  result_target[TARGET_MATCH_RE]  <= 1'b1;
      OP_MATCH_IM:  result_target[TARGET_MATCH_IM]  <= 1'b1;
      OP_RATIOS:    result_target[TARGET_SCALE]     <= 1'b1;
      default: begin
      end
    endcase

    for (int h = 0; h < 4; h++) begin
      combine_target[h] <= op_stage[6].code == OP_COMBINE && op_stage[6].hydrophone == 2'(h);
      interp_target[h]  <= op_stage[6].code == OP_INTERP && op_stage[6].hydrophone == 2'(h);
    end

    shift_16 <= op_stage[6].code == OP_COMBINE;
    shift_17 <= op_stage[6].code == OP_RATIOS;

    // The shared accumulator is read one cycle before its update, which is
    // safe because these five sums are updated once in seven cycles. The
    // noise sum is updated in two consecutive cycles and has its own adder.
    accumulate_select <= '0;
    case (op_stage[6].code)
      OP_NOISE: accumulate_select <= 6'b000001;
      OP_DEN: begin
        accumulate_select <= 6'b000010;
        accumulator       <= den;
      end
      OP_NUM_B_RE: begin
        accumulate_select <= 6'b000100;
        accumulator       <= num_b_re;
      end
      OP_NUM_B_IM: begin
        accumulate_select <= 6'b001000;
        accumulator       <= num_b_im;
      end
      OP_NUM_A_RE: begin
        accumulate_select <= 6'b010000;
        accumulator       <= num_a_re;
      end
      OP_NUM_A_IM: begin
        accumulate_select <= 6'b100000;
        accumulator       <= num_a_im;
      end
      default: begin
      end
    endcase
  end

  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;

  always_comb begin
    if (second_subtract) begin
      sum_re = 40'(level2[0]) - 40'(level2[1]);
    end else if (second_add) begin
      sum_re = 40'(level2[0]) + 40'(level2[1]);
    end else begin
      sum_re = 40'(level2[0]);
    end
    sum_im = 40'(level2[1]);
  end

  logic signed [39:0] value_re;
  logic signed [39:0] value_im;

  // Accumulator adders
  // Mapped flat, the noise sum became a carry chain within 0.07 ns of the
  // period after the clock tree (route_12).
  logic signed [39:0] noise_next;
  logic signed [39:0] accumulator_next;

  odm_adder #(
    .WIDTH (40)
  ) u_noise_add (
    .a        (noise),
    .b        (value_re),
    .carry_in (1'b0),
    .sum      (noise_next)
  );

  odm_adder #(
    .WIDTH (40)
  ) u_accumulate_add (
    .a        (accumulator),
    .b        (value_re),
    .carry_in (1'b0),
    .sum      (accumulator_next)
  );

  always_ff @(posedge clk) begin
    value_re <= sum_re;
    value_im <= sum_im;

    if (start && !busy) begin
      den      <= '0;
      num_a_re <= '0;
      num_a_im <= '0;
      num_b_re <= '0;
      num_b_im <= '0;
      noise    <= '0;
    end else begin
      if (accumulate_select[0]) noise    <= noise_next;
      if (accumulate_select[1]) den      <= accumulator_next;
      if (accumulate_select[2]) num_b_re <= accumulator_next;
      if (accumulate_select[3]) num_b_im <= accumulator_next;
      if (accumulate_select[4]) num_a_re <= accumulator_next;
      if (accumulate_select[5]) num_a_im <= accumulator_next;
    end
  end

  op_t                result_op;
  logic signed [39:0] result_re;
  logic signed [39:0] result_im;
  logic signed [17:0] limited_re;
  logic signed [17:0] limited_im;

  assign result_op = op_stage[7];

  // Every shift is limited in parallel and then selected. Gains take the
  // shift by 12 without limiting, the combined spectra the shift by 16.
  logic signed [17:0] limited_11;
  logic signed [17:0] limited_16;
  logic signed [17:0] limited_17;

  always_comb begin
    result_re  = value_re >>> 12;
    result_im  = value_im >>> 12;
    limited_11 = sat18(value_re >>> 11);
    limited_16 = sat18(value_re >>> 16);
    limited_17 = sat18(value_re >>> 17);
    limited_im = sat18(value_im >>> 16);

    if (shift_16) begin
      limited_re = limited_16;
    end else if (shift_17) begin
      limited_re = limited_17;
    end else begin
      limited_re = limited_11;
    end
  end

  logic signed [18:0] c1_sum_re;
  logic signed [18:0] c1_sum_im;

  // Negated copies
  // They follow their sources one cycle later and are first used well
  // after the last change, so no enable is needed.
  always_ff @(posedge clk) begin
    rho_a_im_neg <= -rho_a_im;
    rho_b_im_neg <= -rho_b_im;
    c1_im_neg    <= -c1_im;
    c2_im_neg    <= -c2_im;
  end

  always_ff @(posedge clk) begin
    c1_sum_re <= 19'(rho_b_re) + 19'(rho_a_re);
    c1_sum_im <= 19'(rho_b_im) - 19'(rho_a_im);

    if (phase == PHASE_CONST && step == 5'd1) begin
      c1_re <= sat_const(40'(c1_sum_re));
      c1_im <= sat_const(40'(c1_sum_im));
    end

    case (pair_op.code)
      OP_RATIOS: begin
        cross2_re <= sat_const(pair_round[2]);
        cross2_im <= sat_const(pair_round[3]);
      end
      OP_C1: begin
        c1_re     <= sat_const(pair_round[0]);
        c1_im     <= sat_const(pair_round[1]);
      end
      OP_C2: begin
        c2_re     <= sat_const(pair_round[0]);
        c2_im     <= sat_const(pair_round[1]);
      end
      OP_SCALE1: begin
        m1_re <= sat16(pair_round[0]);
        m2_re <= sat16(pair_round[1]);
        m1_im <= sat16(pair_round[2]);
        m2_im <= sat16(pair_round[3]);
      end
      OP_SCALE2: begin
        z_re <= sat16(pair_round[0]);
        z_im <= sat16(pair_round[2]);
        if (diagonal_sum > 40'sd32767) begin
          diagonal <= 15'h7FFF;
        end else if (diagonal_sum < 40'sd0) begin
          diagonal <= '0;
        end else begin
          diagonal <= diagonal_sum[14:0];
        end
      end
      default: begin
      end
    endcase

    // Energy and scale are never negative, so sat18 only limits them above.
    if (result_target[TARGET_ENERGY])    energy    <= limited_re;
    if (result_target[TARGET_CROSS1_RE]) cross1_re <= limited_re;
    if (result_target[TARGET_CROSS1_IM]) cross1_im <= limited_re;
    if (result_target[TARGET_CROSS2_RE]) cross2_re <= limited_re;
    if (result_target[TARGET_CROSS2_IM]) cross2_im <= limited_re;
    if (result_target[TARGET_MATCH_RE])  match_re  <= limited_re;
    if (result_target[TARGET_MATCH_IM])  match_im  <= limited_re;
    if (result_target[TARGET_SCALE])     scale     <= limited_re;

    for (int h = 0; h < 4; h++) begin
      if (combine_target[h]) begin
        combined_re[h] <= limited_re;
        combined_im[h] <= limited_im;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Gain window
  // ----------------------------------------------------------------------

  // Interpolated gains stay below 1.29 * 32768 in magnitude, so 17 bits hold them.
  always_ff @(posedge clk) begin
    if (phase == PHASE_MAIN && step == 5'd1) begin
      for (int h = 0; h < 4; h++) begin
        gain_re[0][h] <= gain_re[1][h];
        gain_im[0][h] <= gain_im[1][h];
        gain_re[1][h] <= gain_re[2][h];
        gain_im[1][h] <= gain_im[2][h];
      end
    end

    for (int h = 0; h < 4; h++) begin
      if (interp_target[h]) begin
        gain_re[2][h] <= result_op.zero ? 17'sd0 : result_re[16:0];
        gain_im[2][h] <= result_op.zero ? 17'sd0 : result_im[16:0];
      end
    end

    for (int n = 0; n < 3; n++) begin
      if (read_gain[n]) begin
        for (int h = 0; h < 4; h++) begin
          gain_re[n][h] <= 17'(signed'(rd_data[32*h +: 16]));
          gain_im[n][h] <= 17'(signed'(rd_data[32*h + 16 +: 16]));
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Pilot and spectrum windows
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      for (int m = 0; m < 4; m++) begin
        if (read_pilot[m]) begin
          pilot_re[m][h] <= rd_data[32*h +: 16];
          pilot_im[m][h] <= rd_data[32*h + 16 +: 16];
        end
      end

      if (read_pilot_shift) begin
        for (int m = 0; m < 3; m++) begin
          pilot_re[m][h] <= pilot_re[m + 1][h];
          pilot_im[m][h] <= pilot_im[m + 1][h];
        end
        pilot_re[3][h] <= rd_data[32*h +: 16];
        pilot_im[3][h] <= rd_data[32*h + 16 +: 16];
      end

      // Carrier -1 must read as zero in the first row, so the entry slot is
      // cleared before the main pass.
      if (phase == PHASE_CONST) begin
        spectrum_re[2][h] <= '0;
        spectrum_im[2][h] <= '0;
      end else if (read_spectrum_shift) begin
        spectrum_re[0][h] <= spectrum_re[1][h];
        spectrum_im[0][h] <= spectrum_im[1][h];
        spectrum_re[1][h] <= spectrum_re[2][h];
        spectrum_im[1][h] <= spectrum_im[2][h];
        if (read_spectrum_zero) begin
          spectrum_re[2][h] <= '0;
          spectrum_im[2][h] <= '0;
        end else begin
          spectrum_re[2][h] <= rd_data[32*h +: 16];
          spectrum_im[2][h] <= rd_data[32*h + 16 +: 16];
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Neighbor ratios and noise
  // ----------------------------------------------------------------------

  logic signed [39:0] divide_numerator;
  logic signed [17:0] quotient;

  always_comb begin
    case (division[1:0])
      2'd0:    divide_numerator = num_b_re;
      2'd1:    divide_numerator = num_b_im;
      2'd2:    divide_numerator = num_a_re;
      default: divide_numerator = num_a_im;
    endcase
  end

  odm_estimator_divider u_divider (
    .clk         (clk),
    .load        (divide_load),
    .numerator   (divide_numerator),
    .denominator (den),
    .quotient    (quotient)
  );

  logic signed [39:0] noise_round;

  assign noise_round = round_shift(noise, 18);

  always_ff @(posedge clk) begin
    if (divide_capture) begin
      case (division)
        3'd1: rho_b_re <= quotient;
        3'd2: rho_b_im <= quotient;
        3'd3: rho_a_re <= quotient;
        default: rho_a_im <= quotient;
      endcase
    end

    if (divide_load && division == 3'd0) begin
      noise_m <= noise_round > 40'sd32767 ? 15'h7FFF : noise_round[14:0];
    end
  end

endmodule
