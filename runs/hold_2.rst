==================================================
Hold 2: macro clocks at their aim, leaf-net chains
==================================================

Release 1.1 kept 4,609 hold buffers against its target of 2,450. About
950 sat on the inputs of four frame banks whose gated clocks arrived 60
to 80 ps after their aim, and about 2,700 on shift links
(``runs/hold_1.rst``, section 4). Two changes of the tree stage act on
these causes, and this record gives the two routed layouts made with them.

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
8.29 ps with the macro chains and to 11.20 ps with the restitch. Run
hold-2 routed both together, and run hold-3 the restitch alone.

2. Runs
=======

Run hold-2 was made in a working build that held a copy of release-11b's
build, at the flow inputs of commit ea9538a, by ``make THREADS=8
finish``. The tree, global-route, route, routed hold repair, setup ECO and
final stages were redone, in 6 min 55 s. The own checks ``views``,
``views-check``, ``stage-slack``, ``flow-checks``, ``vt-share``,
``utilization``, ``clock-tree`` and ``scan-flush`` then passed on it.

Run hold-3 was made in the build of the restitch's global-route trial
(``runs/scan_links_2.rst``, run scan-links-2), at the flow inputs of
commit fc07a2d, by ``make THREADS=8 finish``, which redid the route,
routed hold repair, setup ECO and final stages. Its views, per-stage
slack table and picture were then written by ``make views stage-slack``
and committed (commit 77863d5). Its own checks were left to the release
run.

The restitch of hold-2 printed the following lines in the tree stage's log.
That of hold-3 gave the same link counts with 88.9 um of added QN to SI
wire::

   Scan restitch: 20145 links, 6536 across leaf nets before, 1218 after.
   Scan restitch: QN to SI wire 38945.3 um before, 39028.1 um after, +82.8 um added.
   Scan restitch: port wire 4225.0 um before, 6409.0 um after, 67 unloaded buffers removed.

3. Results
==========

The hold buffers of the final netlist, counted by ``flow/hold_paths.py``
by the kind of path they reach, are given in the following table.

==================  ===========  ======  ======
Hold buffers        release-11b  hold-2  hold-3
==================  ===========  ======  ======
macro input         947          212     810
functional          658          562     666
shift               2,691        528     517
through logic       313          118     364
total               4,609        1,420   2,357
==================  ===========  ======  ======

The layout figures are given in the following table. Slack is the flow's
own final report at SS and FF, before the sign-off command.

====================================  ===========  ===========  ===========
Figure                                release-11b  hold-2       hold-3
====================================  ===========  ===========  ===========
worst setup slack, flow, SS           +20.05 ps    +23.59 ps    +21.26 ps
worst hold slack, flow, FF            +6.02 ps     +8.25 ps     +8.10 ps
routed hold repair                    43 buffers   15 buffers   45 buffers
setup ECO                             0 swaps      0 swaps      0 swaps
global route free of overflow         seed 1       seed 3       seed 3
placed standard cells                 95,362       92,269       93,545
SLVT cells, final netlist              10,794       18,203       18,645
register clock skew, clk at SS        28.88 ps     28.52 ps     not run
macro clock pins, clk at SS           190.96 to    164.51 to    not run
                                      254.24 ps    205.13 ps
idle standard-cell power, TT          1.06 mW      1.485 mW     not run
====================================  ===========  ===========  ===========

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

In hold-2, every macro clock pin lay within 15 ps of its aim at SS after
the tree.
The aims at global route move with the registers, by up to 9 ps. Once
routed, the long chains over the banks are faster than the tree stage's
placement estimate, so six pins arrive 17 to 48 ps early at global route,
and the routed arrivals span 164.51 to 205.13 ps. An early macro clock
lengthens the read paths, which have over 400 ps to spare, and shortens
the write paths, whose worst slack at global route is 66.9 ps.

4. Idle power of hold-2
=======================

``make power-windows`` on hold-2 failed its idle limit, with 1.485 mW of
standard-cell power in the idle window against 1.40 mW (release-11b:
1.06 mW). The report splits the rise as follows::

   idle clock tree to the gates            1.0067 mW  67.81 %   (release-11b 0.7183 mW)
   idle leakage                            0.3577 mW  24.09 %   (release-11b 0.2322 mW)
   FAIL idle cells: 1.4846 mW, at most 1.4000 mW allowed

The macro chains of hold-2 end in each bank's gate, so their buffers lie
ahead of the gate and toggle in every idle cycle, which the candidate's
chains, headed by the gate, did not. The leakage rose with the SLVT cells
that the tree stage's setup repair chose after the restitch. The macro
chains were therefore taken back to the candidate's (commit 1c0176b), and
the restitch alone was kept, with run hold-3 as its layout.

5. Not met or not checked
=========================

- In the kept layout, four frame banks' clocks still arrive 60 to 80 ps
  after their aim, as in release-11b, and 810 hold buffers sit on macro
  inputs. A chain that reaches the aim with its gate at the head, so that
  nothing ahead of the gate toggles in idle, was not tried.
- In hold-2, six macro clock pins arrived 17 to 48 ps before their aim
  at global route and after routing, since the chains were timed on the
  tree stage's placement estimate.
- The setup repair of the tree stage works harder after the restitch, so
  the SLVT cells rise from 10,794 to 18,645 (hold-3) and the cells'
  leakage at TT rose from 137 to 199 uW in hold-2 (a report without
  activity on both final databases).
- The global route needs its third seed to end free of overflow.
- Hold-3's own checks, idle power and sign-off figures come from the
  release run of its commit (``runs/release_1_1.rst``), not from this
  record.
