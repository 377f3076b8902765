=============
Release 1.0.1
=============

Release 1.0.1 is the block at commit cd07fad. It is release 1.0 with the
macros' clock pins kept on their unit's own clock gate, never on a region
copy, the views and per-stage slack table rebuilt from that layout, and
``make signoff`` with a pinned thread count for every step
(``runs/repeat_1.rst``). The RTL is that of the fourth freeze, unchanged.
This record gives the runs that decided it.

1. Runs
=======

Runs release-101a and release-101b were each made from a separate clean
clone of commit cd07fad, with ``build/`` linked to a new, empty folder, by
``make signoff`` with the Makefile's defaults. Run release-101r is the
release run of the sign-off command on the build of release-101a. Every
run used the thread counts that ``make signoff`` lists in
``build/signoff/own/threads.txt``, given in the following table.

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

The following table lists the runs, with their durations. The runs shared
the machine (15 cores, 47 GB) with each other and with layout trials of
the next release, so their durations are longer than those of a run on
an idle machine.

==============  ===================================  ==================================  ===========================
Run             Command                              Verdict                             Duration
==============  ===================================  ==================================  ===========================
release-101a    ``make signoff``, clean clone,       SIGNOFF PASS, 31 passed; 10 of 10   157 min in all, sign-off
                empty build                          own checks pass                     command 5,535 s
release-101b    ``make signoff``, second clean       SIGNOFF PASS, 31 passed; 10 of 10   152 min in all, sign-off
                clone, empty build                   own checks pass                     command 4,529 s
release-101r    ``signoff run signoff/efov.toml      SIGNOFF PASS, 31 passed, release    75 min
                --release -j 8``                     bars, nothing open
==============  ===================================  ==================================  ===========================

2. Verdicts
===========

``make signoff`` of release-101a gave the following lines from the
sign-off command (excerpts) and from the own checks::

   PASS  lock         3 of 3 items passed, 5 s
   PASS  rebuilt      4 of 4 items passed, 5 s
   PASS  equiv        6 of 6 items passed, 640 s
   PASS  frozen       14 of 14 items passed, 909 s
   PASS  slack        36 of 36 items passed, 986 s
   PASS  lvs          7 of 7 items passed, 1336 s
   PASS  rtl          7 of 7 items passed, 3057 s
   PASS  clocks       16 of 16 items passed, 3262 s
   PASS  ir           2 of 2 items passed, 4457 s
   PASS  gatesim      24 of 24 items passed, 4934 s
   PASS  mutants      2 of 2 items passed, 5465 s
   PASS  drc          3 of 3 items passed, 5499 s
   SIGNOFF PASS efov: 31 passed; not applicable: antenna, levels, faults
   sign-off-command         PASS   5535 s
   flow-checks              PASS     21 s
   vt-share                 PASS      1 s
   utilization              PASS      2 s
   clock-tree               PASS     33 s
   stage-slack              PASS     10 s
   views-check              PASS     26 s
   scan-flush               PASS      9 s
   reset-four-state         PASS     33 s
   power-windows            PASS   3287 s
   warp-latency-final       PASS      0 s

Release-101b gave the same verdict, with every own check passing and the
same figures (its final DEF and its four views are byte-identical to
those of release-101a)::

   PASS  rtl          7 of 7 items passed, 2601 s
   SIGNOFF PASS efov: 31 passed; not applicable: antenna, levels, faults
   sign-off-command         PASS   4529 s
   power-windows            PASS   3620 s
   warp-latency-final       PASS      0 s

The release run, where the design's own bench counts alone for mutants
and coverage, gave the following lines (excerpts)::

   PASS  coverage     3 of 3 items passed, 608 s
   PASS  rtl          7 of 7 items passed, 3785 s
   PASS  mutants      2 of 2 items passed, 4436 s
     note: survivor 0 (all): rtl/efov_frame_store.sv:48: '|search_prev_re' stuck at 0, in the logic of u_frame_store.any_read
     note: survivor 106 (control): rtl/efov_tile_port.sv:75: u_mosaic.u_port.drain_buffer stuck at 0 in 'drain_buffer == fill_buffer', in the logic of u_mosaic.u_port.fill_blocked
   SIGNOFF PASS efov: 31 passed; not applicable: antenna, levels, faults

