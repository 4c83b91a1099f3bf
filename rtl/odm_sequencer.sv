// ----------------------------------------------------------------------
// odm_sequencer.sv
// Block phases, memory ownership and offset choice
// ----------------------------------------------------------------------

module odm_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctrl_enable,
  output logic        ing_enable,
  input  logic        ing_block_done,
  output logic [1:0]  prev_offset,
  output logic        prev_valid,
  output logic        hb_owner_fft,
  output logic        fft_start,
  output logic        fft_final,
  output logic [1:0]  fft_offset,
  input  logic        fft_src_done,
  input  logic        fft_done,
  input  logic [39:0] null_energy,
  input  logic        null_valid,
  input  logic        fft_busy,
  output logic        est_start,
  input  logic        est_done,
  input  logic        est_busy,
  output logic        ldl_start,
  input  logic        ldl_nm_free,
  input  logic        ldl_busy,
  output logic        nm_owner_ldl,
  output logic        fft_clk_en,
  output logic        est_clk_en,
  output logic        ldl_clk_en,
  output logic        busy,
  output logic [1:0]  offset_index,
  output logic        offset_valid
);

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    TRIAL,
    FINAL,
    EST_WAIT,
    EST
  } engine_t;

  engine_t     engine;
  engine_t     engine_next;

  logic        block_ready;
  logic [1:0]  trial;
  logic        null_seen;
  logic        done_seen;
  logic [39:0] best_energy;
  logic [1:0]  best_index;

  logic        ldl_pending;
  logic        nm_full;

  // ====================================================================
  // Offset search
  // ====================================================================

  logic        take_energy;
  logic        load_energy;
  logic [1:0]  chosen_index;
  logic        trial_complete;
  logic        search_start;
  logic        trial_next;
  logic        final_start;
  logic        est_launch;
  logic        ldl_launch;

  // Strict comparison keeps the lowest trial on a tie.
  assign take_energy = null_valid & ((trial == 2'd0) | (null_energy < best_energy));
  assign chosen_index = take_energy ? trial : best_index;

  assign trial_complete = (engine == TRIAL) & (null_seen | null_valid) & (done_seen | fft_done);
  assign search_start = (engine == ENGINE_IDLE) & block_ready;
  assign trial_next = trial_complete & (trial != 2'd3);
  assign final_start = trial_complete & (trial == 2'd3);

  assign est_launch = (engine == EST_WAIT) & ~nm_full;
  assign ldl_launch = ldl_pending & ~ldl_busy;

  always_comb begin
    engine_next = engine;
    case (engine)
      ENGINE_IDLE: begin
        if (search_start) begin
          engine_next = TRIAL;
        end
      end
      TRIAL: begin
        if (final_start) begin
          engine_next = FINAL;
        end
      end
      FINAL: begin
        if (fft_done) begin
          engine_next = EST_WAIT;
        end
      end
      EST_WAIT: begin
        if (~nm_full) begin
          engine_next = EST;
        end
      end
      default: begin
        if (est_done) begin
          engine_next = ENGINE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine <= ENGINE_IDLE;
      trial <= 2'd0;
      null_seen <= 1'b0;
      done_seen <= 1'b0;
      best_index <= 2'd0;
      fft_start <= 1'b0;
      fft_final <= 1'b0;
      fft_offset <= 2'd0;
      offset_index <= 2'd0;
      offset_valid <= 1'b0;
    end else begin
      engine <= engine_next;
      fft_start <= search_start | trial_next | final_start;

      if (search_start) begin
        trial <= 2'd0;
        fft_final <= 1'b0;
        fft_offset <= 2'd0;
      end else if (trial_next) begin
        trial <= trial + 2'd1;
        fft_offset <= trial + 2'd1;
      end else if (final_start) begin
        fft_final <= 1'b1;
        fft_offset <= chosen_index;
        offset_index <= chosen_index;
        offset_valid <= 1'b1;
      end

      if (search_start | trial_complete) begin
        null_seen <= 1'b0;
        done_seen <= 1'b0;
      end else if (engine == TRIAL) begin
        null_seen <= null_seen | null_valid;
        done_seen <= done_seen | fft_done;
      end

      if (take_energy & (engine == TRIAL)) begin
        best_index <= trial;
      end
    end
  end

  // Load the best energy one cycle after the compare to keep the 40-bit
  // compare off the register enables. null_energy holds until the next
  // trial's null pass, and best_energy is not compared again before then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_energy <= 1'b0;
    end else begin
      load_energy <= take_energy & (engine == TRIAL);
    end
  end

  always_ff @(posedge clk) begin
    if (load_energy) begin
      best_energy <= null_energy;
    end
  end

  // ====================================================================
  // Ownership and unit starts
  // ====================================================================

  logic        hb_owner_fft_next;
  logic        nm_owner_ldl_next;

  // Buffers go back to ingress once the final transform has read them.
  assign hb_owner_fft_next = ing_block_done | (hb_owner_fft & ~((engine == FINAL) & fft_src_done));
  assign nm_owner_ldl_next = ldl_launch | (nm_owner_ldl & ~ldl_nm_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hb_owner_fft <= 1'b0;
      ing_enable <= 1'b0;
      block_ready <= 1'b0;
      prev_offset <= 2'd0;
      prev_valid <= 1'b0;
      est_start <= 1'b0;
      ldl_start <= 1'b0;
      ldl_pending <= 1'b0;
      nm_full <= 1'b0;
      nm_owner_ldl <= 1'b0;
    end else begin
      hb_owner_fft <= hb_owner_fft_next;
      ing_enable <= ctrl_enable & ~hb_owner_fft_next;
      block_ready <= ing_block_done | (block_ready & ~search_start);

      // The next block's tails use this offset. Ingress only receives
      // while it owns the buffers, so the value is stable until the next
      // final transform has read them.
      if ((engine == FINAL) & fft_src_done) begin
        prev_offset <= fft_offset;
        prev_valid <= 1'b1;
      end

      est_start <= est_launch;
      ldl_start <= ldl_launch;
      ldl_pending <= ((engine == EST) & est_done) | (ldl_pending & ~ldl_launch);

      // The matrix stays in nm0 and nm1 from est_start until the solver
      // frees it, however long the symbol stream holds the solver.
      nm_full <= est_launch | (nm_full & ~ldl_nm_free);
      nm_owner_ldl <= nm_owner_ldl_next;
    end
  end

  // ====================================================================
  // Clock enables and status
  // ====================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_clk_en <= 1'b0;
      est_clk_en <= 1'b0;
      ldl_clk_en <= 1'b0;
      busy <= 1'b0;
    end else begin
      fft_clk_en <= (engine_next == TRIAL) | (engine_next == FINAL) | (engine_next == EST) | fft_busy;
      est_clk_en <= (engine_next == EST) | est_busy;
      ldl_clk_en <= nm_owner_ldl_next | ldl_busy;
      busy <= block_ready | hb_owner_fft | (engine != ENGINE_IDLE) | nm_full | fft_busy | est_busy | ldl_busy;
    end
  end

endmodule
