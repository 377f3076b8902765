=============
Release 1.2.2
=============

Release 1.2.2 is commit 9b8e2dc. It mends two faults of the RTL of release
1.2.1 (commit 21d4488) and keeps revision 0x02. ``rtl/`` and ``tb/``
stay as released at release 1.2. The mends are ``eco/rtl_1_2_2.patch``
and the bench's checks ``eco/tb_1_2_2.patch``, both applied after the
patches of release 1.2.1. The layout is a new run of the flow from the
netlist of the patched sources, and the sign-off configuration is
``signoff/efov.toml``.

1. Faults and mends
===================

Tile beats ahead of their write descriptor (Koblenz-EFOV Design Review,
row R33). ``efov_mosaic_ctrl`` raised ``drain_start`` one cycle after
``write_push``, when the write descriptor had only entered the
descriptor register ahead of the ``dsc_`` skid buffer, and ``drain_go``
in ``efov_tile_port`` had no term for that descriptor's handshake. With
``dsc_tready`` low, the drain passed a tile's first beats onto ``tlo_``
before its write descriptor was handshaken, for every write of a pass.
An adapter that files the beats that follow a write descriptor as that
write's data (Koblenz-EFOV Integration Notes, section 3) then files them
under the previous write. The mend registers the handshake of a write
descriptor, keeps ``write_open`` from the push of a write to that
handshake, and holds ``drain_go`` while it is open. At most one write is
open, since a write is pushed only after the drain before it has ended.

Write performed twice across a minimum ``rrst_n`` (row R34). In
``efov_reg_bridge`` a request was captured whenever ``req_sync`` was high
and no access was loaded or acknowledged. A request level raised just
before ``rrst_n`` fell, with the first ``rclk`` sample of the fall lost
to metastability (Koblenz-EFOV Specification, section 14.2), was still
high at the ``clk`` side when ``rrst_clk`` ended after a 20 ns
``rrst_n``, so the write already performed was performed again. The
mend adds ``req_low_seen``, cleared by ``rrst_clk`` and set in every
cycle with ``req_sync`` low, and ANDs it into ``capture``.

Every bench run now fails when a ``tlo_`` beat is handshaken before the
write descriptor of its tile. The ``descriptor_order`` run sends a first
frame of 4 tiles through an adapter that holds its queue while a read is
outstanding (reads of 330 to 450 cycles, Koblenz-EFOV Interface,
section 3.4) and then through one that raises ``dsc_tready`` in about
1% of cycles, both taking ``tlo_`` and ``tli_`` beats at full rate. The
``bridge_reset_guard`` run writes 1 to ``IRQ_STATUS`` in 592 cases, 16
``rclk`` phases by 37 reset starts 0.125 to 9.125 ns after the request,
each cut by exactly 20 ns of ``rrst_n`` with the first sample of the
``rclk`` reset synchronizer forced lost, and fails when a write is
performed more than once. ``make tb-mends-selftest`` builds the bench
on the patched sources and on ``rtl/`` with ``eco/rtl.patch`` alone,
that is release 1.2.1's RTL. Run mends-122 gave the following table.

=========  ======================  ========  ========  ===================================================
Sources    Run                     Expected  Verdict   First line
=========  ======================  ========  ========  ===================================================
patched    ``descriptor_order``    pass      passed    sparse ``dsc_tready``: 8 write descriptors, 8 tiles
                                                       on ``tlo_``, 8 held by ``dsc_tready``
patched    ``bridge_reset_guard``  pass      passed    592 cases, once in 282, not at all in 310, more
                                                       than once in 0
unmended   ``descriptor_order``    fail      caught    ``tlo_`` beat 0 of write 0 taken before its write
                                                       descriptor
unmended   ``bridge_reset_guard``  fail      caught    performed more than once in 125 of 592 cases
=========  ======================  ========  ========  ===================================================

