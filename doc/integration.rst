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
LPDDR5-5500 x32 channel. The bounds in ``rclk`` cycles (Koblenz-EFOV
Interface, section 4.2) hold at the rated clocks, ``clk`` at 727 ps and
``rclk`` at 5 ns, with any phase between them. Both clocks must run while their
reset is low, because every reset inside the block is synchronous. The clock
trees of the block are its own, and the port budgets below count from their
mean arrival, so the chip must deliver each clock to its pin without further
balancing against the block's registers.

The insertion delay from each clock pin to the block's register clock pins,
for the SoC's clock balancing, is given in the following table. It was
measured by ``make clock-tree`` on the final layout of run release-122d
(release 1.2.2), with extracted parasitics and without derates.

======  ========  =============  ===========  ===========
Corner  Clock     Earliest (ps)  Latest (ps)  Spread (ps)
======  ========  =============  ===========  ===========
SS      ``clk``   237.5          258.2        20.7
SS      ``rclk``  86.0           86.8         0.8
TT      ``clk``   183.1          201.4        18.3
TT      ``rclk``  62.7           65.5         2.8
FF      ``clk``   151.5          171.2        19.7
FF      ``rclk``  49.2           53.7         4.5
======  ========  =============  ===========  ===========

The port budgets count from the mean arrival at the registers as the
sign-off command computes it, 242.2, 187.4 and 158.3 ps for ``clk`` and
83.6, 61.5 and 48.7 ps for ``rclk`` at SS, TT and FF (run release-122d).

The ten SRAM clock pins hang on the ``clk`` tree and arrive at 196.5 to
273.3 ps at SS (run release-122d). They are not balanced with the
registers, and the paths to and from them are timed with these arrivals.
Each tile buffer is clocked from the mosaic's clock gate itself, never
from a region copy of it.

From release 1.1 each frame bank's clock pin is driven through a clock
gate of its own, enabled by the bank's chip enable, so a bank's clock pin
toggles only in cycles that write or read it, and none toggles while the
block is idle. The gate heads the bank's buffer chain, taken from the
free ``clk`` tree. The aim of each SRAM clock pin is the mean arrival at
the registers that it talks to. In run release-122d six of the ten pins
lie more than 15 ps from their aim at SS. Frame banks 0, 2 and 6 arrive
21.8, 56.0 and 58.3 ps late, frame bank 1 16.5 ps early, and the tile
buffers 67.3 and 64.7 ps late. The other four banks lie within 11.4 ps of
their aim. Scan shift opens every gate through ``scan_en``.

2. Resets
=========

``rst_n`` and ``rrst_n`` are asynchronous, active low, and synchronized inside
the block. Their minimum lengths are 8 ``clk`` cycles and 4 ``rclk`` cycles,
derived in the Koblenz-EFOV Specification, section 14.2. At power-up both must
stay low until both clocks run. No order between the two resets is required,
and either can be asserted alone at any time. What each reset alone does at
the ports is given in the following table (Koblenz-EFOV Interface, section
7.2, has every case).

+-------------------+----------------------------------------------------------+
| Reset             | Outcome at the ports                                     |
+===================+==========================================================+
| ``rst_n`` alone   | Every stream ``tready`` and ``tvalid`` output is low     |
|                   | within 4 ``clk`` cycles of the fall and until the        |
|                   | internal reset ends, and no stream transfer completes in |
|                   | that time. The frame and the tiles in flight are         |
|                   | dropped, and every register returns to its reset value,  |
|                   | so ``ENABLE`` is 0. A register access completes, on the  |
|                   | reset values if it was not yet performed.                |
+-------------------+----------------------------------------------------------+
| ``rrst_n`` alone  | The register port's handshake and ``irq_frame_done``     |
|                   | are reset, and a read in flight is dropped. A write      |
|                   | already taken is performed once or not at all. Stream    |
|                   | transfers and the compute side are not affected. A       |
|                   | request raised after the rise is taken at the latest at  |
|                   | the fifth ``rclk`` edge.                                 |
+-------------------+----------------------------------------------------------+

``rst_n`` must also reset the adapter's tile logic (section 3). The register
master must hold ``reg_req`` low while ``rrst_n`` is low, which is simplest
when it shares that reset, and must repeat an access that the reset cut.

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
|                              | on ``tlo_``. A read of one tile may be       |
|                              | answered ahead of an unfinished write of     |
|                              | another (Koblenz-EFOV Interface, section     |
|                              | 3.5).                                        |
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
|                              | ``rrst_n`` alone does not concern the        |
|                              | adapter.                                     |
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

