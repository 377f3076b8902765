# ============================================================================
# eco_metal_held_moved.def
# The same nets with the held one and a rail on other tracks
# ============================================================================

VERSION 5.8 ;
DESIGN held ;
UNITS DISTANCE MICRONS 1000 ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 10000 540 ) ;
END SPECIALNETS
NETS 2 ;
    - kept ( u_one Y ) ( u_two A ) + USE SIGNAL
      + ROUTED M2 ( 1008 2061 ) ( 3024 * )
      NEW M1 ( 1008 2061 ) VIA12
      NEW M1 ( 3024 2061 ) VIA12 ;
    - edited ( u_three Y ) ( u_four A ) + USE SIGNAL
      + ROUTED M3 ( 5040 2025 ) ( * 4401 ) ;
END NETS
END DESIGN
