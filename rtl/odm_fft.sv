// ----------------------------------------------------------------------
// odm_fft.sv
// Two-lane FFT with trial rotation and null energy
// ----------------------------------------------------------------------

module odm_fft (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         final_pass,
  input  logic [1:0]   offset,
  output logic         busy,
  output logic         src_done,
  output logic         done,
  output logic [39:0]  null_energy,
  output logic         null_valid,

  output logic [3:0]   hb_en,
  output logic [31:0]  hb_addr,
  input  logic [127:0] hb_rdata,
  output logic [3:0]   tail_shift,
  input  logic [127:0] tail_word,

  output logic [3:0]   fb_a_en,
  output logic [3:0]   fb_a_we,
  output logic [31:0]  fb_a_addr,
  output logic [127:0] fb_a_wdata,
  input  logic [127:0] fb_a_rdata,
  output logic [3:0]   fb_b_en,
  output logic [3:0]   fb_b_we,
  output logic [31:0]  fb_b_addr,
  output logic [127:0] fb_b_wdata,
  input  logic [127:0] fb_b_rdata,

  input  logic         est_rd_en,
  input  logic [7:0]   est_rd_carrier,
  output logic [127:0] est_rd_data,
  input  logic         est_mul_en,
  input  logic [143:0] est_mul_a,
  input  logic [143:0] est_mul_b,
  output logic [335:0] est_mul_sum,
  output logic [335:0] est_mul_carry
);

  localparam logic [1:0] KIND_ROTATE    = 2'd1;
  localparam logic [1:0] KIND_BUTTERFLY = 2'd2;
  localparam logic [1:0] KIND_NULLS     = 2'd3;

  localparam int DEPTH = 9;

  typedef enum logic [2:0] {
    IDLE,
    ROTATE,
    ROTATE_GAP,
    BUTTERFLY,
    BUTTERFLY_GAP,
    NULLS,
    DRAIN
  } state_t;

  typedef struct packed {
    logic [1:0] kind;
    logic       frame;
    logic       parity;
    logic [1:0] step;
    logic       shift;
    logic [6:0] addr_p;
    logic [6:0] addr_q;
    logic       last;
  } op_t;

  // ====================================================================
  // Pass control
  // ====================================================================

  state_t     state;
  logic [8:0] count;
  logic [2:0] stage;
  logic       final_reg;
  logic [1:0] offset_reg;

  assign busy = (state != IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      count      <= '0;
      stage      <= 3'd2;
      final_reg  <= 1'b0;
      offset_reg <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state      <= ROTATE;
            count      <= '0;
            final_reg  <= final_pass;
            offset_reg <= offset;
          end
        end

        ROTATE: begin
          count <= count + 9'd1;
          if (count == 9'd511) begin
            state <= ROTATE_GAP;
            count <= '0;
          end
        end

        // Two idle cycles keep the last radix-4 writes off port B when
        // the first butterfly writes start.
        ROTATE_GAP: begin
          count <= count + 9'd1;
          if (count == 9'd1) begin
            state <= BUTTERFLY;
            count <= '0;
            stage <= 3'd2;
          end
        end

        BUTTERFLY: begin
          count <= count + 9'd1;
          if (count == 9'd255) begin
            count <= '0;
            stage <= stage + 3'd1;
            if (stage == 3'd7)
              state <= final_reg ? DRAIN : BUTTERFLY_GAP;
          end
        end

        // Seven idle cycles let the last stage reach the banks before the
        // null pass reads them on both ports.
        BUTTERFLY_GAP: begin
          count <= count + 9'd1;
          if (count == 9'd6) begin
            state <= NULLS;
            count <= '0;
          end
        end

        NULLS: begin
          count <= count + 9'd1;
          if (count == 9'd63)
            state <= DRAIN;
        end

        DRAIN: begin
          if (done)
            state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ====================================================================
  // Issue decode
  // ====================================================================

  op_t         issue;
  logic        issue_valid;
  logic        est_read;
  logic [10:0] issue_phase;

  // Rotation pass: group m reads samples m, m + 128, m + 64 and m + 192
  logic [5:0]  group;
  logic [7:0]  sample;
  logic [9:0]  sample_triple;
  logic [10:0] rotation_magnitude;
  logic [10:0] rotation_phase;

  assign group              = count[7:2];
  assign sample             = {count[0], count[1], group};
  assign sample_triple      = {1'b0, sample, 1'b0} + {2'b00, sample};
  assign rotation_magnitude = (offset_reg[0] ^ offset_reg[1]) ? {3'b000, sample} : {1'b0, sample_triple};
  assign rotation_phase     = offset_reg[1] ? 11'd0 - rotation_magnitude : rotation_magnitude;

  // Radix-2 stage: butterfly b pairs p and q = p + 2^stage
  logic [7:0]  span_mask;
  logic [7:0]  span_low;
  logic [7:0]  point_p;
  logic [7:0]  point_q;
  logic [7:0]  twiddle;
  logic [10:0] twiddle_phase;

  assign span_mask     = (8'd1 << stage) - 8'd1;
  assign span_low      = {1'b0, count[6:0]} & span_mask;
  assign point_p       = (({1'b0, count[6:0]} & ~span_mask) << 1) | span_low;
  assign point_q       = point_p | (8'd1 << stage);
  assign twiddle       = span_low << (3'd7 - stage);
  assign twiddle_phase = 11'd0 - {twiddle[6:0], 3'b000};

  // Null pass: carriers 16m + 6, 7, 9 and 10
  logic [3:0] null_offset;
  logic [7:0] null_carrier;

  always_comb begin
    case (count[1:0])
      2'd0:    null_offset = 4'd6;
      2'd1:    null_offset = 4'd7;
      2'd2:    null_offset = 4'd9;
      default: null_offset = 4'd10;
    endcase
  end

  assign null_carrier = {count[5:2], null_offset};

  always_comb begin
    issue       = '0;
    issue_valid = 1'b0;
    est_read    = 1'b0;
    issue_phase = rotation_phase;

    case (state)
      ROTATE: begin
        issue_valid  = 1'b1;
        issue.kind   = KIND_ROTATE;
        issue.frame  = count[8];
        issue.step   = count[1:0];
        issue.parity = ^group;
        issue.addr_p = {group[0], group[1], group[2], group[3], group[4], group[5], 1'b0};
        issue.last   = (count == 9'd511);
      end

      BUTTERFLY: begin
        issue_valid  = 1'b1;
        issue.kind   = KIND_BUTTERFLY;
        issue.frame  = count[7];
        issue.shift  = !stage[0];
        issue.parity = ^point_p;
        issue.addr_p = point_p[7:1];
        issue.addr_q = point_q[7:1];
        issue.last   = (stage == 3'd7) && (count[7:0] == 8'd255);
        issue_phase  = twiddle_phase;
      end

      NULLS: begin
        issue_valid  = 1'b1;
        issue.kind   = KIND_NULLS;
        issue.parity = ^null_carrier;
        issue.addr_p = null_carrier[7:1];
        issue.last   = (count[5:0] == 6'd63);
      end

      IDLE: begin
        est_read     = est_rd_en;
        issue.parity = ^est_rd_carrier;
        issue.addr_p = est_rd_carrier[7:1];
      end

      default: begin
      end
    endcase
  end

  // ====================================================================
  // Operation pipeline
  // ====================================================================

  // Stage s holds the operation whose request left the unit s-1 cycles ago
  op_t        pipe [1:DEPTH];
  logic [DEPTH:1] pipe_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pipe_valid <= '0;
    else
      pipe_valid <= {pipe_valid[DEPTH-1:1], issue_valid};
  end

  always_ff @(posedge clk) begin
    pipe[1] <= issue;
    for (int s = 2; s <= DEPTH; s++)
      pipe[s] <= pipe[s-1];
  end

  logic base_rotate_e5;
  logic butterfly_e6;
  logic pair_e6;
  logic quad_e6;
  logic butterfly_e7;
  logic butterfly_final_e8;
  logic first_write_e7;
  logic first_write_e8;
  logic second_write_e9;
  logic clip_shift;
  logic nulls_e8;

  logic base_increment_e5;
  logic write_parity;
  logic level2_even_subtract;

  assign butterfly_final_e8 = pipe_valid[8] && pipe[8].kind == KIND_BUTTERFLY && pipe[8].last;
  assign nulls_e8           = pipe_valid[8] && pipe[8].kind == KIND_NULLS;

  // Lane controls are decoded one stage early so that only a flop and its
  // buffer tree sit in front of the wide multiplexers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      butterfly_e6    <= 1'b0;
      butterfly_e7    <= 1'b0;
      pair_e6         <= 1'b0;
      quad_e6         <= 1'b0;
      first_write_e7  <= 1'b0;
      first_write_e8  <= 1'b0;
      second_write_e9 <= 1'b0;
    end else begin
      butterfly_e6    <= pipe_valid[5] && pipe[5].kind == KIND_BUTTERFLY;
      butterfly_e7    <= butterfly_e6;
      pair_e6         <= pipe_valid[5] && pipe[5].kind == KIND_ROTATE && pipe[5].step == 2'd1;
      quad_e6         <= pipe_valid[5] && pipe[5].kind == KIND_ROTATE && pipe[5].step == 2'd3;
      first_write_e7  <= quad_e6;
      first_write_e8  <= first_write_e7;
      second_write_e9 <= first_write_e8;
    end
  end

  // Radix-4 outputs for the even bank: in the first write cycle output 0
  // (a sum) or 2, in the second output 3 or 1, by the group's parity.
  assign write_parity         = quad_e6 ? pipe[6].parity : pipe[7].parity;
  assign level2_even_subtract = !(quad_e6 ^ write_parity);

  always_ff @(posedge clk) begin
    base_rotate_e5    <= pipe[4].kind == KIND_ROTATE;
    base_increment_e5 <= (pipe[4].kind == KIND_ROTATE) ? pipe[4].step == 2'd1 : pipe[4].shift;
    clip_shift        <= !(pipe[6].kind == KIND_BUTTERFLY && !pipe[6].shift);
  end

  // ====================================================================
  // Memory requests
  // ====================================================================

  logic [7:0] read_even_addr;
  logic [7:0] read_odd_addr;
  logic [3:0] read_mask;

  assign read_even_addr = {issue.frame, issue.parity ? issue.addr_q : issue.addr_p};
  assign read_odd_addr  = {issue.frame, issue.parity ? issue.addr_p : issue.addr_q};
  assign read_mask      = issue.parity ? 4'b1010 : 4'b0101;

  // Hydrophone buffers
  // A sample is read one cycle ahead of its issue, which gives the lanes a
  // stage to add the tail word before the operand registers.
  logic       read_next;
  logic [8:0] read_count;
  logic [7:0] read_sample;

  assign read_next   = (state == IDLE && start) || (state == ROTATE && count != 9'd511);
  assign read_count  = (state == ROTATE) ? count + 9'd1 : 9'd0;
  assign read_sample = {read_count[0], read_count[1], read_count[7:2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hb_en <= '0;
    else if (read_next)
      hb_en <= read_count[8] ? 4'b1010 : 4'b0101;
    else
      hb_en <= '0;
  end

  always_ff @(posedge clk) begin
    hb_addr <= {4{read_sample}};
  end

  // Tail store
  // Words 0 to 31 of each frame take a tail word rotated by the pass's
  // offset. The store moves on as each word is issued, in word order.
  logic tail_take;

  assign tail_take  = issue_valid && issue.kind == KIND_ROTATE && count[1:0] == 2'd0 && !group[5];
  assign tail_shift = tail_take ? (issue.frame ? 4'b1010 : 4'b0101) : 4'b0000;

  // Port A reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fb_a_en <= '0;
    else if (issue_valid && issue.kind == KIND_BUTTERFLY)
      fb_a_en <= 4'b1111;
    else if ((issue_valid && issue.kind == KIND_NULLS) || est_read)
      fb_a_en <= read_mask;
    else
      fb_a_en <= '0;
  end

  always_ff @(posedge clk) begin
    if (issue.kind == KIND_BUTTERFLY)
      fb_a_addr <= {read_odd_addr, read_even_addr, read_odd_addr, read_even_addr};
    else
      fb_a_addr <= {4{1'b0, issue.addr_p}};
  end

  assign fb_a_we    = '0;
  assign fb_a_wdata = '0;

  // Port B writes, and frame 1 reads of the null pass and the estimator
  logic [7:0] write_even_addr;
  logic [7:0] write_odd_addr;
  logic [7:0] first_even_addr;
  logic [7:0] first_odd_addr;
  logic [7:0] second_even_addr;
  logic [7:0] second_odd_addr;

  assign write_even_addr = {pipe[7].frame, pipe[7].parity ? pipe[7].addr_q : pipe[7].addr_p};
  assign write_odd_addr  = {pipe[7].frame, pipe[7].parity ? pipe[7].addr_p : pipe[7].addr_q};

  // Radix-4 outputs 0 and 3 go to the group's bank at p and p + 3, outputs
  // 2 and 1 to the other bank at p + 2 and p + 1.
  assign first_even_addr  = {pipe[8].frame, pipe[8].addr_p[6:1], pipe[8].parity};
  assign first_odd_addr   = {pipe[8].frame, pipe[8].addr_p[6:1], !pipe[8].parity};
  assign second_even_addr = {pipe[9].frame, pipe[9].addr_p[6:1], !pipe[9].parity};
  assign second_odd_addr  = {pipe[9].frame, pipe[9].addr_p[6:1], pipe[9].parity};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_b_en <= '0;
      fb_b_we <= '0;
    end else if (butterfly_e7 || first_write_e8 || second_write_e9) begin
      fb_b_en <= 4'b1111;
      fb_b_we <= 4'b1111;
    end else if ((issue_valid && issue.kind == KIND_NULLS) || est_read) begin
      fb_b_en <= read_mask;
      fb_b_we <= '0;
    end else begin
      fb_b_en <= '0;
      fb_b_we <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (butterfly_e7)
      fb_b_addr <= {write_odd_addr, write_even_addr, write_odd_addr, write_even_addr};
    else if (first_write_e8)
      fb_b_addr <= {first_odd_addr, first_even_addr, first_odd_addr, first_even_addr};
    else if (second_write_e9)
      fb_b_addr <= {second_odd_addr, second_even_addr, second_odd_addr, second_even_addr};
    else
      fb_b_addr <= {4{1'b1, issue.addr_p}};
  end

  // ====================================================================
  // Phase table
  // ====================================================================

  logic signed [17:0] cosine;
  logic signed [17:0] sine;

  odm_phase_rom u_phase_rom (
    .clk    (clk),
    .phase  (issue_phase),
    .cosine (cosine),
    .sine   (sine)
  );

  // ====================================================================
  // Lanes
  // ====================================================================

  // Next idle state for the lane copies
  // The unused state code also returns to IDLE, but it is not reached and
  // is left out.
  logic               idle_next;

  assign idle_next = (state == IDLE && !start) || (state == DRAIN && done);

  for (genvar l = 0; l < 2; l++) begin : g_lane
    odm_fft_lane u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .hb_frame0         (hb_rdata[64*l +: 32]),
      .hb_frame1         (hb_rdata[64*l+32 +: 32]),
      .tail_frame0       (tail_word[64*l +: 32]),
      .tail_frame1       (tail_word[64*l+32 +: 32]),
      .tail_take         (tail_take),
      .tail_frame        (issue.frame),
      .tail_offset       (offset_reg),
      .sample_frame      (pipe[1].frame),
      .even_a_rdata      (fb_a_rdata[64*l +: 32]),
      .odd_a_rdata       (fb_a_rdata[64*l+32 +: 32]),
      .even_b_rdata      (fb_b_rdata[64*l +: 32]),
      .odd_b_rdata       (fb_b_rdata[64*l+32 +: 32]),
      .read_frame0       (est_rd_data[64*l +: 32]),
      .read_frame1       (est_rd_data[64*l+32 +: 32]),
      .cosine            (cosine),
      .sine              (sine),
      .early_valid       (pipe_valid[2]),
      .early_kind        (pipe[2].kind),
      .early_parity      (pipe[2].parity),
      .idle_next         (idle_next),
      .est_mul_en        (est_mul_en),
      .est_a             (est_mul_a[72*l +: 72]),
      .est_b             (est_mul_b[72*l +: 72]),
      .est_sum           (est_mul_sum[168*l +: 168]),
      .est_carry         (est_mul_carry[168*l +: 168]),
      .base_rotate       (base_rotate_e5),
      .base_increment    (base_increment_e5),
      .base_shift        (pipe[5].shift),
      .butterfly_load    (butterfly_e6),
      .clip_shift        (clip_shift),
      .sum_invert        (pipe[5].kind == KIND_BUTTERFLY && pipe[5].parity),
      .pair_load         (pair_e6),
      .quad_load         (quad_e6),
      .right_invert_re   (level2_even_subtract),
      .right_invert_im   (write_parity),
      .wdata_even        (fb_b_wdata[64*l +: 32]),
      .wdata_odd         (fb_b_wdata[64*l+32 +: 32])
    );
  end

  // ====================================================================
  // Null energy
  // ====================================================================

  // The eight squares of a null carrier arrive as sum and carry vectors.
  // Three carry-save levels reduce them to six vectors on a register next
  // to the accumulator, because the products come from both lanes across
  // the die. The accumulator adds them one cycle later and is resolved in
  // two halves after the last null carrier, in time for null_valid.
  function automatic logic [79:0] compress(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    logic [39:0] sum;
    logic [39:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [39:0] square [16];
  logic [39:0] level1 [11];
  logic [39:0] level2 [8];
  logic [39:0] level3 [6];
  logic [39:0] partial [6];
  logic [39:0] level4 [6];
  logic [39:0] level5 [4];
  logic [39:0] level6 [3];
  logic [39:0] level7 [2];
  logic [39:0] null_sum;
  logic [39:0] null_carry;
  logic [20:0] null_low;
  logic        nulls_e5;
  logic        nulls_e6;
  logic        null_last_e8;

  for (genvar m = 0; m < 8; m++) begin : g_square
    assign square[2*m]   = est_mul_sum[42*m +: 40];
    assign square[2*m+1] = est_mul_carry[42*m +: 40];
  end

  // Product reduction
  assign {level1[1], level1[0]} = compress(square[0], square[1], square[2]);
  assign {level1[3], level1[2]} = compress(square[3], square[4], square[5]);
  assign {level1[5], level1[4]} = compress(square[6], square[7], square[8]);
  assign {level1[7], level1[6]} = compress(square[9], square[10], square[11]);
  assign {level1[9], level1[8]} = compress(square[12], square[13], square[14]);
  assign level1[10]             = square[15];
  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign {level2[5], level2[4]} = compress(level1[6], level1[7], level1[8]);
  assign level2[6]              = level1[9];
  assign level2[7]              = level1[10];
  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);
  assign level3[4]              = level2[6];
  assign level3[5]              = level2[7];

  assign nulls_e5     = pipe_valid[5] && pipe[5].kind == KIND_NULLS;
  assign null_last_e8 = nulls_e8 && pipe[8].last;

  always_ff @(posedge clk) begin
    if (nulls_e5)
      partial <= level3;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      nulls_e6 <= 1'b0;
    else
      nulls_e6 <= nulls_e5;
  end

  // Accumulator
  assign {level4[1], level4[0]} = compress(partial[0], partial[1], partial[2]);
  assign {level4[3], level4[2]} = compress(partial[3], partial[4], partial[5]);
  assign level4[4]              = null_sum;
  assign level4[5]              = null_carry;
  assign {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
  assign {level5[3], level5[2]} = compress(level4[3], level4[4], level4[5]);
  assign {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
  assign level6[2]              = level5[3];
  assign {level7[1], level7[0]} = compress(level6[0], level6[1], level6[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      null_sum   <= '0;
      null_carry <= '0;
    end else if (state == IDLE && start) begin
      null_sum   <= '0;
      null_carry <= '0;
    end else if (nulls_e6) begin
      null_sum   <= level7[0];
      null_carry <= level7[1];
    end
  end

  // Carry resolution
  always_ff @(posedge clk) begin
    null_low <= {1'b0, null_sum[19:0]} + {1'b0, null_carry[19:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      null_energy <= '0;
    else if (null_last_e8)
      null_energy <= {null_sum[39:20] + null_carry[39:20] + 20'(null_low[20]), null_low[19:0]};
  end

  // ====================================================================
  // Status
  // ====================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src_done   <= 1'b0;
      done       <= 1'b0;
      null_valid <= 1'b0;
    end else begin
      src_done   <= pipe_valid[2] && pipe[2].kind == KIND_ROTATE && pipe[2].last;
      done       <= (butterfly_final_e8 && final_reg) || null_last_e8;
      null_valid <= null_last_e8;
    end
  end

endmodule
