=====================================================
Scan links 2: scan chains regrouped by clock leaf net
=====================================================

In the layout of release 1.1, the shift links whose two flops hang on
different clock leaf nets carry the SI hold buffers, and the links within
one leaf net carry none (Scan links 1, section 3). The chains are
stitched after global placement, before any leaf net exists. This record
reorders the chains at the tree stage, after the tree is built, and
compares global route with run release-11b.

1. Change
=========

For these runs ``flow/scan_restitch.tcl`` was sourced by
``flow/post_cts.tcl`` after the macro clock chains and before the stage's
first repair. It reads the chain list of the placement and works on each
chain as follows.

- The chain keeps its flops, so the chain lengths stay balanced and
  chain 0 stays the rclk chain.
- Flops whose CLK pins share a net form a leaf group. A walk from the
  scan-in buffer goes to the nearest flop left in the chain, takes its
  whole group by nearest neighbour, and goes on from the group's last
  flop. Distances run from a QN pin to an SI pin.
- The SI pins are moved with odb. Buffers that the placement repair had
  put between a QN net and an SI pin drive nothing afterwards and are
  removed.
- The scan port buffers stay. The first flop takes the scan-in net, and
  the input of the scan-out buffer moves to the QN net of the last flop.
- Where the walk ends on a synchronizer's first stage, the last flop of
  the walk that is none moves to the end.

The new list is written, in the same format, to ``scan_chains_cts.txt``
in the stage's results. The Makefile copies it to
``build/flow/scan_chains.txt`` ahead of the tree stage's scan check, so
that the check, ``make scan-links`` and ``make scan-flush`` follow the new
order, and it lists the script among the inputs of the tree stage.

2. Runs
=======

Every run started from a copy of the complete build of release-11b and
ran ``make THREADS=4 grt``, which redid the tree and global-route stages
only. The runs are listed in the following table.

=============  ==============================================================
Run            Restitch
=============  ==============================================================
release-11b    none (the control, read from its own build)
scan-links-2   as described in section 1, run three times with identical reports
scan-links-2b  as scan-links-2, with the group nearest the scan-out buffer
               walked last
scan-links-2c  as scan-links-2, sourced after the two setup repairs of the
               tree stage, just before its hold repair
scan-links-2p  chain 0 alone (82 links), to see how far a small change of
               the netlist moves the figures
=============  ==============================================================

Hold buffers were counted with ``flow/hold_paths.py`` on netlists written
from ``4_cts.odb`` and ``5_1_grt.odb``. Slack comes from
``efov_grt_timing.rpt``, and the overflow from ``efov_grt_overflow.txt``.
The restitch of scan-links-2 printed the following lines in the tree
stage's log.

::

   Scan restitch: 20145 links, 6536 across leaf nets before, 1218 after.
   Scan restitch: QN to SI wire 38944.3 um before, 39033.2 um after, +88.9 um added.
   Scan restitch: port wire 4225.0 um before, 6409.0 um after, 67 unloaded buffers removed.

Every chain holds its flops in 9 to 68 leaf groups, and a chain of n
groups needs at least n - 1 links between them, 1,217 in all. The one
link more comes from a chain whose walk ended on a synchronizer's first
stage. The port wire is the scan-in buffer to the first SI pin plus the
last QN pin to the scan-out buffer. It grows because the walk no longer
ends at the south edge.

3. Results
==========

The following table compares the tree stage of the control with
scan-links-2, by the kind of path that each hold buffer reaches.

==================  ===========  ============
Hold buffers        release-11b  scan-links-2
==================  ===========  ============
macro input         410          377
functional          227          218
shift               1,077        202
through logic       227          241
total               1,941        1,038
==================  ===========  ============

The following table gives the global-route figures of every run. The
overflow column gives the first of the stage's route seeds that left no
gcell edge over capacity. Every run passed the tree stage's scan check
(24 chains and the coverage of 20,169 flops).

========================  ===========  ============  =============  =============  =============
Global route              release-11b  scan-links-2  scan-links-2b  scan-links-2c  scan-links-2p
========================  ===========  ============  =============  =============  =============
links across leaf nets    6,536        1,218         1,217          1,218          6,514
hold buffers, total       4,566        2,312         2,275          2,412          4,346
hold buffers, shift       2,674        515           519            532            2,648
setup WNS (ps)            17.98        11.20         12.02          3.68           18.35
setup TNS (ps)            0.00         0.00          0.00           0.00           0.00
hold WNS (ps)             6.18         8.59          4.81           8.50           5.70
overflow free at seed     1            3             3              2              4
wirelength (um)           1,054,274    1,057,754     1,056,014      1,058,407      1,054,364
========================  ===========  ============  =============  =============  =============

