===================================
signoff-2: the first whole sign-off
===================================

1. Run
======

signoff-2 ran every check of the sign-off command on the route-2 layout
(commit 517fafb for the flow, RTL and configuration), in both modes, at four
threads, in 72 minutes::

   signoff run signoff/efov.toml -j 4 --record

It wrote the main figures to ``runs/signoff.csv``. The project's own checks
ran on the same layout (``runs/route_2.rst`` and below).

2. Verdict
==========

Every check passed except the record, whose only item failed on a row left
in ``signoff/pending`` from before any whole run::

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row efov:record: remove the row
           note: 21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL efov (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The row was removed. frozen, levels and faults do not apply to a block
without an ECO, hardened macros or listed faults, and ASAP7 has no antenna
rules. The following lines are excerpts of the checks that decided
something.

::

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  lvs          7 of 7 items passed, 438 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  coverage     3 of 3 items passed, 964 s
   PASS  power        4 of 4 items passed, 1299 s
   PASS  ir           2 of 2 items passed, 2436 s
           note: static, with ideal supplies: VDD at the 75 points of power.sources; VSS at the 75 points of power.sources
   PASS  rtl          7 of 7 items passed, 2547 s
           note: not a full proof: 2069 of 75289 compare points rest on 20000 random cycles
   PASS  routing      6 of 6 items passed, 2638 s
   PASS  gatesim      24 of 24 items passed, 3108 s
   PASS  goals        6 of 6 items passed, 0 s

3. Figures
==========

The main figures of the run are given in the following table.

=================================  ===============================  ==========================
Figure                             Value                            Limit
=================================  ===============================  ==========================
setup slack, func, SS              +21.5 ps (shift: +5,477 ps)      >= 0
hold slack, FF, both modes         +9.6 ps                          >= 0
clock latency, skew, port skew     285 ps, 23 ps, 10.5 ps           ASAP7 limits
clock pin slew                     27.3 ps                          ASAP7 limits
static IR drop, VDD / VSS          2.15% / 2.25% (15.7 mV)          3%
power, whole workload              90.0 mW (71.5 mW macros)         none
placed cells, synthesized cells    114,443 and 97,343               170,000
die area                           67,274.8 um^2                    67,274 to 67,275 (goal)
router violations, DRC markers     0 and 0 beyond the stock rules   0
line and branch coverage           99.3% and 98.9%                  90%
mutants caught, all and control    29 of 30, 19 of 20               85% and 70%
=================================  ===============================  ==========================

The IR drop is fed from the supply bumps of the integration notes, not from
the whole M9 pins as in signoff-1, and the worst drops lie at the south edge
and at the east bank column. The DRC ran on 141 of the die's 704 windows,
as the command chooses them, and 62,482 markers in 13 rules that stock
blocks break too were not judged. Paths through the SRAMs, their power and
the IR drop rest on the macros' typical-only views and are estimates.

4. Not covered by this run
==========================

The sign-off command judges neither the scan chains nor the targets of the
specification that the project's own checks measure. Those checks gave the
results in the following table on the same layout.

==============================  =============================================  =======
Check                           Figure                                         Verdict
==============================  =============================================  =======
``make power-windows``          20.90 mW full load, 3.03 mW idle (14.49%)      pass
``make warp-latency-final``     17 cycles on the final netlist                 pass
``make clock-tree``             301.1 ps insertion delay at SS, limit 300 ps   fail
==============================  =============================================  =======

The clock insertion miss stands in ``signoff/pending``. Three trial trees
on copies of the route-2 build, one with a BUFx24 root, one with 40 ps of
skew allowed and one with sink clusters of up to 40 registers, estimated
306.8, 308.3 and 318.3 ps of latest arrival at the tree step against 302.2
ps for route-2, so none was taken further. route-2 remains the best
figure. The idle power ratio leaves 0.5 points of
margin, and about a fifth of the full-load window's time is unknown in the
simulation (mostly the SRAM models' read data in cycles without a read), so
the full-load figure is probably low and the ratio pessimistic. That is
reasoning, not a measurement.

5. signoff-3
============

signoff-3 ran the whole sign-off again on the same layout and configuration,
with the stale row removed from ``signoff/pending`` and without
``--record``, so the record check compared its figures with those of
signoff-2. It took 73 minutes at four threads::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS efov: 30 passed; not applicable: frozen, antenna, levels, faults

The figures equal those of signoff-2. The block is still not signed off,
because the own clock-tree check misses its insertion delay limit.
