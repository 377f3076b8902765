// ============================================================================
// revision_ties_loaded_spare.v
// Revision ties with bit 3 read from its unused tie
// ============================================================================

module efov (output [7:0] id);

  wire \u_regs.gen_revision[0].u_bit.value ;
  wire spare_0;
  wire \u_regs.gen_revision[1].u_bit.value ;
  wire spare_1;
  wire \u_regs.gen_revision[2].u_bit.value ;
  wire spare_2;
  wire \u_regs.gen_revision[3].u_bit.value ;
  wire spare_3;
  wire \u_regs.gen_revision[4].u_bit.value ;
  wire spare_4;
  wire \u_regs.gen_revision[5].u_bit.value ;
  wire spare_5;
  wire \u_regs.gen_revision[6].u_bit.value ;
  wire spare_6;
  wire \u_regs.gen_revision[7].u_bit.value ;
  wire spare_7;

  TIEHIx1_ASAP7_75t_R \u_regs.gen_revision[0].u_bit.u_tie_high  (
    .H(\u_regs.gen_revision[0].u_bit.value )
  );
  TIELOx1_ASAP7_75t_R \u_regs.gen_revision[0].u_bit.u_tie_low  (
    .L(spare_0)
  );
  TIEHIx1_ASAP7_75t_R \u_regs.gen_revision[1].u_bit.u_tie_high  (
    .H(spare_1)
  );
  TIELOx1_ASAP7_75t_R \u_regs.gen_revision[1].u_bit.u_tie_low  (
    .L(\u_regs.gen_revision[1].u_bit.value )
  );
  TIEHIx1_ASAP7_75t_R \u_regs.gen_revision[2].u_bit.u_tie_high  (
    .H(spare_2)
  );
  TIELOx1_ASAP7_75t_R \u_regs.gen_revision[2].u_bit.u_tie_low  (
    .L(\u_regs.gen_revision[2].u_bit.value )
  );
  TIEHIx1_ASAP7_75t_R \u_regs.gen_revision[3].u_bit.u_tie_high  (
    .H(spare_3)
  );
  TIELOx1_ASAP7_75t_R \u_regs.gen_revision[3].u_bit.u_tie_low  (
    .L(\u_regs.gen_revision[3].u_bit.value )
  );
  TIEHIx1_ASAP7_75t_R \u_regs.gen_revision[4].u_bit.u_tie_high  (
    .H(spare_4)
  );
  TIELOx1_ASAP7_75t_R \u_regs.gen_revision[4].u_bit.u_tie_low  (
    .L(\u_regs.gen_revision[4].u_bit.value )
  );
  TIEHIx1_ASAP7_75t_R \u_regs.gen_revision[5].u_bit.u_tie_high  (
    .H(spare_5)
  );
  TIELOx1_ASAP7_75t_R \u_regs.gen_revision[5].u_bit.u_tie_low  (
    .L(\u_regs.gen_revision[5].u_bit.value )
  );
  TIEHIx1_ASAP7_75t_R \u_regs.gen_revision[6].u_bit.u_tie_high  (
    .H(spare_6)
  );
  TIELOx1_ASAP7_75t_R \u_regs.gen_revision[6].u_bit.u_tie_low  (
    .L(\u_regs.gen_revision[6].u_bit.value )
  );
  TIEHIx1_ASAP7_75t_R \u_regs.gen_revision[7].u_bit.u_tie_high  (
    .H(spare_7)
  );
  TIELOx1_ASAP7_75t_R \u_regs.gen_revision[7].u_bit.u_tie_low  (
    .L(\u_regs.gen_revision[7].u_bit.value )
  );
  BUFx2_ASAP7_75t_R read_0 (
    .Y(id[0]),
    .A(\u_regs.gen_revision[0].u_bit.value )
  );
  BUFx2_ASAP7_75t_R read_1 (
    .Y(id[1]),
    .A(\u_regs.gen_revision[1].u_bit.value )
  );
  BUFx2_ASAP7_75t_R read_2 (
    .Y(id[2]),
    .A(\u_regs.gen_revision[2].u_bit.value )
  );
  BUFx2_ASAP7_75t_R read_3 (
    .Y(id[3]),
    .A(spare_3)
  );
  BUFx2_ASAP7_75t_R read_4 (
    .Y(id[4]),
    .A(\u_regs.gen_revision[4].u_bit.value )
  );
  BUFx2_ASAP7_75t_R read_5 (
    .Y(id[5]),
    .A(\u_regs.gen_revision[5].u_bit.value )
  );
  BUFx2_ASAP7_75t_R read_6 (
    .Y(id[6]),
    .A(\u_regs.gen_revision[6].u_bit.value )
  );
  BUFx2_ASAP7_75t_R read_7 (
    .Y(id[7]),
    .A(\u_regs.gen_revision[7].u_bit.value )
  );

endmodule
