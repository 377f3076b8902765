VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN efov ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 20000 ) ;
COMPONENTS 11 ;
    - inv_0 INVx1_ASAP7_75t_R + PLACED ( 42000 2160 ) N ;
    - spare_c00_00_inv_1 INVx1_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - spare_c00_00_buf_1 BUFx2_ASAP7_75t_R + FIXED ( 2760 2160 ) N ;
    - spare_c00_00_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 3360 2160 ) N ;
    - spare_c00_00_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 3960 2160 ) N ;
    - spare_c00_00_aoi21_1 AOI21x1_ASAP7_75t_R + FIXED ( 4560 2160 ) N ;
    - spare_c00_00_oai21_1 OAI21x1_ASAP7_75t_R + FIXED ( 5160 2160 ) N ;
    - spare_c00_00_oai22_1 OAI22x1_ASAP7_75t_R + FIXED ( 5760 2160 ) N ;
    - spare_c00_00_ao32_1 AO32x1_ASAP7_75t_R + FIXED ( 6360 2160 ) N ;
    - spare_c00_00_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 6960 2160 ) N ;
    - spare_c00_00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 7560 2160 ) N ;
END COMPONENTS
NETS 2 ;
    - spare_c00_00_high ( spare_c00_00_tiehi H ) + USE SIGNAL ;
    - spare_c00_00_low ( spare_c00_00_tielo L ) ( spare_c00_00_inv_1 A ) ( spare_c00_00_buf_1 A )
      ( spare_c00_00_nand2_1 A ) ( spare_c00_00_nand2_1 B ) ( spare_c00_00_nor2_1 A ) ( spare_c00_00_nor2_1 B )
      ( spare_c00_00_aoi21_1 A1 ) ( spare_c00_00_aoi21_1 A2 ) ( spare_c00_00_aoi21_1 B ) ( spare_c00_00_oai21_1 A1 )
      ( spare_c00_00_oai21_1 A2 ) ( spare_c00_00_oai21_1 B ) ( spare_c00_00_oai22_1 A1 ) ( spare_c00_00_oai22_1 A2 )
      ( spare_c00_00_oai22_1 B1 ) ( spare_c00_00_oai22_1 B2 ) ( spare_c00_00_ao32_1 A1 ) ( spare_c00_00_ao32_1 A2 )
      ( spare_c00_00_ao32_1 A3 ) ( spare_c00_00_ao32_1 B1 ) ( spare_c00_00_ao32_1 B2 ) + USE SIGNAL ;
END NETS
END DESIGN
