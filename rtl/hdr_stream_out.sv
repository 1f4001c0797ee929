// Output stream master

module hdr_stream_out
  import hdr_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   reset_entry,
  input  logic                   advance,
  input  logic                   test_enable,

  // Output bus
  input  logic                   out_valid,
  input  logic [LANES-1:0][47:0] out_pixel,
  input  logic                   out_first,
  input  logic                   out_last,
  input  logic                   out_frame_first,

  // AXI4-Stream master
  output logic [95:0]            m_axis_tdata,
  output logic [0:0]             m_axis_tuser,
  output logic                   m_axis_tlast,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,

  // Sequencer
  output logic                   output_ready_taken,
  output logic                   output_ready_held,
  output logic                   output_pending,
  output logic                   output_stall
);

  localparam int PADDING = output_padding(LANES, hdr_stage_pkg::stage_delay(LANES));

  typedef struct packed {
    logic                   first;
    logic                   last;
    logic                   frame_first;
    logic [LANES-1:0][47:0] pixel;
  } column_t;

  typedef struct packed {
    logic        last;
    logic        frame_first;
    logic [95:0] data;
  } beat_t;

  // Pad the latency
  // Only the valid bit is cleared, so that the wide data stages need no reset.
  logic [PADDING:0]    valid_taps;
  column_t             column_in;
  column_t [PADDING:0] column_taps;
  logic                column_valid;
  column_t             column;

  assign column_in = '{first: out_first, last: out_last, frame_first: out_frame_first, pixel: out_pixel};

  hdr_delay_line #(
    .WIDTH(1),
    .DEPTH(PADDING),
    .CLEAR(1'b1)
  ) u_valid_padding (
    .clk        (clk),
    .reset      (reset),
    .advance    (advance),
    .test_enable(test_enable),
    .data_in    (out_valid),
    .taps       (valid_taps)
  );

  hdr_delay_line #(
    .WIDTH($bits(column_t)),
    .DEPTH(PADDING)
  ) u_padding (
    .clk        (clk),
    .reset      (reset),
    .advance    (advance),
    .test_enable(test_enable),
    .data_in    (column_in),
    .taps       (column_taps)
  );

  assign column_valid = valid_taps[PADDING];
  assign column = column_taps[PADDING];

  // Pair the columns into beats
  logic  push;
  beat_t beat;

  if (LANES == 1) begin : g_single
    logic        pair_clk;
    logic        have_even;
    logic        even_column;
    logic [47:0] even_pixel;
    logic        even_frame_first;

    hdr_clock_gate u_pair_gate (
      .clk        (clk),
      .enable     ((advance & column_valid) | reset),
      .test_enable(test_enable),
      .gated_clk  (pair_clk)
    );

    // The first column of a row is always even
    assign even_column = column.first || !have_even;

    always_ff @(posedge pair_clk) begin
      if (reset) begin
        have_even <= 1'b0;
      end else begin
        have_even <= even_column;
      end
      if (even_column) begin
        even_pixel <= column.pixel[0];
        even_frame_first <= column.frame_first;
      end
    end

    assign push = advance && column_valid && !even_column;
    assign beat = '{last: column.last, frame_first: even_frame_first, data: {column.pixel[0], even_pixel}};
  end else begin : g_double
    assign push = advance && column_valid;
    assign beat = '{last: column.last, frame_first: column.frame_first, data: column.pixel};
  end

  // Buffer two beats at the port
  // The advance is decided a cycle ahead, so one more beat can arrive after the port stalls.
  logic  port_valid;
  logic  skid_valid;
  beat_t port_beat;
  beat_t skid_beat;
  logic  pop;
  logic  port_free;
  logic  port_load;
  logic  skid_load;
  logic  port_clk;
  logic  skid_clk;

  assign pop = port_valid && !reset_entry && m_axis_tready;
  assign port_free = !port_valid || pop;
  assign port_load = port_free && (skid_valid || push);
  assign skid_load = push && (skid_valid || !port_free);

  hdr_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (port_load | reset),
    .test_enable(test_enable),
    .gated_clk  (port_clk)
  );

  hdr_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load | reset),
    .test_enable(test_enable),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge port_clk) begin
    port_beat <= skid_valid ? skid_beat : beat;
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= beat;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      port_valid <= !port_free || skid_valid || push;
      skid_valid <= skid_load || (skid_valid && !port_free);
    end
  end

  assign m_axis_tdata = port_beat.data;
  assign m_axis_tuser = port_beat.frame_first;
  assign m_axis_tlast = port_beat.last;
  assign m_axis_tvalid = port_valid && !reset_entry;

  // Tell the sequencer whether one more beat fits after this cycle
  // Both outcomes of m_axis_tready are given, so that the sequencer can take the port's late input as
  // the last select in front of its advance registers. The buffer holds one beat fewer when tready is
  // high and the port holds a beat that it may pass on.
  logic [1:0] occupancy_held;
  logic [1:0] occupancy_taken;

  assign occupancy_held = 2'(port_valid) + 2'(skid_valid) + 2'(push);
  assign occupancy_taken = occupancy_held - 2'(port_valid && !reset_entry);
  assign output_ready_held = occupancy_held < 2'd2;
  assign output_ready_taken = occupancy_taken < 2'd2;
  assign output_pending = port_valid || skid_valid;
  assign output_stall = port_valid && !reset_entry && !m_axis_tready;

  // Check the buffer
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && skid_valid && !port_free));
    end
  end

endmodule