The Liberty models give the port timing at each corner, as summarized in the
following table (``make views-check`` in run release-122d). The clock-to-output
arcs count from the clock pin, so they include the insertion delay of
section 1, and each output has an early and a late arc.

======  =============================  ==========================
Corner  Clock-to-output, outputs (ps)  Minimum period, ``clk``
======  =============================  ==========================
SS      187.1 to 855.5                 710.3 ps
TT      130.6 to 578.1                 510.4 ps
FF      98.4 to 450.2                  411.6 ps
======  =============================  ==========================

The largest entry at SS belongs to ``scan_out[0]`` (855.5 ps), which only
shift uses. The largest entry of a functional output is 828.5 ps
(``dsc_tdata[51]``), read from the SS model's tables.

The views are written from constraints without a driving cell on any
port, so their arcs hold for the transition that the chip's own clock tree
delivers at ``clk`` and ``rclk``, from an ideal edge up to the tables'
319 ps. The block meets 727 ps both with an ideal clock edge (the views
and the models) and with the specification's driver on every port (the
sign-off command). The hand-off netlist and SPEF, timed with the ``func``
and ``shift`` SDC at SS, TT and FF (``make views-read``), show no negative
setup or hold slack.

The models' setup, hold and clock-to-output arcs read at most 3 ps better
and at most 5 ps worse than the routed timing of the same ports, which
``make views-check`` checks on sample ports of every group at SS, TT and
FF, at clock and data transitions of 0 and 30 ps and loads of 0 and 5 fF.
In run release-122d the largest differences were 2.82 ps (setup) and
0.25 ps (hold), as ``make views-check`` reports them. At the tables' index
points the clock-to-output arcs agree within 0.01 ps, and the rest is the
linear interpolation of the tables. The clock-to-output arcs carry the
derates of the constraints (``runs/views_2.rst``, section 3). Within the
block, the registers at the ports are clocked within 11.6 ps of the
mean arrival at SS, TT and FF (port skew, run release-122d). Hold inside a
block read 4 to 6 ps worse in flat timing than alone on other ASAP7
designs, so a chip-level check of hold at the block's ports should use
flat timing with the block's netlist and SPEF.

5. Pins
=======

The pins are placed by side, as listed in the following table. The LEF holds
their exact positions.

======== ================================================================ ===== =====
Side     Pins                                                             Layer Count
======== ================================================================ ===== =====
south    ``frm_*``, ``tli_*``, ``tlo_*``, ``dsc_*``, ``clk``, ``rst_n``   M5    462
south,   ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``               M5    49
east end
west     ``reg_*``, ``irq_frame_done``, ``rclk``, ``rrst_n``              M4    78
======== ================================================================ ===== =====

The streams face the NoC adapter on the south side, and the register port
faces the register master on the west side.

6. Power
========

The supply pins ``VDD`` and ``VSS`` are the block's straps on M8 and M9, 1.6 um
wide at a pitch of 10.8 um for each net. Signals use M1 to M7 only, so M8 and
M9 over the block carry power alone.

The block is fed from supply bumps of 16 um that stand directly on its M9
straps. VDD and VSS bumps each lie on a grid of 64.8 x 60 um, staggered
against each other, as given in the following table (coordinates of the
first bump's centre from the die's lower left corner). Chip integration must
place bumps at least this densely over the block, or feed every strap at a
finer pitch.

========== ===================== ========== ========= ====================
Net        First bump (um)       x pitch    y pitch   Bumps over the block
========== ===================== ========== ========= ====================
``VDD``    (16.2, 30.0)          64.8 um    60 um     15
``VSS``    (48.6, 60.0)          64.8 um    60 um     12
========== ===================== ========== ========= ====================

The power and the static IR drop of the final layout are given in the
following table (run release-122d and its ``make power-windows``). The
workload is the testbench's sustained run at TT. The drop rests on the
sign-off command's power of that workload, whose macro share comes from the
macros' Liberty views, well above the 4 mW a frame bank and 1.5 mW a tile
buffer that the specification assumes. Each frame bank and each data entry
of the stream skid buffers has its own clock gate, so in the idle window no
macro clock pin toggles and the macros take their leakage alone.

============================================  ===============================================
Figure                                        Value
============================================  ===============================================
power over the whole workload                 65.5 mW
current of each rail, mean over the workload  94 mA at 0.7 V
mean current a bump                           6.2 mA (VDD, 15 bumps), 7.8 mA (VSS, 12 bumps)
full-load standard-cell power                 18.95 mW
idle standard-cell power                      1.03 mW (5.46% of full load)
macros in the idle window                     1.29 mW (leakage), no clock pin toggling
unknown activity, full and idle window        0.00% and 0.00%
static IR drop, VDD                           1.48% (10.4 mV)
static IR drop, VSS                           1.97% (13.8 mV)
============================================  ===============================================

