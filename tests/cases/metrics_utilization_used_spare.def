VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN efov ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5940 5400 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 30 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 30 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 2160 ) N ;
    - inv_0 INVx1_ASAP7_75t_R + PLACED ( 3348 2160 ) N ;
    - inv_1 INVx1_ASAP7_75t_R + PLACED ( 3510 2160 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - inv_2 INVx1_ASAP7_75t_L + PLACED ( 3240 2430 ) FS ;
    - inv_3 INVx1_ASAP7_75t_L + PLACED ( 3402 2430 ) FS ;
    - nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 3564 2430 ) FS ;
    - flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 2700 ) N ;
    - spare_c00_00_inv_1 INVx1_ASAP7_75t_R + FIXED ( 3240 2700 ) N ;
    - spare_c00_00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 3402 2700 ) N ;
    - u_regs.gen_revision\[0\].u_bit.u_tie_high TIEHIx1_ASAP7_75t_R + FIXED ( 2160 2970 ) FS ;
    - u_regs.gen_revision\[0\].u_bit.u_tie_low TIELOx1_ASAP7_75t_R + FIXED ( 2322 2970 ) FS ;
END COMPONENTS
NETS 3 ;
    - eco_in ( flop_0 QN ) ( spare_c00_00_inv_1 A ) + USE SIGNAL ;
    - eco_out ( spare_c00_00_inv_1 Y ) ( flop_1 D ) + USE SIGNAL ;
    - spare_c00_00_low ( spare_c00_00_tielo L ) + USE SIGNAL ;
END NETS
END DESIGN
