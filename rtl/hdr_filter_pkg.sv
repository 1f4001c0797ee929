// Guided filter package

package hdr_filter_pkg;

  // Register stages inside the datapath modules
  localparam int WINDOW_STAGES = 13;
  localparam int OUTPUT_STAGES = 6;
  localparam int EXPONENT_DELAY = 1;
  localparam int RECIPROCAL_DELAY = 4;

  // Column groups that a five-column window reaches past its centre
  function automatic int window_lookahead(int lanes);
    return (lanes + 1) / lanes;
  endfunction

  // Delays in advances, from the group holding column x to the result for x
  // A result taken straight from one register stage counts as a delay of 1.
  function automatic int filter_delay(int lanes);
    return window_lookahead(lanes) + WINDOW_STAGES;
  endfunction

  function automatic int sum_delay(int lanes);
    return 1;
  endfunction

  function automatic int output_delay(int lanes);
    return window_lookahead(lanes) + OUTPUT_STAGES;
  endfunction

  // Build the reciprocal seed table
  function automatic logic [63:0][15:0] seed_table();
    logic [63:0][15:0] table_value;
    for (int t = 0; t < 64; t++) begin
      table_value[t] = 16'((2 ** 24 + 129 + 2 * t) / (2 * (129 + 2 * t)));
    end
    return table_value;
  endfunction

  localparam logic [63:0][15:0] SEED = seed_table();

  // Build the Newton base table
  // Entry t is 2^22 - (64 + t) * SEED[t]. With m16 split at bit 9, 2^31 - m16 * y0 equals
  // entry * 2^9 - m16[8:0] * y0, so the Newton correction needs only a 9 x 16 product.
  function automatic logic [63:0][14:0] newton_base_table();
    logic [63:0][14:0] table_value;
    for (int t = 0; t < 64; t++) begin
      table_value[t] = 15'(2 ** 22 - (64 + t) * int'(SEED[t]));
    end
    return table_value;
  endfunction

  localparam logic [63:0][14:0] NEWTON_BASE = newton_base_table();

  // Sum rows first .. last of the squarer array of a 17-bit value
  // Each cross term value[j] * value[k] appears once, doubled, so a full square adds 153 partial
  // product bits instead of 289 (78 instead of 144 for 12 bits).
  function automatic logic [33:0] square_rows(logic [16:0] value, int first, int last);
    logic [33:0] total;
    total = '0;
    for (int j = first; j <= last; j++) begin
      total = total + ({34{value[j]}} & (34'({value >> (j + 1), 2'b01}) << (2 * j)));
    end
    return total;
  endfunction

  function automatic logic [23:0] square12(logic [11:0] value);
    return 24'(square_rows(17'(value), 0, 11));
  endfunction

endpackage
