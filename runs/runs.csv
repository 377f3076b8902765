run,stage_reached,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,record
synth-1,synthesis,95061,,,,,,38528.5,,synth_1.rst
place-1,detailed placement,113709,-186.33,-82382.55,-4.54,0.0990 (placement),not routed,42206,67.6,place_1.rst
place-2,detailed placement,107785,-8.90,-11.92,-4.28,0.0992 (placement),not routed,41522,66.5,place_1.rst
place-3,detailed placement,106949,23.29,0.00,-3.25,0.0989 (placement),not routed,41843,67.0,place_1.rst
