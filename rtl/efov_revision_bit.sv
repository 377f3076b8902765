// ============================================================================
// efov_revision_bit.sv
// One metal-programmable bit of the revision number
// ============================================================================

module efov_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both ties stay in the layout. A metal-only change flips the bit by
  // moving the net to the other tie, whose output is otherwise unloaded.
  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H (high)
  );

  TIELOx1_ASAP7_75t_R u_tie_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule
