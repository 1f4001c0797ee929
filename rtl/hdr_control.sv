// Line-slot sequencer and status

module hdr_control
  import hdr_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        reset_sampled,
  input  logic        reset_entry,
  input  logic        test_enable,

  // Register file outputs
  input  logic        ctrl_enable,
  input  logic [11:0] ratio,
  input  logic [15:0] epsilon,
  input  logic [10:0] stripe_width,
  input  logic [15:0] frame_height,

  // Status to the register file
  output logic        busy,
  output logic        compute_reset,
  output logic        line_error_event,
  output logic        frame_error_event,
  output logic        output_stall_event,

  // Input side
  input  logic        frame_capture,
  input  logic        frame_active,
  input  logic        line_error,
  input  logic        frame_error,
  input  logic        head_valid,
  input  logic        head_first,
  input  logic        head_sof,
  input  logic        head_final,
  input  logic        pending_one,
  input  logic        pending_two,
  output logic        next_live,
  output logic        line_open,
  output logic        output_hold,
  output logic        frame_enable,
  output logic [11:0] frame_ratio,
  output logic [8:0]  frame_beat_last,
  output logic [15:0] frame_line_last,

  // Row buffer
  output logic        next_column,
  output logic [4:0]  tail_index,
  output logic [9:0]  group_last,

  // Output side
  input  logic        output_ready_taken,
  input  logic        output_ready_held,
  input  logic        output_taken,
  input  logic        output_pending,
  input  logic        output_stall,

  // Slot bus
  output logic [1:0]  slot_kind,
  output logic [9:0]  slot_group,
  output logic        slot_first,
  output logic        slot_last,
  output logic [6:0]  slot_row_valid,
  output logic        slot_sof,
  output logic [15:0] cfg_epsilon,

  // Region advances and resets
  output logic        advance_input,
  output logic        advance_row,
  output logic        advance_green,
  output logic        advance_color,
  output logic        advance_output,
  output logic        reset_input,
  output logic        reset_row,
  output logic        reset_green,
  output logic        reset_color,
  output logic        reset_output
);

  localparam int LANE_SHIFT = (LANES == 1) ? 0 : 1;
  localparam int OPEN_TAIL = TAIL_CYCLES - INPUT_DELAY;
  localparam int DRAIN = drain_delay(LANES);

  // Clone the reset per region
  // Each clone is registered from the sampled reset beside the entry register, so that the sequencer,
  // every region and both ports enter and leave reset in the same cycles, even for a reset of one
  // cycle. Each clone sits in its own kept block, so that synthesis does not merge the copies again.
  logic reset_control;
  logic reset_row_clone;
  logic reset_green_clone;
  logic reset_color_clone;
  logic reset_output_clone;

  (* keep *) always_ff @(posedge clk) reset_control <= reset_sampled;
  (* keep *) always_ff @(posedge clk) reset_row_clone <= reset_sampled;
  (* keep *) always_ff @(posedge clk) reset_green_clone <= reset_sampled;
  (* keep *) always_ff @(posedge clk) reset_color_clone <= reset_sampled;
  (* keep *) always_ff @(posedge clk) reset_output_clone <= reset_sampled;

  always_ff @(posedge clk) begin
    assert ({reset_control, reset_row_clone, reset_green_clone, reset_color_clone, reset_output_clone}
            == {5{reset_entry}});
  end

  assign reset_input = reset_entry;
  assign reset_row = reset_row_clone;
  assign reset_green = reset_green_clone;
  assign reset_color = reset_color_clone;
  assign reset_output = reset_output_clone;
  assign compute_reset = reset_entry;

  // Take the frame snapshot
  logic snapshot_clk;

  hdr_clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (frame_capture | reset_control),
    .test_enable(test_enable),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    frame_ratio <= ratio;
    cfg_epsilon <= epsilon;
    frame_beat_last <= 9'(stripe_width[10:1] - 10'd1);
    group_last <= 10'((stripe_width >> LANE_SHIFT) - 11'd1);
    frame_line_last <= frame_height - 16'd1;
  end

  assign frame_enable = ctrl_enable;

  // Sequencer state
  logic       advance;
  logic [4:0] tail_count;
  logic [2:0] flush_left;
  logic       flush_line;

  logic       column_slot;
  logic       tail_slot;
  logic       tail_end;
  logic       live_continues;
  logic       line_start;
  logic       flush_start;
  logic       group_penultimate;

  assign column_slot = slot_kind == SLOT_COLUMN;
  assign tail_slot = slot_kind == SLOT_TAIL;
  assign tail_end = tail_slot && tail_count == 5'(TAIL_CYCLES - 1);
  assign group_penultimate = slot_group == group_last - 10'd1;
  assign live_continues = column_slot && !slot_last && !flush_line;
  assign flush_start = tail_end && flush_left != 3'd0;
  assign line_start = (slot_kind == SLOT_IDLE || tail_end) && !flush_start && head_valid && head_first;

  assign next_live = line_start || live_continues;
  assign next_column = next_live || flush_start || (column_slot && !slot_last);
  assign tail_index = tail_count;

  // Choose the next slot
  logic [1:0] kind_next;
  logic [9:0] group_next;
  logic       first_next;
  logic       last_next;
  logic       sof_next;
  logic [6:0] row_valid_next;
  logic [4:0] tail_next;
  logic [2:0] flush_left_next;
  logic       flush_line_next;
  logic       open_next;

  always_comb begin
    kind_next = SLOT_IDLE;
    group_next = slot_group;
    first_next = 1'b0;
    last_next = 1'b0;
    sof_next = 1'b0;
    row_valid_next = slot_row_valid;
    tail_next = tail_count;
    flush_left_next = flush_left;
    flush_line_next = flush_line;

    if (column_slot && !slot_last) begin
      kind_next = SLOT_COLUMN;
      group_next = slot_group + 10'd1;
      last_next = group_penultimate;
    end else if (column_slot) begin
      kind_next = SLOT_TAIL;
      tail_next = '0;
    end else if (tail_slot && !tail_end) begin
      kind_next = SLOT_TAIL;
      tail_next = tail_count + 5'd1;
    end else if (flush_start) begin
      kind_next = SLOT_COLUMN;
      group_next = '0;
      first_next = 1'b1;
      row_valid_next = {slot_row_valid[5:0], 1'b0};
      flush_left_next = flush_left - 3'd1;
      flush_line_next = 1'b1;
    end else if (line_start) begin
      kind_next = SLOT_COLUMN;
      group_next = '0;
      first_next = 1'b1;
      sof_next = head_sof;
      row_valid_next = head_sof ? 7'd1 : {slot_row_valid[5:0], 1'b1};
      flush_left_next = head_final ? 3'(FLUSH_LINES) : 3'd0;
      flush_line_next = 1'b0;
    end

    // A first beat may be taken once the slot it lands in will follow the tail
    open_next = kind_next == SLOT_IDLE
                || (kind_next == SLOT_TAIL && tail_next >= 5'(OPEN_TAIL) && flush_left_next == 3'd0);
  end

  // Step the slot on each advance
  logic control_clk;

  hdr_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (advance | reset_control),
    .test_enable(test_enable),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset_control) begin
      slot_kind <= SLOT_IDLE;
      slot_first <= 1'b0;
      slot_last <= 1'b0;
      slot_sof <= 1'b0;
      slot_row_valid <= '0;
      tail_count <= '0;
      flush_left <= '0;
      flush_line <= 1'b0;
      line_open <= 1'b1;
    end else begin
      slot_kind <= kind_next;
      slot_first <= first_next;
      slot_last <= last_next;
      slot_sof <= sof_next;
      slot_row_valid <= row_valid_next;
      tail_count <= tail_next;
      flush_left <= flush_left_next;
      flush_line <= flush_line_next;
      line_open <= open_next;
    end
    slot_group <= group_next;
  end

  // Compute the advance a cycle ahead
  // A live column with a successor in its line must find that successor in the input buffer,
  // because the windows may not see a bubble inside a line. Every other slot moves on.
  logic data_wait;
  logic advance_next_taken;
  logic advance_next_held;
  logic output_ready;

  always_comb begin
    if (advance) begin
      data_wait = (line_start || (live_continues && !group_penultimate)) && !pending_two;
    end else begin
      data_wait = live_continues && !pending_one;
    end
  end

  // m_axis_tready (output_taken) arrives late from its port, so it selects between the two outcomes in
  // one kit cell right in front of each register. An advance with the port's beat taken is at least
  // the advance with it held, since the buffer then holds one beat fewer, so the select is an AO21.
  assign advance_next_taken = !reset_control && output_ready_taken && !data_wait;
  assign advance_next_held = !reset_control && output_ready_held && !data_wait;

  always_ff @(posedge clk) begin
    if (!reset_control) begin
      assert (!advance_next_held || advance_next_taken);
      assert (!output_ready_held || output_ready_taken);
    end
  end

  // Clone the advance per region
  logic advance_input_clone;
  logic advance_row_clone;
  logic advance_green_clone;
  logic advance_color_clone;
  logic advance_output_clone;
  logic [5:0] advance_select;

  for (genvar k = 0; k < 6; k++) begin : g_advance_select
    hdr_late_select u_select (
      .late (output_taken),
      .taken(advance_next_taken),
      .held (advance_next_held),
      .y    (advance_select[k])
    );
  end

  hdr_late_select u_ready_select (
    .late (output_taken),
    .taken(output_ready_taken),
    .held (output_ready_held),
    .y    (output_ready)
  );

  (* keep *) always_ff @(posedge clk) advance <= advance_select[0];
  (* keep *) always_ff @(posedge clk) advance_input_clone <= advance_select[1];
  (* keep *) always_ff @(posedge clk) advance_row_clone <= advance_select[2];
  (* keep *) always_ff @(posedge clk) advance_green_clone <= advance_select[3];
  (* keep *) always_ff @(posedge clk) advance_color_clone <= advance_select[4];
  (* keep *) always_ff @(posedge clk) advance_output_clone <= advance_select[5];

  always_ff @(posedge clk) begin
    if (reset_control) begin
      output_hold <= 1'b0;
    end else begin
      output_hold <= !output_ready;
    end
  end

  assign advance_input = advance_input_clone;
  assign advance_row = advance_row_clone;
  assign advance_green = advance_green_clone;
  assign advance_color = advance_color_clone;
  assign advance_output = advance_output_clone;

  // Count the drain of the last columns
  logic [6:0] drain_count;

  always_ff @(posedge control_clk) begin
    if (reset_control) begin
      drain_count <= '0;
    end else if (next_column) begin
      drain_count <= 7'(DRAIN);
    end else if (drain_count != 7'd0) begin
      drain_count <= drain_count - 7'd1;
    end
  end

  // Report busy and stretch the events to two cycles
  logic line_error_hold;
  logic frame_error_hold;
  logic output_stall_hold;

  always_ff @(posedge clk) begin
    if (reset_control) begin
      busy <= 1'b0;
    end else begin
      busy <= frame_active || drain_count != 7'd0 || output_pending;
    end
  end

  always_ff @(posedge clk) begin
    line_error_hold <= line_error;
    frame_error_hold <= frame_error;
    output_stall_hold <= output_stall;
    line_error_event <= line_error || line_error_hold;
    frame_error_event <= frame_error || frame_error_hold;
    output_stall_event <= output_stall || output_stall_hold;
  end

endmodule
