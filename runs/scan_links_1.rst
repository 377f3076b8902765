=====================================================
Scan links 1: hold of the shift links before repair
=====================================================

The scan chains of efov are stitched by location after global placement
(``flow/scan_stitch.tcl``), 24 chains of 20,169 SDFH flops with 20,145
links from one flop's QN to the next flop's SI. ``flow/hold_paths.py``
counts 2,691 hold buffers on shift paths in the final netlist of run
release-11b, the layout of release 1.1. This record times every link of
that build before hold repair and asks whether a link's wire length
decides its hold miss, so that the stitch could keep a minimum length
between flops.

1. Timed states
===============

The tree stage (``flow/post_cts.tcl``) and the global-route stage
(``flow/post_grt.tcl``) both repair hold, so none of the flow's databases
shows the links before repair. The tree database of release-11b already
holds 1,073 hold buffers on 1,071 links. ``flow/scan_links.tcl`` therefore reads a
database in the router, joins each SI pin back to the QN net of the flop
before it, and removes the hold buffers that then drive nothing. Buffers
that the hold repair did not insert (inverter pairs and buffers of other
repairs) stay on their link. Every link is then timed at the FF
corner with the FF libraries and the shift constraints
(``constraints/efov_shift.sdc``, ``scan_en`` held high). Two states of
run release-11b were timed, as the following table shows.

=======================  ===============  ===================  =================  ================
State                    Parasitics       Hold buffers on      Buffers removed    Links with other
                                          links (links)                           buffers kept
=======================  ===============  ===================  =================  ================
tree (4_cts)             placement        1,073 (1,071)        1,060              524
global route (5_1_grt)   global route     2,659 (1,802)        2,585              564
=======================  ===============  ===================  =================  ================

At global route the nets that lost a buffer are routed again
incrementally before the estimate.

The global-route state is the one the decision rests on, because the
flow's buffers on the links have grown from 1,073 to 2,659 by then. The
tree state gives the same picture and is summarized in section 4.

For each link the table holds the distance between the QN and SI pin
centres, the wire delay (arrival at SI less arrival at QN), the hold slack
and the clock difference as the hold check sees it. That difference is
the capturing flop's late clock arrival less the launching flop's early
one, plus the common path credit, all read off the router's path report.
The difference of the mean arrivals, which Hold 1 (section 4) used, is
kept beside it. ``flow/scan_links.py`` bins the links. A link fails at the
margin when its slack is below the flow's ``HOLD_SLACK_MARGIN`` of 5 ps,
and fails outright below 0 ps. Both counts are on top of the 8 ps hold
uncertainty of the constraints. Buffered is the share of links on which
the flow's own repair had put a hold buffer.

The figures below are from run scan-links-1, made with the scripts of the
commit that adds this record::

   make scan-links SCAN_LINKS_FROM=/var/cache/efov/brel11b/flow THREADS=4

It took 25 s. At global route 611 links fail at the margin and 286 fail
outright, with a median slack of 26.82 ps. At the tree stage the counts
are 553 and 231, with a median of 26.74 ps.

2. Slack by wire length
=======================

The following table bins the links of the global-route state by their
wire length from QN to SI.

===========  =====  ============  ==========  ==========  =================  ================
Length (um)  Links  Buffered (%)  < 5 ps (%)  < 0 ps (%)  Median slack (ps)  Median wire (ps)
===========  =====  ============  ==========  ==========  =================  ================
0 to 1       7,572  8.4           3.5         1.6         25.1               0.11
1 to 2       6,641  9.0           3.1         1.5         26.7               0.17
2 to 4       4,262  10.0          2.9         1.4         28.1               0.24
4 to 8       1,062  9.5           1.4         0.8         31.5               0.42
8 to 16      529    6.4           0.4         0.0         32.8               0.71
16 and more  79     10.1          1.3         1.3         34.8               1.28
===========  =====  ============  ==========  ==========  =================  ================

The share failing at the margin falls from 3.5% to 2.9% over the first
4 um, where 92% of the links lie, and the buffered share does not fall at
all. The wire itself adds 0.1 to 0.7 ps over the first 16 um.

3. Slack by clock difference
============================

The following table bins the same links by the clock difference that the
hold check sees.

=====================  ======  ============  ==========  ==========  =================  ================
Clock difference (ps)  Links   Buffered (%)  < 5 ps (%)  < 0 ps (%)  Median slack (ps)  Median wire (ps)
=====================  ======  ============  ==========  ==========  =================  ================
below -10              0       -             -           -           -                  -
-10 to -5              1       0.0           0.0         0.0         28.5               0.08
-5 to -2               46      0.0           0.0         0.0         37.3               0.32
-2 to 0                1,330   0.0           0.0         0.0         29.7               0.17
0 to 2                 12,199  0.0           0.0         0.0         28.2               0.16
2 to 5                 2,294   0.2           0.0         0.0         26.8               0.20
5 to 10                1,922   4.8           2.0         0.0         23.7               0.21
10 to 20               1,601   62.7          11.2        4.5         14.6               0.19
20 and more            752     93.0          52.4        28.5        4.6                0.18
=====================  ======  ============  ==========  ==========  =================  ================

