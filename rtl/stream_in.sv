module stream_in #(
  parameter int RADIUS = 2,
  localparam int FW = $clog2(RADIUS + 1)
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [19:0]   s_axis_tdata,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic          s_axis_tuser,
  input  logic          s_axis_tlast,

  input  logic          commit_pending,
  output logic          commit_take,
  input  logic [10:0]   staged_width,
  input  logic [10:0]   staged_height,
  output logic [4:0]    event_pulse,
  input  logic          credit_return,
  output logic          no_config,

  output logic          step,
  output logic          beat_step,
  output logic [1:0]    phase,
  output logic [8:0]    word,
  output logic [8:0]    read_address,
  output logic [19:0]   live_pair,
  output logic          pair_complete,
  output logic          pair_sof,
  output logic          pair_eol,
  output logic          pair_load,
  output logic [FW-1:0] pair_row_up,
  output logic [FW-1:0] pair_row_down,
  output logic [FW-1:0] pair_left_even,
  output logic [FW-1:0] pair_right_even,
  output logic [FW-1:0] pair_left_odd,
  output logic [FW-1:0] pair_right_odd,
  output logic [FW-1:0] sobel_row_up,
  output logic [FW-1:0] sobel_row_down,
  output logic [FW-1:0] sobel_left_even,
  output logic [FW-1:0] sobel_right_even,
  output logic [FW-1:0] sobel_left_odd,
  output logic [FW-1:0] sobel_right_odd
);

  localparam int CREDITS = 32;
  localparam int AHEAD = (RADIUS + 1) / 2;
  localparam logic [9:0] FIRST_PAIR_BEAT = 10'(AHEAD);
  localparam logic [1:0] TAIL_PAIRS = 2'(AHEAD);
  localparam logic [FW-1:0] FULL = FW'(RADIUS);

  function automatic logic [FW-1:0] border(logic [10:0] distance);
    return (distance < 11'(RADIUS)) ? distance[FW-1:0] : FULL;
  endfunction

  function automatic logic [FW-1:0] border_small(int distance);
    return (distance < RADIUS) ? FW'(distance) : FULL;
  endfunction

  logic [1:0]    settle_q;
  logic          ready_q;
  logic          skid_valid_q;
  logic [19:0]   skid_data_q;
  logic          skid_user_q;
  logic          skid_last_q;

  logic          input_valid_q;
  logic [19:0]   input_data_q;
  logic          input_user_q;
  logic          input_last_q;
  logic          input_fresh_q;
  logic [19:0]   repeat_data_q;

  logic [10:0]   active_width_q;
  logic [10:0]   active_height_q;
  logic [9:0]    line_last_beat_q;
  logic [9:0]    line_wrap_beat_q;
  logic [10:0]   frame_last_line_q;
  logic          in_frame_q;
  logic [10:0]   frame_line_q;
  logic          frame_commit_q;
  logic          flush_busy_q;

  logic [9:0]    beat_q;
  logic [1:0]    phase_q;
  logic [8:0]    word_q;
  logic [8:0]    ahead_q;

  logic          out_active_q;
  logic          first_output_q;
  logic [FW-1:0] rows_above_q;
  logic [FW-1:0] rows_below_q;
  logic [FW-1:0] first_rows_below_q;
  logic [10:0]   out_line_q;
  logic [10:0]   out_height_q;
  logic          line_output_q;
  logic          line_first_q;
  logic          line_load_q;
  logic [FW-1:0] line_row_up_q;
  logic [FW-1:0] line_row_down_q;
  logic [1:0]    tail_pairs_q;
  logic [FW-1:0] tail_row_up_q;
  logic [FW-1:0] tail_row_down_q;

  logic          pair_complete_q;
  logic          pair_sof_q;
  logic          pair_eol_q;
  logic          pair_load_q;
  logic [FW-1:0] pair_row_up_q;
  logic [FW-1:0] pair_row_down_q;
  logic [FW-1:0] pair_left_even_q;
  logic [FW-1:0] pair_right_even_q;
  logic [FW-1:0] pair_left_odd_q;
  logic [FW-1:0] pair_right_odd_q;
  logic          sobel_up_q;
  logic          sobel_down_q;
  logic          sobel_left_even_q;
  logic          sobel_right_even_q;
  logic          sobel_left_odd_q;
  logic          sobel_right_odd_q;

  logic [5:0]    credit_q;
  logic          credit_ok_q;
  logic [4:0]    event_pulse_q;
  logic          commit_take_q;

  logic          no_config_q;
  logic          pending_q;
  logic          width_match_q;
  logic [10:0]   next_width;
  logic [10:0]   next_height;
  logic          start_allowed_q;
  logic          start_allowed_next;
  logic          beat_ready_q;
  logic          input_user_next;
  logic          in_frame_next;
  logic          out_active_next;
  logic          fill;
  logic          frame_beat;
  logic          start_beat;
  logic          discard;
  logic          beat_ready;
  logic          frame_start;
  logic          take_input;
  logic          input_free;
  logic          accept;
  logic          input_load;
  logic          skid_valid_next;
  logic          flush_busy_next;
  logic          last_beat;
  logic          line_start;
  logic          line_end;
  logic          flush_start;
  logic          frame_line_first_output;
  logic          frame_line_advance;
  logic [10:0]   line_output_line;
  logic [10:0]   line_output_height;
  logic          line_output_next;
  logic          line_first_next;
  logic          line_load_next;
  logic [FW-1:0] line_row_up_next;
  logic [FW-1:0] line_row_down_next;
  logic          pair_complete_next;
  logic          pair_sof_next;
  logic          pair_eol_next;
  logic          pair_load_next;
  logic [FW-1:0] pair_row_up_next;
  logic [FW-1:0] pair_row_down_next;
  logic [FW-1:0] pair_left_even_next;
  logic [FW-1:0] pair_right_even_next;
  logic [FW-1:0] pair_left_odd_next;
  logic [FW-1:0] pair_right_odd_next;
  logic [9:0]    beat_next;
  logic [1:0]    tail_pairs_next;
  logic [FW-1:0] tail_row_up_next;
  logic [FW-1:0] tail_row_down_next;
  logic [5:0]    credit_next;

  // geometry of the next frame
  // the pending flag, the width match and the start condition are registered
  // together to keep the compare out of the step path, and they are used only
  // between frames, where the active width is settled. until a frame has taken
  // a commit after rst_n, only a frame that takes one may start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      width_match_q <= 1'b1;
      start_allowed_q <= 1'b1;
    end else begin
      pending_q <= commit_pending;
      width_match_q <= !commit_pending || (staged_width == active_width_q);
      start_allowed_q <= start_allowed_next;
    end
  end

  assign start_allowed_next = !in_frame_next && !flush_busy_next && (!out_active_next || !commit_pending || (staged_width == active_width_q))
                              && (!no_config_q || commit_pending);

  assign next_width = pending_q ? staged_width : active_width_q;
  assign next_height = pending_q ? staged_height : active_height_q;

  // what the beat in the input register does
  assign fill = in_frame_q && input_valid_q && input_user_q;
  assign frame_beat = in_frame_q && input_valid_q;
  assign start_beat = input_valid_q && input_user_q && start_allowed_q;
  assign discard = input_valid_q && !in_frame_q && (!input_user_q || (no_config_q && !start_allowed_q));

  // window steps, each with a credit in hand
  // beat_ready is formed from the next state of its terms, so that beat_step is a
  // gate behind flip-flops, as the line buffer's clock gate enables need
  assign beat_ready = beat_ready_q;
  assign step = (beat_ready || (tail_pairs_q != 2'd0)) && credit_ok_q;
  assign beat_step = beat_ready && credit_ok_q;
  assign frame_start = step && start_beat;
  assign take_input = (step && frame_beat && !input_user_q) || frame_start;

  // input register with one skid entry
  // s_axis_tready leaves a flip-flop to keep the step logic off the port, and a
  // beat accepted while the input register is held waits in the skid entry
  assign input_free = !input_valid_q || take_input || discard;
  assign accept = s_axis_tvalid && ready_q;
  assign input_load = input_free && (skid_valid_q || accept);
  assign skid_valid_next = skid_valid_q ? !input_free : (accept && !input_free);
  assign input_user_next = input_load ? (skid_valid_q ? skid_user_q : s_axis_tuser) : input_user_q;
  assign s_axis_tready = ready_q;

  // after rst_n the input waits until a commit request still set in pclk has
  // crossed the synchronizer, so that the first frame takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= '0;
      ready_q <= 1'b0;
      skid_valid_q <= 1'b0;
      input_valid_q <= 1'b0;
      input_fresh_q <= 1'b0;
      beat_ready_q <= 1'b0;
    end else begin
      if (settle_q != 2'd3) begin
        settle_q <= settle_q + 2'd1;
      end
      ready_q <= (settle_q == 2'd3) && !skid_valid_next && !flush_busy_next;
      skid_valid_q <= skid_valid_next;
      input_valid_q <= input_load || !input_free;
      input_fresh_q <= input_load;
      beat_ready_q <= ((input_load || !input_free) && (in_frame_next || (input_user_next && start_allowed_next))) || flush_busy_next;
    end
  end

  beat_ready_registered: assert property (@(posedge clk) disable iff (!rst_n)
    beat_ready_q == (frame_beat || start_beat || flush_busy_q));

  always_ff @(posedge clk) begin
    if (accept && !input_free) begin
      skid_data_q <= s_axis_tdata;
      skid_user_q <= s_axis_tuser;
      skid_last_q <= s_axis_tlast;
    end
    if (input_load) begin
      input_data_q <= skid_valid_q ? skid_data_q : s_axis_tdata;
      input_user_q <= skid_valid_q ? skid_user_q : s_axis_tuser;
      input_last_q <= skid_valid_q ? skid_last_q : s_axis_tlast;
    end
    if (take_input) begin
      repeat_data_q <= input_data_q;
    end
  end

  assign live_pair = (fill || flush_busy_q) ? repeat_data_q : input_data_q;

  // line position
  assign last_beat = (beat_q == line_last_beat_q);
  assign line_start = beat_step && (beat_q == 10'd0);
  assign line_end = beat_step && last_beat;
  assign beat_next = line_end ? 10'd0 : (beat_step ? beat_q + 10'd1 : beat_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q <= '0;
      phase_q <= '0;
      word_q <= '0;
      ahead_q <= 9'd2;
    end else begin
      beat_q <= beat_next;
      if (beat_step) begin
        phase_q <= (phase_q == 2'd2) ? 2'd0 : phase_q + 2'd1;
      end
      if (beat_step && phase_q == 2'd2) begin
        word_q <= last_beat ? 9'd0 : word_q + 9'd1;
        ahead_q <= (beat_q == line_wrap_beat_q) ? 9'd0 : ahead_q + 9'd1;
      end
    end
  end

  assign phase = phase_q;
  assign word = word_q;
  assign read_address = ahead_q;

  // frames and flush lines
  // a first beat accepted in this cycle reaches the input register only at the next
  // edge, so it holds off the flush line, which its own frame can then carry
  assign flush_start = !in_frame_q && out_active_q && !flush_busy_q && !(input_valid_q && input_user_q && width_match_q)
                     && !(accept && s_axis_tuser);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_width_q <= 11'd1920;
      active_height_q <= 11'd1080;
      line_last_beat_q <= 10'd959;
      line_wrap_beat_q <= 10'd953;
      frame_last_line_q <= 11'd1079;
      in_frame_q <= 1'b0;
      frame_line_q <= '0;
      frame_commit_q <= 1'b0;
      flush_busy_q <= 1'b0;
      no_config_q <= 1'b1;
    end else begin
      if (frame_start) begin
        no_config_q <= 1'b0;
        active_width_q <= next_width;
        active_height_q <= next_height;
        line_last_beat_q <= next_width[10:1] - 10'd1;
        line_wrap_beat_q <= next_width[10:1] - 10'd7;
        frame_last_line_q <= next_height - 11'd1;
        frame_commit_q <= pending_q;
      end else if (line_end && in_frame_q) begin
        if (frame_line_q == frame_last_line_q) begin
          frame_line_q <= '0;
        end else begin
          frame_line_q <= frame_line_q + 11'd1;
        end
      end

      in_frame_q <= in_frame_next;
      flush_busy_q <= flush_busy_next;
    end
  end

  assign in_frame_next = frame_start || (in_frame_q && !(line_end && frame_line_q == frame_last_line_q));
  assign flush_busy_next = flush_start || (flush_busy_q && !line_end);

  // output line carried by each input line
  // The borders of a line are taken at its first step, which can follow the last step of
  // the line before at once, so they come from registers. The first-output flag is
  // computed a step ahead, and the distances change at most once a line.
  assign frame_line_advance = !frame_start && line_end && in_frame_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_output_q <= 1'b0;
      rows_above_q <= '0;
      rows_below_q <= FULL;
      first_rows_below_q <= FULL;
    end else begin
      first_output_q <= in_frame_next && (frame_line_advance ? (frame_line_q == 11'(RADIUS - 1)) : (frame_line_q == 11'(RADIUS)));
      rows_above_q <= border(out_line_q);
      rows_below_q <= border(out_height_q - 11'd1 - out_line_q);
      first_rows_below_q <= border(active_height_q - 11'd1);
    end
  end

  assign frame_line_first_output = first_output_q;
  assign line_output_line = frame_line_first_output ? 11'd0 : out_line_q;
  assign line_output_height = frame_line_first_output ? active_height_q : out_height_q;

  // the first pair of a line can complete with its first beat, so the pair
  // flags below take these values before they are registered
  assign line_output_next = line_start ? (frame_line_first_output || out_active_q) : line_output_q;
  assign line_first_next = line_start ? frame_line_first_output : line_first_q;
  assign line_load_next = line_start ? (frame_line_first_output && frame_commit_q) : line_load_q;
  assign line_row_up_next = line_start ? (frame_line_first_output ? border(11'd0) : rows_above_q) : line_row_up_q;
  assign line_row_down_next = line_start ? (frame_line_first_output ? first_rows_below_q : rows_below_q) : line_row_down_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_line_q <= '0;
      out_height_q <= '0;
      line_output_q <= 1'b0;
      line_first_q <= 1'b0;
      line_load_q <= 1'b0;
      line_row_up_q <= '0;
      line_row_down_q <= '0;
    end else begin
      line_output_q <= line_output_next;
      line_first_q <= line_first_next;
      line_load_q <= line_load_next;
      line_row_up_q <= line_row_up_next;
      line_row_down_q <= line_row_down_next;
      if (line_start) begin
        out_line_q <= line_output_line + 11'd1;
        out_height_q <= line_output_height;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_active_q <= 1'b0;
    end else begin
      out_active_q <= out_active_next;
    end
  end

  assign out_active_next = line_start ? ((frame_line_first_output || out_active_q) && (line_output_line + 11'd1 != line_output_height)) : out_active_q;

  // the last pairs of a line complete after its last beat
  always_comb begin
    tail_pairs_next = tail_pairs_q;
    tail_row_up_next = tail_row_up_q;
    tail_row_down_next = tail_row_down_q;
    if (line_end) begin
      tail_pairs_next = line_output_q ? TAIL_PAIRS : 2'd0;
      tail_row_up_next = line_row_up_q;
      tail_row_down_next = line_row_down_q;
    end else if (step && tail_pairs_q != 2'd0) begin
      tail_pairs_next = tail_pairs_q - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_pairs_q <= '0;
      tail_row_up_q <= '0;
      tail_row_down_q <= '0;
    end else begin
      tail_pairs_q <= tail_pairs_next;
      tail_row_up_q <= tail_row_up_next;
      tail_row_down_q <= tail_row_down_next;
    end
  end

  // pair completed by the next step
  // beat k completes the pair held in beat k - AHEAD, and the pair t beats
  // before a line's end has its right borders at 2t - 1 and 2t - 2
  always_comb begin
    if (tail_pairs_next != 2'd0) begin
      pair_complete_next = 1'b1;
      pair_sof_next = 1'b0;
      pair_eol_next = (tail_pairs_next == 2'd1);
      pair_load_next = 1'b0;
      pair_row_up_next = tail_row_up_next;
      pair_row_down_next = tail_row_down_next;
      pair_left_even_next = FULL;
      pair_left_odd_next = FULL;
      pair_right_even_next = (tail_pairs_next == 2'd1) ? border_small(1) : border_small(3);
      pair_right_odd_next = (tail_pairs_next == 2'd1) ? border_small(0) : border_small(2);
    end else begin
      pair_complete_next = line_output_next && (beat_next >= FIRST_PAIR_BEAT);
      pair_sof_next = line_first_next && (beat_next == FIRST_PAIR_BEAT);
      pair_eol_next = 1'b0;
      pair_load_next = line_load_next && (beat_next == FIRST_PAIR_BEAT);
      pair_row_up_next = line_row_up_next;
      pair_row_down_next = line_row_down_next;
      if (beat_next == FIRST_PAIR_BEAT) begin
        pair_left_even_next = border_small(0);
        pair_left_odd_next = border_small(1);
      end else if (beat_next == FIRST_PAIR_BEAT + 10'd1) begin
        pair_left_even_next = border_small(2);
        pair_left_odd_next = border_small(3);
      end else begin
        pair_left_even_next = FULL;
        pair_left_odd_next = FULL;
      end
      pair_right_even_next = FULL;
      pair_right_odd_next = FULL;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_complete_q <= 1'b0;
      pair_sof_q <= 1'b0;
      pair_eol_q <= 1'b0;
      pair_load_q <= 1'b0;
      pair_row_up_q <= '0;
      pair_row_down_q <= '0;
      pair_left_even_q <= '0;
      pair_right_even_q <= '0;
      pair_left_odd_q <= '0;
      pair_right_odd_q <= '0;
    end else begin
      pair_complete_q <= pair_complete_next;
      pair_sof_q <= pair_sof_next;
      pair_eol_q <= pair_eol_next;
      pair_load_q <= pair_load_next;
      pair_row_up_q <= pair_row_up_next;
      pair_row_down_q <= pair_row_down_next;
      pair_left_even_q <= pair_left_even_next;
      pair_right_even_q <= pair_right_even_next;
      pair_left_odd_q <= pair_left_odd_next;
      pair_right_odd_q <= pair_right_odd_next;
    end
  end

  // own copies of the borders for the sobel unit
  // they hold only whether the 3x3 neighbour is inside the frame, which is all
  // that a radius of one needs, so the sobel select lines start at a flip-flop
  // that drives nothing else and skip the compare with zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sobel_up_q <= 1'b0;
      sobel_down_q <= 1'b0;
      sobel_left_even_q <= 1'b0;
      sobel_right_even_q <= 1'b0;
      sobel_left_odd_q <= 1'b0;
      sobel_right_odd_q <= 1'b0;
    end else begin
      sobel_up_q <= (pair_row_up_next != '0);
      sobel_down_q <= (pair_row_down_next != '0);
      sobel_left_even_q <= (pair_left_even_next != '0);
      sobel_right_even_q <= (pair_right_even_next != '0);
      sobel_left_odd_q <= (pair_left_odd_next != '0);
      sobel_right_odd_q <= (pair_right_odd_next != '0);
    end
  end

  assign pair_complete = pair_complete_q;
  assign pair_sof = pair_sof_q;
  assign pair_eol = pair_eol_q;
  assign pair_load = pair_load_q;
  assign pair_row_up = pair_row_up_q;
  assign pair_row_down = pair_row_down_q;
  assign pair_left_even = pair_left_even_q;
  assign pair_right_even = pair_right_even_q;
  assign pair_left_odd = pair_left_odd_q;
  assign pair_right_odd = pair_right_odd_q;
  assign sobel_row_up = FW'(sobel_up_q);
  assign sobel_row_down = FW'(sobel_down_q);
  assign sobel_left_even = FW'(sobel_left_even_q);
  assign sobel_right_even = FW'(sobel_right_even_q);
  assign sobel_left_odd = FW'(sobel_left_odd_q);
  assign sobel_right_odd = FW'(sobel_right_odd_q);

  // output credit
  assign credit_next = credit_q - {5'd0, step && pair_complete_q} + {5'd0, credit_return};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= 6'(CREDITS);
      credit_ok_q <= 1'b1;
    end else begin
      credit_q <= credit_next;
      credit_ok_q <= (credit_next != 6'd0);
    end
  end

  // events and commit take
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pulse_q <= '0;
      commit_take_q <= 1'b0;
    end else begin
      event_pulse_q[0] <= discard && !no_config_q;
      event_pulse_q[1] <= input_fresh_q && fill;
      event_pulse_q[2] <= take_input && input_last_q && !last_beat;
      event_pulse_q[3] <= take_input && !input_last_q && last_beat;
      event_pulse_q[4] <= frame_start;
      commit_take_q <= frame_start && pending_q;
    end
  end

  assign event_pulse = event_pulse_q;
  assign no_config = no_config_q;
  assign commit_take = commit_take_q;

endmodule
