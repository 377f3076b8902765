.. ===========================================================================
.. integration.rst
.. What chip integration must know about efov
.. ===========================================================================

==============================
Koblenz-EFOV Integration Notes
==============================

1. Clocks
=========

The block takes two clocks, with no phase relation between them. Neither is
generated or divided inside the block, and the block forwards no clock. The
clocks are listed in the following table, with the uncertainty that the
block's constraints allow for.

======== ========================= ========= ================= =============
Clock    Functional mode           Shift     Setup uncertainty Hold
                                   mode                        uncertainty
======== ========================= ========= ================= =============
``clk``  727 ps (1.375 GHz)        10 ns     20 ps             8 ps
``rclk`` 5 ns (200 MHz)            10 ns     150 ps            8 ps
======== ========================= ========= ================= =============

The compute clock is set so that one 128-bit beat per cycle matches an
LPDDR5-5500 x32 channel. Both clocks must run while their reset is low,
because every reset inside the block is synchronous. The clock trees of the
block are its own, and the port budgets below count from their mean arrival,
so the chip must deliver each clock to its pin without further balancing
against the block's registers.

2. Resets
=========

``rst_n`` and ``rrst_n`` are asynchronous, active low, and synchronized inside
the block. Their minimum lengths are 8 ``clk`` cycles and 4 ``rclk`` cycles,
derived in the Koblenz-EFOV Specification, section 14.2. At power-up both must
stay low until both clocks run. No order between the two resets is required,
and either can be asserted alone at any time, with the outcomes given in the
Koblenz-EFOV Interface, section 7.2.

``rst_n`` must also reset the adapter's tile logic (section 3). The register
master must hold ``reg_req`` low while ``rrst_n`` is low, which is simplest
when it shares that reset.

3. Tile memory adapter
======================

The adapter connects ``dsc_``, ``tli_`` and ``tlo_`` to the memory that holds
the mosaic. Its obligations are listed in the following table.

+------------------------------+----------------------------------------------+
| Obligation                   | Detail                                       |
+==============================+==============================================+
| order                        | Descriptors may be served strictly in order, |
|                              | and the block cannot deadlock with such an   |
|                              | adapter. Read beats must come in the order   |
|                              | of the read descriptors, and the beats of a  |
|                              | write are those that follow its descriptor   |
|                              | on ``tlo_``.                                 |
+------------------------------+----------------------------------------------+
| read after write             | A read must return the data of every write   |
|                              | whose descriptor was accepted before it,     |
|                              | because the next frame's pass reads tiles    |
|                              | that this frame's pass wrote.                |
+------------------------------+----------------------------------------------+
| tile format                  | 128 beats a tile, ``tli_tlast`` on beat 127  |
|                              | only (Koblenz-EFOV Interface, section 3.2).  |
+------------------------------+----------------------------------------------+
| reset                        | The adapter must be reset by ``rst_n``       |
|                              | together with the block, and the reset must  |
|                              | discard queued descriptors, undelivered read |
|                              | beats and partly received writes. A tile     |
|                              | write cut by the reset must leave the tile   |
|                              | in memory unchanged. Stale read beats would  |
|                              | otherwise be taken as the next tile, because |
|                              | ``tli_`` carries no tile identifier.         |
+------------------------------+----------------------------------------------+
| latency for the pass budget  | The conditions of the Koblenz-EFOV           |
|                              | Interface, section 3.4, among them the       |
|                              | read-latency allowance of 600 cycles.        |
+------------------------------+----------------------------------------------+
| address range                | Every descriptor lies inside the mosaic of   |
|                              | ``MOSAIC_SIZE`` tiles of 2,048 bytes at      |
|                              | ``MOSAIC_BASE``, so the adapter needs no     |
|                              | bounds check of its own.                     |
+------------------------------+----------------------------------------------+

A pass moves up to 54 tiles each way, about 221 KB in all. During a pass the
adapter serves one read and one write of 2,048 bytes every 1,024 cycles, about
2.75 GB/s each way.

4. Port timing, drive and load
==============================

The port budgets are the input and output delays outside the block, counted
from the mean clock arrival at the block's registers. They are given in the
following table.

================================== ======== ============ ======================
Ports                              Clock    Budget       Mode
================================== ======== ============ ======================
``frm_*``, ``tli_*``, ``tlo_*``    ``clk``  310 ps       functional
``dsc_*``                          ``clk``  280 ps       functional
``reg_*``, ``irq_frame_done``      ``rclk`` 2.5 ns       functional
``scan_*``                         both     40% of the   every mode
                                            period
