// Reset entry
module hdr_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic reset_sampled;

  always_ff @(posedge clk) begin
    reset_sampled <= ~reset_n_in;
    reset <= reset_sampled;
  end

endmodule
