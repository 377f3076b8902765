VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN efov ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 60000 ) ;
COMPONENTS 9 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 20000 44000 ) N ;
    - inv_0 INVx1_ASAP7_75t_R + PLACED ( 20432 44000 ) N ;
    - inv_1 INVx1_ASAP7_75t_L + PLACED ( 20594 44000 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 20756 44000 ) N ;
    - spare_c00_00_inv_1 INVx1_ASAP7_75t_R + FIXED ( 21080 44000 ) N ;
    - spare_c00_00_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 21242 44000 ) N ;
    - spare_c00_00_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 21566 44000 ) N ;
    - spare_c00_00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 21728 44000 ) N ;
    - u_regs.gen_revision\[0\].u_bit.u_tie_low TIELOx1_ASAP7_75t_R + FIXED ( 21890 44000 ) N ;
END COMPONENTS
NETS 5 ;
    - eco_in ( inv_0 Y ) ( inv_1 A ) ( spare_c00_00_nand2_1 A ) + USE SIGNAL ;
    - eco_out ( spare_c00_00_nand2_1 Y ) ( nand_0 A ) + USE SIGNAL ;
    - spare_c00_00_high ( spare_c00_00_tiehi H ) ( spare_c00_00_nand2_1 B ) + USE SIGNAL ;
    - spare_c00_00_low ( spare_c00_00_tielo L ) ( spare_c00_00_inv_1 A ) + USE SIGNAL ;
    - u_regs.gen_revision\[0\].u_bit.value ( u_regs.gen_revision\[0\].u_bit.u_tie_low L ) ( nand_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