On the unmended RTL the ``descriptor_order`` run found 10 tiles out of
order, 2 of 8 with the held-queue adapter and 8 of 8 with the sparse
one. The 51-tile pass of the workload takes 52,848 cycles before and
after the mends.

2. Runs
=======

Run release-122d was made from a clean clone of commit 9b8e2dc with
``build/`` linked to a new, empty folder, by ``make signoff`` at the
Makefile's thread counts. It applied the patches, synthesized the patched
sources, built the layout and its views and ran the sign-off command and
every own check. Run ci-32, CI on another clean clone with an empty
``HOME``, ran beside it from the start. A first release run on the build
of release-122d, started beside both, was stopped by the kernel's
out-of-memory killer after 9.6 minutes, as its processes were marked to
go first; run release-122r is the release run made again alone, with its
own output folder. Run release-122v is ``make views-read`` on the views
of release-122d. Run ci-32b is CI of commit 174aa44, in which the bench's
self-tests run in two parts side by side, on a clean clone with an empty
``HOME`` and nothing else running.

Run dev-122a built the same layout on the development build from the
working tree: ``make finish`` and ``make views``, then ``signoff run
signoff/efov.toml --record``, which wrote the figures to
``runs/signoff.csv`` for the release commit, and the own checks. Its
configuration still listed ``bridge_reset_guard`` as an extra bench,
whose hierarchical names the mutant build cannot compile, so its mutants
check failed. With the configuration as committed, run dev32m2 passed
the bench, coverage and mutant checks on the same build.

The thread counts were those of the Makefile: 8 for the layout steps,
synthesis and the sign-off command, 3 for the views, the benches and the
own checks, 4 for the equivalence proofs, and two power simulations of
2 threads at once.

The following table lists the runs.

=============  ====================================  ==================================  =================
Run            Command                               Verdict                             Duration
=============  ====================================  ==================================  =================
release-122d   ``make signoff``, clean clone,        SIGNOFF PASS, 31 passed; 18 of 18   69 min in all,
               empty build                           own checks pass                     sign-off command
                                                                                         2,330 s
release-122r   ``signoff run signoff/efov.toml       SIGNOFF PASS, 31 passed, release    36 min
               --release -j 8 --out                  bars, nothing open
               build/signoff/release``
release-122v   ``make views-read``                   every corner and mode read, no      under 1 min
                                                     negative slack
ci-32          ``.ci/run``, clean clone, empty       passed (exit 0); 2,722 s against    2,722 s
               ``HOME``, beside release-122d         the 1,800 s aim
ci-32b         ``.ci/run``, clean clone of           passed (exit 0); 1,577 s against    1,577 s
               174aa44, empty ``HOME``, alone        the 1,800 s aim
dev-122a       layout, views, ``signoff run          29 passed, mutants failed on the    about 40 min
               --record`` and own checks on the      listed bench; own checks pass;      for the command
               development build                     figures recorded
=============  ====================================  ==================================  =================

Release-122d wrote the same final DEF as dev-122a (SHA-256
6abc50cb...), and a GDS of the same size whose records differ only in
the dates of the library and its structures. ``make views`` wrote the
committed LEF and Liberty models (check ``rebuilt``, 4 of 4 items), and
the reports of the own checks that were compared (clock tree, power
windows, spare reach, stage slack, SLVT share and model arcs) equal
those of dev-122a.

3. Verdicts
===========

