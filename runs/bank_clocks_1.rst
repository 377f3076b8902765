=================================
Bank clocks 1: macro clock chains
=================================

The ten SRAM macros of efov (eight frame banks fakeram7_256x256 at the west
and east edges, two tile buffers fakeram_256x64 at the south) are taken off
the clock before the tree is built and hung afterwards on chains of clock
buffers fed from the built tree (``flow/post_cts.tcl``). Each chain aims
the macro clock pin at the mean clock arrival of the registers that
capture the read data, less 40 ps. Every frame bank has its own clock
gate, which is part of its chain. This record moves the four late frame
banks and the two tile buffers onto their aims and counts what that does
to the hold buffers, setup, hold and the global route.

The run before is release-11b (the release 1.1 candidate build). The run
after is bank-clocks-1, the tree and global-route stages of the same
placement with the new ``flow/post_cts.tcl`` (``make THREADS=4 cts grt``).

1. Cause
========

In release-11b four banks and both tile buffers were 50 to 80 ps late at
the tree, as the post-CTS log of release-11b shows.

::

  Post-CTS macro clock: u_frame_store.g_bank\[0\].u_bank.u_ram  clknet_leaf_2_clk  aim 210.3 ps reached 291.2 ps
  Post-CTS macro clock: u_frame_store.g_bank\[6\].u_bank.u_ram  clknet_leaf_10_clk aim 215.4 ps reached 294.7 ps
  Post-CTS macro clock: u_mosaic.u_port.g_buffer\[0\].u_ram.u_macro clknet_2_3__f__022349_ aim 207.9 ps reached 268.4 ps

The clock pins of banks 0, 2, 4 and 6 lie at the top corners of the bank
columns, about 110 um from the nearest net of the free tree. The chain
was laid on a straight line and no line across a macro was allowed, so
only the nets in the 20 um channel between two bank columns could feed
those banks. Its stages were slow for the distance.

- The last buffer stood one spacing (27 to 40 um) short of the pin, and
  the 25 fF of the macro clock pin on that wire cost about 25 ps (bank 0,
  buffer output at 275.8 ps, pin at 300.6 ps, slew 61.5 ps).
- The bank's gate (ICGx2, RVT) came first and took 33 ps, and each LVT
  BUFx12f every 40 um took about 27 ps with its wire.

2. Change
=========

The chain now follows one of the two L-shaped paths from the feeding
driver to the pin, the one with the shorter bare wire over macros. A
wire may pass over a macro, as the tree's own nets do, but no cell is
placed on one, and a path whose bare wire over macros exceeds the buffer
spacing is not taken. The chain is built as follows.

- BUFx12f in SLVT every 80 um, with the last stage beside the pin.
- A bank's own gate is the last stage and drives the pin itself. It is
  sized up to ICGx8DC in SLVT, because an ICGx2 with a buffer behind it
  left the corner banks over 20 ps late in a trial run.
- A chain fed from a clock gate or the clock port starts with a buffer
  beside it. Without it a tile buffer chain fed straight from the mosaic
  gate loaded that gate and moved the registers of its tree, and the aim
  of the second tile buffer with them, by about 35 ps.
- Every trial chain is legalized before it is timed, because legalization
  in the full rows beside the banks moved the pin by about 15 ps.

Each macro pin stays on its own unit's gate, and the gate copies of
``flow/pre_cts.tcl`` still never take a macro.

Letting the tree take each bank's gate as a sink was tried first, in a
script outside the flow on the placement of release-11b. With the gate and
pin connected before the tree, the tree builder balanced the bank pins to
the register latency, 32 to 42 ps after the aim. With a pin latency of
-40 ps built as skew (``-latency_as_skew``), it met the offset by making
the registers 12 to 22 ps later instead (latest register 274.1 ps against
258.2 ps), which moves the tree toward the 300 ps insertion limit of the
specification. That way was not kept.

3. Clock arrivals at the tree
=============================

The following table gives the aim and arrival of each macro clock pin on
the tree-stage database (``4_cts.odb``, placement parasitics), after the
tree-stage repair, from ``flow/macro_clocks.tcl``. A miss is the arrival
less the aim, in ps. The FF aim is formed from FF arrivals in the same way.

==================  =======  =======  =======  =======  =======  =======  =======  =======
Macro               Before                              After
------------------  ----------------------------------  ----------------------------------
(SS unless named)   Aim      Arrival  Miss     FF miss  Aim      Arrival  Miss     FF miss
==================  =======  =======  =======  =======  =======  =======  =======  =======
bank 0              222.4    300.6    78.2     67.3     225.9    216.8    -9.1     27.0
bank 1              222.8    226.4    3.6      27.4     226.2    212.6    -13.6    16.8
bank 2              222.3    282.5    60.2     60.8     212.5    213.8    1.4      28.8
bank 3              220.0    219.5    -0.5     22.7     210.2    216.3    6.2      24.7
bank 4              220.5    284.6    64.1     62.7     224.0    215.7    -8.3     21.3
bank 5              222.9    219.7    -3.2     20.9     226.3    226.1    -0.2     26.7
bank 6              221.2    296.7    75.5     66.1     211.4    214.7    3.3      32.0
bank 7              220.7    233.5    12.9     27.1     210.9    218.5    7.6      26.3
tile buffer 0       207.9    269.4    61.6     57.8     217.2    230.3    13.1     26.8
tile buffer 1       207.8    267.1    59.3     56.3     216.9    217.8    0.9      20.8
==================  =======  =======  =======  =======  =======  =======  =======  =======

