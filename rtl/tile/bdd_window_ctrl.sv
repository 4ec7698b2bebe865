module bdd_window_ctrl (
  input  logic            clk,
  input  logic            check_clk,
  input  logic            rst_n,
  input  logic            timed,
  input  logic [1:0]      frame,
  input  logic [16:0]     word,
  input  logic            jump,
  input  logic            marker_pending,
  input  logic [1:0]      marker_frame,
  input  logic            s1_valid,
  input  logic            head_valid,
  input  logic [37:0]     head_data,
  input  logic [3:0][7:0] preamble,
  input  logic [3:0][7:0] guard,
  input  logic            root_on,
  input  logic            token_full,
  output logic            pop,
  output logic            push_window,
  output logic            push_late,
  output logic [1:0]      late_frame,
  output logic [16:0]     late_word,
  output logic            s1_window,
  output logic            s1_first,
  output logic            s1_last,
  output logic [8:0]      s1_index,
  output logic [1:0]      s1_window_id,
  output logic [16:0]     window_length,
  output logic [7:0]      window_preamble,
  output logic            copy,
  output logic [1:0]      copy_profile,
  output logic            wake,
  output logic            check_enable
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] OPEN = 2'd2;
  localparam logic [18:0] FRAME_WORDS = 19'd129600;

  logic [1:0]  state;
  logic [1:0]  state_next;
  logic [16:0] head_start;
  logic [16:0] head_length;
  logic [1:0]  head_profile;
  logic [1:0]  head_frame;
  logic [7:0]  head_preamble;
  logic [7:0]  head_guard;
  logic        close_known;
  logic [1:0]  act_close_frame;
  logic [16:0] act_close_word;
  logic        act_last_zero;
  logic [8:0]  act_last_minus_one;
  logic [1:0]  act_profile;
  logic        act_load;
  logic        flush;

  assign head_start = head_data[16:0];
  assign head_length = head_data[33:17];
  assign head_profile = head_data[35:34];
  assign head_frame = head_data[37:36];
  assign head_preamble = preamble[head_profile];
  assign head_guard = guard[head_profile];

  // check reference
  // While a window is open the next descriptor is checked against the window's last word,
  // otherwise against the live word time less the valid words that pass during the check.
  logic        close_mode;
  logic [1:0]  reference_frame;
  logic [16:0] reference_word;
  logic        reference_carry;
  logic [1:0]  frame_ahead;
  logic [17:0] start_next_frame;
  logic [18:0] start_term;
  logic [18:0] preamble_term;
  logic [18:0] reference_term;
  logic [17:0] term_majority;

  assign close_mode = (state == OPEN);
  assign reference_frame = close_mode ? act_close_frame : frame;
  assign reference_word = close_mode ? act_close_word : word;
  assign reference_carry = close_mode || !s1_valid;
  assign frame_ahead = head_frame - reference_frame;
  assign start_next_frame = {1'b0, head_start} + FRAME_WORDS[17:0];

  // open word less the reference as a carry-save pair, so stage 2 needs one adder
  assign start_term = frame_ahead[0] ? {1'b0, start_next_frame} : {2'b00, head_start};
  assign preamble_term = ~{11'd0, head_preamble};
  assign reference_term = ~{2'b00, reference_word};
  assign term_majority = (start_term[17:0] & preamble_term[17:0]) | (start_term[17:0] & reference_term[17:0]) | (preamble_term[17:0] & reference_term[17:0]);

  // check stage 1
  // The stages also run before the first marker, so that the marked word can be judged in the
  // cycle of the jump. Only the decision waits for word time.
  logic        check1_valid;
  logic        check1_close_mode;
  logic        check1_frame_late;
  logic [1:0]  check1_marked_ahead;
  logic [18:0] check1_sum;
  logic [18:0] check1_carry;
  logic [7:0]  check1_preamble;
  logic [7:0]  check1_guard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check1_valid <= 1'b0;
    end else begin
      check1_valid <= head_valid && !flush && (!close_mode || close_known);
    end
  end

  always_ff @(posedge check_clk) begin
    if (head_valid) begin
      check1_close_mode <= close_mode;
      check1_frame_late <= frame_ahead[1];
      check1_marked_ahead <= head_frame - marker_frame;
      check1_sum <= start_term ^ preamble_term ^ reference_term;
      check1_carry <= {term_majority, reference_carry};
      check1_preamble <= head_preamble;
      check1_guard <= head_guard;
    end
  end

  // check stage 2, the head is unchanged since stage 1 because a pop flushes the check
  logic        check2_valid;
  logic        check2_frame_late;
  logic [18:0] check2_distance;
  logic [7:0]  check2_preamble;
  logic        check2_last_zero;
  logic [8:0]  check2_last_minus_one;
  logic [16:0] check2_close_word;
  logic [1:0]  check2_close_frame;
  logic        check2_marked_late;
  logic [18:0] check2_marked_distance;
  logic        check2_start_behind;
  logic        check2_carry;
  logic [18:0] distance_next;
  logic [18:0] start_distance;
  logic [17:0] marked_start;
  logic [16:0] close_sum;
  logic [18:0] close_over;
  logic        close_wrap;
  logic        check2_near;

  assign check2_carry = check1_close_mode || !s1_valid;
  assign close_sum = head_start + {9'd0, check1_guard};
  assign close_over = {2'b00, head_start} + {11'd0, check1_guard} - FRAME_WORDS;
  assign close_wrap = (close_over[18:17] == 2'b00);
  assign distance_next = check1_sum + check1_carry + {18'd0, check2_carry};
  assign start_distance = distance_next + {11'd0, check1_preamble};
  assign marked_start = check1_marked_ahead[0] ? start_next_frame : {1'b0, head_start};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check2_valid <= 1'b0;
    end else begin
      check2_valid <= check1_valid && !flush;
    end
  end

  // distance from stage 1's word to the open word
  always_ff @(posedge check_clk) begin
    if (check1_valid) begin
      check2_frame_late <= check1_frame_late;
      check2_distance <= distance_next;
      check2_preamble <= check1_preamble;
      check2_last_zero <= (check1_preamble == 8'd0) && (check1_guard == 8'd0);
      check2_last_minus_one <= {1'b0, check1_preamble} + {1'b0, check1_guard} - 9'd1;
      check2_close_word <= close_wrap ? close_over[16:0] : close_sum;
      check2_close_frame <= head_frame + {1'b0, close_wrap};
      check2_marked_late <= check1_marked_ahead[1];
      check2_marked_distance <= {1'b0, marked_start} - {11'd0, check1_preamble};
      check2_start_behind <= start_distance[18] || (start_distance == 19'd0);
    end
  end

  assign check2_near = check2_distance[18] || (check2_distance[17:3] == 15'd0);

  // decision
  logic [18:0] wait_distance;
  logic [18:0] distance;
  logic        distance_zero;
  logic        distance_one;
  logic        distance_negative;
  logic        frame_late;
  logic        grant_late;
  logic        grant_opens;
  logic        closing;
  logic        decide;
  logic        marked_check;
  logic        retire;
  logic        open_now;
  logic        late_now;

  assign closing = (state == OPEN) && s1_valid && s1_last;
  assign distance = check2_valid ? check2_distance : wait_distance;
  assign frame_late = check2_valid && check2_frame_late;
  assign distance_zero = (distance == 19'd0);
  assign distance_one = (distance == 19'd1);
  assign distance_negative = distance[18];
  // A jump judges the descriptor against the marked word, which is the next valid word in the new
  // time whatever stage 1 holds, so the distance from it is the open word itself.
  assign marked_check = jump && check2_valid && ((state != OPEN) || closing);
  assign grant_late = marked_check ? (check2_marked_late || check2_marked_distance[18]) : (frame_late || distance_negative || (distance_zero && s1_valid));
  assign grant_opens = marked_check ? (!check2_marked_late && (check2_marked_distance == 19'd0)) : (!frame_late && ((distance_zero && !s1_valid) || (distance_one && s1_valid)));
  assign decide = root_on && !token_full && (marked_check || (timed && !jump && ((state == WAIT) || (check2_valid && ((state == IDLE) || closing)))));

  // A descriptor behind an open window is retired while the window is open only when its start
  // word lies at or before the window's last word, which no later preamble write can change.
  // Late ones then pass during the window rather than after it.
  assign retire = root_on && !token_full && (state == OPEN) && !closing && !jump && check2_valid && (frame_late || check2_start_behind);
  assign late_now = (decide && grant_late) || retire;
  assign open_now = decide && grant_opens;
  assign flush = jump || late_now || open_now || pop || closing;

  always_comb begin
    state_next = state;
    if (open_now) begin
      state_next = OPEN;
    end else if (retire) begin
      state_next = OPEN;
    end else if (late_now) begin
      state_next = IDLE;
    end else if (decide || marked_check) begin
      state_next = WAIT;
    end else if (closing || (jump && (state == WAIT))) begin
      state_next = IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // a marked descriptor that can't be decided yet waits on the marked distance, or as late
  always_ff @(posedge check_clk) begin
    if (marked_check) begin
      wait_distance <= check2_marked_late ? '1 : check2_marked_distance;
    end else if ((state == WAIT) || decide) begin
      wait_distance <= distance - {18'd0, s1_valid};
    end
  end

  // descriptor being checked
  assign act_load = check2_valid && ((state != OPEN) || closing);

  always_ff @(posedge check_clk) begin
    if (act_load) begin
      act_close_frame <= check2_close_frame;
      act_close_word <= check2_close_word;
      act_last_zero <= check2_last_zero;
      act_last_minus_one <= check2_last_minus_one;
      act_profile <= head_profile;
      window_preamble <= check2_preamble;
      window_length <= head_length;
    end
  end

  // Every load here needs a descriptor at the head. A pop flushes both check stages, and the wait
  // state keeps its descriptor until the decision that leaves it, so head_valid alone opens the gate.
  assign check_enable = head_valid || !rst_n;

  // a jump leaves the open window's last word unknown in the new word time, unless it opens there
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_known <= 1'b0;
    end else if (jump) begin
      close_known <= marked_check;
    end else if (act_load) begin
      close_known <= 1'b1;
    end
  end

  // window flags of stage 1
  logic       window_next;
  logic       first_next;
  logic       last_next;
  logic [8:0] index_next;

  always_comb begin
    window_next = s1_window;
    first_next = s1_first;
    last_next = s1_last;
    index_next = s1_index;
    if ((state == OPEN) && s1_valid) begin
      first_next = 1'b0;
      last_next = (s1_index == act_last_minus_one);
      index_next = s1_index + 9'd1;
    end
    if (closing) begin
      window_next = 1'b0;
      last_next = 1'b0;
      index_next = 9'd0;
    end
    if (open_now) begin
      window_next = 1'b1;
      first_next = 1'b1;
      last_next = check2_valid ? check2_last_zero : act_last_zero;
      index_next = 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_window <= 1'b0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
      s1_index <= 9'd0;
      s1_window_id <= 2'd0;
    end else begin
      s1_window <= window_next;
      s1_first <= first_next;
      s1_last <= last_next;
      s1_index <= index_next;
      if (open_now) begin
        s1_window_id <= s1_window_id + 2'd1;
      end
    end
  end

  // queue and report order, a cycle after the decision while the head is still in place
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_window <= 1'b0;
      push_late <= 1'b0;
    end else begin
      push_window <= open_now;
      push_late <= late_now;
    end
  end

  assign pop = push_window || push_late;
  assign late_frame = head_frame;
  assign late_word = head_start;

  // profile copy, repeated until word 0 arrives
  assign copy = open_now || ((state == OPEN) && s1_first && !s1_valid);
  assign copy_profile = ((state == OPEN) && !s1_valid) ? act_profile : head_profile;

  // wake-up ahead of a window
  assign wake = (timed && ((state == OPEN) || ((state == IDLE) && head_valid) || ((state == WAIT) && (!check2_valid || check2_near || check2_frame_late)))) || (marker_pending && head_valid);

endmodule