No link with a difference below 5 ps fails, and the buffers sit on the
2,353 links at 10 ps and more. The mean arrivals hide this: binned by the
difference of the mean arrivals, 16,944 links lie within 2 ps and still
fail at the margin at 0.6% to 0.8%.

The cause is the timing derate of the constraints (0.95 early, 1.05 late
on cell and net delay). On the part of the two clock paths that the flops
do not share, the derate parts the early launch from the late capture by
about a tenth of that part's delay, and the common path credit returns it
only for the shared part. Two flops on one leaf net share nearly the
whole path. The following table splits the links by that.

=============  ======  ============  ==========  ==========  =================
Clock pins     Links   Buffered (%)  < 5 ps (%)  < 0 ps (%)  Median slack (ps)
=============  ======  ============  ==========  ==========  =================
same leaf net  13,609  0.0           0.0         0.0         28.4
apart          6,536   27.5          9.3         4.4         22.0
=============  ======  ============  ==========  ==========  =================

The link from ``u_mosaic.u_tlo_skid.entry1[5]`` to ``entry0[2]`` shows it.
Its flops sit behind two clock gates on the two halves of the tree, and
the path report of the tree database (hold buffers in place) gives the
following lines.

::

   0.453  136.661 ^ u_mosaic.u_tlo_skid.entry1[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
   0.815  156.744 ^ u_mosaic.u_tlo_skid.entry0[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
   8.000  164.744   clock uncertainty
   0.000  164.744   clock reconvergence pessimism
   7.879  172.624   library hold time

The check sees the capture 20.1 ps after the launch with no credit,
although the mean arrivals of the two pins differ by 0.19 ps in the same
database. With its hold buffer taken out, the link's slack there is
-10.62 ps.

4. Decision
===========

Length does not decide a link's hold miss. The links on one leaf net meet
hold at every length, and among the links whose flops are apart the slack
does rise with length, as the following table shows, but by 14 ps over a
wire delay that rises by 0.6 ps. The rise comes with what goes along with
length (a QN net with more loads is slower, and the table of loads in the
run's output shows that), not with the wire.

===========  =====  ============  ==========  ==========  =================  ================
Length (um)  Links  Buffered (%)  < 5 ps (%)  < 0 ps (%)  Median slack (ps)  Median wire (ps)
===========  =====  ============  ==========  ==========  =================  ================
0 to 1       1,885  33.7          13.9        6.3         18.6               0.11
1 to 2       1,879  31.6          11.0        5.2         20.1               0.16
2 to 4       1,577  27.1          7.9         3.9         22.2               0.23
4 to 8       646    15.6          2.3         1.2         28.8               0.43
8 to 16      474    7.2           0.4         0.0         32.5               0.73
16 and more  75     10.7          1.3         1.3         34.8               1.28
===========  =====  ============  ==========  ==========  =================  ================

At about 0.05 ps of wire per um, a minimum link length would have to be
tens of um to give the up to 25 ps that the failing links lack, which
would lengthen the chains far more than the buffers it saves. The tree
state gives the same result (same leaf net: 0.0% buffered and failing,
apart: 16.4% buffered and 8.5% failing at the margin). The chain order
therefore stays as it is, and ``flow/scan_stitch.tcl`` is unchanged.

What the tables point to is the clock leaf. A stitch that keeps
consecutive flops on one leaf net, or that crosses between leaves and
clock gates only where the two paths split late, would address the
links that carry the buffers. The leaf nets exist only after the tree,
while the chains are stitched after global placement, so such a stitch
is a separate change and was not tried here.

5. Not run and open points
==========================

- No stitch was changed, so no flow was run to global route and no SI
  buffer count, setup or hold slack at global route or scan check result
  of a new layout exists. No detailed route was started.
- The flow's repair buffered 1,802 links at global route, while only 611
  links fall below the 5 ps margin in this timing. The repair sees less
  slack than the state timed here, for a reason that was not found.
  Candidates are the routes at the time of repair, which
  ``flow/post_grt.tcl`` changes afterwards, and the repair of endpoints
  that meet hold narrowly noted in Hold 1, section 2. Neither was
  checked.
- Only the FF corner is tabulated. One probe of the global-route state at
  the SS corner, made during this work and not kept, found 124 links below
  5 ps there.
- The routed database was not timed. Buffers that the hold repair did not
  insert stay on 564 links, and the QN load counts include them.
- ``make scan-links-selftest`` was run once and refused all three bad
  inputs in ``tests/cases/`` (an unparsed link row, a missing link table
  and an unparsed chain line). It is not part of CI.
