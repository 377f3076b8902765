===========
Release 1.1
===========

Release 1.1 is commit 77863d5: the RTL of the fifth freeze, with a clock
gate for each frame bank and each data entry of the ``dsc_``, ``tli_`` and
``tlo_`` skid buffers (``runs/rtl_freeze.rst``), the unit checks of the
gated units with their new cases (set swaps after a read, bank
collisions, scan shift through the skid buffers, and the frame store's
access rules in every testbench run), scan chains reordered by clock leaf
net after the tree (``runs/hold_2.rst``, run hold-3), and timing models
whose outputs are timed at their own tables' clock transitions. It meets
every target of release 1.1.

1. Runs
=======

Run release-11c was made from a clean clone of commit 77863d5 with
``build/`` linked to a new, empty folder, by ``make signoff`` at the
Makefile's thread counts, with no other run of the project on the machine
(15 cores, 47 GB). ``make -j 2 power-windows`` was started in the same
clone once the final netlist stood, so that the own check found both
power windows built by the same rules, as in run release-11b. Run
release-11r is the release run of the sign-off command on the build of
release-11c, and run release-11v is ``make views-read`` on its views.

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

=============  ===================================  ==================================  =================
Run            Command                              Verdict                             Duration
=============  ===================================  ==================================  =================
release-11c    ``make signoff``, clean clone,       SIGNOFF PASS, 31 passed; 13 of 13   85 min in all,
               empty build                          own checks pass                     sign-off command
                                                                                        4,339 s
release-11r    ``signoff run signoff/efov.toml      SIGNOFF PASS, 31 passed, release    74 min
               --release -j 8``                     bars, nothing open
release-11v    ``make views-read``                  every corner and mode read, no      38 s
                                                    negative slack
=============  ===================================  ==================================  =================

The final DEF of release-11c is byte-identical to that of run hold-3, from
which the committed views, the per-stage slack table and the picture were
written, and ``make views`` in release-11c wrote the same LEF, Liberty
models and slack table (check ``rebuilt``).

Run release-11b, ``make signoff`` of the earlier candidate (commit
79badbd, 4,609 hold buffers), ended with SIGNOFF FAIL on ``record``
(power over the workload 65.8 mW against the recorded 89.7 mW of release
1.0) and own check ``views-check`` FAIL (``reg_ack`` and
``irq_frame_done`` clock-to-output arcs 3.65 ps optimistic at SS). Both
were mended before release-11c: the record took the new power, and the
models' outputs are timed at each port's own clock transitions.

2. Verdicts
===========

``make signoff`` of release-11c gave the following lines from the
sign-off command (excerpts) and from the own checks::

   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  lock         3 of 3 items passed, 5 s
   PASS  bench        16 of 16 items passed, 465 s
   PASS  coverage     3 of 3 items passed, 683 s
   PASS  equiv        6 of 6 items passed, 699 s
   PASS  frozen       14 of 14 items passed, 807 s
   PASS  slack        36 of 36 items passed, 965 s
   PASS  lvs          7 of 7 items passed, 1148 s
   PASS  rtl          7 of 7 items passed, 3082 s
   PASS  power        4 of 4 items passed, 3203 s
   PASS  gatesim      24 of 24 items passed, 3771 s
   PASS  ir           2 of 2 items passed, 3809 s
   PASS  drc          3 of 3 items passed, 4278 s
   PASS  mutants      2 of 2 items passed, 4302 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS efov: 31 passed; not applicable: antenna, levels, faults
   sign-off-command         PASS   4339 s
   flow-checks              PASS     22 s
   vt-share                 PASS      2 s
   utilization              PASS      2 s
   clock-tree               PASS     36 s
   stage-slack              PASS      9 s
   views-check              PASS     34 s
   scan-flush               PASS      8 s
   reset-four-state         PASS     34 s
   power-windows            PASS     11 s
   warp-latency-final       PASS      1 s
   unit-skid                PASS      2 s
   unit-frame-store         PASS      3 s
   unit-store-rules         PASS     26 s

The duration of ``power-windows`` is that of the check alone, since its
two simulations had been built beforehand (33 min, see section 1).

The release run, release-11r, gave the following lines (excerpts)::

   PASS  coverage     3 of 3 items passed, 497 s
   PASS  rtl          7 of 7 items passed, 2478 s
   PASS  power        4 of 4 items passed, 3530 s
   PASS  ir           2 of 2 items passed, 4145 s
   PASS  gatesim      24 of 24 items passed, 4177 s
   PASS  mutants      2 of 2 items passed, 4295 s
     note: survivor 0 (all): rtl/efov_frame_store.sv:49: '|search_prev_re' stuck at 0, in the logic of u_frame_store.any_read
     note: survivor 106 (control): rtl/efov_tile_port.sv:75: u_mosaic.u_port.drain_buffer stuck at 0 in 'drain_buffer == fill_buffer', in the logic of u_mosaic.u_port.fill_blocked
   PASS  drc          3 of 3 items passed, 4383 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS efov: 31 passed; not applicable: antenna, levels, faults

