===========
Release 1.2
===========

Release 1.2 is commit 4cd4402. It adds the read-only ``ID`` register with
a revision field that metal alone can change (sixth RTL freeze), 1,136
spare cells in 71 clusters, revision tie cells at known sites, the
metal-only ECO stage with its base-layer compare, an abstract whose
obstructions are cut by the wide-metal spacing and tried by the router,
clock tree arcs with the derates in the timing models, port nets held
from placement on, and a slew swap in the routed ECO stage. It meets every
target of release 1.1, and the bank clock aim of section 4 stays open.

1. Runs
=======

Run release-12c was made from a clean clone of commit 4cd4402 with
``build/`` linked to a new, empty folder, by ``make signoff`` at the
Makefile's thread counts, with no other run of the project on the machine
(15 cores, 47 GB). ``make -j 2 power-windows`` was started in the same
clone once the views stood, so that the own check found both power
windows built by the same rules, as at release 1.1. Run release-12r is
the release run of the sign-off command on the build of release-12c,
with its own output folder, and run release-12v is ``make views-read``
on its views. Run ci-23 is ``.ci/run`` on another clean clone of
4cd4402 with an empty ``HOME``, started beside release-12r.

============================  =======
Step                          Threads
============================  =======
layout steps (``THREADS``)    8
synthesis                     8
views                         3
sign-off command              8
testbench                     3
own checks                    3
power windows                 2 and 2, two runs at once
equivalence                   4
============================  =======

The following table lists the runs.

=============  ====================================  ==================================  =================
Run            Command                               Verdict                             Duration
=============  ====================================  ==================================  =================
release-12c    ``make signoff``, clean clone,        SIGNOFF PASS, 31 passed; 16 of 16   90 min in all,
               empty build                           own checks pass                     sign-off command
                                                                                         4,511 s
release-12r    ``signoff run signoff/efov.toml       SIGNOFF PASS, 31 passed, release    81 min
               --release -j 8 --out                  bars, nothing open
               build/signoff/release``
release-12v    ``make views-read``                   every corner and mode read, no      43 s
                                                     negative slack
ci-23          ``.ci/run``, clean clone, empty       passed (exit 0); the final netlist  3,247 s
               ``HOME``                              proved equivalent to the RTL
=============  ====================================  ==================================  =================

The final DEF of release-12c is byte-identical to that of run m23a
(``runs/integration_1.rst``), from which the committed views, the
per-stage slack table and the picture were written, and to that of a
clean build of commit 8e4186a. ``make views`` in release-12c wrote the
same LEF and Liberty models (check ``rebuilt``, 4 of 4 items).

2. Verdicts
===========

``make signoff`` of release-12c gave the following lines from the
sign-off command (excerpts) and from the own checks::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed, 3608 s
   PASS  gatesim      24 of 24 items passed, 4131 s
   PASS  drc          3 of 3 items passed, 4379 s
   PASS  mutants      2 of 2 items passed, 4472 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS efov: 31 passed; not applicable: antenna, levels, faults
   sign-off-command         PASS   4511 s
   flow-checks              PASS     23 s
   vt-share                 PASS      2 s
   utilization              PASS      2 s
   clock-tree               PASS     32 s
   stage-slack              PASS      9 s
   views-check              PASS     30 s
   views-clock-arcs         PASS     26 s
   abstract-route           PASS      3 s
   spares-final             PASS     12 s
   scan-flush               PASS      8 s
   reset-four-state         PASS     31 s
   power-windows            PASS      7 s
   warp-latency-final       PASS      1 s
   unit-skid                PASS      2 s
   unit-frame-store         PASS      4 s
   unit-store-rules         PASS     25 s

The durations of ``power-windows`` and ``abstract-route`` are those of
the checks alone. The two power simulations had been built beside the
sign-off command (started 20:03, 26 min), and the router trial of the
abstract ran within ``make views``.

The release run, release-12r, gave the following lines (excerpts)::

   PASS  coverage     3 of 3 items passed, 547 s
   PASS  rtl          7 of 7 items passed, 2907 s
   PASS  power        4 of 4 items passed, 2939 s
   PASS  ir           2 of 2 items passed, 3621 s
   PASS  gatesim      24 of 24 items passed, 4493 s
   PASS  drc          3 of 3 items passed, 4779 s
   PASS  mutants      2 of 2 items passed, 4848 s
     note: survivor 0 (all): rtl/efov_frame_store.sv:49: '|search_prev_re' stuck at 0, in the logic of u_frame_store.any_read
     note: survivor 106 (control): rtl/efov_tile_port.sv:75: u_mosaic.u_port.drain_buffer stuck at 0 in 'drain_buffer == fill_buffer', in the logic of u_mosaic.u_port.fill_blocked
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS efov: 31 passed; not applicable: antenna, levels, faults

At the release, where the design's own bench counts alone, the two
survivors of release 1.1 remain (96.7% of all mutants and 95.0% of the
control group caught). ``signoff/pending`` lists nothing, so nothing is
open.

CI (run ci-23) ran ``.ci/run`` on a clean clone of 4cd4402 with an
empty ``HOME`` and passed in 3,247 s. Its flow from synthesis proved the
final netlist equivalent to the RTL with 7 clock gate copies merged
(51 s), and its early constraint check passed on the placed design::

   equiv-final: PASS (exit 0, EQUIVALENT) in 51 s
   SIGNOFF PARTIAL efov (not signed off): 5 passed; not run: design, bench, coverage, mutants, gatesim, ...

