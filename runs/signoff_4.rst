=============================================
signoff-4 to signoff-6: sign-off at 16 lanes
=============================================

1. Runs
=======

Each run below is ``make signoff`` in a new clone of the named commit, with
``build/`` a link to a new, empty folder, at eight threads::

   make signoff SIGNOFF_THREADS=8 THREADS=8 SIGNOFF_ARGS=--record

It builds the block from the RTL to the GDS and the hand-off views, runs
``signoff run signoff/efov.toml`` over both modes and every group, and then
every check of the project's own. The following table gives the verdicts.

=========  =======  ==================================  ===============  ==================  ========
Run        Commit   Layout                              Sign-off         Own checks          Duration
=========  =======  ==================================  ===============  ==================  ========
signoff-4  f9a9ee2  cts-6 rebuilt (second RTL freeze)   SIGNOFF PASS     10 of 10 pass       48 min
signoff-5  5c0b908  after the reset handshake change    SIGNOFF PASS     9 of 10 pass        62 min
                    (third freeze), LVT clock tree                       (clock-tree fails)
signoff-6  9f75efe  the same RTL, SLVT clock tree       SIGNOFF PASS     10 of 10 pass       54 min
=========  =======  ==================================  ===============  ==================  ========

signoff-4 signed off the 16-lane layout as it stood before the review of
the 16-lane plan. That review (Koblenz-EFOV Design Review, row R16) then
showed a stream transfer that could complete in the first cycle of the
compute reset, and the RTL was changed (``runs/rtl_freeze.rst``). On the
new netlist the tree of ``clk`` came out one level deeper, and in
signoff-5 the own clock-tree check failed::

   FAIL insertion_delay/SS/clk: 302.82 ps, limit 300 ps (317.96 ps with the SDC's late derate, not judged)

The cause and the three attempts that followed are recorded in
``runs/cts_2.rst``, section 5. The third, a tree of SLVT buffers, is the
layout of signoff-6, the final one.

2. Verdict of signoff-6
=======================

The sign-off command gave the following verdict on the final layout. The
lines below are excerpts of the checks that decided something::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  lvs          7 of 7 items passed, 448 s
   PASS  slack        36 of 36 items passed, 477 s
   PASS  clocks       16 of 16 items passed, 1581 s
   PASS  ir           2 of 2 items passed, 1886 s
   PASS  drc          3 of 3 items passed, 2308 s
   PASS  mutants      2 of 2 items passed, 2350 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
     note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
     note: static, with ideal supplies: VDD at the 75 points of power.sources; VSS at the 60 points of power.sources
     note: 56804 markers lie in 14 rules that stock blocks break too, and are not judged
     note: survivor 0 (all): rtl/efov_frame_store.sv:48: '|search_prev_re' stuck at 0, in the logic of u_frame_store.any_read
   SIGNOFF PASS efov: 29 passed; not applicable: frozen, antenna, levels, faults, record

frozen, levels and faults do not apply to a block without an ECO,
hardened macros or listed faults, ASAP7 has no antenna rules, and the
record check only wrote the figures (``runs/signoff.csv``), as
``--record`` asks. The project's own checks gave the following verdicts
(``build/signoff/own/checks.txt``)::

   flow-checks              PASS
   vt-share                 PASS
   utilization              PASS
   clock-tree               PASS
   stage-slack              PASS
   views-check              PASS
   scan-flush               PASS
   reset-four-state         PASS
   power-windows            PASS
   warp-latency-final       PASS

3. Figures
==========

The main figures of the three runs are given in the following table.

===================================  =========================  ==============  ==============
Figure                               signoff-4                  signoff-5       signoff-6
===================================  =========================  ==============  ==============
setup slack, func, SS (ps)           +17.5                      +18.1           +16.8
hold slack, FF (ps)                  +12.2                      +5.8            +12.3
clock skew, port skew (ps)           32.9, 12.2                 34.8, 12.2      24.5, 8.3
clock pin slew at TT (ps)            28.9                       28.4            29.1
insertion, spread of clk at SS (ps)  275.79, 28.09              302.82, 33.61   251.37, 25.12
static IR drop, VSS                  2.80%                      2.78%           2.78%
power, whole workload (mW)           89.7                       89.6            89.5
idle / full-load cell power          12.75%                     13.01%          13.24%
SLVT share                           11.26%                     14.77%          10.41%
synthesized, placed cells            80,818, 97,450             80,937, 97,472  80,937, 96,375
wire length (m)                      0.909                      0.875           0.873
router violations, DRC markers       0 and 0                    0 and 0         0 and 0
coverage, lines and branches         99.3%, 98.9%               99.3%, 98.9%    99.3%, 98.9%
bench: ingest, search, pass, warp    2,048, 16,367, 52,848, 17  the same        the same
===================================  =========================  ==============  ==============

The IR drop is fed from the supply bumps of the integration notes, and the
worst drop of VSS lies at the east bank column. The DRC ran on 131 of the
die's 651 windows, as the command chooses them, and the markers in the
rules that stock blocks break too were not judged. Paths through the
SRAMs, their power and the IR drop rest on the macros' typical-only views
and are estimates.

4. Not covered
==============

- The sign-off command does not trace the scan chains. ``make scan-flush``
  shifts through every chain of the final netlist instead.
- Equivalence was compared with ``scan_en`` at 0 only, and in signoff-6
  1,472 of the 63,173 compare points of the rtl check rest on 20,000
  random cycles, not on a proof, as the command notes.
- The mutant that survives, the frame store's read-enable OR
  (``search_prev_re`` stuck at 0), stays listed. No input reaches it.
- The hold slack of signoff-5 (+5.8 ps at FF, from ``scan_in[11]``) was
  thin, since flat timing at the chip level can read a block's hold a few
  picoseconds worse than the block alone. signoff-6 gives +12.3 ps at FF
  (from ``scan_in[5]``). Flat timing with a chip was not run.
- Only one random start state of the SRAMs was run for the power windows.

5. CI from a clean clone
========================

``.ci/run`` was run once in a new clone of commit 850ec5d, with ``HOME`` an
empty folder and no ``build/`` link. It made its own empty build folder
under ``/var/cache``, ran ``make ci`` and removed the folder at the end. It
passed (exit code 0) in 9 minutes 16 seconds. The verdict lines were::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  coverage     3 of 3 items passed, 31 s
   PASS  bench        16 of 16 items passed, 31 s
   PASS  mutants      2 of 2 items passed, 212 s
   TB SEARCH SELFTEST PASS
   TB RESET SELFTEST PASS
   EQUIV PREPARE SELFTEST PASS
   RESET FOUR-STATE PASS: 80 runs, 0 failed, 0 errors
   flow-checks: PASS
   equiv-final: PASS (exit 0, EQUIVALENT) in 16 s
   PASS  placement    2 of 2 items passed, 9 s
   PASS  constrained  19 of 19 items passed, 111 s
   PASS  exceptions   3 of 3 items passed, 111 s

The four-state runs of every bench run passed as well. The last three
lines are the early check on the placed design, which the sign-off command
reports as partial, since it runs only the early groups. An earlier CI run
at commit f05c644 failed at the equivalence proof of the routed netlist,
which ended without an answer (``runs/equiv_1.rst``, section 5).