At the release, where the design's own bench counts alone, the two
survivors of release 1.0.1 remain (96.7% of all mutants and 95.0% of the
control group caught). ``signoff/pending`` lists nothing, so nothing is
open.

3. Figures
==========

The figures of release 1.1 are given in the following table beside those
of release 1.0.1 (run release-101a, ``runs/release_1_0_1.rst``). Every
figure of release 1.1 comes from run release-11c unless the row names
another run.

==========================================  ======================  ==============================
Figure                                      release-101a (cd07fad)  release-11c (77863d5)
==========================================  ======================  ==============================
synthesized cells                           81,090                  80,802
placed standard cells                       95,752                  93,545
hold buffers                                5,186                   2,357
functional setup ECO                        5 swaps                 0 swaps
setup slack at SS, func                     +15.1 ps                +17.3 ps
hold slack at SS, TT and FF                 not listed, +13.1 (FF)  +24.8, +14.0, +7.8 ps
register clock arrival spread, SS           29.49 ps                30.65 ps
clock insertion delay, SS                   245.22 ps               246.47 ps
port skew at SS, clock pin slew at TT       17.3 and 31.3 ps        14.2 and 30.6 ps
macro clock pins at SS                      156.2 to 251.5 ps       189.9 to 255.0 ps
static IR drop, VDD and VSS                 1.92% and 2.80%         1.51% and 1.95%
power over the workload, TT                 89.8 mW                 65.9 mW
idle and full-load cell power, TT           2.80 and 20.78 mW       1.19 and 19.49 mW
idle / full-load cell power                 13.48%                  6.10%
macros in the idle window                   30.89 mW                1.29 mW (leakage)
macro clock pins toggling in idle           10 of 10                0 of 10
SLVT share of cells                         12.10%                  19.93%
mutants caught, all and control             96.7% and 95.0%         96.7% and 100%;
                                            (release)               96.7% and 95.0% (release-11r)
coverage, lines and branches                99.3% and 98.9%         99.33% and 98.91%
warp-blend latency, RTL and final netlist   17 and 17               17 and 17
search and longest pass, cycles             16,367 and 52,848       16,367 and 52,848
SS model minimum period of clk              716.8 ps                714.5 ps
model arcs against routed timing            2.57 better, 3.19 ps    2.67 better, none
                                            worse                   worse
views read back, SS func setup              +10.19 ps               +12.46 ps
views read back, worst hold (FF)            +10.30 ps               +8.10 ps
==========================================  ======================  ==============================

The hold buffers fell with the scan chains reordered by clock leaf net
(517 on shift paths, against 2,691 in release-11b). The SLVT share rose
because the tree stage's setup repair works harder after the reorder
(``runs/hold_2.rst``, section 5), and with it the leakage in the idle
window. The worst setup path at SS runs from the input ``frm_tuser`` to
``u_frame_writer.in_frame``, and the worst hold path at FF is a shift link
in the ``tlo_`` skid buffer.

4. Not met or not checked
=========================

- Four frame banks' clocks still arrive 60 to 80 ps after their aim, as
  in release-11b, and 810 hold buffers sit on macro inputs. The chains
  that reached the aim (run hold-2) put toggling buffers ahead of the
  bank gates and broke the idle power limit (``runs/hold_2.rst``).
- The ``rtl`` check rests 1,431 of 63,033 compare points of the mosaic
  scan's tile blocks on 20,000 random cycles rather than a proof.
- Shift through the skid buffers is checked on the RTL only, and the frame
  store with accesses while ``test_en`` is high is not checked.
- The global route needs its third seed to end free of overflow.
- CI ran on a clean clone of commit 77863d5 with an empty ``HOME`` and failed in
  the equivalence preparation of ``make ci``, which refused the region
  copy of the frame store's clock gate because the original gate's scan
  enable passes a hold delay cell (HB1xp67) that the preparation did not
  follow. Both gates take ``scan_en`` through an even number of
  inverters. The preparation now follows delay cells (commit 2a72b50,
  with a self-test case in 5e83e05), which changes no file that ``make
  signoff`` reads. CI on 5e83e05 then failed on the frame writer's copy,
  whose enable comes from a repair's clone of the enable OR gate with the
  same inputs on swapped pins. The preparation now takes clones of a
  symmetric gate on the same input nets as one net (commit dbad633, with
  self-test cases of a clone to merge and an AND of the same nets to
  refuse), and CI passed on commit 96dc55a in 2,085 s. A call of ``make
  equiv-final`` without ``EQUIV_FINAL_DEF`` had read the placed DEF, the
  target's default then, and so merged no copy. With the final DEF, now
  the default, it merges 6 copies on the build of release-11c and proves
  the final netlist equivalent to the RTL in 45 s. The release commit
  itself still fails CI, so release 1.1 is signed off without a passing
  CI of its own commit.
