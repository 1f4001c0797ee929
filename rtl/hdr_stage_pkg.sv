// Refinement stage package

package hdr_stage_pkg;

  import hdr_filter_pkg::*;

  // Column group descriptor
  // Rows are counted back from the stage's newest row, so row_valid[k] is row r - k of the slot
  // that carried the group. odd_row is the parity of that row r.
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       sof;
    logic       odd_row;
    logic [1:0] phase;
    logic [6:0] row_valid;
  } group_info_t;

  // Advances from a stage input to its filter input registers
  localparam int WINDOW_DEPTH = 3;

  // Column groups in one SRAM word
  function automatic int word_groups(int lanes);
    return 4 / lanes;
  endfunction

  // Advances through one refinement stage
  function automatic int refine_delay(int lanes);
    return WINDOW_DEPTH + filter_delay(lanes) + output_delay(lanes);
  endfunction

  // Advances from a slot to its output columns, including the output register
  function automatic int stage_delay(int lanes);
    return 2 * refine_delay(lanes) + 1;
  endfunction

  // Extra advances before an SRAM write
  // Reads go out on the last group of a word. A write that would land on the same word phase
  // is held one more advance, so reads and writes never share a cycle.
  function automatic int write_lag(int lanes, int distance);
    return (distance % word_groups(lanes) == 0) ? 1 : 0;
  endfunction

  // Pick the source row of a window row
  // Window row 0 is dy = -2. row_valid[k] tells whether row centre + 2 - k lies in the frame,
  // and the result is that k for the mirrored row.
  function automatic logic [2:0] window_source(logic [4:0] row_valid, int window_row);
    logic [2:0] source;
    case (window_row)
      0:       source = row_valid[4] ? 3'd4 : row_valid[3] ? 3'd2 : 3'd0;
      1:       source = row_valid[3] ? 3'd3 : 3'd1;
      3:       source = row_valid[1] ? 3'd1 : 3'd3;
      4:       source = row_valid[0] ? 3'd0 : row_valid[1] ? 3'd2 : 3'd4;
      default: source = 3'd2;
    endcase
    return source;
  endfunction

endpackage
