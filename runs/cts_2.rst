=====================================================
cts-5 to cts-8: clock insertion delay of clk
=====================================================

1. Miss
=======

On the route-2 layout (``LANES`` = 32) the latest register clock pin of
``clk`` arrived 301.1 ps after the clock port at SS without derates, 1.1 ps
over the 300 ps of the specification, section 13, and the arrival spread
was 26.2 ps. Three earlier trial trees changed settings of the tree builder
(a BUFx24 root, 40 ps of skew, 40-register clusters) without a reading of
the paths, and all came out longer.

Every figure below comes from ``make clock-paths`` (``flow/clock_path_report.tcl``)
and ``make clock-tree`` on the final database of the run named. The report
walks back from the latest and the earliest register clock pin to the port
and gives the delay of each wire and each cell at SS with the extracted
parasitics and no derates. Each run is a whole flow from synthesis to the
final GDS, so its placement differs from the others and a few picoseconds
of each difference are placement noise.

2. Reading of the latest path
=============================

The following table splits the latest path of route-2 into its stages.

========================================  ========  ========================
Stage                                     ps        Note
========================================  ========  ========================
``clk`` port to the root buffer           23.6      90 um, port at the south edge
root buffer ``BUFx16f``                   40.1      at the centre of the core
top level to the lane array's gate        38.3      one buffer, 205 um net
lane array gate ``ICGx2``                 33.9      incl. its input wire
four levels under the gate                165.3     3,909 registers
========================================  ========  ========================

The wires of the whole path add to 51 ps and the cells to 250 ps, so the
delay is set by the depth of the path, eight cells of about 31 to 40 ps
each at SS. The earliest register (a ``tlo_`` skid entry, not gated) also
passes eight cells, three of them single-load buffers that the tree builder
adds to balance the ungated branch against the gated ones. Every branch
therefore takes the depth of the deepest gated subtree, the one under the
lane array's gate.

At ``LANES`` = 16 (run trial-16 in ``runs/sizing.rst``) the lane array
holds half the registers and its subtree is one level shallower. The
insertion delay falls to 282.1 ps and the spread rises to 32.4 ps. The
latest path is then the frame writer's, whose 848 registers lie in two
regions 89 um apart (the stream skid at the south edge and the bank write
words at the north banks). Its gate stands between them, reached by a
116 um branch of the top level, and under it a 78 um branch reaches the
south region.

=========================================  ========  =======================
Stage (trial-16)                           ps        Note
=========================================  ========  =======================
``clk`` port to the root buffer            24.0      87 um
root buffer ``BUFx16f``                    38.7
two top-level buffers to the writer gate   86.2      116 um branch to the west
frame writer gate ``ICGx2``                27.9
three levels under the gate                105.4     78 um branch to the south
=========================================  ========  =======================

The clock gates of six units have their registers in two regions more than
80 um apart. The frame store's are the extreme case, 1,025 registers at
each bank group, 210 um apart, with one gate between the groups.

3. Attempts
===========

The following table gives each attempt with its reason, all at
``LANES`` = 16. Setup and hold are the final report's worst slack at SS.

========  ==========================================  =========  ========  =======  =======
Run       Change and reason                           Insertion  Spread    Setup    Hold
========  ==========================================  =========  ========  =======  =======
trial-16  none (the route-2 scripts)                  282.05     32.39     +9.59    +7.99
cts-5     a gate for each of two register regions      283.38     27.23     +9.63    -1.45
          (units other than those gated from a port)
cts-6     cts-5 and the port-gated units too, with    275.79     28.09     +13.94   +14.35
          20 ps of hold margin
cts-7     cts-6 with up to four regions a unit        279.54     30.30     +16.08   +12.62
========  ==========================================  =========  ========  =======  =======

cts-5 splits the registers of each gate into two regions by their
positions and, when the two centres lie more than 80 um apart with at
least 64 registers in each, adds a copy of the gate with the same inputs
for the second region (``flow/pre_cts.tcl``). Six gates were split. The
spread fell by 5 ps, but the frame writer's gate was left out, because the
earlier script kept a gate with an enable from an input port beside its
enable logic, and the writer path stayed the latest at 283.4 ps.

The writer gate's enable from ``frm_tvalid`` keeps 333 ps of slack on the
cts-5 layout, so the exception had no cause left, and cts-6 splits that
gate too. The latest path became a branch of the mosaic's second region at
275.8 ps. cts-6 also raised the hold margin of the repairs from 10 to 20 ps
after the scan-in path ``u_mosaic.u_tli_skid.entry0[71]/SI`` of cts-5 lost
11.3 ps of hold between the global-route estimate and the routed
extraction, ending at -1.45 ps at SS. That is not a clock tree change and
does not move the insertion delay.

