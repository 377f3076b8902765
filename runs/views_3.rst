=====================================================================
Views 3: abstract cut-outs, a router on the abstract, clock tree arcs
=====================================================================

The views of release 1.1 left two points open (Views 2, sections 3 and
4): the LEF's obstructions were cut back from the pins by the minimum
spacing alone and no router had been run on the LEF, and the models' clock
tree arcs had not been compared with the routed tree. Every run below
works on the release 1.1 database (commit 77863d5, run release-11c),
copied into a new build folder. The views of this record therefore come
from that database, and they are written again from the release 1.2
layout.

1. Obstruction cut-outs
=======================

``write_abstract_lef -bloat_occupied_layers`` blocks M1 to M9 over the
whole outline, and ``flow/views_obs.py`` cuts the OBS back from every pin
shape. The router spaces a wire from an OBS by the OBS's own width, since
the technology LEF has ``USEMINSPACING OBS OFF``, and the OBS left beside a
cut-out is wider than every row of the layer's spacing table. The cut-out
is therefore now the spacing of the table's widest row, at the run length
of the longest pin side on the layer. The view check
(``scripts/check_views.py``) asks the same clearance.

The following table gives the clearance and the OBS rectangles of each
layer with pins, before and after.

=====  ==============  ==================  ===============  ==============
Layer  Pin shapes      Release 1.1 (um)    Now (um)         OBS rectangles
=====  ==============  ==================  ===============  ==============
M4     78 signal       0.024               0.072            80 and 80
M5     511 signal      0.024               0.072            513 and 513
M8     38 strap        0.04                1.0              41 and 22
M9     56 strap        0.04                1.0              59 and 31
=====  ==============  ==================  ===============  ==============

The M8 and M9 straps are 1.6 um wide and longer than 1.8 um, which selects
the 1.0 um entry of the table. Between a VDD and a VSS strap the gap is
1.0 um, so the OBS between them is gone and the pair is one cut-out.
The M4 and M5 tables have one run-length column, whose wide row is
0.072 um.

``make views THREADS=4`` rebuilt every view in 95 s (run views-3a, with
the straps alone cut by the wide spacing) and again with the M4 and M5
cut-outs of 0.072 um (run views-3b, with the files of commit 16bead1). In
views-3b the obstruction step printed::

   views_obs: M4 cut 78 pin shapes by 0.072 um (run 0.084 um), 80 OBS rectangles
   views_obs: M5 cut 511 pin shapes by 0.072 um (run 0.084 um), 513 OBS rectangles
   views_obs: M8 cut 38 pin shapes by 1 um (run 300.132 um), 22 OBS rectangles
   views_obs: M9 cut 56 pin shapes by 1 um (run 200.088 um), 31 OBS rectangles

Only the OBS section of ``efov.lef`` changed (646 lines added, 693
removed). The three Liberty models came out byte for byte equal to the
committed ones. The LEF of views-3b is committed in ``views/`` (commit
b53d0b7). ``make views-check`` passed on views-3b (12,571 checks, 1,056
port arcs within 3 ps / 5 ps, 35 s), and ``make views-selftest`` refused
every bad input in 141 s, among them the release 1.1 LEF
(``tests/cases/views_lef_minimum_cut.lef``), on which the check reports
OBS closer than 0.072 um to all 589 signal pins and closer than 1 um to
both supply pins.

2. Router trial of the abstract
===============================

``make abstract-route`` builds a test top in the router
(``flow/abstract_top/abstract_top.tcl``): a die 40 um larger than the
block on every side, the block placed FIRM at (40, 40) from the LEF, the
platform's tracks moved with the block's origin, one top pin on M4 or M5
at the die edge for each of the 589 signal pins, and a net joining each
pair. The top is routed with ``global_route`` and ``detailed_route`` on M2
to M7 at the platform's 0.25 layer adjustment, and checked again with
``drt::check_drc``. ``scripts/check_abstract_route.py`` fails unless the
last iteration in the router's log reports 0 violations, the router's
report and the second check list none, and every net has wiring. A line
of either report that it does not understand also fails it.

The following table gives the two trials.

==================  ====================  ==========  ======  =======  ========
Run                 LEF                   Violations  Nets    Routed   Route
                                                              nets     time
==================  ====================  ==========  ======  =======  ========
abstract-route-1    views-3a (M4, M5 at   1,586       589     589      8.1 s
                    0.024 um)
abstract-route-2    views-3b              0           589     589      0.8 s
==================  ====================  ==========  ======  =======  ========

