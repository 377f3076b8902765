VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN efov ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 304452 204390 ) ;
COMPONENTS 2 ;
    - u_regs.gen_revision\[0\].u_bit.u_tie_high TIEHIx1_ASAP7_75t_R + FIXED ( 60480 26460 ) N ;
    - u_regs.gen_revision\[0\].u_bit.u_tie_low TIELOx1_ASAP7_75t_R + FIXED ( 60696 26460 ) N ;
END COMPONENTS
END DESIGN
