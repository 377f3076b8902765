VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN efov ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 24 ;
    - u_regs.gen_revision\[0\].u_bit.u_tie_high TIEHIx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_regs.gen_revision\[0\].u_bit.u_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 1404 1080 ) N ;
    - u_regs.gen_revision\[1\].u_bit.u_tie_high TIEHIx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_regs.gen_revision\[1\].u_bit.u_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 2484 1080 ) N ;
    - u_regs.gen_revision\[2\].u_bit.u_tie_high TIEHIx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_regs.gen_revision\[2\].u_bit.u_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 3564 1080 ) N ;
    - u_regs.gen_revision\[3\].u_bit.u_tie_high TIEHIx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_regs.gen_revision\[3\].u_bit.u_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 4644 1080 ) N ;
    - u_regs.gen_revision\[4\].u_bit.u_tie_high TIEHIx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_regs.gen_revision\[4\].u_bit.u_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 5724 1080 ) N ;
    - u_regs.gen_revision\[5\].u_bit.u_tie_high TIEHIx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - u_regs.gen_revision\[5\].u_bit.u_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 6804 1080 ) N ;
    - u_regs.gen_revision\[6\].u_bit.u_tie_high TIEHIx1_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - u_regs.gen_revision\[6\].u_bit.u_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 7884 1080 ) N ;
    - u_regs.gen_revision\[7\].u_bit.u_tie_high TIEHIx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - u_regs.gen_revision\[7\].u_bit.u_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 8964 1080 ) N ;
    - _2001_ AND2x2_ASAP7_75t_R + PLACED ( 1080 2160 ) FS ;
    - _2002_ AND2x2_ASAP7_75t_R + PLACED ( 2160 2160 ) FS ;
    - _2003_ AND2x2_ASAP7_75t_R + PLACED ( 3240 2160 ) FS ;
    - _2004_ AND2x2_ASAP7_75t_R + PLACED ( 4320 2160 ) FS ;
    - _2005_ AND2x2_ASAP7_75t_R + PLACED ( 5454 2160 ) FS ;
    - _2006_ AND2x2_ASAP7_75t_R + PLACED ( 6480 2160 ) FS ;
    - _2007_ AND2x2_ASAP7_75t_R + PLACED ( 7560 2160 ) FS ;
    - _2008_ AND2x2_ASAP7_75t_R + PLACED ( 8640 2160 ) FS ;
END COMPONENTS
NETS 12 ;
    - u_regs.revision\[0\] ( u_regs.gen_revision\[0\].u_bit.u_tie_high H ) ( _2001_ A )
      + USE SIGNAL ;
    - u_regs.revision\[1\] ( u_regs.gen_revision\[1\].u_bit.u_tie_low L ) ( _2002_ A )
      + USE SIGNAL ;
    - u_regs.revision\[2\] ( u_regs.gen_revision\[2\].u_bit.u_tie_low L ) ( _2003_ A )
      + USE SIGNAL ;
    - u_regs.revision\[3\] ( u_regs.gen_revision\[3\].u_bit.u_tie_low L ) ( _2004_ A )
      + USE SIGNAL ;
    - u_regs.revision\[4\] ( u_regs.gen_revision\[4\].u_bit.u_tie_low L ) ( _2005_ A )
      + USE SIGNAL ;
    - u_regs.revision\[5\] ( u_regs.gen_revision\[5\].u_bit.u_tie_low L ) ( _2006_ A )
      + USE SIGNAL ;
    - u_regs.revision\[6\] ( u_regs.gen_revision\[6\].u_bit.u_tie_low L ) ( _2007_ A )
      + USE SIGNAL ;
    - u_regs.revision\[7\] ( u_regs.gen_revision\[7\].u_bit.u_tie_low L ) ( _2008_ A )
      + USE SIGNAL ;
    - u_regs.gen_revision\[0\].u_bit.low ( u_regs.gen_revision\[0\].u_bit.u_tie_low L )
      + USE SIGNAL ;
    - u_regs.gen_revision\[1\].u_bit.high ( u_regs.gen_revision\[1\].u_bit.u_tie_high H )
      + USE SIGNAL ;
    - u_regs.gen_revision\[2\].u_bit.high ( u_regs.gen_revision\[2\].u_bit.u_tie_high H )
      + USE SIGNAL ;
    - u_regs.gen_revision\[3\].u_bit.high ( u_regs.gen_revision\[3\].u_bit.u_tie_high H )
      + USE SIGNAL ;
END NETS
END DESIGN
