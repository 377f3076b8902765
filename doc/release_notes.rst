.. ===========================================================================
.. release_notes.rst
.. Releases of the efov block and their sign-off runs
.. ===========================================================================

=============
Release notes
=============

Each release of ``efov`` is one commit, signed off by ``make signoff`` from
a clean checkout with a new, empty build folder and by the release run of
the sign-off command on that build. The run records in ``runs/`` hold the
verdicts and figures, and this document states what each release changed.

1. Release 1.2.2
================

Release 1.2.2 is commit 9b8e2dc. It mends two faults of release 1.2.1 and
keeps revision 0x02, so ``ID`` still reads 0xEF0A0002. The following
behaviour changes:

- the drain of a tile onto ``tlo_`` starts only once that tile's write
  descriptor has been handshaken on ``dsc_``, for every write of a pass,
  so no beat goes out ahead of its descriptor while ``dsc_tready`` is
  low (Koblenz-EFOV Interface, section 3.3, Design Review row R33);
- the ``clk`` side of the register bridge takes a request only once it
  has seen the request level low since its own reset, so a write taken
  just before a minimum-length ``rrst_n`` is performed once or not at
  all (Koblenz-EFOV Specification, section 10, Design Review row R34).

An adapter whose ``dsc_tready`` is always high sees the same order and
timing as before, and the 51-tile pass of the workload still takes
52,848 cycles. Software sees no register change.

The mends are ``eco/rtl_1_2_2.patch`` and the bench's checks
``eco/tb_1_2_2.patch``, applied after the patches of release 1.2.1.
The layout is a new run of the flow from the netlist of the patched
sources, with release 1.2's outline, pins and floorplan, so every mask
differs from release 1.2.1's and all 1,136 spares are free. The
sign-off configuration is ``efov`` again. The documents also close nine
gaps, among them the read-latency allowance, the resets after a scan
test and the count of ``PASS_CYCLES``.

Release 1.2.2 is signed off by run release-122d, ``make signoff`` from a
clean checkout of 9b8e2dc with a new, empty build folder (SIGNOFF PASS,
31 checks passed, 18 of 18 own checks, 69 minutes), and run
release-122r, the release run of the sign-off command on its build
(SIGNOFF PASS, release bars, nothing open). Run release-122v read the views back with no negative
slack, and CI passed on a clean clone in 2,722 s (run ci-32), over its
30-minute aim, beside release-122d. With the self-tests split into two
parts, CI of commit 174aa44 passed alone in 1,577 s (run ci-32b). Setup at SS is +28.8 ps and hold at FF
+5.8 ps, 6 of the 10 macro clock pins miss their 15 ps window (7 at
release 1.2.1), and the workload takes 65.5 mW (``runs/release_1_2_2.rst``).

2. Release 1.2.1
================

Release 1.2.1 is commit 21d4488, a change of release 1.2 (commit 4cd4402)
in the metal and via layers alone, and it carries revision 0x02.
Software sees the following changes:

- a write over the register port to a read-only register (``STATUS``,
  ``FIT_COUNT``, ``ELEV_SUM``, ``SEARCH_CYCLES``, ``PASS_CYCLES``,
  ``WARP_LATENCY``, ``FRAME_COUNT`` or ``ID``) leaves the register
  unchanged and sets ``IRQ_STATUS.WRITE_IGNORED`` whatever
  ``CTRL.ENABLE`` and ``BUSY`` are, and ``irq_frame_done`` follows
  ``IRQ_ENABLE`` as for every other event (Koblenz-EFOV Interface,
  section 5.4, Design Review row R26);
- ``ID`` reads 0xEF0A0002, where release 1.2 reads 0xEF0A0001.

Writes to unmapped addresses still set no flag, and ``CTRL``,
``IRQ_STATUS``, ``IRQ_ENABLE`` and the RW* registers keep their rules.
Software tells the two releases apart by reading ``ID`` at 0x11, whose
bits [7:0] hold the revision. Software written for release 1.2 runs
unchanged on release 1.2.1 as long as it writes no read-only register.
Software that takes ``WRITE_IGNORED`` as the sign of a write to a
read-only register must check for revision 0x02 first.