``make signoff`` of release-122d gave the following lines from the
sign-off command (excerpts) and from the own checks::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 219 s
   PASS  equiv        6 of 6 items passed, 263 s
   PASS  frozen       14 of 14 items passed, 314 s
   PASS  electrical   13 of 13 items passed, 374 s
   PASS  slack        36 of 36 items passed, 387 s
   PASS  lvs          7 of 7 items passed, 497 s
   PASS  bench        16 of 16 items passed, 536 s
   PASS  coverage     3 of 3 items passed, 781 s
   PASS  rtl          7 of 7 items passed, 1555 s
   PASS  gatesim      24 of 24 items passed, 2045 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS efov: 31 passed; not applicable: antenna, levels, faults
   sign-off-command         PASS   2330 s
   flow-checks              PASS      9 s
   vt-share                 PASS      3 s
   utilization              PASS      3 s
   clock-tree               PASS     14 s
   stage-slack              PASS      4 s
   views-check              PASS     12 s
   views-clock-arcs         PASS     11 s
   abstract-route           PASS      1 s
   spares-final             PASS      8 s
   scan-flush               PASS      4 s
   reset-four-state         PASS     14 s
   power-windows            PASS    848 s
   warp-latency-final       PASS      0 s
   unit-skid                PASS      1 s
   unit-frame-store         PASS      1 s
   unit-store-rules         PASS     10 s
   tb-mends-selftest        PASS    591 s

The frozen check passed ports, logic, placement, pins, outline and the
layers M1 to M9 between the routed hold repair and the final layout,
where the functional setup ECO resized 2 cells to other threshold
flavours. The bench's 12 runs passed with the order check of ``tlo_``
beats in each, and the extra benches, ``descriptor_order`` among them,
passed in the coverage check (lines 99.34%, branches 98.93%). In the
non-release mutant check 29 of 30 mutants were caught and 20 of 20 of
the control group; the survivor is the frame store's read-enable OR
(``search_prev_re`` stuck at 0), as at release 1.2. ``tb-mends-selftest``
gave the table of section 1 again.

The release run, release-122r, gave SIGNOFF PASS with the release bars
and nothing open (excerpts)::

   PASS  bench        16 of 16 items passed, 223 s
   PASS  frozen       14 of 14 items passed, 263 s
   PASS  coverage     3 of 3 items passed, 279 s
   PASS  rtl          7 of 7 items passed, 1301 s
   PASS  gatesim      24 of 24 items passed, 2003 s
   PASS  drc          3 of 3 items passed, 2049 s
   PASS  mutants      2 of 2 items passed, 2112 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS efov: 31 passed; not applicable: antenna, levels, faults

At the release only the design's own bench counts. 29 of 30 mutants
(96.7%) and 19 of 20 of the control group (95.0%) were caught. The two
survivors are those of release 1.2: the frame store's read-enable OR
(``search_prev_re`` stuck at 0, which no input reaches) and the tile
port's ``fill_blocked`` comparison (``drain_buffer`` stuck at 0), which
the extra ``reads_ahead`` run kills outside a release.

4. Figures
==========

The figures of release 1.2.2 are given in the following table beside
those of release 1.2.1 (run release-121d, ``runs/release_1_2_1.rst``).
Every figure of release 1.2.2 comes from run release-122d unless the row
names another run. Hold buffers are counted in the final netlist by
``flow/hold_paths.py``.

==========================================  ==============================  ==============================
Figure                                      release-121d (21d4488)          release-122d (9b8e2dc)
==========================================  ==============================  ==============================
synthesized cells, registers (synthesis)    80,678 and 20,169 (synth-121)   80,896 and 20,172 (synth-122)
functional placed standard cells            92,942 (8 spares used)          92,300
spare cells, revision tie cells             1,136 (8 used), 16              1,136 (none used), 16
hold buffers                                1,770 (342 on macro inputs)     1,662 (264 on macro inputs)
setup slack at SS, func                     +14.5 ps                        +28.8 ps
hold slack at SS, TT and FF                 +19.5, +10.9, +6.3 ps           +18.0, +10.1, +5.8 ps
worst slew at SS                            287 ps                          286 ps
clock insertion and spread, clk at SS       238.46 and 28.28 ps             258.20 and 20.69 ps
port skew at SS, clock pin slew at TT       14.3 and 29.3 ps                11.3 and 29.6 ps
static IR drop, worst rail                  2.06%                           1.97%
workload power at TT                        65.5 mW                         65.5 mW
idle and full-load cell power, TT           0.87 and 19.02 mW (4.57%)       1.03 and 18.95 mW (5.46%)
SLVT share of cells                         10.27%                          13.10%
wire length                                 888,624 um                      866,165 um
global route                                clean on the first seed         clean on the fourth seed
spare reach, largest                        19.6 um (placement)             19.9 um
search, pass, warp latency (cycles)         16,367, 52,848, 17              16,367, 52,848, 17
==========================================  ==============================  ==============================

