VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN efov ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
COMPONENTS 15 ;
    - inv_0 INVx1_ASAP7_75t_R + PLACED ( 11988 2160 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 12150 2160 ) N ;
    - spare_c00_00_inv_1 INVx1_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - spare_c00_00_inv_2 INVx2_ASAP7_75t_R + FIXED ( 2322 2160 ) N ;
    - spare_c00_00_buf_1 BUFx2_ASAP7_75t_R + FIXED ( 2538 2160 ) N ;
    - spare_c00_00_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 2808 2160 ) N ;
    - spare_c00_00_nand2_2 NAND2x2_ASAP7_75t_R + FIXED ( 3132 2160 ) N ;
    - spare_c00_00_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 3672 2160 ) N ;
    - spare_c00_00_aoi21_1 AOI21x1_ASAP7_75t_R + FIXED ( 3996 2160 ) N ;
    - spare_c00_00_oai21_1 OAI21x1_ASAP7_75t_R + FIXED ( 4428 2160 ) N ;
    - spare_c00_00_oai22_1 OAI22x1_ASAP7_75t_R + FIXED ( 4860 2160 ) N ;
    - spare_c00_00_ao32_1 AO32x1_ASAP7_75t_R + FIXED ( 5400 2160 ) N ;
    - spare_c00_00_dff_1 DFFHQNx1_ASAP7_75t_R + FIXED ( 5832 2160 ) N ;
    - spare_c00_00_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 6912 2160 ) N ;
    - spare_c00_00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 7074 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5000 42 ) N ;
    - eco_out + NET eco_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 15000 42 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( spare_c00_00_dff_1 CLK ) + USE CLOCK ;
    - eco_flop ( spare_c00_00_dff_1 QN ) ( inv_0 A ) + USE SIGNAL
      + ROUTED M2 ( 6876 2295 ) ( 12042 * )
      NEW M1 ( 6876 2295 ) VIA12
      NEW M1 ( 12042 2295 ) VIA12 ;
    - eco_nand_inv ( spare_c00_00_nand2_2 Y ) ( spare_c00_00_inv_2 A ) + USE SIGNAL ;
    - eco_out ( spare_c00_00_inv_2 Y )
      ( PIN eco_out ) + USE SIGNAL ;
    - n_func ( nand_0 Y ) ( spare_c00_00_nand2_2 A ) ( spare_c00_00_nand2_2 B ) ( spare_c00_00_nor2_1 A )
      ( spare_c00_00_dff_1 D ) + USE SIGNAL ;
    - spare_c00_00_high ( spare_c00_00_tiehi H ) + USE SIGNAL ;
    - spare_c00_00_low ( spare_c00_00_tielo L ) ( spare_c00_00_inv_1 A ) ( spare_c00_00_buf_1 A )
      ( spare_c00_00_nand2_1 A ) ( spare_c00_00_nand2_1 B )
      ( spare_c00_00_nor2_1 B ) ( spare_c00_00_aoi21_1 A1 ) ( spare_c00_00_aoi21_1 A2 ) ( spare_c00_00_aoi21_1 B )
      ( spare_c00_00_oai21_1 A1 ) ( spare_c00_00_oai21_1 A2 ) ( spare_c00_00_oai21_1 B ) ( spare_c00_00_oai22_1 A1 )
      ( spare_c00_00_oai22_1 A2 ) ( spare_c00_00_oai22_1 B1 ) ( spare_c00_00_oai22_1 B2 ) ( spare_c00_00_ao32_1 A1 )
      ( spare_c00_00_ao32_1 A2 ) ( spare_c00_00_ao32_1 A3 ) ( spare_c00_00_ao32_1 B1 ) ( spare_c00_00_ao32_1 B2 ) + USE SIGNAL ;
END NETS
END DESIGN