In abstract-route-1, 1,178 of the violations were metal spacing between
the top's wires on the M4 and M5 pins and the block's OBS (1,022 on M5,
156 on M4), and the others were shorts and spacing faults in the crowd of
wires that the router could not untangle at the block's edge. The router's
last count was::

   [INFO DRT-0199]   Number of violations = 1586.

In abstract-route-2 the router went from 17 violations in its first
iteration to 0 in its sixth. The whole target took 2.9 s, global route 0.70 s and detailed
route 0.78 s. ``make abstract-route-selftest`` (16 s) routes the release
1.1 LEF, whose M4 and M5 cut-outs equal those of views-3a, and fails on
its 1,586 violations, and it fails on a router report with a line that
cannot be read, a log without iteration counts and a summary without the
marker count. ``abstract-route`` is one of the own checks of ``make
signoff`` from commit ad56fe9.

The trial routes signals on M2 to M7 and joins no supply, so the 1.0 um
cut-outs beside the M8 and M9 straps were not tried by a router. They
rest on the spacing table alone.

3. Clock tree arcs
==================

``make views-clock-arcs`` times the routed database with its SPEF under
the models' constraints (``efov_views.sdc``, no port driver), one corner a
session, at port transitions of 0, 30 and 80 ps. For each clock it takes
the earliest early arrival and the latest late arrival at every register
and macro clock pin, for both edges, and ``scripts/check_clock_arcs.py``
compares them with the ``min_clock_tree_path`` and ``max_clock_tree_path``
tables. A max arc earlier than the latest arrival, or a min arc later than
the earliest, is optimistic, and the limits are those of the port arcs
(3 ps optimistic, 5 ps pessimistic).

Run clock-arcs-1 (commit 85b4336, 34 s) failed, with 54 of 72 points
outside the limits. The following table gives the rising edge at a 0 ps
port transition, and the largest difference over all points.

======  ========  =====  ==========  ===========  ==========  ===========
Corner  Clock     Arc    Model (ps)  Routed (ps)  Difference  Largest
                                                  (ps)        (ps)
======  ========  =====  ==========  ===========  ==========  ===========
SS      ``clk``   min    157.38      149.51       +7.87       +8.69
SS      ``clk``   max    232.84      244.48       -11.64      -12.69
SS      ``rclk``  min    61.47       58.40        +3.07       +4.27
SS      ``rclk``  max    68.60       72.03        -3.43       -4.81
TT      ``clk``   min    121.82      115.73       +6.09       +6.87
TT      ``clk``   max    179.02      187.97       -8.95       -9.84
TT      ``rclk``  min    46.12       43.81        +2.31       +3.26
TT      ``rclk``  max    52.98       55.63        -2.65       -3.65
FF      ``clk``   min    103.04      97.89        +5.15       +5.87
FF      ``clk``   max    149.42      156.89       -7.47       -8.28
FF      ``rclk``  min    37.69       35.80        +1.89       +2.59
FF      ``rclk``  max    44.26       46.47        -2.21       -2.99
======  ========  =====  ==========  ===========  ==========  ===========

Every difference is optimistic. The earliest ``clk`` pin is the clock pin
of frame bank 3 and the latest that of frame bank 0, so the ``clk`` arcs
span the SRAM clock pins, not the registers alone.

The cause is the derates. The same sessions without the constraints'
derates (``unset_timing_derate``) match every table within 0.17 ps at
every corner, clock, edge and transition, so the model writer leaves the
derates out of the clock tree arcs as it did out of the clock-to-output
arcs (Views 2, section 3). The routed figures above carry the 0.95 early
and 1.05 late cell and net derates, and 149.51 ps is 157.38 ps times 0.95.

The models were not changed. Whether the arcs should carry the derates
depends on whether the chip's timer derates the model's arcs again, which
the integration notes do not yet say, and the clock-to-output arcs, which
do carry them, must then follow the same rule. ``views-clock-arcs`` is
therefore not among the own checks, and it fails on the views of this
record. ``make views-clock-arcs-selftest`` (30 s) passes the models
against the timing without derates and refuses that timing made 4 ps
later on the max arcs, a file without the ``rclk`` min fall arc and a
line that cannot be read.

4. Not done
===========

- The clock tree arcs stay optimistic by up to 12.69 ps against the
  derated routed timing (section 3). No fix was tried.
- No router placed a supply connection on the M8 and M9 straps, so their
  1.0 um cut-outs are untried (section 2).
- The trial top has the block alone, with no other macro or cell around
  it and no routing over it, and its pins were placed by the router's pin
  placer, not by a chip floorplan.
- Only the LEF of ``views/`` changed in this record. The views of the
  release 1.2 layout, and ``views-check`` and ``abstract-route`` on them,
  were not run here.
