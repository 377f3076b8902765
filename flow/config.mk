# ============================================================================
# config.mk
# OpenROAD-flow-scripts settings for efov on asap7
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME              = efov
export DESIGN_NICKNAME          = efov
export PLATFORM                 = asap7
export WORK_HOME                = build/flow/orfs

export SYNTH_NETLIST_FILES      = build/eco/synth/efov.v
export SDC_FILE                 = constraints/efov_flow.sdc
export EFOV_FLOW_SDC            = $(CURDIR)/constraints/efov_flow.sdc

export ADDITIONAL_LEFS          = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                                  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS          = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                                  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Cells and corners
# ----------------------------------------------------------------------------

# RVT comes first, so flops, clock buffers, taps and fill are RVT. LVT and
# SLVT serve the late paths, and SLVT must stay at most 28% of the cells.
export ASAP7_USE_VT             = RVT LVT SLVT

# DFFHQx4 has no scan twin, the falling-edge and set-reset flops and the
# latches have none either, and scan flops come only from the scan swap.
# The platform sets DONT_USE_CELLS itself, so the Makefile passes this list
# on the command line.
export EFOV_DONT_USE            = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

export CORNER                   = WC
export CORNERS                  = slow fast
export SLOW_LIB_FILES           = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES           = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline hook sets DIE_AREA and CORE_AREA from the netlist before the
# floorplan is made. The pins are placed by the footprint hook of the
# floorplan step, which makes the flow skip its own pin placement.
export PRE_FLOORPLAN_TCL        = flow/floorplan.tcl
export FOOTPRINT_TCL            = flow/pins.tcl
export POST_FLOORPLAN_TCL       = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL      = flow/macros.tcl
export TAPCELL_TCL              = flow/tapcell.tcl
export PDN_TCL                  = flow/pdn.tcl
export POST_PDN_TCL             = flow/save_floorplan.tcl

export MACRO_PLACE_HALO         = 2 2
export MACRO_ROWS_HALO_X        = 2
export MACRO_ROWS_HALO_Y        = 2

# Spare clusters stand on a square grid of this pitch over the core, which
# keeps every cell within 25 um of a spare of each kind (Koblenz-EFOV
# Specification, section 18.1).
# The revision ties stand in one run near the register file's cells of
# release 1.1, which lie around (109.5, 26.5) um.
export EFOV_SPARE_PITCH         = 25.0
export EFOV_REVISION_SITE       = 109.5 26.5

export MIN_ROUTING_LAYER        = M2
export MAX_ROUTING_LAYER        = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY            = 0.60
export GPL_TIMING_DRIVEN        = 1
export GPL_ROUTABILITY_DRIVEN   = 1
export TNS_END_PERCENT          = 100
export SETUP_SLACK_MARGIN       = 0

# Hold is repaired to 5 ps at the tree and at global route. Over all hold
# endpoints of a routed layout, 99% of the D and SI pins lost at most
# 7.6 and 4.9 ps from the global-route estimate to the routed extraction
# (runs/hold_1.rst). The few that end short are repaired on the routed
# database (flow/eco_hold.tcl).
export HOLD_SLACK_MARGIN        = 5
export POST_GLOBAL_PLACE_TCL    = flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL     = flow/place.tcl
export POST_DETAIL_PLACE_TCL    = flow/report_place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# SLVT buffers shorten the insertion delay, and with it the derate that
# every path pays on its clock. Built from LVT buffers, the tree of the
# final netlist came out 3 ps over the insertion limit. EFOV_CTS_LIMITS
# comes from the Makefile and holds the tree to 30 ps of skew, the spread
# that registers on port paths may have around the mean arrival, and to
# 60 ps of slew at the register pins, the typical-corner limit, here met at
# the slow corner.
export CTS_BUF_CELLS            = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                                  BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
                                  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ARGS                 = -sink_clustering_enable -repair_clock_nets \
                                  -buf_list "$(CTS_BUF_CELLS)" $(EFOV_CTS_LIMITS)
export SKIP_CTS_REPAIR_TIMING   = 1
export PRE_CTS_TCL              = flow/pre_cts.tcl
export POST_CTS_TCL             = flow/post_cts.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The last global route must leave no gcell edge over its adjusted
# capacity. flow/post_grt.tcl tries up to six net orders and stops the flow
# when none of them routes clean.
export PRE_GLOBAL_ROUTE_TCL     = flow/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL    = flow/post_grt.tcl
export POST_FILLCELL_TCL        = flow/post_route.tcl

# ----------------------------------------------------------------------------
# Final report and GDS
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL     = flow/pre_final.tcl
export POST_FINAL_REPORT_TCL    = flow/post_final.tcl
