=================================================
Bank clocks 2: gate-headed chains timed on routes
=================================================

Release 1.1 feeds each frame bank's clock pin from a chain headed by the
bank's own clock gate, laid on a straight line that no macro may cross.
Banks 0, 2, 4 and 6 could only be fed from the channels between the bank
columns, and their clocks arrive 40 to 56 ps after their aim on the
routed layout, with 810 hold buffers on macro inputs. The chains of run
hold-2 reached the aim with the gate at the tail, so their buffers
toggled in idle (``runs/hold_2.rst``). This record keeps the gate at the
head and times the chains on global-route parasitics.

1. Change
=========

``flow/post_cts.tcl`` builds each chain as follows.

- The chain follows the L-shaped path of hold-2 from the tap on the tree
  to the pin, with a BUFx12f every 80 um and the last one beside the pin.
- A frame bank's own gate stands first, at the tap, sized to ICGx8DC in
  SLVT. Every chain buffer lies behind it. The tile buffers, which have no
  gate of their own, keep the hold-2 chain.
- Each trial is timed with both SLVT and LVT buffers, since a tap alone
  leaves steps of 10 to 20 ps between arrivals.
- The trials are timed on the placement estimate. After every macro has
  its chain, the whole block is routed once (``global_route``) and each
  aim, tap arrival and pin arrival is read with global-route parasitics.
  The next pass maps each trial onto the routed figures with the tap's
  routed arrival and the ratio of routed to estimated chain delay that the
  macro's last chain showed. A chain within 6 ps of its aim stays, and at
  most six passes are made.

The placement estimate prices the long chains up to 60 ps slower than the
global route (frame bank 6 in the last pass of 2c, 274.3 ps estimated and
214.1 ps at global route), which is why the hold-2 chains, timed on it,
came out early.

2. Runs
=======

All runs were made in a copy of release-11c's build with ``make THREADS=4
cts grt``, which redid the tree and global-route stages on the release
placement. Runs 2c and 2d were then routed with ``make THREADS=4
finish``. The hook of 2c is that of commit e02f149, and that of 2d is
``flow/post_cts_gate_chains.tcl``. ``flow/macro_clocks.tcl`` gave the aims, arrivals and bank
path slack on each database, and ``flow/hold_paths.py`` the hold buffers
of netlists written from them.

==============  ==========================================================
Run             Chain selection
==============  ==========================================================
release-11c     release 1.1 chains (before)
bank-clocks-2a  three passes, every chain rebuilt in each pass
bank-clocks-2b  six passes, chains within 8 ps kept
bank-clocks-2c  six passes, chains within 6 ps kept, SLVT or LVT buffers
bank-clocks-2d  as 2c, and a tile buffer chain never taps the mosaic
                gate's output while a buffered tree net is left
==============  ==========================================================

3. Clock arrivals at global route
=================================

The following table gives the miss of each macro clock pin at SS on the
global-route database (``5_1_grt.odb``), the arrival less the aim in ps.
Runs bank-clocks-2a to 2d are named by their suffix.

==============  ===========  ======  ======  ======  ======
Macro           release-11c  2a      2b      2c      2d
==============  ===========  ======  ======  ======  ======
frame bank 0    +54.3        +18.0   -6.6    -7.2    +11.1
frame bank 1    -13.7        +21.6   +15.5   -8.8    +6.0
frame bank 2    +39.6        +3.6    +6.9    +1.7    -3.9
frame bank 3    -12.9        +2.7    +3.0    +0.4    -1.6
frame bank 4    +44.2        +19.1   +2.3    +2.8    +7.5
frame bank 5    -14.1        +9.0    -0.3    -10.3   +12.2
frame bank 6    +55.9        -6.8    -2.9    -3.7    +3.7
frame bank 7    +6.0         -3.2    -1.6    +2.6    +6.2
tile buffer 0   +50.8        +15.1   +5.9    +6.9    +10.9
tile buffer 1   +47.5        -5.4    +7.7    +14.9   +10.6
==============  ===========  ======  ======  ======  ======

