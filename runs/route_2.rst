=====================================================
route-2: outline, supply grid and global route, again
=====================================================

1. Runs
=======

route-2 is ``make finish`` from synthesis to the GDS with the flow of commit
cd75637, on eight threads, in 4 minutes. Three trial runs of the same stages
on copies of the build folder came before it (fp-1 to fp-3 below, with four
and six threads), and one run of the global route stage alone checked that
the overflow check still stops the flow.

Three findings made the new run necessary:

- The utilization check (``make utilization``) failed on the route-1
  floorplan at 65.82% against 63% within 0.5 points. The outline hook had
  sized the core from the synthesized cells, before the scan swap enlarges
  every flop.
- The sign-off IR check, fed from supply bumps in place of the whole M9 pins
  (run ir-1 on the route-1 layout), read 4.13% on VDD and 4.61% on VSS
  against 3%, with the worst drops at the east frame banks and at the south
  edge, farthest from the bumps.
- route-1 went to detailed routing with 3 gcell edges over capacity under a
  waiver.

2. Causes and fixes
===================

The outline now counts every flop at the size of its scan twin
(``flow/floorplan.tcl``). The floorplan holds 17,173.1 um^2 of cells and
23,748.5 um^2 of macros, and the core grows from 305.37 x 203.58 um to
312.28 x 208.17 um. The check then reads 62.95%.

The M8 and M9 straps carry no signals, so they became 1.6 um wide at a
pitch of 10.8 um for each net, from 0.8 um at 21.6 um. The first trial broke
the wide-metal spacing rule on M8 with 48 markers of the router's checker,
one for each strap pair::

   violation type: Metal Spacing
           srcs: net:VDD net:VSS
           bbox = (2.1600, 5.9600) - (314.4420, 6.4600) on Layer M8

The technology LEF asks for 1.0 um beside wires wider than 1.0 um over a
run of 1.8 um, so the spacing went from 0.5 to 1.0 um.

The overflow had two causes. The M6 power straps took two tracks of every
5.4 um over the banks, where M6 is the only horizontal layer, and the
router's congestion report file kept the markers of an earlier route after
a route with none, so the flow counted edges that did not exist. M6 straps
now stand at 10.8 um and M6 keeps no reserve, and ``flow/post_grt.tcl``
clears the route's markers before each seed and counts them after it. The
waiver is gone. The messages are quoted in ``tools/logs/route_2_overflow.txt``.

The following table compares the runs. Slack is from the final report with
extracted parasitics, setup at the slow corner and hold at the fast one.

=======  ===============  =============  ========  ==================  ========  =========  ==========
Run      Core (um)        M6 / M8-M9     M6        Edges over by seed  WNS (ps)  Hold (ps)  Router DRC
                          pitch (um)     reserve
=======  ===============  =============  ========  ==================  ========  =========  ==========
route-1  305.37 x 203.58  5.4 / 21.6     5%        2 to 4 (waived)     +12.24    +9.04      0
fp-1     312.28 x 208.17  5.4 / 21.6     5%        1 to 6, old count   +7.89     -1.37      0
fp-2     312.28 x 208.17  10.8 / 10.8    5%        1 to 3 (waived)     +8.88     +9.34      48
fp-3     312.28 x 208.17  10.8 / 10.8    0         0 in 3 of 6 seeds   +9.70     +9.55      48
route-2  312.28 x 208.17  10.8 / 10.8    0         0 at seed 3         +16.78    +9.85      0
=======  ===============  =============  ========  ==================  ========  =========  ==========

fp-1 counted edges from the report file, so its figures may include
markers of earlier routes, and its hold miss was not analysed, because the
run was superseded. fp-2 and fp-3 had the spacing of 0.5 um on M8 and M9.
fp-3 read 1 or 2 edges from the report file for seeds 2, 3 and 6, whose
routes had none.

With ``EFOV_GRT_SEEDS="1 2"``, whose routes both leave one edge over, the
global route stage of route-2 stopped with FLW-0950 as it should.

3. Results
==========

The own checks on route-2 gave the figures in the following table.

=============================  ==========================================  =======
Check                          Figure                                      Verdict
=============================  ==========================================  =======
``make flow-checks``           no placement fault, macros fixed, VDD and   pass
                               VSS connected, no unrouted net, 0 router
                               violations, setup +16.78 ps, hold +9.85 ps
``make utilization``           62.95% starting, aspect 1.5001, 65.66%      pass
                               final (no limit)
``make vt-share``              13,055 of 114,443 cells SLVT (11.41%)       pass
``make clock-tree``            26.2 ps arrival spread, 301.1 ps insertion  fail
                               delay at SS
``make stage-slack``           worst 17.8 ps setup (``mul_stage1``) and    pass
                               36.7 ps hold (``sqrt_stage14``)
``make scan-flush``            24 chains, 24,257 registers                 pass
``make reset-four-state``      80 runs                                     pass
=============================  ==========================================  =======

The larger core made the tree 7 ps longer, and its latest register pin
(``u_search_engine.u_lanes.g_lane[29].u_lane.diff_folded[65]``) is reached
1.1 ps after the 300 ps limit of the specification, section 13. This miss
stands in ``signoff/pending``. Clock pin slew at TT is 49.7 ps at most,
against 60 ps.

The congestion map of the last global route (``doc/images/efov_congestion.png``)
still shows the M6 bands over both inner bank columns, at y = 100 to 140 um
and 30 to 60 um, now within the tracks, and the busiest gcells at the east
hub's column (x = 268 to 271 um).