The two survivors are those of release 1.0, each listed in the README.

3. Figures
==========

The main figures of release-101a are given in the following table beside
those of release 1.0 (run release-1). Release-101b wrote the same views
as release-101a (check ``rebuilt`` in both), so its layout is the same.

==========================================  ======================  ======================
Figure                                      release-1 (169de7c)     release-101a (cd07fad)
==========================================  ======================  ======================
synthesized cells                           81,090                  81,090
placed standard cells                       95,760                  95,752
hold buffers                                4,914                   5,186
functional ECO, before and after (ps)       +4.23 and +10.34,       +0.74 and +10.19,
                                            9 swaps                 5 swaps
setup slack at SS, func                     +14.5 ps                +15.1 ps
hold slack, worst corner (FF)               +13.0 ps                +13.1 ps
clock insertion delay and spread, SS        245.94 and 30.44 ps     245.22 and 29.49 ps
clock skew, port skew, pin slew             26.7, 17.4, 31.3 ps     25.9, 17.3, 31.3 ps
macro clock pins at SS                      155.9 to 247.6 ps       156.2 to 251.5 ps
static IR drop, VDD and VSS                 1.92% and 2.79%         1.92% and 2.80%
power over the workload, macros             89.7 and 71.3 mW        89.8 and 71.3 mW
idle and full-load cell power, TT          2.79 and 20.74 mW       2.80 and 20.78 mW
idle / full-load cell power                 13.47%                  13.48%
SLVT share of cells                         11.14%                  12.10%
mutants caught, all and control             96.7% and 95.0%         96.7% and 95.0% (release)
coverage, lines and branches                99.3% and 98.9%         99.3% and 98.9%
warp-blend latency, RTL and final netlist   17 and 17               17 and 17
SS model minimum period of clk              716.7 ps                716.8 ps
model arcs, most optimistic and pessimistic 2.72 and 3.19 ps        2.57 and 3.19 ps
views read back, SS func setup              +10.34 ps               +10.19 ps
views read back, worst hold (FF)            +7.91 ps                +10.30 ps
==========================================  ======================  ======================

The SLVT share rose by 0.96 points in the repairs of the changed layout,
which was not traced further. The hold buffers rose because tile buffer 0's
clock now comes from the mosaic's gate itself, 80 ps after its aim
(``runs/repeat_1.rst``, section 3).

The project's own equivalence flow, run on the routed netlist of
release-101a after the sign-off (``make equiv-final
EQUIV_FINAL_DEF=build/flow/final/efov.def``), merged the five clock gate
copies into their gates with their clock, enable and test enable traced
to the gate's nets, and proved the netlist equal to the RTL:
::

   prepare_netlist: \u_mosaic.u_clock_gate.u_icg_region1 merged into \u_mosaic.u_clock_gate.u_icg: CLK from clk, ENA from _065110_ inverted, SE from scan_en
   prepare_netlist: 1 ports removed, 138629 layout cells dropped, 5 clock gate copies merged
   equiv-final: PASS (exit 0, EQUIVALENT) in 45 s

The other four copies (frame store, normalizer, best match, search
transfer) were merged the same way, each with its clock traced to
``clk``.

4. Corrections to release 1.0's record
=======================================

Run release-1 was made as ``make signoff SIGNOFF_THREADS=8 THREADS=8``,
while the Makefile then defaulted to 4 threads for the sign-off command,
and its record gave no thread count. A run with the defaults of that
commit on another machine failed the ``rtl`` check (``runs/repeat_1.rst``),
so release 1.0's sign-off did not repeat from every clean checkout.
``runs/release_1_0.rst`` now says both.

5. Not checked
==============

- ``make views-read`` is not part of ``make signoff``. It was run in the
  clone of release-101a after the sign-off run (every corner and mode, no
  negative slack, figures above).
- The failing ``rtl`` run of release 1.0 was made on another machine and
  was not reproduced here, so this release shows that the fixed layout
  passes, not that the command's pairing never varies.
- The LEF was not read by a chip-level router.
