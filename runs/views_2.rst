=====================================================
Views 2: clock of the views, port arcs and the LEF
=====================================================

The views of run signoff-6 (commit 9f75efe) left three faults open
(``runs/views_1.rst``, section 7): the SS model gave ``clk`` a minimum
period of 728.3 ps, ``make views-read`` found -1.29 ps at SS in the
``func`` mode while the flow's final check read +10.74 ps on the same
layout, the clock-to-output arcs read well below the routed timing, and
the LEF's OBS covered every pin. This record gives the cause and fix of
each, and the figures of the runs that showed them.

1. The 12 ps between the flow's check and the views
===================================================

``make views-compare`` times the routed layout of signoff-6 once for each
row of the following table, each row changing one setting against the
flow's final check (``tools/views_compare.tcl``). It was run with
``VIEWS_ODB``, ``VIEWS_SPEF`` and ``VIEWS_NETLIST`` set to the final
database, SPEF and netlist of signoff-6. Setup is the worst at SS, and
the warp path is ``u_mosaic.u_warp.row_u[1]`` to
``u_mosaic.u_warp.pos_u[34]``.

======================  ========  =============  =======  ======  ==========  ==========  ===========
Row                     Source    Constraints    Corners  Clock   Joint       Setup (ps)  Warp path
                                                          port    inputs                  (ps)
======================  ========  =============  =======  ======  ==========  ==========  ===========
``flow_check``          database  flow           SS, FF   driver  together    +10.74      +33.74
``func_two_corners``    database  func           SS, FF   driver  together    -1.29       -1.29
``func``                database  func           SS       driver  together    -1.29       -1.29
``func_written_sdc``    database  func, written  SS       driver  together    -1.29       -1.29
``views_read``          netlist   func, written  SS       driver  together    -1.29       -1.29
``func_netlist``        netlist   func           SS       driver  together    -1.29       -1.29
``func_ideal_clock``    database  func           SS       ideal   together    -1.29       -1.29
``views_model``         database  views          SS       none    together    -1.29       -1.29
``func_one_by_one``     database  func           SS       driver  one by one  +10.74      +33.98
``flow_one_by_one``     database  flow           SS       driver  one by one  +10.74      +33.98
======================  ========  =============  =======  ======  ==========  ==========  ===========

Neither the clock port's driver, nor the written SDC, nor the netlist
against the database, nor the second corner moves the figure. What does
is the constraint file: ``efov_flow.sdc`` leaves ``scan_en`` free, so that
the layout steps repair hold on the shift paths, and ``efov_func.sdc`` and
``efov_views.sdc`` hold it at 0. With ``scan_en`` held, the timer finds
gate inputs that carry one signal and times them as switching together,
which adds about 5.8 ps to each such arc of the full adders in the warp
unit's accumulators (the delay calculation of ``_144282_``, ``FAx1``,
``CI`` to ``SN``, prints "Inputs that switch together: delay 5.766"). With
that switch off (the two last rows), the ``func`` constraints give the
flow's +10.74 ps. The sign-off command, which has its own timer and
extraction, gave +16.8 ps.

The layout steps were therefore repaired against a view that hides up to
35 ps on these paths. The views are right to show it, and the condition
under which they are written stays: no driver on the clock ports, since
the chip may deliver an ideal edge, and the functional constraints.

2. Fix: the functional setup ECO
================================

A new stage, ``make eco``, between route and finish (``flow/eco.tcl``),
reads the routed database that the route stage keeps, extracts it, times
it with ``efov_func.sdc`` at SS, and swaps the slowest cell of every path
under +10 ps to its SLVT twin, which has the same footprint and pins. No
wire changes. The sign-off configuration now freezes ports, logic,
placement, pins, outline and M1 to M9 against the routed DEF, and the
check ``frozen`` passed on the layout of signoff-6 after the ECO
(``cells_resized`` 5, nothing added, removed, moved or rerouted).

The following table gives the ECO on the two layouts it ran on.

===========================  ===============  ===============  =====
Layout                       Before (ps)      After (ps)       Swaps
===========================  ===============  ===============  =====
signoff-6 (commit 9f75efe)   -1.29            +10.74           5
signoff-7 (commit f31c34e)   +4.23            +10.34           9
===========================  ===============  ===============  =====

