// Late select

// y = held | (late & taken), for a late input that selects between two outcomes where taken is at
// least held. One kit cell, so that synthesis keeps the late input in front of the register.
module hdr_late_select (
  input  logic late,
  input  logic taken,
  input  logic held,
  output logic y
);

  (* keep *) AO21x2_ASAP7_75t_L u_cell (
    .A1(late),
    .A2(taken),
    .B (held),
    .Y (y)
  );

endmodule
