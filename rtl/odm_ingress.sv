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
  output logic         tail_strong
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
  logic        level_valid;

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
  assign tail_blocked = store_tail & s3_valid & (s3_tid == head_tid);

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
  // word, so a short frame is finished in 256 - count cycles.
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      pad_active[h] = (((state == BLOCK) & ended[h]) | (state == CLOSE)) & ~count[h][8];
    end
  end

  assign drained = pipe_empty & ~(|pad_active) & ~(|hb_en) & ~level_valid;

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

  logic [17:0]        i_wide;
  logic [17:0]        q_wide;
  logic [17:0]        re_first;
  logic [17:0]        re_second;
  logic [1:0]         re_ones;
  logic [17:0]        im_first;
  logic [17:0]        im_second;
  logic [1:0]         im_ones;
  logic signed [17:0] rotated_re;
  logic signed [17:0] rotated_im;
  logic signed [20:0] re_times_five;
  logic signed [20:0] im_times_five;
  logic signed [25:0] re_scaled;
  logic signed [25:0] im_scaled;

  assign issue_tail = pop & store_tail;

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
  // Each part is one sum of +-I and +-Q. A negated term enters as its
  // complement, and its one goes into the free low bit of the carry row
  // or into the adder's carry-in, so no part takes an add and then a
  // negation in series.
  assign i_wide = 18'(s1_i);
  assign q_wide = 18'(s1_q);

  always_comb begin
    re_first  = i_wide;
    re_second = '0;
    re_ones   = 2'd0;
    im_first  = '0;
    im_second = q_wide;
    im_ones   = 2'd0;
    if (s1_rotate) begin
      case (s1_offset)
        2'd0: begin
          re_first  = ~i_wide;
          re_second = ~q_wide;
          re_ones   = 2'd2;
          im_first  = i_wide;
          im_second = ~q_wide;
          im_ones   = 2'd1;
        end
        2'd1: begin
          re_first  = i_wide;
          re_second = ~q_wide;
          re_ones   = 2'd1;
          im_first  = i_wide;
          im_second = q_wide;
          im_ones   = 2'd0;
        end
        2'd2: begin
          re_first  = i_wide;
          re_second = q_wide;
          re_ones   = 2'd0;
          im_first  = ~i_wide;
          im_second = q_wide;
          im_ones   = 2'd1;
        end
        default: begin
          re_first  = ~i_wide;
          re_second = q_wide;
          re_ones   = 2'd1;
          im_first  = ~i_wide;
          im_second = ~q_wide;
          im_ones   = 2'd2;
        end
      endcase
    end
  end

  // Half-adder row, then one prefix adder per part
  odm_adder #(
    .WIDTH (18)
  ) u_rotate_re (
    .a        (re_first ^ re_second),
    .b        ({re_first[16:0] & re_second[16:0], re_ones[1]}),
    .carry_in (re_ones[1] | re_ones[0]),
    .sum      (rotated_re)
  );

  odm_adder #(
    .WIDTH (18)
  ) u_rotate_im (
    .a        (im_first ^ im_second),
    .b        ({im_first[16:0] & im_second[16:0], im_ones[1]}),
    .carry_in (im_ones[1] | im_ones[0]),
    .sum      (rotated_im)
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
  // Tail level
  // ====================================================================

  // The level of a beat is |I| + |Q|. The trial transforms leave out
  // words 0 to 31 only for a block whose tail level, times 32, exceeds its
  // head level, because only a strong tail can carry a rotation error
  // that sways the search.
  logic [15:0] level_i;
  logic [15:0] level_q;
  logic [16:0] beat_level;
  logic [16:0] level_sum;
  logic        level_extra;
  logic        level_tail;
  logic [26:0] head_level;
  logic [24:0] tail_level;
  logic [26:0] head_level_next;
  logic [24:0] tail_level_next;

  assign level_i = head_data[15:0] ^ {16{head_data[15]}};
  assign level_q = head_data[31:16] ^ {16{head_data[31]}};

  odm_adder #(
    .WIDTH (17)
  ) u_beat_level (
    .a        ({1'b0, level_i}),
    .b        ({1'b0, level_q}),
    .carry_in (head_data[15]),
    .sum      (beat_level)
  );

  odm_adder #(
    .WIDTH (27)
  ) u_head_level (
    .a        (head_level),
    .b        ({10'd0, level_sum}),
    .carry_in (level_extra),
    .sum      (head_level_next)
  );

  odm_adder #(
    .WIDTH (25)
  ) u_tail_level (
    .a        (tail_level),
    .b        ({8'd0, level_sum}),
    .carry_in (level_extra),
    .sum      (tail_level_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
      level_tail <= 1'b0;
      level_sum <= '0;
      level_extra <= 1'b0;
      head_level <= '0;
      tail_level <= '0;
      tail_strong <= 1'b0;
    end else begin
      level_valid <= pop & (store_head | store_tail);
      level_tail <= store_tail;
      if (pop) begin
        level_sum <= beat_level;
        level_extra <= head_data[31];
      end
      if (state_next == IDLE) begin
        head_level <= '0;
        tail_level <= '0;
      end else if (level_valid & level_tail) begin
        tail_level <= tail_level_next;
      end else if (level_valid) begin
        head_level <= head_level_next;
      end
      if ((state == CLOSE) & drained) begin
        tail_strong <= {tail_level, 5'd0} > {3'd0, head_level};
      end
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
      issue[h] = pop & (store_head | store_tail) & (head_tid == 2'(h));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hb_en <= 4'b0000;
      hb_we <= 4'b0000;
    end else begin
      for (int h = 0; h < 4; h++) begin
        hb_en[h] <= complete[h] | issue[h] | pad_active[h];
        hb_we[h] <= complete[h] | (issue[h] & store_head) | pad_active[h];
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
      end else if (pad_active[h]) begin
        hb_addr[8*h +: 8] <= count[h][7:0];
        hb_wdata[32*h +: 32] <= 32'd0;
      end
    end
  end

endmodule