The 3% limit of the specification is the block's share of the chip's drop
budget, counted from the bumps above. The drop in the SoC's grid above the
bumps, the bumps and the package adds to it and must be budgeted by chip
integration, so a chip that feeds the block more sparsely than the table
above also takes a larger drop inside the block.

7. Scan
=======

The block has full scan on 24 chains, listed in the following table. Scan
shift runs at 100 MHz on both clocks with ``scan_en`` high. ``scan_en`` also
opens every clock gate, and it must be low in functional operation. The
kit's scan flops have only an inverted output, so each chain inverts at
some flops. The chains are stitched by location after placement and
reordered after the clock tree, so that the flops of one clock leaf net
follow each other. The flow writes the final order of each chain with the
netlist (``build/flow/scan_chains.txt``).

Scan shift overwrites the words held in the stream skid buffers and the
handshake of the register port. A scan test must be followed by ``rst_n`` and
``rrst_n``, low at the same time, before any port is used (Koblenz-EFOV
Interface, sections 1 and 7.2).

======== ============ =============================== ========================
Chains   Clock        Flops a chain                   Ports
======== ============ =============================== ========================
0        ``rclk``     83                              ``scan_in[0]``,
                                                      ``scan_out[0]``
1 to 23  ``clk``      873 or 874                      ``scan_in[23:1]``,
                                                      ``scan_out[23:1]``
======== ============ =============================== ========================

``make scan-flush`` shifts a pattern through every chain of the final
netlist (0 failures, 24 chains, 20,172 registers, run release-122d).

8. Hand-off views
=================

The block is handed over with the views listed in the following table, all
written by ``make views`` into ``build/views/`` from the final database. The
LEF and the Liberty models are also kept in ``views/``, and the sign-off
run checks that they equal what ``make views`` writes.

============================== =========================================== ==========================
View                           Contents                                    Target
============================== =========================================== ==========================
GDS                            the routed block, macros merged as empty    ``make views``
                               cells
LEF                            abstract with pins, the M8 and M9 supply    ``make views``
                               straps, and obstructions over M1 to M9
                               that leave every pin shape clear
Liberty                        timing models at SS, TT and FF, one         ``make views``
                               corner per file, each written in a session
                               of its own
netlist and SPEF               the final netlist and its extracted         ``make views``
                               parasitics
SDC                            one file for each mode, ``func`` and        ``make views``
                               ``shift``, without port drivers
router trial of the LEF        test top around the block, routed on M2     ``make abstract-route``
                               to M7, 0 violations and every net routed
clock tree arcs                models' clock tree arcs against the routed  ``make views-clock-arcs``
                               tree at SS, TT and FF
power figures                  idle and full-load power from the workload  ``make power-windows``
                               at TT
warp-blend latency             as measured by the testbench on the RTL     ``make tb-run``,
                               and on the final netlist                    ``make warp-latency-final``
per-stage slack                worst slack of each normalizer and          ``make stage-slack``
                               warp-blend stage, routed database at SS
============================== =========================================== ==========================

``make views-read`` loads the netlist, SPEF and SDC with the Liberty of one
corner, a corner and a mode per session, as a chip-level timer would
(``runs/views_1.rst``).

The LEF's obstructions cover M1 to M9 over the whole outline except each
pin shape, grown on its layer by the spacing that the layer's spacing
table asks beside a wide shape, because the router spaces a wire from an
obstruction by the obstruction's own width. The cut-out is 0.072 um around
the signal pins on M4 and M5 at the outline, and 1.0 um beside the 1.6 um
supply straps on M8 and M9, which cross the block. The 1.0 um gap between
a VDD and a VSS strap is left open.

``make abstract-route`` places the block from its LEF in a test top 40 um
larger on every side, joins each of the 589 signal pins to a pin on the
die edge and routes the top on M2 to M7 with the router of the flow. On
the LEF of ``views/``, written from the release 1.2.2 database, every net
was routed with 0 design rule violations in run release-122d, where the
cut-outs of the minimum spacing left 1,586 on the release 1.1 database
(run record Views 3, section 2). No supply
connection to the straps was routed, so the cut-outs on M8 and M9 rest on
the spacing table alone.

