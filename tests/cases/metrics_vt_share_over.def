VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN efov ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 60000 ) ;
COMPONENTS 14 ;
    - u_ram fakeram_256x64 + FIXED ( 2000 2000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 20000 44000 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 20108 44000 ) N ;
    - decap_0 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 20216 44000 ) N ;
    - inv_0 INVx1_ASAP7_75t_R + PLACED ( 20432 44000 ) N ;
    - inv_1 INVx1_ASAP7_75t_R + PLACED ( 20594 44000 ) N ;
    - inv_2 INVx1_ASAP7_75t_L + PLACED ( 20756 44000 ) N ;
    - inv_3 INVx1_ASAP7_75t_L
      + PLACED ( 20918 44000 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 21080 44000 ) N ;
    - nand_1 NAND2xp5_ASAP7_75t_R + PLACED ( 21296 44000 ) N ;
    - nand_2 NAND2xp5_ASAP7_75t_L + PLACED ( 21512 44000 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 21728 44000 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_SL + PLACED ( 22808 44000 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_SL + PLACED ( 23888 44000 ) N ;
END COMPONENTS
END DESIGN
