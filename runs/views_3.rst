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

The models were not changed in this run. Whether the arcs should carry
the derates depends on whether the chip's timer derates the model's arcs
again, and the clock-to-output arcs, which do carry them, must then follow
the same rule. ``views-clock-arcs`` was therefore not made an own check at
clock-arcs-1. ``make views-clock-arcs-selftest`` (30 s) then passed the
models against the timing without derates and refused that timing made
4 ps later on the max arcs, a file without the ``rclk`` min fall arc and
a line that cannot be read. Section 4 gives the fix.

4. Derated clock tree arcs
==========================

The clock tree arcs now follow the clock-to-output arcs, so that the
models carry the constraints' derates throughout and a chip-level timer
applies none of the block's own. The session that times the outputs
(``flow/views_outputs.tcl``) records every ``set_timing_derate`` of the
model's constraints as the timer takes it, and writes the early and late
factor of clock paths. ``flow/views_liberty.py`` scales each
``min_clock_tree_path`` table by the early factor and each
``max_clock_tree_path`` table by the late one. The constraints give
0.95 and 1.05 for cells and nets alike. The SRAM derates of 0.90 and 1.10
name the macros, whose clock pins end the tree, so they do not enter an
arc. The model is refused where cell and net factors differ, or where a
derate names a cell type, instance or net on the clock tree (794 cells
drive a clock net), because a single factor would then misstate the arc.

``make views THREADS=4`` rebuilt every view in 2 min 44 s (run views-3c,
commit ea95c43). The patch step printed::

   views_liberty: 255 outputs and 4 clock tree arcs, 1028 tables derated

In each model only the eight clock tree tables changed. The
clock-to-output tables and the LEF came out equal to the committed ones
of views-3b. The models of views-3c are committed in ``views/``
(commit 90d99b0).

Run clock-arcs-2 (``make views-clock-arcs``, 42 s) passed, with 72 of 72
points within the limits. The following table gives the rising edge at a
0 ps port transition, before (clock-arcs-1) and after, with the largest
difference over all points. A positive difference is a model later than
the routed tree.

======  ========  =====  =========  =========  ========  ========  ========
Corner  Clock     Arc    Model      Model      Routed    Largest   Largest
                         before     after      (ps)      before    after
                         (ps)       (ps)                 (ps)      (ps)
======  ========  =====  =========  =========  ========  ========  ========
SS      ``clk``   min    157.38     149.51     149.51    +8.69     -0.11
SS      ``clk``   max    232.84     244.48     244.48    -12.69    -0.07
SS      ``rclk``  min    61.47      58.40      58.40     +4.27     -0.15
SS      ``rclk``  max    68.60      72.03      72.03     -4.81     -0.18
TT      ``clk``   min    121.82     115.73     115.73    +6.87     -0.06
TT      ``clk``   max    179.02     187.97     187.97    -9.84     -0.04
TT      ``rclk``  min    46.12      43.81      43.81     +3.26     -0.13
TT      ``rclk``  max    52.98      55.63      55.63     -3.65     -0.14
FF      ``clk``   min    103.04     97.89      97.89     +5.87     -0.04
FF      ``clk``   max    149.42     156.89     156.89    -8.28     -0.02
FF      ``rclk``  min    37.69      35.81      35.80     +2.59     -0.09
FF      ``rclk``  max    44.26      46.47      46.47     -2.99     -0.11
======  ========  =====  =========  =========  ========  ========  ========

The largest differences lie between the tables' index points, where the
table is interpolated. The worst point was optimistic by 0.18 ps (``rclk``
max at SS). ``views-clock-arcs`` is one of the own checks of ``make
signoff`` from this record on.

``make views-clock-arcs-selftest`` (59 s) now passes the models against
the derated timing and refuses the timing without derates (36 of 72 points
outside the limits, ``clk`` max at SS pessimistic by 11.64 ps), that
timing made 4 ps later on the max arcs, cut short or garbled, the model's
constraints with a late derate of 1.08 on every buffer
(``tests/cases/views_derate_on_tree.sdc``, refused at
``BUFx12f_ASAP7_75t_L``) and a derate file without the late factor.

On the views of views-3c, ``make views-check`` passed (12,571 checks,
1,056 port arcs within 3 ps / 5 ps, largest difference -2.67 ps for setup
at FF, 32 s), and ``make views-read`` (48 s) showed no negative slack. Its
worst setup slack was +12.46 ps (SS, ``func``) and its worst hold slack
+8.10 ps (FF). ``views-read`` times the hand-off netlist and SPEF with the
cell libraries, so it does not read the models' clock tree arcs. ``make
views-selftest`` refused every bad input in 98 s.

5. Not done
===========

- The arcs are scaled, not timed again, so a constraint that derates a
  clock tree cell or net on its own stops the model rather than giving a
  correct arc. No such constraint exists now.
- No router placed a supply connection on the M8 and M9 straps, so their
  1.0 um cut-outs are untried (section 2).
- The trial top has the block alone, with no other macro or cell around
  it and no routing over it, and its pins were placed by the router's pin
  placer, not by a chip floorplan.
- Only the LEF and the three Liberty models of ``views/`` changed in this
  record, all from the release 1.1 database. The views of the release 1.2
  layout, and ``views-check``, ``views-clock-arcs`` and ``abstract-route``
  on them, were not run here. ``make signoff`` and CI were not run.
