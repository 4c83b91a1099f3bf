// ----------------------------------------------------------------------
// odm_ingress.sv
// Sample stream framing, tail rotation and overlap-add
// ----------------------------------------------------------------------

module odm_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  s_axis_tdata,
  input  logic [1:0]   s_axis_tid,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         enable,
  input  logic [1:0]   prev_offset,
  input  logic         prev_valid,
  output logic [3:0]   hb_en,
  output logic [3:0]   hb_we,
  output logic [31:0]  hb_addr,
  output logic [127:0] hb_wdata,
  input  logic [127:0] hb_rdata,
  output logic         block_done,
  output logic         framing_error,
  output logic [3:0]   tail_we,
  output logic [3:0]   tail_zero,
  output logic [31:0]  tail_wdata
);

  typedef enum logic [2:0] {
    IDLE,
    BLOCK,
    DISCARD,
    CLOSE,
    HANDED
  } state_t;

  state_t      state;
  state_t      state_next;

  // ====================================================================
  // Input buffer
  // ====================================================================

  logic        tready_q;
  logic        closed;
  logic        head_valid;
  logic        spare_valid;
  logic [34:0] head_beat;
  logic [34:0] spare_beat;
  logic        accept;
  logic        pop;
  logic        head_take_input;
  logic        head_take_spare;
  logic        head_valid_next;
  logic        spare_valid_next;
  logic        reopen;
  logic        close_early;
  logic        closed_next;
  logic        started_next;

  assign s_axis_tready = tready_q;
  assign accept = s_axis_tvalid & tready_q;

  assign head_take_input = accept & (~head_valid | (pop & ~spare_valid));
  assign head_take_spare = pop & spare_valid;
  assign head_valid_next = (head_valid & ~pop) | head_take_spare | head_take_input;
  assign spare_valid_next = (spare_valid & ~pop) | (accept & ~head_take_input);

  // Input closes at the block's last TLAST, so no beat of the next block
  // enters until this one is handed over or dropped. A block or a drop
  // ended by a hydrophone 0 beat keeps the input closed until that beat
  // opens the next block, because it must wait for enable.
  assign closed_next = reopen ? 1'b0 : (closed | (accept & s_axis_tlast & (s_axis_tid == 2'd3)) | restart);
  assign started_next = (state_next == BLOCK) | (state_next == DISCARD) | head_valid_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
      closed <= 1'b0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      tready_q <= ~closed_next & ~spare_valid_next & (enable | started_next);
      closed <= closed_next;
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take_spare) begin
      head_beat <= spare_beat;
    end else if (head_take_input) begin
      head_beat <= {s_axis_tlast, s_axis_tid, s_axis_tdata};
    end
    if (accept & ~head_take_input) begin
      spare_beat <= {s_axis_tlast, s_axis_tid, s_axis_tdata};
    end
  end

  // ====================================================================
  // Framing
  // ====================================================================

  logic [8:0]  count [4];
  logic [3:0]  ended;
  logic [3:0]  pad_active;

  logic        head_last;
  logic [1:0]  head_tid;
  logic [31:0] head_data;
  logic [8:0]  beat_index;
  logic        head_ended;
  logic        block_end;
  logic        in_frame;
  logic        frame_beat;
  logic        store_head;
  logic        store_tail;
  logic        store_ring;
  logic        store_add;
  logic        wrong_first;
  logic        repeat_beat;
  logic        restart;
  logic        overflow;
  logic        short_frame;
  logic        missing_last;
  logic        beat_error;
  logic        pipe_empty;
  logic        tail_blocked;
  logic        drained;
  logic [3:0]  pad_head;
  logic [3:0]  pad_ring;

  logic        s1_valid;
  logic        s2_valid;
  logic        s3_valid;
  logic [1:0]  s3_tid;

  assign head_last = head_beat[34];
  assign head_tid = head_beat[33:32];
  assign head_data = head_beat[31:0];
  assign beat_index = count[head_tid];
  assign head_ended = ended[head_tid];
  assign block_end = head_last & (head_tid == 2'd3);

  // beat classes
  assign in_frame = (state == BLOCK) | ((state == IDLE) & (head_tid == 2'd0));
  assign frame_beat = in_frame & ~head_ended;
  assign store_head = frame_beat & ~beat_index[8];
  assign store_tail = frame_beat & beat_index[8] & (beat_index < 9'd320);

  // Samples 256 to 287 go to the tail store, 288 to 319 are overlap-added
  assign store_ring = store_tail & ~beat_index[5];
  assign store_add = store_tail & beat_index[5];

  // A hydrophone 0 beat after its TLAST ends the block as if hydrophone
  // 3's TLAST had come, and stays in the buffer to open the next block.
  assign restart = head_valid & (head_tid == 2'd0) & ended[0] & ((state == BLOCK) | (state == DISCARD));
  assign close_early = restart & (state == BLOCK);

  // framing errors
  assign wrong_first = (state == IDLE) & (head_tid != 2'd0);
  assign repeat_beat = (state == BLOCK) & head_ended;
  assign overflow = frame_beat & (beat_index == 9'd320);
  assign short_frame = frame_beat & head_last & (beat_index < 9'd319);
  assign missing_last = frame_beat & block_end & ~(&ended[2:0]);
  assign beat_error = wrong_first | repeat_beat | overflow | short_frame | missing_last;

  // Hold a tail beat while its buffer's read-modify-write from three
  // cycles earlier takes the port, since that write lands on the same edge
  // as this beat's read would.
  assign pipe_empty = ~s1_valid & ~s2_valid & ~s3_valid;
  assign tail_blocked = store_add & s3_valid & (s3_tid == head_tid);

  always_comb begin
    pop = 1'b0;
    case (state)
      IDLE:    pop = head_valid & pipe_empty & (enable | ~closed);
      BLOCK:   pop = head_valid & ~tail_blocked & ~restart;
      DISCARD: pop = head_valid & ~restart;
      default: pop = 1'b0;
    endcase
  end

  assign reopen = (pop & block_end & (state_next == IDLE))
                | ((state == HANDED) & ~enable & ~head_valid)
                | ((state == IDLE) & pop & closed);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (pop & wrong_first) begin
          state_next = block_end ? IDLE : DISCARD;
        end else if (pop) begin
          state_next = BLOCK;
        end
      end
      BLOCK: begin
        if (restart) begin
          state_next = CLOSE;
        end else if (pop & repeat_beat) begin
          state_next = block_end ? IDLE : DISCARD;
        end else if (pop & block_end) begin
          state_next = CLOSE;
        end
      end
      DISCARD: begin
        if (restart | (pop & block_end)) begin
          state_next = IDLE;
        end
      end
      CLOSE: begin
        if (drained) begin
          state_next = HANDED;
        end
      end
      default: begin
        if (~enable) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // Padding reuses a frame's beat count as the address of the next zero
  // word, so a short frame is finished in 288 - count cycles. Counts 256
  // to 287 pad the tail store, which must hold exactly 32 words.
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      pad_active[h] = (((state == BLOCK) & ended[h]) | (state == CLOSE)) & ~(count[h][8] & (|count[h][7:5]));
      pad_head[h] = pad_active[h] & ~count[h][8];
      pad_ring[h] = pad_active[h] & count[h][8];
    end
  end

  assign drained = pipe_empty & ~(|pad_active) & ~(|hb_en) & ~(|tail_we);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ended <= 4'b0000;
      block_done <= 1'b0;
      framing_error <= 1'b0;
      for (int h = 0; h < 4; h++) begin
        count[h] <= 9'd0;
      end
    end else begin
      state <= state_next;
      block_done <= (state == CLOSE) & drained;
      framing_error <= (pop & beat_error) | close_early;
      for (int h = 0; h < 4; h++) begin
        if (state_next == IDLE) begin
          count[h] <= 9'd0;
          ended[h] <= 1'b0;
        end else begin
          if (pad_active[h]) begin
            count[h] <= count[h] + 9'd1;
          end else if (pop & frame_beat & (head_tid == 2'(h)) & (beat_index <= 9'd320)) begin
            count[h] <= beat_index + 9'd1;
          end

          // a discarded block still tracks TLAST for the rule above
          if (pop & head_last & (head_tid == 2'(h)) & (frame_beat | (state == DISCARD))) begin
            ended[h] <= 1'b1;
          end
        end
      end
    end
  end

  // ====================================================================
  // Tail rotation
  // ====================================================================

  logic               issue_tail;
  logic [1:0]         s1_tid;
  logic [5:0]         s1_word;
  logic               s1_rotate;
  logic [1:0]         s1_offset;
  logic signed [15:0] s1_i;
  logic signed [15:0] s1_q;

  logic [1:0]         s2_tid;
  logic [5:0]         s2_word;
  logic               s2_rotate;
  logic signed [17:0] s2_re;
  logic signed [17:0] s2_im;

  logic [5:0]         s3_word;
  logic signed [16:0] s3_re;
  logic signed [16:0] s3_im;

  logic signed [17:0] rotated_re;
  logic signed [17:0] rotated_im;
  logic signed [20:0] re_times_five;
  logic signed [20:0] im_times_five;
  logic signed [25:0] re_scaled;
  logic signed [25:0] im_scaled;

  assign issue_tail = pop & store_add;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= issue_tail;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // multiply by (+-1 +-j)
  odm_tail_rotate u_rotate (
    .i      (s1_i),
    .q      (s1_q),
    .rotate (s1_rotate),
    .offset (s1_offset),
    .re     (rotated_re),
    .im     (rotated_im)
  );

  // 181/256 as (5 * 36 + 1) / 256, rounded half up
  assign re_times_five = 21'(s2_re) + (21'(s2_re) <<< 2);
  assign im_times_five = 21'(s2_im) + (21'(s2_im) <<< 2);
  assign re_scaled = (26'(re_times_five) <<< 5) + (26'(re_times_five) <<< 2) + 26'(s2_re) + 26'sd128;
  assign im_scaled = (26'(im_times_five) <<< 5) + (26'(im_times_five) <<< 2) + 26'(s2_im) + 26'sd128;

  always_ff @(posedge clk) begin
    if (issue_tail) begin
      s1_tid <= head_tid;
      s1_word <= beat_index[5:0];
      s1_rotate <= prev_valid;
      s1_offset <= prev_offset;
      s1_i <= head_data[15:0];
      s1_q <= head_data[31:16];
    end

    if (s1_valid) begin
      s2_tid <= s1_tid;
      s2_word <= s1_word;
      s2_rotate <= s1_rotate;
      s2_re <= rotated_re;
      s2_im <= rotated_im;
    end

    if (s2_valid) begin
      s3_tid <= s2_tid;
      s3_word <= s2_word;
      s3_re <= s2_rotate ? re_scaled[24:8] : s2_re[16:0];
      s3_im <= s2_rotate ? im_scaled[24:8] : s2_im[16:0];
    end
  end

  // ====================================================================
  // Overlap-add and buffer ports
  // ====================================================================

  logic signed [17:0] add_re [4];
  logic signed [17:0] add_im [4];
  logic signed [15:0] overlap_re [4];
  logic signed [15:0] overlap_im [4];
  logic [3:0]         complete;
  logic [3:0]         issue;

  // Each buffer gets its own adders so that no read word select sits in
  // front of the carry chain. Only the completing buffer's sum is stored.
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      add_re[h] = 18'($signed(hb_rdata[32*h +: 16])) + 18'(s3_re);
      add_im[h] = 18'($signed(hb_rdata[32*h + 16 +: 16])) + 18'(s3_im);
    end
  end

  // Saturate to 16 bits. The sum fits in 18 bits, so it is in range
  // exactly when its top three bits agree.
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      overlap_re[h] = add_re[h][15:0];
      if ((add_re[h][17] != add_re[h][16]) | (add_re[h][17] != add_re[h][15])) begin
        overlap_re[h] = {add_re[h][17], {15{~add_re[h][17]}}};
      end

      overlap_im[h] = add_im[h][15:0];
      if ((add_im[h][17] != add_im[h][16]) | (add_im[h][17] != add_im[h][15])) begin
        overlap_im[h] = {add_im[h][17], {15{~add_im[h][17]}}};
      end
    end
  end

  // One source per buffer and cycle: a completing tail write, an issued
  // beat or a pad write. The framing rules keep them apart.
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      complete[h] = s3_valid & (s3_tid == 2'(h));
      issue[h] = pop & (store_head | store_add) & (head_tid == 2'(h));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hb_en <= 4'b0000;
      hb_we <= 4'b0000;
    end else begin
      for (int h = 0; h < 4; h++) begin
        hb_en[h] <= complete[h] | issue[h] | pad_head[h];
        hb_we[h] <= complete[h] | (issue[h] & store_head) | pad_head[h];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      if (complete[h]) begin
        hb_addr[8*h +: 8] <= {2'b00, s3_word};
        hb_wdata[32*h +: 32] <= {overlap_im[h], overlap_re[h]};
      end else if (issue[h]) begin
        hb_addr[8*h +: 8] <= beat_index[7:0];
        hb_wdata[32*h +: 32] <= head_data;
      end else if (pad_head[h]) begin
        hb_addr[8*h +: 8] <= count[h][7:0];
        hb_wdata[32*h +: 32] <= 32'd0;
      end
    end
  end

  // ====================================================================
  // Tail store writes
  // ====================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_we <= 4'b0000;
      tail_zero <= 4'b0000;
    end else begin
      for (int h = 0; h < 4; h++) begin
        tail_we[h] <= (pop & store_ring & (head_tid == 2'(h))) | pad_ring[h];
        tail_zero[h] <= pad_ring[h];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop & store_ring) begin
      tail_wdata <= head_data;
    end
  end

endmodule