3. Figures
==========

The figures of release 1.2 are given in the following table beside those
of release 1.1 (run release-11c, ``runs/release_1_1.rst``). Every figure
of release 1.2 comes from run release-12c unless the row names another
run. Hold buffers are counted in the final netlist by
``flow/hold_paths.py``.

==========================================  ==============================  ==============================
Figure                                      release-11c (77863d5)           release-12c (4cd4402)
==========================================  ==============================  ==============================
synthesized cells                           80,802                          80,698
functional placed standard cells            93,545                          92,934
spare cells, revision tie cells             none                            1,136 (1.21%), 16
hold buffers                                2,357                           1,770 (342 on macro inputs)
routed ECO stage                            0 swaps                         1 slew swap, 0 setup swaps
setup slack at SS, func                     +17.3 ps                        +15.5 ps
hold slack at SS, TT and FF                 +24.8, +14.0, +7.8 ps           +19.5, +10.9, +6.3 ps
worst slew at SS, func                      not listed                      0.287 ns (limit 0.32)
register clock arrival spread, SS           30.65 ps                        28.28 ps
clock insertion delay, SS                   246.47 ps                       238.46 ps
port skew at SS, clock pin slew at TT       14.2 and 30.6 ps                14.4 and 29.3 ps
macro clock pins at SS                      189.9 to 255.0 ps               179.7 to 246.3 ps
static IR drop, VDD and VSS                 1.51% and 1.95%                 1.48% and 2.06%
power over the workload, TT                 65.9 mW                         65.5 mW
idle and full-load cell power, TT           1.19 and 19.49 mW               0.87 and 19.02 mW
idle / full-load cell power                 6.10%                           4.57%
macros in the idle window                   1.29 mW (leakage)               1.29 mW (leakage)
macro clock pins toggling in idle           0 of 10                         0 of 10
SLVT share of cells                         19.93%                          10.28%
global route free of overflow               third seed                      first seed
mutants caught, all and control             96.7% and 100%;                 96.7% and 100%;
                                            96.7% and 95.0% (release-11r)   96.7% and 95.0% (release-12r)
coverage, lines and branches                99.33% and 98.91%               99.33% and 98.92%
warp-blend latency, RTL and final netlist   17 and 17                       17 and 17
search and longest pass, cycles             16,367 and 52,848               16,367 and 52,848
SS model minimum period of clk              714.5 ps                        713.9 ps
model arcs against routed timing            2.67 better, none worse         largest differences -2.98 ps
                                                                            (setup) and +0.31 ps (hold)
clock tree arcs against the routed tree     not compared                    72 arcs, 0.28 ps at most
abstract routed from a test die's edge      not tried                       589 of 589 nets, 0 violations
spare reach, worst kind                     none                            19.6 um (limit 25 um)
views read back, SS func setup              +12.46 ps                       +13.10 ps (release-12v)
views read back, worst hold (FF)            +8.10 ps                        +6.33 ps (release-12v)
CI of the release commit                    failed                          passed (ci-23, 3,247 s)
==========================================  ==============================  ==============================

The worst setup path at SS runs from the input ``frm_tlast`` to
``u_frame_writer.in_count[7]`` (from ``frm_tuser`` at release 1.1), and the
worst hold path at FF is a shift link in the ``tlo_`` skid buffer, as at
release 1.1. The SLVT share fell
with nothing in the flow changed for it (``runs/slvt_seeds_1.rst`` names
the setup repair after global route as its main source), and the idle
cell power fell with the leakage. The spare cells' inputs are tied, so
they add leakage only. The worst slew pin at SS is now a hold buffer's
output, since the routed ECO stage moved the scan enable inverter
``rebuffer7128`` to its SLVT twin (``runs/integration_1.rst``, section 4).

4. Not met or not checked
=========================

- The frame banks' clocks are not at their aim. The chains headed by each
  bank's gate, timed on global routes, came within 15.5 ps after routing
  against a 15 ps target, so the flow keeps the release 1.1 chains, which
  left four banks 60 to 80 ps after their aim at release 1.1
  (``runs/bank_clocks_2.rst``). The aims were not measured again on this
  layout, whose ten macro clock pins arrive at 179.7 to 246.3 ps at SS.
- The global route is free of overflow at its first seed, but the flow's
  count still marks one gcell edge on the lower edge of frame bank 4 at
  its adjusted capacity (13 of 13 tracks), where the router reports free
  tracks. A 5% slew and load margin in the repairs made that edge count
  as overflow on all six seeds (run m22c), so the congestion margin there
  is small and the spot is not mended.
- The ``rtl`` check rests 1,432 of 63,033 compare points on 20,000 random
  cycles rather than a proof.
- Shift through the skid buffers is checked on the RTL only, and the frame
  store with accesses while ``test_en`` is high is not checked.
- The revision drill of the metal-only ECO stage ran on the spares-1
  layout, not on the release layout: the edited netlist proved
  equivalent to the RTL at REVISION 8'h02 and not equivalent at 8'h01,
  with base layers identical and 0 router violations
  (``runs/eco_metal_2.rst``). Its proof at 8'h01 needs 239 to 270 s to
  find the difference. The drill layout of the record Metal ECO 1 had
  the two tie cells of a revision bit far apart, but release 1.2 places
  all 16 side by side in one row near the register file, at y = 26.46 um
  from x = 108.216 to 110.808 um (run spares-1).
- No sign-off run, KLayout DRC or LVS was made on a metal-edited layout.
