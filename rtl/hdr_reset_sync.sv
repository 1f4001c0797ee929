// Reset entry

// Two registers on the reset's own clock. With COPY set, reset_copy is a second register beside the
// last one, for a port's logic far from the reset tree's root; it always equals reset. Further copies
// are registered from reset_sampled in the same way, so that they equal reset too.
module hdr_reset_sync #(
  parameter bit COPY = 1'b0
) (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_sampled,
  output logic reset,
  output logic reset_copy
);

  always_ff @(posedge clk) begin
    reset_sampled <= ~reset_n_in;
    reset <= reset_sampled;
  end

  if (COPY) begin : g_copy
    (* keep *) always_ff @(posedge clk) reset_copy <= reset_sampled;

    always_ff @(posedge clk) begin
      assert (reset_copy == reset);
    end
  end else begin : g_shared
    assign reset_copy = reset;
  end

endmodule