``make scan-links`` on scan-links-2 gave the following split of the
global-route state, beside the figures of Scan links 1 for release-11b.

============  =============  ======  ============  ==========  ==========
Run           Clock pins     Links   Buffered (%)  < 5 ps (%)  < 0 ps (%)
============  =============  ======  ============  ==========  ==========
release-11b   same leaf net  13,609  0.0           0.0         0.0
release-11b   apart          6,536   27.5          9.3         4.4
scan-links-2  same leaf net  18,927  0.0           0.0         0.0
scan-links-2  apart          1,218   29.6          8.4         4.4
============  =============  ======  ============  ==========  ==========

The links below the 5 ps margin fall from 611 to 102, and those below
0 ps from 286 to 53. The hold buffers found on links fall from 2,659 on
1,802 links to 500 on 360.

4. Setup at global route
========================

The restitch slows setup paths before any repair. The first setup repair
of the tree stage, with ``scan_en`` held low, started from the following
states, as its logs show. Scan-links-2c restitches after that repair and
starts as release-11b does.

=============  =========  ==========  =========  ==============================================
Run            WNS (ps)   TNS (ps)    Failing    Worst endpoint
=============  =========  ==========  =========  ==============================================
release-11b    -158.90    -854.9      18         ``u_normalizer.u_clock_gate.u_icg/ENA``
scan-links-2   -595.58    -48,836.6   1,095      ``scan_out[4]``
scan-links-2b  -214.95    -13,241.5   232        ``u_frame_store.g_bank[4].u_gate.u_icg/ENA``
=============  =========  ==========  =========  ==============================================

The likely cause is that a flop whose QN net now reaches a farther SI pin
launches its functional paths later, which was not traced flop by flop.
In scan-links-2 the last flops of some chains also drive long wires to
the scan-out buffers, which the constraints time with ``scan_en`` low. The repair recovers the loss with far more changes
(75,926 instances resized in scan-links-2, against 26,344 in
release-11b) and ends with less slack. The worst path at global route
(from the input ``frm_tuser`` to ``u_frame_writer.frm_ready``) carries no
SI pin. Its port buffer ``input304`` is a BUFx2 (RVT) that drives 88 um
of wire to an INVx8, which drives another 88 um, so it shows where the
repair ended rather than where the restitch acted.

Every run that restitched all chains ended 6.0 to 14.3 ps below the
control, each at another endpoint, while scan-links-2p ended 0.37 ps
above it. Scan-links-2c shows that a restitch after the setup repairs
leaves its damage unrepaired until global route, where the repair stops
at 0 ps.

5. Decision
===========

The change halves the hold buffers at global route (4,566 to 2,312) and
moves the shift buffers from 2,674 to 515, without a loss of hold slack.
It costs 6.8 ps of setup WNS at global route, and the route needed its
third seed to end free of overflow, against the first in release-11b,
with 0.33% more wire. The change was to be kept only at no cost in setup,
hold or routing, so the flow does not source the script. The hook line
and the two Makefile lines of the change (commit fc07a2d, with which the
figures above were made) are undone, and the script stays in ``flow/``
for a later attempt.

The script was then routed together with the macro clock chains of
``runs/bank_clocks_1.rst`` in run hold-2, and alone in run hold-3
(``runs/hold_2.rst``). Hold-3 kept 2,357 hold buffers (517 on shift
paths) with +21.26 ps of setup in the flow's final report, above
release-11b's +20.05 ps, so the routed layout does not bear out the loss
seen at global route. The tree stage sources the script again from
commit ea9538a.

6. Not run and open points
==========================

- No detailed route, routed hold repair, functional ECO, final stage or
  sign-off was run, so neither the scan check of the final stage nor
  ``make scan-flush`` ran on a restitched layout. ``build/flow/final``
  still holds the layout of release-11b.
- The flops whose launch the restitch slowed were not listed, and no
  order that spares them (or buffers their far SI pins) was tried.
- The port wire grew by 2,184 um. Scan-links-2b holds it at 4,217 um, but
  adds 2,250 um of QN to SI wire and still starts the repair 56 ps below
  release-11b.
- ``make scan-links`` ran on scan-links-2 only. The other runs were
  judged by their reports and buffer counts.
- The refusal of a bad chain list (FLW-0933) was seen once, on a copy of
  the placement's list with one unknown flop name, timed outside the flow
  on the tree database of release-11b. No case file or self-test keeps it.
