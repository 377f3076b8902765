VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN efov ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 60000 ) ;
COMPONENTS 7 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 20000 44000 ) N ;
    - inv_0 INVx1_ASAP7_75t_R + PLACED ( 20432 44000 ) N ;
    - inv_1 INVx1_ASAP7_75t_L + PLACED ( 20594 44000 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 20756 44000 ) N ;
    - spare_c00_00_inv_1 INVx1_ASAP7_75t_SL + FIXED ( 21080 44000 ) N ;
    - spare_c00_00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 21242 44000 ) N ;
    - u_regs.gen_revision\[0\].u_bit.u_tie_low TIELOx1_ASAP7_75t_R + FIXED ( 21404 44000 ) N ;
END COMPONENTS
NETS 2 ;
    - spare_c00_00_low ( spare_c00_00_tielo L ) ( spare_c00_00_inv_1 A ) + USE SIGNAL ;
    - u_regs.gen_revision\[0\].u_bit.value ( u_regs.gen_revision\[0\].u_bit.u_tie_low L ) ( nand_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