cts-7 splits each region once more. Three more gates were added, the top
level needed one more buffer level to reach ten more gate inputs, and the
latest path (the writer's north region) came to 279.5 ps. It was not kept.

The chains that hang the macro clock pins on the tree were also changed
in cts-5. The chain to bank 1 of trial-16 was laid on a straight line
across bank 5, so legalization pushed its buffers to the far edge of that
macro and left 56 um of unbuffered wire, 62.9 ps of slew at TT against the
60 ps limit of the flow. Drivers whose line crosses a macro are no longer
taken, and the worst clock pin slew at TT is 48.8 ps in cts-6.

4. Result
=========

cts-6 is kept. The insertion delay of ``clk`` at SS moves from 301.1 ps
(route-2, ``LANES`` = 32) to 275.8 ps, of which about 19 ps come from the
smaller lane array and 6 ps from the region gates. The arrival spread is
28.1 ps against the 35 ps of section 13. The figures of the final layout
stand in ``runs/signoff_4.rst``.

Not tried: a stronger clock gate in place of ``ICGx2`` (each gate is now
followed by a buffer of 25 to 35 ps), wider clock trunk wires (the port
wire alone costs 19 to 24 ps), and moving the clock port. None of them is
needed for the limit at ``LANES`` = 16.

5. After the reset handshake change
===================================

The third RTL freeze (``runs/rtl_freeze.rst``) changed 119 cells of the
netlist, and the layout that followed (run signoff-5, ``runs/signoff_4.rst``)
placed differently. Its latest register clock pin of ``clk`` arrived
302.82 ps after the port at SS, against the 300 ps of the specification,
section 13, with a spread of 33.61 ps. The following table compares the
latest path with that of cts-6.

=======================================  ==========  ==========  ================================
Stage                                    cts-6 (ps)  signoff-5   Note (signoff-5)
                                                     (ps)
=======================================  ==========  ==========  ================================
port to the clock gate's pin             89.4        142.1       root at the port, three buffers
clock gate ``ICGx2``                     25.8        36.2
levels under the gate                    160.2       124.1       three buffers
leaf wire                                0.4         0.4
total                                    275.8       302.8       mosaic, first region
=======================================  ==========  ==========  ================================

In cts-6 the tree builder put the root buffer at the centre of the core
and fed the gates from one level below it. In signoff-5 it put the root at
the port and built two more levels above the leaves (path depth 7 to 9,
against 6 to 7 in cts-6), so every gate is reached 53 ps later. The
depth is the tree builder's own choice, which the flow does not set, so
the attempts below take the cell delay down instead. Each is a whole run
from the tree step on the signoff-5 netlist, in a build folder of its own.

========  ================================================  ==========  ======  ==================
Run       Change and reason                                 Insertion   Spread  Result
========  ================================================  ==========  ======  ==================
cts-9     leaves aim at 48 ps of slew, 4/5 of the 60 ps     270 to 284  .       stopped, see below
          limit, in place of the libraries' 37.5 ps, for    at the
          fewer leaves and levels                           tree step
cts-10    the 27 buffers above the gates swapped to SLVT,   278.58      35.30   spread over 35 ps
          which are shared by every path
cts-11    every buffer of the tree in SLVT                  251.37      25.12   kept
========  ================================================  ==========  ======  ==================

cts-9 left no tree net near the east frame banks. With a chain path of
one bend allowed, their clock pins were reached 110 to 180 ps after their
aim, and the east frame store gate's clock pin had 63.6 ps of slew at TT,
so the flow stopped at its clock slew check. cts-10 moved the ungated skid
registers at the south edge forward with the top levels, and the spread
rose to 35.30 ps. In that run the repair also drove ``scan_out[5]``
through an inverter, which the flow's scan check rejects, because it
follows buffers only. That did not occur in cts-11.

cts-11 builds the tree from the SLVT buffers of the same sizes
(``flow/config.mk``). The tree step reports a latency of 241.9 to 256.1 ps
with 734 leaf buffers. On the final database the insertion delay of
``clk`` is 251.37 ps at SS (spread 25.12 ps), 192.82 ps at TT and
162.36 ps at FF. ``make flow-checks`` reads +10.74 ps of setup slack at SS
and +10.30 ps of hold slack at FF, and 10.41% of the cells are SLVT. The
sign-off run of this layout is signoff-6 (``runs/signoff_4.rst``).
