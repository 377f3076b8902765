=====================================
SLVT share and route seeds 1: reading
=====================================

The SLVT share of the final netlist rose from 12.10% at release 1.0.1 to
19.93% at release 1.1, and the global route of release 1.1 needed its
third seed to end free of overflow. This record gives what the stage logs
of the release 1.1 build and of runs bank-clocks-2a to 2d
(``runs/bank_clocks_2.rst``) show about both, and one trial of a
conditional repair. No flow change was kept for either.

1. SLVT cells by stage
======================

The following table counts the SLVT cells in netlists written from the
tree-stage and global-route databases by ``flow/macro_clocks.tcl`` (its
``NETLIST`` output). The release 1.1 build is the copy of release-11c's
build in which these runs were made, and runs bank-clocks-2a to 2d are
named by their suffix. The tree stage of 2d was not counted.

=====================  ===========  ======  ======  ======  ======
SLVT cells             release-11c  2a      2b      2c      2d
=====================  ===========  ======  ======  ======  ======
tree stage             10,869       10,113  9,593   10,374
global route           18,645       11,725  11,516  10,739  17,633
=====================  ===========  ======  ======  ======  ======

In release-11c the share rises in the global-route stage, not in the tree
stage. Its two setup repairs changed the threshold voltage of 7,564 and
7,332 cells. The first started from 12 failing endpoints at -62.94 ps
(worst ``u_mosaic.u_warp.wb_s5_sample[1]``). The second, in
``flow/post_grt.tcl`` with ``scan_en`` free, started with no failing
endpoint at +7.99 ps and still resized 9,981 cells, ending at +13.79 ps.
The router reports that it sizes all cells together for slack and area
before detailed routing, most of them on paths that already met::

   [INFO RSZ-0051] Resized 9981 instances: 2514 up, 0 up match, 135 down, 7332 VT

In bank-clocks-2b the same repair started at +17.86 ps, took its sizing
step back and changed no cell, and the stage ended with 11,516 SLVT
cells. In bank-clocks-2d it started at +10.28 ps, again with no failing
endpoint, kept its sizing step and ended at +16.34 ps::

   [INFO RSZ-0051] Resized 10496 instances: 2296 up, 0 up match, 158 down, 8042 VT

The SLVT share at global route therefore follows whether this one repair
keeps its sizing step, about 7,000 SLVT cells either way, and not the
restitch or the chains. The repair runs in ``flow/post_grt.tcl`` to build
the scan enable tree with ``scan_en`` free, and in these runs it found no
failing setup endpoint to mend.

2. Tree-stage repair after the restitch
=======================================

The tree stage's log of release-11c was overwritten by run bank-clocks-2a
in the same build before it was read, so the tree-stage figures come from
bank-clocks-2a, which has the same placement and the same restitch. The
restitch (``flow/scan_restitch.tcl``) moves the input of each scan-out
buffer to the QN net of the chain's new last flop, and the port wire grows
from 4,225.3 to 6,408.7 um. Both setup repairs of the stage then start far
below zero.

=========================  ====================  ============================================
Repair                     Start                 Worst endpoints named in the log
=========================  ====================  ============================================
``scan_en`` held low       1,270 failing,        ``scan_out[4]``, then
                           -580.04 ps            ``u_search_engine.u_corr.sum_pq[17]``,
                                                 ``g_lane[14].u_lane.group_sum[38]``,
                                                 ``u_frame_writer.u_gate.u_icg_region1/ENA``,
                                                 ``u_pose.u_divider.rem[9]``
``scan_en`` free           1,025 failing,        ``u_bridge.hold_wdata[27]/SE``, then
                           -327.60 ps            ``g_lane[5].u_lane.group_sum[38]``
=========================  ====================  ============================================

The first repair resized 67,052 cells (54,658 threshold voltage changes)
and the second 20,957 (15,925). The scan-out paths are timed in functional
mode at 40% of the clk period, so a long unbuffered wire from a flop's QN
net to the scan-out buffer fails them by hundreds of ps. The worst
endpoint of the second repair is a scan enable pin, before the repair
has built the scan enable tree. With such a start the repair sizes the
whole design, yet the stage ends with about as many SLVT cells as the
tree stage of release-11c (10,113 against 10,869), so the swaps go both
ways and the tree stage is not where the share rises.

The log gives the worst endpoint of each repair iteration, not a split of
the swapped cells by path group. That split was not made, so which path
groups end in SLVT cells is not known from this reading.

3. Route seeds
==============

The global route of release-11c left one gcell edge over its adjusted
capacity by one track with seeds 1 and 2 (``all have free tracks``) and
none with seed 3. The stage's congestion report keeps only the markers of
an earlier route, so it does not tell which seed they came from. In each
build read, it names the same gcell, (88.35, 117.42) to (88.92,
117.99) um, which touches the south-east corner of frame bank 4
(x 55.40 to 88.65 um, y from 118.03 um), where the hub traffic crosses
the inner bank column::

   comment: capacity:13 usage:14 congestion:2
   bbox = (88.3500, 117.4200) - (88.9200, 117.9900) on Layer -

``flow/grt_seeds.tcl`` routed the routed database of release-11c
(``efov_route.odb``) again with seeds 1, 2 and 3, each with no overflow.
That database holds the filler cells and the finished routing state, not
the global-route stage's own state, so the overflow of seeds 1 and 2 was
not reproduced and no overflow map of those seeds was drawn.

The first seed that ended free of overflow in each run is given in the
following table.

==============  ===========  ======  ======  ======  ======
Run             release-11c  2a      2b      2c      2d
==============  ===========  ======  ======  ======  ======
free at seed    3            1       2       1       3
==============  ===========  ======  ======  ======  ======

In 2d, whose seed 2 left two edges over, the stage's report names the
south-east gcell above and a second one at (54.72, 117.42) to (55.29,
117.99) um, which touches the south-west corner of the same bank. Every
overflow seen lies on the lower edge of frame bank 4, one track over.

4. Trial of a conditional repair
================================

Run slvt-1 repeated the tree and global-route stages with the release 1.1
chains (``make THREADS=4 cts grt``), with the setup repair of
``flow/post_grt.tcl`` run only when the worst setup slack is negative.
Its figures at global route are given in the following table.

==================================  ===========  ======
Figure                              release-11c  slvt-1
==================================  ===========  ======
SLVT cells                          18,645       12,516
worst setup slack, flow (ps)        +11.20       +3.18
worst hold slack, flow (ps)         +8.59        +8.32
hold buffers, total                 2,312        2,308
hold buffers on macro inputs        772          770
free of overflow at seed            3            1
==================================  ===========  ======

The condition removes about 6,100 SLVT cells and the route was free of
overflow at its first seed, but it gives up 8 ps of setup slack at
global route, and slvt-1 was not routed. The change was therefore taken
out again, and the flow runs the repair as before.

5. Not done
===========

- The conditional repair of section 4 was not routed, so its cost after
  routing and the setup ECO is not known. A buffer between the last flop
  and the scan-out buffer in the restitch, which follows from section 2,
  was not tried.
- The swapped cells were not split by path group.
- No change was made for the route seeds. The one overflowing edge could
  not be reproduced outside the stage, and the first seed was free of
  overflow in 2a, 2c and slvt-1 only, so the release 1.1 flow still
  misses that target.