Runs 2c and 2d have every pin within 15 ps at global route, and only
these two were routed. The aims themselves move between global routes. In the
passes of bank-clocks-2c the aims of banks 0, 1, 4 and 5 rose by 13 to
14 ps from pass 4 to pass 5, when only the chains of bank 4 and tile
buffer 1 changed, and a tile buffer chain that taps the mosaic gate's
output moves its own aim by about 8 ps, which run 2d avoids. The tree-stage database, timed on the placement estimate,
still shows the chains of bank-clocks-2c 7 to 47 ps late, and its repair
acts on those figures.

4. Clock arrivals after routing
===============================

The following table gives the aim, the arrival and the miss at SS, and
the miss at FF, on the final database of each run with its extracted
SPEF. The FF aim is formed from FF arrivals in the same way.

==============  ======  ========  ======  =======  ======  ========  ======  =======
Macro           release-11c                        bank-clocks-2c
--------------  ---------------------------------  ---------------------------------
\               Aim     Arrival   Miss    FF miss  Aim     Arrival   Miss    FF miss
==============  ======  ========  ======  =======  ======  ========  ======  =======
frame bank 0    212.0   267.7     +55.7   +49.4    216.7   210.1     -6.6    +21.3
frame bank 1    212.6   202.6     -10.1   +14.2    216.5   211.4     -5.1    +14.9
frame bank 2    211.4   250.8     +39.5   +41.9    207.6   209.1     +1.5    +22.8
frame bank 3    208.2   199.4     -8.7    +14.5    205.2   204.9     -0.3    +21.4
frame bank 4    210.0   251.8     +41.8   +42.9    215.1   216.8     +1.7    +23.3
frame bank 5    212.5   203.4     -9.1    +13.9    216.4   207.1     -9.3    +22.8
frame bank 6    210.0   264.7     +54.7   +49.1    206.7   209.3     +2.6    +20.6
frame bank 7    209.0   217.8     +8.8    +22.4    205.9   205.1     -0.8    +20.7
tile buffer 0   196.1   244.9     +48.8   +45.8    198.5   206.1     +7.6    +25.5
tile buffer 1   196.7   244.1     +47.4   +45.1    198.6   214.7     +16.1   +29.1
==============  ======  ========  ======  =======  ======  ========  ======  =======

Every frame bank of bank-clocks-2c lies within 10 ps of its aim at SS
after routing, and each routed miss lies within 7 ps of the miss at
global route. Tile buffer 1 arrives 16.1 ps late, 1.1 ps outside the 15 ps
window, so the target is missed on one pin.

The following table gives the same figures for bank-clocks-2d.

==============  ======  ========  ======  =======
Macro           Aim     Arrival   Miss    FF miss
==============  ======  ========  ======  =======
frame bank 0    200.3   215.8     +15.5   +25.3
frame bank 1    200.9   210.9     +9.9    +26.3
frame bank 2    210.7   209.3     -1.3    +24.1
frame bank 3    208.3   205.3     -3.0    +20.3
frame bank 4    198.1   212.7     +14.6   +27.6
frame bank 5    200.9   207.1     +6.2    +26.8
frame bank 6    209.4   213.5     +4.1    +24.7
frame bank 7    209.1   208.0     -1.1    +19.4
tile buffer 0   200.4   210.1     +9.8    +26.2
tile buffer 1   200.6   211.2     +10.5   +27.3
==============  ======  ========  ======  =======

In 2d both tile buffers lie within 11 ps, but frame bank 0 arrives
15.5 ps late, 0.5 ps outside the window, and bank 4 14.6 ps late. After
routing the aims of frame banks 0 and 4 fell by about 17 ps from global
route and their arrivals by 10 to 12 ps. The best figure of the two runs is
that of 2d, with every pin within 15.5 ps of its aim at SS.

