// Whitchurch-HDR engine

module whitchurch_hdr #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        lite_clk,
  input  logic        rst_n,
  input  logic        lite_rst_n,

  input  logic [23:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [95:0] m_axis_tdata,
  output logic [0:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // The chains are stitched after placement
  assign scan_out = '0;

  // Reset entry
  // The output stream has its own copy of the entry reset, which gates m_axis_tvalid at the port.
  logic reset_sampled;
  logic reset_entry;
  logic reset_port;
  logic lite_reset;
  logic lite_reset_sampled_unused;
  logic lite_reset_unused;

  hdr_reset_sync #(
    .COPY(1'b1)
  ) u_reset_sync (
    .clk          (clk),
    .reset_n_in   (rst_n),
    .reset_sampled(reset_sampled),
    .reset        (reset_entry),
    .reset_copy   (reset_port)
  );

  hdr_reset_sync u_lite_reset_sync (
    .clk          (lite_clk),
    .reset_n_in   (lite_rst_n),
    .reset_sampled(lite_reset_sampled_unused),
    .reset        (lite_reset),
    .reset_copy   (lite_reset_unused)
  );

  // Register file
  logic        ctrl_enable;
  logic [11:0] ratio;
  logic [15:0] epsilon;
  logic [10:0] stripe_width;
  logic [15:0] frame_height;
  logic        busy;
  logic        compute_reset;
  logic        line_error_event;
  logic        frame_error_event;
  logic        output_stall_event;

  hdr_regs #(
    .LANES(LANES)
  ) u_regs (
    .lite_clk          (lite_clk),
    .reset             (lite_reset),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .ctrl_enable       (ctrl_enable),
    .ratio             (ratio),
    .epsilon           (epsilon),
    .stripe_width      (stripe_width),
    .frame_height      (frame_height),
    .busy              (busy),
    .compute_reset     (compute_reset),
    .line_error_event  (line_error_event),
    .frame_error_event (frame_error_event),
    .output_stall_event(output_stall_event)
  );

  // Sequencer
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

  hdr_control #(
    .LANES(LANES)
  ) u_control (
    .clk               (clk),
    .reset_sampled     (reset_sampled),
    .reset_entry       (reset_entry),
    .test_enable       (scan_en),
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

  // Input stream
  logic [LANES-1:0][15:0] above_value;
  logic [LANES-1:0][15:0] live_value;

  hdr_stream_in #(
    .LANES(LANES)
  ) u_stream_in (
    .clk            (clk),
    .reset          (reset_input),
    .advance        (advance_input),
    .test_enable    (scan_en),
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

  // Row buffer
  logic [LANES-1:0][4:0][15:0] slot_rows;

  hdr_row_buffer #(
    .LANES(LANES)
  ) u_row_buffer (
    .clk        (clk),
    .reset      (reset_row),
    .advance    (advance_row),
    .test_enable(scan_en),
    .next_column(next_column),
    .slot_kind  (slot_kind),
    .slot_group (slot_group),
    .tail_index (tail_index),
    .group_last (group_last),
    .live_value (live_value),
    .above_value(above_value),
    .slot_rows  (slot_rows)
  );

  // Refinement stages
  hdr_stage_pkg::group_info_t   green_info;
  logic [LANES-1:0][4:0][15:0] green_rows;
  logic [LANES-1:0][2:0][15:0] green_samples;

  hdr_green_refine #(
    .LANES(LANES)
  ) u_green_refine (
    .clk           (clk),
    .reset_green   (reset_green),
    .advance_green (advance_green),
    .test_enable   (scan_en),
    .slot_kind     (slot_kind),
    .slot_group    (slot_group),
    .slot_first    (slot_first),
    .slot_last     (slot_last),
    .slot_rows     (slot_rows),
    .slot_row_valid(slot_row_valid),
    .slot_sof      (slot_sof),
    .cfg_epsilon   (cfg_epsilon),
    .green_info    (green_info),
    .green_rows    (green_rows),
    .green_samples (green_samples)
  );

  logic                   out_valid;
  logic [LANES-1:0][47:0] out_pixel;
  logic                   out_first;
  logic                   out_last;
  logic                   out_frame_first;

  hdr_color_refine #(
    .LANES(LANES)
  ) u_color_refine (
    .clk            (clk),
    .reset_color    (reset_color),
    .advance_color  (advance_color),
    .test_enable    (scan_en),
    .cfg_epsilon    (cfg_epsilon),
    .green_info     (green_info),
    .green_rows     (green_rows),
    .green_samples  (green_samples),
    .out_valid      (out_valid),
    .out_pixel      (out_pixel),
    .out_first      (out_first),
    .out_last       (out_last),
    .out_frame_first(out_frame_first)
  );

  // Output stream
  hdr_stream_out #(
    .LANES(LANES)
  ) u_stream_out (
    .clk            (clk),
    .reset          (reset_output),
    .reset_entry    (reset_port),
    .advance        (advance_output),
    .test_enable    (scan_en),
    .out_valid      (out_valid),
    .out_pixel      (out_pixel),
    .out_first      (out_first),
    .out_last       (out_last),
    .out_frame_first(out_frame_first),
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

endmodule
