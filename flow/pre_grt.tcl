# ============================================================================
# pre_grt.tcl
# Layer capacity for global routing
# ============================================================================

# M6 is the only horizontal layer over the frame banks, and the hub
# traffic crosses the inner bank columns on it. At the platform's 25%
# reserve the crossing overflowed by one or two tracks a gcell along the
# bank edges while free tracks remained, so M6 keeps no reserve. Its power
# straps stand at twice the stock pitch for the same reason. M2 and M4 keep
# 20% and 15%, which clears single tracks of overflow at the stream
# registers and the bank corners.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.00

# The repair after the first global route times setup and hold with
# scan_en held low, as post_cts.tcl first does. post_grt.tcl frees it
# again and repairs the scan enable tree and the shift paths before the
# last route.
set_case_analysis 0 [get_ports scan_en]
