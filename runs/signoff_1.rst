=====================================================
function-3 and signoff-1: first sign-off of the block
=====================================================

1. Runs
=======

Both runs used the RTL and flow of the routed layout route-1. function-3
ran the function group on the sources::

   signoff run signoff/efov.toml --only lock,design,bench,coverage,mutants -j 8

signoff-1 ran the logic, timing and layout groups on the routed DEF, GDS
and synthesized netlist of route-1::

   signoff run signoff/efov.toml --only logic,timing,layout -j 4

Neither run included the decks (DRC and LVS) or the gate-level
simulations, so neither is a whole sign-off, and ``runs/signoff.csv`` was
not written.

2. Results
==========

The following lines are excerpts of the two reports.

::

   PASS  bench        16 of 16 items passed, 38 s
   PASS  coverage     3 of 3 items passed, 42 s
   PASS  mutants      2 of 2 items passed, 353 s
           note: survivor 1 (all): rtl/efov_frame_store.sv:48: '|search_prev_re' stuck at 0
           note: survivor 106 (control): rtl/efov_tile_port.sv:75: drain_buffer stuck at 0
   figures: bench_ingest_cycles=2048 bench_search_cycles=8179 bench_mosaic_cycles=52848
            bench_warp_latency_cycles=17

   PASS  equiv        6 of 6 items passed, 512 s
   PASS  electrical   13 of 13 items passed, 635 s
   PASS  slack        36 of 36 items passed, 644 s
           note: paths that touch fakeram7_256x256, fakeram_256x64 are estimates
   PASS  power        4 of 4 items passed, 1090 s
   PASS  routing      6 of 6 items passed, 1102 s
   PASS  rtl          7 of 7 items passed, 1207 s
           note: not a full proof: 2050 of 75289 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 1255 s
           note: static, with ideal supplies: VDD over its 14 pin shapes on M9
   PASS  clocks       16 of 16 items passed, 1592 s
   PASS  sdc          21 of 21 items passed, 1593 s
   FAIL  structure    5 of 6 items passed
           fail unread_input: tli_tlast
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 79 crossings with no [[crossing]] entry

The main figures of signoff-1 are given in the following table.

=========================  ==============  ===========================
Figure                     Value           Note
=========================  ==============  ===========================
Setup slack, func, SS      +18.98 ps       shift mode: +5,413 ps
Hold slack, FF             +8.95 ps        same in both modes
Clock latency, skew        270 ps, 32 ps   SS corner
Clock pin slew, TT         29.8 ps         limit 60 ps
Port skew                  11.7 ps
Power, whole workload      89.7 mW         71.4 mW of it in the macros
Leakage                    1.47 mW         TT
IR drop                    1.26%           8.8 mV, fed at the M9 pins
Placed cells               113,841         synthesized 97,343
Utilization                68.6%           core 305.37 x 203.58 um
Signal wire                1.03 m          M2 to M7
=========================  ==============  ===========================

3. Fixes that followed
======================

The structure check found that ``tli_tlast`` is read by nothing. A tile
is always 128 beats, counted by the block, so the input is listed under
``[[allow]]`` with that reason, and the testbench asserts the flag. The
crossings check found the two resets, the request, acknowledge and
interrupt synchronizers, and the held address, data and read data of the
register bridge unlisted. Each now has a ``[[crossing]]`` entry, and
run sc-2 (``--only structure,crossings``) then passed both checks,
7 of 7 items each.

The IR figure comes from supplies fed over the block's own M9 pin
shapes, not from the package's bump pattern, so it is optimistic until
the integration gives the bump positions.

4. decks-1
==========

The decks and the gate-level simulations ran afterwards on the same
layout::

   signoff run signoff/efov.toml --only drc,lvs,gatesim,goals -j 4

LVS passed (7 of 7 items), and the gate-level simulations passed every
run of the bench on the synthesized and the final netlist from three
random starts and from all ones (24 of 24 items). The workload on the
final netlist measured a warp-blend latency of 17 cycles. DRC passed with
no marker outside the 14 rules that stock blocks break (56,233 markers
there), on 131 of the die's 651 windows. The goals check was asked for
without the bench, so it found no bench figures and stopped with an
error; the goals are judged in runs that include the bench.

::

   PASS  lvs          7 of 7 items passed, 271 s
   PASS  gatesim      24 of 24 items passed, 1705 s
   PASS  drc          3 of 3 items passed, 2508 s
           note: the deck ran on 131 of the die's 651 windows; --seed draws others
           note: 56233 markers lie in 14 rules that stock blocks break too, and are not judged