The first three global-route seeds of the new layout left one gcell edge
at its capacity each (bbox 88.35 to 88.92 um by 117.42 to 117.99 um for
the first), and the flow's fourth net order routed clean, as
``flow/post_grt.tcl`` allows up to six. The worst setup path of release 1.2.1 ran
from ``frm_tlast`` into the frame writer's count. On the new layout it
runs inside lane 11's row sum. The idle cell power rose by 0.16 mW, most of it
in the clock tree up to the gates (0.68 mW).

5. Bank clocks
==============

The ten macro clock pins arrive at SS as follows on the new layout
(``flow/macro_clocks.tcl`` with the layout's SPEF, run bankclk-122). The
aim of each pin is the mean arrival at the registers that it talks to,
and the target window is 15 ps.

==============  ======  ========  ======
Macro           Aim     Arrival   Miss
==============  ======  ========  ======
frame bank 0    223.4   245.2     +21.8
frame bank 1    222.9   206.4     -16.5
frame bank 2    227.0   283.0     +56.0
frame bank 3    227.5   216.1     -11.4
frame bank 4    223.1   227.8     +4.7
frame bank 5    222.3   226.7     +4.4
frame bank 6    226.9   285.3     +58.3
frame bank 7    227.6   235.3     +7.7
tile buffer 0   219.7   287.0     +67.3
tile buffer 1   220.2   284.9     +64.7
==============  ======  ========  ======

Six of the ten pins lie outside the 15 ps window, against seven at
release 1.2.1. The paths to and from the banks meet setup and hold with
these arrivals, and the flow builds the tree as at release 1.2; the open
point stands (``runs/bank_clocks_2.rst``).

6. Not met or not checked
=========================

- Six of the ten macro clock pins lie outside their 15 ps window
  (section 5).
- ``ID`` reads 0xEF0A0002 as at release 1.2.1, so software cannot tell
  from ``ID`` whether the mends are present. No change of revision was
  made.
- The ``bridge_reset_guard`` run forces a stage of the RTL's reset
  synchronizer and counts the bridge's accesses by hierarchical name, so
  it runs on the RTL alone, in ``make tb-mends-selftest`` (an own check
  and part of CI). The sign-off command's mutant build flattens those
  names: listed as an extra bench, it stopped that build (run dev-122a),
  so it is not one, and it counts for neither coverage nor mutants. It
  forces the lost sample only in the ``rclk`` synchronizer, not in
  ``u_rrst_clk_sync``, writes only ``IRQ_STATUS`` and runs one seed. In
  the four-state simulator one case of the sweep takes the other legal
  outcome (281 performed once and 311 not at all, against 282 and 310).
- The order check counts a write descriptor taken at the same edge as
  its tile's first beat as in order. The held-queue adapter held 2 of
  the 8 write descriptors of its pass, so in that mode the fault showed
  on 2 tiles; the sparse adapter held all 8.
- The adapter's error for beats more than a tile ahead of their write
  descriptor never fired in any run.
- The derivation of the pass in the Koblenz-EFOV Specification, section
  12.3, rests on arithmetic and a cycle model; the bench's adapter
  counts its fixed 600 cycles from the descriptor, and the read-latency
  allowance as first proposed, 600 cycles from the end of the read
  before, gave a 56,443-cycle pass in a scratch run (exp-latency), so
  the Interface, section 3.4, states the allowance as the later of 600
  cycles after the descriptor and the cycle after the previous read's
  last beat.
- The points listed as open in the README, section 3, stand.
