=========================================
views-1: hand-off views read as delivered
=========================================

1. Views
========

``make views`` wrote the views below from the final database of the
``LANES`` = 16 layout, built by ``make finish views`` in a new build folder at
commit 60a1c93 (the same database as run cts-6, whose DEF it matches byte for
byte). The LEF and the three Liberty files were then committed in ``views/``
(commit 1dad5fc), and the sign-off command's rebuilt check compares them with
each new ``make views``. Each view was then read as its user would read it,
with the commands named below, and nothing else was done to it.

=====================  ===============================  =========================================
View                   File in ``build/views``          Read with
=====================  ===============================  =========================================
abstract               ``efov.lef``                     a LEF parse of sizes, pins, layers, OBS
timing models          ``efov_ss.lib``, ``_tt``,        the Liberty text, and ``make views-check``
                       ``_ff``
netlist, parasitics    ``efov.v``, ``efov.spef``        ``make views-read``
constraints            ``efov_func.sdc``,               ``make views-read``
                       ``efov_shift.sdc``
layout                 ``efov.gds``                     the layout viewer's Python module
=====================  ===============================  =========================================

2. LEF
======

The abstract is ``SIZE 304.452 BY 204.39``, the frozen outline of the
specification, section 16.1. Its 589 signal pins lie on two edges, as the
specification names them, and on the layers given in the following table.

=========  =====  =====  ==================================================================
Edge       Pins   Layer  Ports
=========  =====  =====  ==================================================================
south      511    M5     ``frm_*``, ``tli_*``, ``tlo_*``, ``dsc_*``, ``clk``, ``rst_n``,
                         ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``
west       78     M4     ``reg_*``, ``irq_frame_done``, ``rclk``, ``rrst_n``
=========  =====  =====  ==================================================================

``VDD`` (``USE POWER``) and ``VSS`` (``USE GROUND``) each have 48 rectangles on
M8 and M9. The OBS section covers the whole block on M1 to M9 and on the
threshold-voltage implant layers. Note that the OBS on M8 and M9 also covers
the supply straps. A chip router that treats an OBS over a pin shape as a
blockage of that pin must have the M8 and M9 OBS cut back to the gaps between
the straps, which this abstract does not do.

3. Liberty
==========

``make views-check`` read the three files and found 589 pins in each, with the
direction and capacitance of every RTL port, a setup and a hold arc from each
input to its clock and a clock-to-output arc for each output. It printed:

::

   NOTE ss: 589 pins, minimum period clk 717.2 ps, rclk 623.3 ps, clock-to-output 287.5 to 820.5 ps
   NOTE tt: 589 pins, minimum period clk 511.1 ps, rclk 470.5 ps, clock-to-output 203.5 to 564.0 ps
   NOTE ff: 589 pins, minimum period clk 411.2 ps, rclk 382.7 ps, clock-to-output 154.0 to 419.5 ps
   PASS views: 12526 checks passed, 0 failed, 589 ports

The following table compares a few arcs of ``efov_ss.lib`` with the routed
timing of the same ports. The Liberty value is the late arc at the smallest
transition and load of its table. The routed value comes from
``make views-read`` (``flow/views_read.tcl``) at SS on the hand-off netlist,
SPEF and ``func`` SDC,
with the derates and the uncertainty removed: for an input, the period less
the input delay, the arrival at the SDC's reference register and the slack;
for an output, the period less the output delay and the slack, plus that
arrival (259.2 ps).

==================  ====================  ==============  ==============  ============
Port                Arc                   Liberty (ps)    Routed (ps)     Difference
==================  ====================  ==============  ==============  ============
``frm_tvalid``      setup, rise and fall  50.5, 69.4      54.2            within 15
``frm_tdata[0]``    setup, rise and fall  -10.7, -32.9    -29.0           within 18
``tli_tdata[64]``   setup, rise and fall  -18.6, 3.8      -33.2           15 to 37
``tlo_tready``      setup, rise and fall  73.6, 78.7      38.7            35 to 40
``dsc_tready``      setup, rise and fall  53.3, 54.5      16.2            37 to 38
``frm_tready``      clock to output       401.9, 393.1    452.8           51 to 60
``tlo_tdata[0]``    clock to output       431.1, 436.7    488.0           51 to 57
``dsc_tdata[0]``    clock to output       471.3, 469.9    525.3           54 to 55
``tlo_tvalid``      clock to output       367.0, 370.3    421.7           51 to 55
==================  ====================  ==============  ==============  ============

