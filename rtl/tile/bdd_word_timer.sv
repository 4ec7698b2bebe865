module bdd_word_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,
  input  logic [1:0]  frame_number,
  input  logic        word_valid,
  output logic        timed,
  output logic [1:0]  frame,
  output logic [16:0] word,
  output logic        jump,
  output logic        marker_pending,
  output logic [1:0]  marker_frame,
  output logic        frame_error
);

  localparam logic [16:0] LAST_WORD = 17'd129599;

  // the count reaches one in the cycle 62 after the pin cycle of the marker
  localparam logic [5:0] MARKER_DELAY = 6'd61;

  logic       marker_pin;
  logic [1:0] marker_number_pin;
  logic [5:0] marker_count;
  logic       marker_due;
  logic       at_before_last;
  logic       at_last;
  logic       at_zero;
  logic       at_one;
  logic       in_previous;
  logic       in_marked;
  logic       aligned;

  // pin registers
  always_ff @(posedge clk) begin
    marker_pin <= frame_start;
    marker_number_pin <= frame_number;
  end

  // marker delay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_count <= 6'd0;
    end else if (marker_pin) begin
      marker_count <= MARKER_DELAY;
    end else if (marker_count != 6'd0) begin
      marker_count <= marker_count - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (marker_pin) begin
      marker_frame <= marker_number_pin;
    end
  end

  assign marker_due = (marker_count == 6'd1);
  assign marker_pending = (marker_count != 6'd0);

  // marked word against the count
  assign at_before_last = (word == LAST_WORD - 17'd1);
  assign at_last = (word == LAST_WORD);
  assign at_zero = (word == 17'd0);
  assign at_one = (word == 17'd1);
  assign in_previous = (frame == marker_frame - 2'd1);
  assign in_marked = (frame == marker_frame);

  // with a word at stage 1 the marked word is the one after it
  always_comb begin
    if (word_valid) begin
      aligned = (in_previous && (at_before_last || at_last)) || (in_marked && at_zero);
    end else begin
      aligned = (in_previous && at_last) || (in_marked && (at_zero || at_one));
    end
  end

  assign jump = marker_due && !(timed && aligned);

  // word time of stage 1, or of the next valid word while stage 1 is empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timed <= 1'b0;
      frame <= 2'd0;
      word <= 17'd0;
    end else if (jump) begin
      timed <= 1'b1;
      frame <= marker_frame;
      word <= 17'd0;
    end else if (timed && word_valid) begin
      if (at_last) begin
        frame <= frame + 2'd1;
        word <= 17'd0;
      end else begin
        word <= word + 17'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= marker_due && timed && !aligned;
    end
  end

endmodule
