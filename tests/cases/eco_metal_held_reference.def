# ============================================================================
# eco_metal_held_reference.def
# Two routed nets before a metal-only edit
# ============================================================================

VERSION 5.8 ;
DESIGN held ;
UNITS DISTANCE MICRONS 1000 ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 10000 270 ) ;
END SPECIALNETS
NETS 2 ;
    - kept ( u_one Y ) ( u_two A ) + USE SIGNAL
      + ROUTED M2 ( 1008 2025 ) ( 3024 * )
      NEW M1 ( 1008 2025 ) VIA12
      NEW M1 ( 3024 2025 ) VIA12 ;
    - edited ( u_three Y ) ( u_four A ) + USE SIGNAL
      + ROUTED M3 ( 5040 2025 ) ( * 4185 ) ;
END NETS
END DESIGN
