// Input stream slave

module hdr_stream_in
  import hdr_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   advance,
  input  logic                   test_enable,

  // AXI4-Stream slave
  input  logic [23:0]            s_axis_tdata,
  input  logic [1:0]             s_axis_tuser,
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,

  // Frame settings
  input  logic                   frame_enable,
  input  logic [11:0]            frame_ratio,
  input  logic [8:0]             frame_beat_last,
  input  logic [15:0]            frame_line_last,

  // Sequencer
  input  logic                   line_open,
  input  logic                   output_hold,
  input  logic                   next_live,
  output logic                   frame_capture,
  output logic                   frame_active,
  output logic                   line_error,
  output logic                   frame_error,
  output logic                   head_valid,
  output logic                   head_first,
  output logic                   head_sof,
  output logic                   head_final,
  output logic                   pending_one,
  output logic                   pending_two,

  // Row buffer
  input  logic [LANES-1:0][15:0] above_value,
  output logic [LANES-1:0][15:0] live_value
);

  localparam int BEAT_GROUPS = 2 / LANES;

  typedef enum logic [2:0] {
    MODE_WAIT,
    MODE_DISABLED,
    MODE_BETWEEN,
    MODE_LINE,
    MODE_PAD,
    MODE_SURPLUS
  } mode_t;

  // A pixel is kept as two partial products, u[11:6] * RATIO and u[5:0] * RATIO, and the
  // final sum is formed after the lane is picked, so that neither cycle holds a whole 12 x 12
  // multiply. A long-exposure pixel is carried as u * 2 in the high part.
  typedef struct packed {
    logic [17:0] high;
    logic [17:0] low;
    logic        fuse;
  } scaled_t;

  typedef struct packed {
    scaled_t [1:0] pixel;
    logic          first;
    logic          sof;
    logic          final_line;
  } entry_t;

  mode_t       mode;
  logic [8:0]  beat_index;
  logic [15:0] line_index;
  logic        line_final;
  logic        line_short;
  logic        previous_short;
  logic        line_fusable;
  logic        a_valid;
  logic [2:0]  pending;
  logic [1:0]  fifo_count;
  logic        take;
  logic        pop;

  // Decide the ready
  logic room;
  logic rate_ok;
  logic keep_ok;
  logic ready;

  assign room = pending <= {2'b00, advance} + 3'd1;
  assign rate_ok = (LANES != 1) || !a_valid;
  assign keep_ok = !output_hold && room && rate_ok;

  always_comb begin
    case (mode)
      MODE_WAIT, MODE_DISABLED: ready = line_open && !output_hold;
      MODE_BETWEEN:             ready = line_open && keep_ok;
      MODE_LINE:                ready = keep_ok;
      MODE_SURPLUS:             ready = !output_hold;
      default:                  ready = 1'b0;
    endcase
  end

  assign s_axis_tready = ready && !reset;

  // Classify the beat
  // Everything below is worked out from registers first, and the flags of the offered beat
  // select among the outcomes last, because they arrive late in the cycle.
  logic accept;
  logic first_position;
  logic between_or_line;
  logic at_last;
  logic pad;
  logic keep_line;
  logic kept;
  logic load_a;
  logic line_begin;

  assign accept = s_axis_tvalid && s_axis_tready;
  assign first_position = mode == MODE_WAIT || mode == MODE_DISABLED || mode == MODE_BETWEEN;
  assign between_or_line = mode == MODE_BETWEEN || mode == MODE_LINE;
  assign at_last = beat_index == frame_beat_last;
  assign pad = mode == MODE_PAD && keep_ok;
  assign frame_capture = accept && first_position && s_axis_tuser[0];
  assign keep_line = (first_position && s_axis_tuser[0]) ? frame_enable : between_or_line;
  assign kept = accept && keep_line;
  assign load_a = kept || pad;
  assign line_begin = kept && first_position;

  // Flag the errors
  logic line_end_position;
  logic short_line;
  logic long_line;
  logic early_start;
  logic missing_start;
  logic stray_start;

  assign line_end_position = (mode == MODE_LINE || mode == MODE_PAD) && at_last;
  assign short_line = kept && s_axis_tlast && !line_end_position;
  assign long_line = kept && !s_axis_tlast && line_end_position;
  assign early_start = frame_capture && mode == MODE_BETWEEN;
  assign missing_start = accept && !s_axis_tuser[0] && mode == MODE_WAIT;
  assign stray_start = accept && !first_position && s_axis_tuser[0];
  assign line_error = short_line || long_line;
  assign frame_error = early_start || missing_start || stray_start;

  // Work out the next mode
  mode_t after_line;
  mode_t start_mode;
  mode_t start_last;
  mode_t taken_last;
  mode_t taken_more;
  mode_t idle_mode;
  mode_t mode_next;

  assign after_line = line_final ? MODE_WAIT : MODE_BETWEEN;
  assign start_mode = frame_enable ? MODE_LINE : MODE_DISABLED;
  assign start_last = frame_enable ? MODE_PAD : MODE_DISABLED;

  always_comb begin
    taken_last = mode;
    taken_more = mode;
    case (mode)
      MODE_WAIT, MODE_DISABLED: begin
        if (s_axis_tuser[0]) begin
          taken_last = start_last;
          taken_more = start_mode;
        end
      end
      MODE_BETWEEN: begin
        taken_last = s_axis_tuser[0] ? start_last : MODE_PAD;
        taken_more = s_axis_tuser[0] ? start_mode : MODE_LINE;
      end
      MODE_LINE: begin
        taken_last = at_last ? after_line : MODE_PAD;
        taken_more = at_last ? MODE_SURPLUS : MODE_LINE;
      end
      default: begin
        taken_last = after_line;
      end
    endcase
  end

  assign idle_mode = (pad && at_last) ? after_line : mode;

  always_comb begin
    if (!accept) begin
      mode_next = idle_mode;
    end else if (s_axis_tlast) begin
      mode_next = taken_last;
    end else begin
      mode_next = taken_more;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= MODE_WAIT;
      frame_active <= 1'b0;
    end else begin
      mode <= mode_next;
      if (frame_capture) begin
        frame_active <= frame_enable;
      end else if (load_a && line_end_position && line_final) begin
        frame_active <= 1'b0;
      end
    end
  end

  // Count beats and lines
  logic [8:0]  beat_next;
  logic [15:0] line_after;
  logic        start_final;
  logic        start_fusable;

  assign beat_next = first_position ? 9'd1 : beat_index + 9'd1;
  assign line_after = line_index + 16'd1;
  assign start_final = !s_axis_tuser[0] && line_after == frame_line_last;
  assign start_fusable = !s_axis_tuser[0] && !s_axis_tuser[1] && line_index != 16'd0 && previous_short;

  always_ff @(posedge clk) begin
    if (load_a) begin
      beat_index <= beat_next;
    end
    if (line_begin) begin
      line_index <= s_axis_tuser[0] ? 16'd0 : line_after;
      previous_short <= line_short;
      line_final <= start_final;
      line_short <= s_axis_tuser[1];
      line_fusable <= start_fusable;
    end
  end

  // Register the beat
  logic             a_clk;
  logic [1:0][11:0] a_raw;
  logic             a_first;
  logic             a_sof;
  logic             a_final;
  logic             a_short;
  logic             a_fusable;

  hdr_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (load_a | reset),
    .test_enable(test_enable),
    .gated_clk  (a_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= load_a;
    end
  end

  // A pad beat belongs to the line in progress, whose flags are already in place
  always_ff @(posedge a_clk) begin
    a_raw <= pad ? '0 : s_axis_tdata;
    a_first <= line_begin;
    a_sof <= frame_capture;
    if (line_begin) begin
      a_final <= start_final;
      a_short <= s_axis_tuser[1];
      a_fusable <= start_fusable;
    end else begin
      a_final <= line_final;
      a_short <= line_short;
      a_fusable <= line_fusable;
    end
  end

  // Scale and flag the pixels
  entry_t incoming;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      if (a_short) begin
        incoming.pixel[index].high = 18'(a_raw[index][11:6] * frame_ratio);
        incoming.pixel[index].low = 18'(a_raw[index][5:0] * frame_ratio);
      end else begin
        incoming.pixel[index].high = {5'd0, a_raw[index], 1'b0};
        incoming.pixel[index].low = '0;
      end
      incoming.pixel[index].fuse = a_fusable && a_raw[index] >= 12'(CLIP_LEVEL);
    end
    incoming.first = a_first;
    incoming.sof = a_sof;
    incoming.final_line = a_final;
  end

  // Buffer two beats
  // The head entry stays in place so that its pixels reach the slot bus from flops.
  entry_t head;
  entry_t second;
  logic   head_from_beat;
  logic   head_from_second;
  logic   second_load;
  logic   head_clk;
  logic   second_clk;

  assign head_from_beat = a_valid && (fifo_count == 2'd0 || (fifo_count == 2'd1 && pop));
  assign head_from_second = pop && fifo_count == 2'd2;
  assign second_load = a_valid && ((fifo_count == 2'd1 && !pop) || (fifo_count == 2'd2 && pop));

  hdr_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_from_beat | head_from_second | reset),
    .test_enable(test_enable),
    .gated_clk  (head_clk)
  );

  hdr_clock_gate u_second_gate (
    .clk        (clk),
    .enable     (second_load | reset),
    .test_enable(test_enable),
    .gated_clk  (second_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_from_second ? second : incoming;
  end

  always_ff @(posedge second_clk) begin
    second <= incoming;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_count <= '0;
      pending <= '0;
    end else begin
      fifo_count <= fifo_count + 2'(a_valid) - 2'(pop);
      pending <= pending + (load_a ? 3'(BEAT_GROUPS) : 3'd0) - 3'(take);
    end
  end

  assign head_valid = fifo_count != 2'd0;
  assign head_first = head.first;
  assign head_sof = head.sof;
  assign head_final = head.final_line;
  assign pending_one = pending != 3'd0;
  assign pending_two = pending > 3'd1;
  assign take = advance && next_live;

  // Hand the live column to the slot bus
  logic [LANES-1:0] pick;

  if (LANES == 1) begin : g_single
    logic half;

    always_ff @(posedge clk) begin
      if (reset) begin
        half <= 1'b0;
      end else if (take) begin
        half <= !half;
      end
    end

    assign pick[0] = half;
    assign pop = take && half;
  end else begin : g_double
    assign pick = 2'b10;
    assign pop = take;
  end

  // Finish the scaling and fuse
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      scaled_t     picked;
      logic [23:0] sum;

      picked = head.pixel[pick[lane]];
      sum = {picked.high, 6'd0} + 24'(picked.low) + 24'd64;
      if (picked.fuse) begin
        live_value[lane] = above_value[lane];
      end else if (sum[23]) begin
        live_value[lane] = 16'hFFFF;
      end else begin
        live_value[lane] = sum[22:7];
      end
    end
  end

  // Check the buffer
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(fifo_count == 2'd2 && a_valid && !pop));
      assert (!take || head_valid);
    end
  end

endmodule
