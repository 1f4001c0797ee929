// Whitchurch-HDR package

package hdr_pkg;

  localparam int VERSION = 1;

  // Raw level taken as clipped
  localparam int CLIP_LEVEL = 4032;

  // Slot kinds
  localparam logic [1:0] SLOT_IDLE = 2'd0;
  localparam logic [1:0] SLOT_COLUMN = 2'd1;
  localparam logic [1:0] SLOT_TAIL = 2'd2;

  // Line slot and frame structure
  localparam int TAIL_CYCLES = 32;
  localparam int FLUSH_LINES = 4;

  // Latency, in cycles from input beat to output beat, beyond four line periods
  localparam int LATENCY_OFFSET = 70;

  // Cycles from an accepted beat to its first column on the slot bus
  localparam int INPUT_DELAY = 3;

  // Advances from the first output column of a beat to its acceptance at the port
  function automatic int pairing_delay(int lanes);
    return (lanes == 1) ? 2 : 1;
  endfunction

  // Delay registers that fill the latency up to its fixed value
  function automatic int output_padding(int lanes, int stage_delay);
    return LATENCY_OFFSET - INPUT_DELAY - stage_delay - pairing_delay(lanes);
  endfunction

  // Advances from a column slot to the acceptance of its output beat
  // At one lane the last column of a beat follows the first by one advance.
  function automatic int drain_delay(int lanes);
    return LATENCY_OFFSET - INPUT_DELAY - ((lanes == 1) ? 1 : 0);
  endfunction

endpackage