All ten pins of bank-clocks-1 lie within 15 ps of their SS aim at the
tree, the largest miss being 13.6 ps (bank 1). The post-CTS log of
bank-clocks-1, taken before the repair, gives misses from -0.2 to +8.6 ps
(bank 0 aim 210.3 ps, reached 214.0 ps). At FF every pin arrives 17 to
32 ps after its FF aim, against 21 to 67 ps before.

4. Clock arrivals at global route
=================================

The following table gives the same figures on the global-route database
(``5_1_grt.odb``, global-route parasitics).

==================  =======  =======  =======  =======
Macro               SS miss           FF miss
------------------  ----------------  ----------------
\                   Before   After    Before   After
==================  =======  =======  =======  =======
bank 0              56.2     -48.5    50.0     -3.1
bank 1              -13.7    -18.7    12.7     15.0
bank 2              40.4     -37.9    44.6     -1.4
bank 3              -11.2    2.3      13.1     21.6
bank 4              42.6     -18.2    44.6     15.6
bank 5              -15.0    -14.6    11.1     17.5
bank 6              56.2     -32.4    50.4     3.8
bank 7              6.0      -0.6     21.0     19.3
tile buffer 0       48.2     12.0     45.3     26.6
tile buffer 1       46.5     -9.7     44.5     12.5
==================  =======  =======  =======  =======

At global route the long chains of banks 0, 2 and 6 come out 32 to 48 ps
early at SS, and banks 1 and 4 about 18 ps early, so five pins miss the
15 ps window there. The trials are timed with the placement estimate, in
which the chain wires are priced as M5, and the global route took them
over M4 to M6. The cause of the difference was not traced further. An
early pin takes setup slack from the paths into the macro.

5. Hold buffers
===============

The following table counts the hold buffers by the paths they sit on
(``flow/hold_paths.py``), on netlists written from the tree-stage
database, which holds the hold repair before global route, and from the
global-route database.

================  =============  =============  =============  =============
Paths             Tree stage                    Global route
----------------  ----------------------------  ----------------------------
\                 release-11b    bank-clocks-1  release-11b    bank-clocks-1
================  =============  =============  =============  =============
macro input       410            165            922            220
functional (D)    227            276            657            586
shift (SI)        1,077          1,095          2,674          2,579
through logic     227            21             313            109
total             1,941          1,557          4,566          3,494
================  =============  =============  =============  =============

The buffers on macro inputs at global route fall by 702, and the total by
1,072 (23%). The design area at global route falls from 39,162 to
39,057 um2.

6. Setup, hold and routing at global route
==========================================

The following table gives the stage figures of ``efov_grt_timing.rpt`` and
``efov_grt_overflow.txt``, and the worst bank paths at SS from
``flow/macro_clocks.tcl`` (read is from a macro clock pin, write is into
a macro input).

==========================================  ============  =============
Figure                                      release-11b   bank-clocks-1
==========================================  ============  =============
worst setup slack (ps)                      17.98         8.29
setup TNS (ps)                              0.00          0.00
worst hold slack (ps)                       6.18          5.86
gcell edges over capacity (seed 1)          0             0
worst read slack, frame banks (ps)          391.5         435.3
worst read slack, tile buffers (ps)         366.6         409.4
worst write slack, frame banks (ps)         61.5          21.6
worst write slack, tile buffers (ps)        95.0          92.7
==========================================  ============  =============

The worst setup path of bank-clocks-1 is a register path of the
normalizer (``mul_stage2_var_q[2]`` to ``mul_stage3_part0[33]``), not a
macro path. Its launch and capture clocks arrive at 250.9 and 212.3 ps,
the same 38.6 ps of skew as the worst path of release-11b (253.8 and
215.4 ps), so the loss lies in the repaired logic of that path. The worst
write path is that of bank 4, whose clock now comes 64 ps earlier at
global route.

7. Decision
===========

The change is kept as the flow default. It removes 1,072 hold buffers at
global route, every setup and hold endpoint still meets the flow's
margins (0 ps setup, 5 ps hold), and the global route has no overflow.
It is not free. The worst setup slack falls from 17.98 to 8.29 ps, the
worst bank write slack from 61.5 to 21.6 ps, and five macro pins fall
outside the 15 ps window at global route, all of them early.

Run hold-2 routed the change together with the leaf-net scan chains of
``runs/scan_links_2.rst``. Its final netlist held 1,420 hold buffers,
212 of them on macro inputs, but its idle standard-cell power was
1.485 mW against the limit of 1.40 mW, because the chain buffers now lie
ahead of each bank's gate and toggle in idle. The change was taken out
again (commit 1c0176b, ``runs/hold_2.rst``, section 4).

8. What was run and what was not
================================

Run in the build of bank-clocks-1 were the tree and global-route stages
(``make THREADS=4 cts grt``), which passed with their own checks, the
scan chain check of the tree stage included. ``flow/macro_clocks.tcl``
was run on the tree-stage and global-route databases of both runs, and
``flow/hold_paths.py`` on netlists written from them. The tree-sink
trials of section 2 and the chain trials that set the buffer, spacing and
gate size ran in scripts outside the flow on the placement of
release-11b.

Not run were detailed routing, the routed hold repair, the setup ECO, the
final report with the clock pin slew check at TT, the SLVT share check,
sign-off, the equivalence check and the testbench. The frame bank gates
are now ICGx8DC in SLVT where the RTL instantiates ICGx2 in RVT, and the
equivalence job, which compares cells by their Liberty functions, has not
been run on that netlist. The hold buffer figures come from the stages
before routing, so the routed counts of the hold record are not yet
comparable.
