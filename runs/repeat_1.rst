=====================================================
Repeat 1: the rtl verdict across runs of one build
=====================================================

A repeat of release 1.0's sign-off from a clean checkout on another
machine, with the Makefile's defaults of the time (sign-off at 4 threads),
built views byte-identical to the committed ones and then failed the
``rtl`` check, where run release-1 had passed it. Every other check passed
with release 1.0's figures. The check's lines in that run were the
following.

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 5822 s
           error registers: 1411 of 20170 registers' next states are undecided, with differences elsewhere: u_mosaic.u_scan.tile_block[12], ... and 1406 more
           fail macros: 1 of 2286 macro inputs differ from the RTL: u_mosaic.u_port.g_buffer[1].u_ram.u_macro/clk
           note: 1 registers of the final netlist have no partner: u_mosaic.u_clock_gate.u_icg_region1

This record gives the runs made here on one build, the cause and the fix.

1. Runs on one build
====================

Build ``rep1`` is a clean clone of commit ff8e1ba (release 1.0's design,
records only added since 169de7c) with ``build/`` linked to a new, empty
folder, built by ``make finish views THREADS=8``. Its LEF and three Liberty
models are byte-identical to the committed views, so its layout is release
1.0's. The ``rtl`` check was then run on it three times, each with its own
``--out``, as ``signoff run signoff/efov.toml --only rtl -j N``.

The table below gives each run's verdict, items and duration.

==========  =======  =======  ===========================  ================  ==============  ========
Run         Threads  Verdict  Registers proved             Macro inputs      Random runs     Duration
==========  =======  =======  ===========================  ================  ==============  ========
``rtl-4a``  4        PASS     18,853 of 20,316             2,286 of 2,286    0 differences   1,247 s
``rtl-4b``  4        PASS     18,853 of 20,316             2,286 of 2,286    0 differences   1,178 s
``rtl-8a``  8        PASS     18,853 of 20,316             2,286 of 2,286    0 differences   1,219 s
==========  =======  =======  ===========================  ================  ==============  ========

``rtl-4a`` and ``rtl-4b`` ran side by side, and ``rtl-8a`` beside two
layout runs. Each passed all seven items, with the same note that 1,463
of 63,173 compare points rest on 64 random runs of 20,000 cycles. The
failure was not reproduced here, so the command was not shown to give
two verdicts on one unchanged netlist, and no pending row was written.

2. Cause
========

The layout gives a unit's clock gate a copy for a second register region
(``flow/pre_cts.tcl``, Specification section 13). In release 1.0 the
mosaic's gate was split with tile buffer 1 in the second region, so the
buffer's clock pin was driven by ``u_mosaic.u_clock_gate.u_icg_region1``.
The check compares a register's clock as a source and an edge, which
passes through a copy as through its gate, but it compares a macro input
as a function of the paired registers. The copy's latch has no RTL
counterpart of its own, and the check must pair it with the gate's latch.
In the failing run it found no partner, so the buffer's clock input could
not be proved, and the random runs then met a difference there, which left
the 1,411 points that normally rest on them undecided. In the runs here
the pairing was found each time. Which of the two the check finds is not
under the project's control, and no other macro input depended on a copy.

3. Fix
======

Only registers move to a copy now. Macro clock pins never join the split,
the gate keeps the region nearer its macros, and a copy that would clock a
macro stops the flow (FLW 943). Both tile buffers are now clocked from
``u_mosaic.u_clock_gate.u_icg`` itself, through their own buffer chains.
The Specification, section 13, says so.

The project's own equivalence flow merges each copy into its gate before
the proof. It now proves that the copy's clock, enable and test enable come
from the gate's nets through buffers and inverters of the same parity (the
clock through the tree to ``clk``). Before, the clock was not compared. The
self-test (``make equiv-prepare-selftest``) feeds it a copy clocked from
another input, ``tests/cases/equiv_gate_copy_other_clock.v``, which the old
merge accepted and the new one refuses.

The layout with the fix (build ``b8``, commit 9dabe81's flow) gave the
following ``rtl`` result at 8 threads.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1196 s
           note: not a full proof: 1418 of 63025 compare points rest on 20000 random cycles (u_mosaic.u_scan.tile_block[12], ...)

Tile buffer 0's clock now arrives 80 ps after its aim (288.7 ps against
210.0), as buffer 1's did in release 1.0 from the copy's tree (282.1 ps
against 211.5), since the gate stands at the centre of its registers. The
hold buffers on macro inputs rose from 92 to 320 and those of the whole
layout from 4,914 to 5,186 (``flow/hold_paths.py`` on both final
netlists). The sign-off slack check gave setup +15.1 ps and hold +13.1 ps
(release 1.0: +14.5 and +13.0).

4. Threads
==========

``make signoff`` now pins the sign-off command at 8 threads
(``SIGNOFF_THREADS``), and writes the thread count of every step to
``build/signoff/own/threads.txt`` with the duration of each check in
``build/signoff/own/checks.txt``. The release runs record both
(``runs/release_1_0_1.rst``).
