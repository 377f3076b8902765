=================================================
place-1 to place-3: setup at the placed design
=================================================

1. Runs
=======

All three runs placed the full design with ``make place``: floorplan,
macros, taps, power grid, global placement, resizing and detailed
placement, timed at the slow and fast corners with the derates and
uncertainty of ``constraints/efov_flow.sdc`` and ideal clocks. The figures
come from ``build/flow/efov_place_timing.rpt`` and
``scripts/check_floorplan.py`` of each run. Hold is the worst hold slack,
which lies at the fast corner.

=======  =========  ===========  ==========  =========  ============  ============
Run      WNS (ps)   TNS (ps)     Hold (ps)   Cells      Area (um^2)   Utilization
=======  =========  ===========  ==========  =========  ============  ============
place-1  -186.33    -82,382.55   -4.54       113,709    42,206        67.6%
place-2  -8.90      -11.92       -4.28       107,785    41,522        66.5%
place-3  +23.29     0.00         -3.25       106,949    41,843        67.0%
=======  =========  ===========  ==========  =========  ============  ============

2. place-1
==========

Two kinds of path failed. The first was the scan enable tree, which the
flow constraints time at the functional clock so that the shift paths get
hold repair. With the scan budget of 40% of the clock (291 ps) at the
port, the tree to 24,000 SE pins ended with slow buffers:

::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_mosaic.u_warp.wb_s5_sample[20]$_DFF_P_
                         290.8  290.8 ^ input external delay
                   167.4  29.9  800.3 ^ u_mosaic.u_warp.wb_s5_sample[20]$_DFF_P_/SE
                        -84.1  622.9   library setup time
                              -177.4   slack (VIOLATED)

The second was logic in the search transfer, a select with a fanout of 40
that drives a wide multiplexer (5 gates, 2 inverters and 6 buffers):

::

   Startpoint: u_search_engine.u_xfer.tag_capture[18]$_DFF_P_
   Endpoint: u_search_engine.u_xfer.hub_patch_row[100]$_DFF_P_
      40   25.4   85.9  123.4  591.1 ^ load_slew23703/Y (BUFx5_ASAP7_75t_R)
                              -186.3   slack (VIOLATED)

Before the clock tree the flow repairs setup only in the floorplan step,
by sizing without placement, and its placement stage repairs only slew,
load and fanout, so nothing shortened this path once it was placed.

Fix: ``constraints/efov_flow.sdc`` gives scan_en a zero input delay in
place of the functional scan budget. scan_en switches only with both
clocks at the shift period, and the sign-off shift constraints time it
there with its 40% budget, so the budget of the flow file only shapes the
tree. ``flow/place.tcl`` was added to repair setup after resizing and
before detailed placement.

3. place-2
==========

Setup came within 9 ps, but the placed DEF held 726 hold buffers (HB1xp67,
HB2xp67), and the worst paths still ran through the scan enable tree built
from them:

::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_search_engine.u_xfer.hub_patch_row[68]$_DFF_P_
     3   12.7  205.7  101.0  276.3 ^ rebuffer7747/Y (HB1xp67_ASAP7_75t_SL)
                                -8.9   slack (VIOLATED)

The floorplan and detailed placement steps of the flow set no list of
barred cells, so the repairs there could use every cell. Fix: the hooks
that repair (``flow/floorplan.tcl``, ``flow/place.tcl``,
``flow/post_cts.tcl``) set the list of ``flow/config.mk`` first.

4. place-3
==========

Setup is met at the slow corner with 23 ps to spare, and the placed DEF
holds no hold buffer, no unscanned flip-flop and 8.5% SLVT cells. The
worst paths are register to register inside two units:

==============================================================  ==============================================  ========  ===========
Start                                                           End                                             Slack     Logic cells
==============================================================  ==============================================  ========  ===========
``u_normalizer.sqrt_stage9.bits[23]``                           ``u_normalizer.sqrt_stage10.rem[20]``           +23.3 ps  17
``u_search_engine.u_lanes.g_lane[0].u_lane.group_negative[5]``  ``...g_lane[0].u_lane.row_sum[11]``             +25.6 ps  18
``u_search_engine.u_lanes.g_lane[4].u_lane.group_sum[1]``       ``...g_lane[4].u_lane.row_sum[11]``             +25.6 ps  16
``u_search_engine.u_lanes.g_lane[20].u_lane.group_sum[11]``     ``...g_lane[20].u_lane.row_sum[11]``            +27.5 ps  15
==============================================================  ==============================================  ========  ===========

Two later runs of ``make all`` (one with synthesis redone on newer RTL of
the same cell count, one with only the floorplan scripts changed) gave
the same figures to the last digit.

The normalizer path is a chain of seven full adders in the square root
stage. The lane paths are the 12-bit row sums. Both must lose some margin
to clock skew once the tree is built.

The three worst hold slacks, -3.3 to -2.1 ps at the fast corner, end at
the write data pins of the frame banks (``u_frame_writer.wr_odd`` and
``wr_even`` to ``wd_in``). Hold is repaired after the clock tree, which
is not yet built.

5. Not checked
==============

The clock tree, routing, routing overflow and DRC were not run, so their
columns in ``runs.csv`` are empty or say so. The overflow given there is
that of global placement. The scan chains are not stitched: every scan
flop still shifts from its own output. Sign-off timing with extracted
parasitics was not run. The early sign-off check (``signoff run
--early``) was run on the place-3 DEF with a temporary design file in the
build folder, because the project had no design file yet. It passed lock,
the tap rule, sdc, constrained and exceptions in both modes.
