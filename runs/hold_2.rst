===================================================
Hold 2: macro clocks at their aim and leaf-net chains
===================================================

Release 1.1 kept 4,609 hold buffers against its target of 2,450. About
950 sat on the inputs of four frame banks whose gated clocks arrived 60
to 80 ps after their aim, and about 2,700 on shift links
(``runs/hold_1.rst``, section 4). Two changes of the tree stage act on
these causes, and this record gives the routed layout that carries both.

1. Changes
==========

The macro clock chains of ``flow/post_cts.tcl`` follow an L-shaped path
from the tree net they tap to the macro's clock pin, with an SLVT
BUFx12f every 80 um and the last stage beside the pin. Each frame bank's
own clock gate is that last stage and is sized to ICGx8DC in SLVT, so the
pin stays on its unit's gate (``runs/bank_clocks_1.rst``).

After the tree is built and before any repair, ``flow/scan_restitch.tcl``
reorders each scan chain so that the flops of one clock leaf net follow
each other. Each chain keeps its flops and ports. Links whose flops share
a leaf net share nearly the whole clock path and need no hold buffer
(``runs/scan_links_1.rst`` and ``runs/scan_links_2.rst``). The links
across leaf nets fell from 6,536 to 1,218, with 83 um more wire between
QN and SI pins and 2,184 um more between the chain ends and the scan port
buffers.

Each change alone cost setup slack at global route: 17.98 ps fell to
8.29 ps with the macro chains and to 11.20 ps with the restitch. Neither
was routed alone. Run hold-2 routed both together.

2. Run
======

Run hold-2 was made in a working build that held a copy of release-11b's
build, at the flow inputs of commit ea9538a, by ``make THREADS=8
finish``. The tree, global-route, route, routed hold repair, setup ECO and
final stages were redone, in 6 min 55 s. The own checks ``views``,
``views-check``, ``stage-slack``, ``flow-checks``, ``vt-share``,
``utilization``, ``clock-tree`` and ``scan-flush`` then passed on it.

The restitch printed the following lines in the tree stage's log::

   Scan restitch: 20145 links, 6536 across leaf nets before, 1218 after.
   Scan restitch: QN to SI wire 38945.3 um before, 39028.1 um after, +82.8 um added.
   Scan restitch: port wire 4225.0 um before, 6409.0 um after, 67 unloaded buffers removed.

3. Results
==========

The hold buffers of the final netlist, counted by ``flow/hold_paths.py``
by the kind of path they reach, are given in the following table.

==================  ===========  ======
Hold buffers        release-11b  hold-2
==================  ===========  ======
macro input         947          212
functional          658          562
shift               2,691        528
through logic       313          118
total               4,609        1,420
==================  ===========  ======

The layout figures are given in the following table. Slack is the flow's
own final report at SS and FF, before the sign-off command.

====================================  ===========  ===========
Figure                                release-11b  hold-2
====================================  ===========  ===========
worst setup slack, flow, SS           +20.05 ps    +23.59 ps
worst hold slack, flow, FF            +6.02 ps     +8.25 ps
routed hold repair                    43 buffers   15 buffers
setup ECO                             0 swaps      0 swaps
global route free of overflow         seed 1       seed 3
placed standard cells                 95,362       92,269
SLVT share of cells                   10.2%        19.73%
register clock skew, clk at SS        28.88 ps     28.52 ps
register insertion, clk at SS, max    244.38 ps    248.93 ps
macro clock pins, clk at SS           190.96 to    164.51 to
                                      254.24 ps    205.13 ps
====================================  ===========  ===========

The clock arrivals at the ten macro clock pins, with their aims, are given
in the following table at SS, from ``flow/macro_clocks.tcl`` on the tree
database (after the tree stage's repair) and on the global-route database
of hold-2. A miss is the arrival less the aim.

===============  ======  ==========  ==========
Macro            Aim     Miss, tree  Miss, GRT
===============  ======  ==========  ==========
frame bank 0     225.9   -9.1        -48.3
frame bank 1     226.2   -13.6       -23.7
frame bank 2     212.4   +1.3        -38.6
frame bank 3     210.2   +6.1        -1.1
frame bank 4     224.0   -8.3        -19.4
frame bank 5     226.3   -0.2        -17.7
frame bank 6     211.4   +3.3        -29.5
frame bank 7     211.0   +7.6        -1.4
tile buffer 0    217.3   +13.1       +13.1
tile buffer 1    217.0   +0.8        -8.1
===============  ======  ==========  ==========

After the tree every macro clock pin lies within 15 ps of its aim at SS.
The aims at global route move with the registers, by up to 9 ps. Once
routed, the long chains over the banks are faster than the tree stage's
placement estimate, so six pins arrive 17 to 48 ps early at global route,
and the routed arrivals span 164.51 to 205.13 ps. An early macro clock
lengthens the read paths, which have over 400 ps to spare, and shortens
the write paths, whose worst slack at global route is 66.9 ps.

4. Not met or not checked
=========================

- At global route and after routing, six macro clock pins arrive 17 to
  48 ps before their aim, since the chains are timed on the tree stage's
  placement estimate. This was not mended.
- The setup repair of the tree stage worked harder after the restitch, so
  the SLVT share rose from 10.2% to 19.73% (limit 28%) and the cells'
  leakage at TT from 137 to 199 uW (a report without activity on both
  final databases).
- The global route needed its third seed to end free of overflow.
- The equivalence of the ICGx8DC bank gates with the RTL's gates rests on
  the sign-off command's ``rtl`` and ``equiv`` checks of the release run.