Eight spare gates in two clusters form the added decode, and revision
bits 0 and 1 move to their other ties, on the base layers of release
1.2 (``eco/edits.txt``). The base layers, every cell and its place, the
fill, pins, outline, clock tree and the M8 and M9 masks are release
1.2's, and M1 to M7 and V1 to V6 differ where the 26 touched nets run.
``rtl/`` and ``tb/`` stay as released, and the changes of the RTL, the
reference model and the bench are patches under ``eco/`` (record RTL
freeze). The ECO stage takes edits that create nets and routes the
touched nets with every other net held, the proofs and the revision tie
check read the patched RTL, the base-layer compare becomes a report of
changed masks, and a spare that drives a load counts as functional
(Design Review rows R27 to R31). The sign-off configuration of the
release is ``efov_rev2``.

Release 1.2.1 is signed off by run release-121d, ``make signoff`` from a
clean checkout of 21d4488 with a new, empty build folder (SIGNOFF PASS,
31 checks passed, 18 of 18 own checks, 109 minutes), and run
release-121r, the release run of the sign-off command on its build
(SIGNOFF PASS, release bars, nothing open). Run release-121v read the
views back with no negative slack, and CI passed on a clean clone in
1,870 s (run ci-26), 70 s over its 30-minute aim. Setup at SS is
+14.5 ps and hold at FF +6.3 ps, the frozen check counts 0 cells
added, removed, resized or moved and 24 nets rerouted, and the masks M1
to M7 and V1 to V6 differ from release 1.2's
(``runs/release_1_2_1.rst``).

3. Release 1.2
==============

Release 1.2 is commit 4cd4402. It prepares the block for revisions made in
metal alone and for integration against its abstract:

- a read-only ``ID`` register at 0x11 with the block code 0xEF0A and an
  8-bit revision, 0x01, whose bits come from pairs of tie cells placed at
  known sites (sixth RTL freeze, Koblenz-EFOV Interface section 5.1,
  Design Review row R25), and the bench's ``id`` run;
- 1,136 spare cells in 71 clusters on a 25 um grid, outside the functional
  cell count, with every cell within 19.6 um of a spare of each kind
  (Koblenz-EFOV Specification, section 18);
- a metal-only ECO stage (``make eco-metal``) that refuses any edit that
  adds, removes, moves or resizes an instance, a base-layer compare of two
  GDS files and the revision edit writer (``runs/eco_metal_1.rst``,
  ``runs/eco_metal_2.rst``);
- obstructions in the abstract cut back by the wide-metal spacing, tried
  by a router from a test die's edge, and clock tree arcs in the timing
  models with the constraints' derates (``runs/views_3.rst``);
- signal port nets held from placement on, so that setup repair keeps
  each port's buffer, and a slew swap in the routed ECO stage that moves
  the driver of any input over 300 ps at SS to its SLVT twin
  (``runs/integration_1.rst``).

Run release-12c, ``make signoff`` from a clean checkout of 4cd4402 with a
new, empty build folder at the Makefile's thread counts, gave SIGNOFF
PASS with all 16 own checks passing in 90 minutes. Run release-12r, the
release run on its build, gave SIGNOFF PASS with the release bars and
nothing open, run release-12v read the views back at SS, TT and FF in
both modes with no negative slack, and CI passed on a clean clone of the
release commit (run ci-23, ``runs/release_1_2.rst``). The
gate-headed bank clock chains missed their 15 ps window after routing
by 0.5 ps and are not in the flow (``runs/bank_clocks_2.rst``).

4. Release 1.1
==============

Release 1.1 is commit 77863d5. It gives each frame bank and each data
entry of the ``dsc_``, ``tli_`` and ``tlo_`` skid buffers a clock gate of its
own, enabled by the bank's chip enable or the entry's load (fifth RTL
freeze, Koblenz-EFOV Specification section 13, Design Review rows R22 to
R24), so no frame bank or tile buffer clock pin toggles while the block is
idle (``runs/power_2.rst``).

The gated units have unit checks of their own (``make unit-skid``, ``make
unit-frame-store``), which drive a set swap 0, 1 and 2 cycles after a
search read and after a warp read on every bank, a write and a read of one
bank in one cycle, and the skid buffers through scan shift with the test
enable high. ``make unit-store-rules`` binds the frame store's access
rules into the block top for every testbench run: the writer writes only
the current set, and the set roles never swap with a read in flight. Each
case fails on a bad RTL copy in the self-tests. None found a fault, and
the RTL of the fifth freeze stands.

The layout steps repair setup with ``scan_en`` held low, as the functional
session times it, and hold to 5 ps with a scripted repair on the routed
database (``runs/hold_1.rst``). After the tree, the scan chains are
reordered so that the flops of one clock leaf net follow each other, which
took the hold buffers from 4,609 to 2,357 (``runs/hold_2.rst``, run
hold-3). Macro clock chains that reached their aim were tried with it and
taken out again, because their buffers stood ahead of the bank gates,
toggled in idle and broke the idle power limit. The timing models now time
every output at the clock transitions of its own table. Before, ports of
one clock whose tables differed were timed at another port's transitions,
which left the clock-to-output arcs of ``reg_ack`` and ``irq_frame_done``
3.7 ps optimistic at SS.