On signoff-6 the four warp endpoints under +10 ps took four swaps and one
more in a second round, and the worst path is then the correlator's
``sum_pq[9]``, whose +10.74 ps is the same in both constraint files. The
fourth RTL freeze changed the netlist (``runs/rtl_freeze.rst``), and its
layout (signoff-7) needed nine swaps on warp, normalizer, lane and
correlator paths.

3. Port arcs of the models
==========================

``flow/views_arcs.tcl`` times sample ports of every group on the hand-off
netlist and SPEF with the models' constraints, zero port delays and no
uncertainty, at clock transitions of 0 and 30 ps, data transitions of 0
and 30 ps and external loads of 0 and 5 fF, which lie on and between the
tables' index points. ``scripts/check_arcs.py`` interpolates the model's
tables at the same points (a load counts with the pin's own capacitance,
as a chip-level timer adds it). On the SS model of signoff-6 it gave:

::

   NOTE ss setup: largest difference -2.70 ps
   NOTE ss hold: largest difference +0.25 ps
   NOTE ss clock_to_output_late: largest difference -23.90 ps
   NOTE ss clock_to_output_early: largest difference +21.29 ps

The setup and hold arcs agree with the routed timing within the tables'
interpolation. The 35 to 40 ps of the earlier reading came from comparing
the tables' first entries with a session that had drivers, loads and a
reference register's arrival. The clock-to-output arcs, however, were
5% fast on the late side and 5% slow on the early side: the same session
with the derates removed gave 394.92 and 373.61 ps for ``tlo_tvalid``
(rise, ideal clock, no load), where the model reads 395.5 and 373.61 ps.
The model writer keeps the constraints' derates in the checks and leaves
them out of the clock-to-output arcs. Each output has an early arc (marked
with an ``sdf_cond``) and a late one.

The fix is in the model rule of ``flow/views.mk``: after each model is
written, ``flow/views_outputs.tcl`` times every output at the index
points of its tables with the derates, and ``flow/views_liberty.py``
writes those times into the early and late arcs. ``make views-check``
now runs the comparison at SS, TT and FF and fails above 3 ps. On the
views of signoff-6 after the ECO it gave:

::

   NOTE ss clock_to_output_late: largest difference -0.70 ps
   NOTE tt clock_to_output_late: largest difference -2.96 ps
   NOTE ff clock_to_output_late: largest difference -2.34 ps
   NOTE ff setup: largest difference -2.78 ps
   PASS arcs: 1056 compared, 0 over 3 ps

At index points the arcs agree within 0.7 ps. Between them, at a clock
transition of 30 ps, linear interpolation of the tables reads up to
2.96 ps low, which is the accuracy stated in the Koblenz-EFOV Integration
Notes. The check refuses ``tests/cases/views_arcs_underated.lib``, the SS
model of signoff-6 cut down to the sampled ports. It also fails a model
whose minimum period exceeds its clock's period, and refuses the SS model
with the period of signoff-6 put back (``make views-selftest``).

The clock tree arcs of the clock pins (``min_clock_tree_path`` and
``max_clock_tree_path``) were not compared and are left as the writer
gives them.

4. LEF obstructions
===================

``write_abstract_lef -bloat_occupied_layers`` blocks M1 to M9 over the
whole outline, pins included. ``flow/views_obs.py`` now cuts the OBS back
from every pin shape grown by the layer's minimum spacing, read from the
technology LEF (0.024 um on M4 and M5, 0.04 um on M8 and M9), and leaves
the rest blocked. The check of the LEF fails on an OBS that overlaps a pin
on its layer, on an OBS closer to a pin than that spacing, and on any open
area beyond the cut-outs, computed exactly. It refuses the LEF of
signoff-6 (``tests/cases/views_lef_pin_overlap.lef``) and a LEF with one
OBS rectangle removed (``tests/cases/views_lef_obs_gap.lef``). On the new
LEF it printed::

   NOTE LEF: OBS rectangles by layer, M1 1, M2 1, M3 1, M4 80, M5 513, M6 1, M7 1, M8 41, M9 59

The wide-metal rows of the spacing tables are not applied, so a router
that spaces an OBS by its drawn width (up to 1.0 um beside the 1.6 um
straps) would ask for more room than is cut. No chip-level router was run
on the new LEF.

5. Not done
===========

- The views' figures at the release layout are in ``runs/release_1_0.rst``.
- The models still rest on the SRAMs' typical-only Liberty view at SS and
  FF.
