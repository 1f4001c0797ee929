// Row buffer

module hdr_row_buffer
  import hdr_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        advance,
  input  logic                        test_enable,

  // Sequencer
  input  logic                        next_column,
  input  logic [1:0]                  slot_kind,
  input  logic [9:0]                  slot_group,
  input  logic [4:0]                  tail_index,
  input  logic [9:0]                  group_last,

  // Live row
  input  logic [LANES-1:0][15:0]      live_value,
  output logic [LANES-1:0][15:0]      above_value,

  // Slot bus rows
  output logic [LANES-1:0][4:0][15:0] slot_rows
);

  localparam int GROUPS = 4 / LANES;
  localparam int PHASE_BITS = (LANES == 1) ? 2 : 1;
  localparam int AHEAD = LANES;

  typedef logic [3:0][1:0][15:0] word_t;

  // Schedule the SRAM accesses
  // Reads go out on the first group of a word for the word AHEAD words on, and on the first
  // tail slots for the start of the next line. Writes go out on the last group of a word, so
  // the two never meet.
  logic [PHASE_BITS-1:0] slot_phase;
  logic [7:0]            slot_word;
  logic                  column_read;
  logic                  tail_read;
  logic                  read_request;
  logic                  write_request;
  logic [7:0]            address;

  assign slot_phase = slot_group[PHASE_BITS-1:0];
  assign slot_word = 8'(slot_group >> PHASE_BITS);
  assign column_read = slot_kind == SLOT_COLUMN && slot_phase == '0
                       && 11'(slot_group) + 11'(AHEAD * GROUPS) <= 11'(group_last);
  assign tail_read = slot_kind == SLOT_TAIL && tail_index < 5'(AHEAD);
  assign read_request = advance && (column_read || tail_read);
  assign write_request = advance && slot_kind == SLOT_COLUMN && slot_phase == PHASE_BITS'(GROUPS - 1);

  always_comb begin
    if (tail_read) begin
      address = 8'(tail_index);
    end else if (column_read) begin
      address = slot_word + 8'(AHEAD);
    end else begin
      address = slot_word;
    end
  end

  // Keep the live rows of the word
  logic                               history_clk;
  logic [GROUPS-2:0][LANES-1:0][15:0] live_history;

  hdr_clock_gate u_history_gate (
    .clk        (clk),
    .enable     ((advance & slot_kind == SLOT_COLUMN & slot_phase != PHASE_BITS'(GROUPS - 1)) | reset),
    .test_enable(test_enable),
    .gated_clk  (history_clk)
  );

  always_ff @(posedge history_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      live_history[slot_phase][lane] <= slot_rows[lane][0];
    end
  end

  // Compose the words written back
  word_t current_rb0;
  word_t current_rb1;
  word_t write_rb0;
  word_t write_rb1;

  always_comb begin
    for (int phase = 0; phase < GROUPS; phase++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int field;

        field = phase * LANES + lane;
        if (phase == GROUPS - 1) begin
          write_rb0[field][0] = slot_rows[lane][0];
        end else begin
          write_rb0[field][0] = live_history[phase][lane];
        end
        write_rb0[field][1] = current_rb0[field][0];
        write_rb1[field][0] = current_rb0[field][1];
        write_rb1[field][1] = current_rb1[field][0];
      end
    end
  end

  logic [127:0] read_rb0;
  logic [127:0] read_rb1;

  hdr_sram u_sram_rb0 (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .read_request (read_request),
    .write_request(write_request),
    .address      (address),
    .write_data   (write_rb0),
    .read_data    (read_rb0)
  );

  hdr_sram u_sram_rb1 (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .read_request (read_request),
    .write_request(write_request),
    .address      (address),
    .write_data   (write_rb1),
    .read_data    (read_rb1)
  );

  // Select the word for the next column group
  logic [PHASE_BITS-1:0] next_phase;
  logic                  load;
  logic                  word_load;
  word_t                 incoming_rb0;
  word_t                 incoming_rb1;
  word_t                 word_rb0;
  word_t                 word_rb1;

  assign load = advance && next_column;
  assign word_load = load && next_phase == '0;
  assign word_rb0 = (next_phase == '0) ? incoming_rb0 : current_rb0;
  assign word_rb1 = (next_phase == '0) ? incoming_rb1 : current_rb1;

  if (LANES == 1) begin : g_single

    // Use the captured word directly
    // The next read goes out only after this word's first column has been loaded.
    assign incoming_rb0 = read_rb0;
    assign incoming_rb1 = read_rb1;

  end else begin : g_double

    // Hold a word that the next capture would overwrite
    // With two groups a word, the read for word w + 2 can land during a stall before word
    // w + 1 has been taken, so that word moves into the entry first.
    logic [1:0] request_delay;
    logic       read_fresh;
    logic       entry_valid;
    logic       capture_edge;
    logic       take_entry;
    logic       take_read;
    logic       move;
    logic       entry_clk;
    word_t      entry_rb0;
    word_t      entry_rb1;

    assign capture_edge = request_delay[1];
    assign take_entry = word_load && entry_valid;
    assign take_read = word_load && !entry_valid;
    assign move = capture_edge && read_fresh && !take_read;

    always_ff @(posedge clk) begin
      if (reset) begin
        request_delay <= '0;
        read_fresh <= 1'b0;
        entry_valid <= 1'b0;
      end else begin
        request_delay <= {request_delay[0], read_request};
        read_fresh <= capture_edge || (read_fresh && !take_read);
        entry_valid <= move || (entry_valid && !take_entry);
      end
    end

    hdr_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (move | reset),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_rb0 <= read_rb0;
      entry_rb1 <= read_rb1;
    end

    assign incoming_rb0 = entry_valid ? entry_rb0 : word_t'(read_rb0);
    assign incoming_rb1 = entry_valid ? entry_rb1 : word_t'(read_rb1);

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (!(move && entry_valid && !take_entry));
      end
    end

  end

  // Keep the word in use
  logic word_clk;

  hdr_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (word_load | reset),
    .test_enable(test_enable),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    current_rb0 <= incoming_rb0;
    current_rb1 <= incoming_rb1;
  end

  // Load the slot rows
  logic slot_clk;

  hdr_clock_gate u_slot_gate (
    .clk        (clk),
    .enable     (load | reset),
    .test_enable(test_enable),
    .gated_clk  (slot_clk)
  );

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      above_value[lane] = word_rb0[int'(next_phase) * LANES + lane][1];
    end
  end

  always_ff @(posedge slot_clk) begin
    if (reset) begin
      next_phase <= '0;
    end else begin
      next_phase <= next_phase + 1'b1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      int field;

      field = int'(next_phase) * LANES + lane;
      slot_rows[lane][0] <= live_value[lane];
      slot_rows[lane][1] <= word_rb0[field][0];
      slot_rows[lane][2] <= word_rb0[field][1];
      slot_rows[lane][3] <= word_rb1[field][0];
      slot_rows[lane][4] <= word_rb1[field][1];
    end
  end

endmodule