every port                         both     40% of the   shift
                                            period
================================== ======== ============ ======================

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and every
output to drive 5 fF. A chip that drives harder or loads less keeps the
budget. A longer wire between the block and its neighbour must be counted
inside the neighbour's share of the period.

5. Pins
=======

The pins are placed by side, as listed in the following table.

======== ================================================================ =====
Side     Pins                                                             Count
======== ================================================================ =====
south    ``frm_*``, ``tli_*``, ``tlo_*``, ``dsc_*``, ``clk``, ``rst_n``   462
south,   ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``               49
east end
west     ``reg_*``, ``irq_frame_done``, ``rclk``, ``rrst_n``              78
======== ================================================================ =====

The streams face the NoC adapter on the south side, and the register port
faces the register master on the west side. Exact pin positions are in the
block's LEF.

6. Power
========

The supply pins ``VDD`` and ``VSS`` are the block's straps on M8 and M9, 1.6 um
wide at a pitch of 10.8 um for each net. Signals use M1 to M7 only, so M8 and
M9 over the block carry power alone.

The block is fed from supply bumps of 16 um that stand directly on its M9
straps. VDD and VSS bumps each lie on a grid of 64.8 x 60 um, staggered
against each other, as given in the following table (coordinates from the
die's lower left corner). Chip integration must place bumps at least this
densely over the block, or feed every strap at a finer pitch.

========== ===================== ========== ========= ====================
Net        First bump (um)       x pitch    y pitch   Bumps over the block
========== ===================== ========== ========= ====================
``VDD``    (16.2, 30.0)          64.8 um    60 um     15
``VSS``    (48.6, 60.0)          64.8 um    60 um     15
========== ===================== ========== ========= ====================

The block's static IR drop is limited to 3% of the supply on each rail,
counted from these bumps, with each frame bank taken at 4 mW and each tile
buffer at 1.5 mW. This is the block's share of the chip's drop budget. The
drop in the bumps and the package adds to it and must be budgeted by chip
integration.

7. Scan
=======

The block has full scan on 24 chains. Chain 0 is clocked by ``rclk``, chains 1
to 23 by ``clk``, and no chain has more than 1,500 flops. Scan shift runs at
100 MHz on both clocks with ``scan_en`` high. ``scan_en`` also opens every
clock gate, and it must be low in functional operation. Chain lengths, the
order of their flops, and whether each chain inverts (the kit's scan flops
have only an inverted output) are delivered with the stitched netlist.

8. Hand-off views
=================

The block is handed over with the views listed in the following table.

============================== ===============================================
View                           Contents
============================== ===============================================
GDS                            the routed block, macros merged
LEF                            abstract with pins, obstructions and the M8
                               and M9 supply straps
Liberty                        timing models at SS, TT and FF, one corner per
                               file
netlist and SPEF               the final netlist and its extracted parasitics
SDC                            one file for each mode, ``func`` and ``shift``
power figures                  idle and full-load power from the workload
                               at TT
warp-blend latency             as measured by the testbench on the RTL and
                               on the final netlist
per-stage slack                worst slack of each normalizer and warp-blend
                               stage, from the routed database at SS
============================== ===============================================

The macros inside the block have a typical-only Liberty view. The block's
timing models at SS and FF, and every figure that depends on macro timing,
are therefore estimates.

9. Measured figures
===================

The figures that depend on the implementation are listed in the following
table, from the route-2 layout and the whole sign-off run signoff-2 (records
in runs/).

============================================ =================================
Figure                                       Value
============================================ =================================
core outline                                 312.28 x 208.17 um
die outline and area                         316.60 x 212.49 um, 67,274.8 um^2
placed cells, flops                          114,443 and 24,257
scan chains                                  chain 0 of 83 flops (rclk),
                                             22 of 1,051 and one of 1,052
setup and hold slack, SS and FF              +21.5 ps and +9.6 ps (func);
                                             +5,477 ps and +9.6 ps (shift)
clock insertion delay, clk at SS             301.1 ps (285 ps mean)
port skew                                    10.5 ps
idle and full-load standard-cell power, TT   3.03 mW and 20.90 mW (14.49%)
static IR drop per rail, from the bumps      2.15% (VDD), 2.25% (VSS)
SLVT share of cells                          11.41%
warp-blend latency, RTL and final netlist    17 and 17 cycles
longest pass and search, in cycles           52,848 (51 tiles) and 8,179
input pin capacitance, TT                    0.75 to 20.3 fF (``frm_tdata``
                                             highest), ``tli_tlast`` 0.01 fF
                                             (unread)
============================================ =================================
