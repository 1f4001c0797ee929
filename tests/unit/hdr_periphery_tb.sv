// Periphery unit test
`timescale 1ns/1ps

module hdr_periphery_tb;

  parameter int LANES = 1;

  localparam int STAGE_DELAY = hdr_stage_pkg::stage_delay(LANES);
  localparam int MAX_ROWS = 64;
  localparam int MAX_WIDTH = 1024;
  localparam int MAX_BEATS = 200000;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Frame settings, as the register file would hold them
  logic        ctrl_enable = 1'b1;
  logic [11:0] ratio = 12'h080;
  logic [15:0] epsilon = 16'h0010;
  logic [10:0] stripe_width = 11'd128;
  logic [15:0] frame_height = 16'd8;

  // Ports
  logic [23:0] s_axis_tdata = '0;
  logic [1:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [95:0] m_axis_tdata;
  logic [0:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;

  // Design under test
  logic                        reset_sampled;
  logic                        reset_entry;
  logic                        busy;
  logic                        compute_reset;
  logic                        line_error_event;
  logic                        frame_error_event;
  logic                        output_stall_event;
  logic                        frame_capture;
  logic                        frame_active;
  logic                        line_error;
  logic                        frame_error;
  logic                        head_valid;
  logic                        head_first;
  logic                        head_sof;
  logic                        head_final;
  logic                        pending_one;
  logic                        pending_two;
  logic                        next_live;
  logic                        line_open;
  logic                        output_hold;
  logic                        frame_enable;
  logic [11:0]                 frame_ratio;
  logic [8:0]                  frame_beat_last;
  logic [15:0]                 frame_line_last;
  logic                        next_column;
  logic [4:0]                  tail_index;
  logic [9:0]                  group_last;
  logic                        output_ready_taken;
  logic                        output_ready_held;
  logic                        output_pending;
  logic                        output_stall;
  logic [1:0]                  slot_kind;
  logic [9:0]                  slot_group;
  logic                        slot_first;
  logic                        slot_last;
  logic [6:0]                  slot_row_valid;
  logic                        slot_sof;
  logic [15:0]                 cfg_epsilon;
  logic                        advance_input;
  logic                        advance_row;
  logic                        advance_green;
  logic                        advance_color;
  logic                        advance_output;
  logic                        reset_input;
  logic                        reset_row;
  logic                        reset_green;
  logic                        reset_color;
  logic                        reset_output;
  logic [LANES-1:0][15:0]      above_value;
  logic [LANES-1:0][15:0]      live_value;
  logic [LANES-1:0][4:0][15:0] slot_rows;

  hdr_reset_sync u_reset_sync (
    .clk          (clk),
    .reset_n_in   (rst_n),
    .reset_sampled(reset_sampled),
    .reset        (reset_entry),
    .reset_copy   ()
  );

  hdr_control #(
    .LANES(LANES)
  ) u_control (
    .clk               (clk),
    .reset_sampled     (reset_sampled),
    .reset_entry       (reset_entry),
    .test_enable       (1'b0),
    .ctrl_enable       (ctrl_enable),
    .ratio             (ratio),
    .epsilon           (epsilon),
    .stripe_width      (stripe_width),
    .frame_height      (frame_height),
    .busy              (busy),
    .compute_reset     (compute_reset),
    .line_error_event  (line_error_event),
    .frame_error_event (frame_error_event),
    .output_stall_event(output_stall_event),
    .frame_capture     (frame_capture),
    .frame_active      (frame_active),
    .line_error        (line_error),
    .frame_error       (frame_error),
    .head_valid        (head_valid),
    .head_first        (head_first),
    .head_sof          (head_sof),
    .head_final        (head_final),
    .pending_one       (pending_one),
    .pending_two       (pending_two),
    .next_live         (next_live),
    .line_open         (line_open),
    .output_hold       (output_hold),
    .frame_enable      (frame_enable),
    .frame_ratio       (frame_ratio),
    .frame_beat_last   (frame_beat_last),
    .frame_line_last   (frame_line_last),
    .next_column       (next_column),
    .tail_index        (tail_index),
    .group_last        (group_last),
    .output_ready_taken(output_ready_taken),
    .output_ready_held (output_ready_held),
    .output_taken      (m_axis_tready),
    .output_pending    (output_pending),
    .output_stall      (output_stall),
    .slot_kind         (slot_kind),
    .slot_group        (slot_group),
    .slot_first        (slot_first),
    .slot_last         (slot_last),
    .slot_row_valid    (slot_row_valid),
    .slot_sof          (slot_sof),
    .cfg_epsilon       (cfg_epsilon),
    .advance_input     (advance_input),
    .advance_row       (advance_row),
    .advance_green     (advance_green),
    .advance_color     (advance_color),
    .advance_output    (advance_output),
    .reset_input       (reset_input),
    .reset_row         (reset_row),
    .reset_green       (reset_green),
    .reset_color       (reset_color),
    .reset_output      (reset_output)
  );

  hdr_stream_in #(
    .LANES(LANES)
  ) u_stream_in (
    .clk            (clk),
    .reset          (reset_input),
    .advance        (advance_input),
    .test_enable    (1'b0),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .frame_enable   (frame_enable),
    .frame_ratio    (frame_ratio),
    .frame_beat_last(frame_beat_last),
    .frame_line_last(frame_line_last),
    .line_open      (line_open),
    .output_hold    (output_hold),
    .next_live      (next_live),
    .frame_capture  (frame_capture),
    .frame_active   (frame_active),
    .line_error     (line_error),
    .frame_error    (frame_error),
    .head_valid     (head_valid),
    .head_first     (head_first),
    .head_sof       (head_sof),
    .head_final     (head_final),
    .pending_one    (pending_one),
    .pending_two    (pending_two),
    .above_value    (above_value),
    .live_value     (live_value)
  );

  hdr_row_buffer #(
    .LANES(LANES)
  ) u_row_buffer (
    .clk        (clk),
    .reset      (reset_row),
    .advance    (advance_row),
    .test_enable(1'b0),
    .next_column(next_column),
    .slot_kind  (slot_kind),
    .slot_group (slot_group),
    .tail_index (tail_index),
    .group_last (group_last),
    .live_value (live_value),
    .above_value(above_value),
    .slot_rows  (slot_rows)
  );

  // Stand in for the two stages
  // Column x of row r - 4 leaves exactly STAGE_DELAY advances after the slot of column x of
  // row r. Its pixels carry the slot's rows, so the check sees the whole row history.
  typedef struct packed {
    logic                   valid;
    logic                   first;
    logic                   last;
    logic                   frame_first;
    logic [LANES-1:0][47:0] pixel;
  } column_t;

  column_t slot_column;
  column_t stage_line [STAGE_DELAY];
  column_t out_column;

  always_comb begin
    slot_column.valid = slot_kind == 2'd1 && slot_row_valid[4];
    slot_column.first = slot_first;
    slot_column.last = slot_last;
    slot_column.frame_first = slot_first && slot_row_valid[4] && !slot_row_valid[5];
    for (int lane = 0; lane < LANES; lane++) begin
      slot_column.pixel[lane][15:0] = slot_rows[lane][4];
      slot_column.pixel[lane][31:16] = slot_row_valid[2] ? slot_rows[lane][2] : 16'd0;
      slot_column.pixel[lane][47:32] = (slot_row_valid[3] ? slot_rows[lane][3] : 16'd0)
                                       ^ (slot_row_valid[1] ? slot_rows[lane][1] : 16'd0)
                                       ^ (slot_row_valid[0] ? slot_rows[lane][0] : 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_color) begin
      for (int stage = 0; stage < STAGE_DELAY; stage++) begin
        stage_line[stage].valid <= 1'b0;
      end
    end else if (advance_color) begin
      stage_line[0] <= slot_column;
      for (int stage = 1; stage < STAGE_DELAY; stage++) begin
        stage_line[stage] <= stage_line[stage - 1];
      end
    end
  end

  assign out_column = stage_line[STAGE_DELAY - 1];

  hdr_stream_out #(
    .LANES(LANES)
  ) u_stream_out (
    .clk            (clk),
    .reset          (reset_output),
    .reset_entry    (reset_entry),
    .advance        (advance_output),
    .test_enable    (1'b0),
    .out_valid      (out_column.valid),
    .out_pixel      (out_column.pixel),
    .out_first      (out_column.first),
    .out_last       (out_column.last),
    .out_frame_first(out_column.frame_first),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .output_ready_taken(output_ready_taken),
    .output_ready_held (output_ready_held),
    .output_pending (output_pending),
    .output_stall   (output_stall)
  );

  // Stimulus
  typedef struct {
    logic [23:0] data;
    logic [1:0]  user;
    logic        last;
    int          gap;
    logic        enable;
    logic [11:0] ratio;
    int          width;
    int          height;
  } beat_t;

  typedef struct {
    logic [95:0] data;
    logic        user;
    logic        last;
    int          index;
  } expected_t;

  beat_t     beats[$];
  expected_t expected[$];
  longint    accept_cycle[MAX_BEATS];
  longint    offer_cycle[MAX_BEATS];
  logic      disabled_drop[MAX_BEATS];
  int        expected_line_errors = 0;
  int        expected_frame_errors = 0;
  int        failures = 0;
  int        seed = 1;

  function automatic int random_below(int limit);
    return int'($urandom_range(limit - 1, 0));
  endfunction

  // Random raw pixel, often near the clip level
  function automatic logic [11:0] random_pixel();
    int pick;

    pick = random_below(8);
    if (pick == 0) begin
      return 12'(4032 + random_below(64));
    end else if (pick == 1) begin
      return 12'hFFF;
    end
    return 12'($urandom);
  endfunction

  // Append one line of a frame
  task automatic add_line(int width, int height, logic [11:0] frame_ratio_value, logic enable,
                          logic start, logic short_exposure, int beats_sent, int stray_at,
                          int line_gap, int beat_gap);
    beat_t beat;

    for (int index = 0; index < beats_sent; index++) begin
      beat.data = {random_pixel(), random_pixel()};
      beat.user = {index == 0 ? short_exposure : 1'($urandom), (index == 0) ? start : (index == stray_at)};
      beat.last = index == beats_sent - 1;
      beat.gap = (index == 0) ? line_gap : (beat_gap > 0 ? random_below(beat_gap + 1) : 0);
      beat.enable = enable;
      beat.ratio = frame_ratio_value;
      beat.width = width;
      beat.height = height;
      beats.push_back(beat);
    end
  endtask

  // Length of a short line and position of a stray start of frame
  int short_beats = 5;
  int stray_beat = 7;

  // Append a frame, lines_sent lines long
  task automatic add_frame(int width, int height, logic [11:0] frame_ratio_value, logic enable,
                           int lines_sent, int line_gap, int beat_gap, int short_line,
                           int long_line, int stray_line);
    for (int line = 0; line < lines_sent; line++) begin
      int beats_sent;

      beats_sent = width / 2;
      if (line == short_line) begin
        beats_sent = short_beats;
      end else if (line == long_line) begin
        beats_sent = width / 2 + 3;
      end
      add_line(width, height, frame_ratio_value, enable, line == 0, line % 4 >= 2, beats_sent,
               (line == stray_line) ? stray_beat : -1, line_gap, beat_gap);
    end
  endtask

  // Reference of the stream handling
  logic [11:0] raw [MAX_ROWS][MAX_WIDTH];
  logic        short_flags [MAX_ROWS];
  int          beat_index_of [MAX_ROWS][MAX_WIDTH / 2];

  function automatic logic [15:0] scaled(logic [11:0] value, logic short_exposure, logic [11:0] gain);
    int product;

    if (!short_exposure) begin
      return 16'(value);
    end
    product = (int'(value) * int'(gain) + 64) >> 7;
    return (product > 65535) ? 16'hFFFF : 16'(product);
  endfunction

  task automatic close_frame(int width, int height, logic [11:0] gain, int received, logic complete);
    logic [15:0] fused [MAX_ROWS][MAX_WIDTH];
    int          rows_out;

    for (int y = 0; y < received; y++) begin
      for (int x = 0; x < width; x++) begin
        logic [15:0] value;

        value = scaled(raw[y][x], short_flags[y], gain);
        if (!short_flags[y] && raw[y][x] >= 12'd4032 && y >= 2 && short_flags[y - 2]) begin
          value = scaled(raw[y - 2][x], 1'b1, gain);
        end
        fused[y][x] = value;
      end
    end

    rows_out = complete ? height : ((received > 4) ? received - 4 : 0);
    for (int y = 0; y < rows_out; y++) begin
      for (int beat = 0; beat < width / 2; beat++) begin
        expected_t item;

        for (int pixel = 0; pixel < 2; pixel++) begin
          int          x;
          logic [15:0] green;
          logic [15:0] blue;

          x = 2 * beat + pixel;
          green = (y + 2 < height) ? fused[y + 2][x] : 16'd0;
          blue = ((y + 1 < height) ? fused[y + 1][x] : 16'd0)
                 ^ ((y + 3 < height) ? fused[y + 3][x] : 16'd0)
                 ^ ((y + 4 < height) ? fused[y + 4][x] : 16'd0);
          item.data[48 * pixel +: 48] = {blue, green, fused[y][x]};
        end
        item.user = y == 0 && beat == 0;
        item.last = beat == width / 2 - 1;
        item.index = beat_index_of[y][beat];
        expected.push_back(item);
      end
    end
  endtask

  task automatic build_expected(int first_beat, int last_beat);
    logic        in_frame;
    logic        disabled;
    logic        surplus;
    int          position;
    int          rows;
    int          width;
    int          height;
    logic [11:0] gain;

    in_frame = 1'b0;
    disabled = 1'b0;
    surplus = 1'b0;
    position = 0;
    rows = 0;
    width = 0;
    height = 0;
    gain = '0;
    for (int index = first_beat; index < last_beat; index++) begin
      beat_t beat;

      beat = beats[index];
      disabled_drop[index] = 1'b0;
      if (surplus) begin
        expected_frame_errors += int'(beat.user[0]);
        surplus = !beat.last;
        continue;
      end
      if (in_frame && position == 0 && beat.user[0]) begin
        close_frame(width, height, gain, rows, 1'b0);
        in_frame = 1'b0;
        expected_frame_errors++;
      end
      if (in_frame && position != 0) begin
        expected_frame_errors += int'(beat.user[0]);
      end
      if (!in_frame) begin
        if (!beat.user[0]) begin
          expected_frame_errors += int'(!disabled);
          disabled_drop[index] = disabled;
          continue;
        end
        disabled = !beat.enable;
        if (disabled) begin
          continue;
        end
        in_frame = 1'b1;
        width = beat.width;
        height = beat.height;
        gain = beat.ratio;
        rows = 0;
      end
      if (position == 0) begin
        short_flags[rows] = beat.user[1];
      end
      raw[rows][2 * position] = beat.data[11:0];
      raw[rows][2 * position + 1] = beat.data[23:12];
      beat_index_of[rows][position] = index;
      position++;
      if (position == width / 2) begin
        surplus = !beat.last;
        expected_line_errors += int'(surplus);
      end else if (beat.last) begin
        expected_line_errors++;
        for (; position < width / 2; position++) begin
          raw[rows][2 * position] = '0;
          raw[rows][2 * position + 1] = '0;
          beat_index_of[rows][position] = -1;
        end
      end else begin
        continue;
      end
      position = 0;
      rows++;
      if (rows == height) begin
        close_frame(width, height, gain, rows, 1'b1);
        in_frame = 1'b0;
      end
    end
    if (in_frame) begin
      close_frame(width, height, gain, rows, 1'b0);
    end
  endtask

  // Source
  int     next_beat = 0;
  logic   source_stop = 1'b0;

  task automatic drive_source(int last_beat);
    while (next_beat < last_beat && !source_stop) begin
      beat_t beat;

      beat = beats[next_beat];
      repeat (beat.gap) begin
        @(negedge clk);
      end
      if (source_stop) begin
        break;
      end
      s_axis_tdata = beat.data;
      s_axis_tuser = beat.user;
      s_axis_tlast = beat.last;
      s_axis_tvalid = 1'b1;
      ctrl_enable = beat.enable;
      ratio = beat.ratio;
      stripe_width = 11'(beat.width);
      frame_height = 16'(beat.height);
      @(posedge clk);
      offer_cycle[next_beat] = cycle;
      while (!(s_axis_tready && s_axis_tvalid) && !source_stop) begin
        @(posedge clk);
      end
      if (s_axis_tready && s_axis_tvalid) begin
        accept_cycle[next_beat] = cycle;
        next_beat++;
      end
      @(negedge clk);
      s_axis_tvalid = 1'b0;
    end
  endtask

  // Sink and checks
  // A positive back-pressure is the percentage of cycles with m_axis_tready low, and a
  // negative one holds it low.
  int          next_output = 0;
  int          backpressure = 0;
  logic        check_latency = 1'b0;
  int          latency_goal = 0;
  int          latency_seen = -1;
  logic        held_valid = 1'b0;
  logic [97:0] held_beat;

  always @(negedge clk) begin
    if (backpressure > 0) begin
      m_axis_tready = random_below(100) >= backpressure;
    end else if (backpressure == 0) begin
      m_axis_tready = 1'b1;
    end else begin
      m_axis_tready = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && !reset_entry) begin
      if (held_valid && !m_axis_tvalid) begin
        $display("FAIL: m_axis_tvalid dropped before acceptance at cycle %0d", cycle);
        failures++;
      end
      if (held_valid && m_axis_tvalid && held_beat != {m_axis_tuser, m_axis_tlast, m_axis_tdata}) begin
        $display("FAIL: output beat changed while stalled at cycle %0d", cycle);
        failures++;
      end
    end
    held_valid = m_axis_tvalid && !m_axis_tready;
    held_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

    if (m_axis_tvalid && m_axis_tready) begin
      if (!busy) begin
        $display("FAIL: BUSY low while beat %0d leaves at cycle %0d", next_output, cycle);
        failures++;
      end
      if (next_output >= expected.size()) begin
        $display("FAIL: extra output beat at cycle %0d", cycle);
        failures++;
      end else begin
        expected_t want;

        want = expected[next_output];
        if (want.data != m_axis_tdata || want.user != m_axis_tuser[0] || want.last != m_axis_tlast) begin
          if (failures < 10) begin
            $display("FAIL: beat %0d at cycle %0d: got %h user %b last %b, expected %h user %b last %b",
                     next_output, cycle, m_axis_tdata, m_axis_tuser, m_axis_tlast, want.data,
                     want.user, want.last);
          end
          failures++;
        end
        if (check_latency && want.index >= 0) begin
          longint latency;

          latency = cycle - accept_cycle[want.index];
          if (latency != longint'(latency_goal)) begin
            if (failures < 10) begin
              $display("FAIL: beat %0d latency %0d, expected %0d", next_output, latency, latency_goal);
            end
            failures++;
          end
          latency_seen = int'(latency);
        end
      end
      next_output++;
    end
  end

  // Input rate checks
  logic check_period = 1'b0;
  int   line_period = 0;
  logic accepted_inside = 1'b0;

  always @(posedge clk) begin
    if (check_period && LANES == 1 && accepted_inside && s_axis_tready) begin
      $display("FAIL: s_axis_tready high right after a beat inside a line at cycle %0d", cycle);
      failures++;
    end
    accepted_inside = s_axis_tvalid && s_axis_tready && !s_axis_tlast;
  end

  // Check the spacing of line starts, P inside a frame and five P across a frame end
  task automatic check_line_starts(int first_beat, int period);
    int previous;

    previous = -1;
    for (int index = first_beat; index < beats.size(); index++) begin
      if (index == first_beat || beats[index - 1].last) begin
        if (previous >= 0) begin
          longint interval;
          longint goal;

          interval = accept_cycle[index] - accept_cycle[previous];
          goal = beats[index].user[0] ? 5 * period : period;
          if (interval != goal) begin
            $display("FAIL: line at beat %0d started %0d cycles after the previous one, expected %0d",
                     index, interval, goal);
            failures++;
          end
        end
        previous = index;
      end
    end
  endtask

  // Count the error events
  int line_errors_seen = 0;
  int frame_errors_seen = 0;

  always @(posedge clk) begin
    line_errors_seen += int'(line_error);
    frame_errors_seen += int'(frame_error);
  end

  // Wait for the outputs to drain
  task automatic drain(int limit);
    int idle;

    idle = 0;
    while (idle < limit) begin
      @(posedge clk);
      idle = (m_axis_tvalid || s_axis_tvalid) ? 0 : idle + 1;
    end
    @(negedge clk);
  endtask

  task automatic compute_reset_pulse(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
  endtask

  task automatic run_case(string name, int first_beat);
    int failures_before;

    failures_before = failures;
    build_expected(first_beat, beats.size());
    drive_source(beats.size());
    drain(600);
    if (check_period) begin
      check_line_starts(first_beat, line_period);
    end
    if (line_errors_seen != expected_line_errors || frame_errors_seen != expected_frame_errors) begin
      $display("FAIL: %s: %0d line and %0d frame errors, expected %0d and %0d", name, line_errors_seen,
               frame_errors_seen, expected_line_errors, expected_frame_errors);
      failures++;
    end
    if (backpressure == 0) begin
      for (int index = first_beat; index < beats.size(); index++) begin
        if (disabled_drop[index] && accept_cycle[index] != offer_cycle[index]) begin
          $display("FAIL: %s: beat %0d of a disabled frame waited %0d cycles", name, index,
                   accept_cycle[index] - offer_cycle[index]);
          failures++;
        end
      end
    end
    if (next_output != expected.size()) begin
      $display("FAIL: %s: %0d output beats, expected %0d", name, next_output, expected.size());
      failures++;
    end
    if (busy) begin
      $display("FAIL: %s: BUSY still high after the last beat", name);
      failures++;
    end
    $display("%s: %0d input beats, %0d output beats, latency %0d, %s", name,
             beats.size() - first_beat, next_output, latency_seen,
             failures == failures_before ? "pass" : "FAIL");
  endtask

  task automatic start_case(int period_lanes_width);
    beats.delete();
    expected.delete();
    next_beat = 0;
    next_output = 0;
    latency_seen = -1;
    line_errors_seen = 0;
    frame_errors_seen = 0;
    expected_line_errors = 0;
    expected_frame_errors = 0;
    line_period = period_lanes_width / LANES + 32;
    latency_goal = 4 * line_period + 70;
  endtask

  // Check the ports around a compute reset
  longint reset_low_edge = -1;
  longint reset_high_edge = -1;

  always @(posedge clk) begin
    if (!rst_n && reset_low_edge < 0) begin
      reset_low_edge = cycle;
    end
    if (rst_n && reset_low_edge >= 0 && reset_high_edge < 0) begin
      reset_high_edge = cycle;
    end
  end

  always @(posedge clk) begin
    if (reset_low_edge >= 0 && cycle > reset_low_edge + 1 && (reset_high_edge < 0 || cycle <= reset_high_edge + 1)) begin
      if (s_axis_tready || m_axis_tvalid) begin
        $display("FAIL: port active during the compute reset at cycle %0d", cycle);
        failures++;
      end
    end
  end

  // Run the scenarios
  initial begin
    string test;

    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Start from reset
    repeat (4) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    reset_low_edge = -1;
    reset_high_edge = -1;
    repeat (4) begin
      @(negedge clk);
    end

    if (test == "all" || test == "basic") begin
      start_case(128);
      check_latency = 1'b1;
      check_period = 1'b1;
      add_frame(128, 8, 12'h400, 1'b1, 8, 32, 0, -1, -1, -1);
      add_frame(128, 10, 12'h155, 1'b1, 10, 32, 0, -1, -1, -1);
      run_case("basic", 0);
    end

    if (test == "all" || test == "eager") begin
      start_case(256);
      check_latency = 1'b1;
      check_period = 1'b1;
      add_frame(256, 8, 12'hFFF, 1'b1, 8, 0, 0, -1, -1, -1);
      add_frame(256, 8, 12'h080, 1'b1, 8, 0, 0, -1, -1, -1);
      run_case("eager", 0);
    end

    if (test == "all" || test == "wide") begin
      start_case(1024);
      check_latency = 1'b1;
      check_period = 1'b1;
      add_frame(1024, 8, 12'h400, 1'b1, 8, 32, 0, -1, -1, -1);
      run_case("wide", 0);
    end

    if (test == "all" || test == "errors") begin
      start_case(128);
      check_latency = 1'b0;
      check_period = 1'b0;
      add_frame(128, 10, 12'h300, 1'b1, 6, 32, 0, 2, 3, 4);
      add_frame(128, 8, 12'h200, 1'b1, 11, 32, 0, -1, -1, -1);
      add_frame(128, 8, 12'h180, 1'b0, 8, 32, 0, -1, -1, -1);
      add_frame(128, 8, 12'h100, 1'b1, 8, 32, 0, 7, -1, -1);
      run_case("errors", 0);
    end

    if (test == "all" || test == "edges") begin
      start_case(128);
      check_latency = 1'b0;
      check_period = 1'b0;
      short_beats = 1;
      stray_beat = 65;
      add_frame(128, 10, 12'h300, 1'b1, 6, 32, 0, 1, 3, 3);
      add_frame(128, 8, 12'h200, 1'b0, 3, 32, 0, -1, -1, -1);
      add_frame(128, 8, 12'h100, 1'b1, 8, 32, 0, 7, -1, -1);
      run_case("edges", 0);
      short_beats = 5;
      stray_beat = 7;
    end

    if (test == "all" || test == "stalls") begin
      start_case(256);
      check_latency = 1'b0;
      check_period = 1'b0;
      backpressure = 30;
      add_frame(256, 10, 12'h2A0, 1'b1, 10, 3, 4, -1, -1, -1);
      add_frame(128, 8, 12'h0C0, 1'b1, 8, 0, 2, -1, -1, -1);
      run_case("stalls", 0);
      backpressure = 0;
    end

    if (test == "all" || test == "reset") begin
      int part_two;

      // Interrupt a frame during back-pressure
      start_case(256);
      check_latency = 1'b0;
      check_period = 1'b0;
      add_frame(256, 10, 12'h200, 1'b1, 10, 32, 0, -1, -1, -1);
      part_two = beats.size();
      add_frame(256, 8, 12'h100, 1'b1, 8, 32, 0, -1, -1, -1);
      beats[part_two].gap = 0;
      build_expected(0, part_two);
      fork
        drive_source(part_two);
        begin
          wait (next_beat > 900);
          backpressure = -1;
          repeat (50) begin
            @(negedge clk);
          end
          reset_low_edge = -1;
          reset_high_edge = -1;
          source_stop = 1'b1;
          compute_reset_pulse(5);
        end
      join
      s_axis_tvalid = 1'b0;
      backpressure = 0;
      source_stop = 1'b0;

      $display("reset: %0d output beats before the reset", next_output);

      // Offer the next start of frame in the first cycle after the reset
      next_beat = part_two;
      next_output = 0;
      check_latency = 1'b1;
      expected.delete();
      build_expected(part_two, beats.size());
      @(negedge clk);
      @(negedge clk);
      drive_source(beats.size());
      if (accept_cycle[part_two] != reset_high_edge + 2) begin
        $display("FAIL: start of frame taken at cycle %0d, reset ended at edge %0d",
                 accept_cycle[part_two], reset_high_edge + 1);
        failures++;
      end
      drain(600);
      if (next_output != expected.size()) begin
        $display("FAIL: reset: %0d output beats, expected %0d", next_output, expected.size());
        failures++;
      end
      $display("reset: %0d output beats after the reset, latency %0d", next_output, latency_seen);
    end

    if (failures == 0) begin
      $display("CONTROL UNIT PASS (LANES = %0d)", LANES);
    end else begin
      $display("CONTROL UNIT FAIL: %0d failures (LANES = %0d)", failures, LANES);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5000000;
    $display("CONTROL UNIT FAIL: watchdog");
    $finish;
  end

endmodule