The setup arcs of the data inputs agree within 15 to 18 ps. The ready inputs
of the tile and descriptor streams come out 35 to 40 ps earlier in the routed
session, and every clock-to-output arc 51 to 60 ps later. The routed figures
carry the hand-off SDC's driving cell on every input and its 5 fF load on every
output, and the clock pin's own transition, while the compared entries are
those of the smallest transition and load. Interpolating the tables at the
session's transitions was not done, so the cause of the output difference is
not shown, and the models should be taken as estimates within about 60 ps
at SS. The SS and FF models rest on the macros' typical-only Liberty view and
are estimates in any case.

4. Netlist, SPEF and SDC
========================

``make views-read`` read the Liberty of one corner, ``efov.v``,
``efov.spef`` and the SDC of one mode in a session of its own for each corner,
as a timer at the chip level would. The SDC carries the 5% derate and the
uncertainty of the specification. The figures are given in the following
table.

=======  ======  ================  ===============
Corner   Mode    Setup WNS (ps)    Hold WNS (ps)
=======  ======  ================  ===============
SS       func    +9.77             +33.50
SS       shift   +5,393.40         +33.50
TT       func    +150.52           +20.68
TT       shift   +5,541.61         +20.68
FF       func    +198.74           +11.49
FF       shift   +5,623.70         +11.49
=======  ======  ================  ===============

Total negative slack is zero in every session. The sign-off run of the same
layout (``runs/signoff_4.rst``) is the judged figure.

5. GDS
======

The merged ``efov.gds`` has one top cell, ``efov``, with a bounding box of
(0, 0) to (304.452, 204.39) um and 1,277,646 instances of 292 child cells. Every
standard cell among them has geometry. The two SRAM cells,
``fakeram7_256x256`` and ``fakeram_256x64``, are empty: the kit delivers these
macros as a LEF abstract and a typical Liberty view only, with no layout, and
the merge step takes them as allowed empty cells (``[WARNING] LEF Cell
'fakeram7_256x256' ignored. Matches GDS_ALLOW_EMPTY``). Chip integration must
replace them with the real macros' layout. Nothing else was reported missing.

6. Not read
===========

The port arcs of the shift mode were not compared, and the TT and FF models
were checked by ``make views-check`` alone.

7. Second reading, final layout
===============================

The views of the final layout were written by ``make views`` in run
signoff-6 (a clean clone of commit 9f75efe), and the committed LEF and
Liberty equal them (the sign-off command's rebuilt check). The LEF is the
same as above. ``make views-check`` printed::

   NOTE ss: 589 pins, minimum period clk 728.3 ps, rclk 671.1 ps, clock-to-output 201.2 to 816.6 ps
   NOTE tt: 589 pins, minimum period clk 517.6 ps, rclk 522.0 ps, clock-to-output 141.9 to 560.1 ps
   NOTE ff: 589 pins, minimum period clk 418.4 ps, rclk 430.5 ps, clock-to-output 107.9 to 419.4 ps
   PASS views: 12526 checks passed, 0 failed, 589 ports

``make views-read`` on the same views gave the figures in the following
table.

=======  ======  ================  ===============
Corner   Mode    Setup WNS (ps)    Hold WNS (ps)
=======  ======  ================  ===============
SS       func    -1.29             +37.06
SS       shift   +5,443.69         +37.06
TT       func    +140.45           +20.23
TT       shift   +5,580.38         +20.23
FF       func    +197.24           +8.98
FF       shift   +5,655.70         +8.98
=======  ======  ================  ===============

The SS session finds one path 1.29 ps short (total -1.32 ps), from
``u_mosaic.u_warp.row_u[1]`` to ``u_mosaic.u_warp.pos_u[34]``, and the SS
model's minimum period of 728.3 ps says the same. The views are timed
without a driving cell on the clock ports, as a chip-level timer drives
them from its own tree, whereas the sign-off command times the block with
the specification's drivers on every port and with its own extraction,
and gives +16.8 ps of setup slack at SS. The flow's own final check gives
+10.74 ps with those drivers. The miss therefore depends on the clock
port's transition, and a chip that delivers ``clk`` with an ideal edge
and reads this SPEF sees it. It was not closed by an ECO, and is listed as
open in the README and the integration notes.