Run release-11c, ``make signoff`` from a clean checkout of 77863d5 with a
new, empty build folder at the Makefile's thread counts, gave SIGNOFF
PASS with all 13 own checks passing in 85 minutes. Run release-11r, the
release run on its build, gave SIGNOFF PASS with the release bars and
nothing open, and run release-11v read the views back at SS, TT and FF in
both modes with no negative slack (``runs/release_1_1.rst``). Its figures
against the targets are those of the README. An earlier candidate,
commit 9a176d2 with 4,609 hold buffers, was not released: its run
release-11b failed the sign-off record and the model arc check.

5. Release 1.0.1
================

Release 1.0.1 is commit cd07fad. It changes the layout of release 1.0 in
one point. A repeat of release 1.0's sign-off on another machine failed the
``rtl`` check, which could not pair the region copy of the mosaic's clock
gate that clocked tile buffer 1. Three runs on one build here passed, and
the verdict of the command did not vary (``runs/repeat_1.rst``). Macro
clock pins now stay on their unit's own clock gate and never move to a
region copy, and the equivalence flow proves that each copy's clock,
enable and test enable are its gate's. ``make signoff`` pins every step's
thread count and records it with each check's duration.

Runs release-101a and release-101b were ``make signoff`` from two separate
clean checkouts, at 8 threads for the layout steps and the sign-off
command. Both gave SIGNOFF PASS with all ten own checks passing, in 157
and 152 minutes on a shared machine, and their final DEF and views were
byte-identical. Run release-101r, the release run on the build of
release-101a, gave SIGNOFF PASS with nothing open in 75 minutes
(``runs/release_1_0_1.rst``).

The main figures of release 1.0.1 are given in the following table, all
from run release-101a except the mutants, which are release-101r's.

=================================  ==========================
Figure                             release-101a
=================================  ==========================
Setup slack, clk at SS             +15.1 ps
Hold slack, worst corner           +13.1 ps (FF)
Clock skew, port skew, pin slew    25.9, 17.3, 31.3 ps
Insertion delay, spread at SS      245.22 ps, 29.49 ps
Static IR drop, VDD and VSS        1.92%, 2.80%
Power over the workload, TT        89.8 mW (71.3 mW macros)
Idle / full-load cell power        2.80 / 20.78 mW, 13.48%
SLVT share of cells                12.10%
Placed standard cells              95,752
Hold buffers                       5,186
Functional setup ECO               5 swaps
Mutants caught, all and control    96.7% and 95.0%
Views read back, SS and FF         +10.19 ps setup, +10.30 ps hold
=================================  ==========================

6. Release 1.0
==============

Release 1.0 is commit 169de7c, signed off by run release-1
(``runs/release_1_0.rst``). It brought the following since the previous
sign-off (run signoff-6, commit 9f75efe):

- A new run writes ``ENABLE`` from 0 to 1 with a frame in flight, and found
  that an aborted frame kept the hold on ``PREV_VALID``. The RTL was fixed
  and frozen again (fourth freeze). The bench's model takes the
  previous-frame decision at the first beat, and every run bounds the first
  register request after ``rrst_n`` (Koblenz-EFOV Design Review, rows R18
  and R21).
- The views showed one path 1.29 ps short at SS, because the layout steps
  time the block with ``scan_en`` free, where the timer does not treat
  gate inputs that carry one signal as switching together. A functional
  setup ECO (``make eco``) swaps the slowest cells of the paths under
  +10 ps to SLVT on the routed layout, and ``frozen`` proves that nothing
  else changed (``runs/views_2.rst``, sections 1 and 2).
- The timing models' clock-to-output arcs lacked the derates. They are now
  timed at every index point with them, and ``make views-check`` compares
  every arc group with the routed timing (``runs/views_2.rst``, section 3).
- The LEF's obstructions leave every pin shape clear (``runs/views_2.rst``,
  section 4).

Run release-1 set the sign-off command to 8 threads on the command line,
where the Makefile of that commit defaulted to 4. A later run of the same
commit on another machine failed the ``rtl`` check, which release 1.0.1
mended. Its figures were setup +14.5 ps at SS, hold +13.0 ps at FF, 89.7
mW over the workload, 95,760 placed cells and 4,914 hold buffers.