5. Bank paths, hold buffers and layout
======================================

The following table gives the worst bank path slack at SS from
``flow/macro_clocks.tcl`` (read is from a macro clock pin, write is into a
macro input) on the final databases, the hold buffers of the final
netlists by ``flow/hold_paths.py``, and the flow's own figures.

=======================================  ===========  ===========  ===========
Figure                                   release-11c  2c           2d
=======================================  ===========  ===========  ===========
worst read slack, frame banks (ps)       392.4        425.9        423.6
worst write slack, frame banks (ps)      91.5         70.1         103.3
worst read slack, tile buffers (ps)      364.0        404.3        407.1
worst write slack, tile buffers (ps)     128.6        152.8        136.9
hold buffers on macro inputs             810          446          498
hold buffers, functional                 666          770          769
hold buffers, shift                      517          523          558
hold buffers, through logic              364          209          148
hold buffers, total                      2,357        1,948        1,973
setup slack at GRT, flow (ps)            +11.20       +6.97        +15.97
global route free of overflow            seed 3       seed 1       seed 3
routed hold repair                       45 buffers   3 buffers    5 buffers
setup ECO                                0 swaps      11 swaps     0 swaps
worst setup slack, final, SS (ps)        +21.26       +10.26       +24.59
worst hold slack, final, FF (ps)         +8.10        +7.55        +8.20
placed standard cells                    93,545       93,181       92,598
SLVT cells                               18,645       10,750       17,633
SLVT share                               19.93%       11.54%       19.04%
=======================================  ===========  ===========  ===========

The hold buffers on macro inputs fall from 810 to 446, and the total from
2,357 to 1,948. The setup ECO of bank-clocks-2c started from -16.60 ps at
``u_mosaic.u_warp.pos_u[35]`` and reached +10.26 ps with 11 SLVT swaps,
against none in release-11c. The ``vt-share`` and ``flow-checks`` checks
passed on the builds of 2c and 2d (flow-checks with 0 router DRC
violations in 2d). The SLVT share follows one setup repair of the
global-route stage, not the chains (``runs/slvt_seeds_1.rst``).

6. Decision
===========

Neither routed candidate meets the target of every macro clock pin
within 15 ps of its aim at SS, so the flow keeps the release 1.1 chains
(commit a5bb724). The gate-headed chains stay in
``flow/post_cts_gate_chains.tcl``, which the flow does not source, and
``POST_CTS_TCL`` in ``flow/config.mk`` can name it for a later attempt.
The misses are 0.5 ps (2d, frame bank 0) and 1.1 ps (2c, tile buffer 1),
against 55.7 ps in release-11c, and both runs kept setup, hold and the
router's checks, with 1,948 and 1,973 hold buffers against 2,357.

The remaining error is the drift of the aims, by 10 to 16 ps between
global routes and from global route to the routed layout, which the chain
choice cannot follow. A chain corrected on the routed database, or an aim
read after the global-route stage's own repair, was not tried.

7. What was run and what was not
================================

Run were ``make THREADS=4 cts grt`` for each run, ``make THREADS=4
finish`` for 2c and 2d, then ``make vt-share`` and ``make THREADS=4
flow-checks`` on each of them, and ``flow/macro_clocks.tcl`` and
``flow/hold_paths.py`` on the tree-stage, global-route and final
databases. The figures of release-11c come from the same scripts on the
copy of its build before the runs.

The route of 2d was started with make's ``-o`` on the tree and
global-route stamps and results, since a comment change in
``flow/pre_cts.tcl`` would otherwise have redone both stages.

Not run were ``make power-windows``, because neither candidate met the
aims and time was short, so the idle power of the gate-headed chains is
not measured and the claim that nothing ahead of a gate toggles in idle
rests on the netlist structure alone, the equivalence check (the frame bank
gates are ICGx8DC in SLVT where the RTL instantiates ICGx2 in RVT), the
testbench, the gate-level simulations, the views and sign-off.
