==========================================
Spares 1: spare clusters and revision ties
==========================================

Release 1.2 adds spare cells for metal-only changes and the 16 tie cells
of the ID register's revision bits. The spares stand in clusters of 16
cells on a 12 by 8 grid over the core, fixed after the taps and the power
grid, and the revision ties stand fixed in one row near the register file
(Koblenz-EFOV Specification, section 18). This record gives the two runs
that placed them.

1. Runs
=======

Both runs were made in a working build that held a copy of release-11c's
build, with the ID register RTL of commit 58d12a6 and the synthesis
script's dont_touch on the revision ties as later committed in b63c509,
by ``make THREADS=4 grt`` and then ``make THREADS=4 finish``. The
netlist was synthesized once beforehand (``make synth``), and each run
redid every layout stage.

Run spares-1a, at the flow inputs of commit 0180923, placed 96 clusters
(1,536 spares), every grid point on a macro or its halo moved to the
nearest free run. Placement kept all spares and ties, and the tree stage
then stopped in the macro clock chains::

   [ERROR FLW-0942] No clock net reaches u_frame_store.g_bank\[2\].u_bank.u_ram without crossing a macro.

Bank 2's clock pin sits at (249.0, 201.8) um, at the north end of the
east channel. A copy of the tree hook, kept outside the project, listed
the tree's drivers before the stop. In this placement every clock
buffer east of x = 245 um belonged to a clock gate's tree. The ungated
tree had
64 nets, and the 54 of them driven by a cell had their drivers west of
x = 221.3 um and south of y = 148.9 um, so every line from them to the
pin crossed a macro. The moved clusters had put three clusters a row
into that 20 um channel (one of its own and one from each bank beside
it). It was not shown that the clusters caused the change of the tree,
since the RTL had changed as well, and no run without spares was
made.

Run spares-1, at the flow inputs of commit 0c73598, drops a moved
cluster whose run lies within half a pitch of a cluster already placed.
It placed 71 clusters (1,136 spares) and went through to the final
layout with no error, in 14 minutes from the floorplan.

2. Figures
==========

The figures of run spares-1 are given in the following table beside those
of release 1.1 (run release-11c, from its build folder). Slack is the
flow's own report at SS. Functional cells exclude the spares and the
revision ties.

======================================  ======================  ======================
Figure                                  release-11c             spares-1
======================================  ======================  ======================
setup slack after placement             +20.38 ps               +17.18 ps
setup slack at global route             +11.20 ps               -0.76 ps (``scan_out[1]``)
global route free of overflow           seed 3 (1 edge at 1,    seed 1
                                        2)
gcells above 0.9 of tracks, M2/M3/M4/M6 302, 908, 235, 324      569, 1,214, 645, 686
routed hold repair                      45 buffers              2 buffers on 4 nets
setup ECO                               0 swaps, +12.46 ps      10 swaps, -3.14 to
                                                                +10.03 ps
worst setup, final, flow                +21.26 ps               +10.03 ps
worst hold, final, flow                 +8.10 ps                +7.04 ps
router DRC violations                   0                       0
functional placed cells, final          93,545                  92,268
hold buffers                            2,357                   1,543
SLVT share, final                       19.93%                  11.50%
spares, share of standard cells         none                    1,136, 1.22%
revision ties                           none                    16
======================================  ======================  ======================

The global-route figures are not the spares' alone, because the RTL,
the tree and the scan chains changed with them. The SLVT share and the
hold buffers fell, and the tree stage's repair reached the global route
with a port path 0.76 ps short, which the setup ECO mended with ten
swaps to SLVT.

``flow/spare_reach.py`` with the route guides on the global-route DEF
gave (excerpt)::

   INFO spares: 1136 in 71 clusters, 1.22% of the placed standard cells
   kind      spares  largest_um   p99_um
   inv          213       19.59    16.21
   aoi21         71       17.66    16.03
   dff          71       18.74    16.04
   tielo        71       19.36    16.12
   INFO cluster_demand: 71 clusters with 3.0 um around each, mean 0.43, gcells above 0.9 of nominal tracks 499
   INFO busiest cluster c06_04: largest 1.30, mean 0.99, 172 gcells above 0.9
   PASS reach: every cell within 25.0 um of a spare of each kind

Every kind lies within 19.6 um of every functional cell, against the
25 um of the specification. The final DEF gives the same table. The
mean demand in the windows around the clusters is 0.43, where a gcell
without guides counts as 0, against 0.49 over the gcells that the block
uses. Cluster c06_04, in the lane array at the centre, sits in the
busiest part of the block, and a change that uses it may have to route
around full gcells.

The 16 revision ties stand at y = 26.46 um from x = 108.216 to
110.808 um. Their loads in the ID read logic were placed 1.7 to 18.1 um
from them (x and y added, global-route DEF).

The scan check of the final stage passed on 24 chains with 20,169 scan
flops and none on no chain. The 71 spare flops are DFFHQNx1 flops, which
the check does not count as scan flops.

3. Sign-off command
===================

Run so-struct was ``signoff run signoff/efov.toml --only
lock,design,structure -j 4 --out build/so-struct`` on the final layout of
spares-1, whose netlist holds the 1,136 spares and the 16 ties. It gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  structure    7 of 7 items passed, 72 s
           note: unread inputs that are listed: 1
   PASS  design       14 of 14 items passed, 72 s
   SIGNOFF PARTIAL efov (not signed off): 3 passed; not run: bench, ...

The structure items report 0 unlisted constant outputs, unread inputs
and undriven nets, so the spares' tied inputs, open outputs and unclocked
flops needed no entry in the configuration, and none was added. The
listed unread input is ``tli_tlast``, which the configuration already
allows.

4. Own checks
=============

On the final layout of spares-1, ``make utilization flow-checks`` passed
(starting utilization 62.91% without the 117.0 um^2 of spares, no
unrouted net, no router violation, setup +10.03 ps at SS and hold
+7.04 ps at FF), ``check_vt_share.py`` passed with 92,268 functional
cells and no SLVT spare, and ``make revision-ties`` on the final netlist
passed::

   PASS revision 0x01: 16 tie cells, each bit net on its chosen tie

``make scan-flush CHECKS_THREADS=4`` shifted a pattern through every
chain of the final netlist, which holds the 71 spare flops off the
chains (``SCAN FLUSH PASS: 0 failures, 24 chains, 20169 registers``).

In the final database of spares-1, read back in the router, all 1,136
spares and 16 ties are present, every one of them except the 71 spare
flops carries dont_touch, and so do the 142 tie nets of the clusters.

After the merge of the ID register work, ``make THREADS=4 floorplan``
was run once more at commit a425279, with the revision ties kept by the
outline hook alone, and again after the tie placement was written without
a procedure. Both placed the spares and the ties at exactly the sites of
spares-1. The later stages were not run again.

5. Not run or not met
=====================

- The equivalence of the final netlist with the RTL, the gate-level
  simulation and every other group of the sign-off command were not run
  on spares-1.
- The clock tree, power, views, stage-slack and gate-level own checks
  other than the scan flush were not run on spares-1.
- The spares' leakage was not measured, and the idle power limit of
  1.40 mW was not checked again.
- No run without spares was made on the new RTL, so the change of the
  global-route slack and demand is not split between the spares and the
  RTL.
- The clusters move where the taps and macros leave room. One cluster
  a row in the two bank channels and the whole layout's demand were
  judged by one run only.