The models' clock tree arcs (``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk`` and ``rclk``) give the earliest and
latest arrival at the register and SRAM clock pins with the derates of the
constraints, as the clock-to-output arcs do. The min arc carries the early
cell and net derate and the max arc the late one, so a chip-level timer
must not derate the block's arcs again. ``make views-clock-arcs`` compares
them with the derated routed tree at SS, TT and FF. In run release-122d
all 72 arcs agreed within 0.21 ps at every corner, clock, edge and port
transition.

9. Spare cells and revision ties
================================

The block holds spare cells for metal-only changes, in clusters of 16
cells on a grid of 12 by 8 points over the core, 25.01 um apart. The
mix, the naming and the rules are given in the Koblenz-EFOV Specification,
section 18. A cluster is named by its grid column and row
(``spare_c06_04_nand2_1``), and it stands in one row as close to its grid
point as the taps and macros allow. Grid points on a macro or its halo
that would put a second cluster within 12.5 um of another are dropped.
The layout of release 1.2.2 holds 1,136 spares in 71 clusters, 1.22% of
the placed standard cells, none of them used, and every functional cell
lies within 19.9 um of a spare of each kind (run release-122d).

Every spare input is tied to the cluster's TIELO, every output is open,
and the TIEHI output is free for an edit. A change that uses a spare
moves the spare's input pins from the TIELO net to the signals it needs
and connects its output. The spares, except the flops, and their tie
nets carry dont_touch in the database, so a repair or ECO script must
clear it on the cells that it uses.

The 16 revision ties stand in one row at y = 26.46 um from x = 108.216 to
110.808 um, in bit order, each bit's TIEHI to the west of its TIELO. The
flow writes the site of every tie to
``build/flow/efov_revision_sites.txt``. To change bit N of the revision,
the net ``u_regs.gen_revision[N].u_bit.value`` is moved from the output
of the tie it uses to the output of the other tie of the same pair
(``u_tie_high`` drives H, ``u_tie_low`` drives L). At REVISION 0x02,
bit 1 uses its TIEHI and bits 0 and 2 to 7 their TIELO.

Release 1.2.2 is a new layout, so every mask differs from those of
releases 1.2 and 1.2.1.

10. Measured figures
====================

The figures that depend on the implementation are listed in the following
table, from the final layout of run release-122d (release 1.2.2), made by
``make signoff`` from a clean checkout (``runs/release_1_2_2.rst``).

==========================================  ===================================
Figure                                      Value
==========================================  ===================================
core outline                                300.13 x 200.07 um
die outline and area                        304.452 x 204.390 um, 62,226.9 um^2
synthesized cells, registers                80,886 and 20,172
placed standard cells, hold buffers         92,300 and 1,662
spare cells, revision tie cells             1,136 and 16
setup slack at SS, func and shift           +28.8 ps and +5,391 ps
hold slack, worst corner                    +5.8 ps (FF)
clock insertion delay, clk at SS            258.20 ps, spread 20.69 ps
port skew, clock pin slew at TT             11.6 ps and 29.6 ps
idle and full-load standard-cell power, TT  1.03 and 18.95 mW (5.46%)
static IR drop, VDD and VSS                 1.48% (10.4 mV) and 1.97% (13.8 mV)
SLVT share of cells                         13.10%
warp-blend latency, RTL and final netlist   17 and 17 cycles
search and longest pass, in cycles          16,367 and 52,848 (51 tiles)
==========================================  ===================================

11. Estimates
=============

The macros inside the block have a typical-only Liberty view and no layout.
Every figure that depends on them is therefore an estimate: the timing of
paths to and from the frame banks and tile buffers at SS and FF, the
block's SS and FF timing models, the macros' share of the workload's
65.5 mW, the rail currents and the static IR drop. The
standard-cell power comes from a simulation without cell delays, so it
leaves glitch power out. The merged GDS holds the macros as empty cells,
which chip integration must replace with the macros' layout.

12. Open points
===============

The following points stay open at release 1.2.2, each recorded in the
runs named.

- The LEF's cut-outs beside the M8 and M9 straps rest on the spacing
  table, since no supply connection to the straps was routed (run record
  Views 3, section 2).
- The bench bounds the first register request after ``rrst_n`` through
  ``reg_ack``, so a take one or two ``rclk`` edges past the fifth edge is
  not seen (Koblenz-EFOV Design Review, row R21).
- The frame banks' clock pins are not at their aim. Six of the ten SRAM
  clock pins lie more than 15 ps from it at SS, and 264 hold buffers sit
  on macro inputs (``runs/bank_clocks_2.rst``, ``runs/release_1_2_2.rst``).
- At a release, where the design's own bench counts alone, the frame
  store's read-enable OR survives as a mutant (``runs/release_1_2.rst``).
