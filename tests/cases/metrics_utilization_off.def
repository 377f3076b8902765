VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN efov ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 5400 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 2160 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 2430 ) FS ;
    - flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 2700 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_SL + PLACED ( 2268 2970 ) FS ;
END COMPONENTS
END DESIGN
