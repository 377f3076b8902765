==============================
Integration 1: release 1.2 RTL
==============================

The ID register, the spare cells and revision tie sites, the bench's
``id`` run, the metal-only ECO stage, the abstract's wide-metal cut-outs
and the derated clock tree arcs were brought together on the main line and
built once as a whole. This record gives the layout runs of that
build. None is a release run.

1. Runs
=======

The runs took the main line's flow inputs at 8 threads
(``make finish THREADS=8``), starting from the floorplan of run spares-1,
which has the same RTL, spare plan and revision tie sites.

========  ==========================================================
Run       What it built
========  ==========================================================
m22       placement to GDS with the spare cells and the ID register
m22b      the same after placement holds the signal port nets
          (commit 5e11450)
m23a      the tree stage to GDS of m22b again, with the slew swaps of
          the routed ECO stage (commit 8e4186a)
========  ==========================================================

2. Port buffer lost at global route
===================================

In run m22 the sign-off command's electrical group
(``signoff run signoff/efov.toml --only slack,electrical``) failed one
item::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: frm_tvalid

The placed and tree databases had ``frm_tvalid`` on one buffer. The setup
repair after global route removed it, and the port then drove an AND and
an OR gate. At release 1.1 the same repair left an inverter there, so the
rule held by chance. Placement now sets dont_touch on every signal port
net other than ``clk`` and ``rclk`` before its setup repair
(``flow/place.tcl``), so no later repair can take a port's buffer away.
Run m22b keeps a buffer on ``frm_tvalid`` and on every other port.

3. Results
==========

The figures of both runs are given in the following table, beside those of
release-11c. Setup and hold are the flow checks' figures from the final
layout, and the sign-off columns come from its slack group.

==================================  ==============  ============  ============
Figure                              release-11c     m22           m22b
==================================  ==============  ============  ============
Setup slack, SS (flow checks)       +21.26 ps       +10.03 ps     +13.10 ps
Hold slack, FF (flow checks)        +8.10 ps        +7.04 ps      +6.33 ps
Setup / hold, sign-off slack group  +17.3 / +7.8    +14.4 / +6.8  +15.5 / +6.3
Port buffer rule                    pass            fail          pass
Slew at SS, sign-off                pass            pass          4 pins over
Global route free of overflow       third seed      first seed    first seed
Functional setup ECO                0 swaps         10 swaps      0 swaps
Functional placed cells             93,545          92,268        92,934
SLVT share                          19.93%          11.50%        10.27%
Spare cells, revision ties          none            1,136, 16     1,136, 16
Equivalence, final netlist to RTL   proved          proved        not run
Revision ties, spare reach          none            pass          not run
==================================  ==============  ============  ============

On m22 the final netlist was proved equivalent to the RTL with 7 clock
gate copies merged (55 s), the revision tie check found every bit on its
tie for 0x01, and every cell lay within 19.5 um of a spare of each kind.

On m22b the sign-off command's slack group passed 36 of 36 items, and
its electrical group passed 11 of 13: the port buffer rule now holds, but
four scan enable pins end over the 0.32 ns slew limit at SS in both
modes::

   fail slew/func/SS: 4 pins over; worst u_frame_writer.u_gate.u_icg_region1/SE 0.3273 ns (at most 0.32)

The worst pin hangs on a scan enable branch of 16 loads driven by one
repair buffer (``rebuffer7128``). The flow repairs slew to the Liberty
limit with no margin, so a branch that the extraction after routing puts a
few picoseconds slower passes the flow and fails sign-off. The ports' hold
of section 2 leaves this net alone (the ``scan_en`` port net ends on its
port buffer), and run m22 passed the same items. A slew margin in the
repair or a resize on the routed database is the next step.

A trial run, m22c, set ``SLEW_MARGIN`` and ``CAP_MARGIN`` to 5 in
``flow/config.mk`` and rebuilt from the floorplan at 4 threads. It stopped
at global route with one gcell edge over capacity on every one of the six
seeds::

   comment: capacity:13 usage:13 congestion:1
   bbox = (88.3500, 117.4200) - (88.9200, 117.9900) on Layer -

This is the gcell on the lower edge of frame bank 4 where every overflow
of run record SLVT and Seeds 1 lay, so that spot, not the margin, stops
the route. The margin is not kept, and the slew failure stays open.

CI (``.ci/run``) ran on a clean clone of commit c2a5f94 with an empty
``HOME`` (run ci-22) and passed in 2,866 s. Its own flow from synthesis
proved the final netlist equivalent to the RTL with 7 clock gate copies
merged, and its early constraint check passed on the placed design. Later
commits of this record change records and the README only.

4. Slew repair on the routed layout
===================================

Timed by the layout tool at SS on the routed layout of m22b with the
flow's constraints (``scan_en`` free), the scan enable net of repair
inverter ``rebuffer7128`` (INVx2, RVT) reached its 17 loads at 315 to
322 ps, two of them over the 320 ps limit, so the flow's own extraction
saw the miss too. Sign-off read the same pin 1.6% slower. The net runs
from the frame writer to flops of the normalizer, the warp unit and the
search hub. The routed ECO stage (``flow/eco.tcl``) now swaps the driver
of every standard cell input over 300 ps at SS to its SLVT twin, with
``scan_en`` free for the purpose, and stops the flow on any pin left over
its Liberty limit. The twin has the same footprint and pins, so no wire
moves and the sign-off command's frozen check still holds.

Run m23a rebuilt the layout of m22b from the tree stage on with this
change (7 min 16 s at 8 threads; the tree stage ran again because a
comment in its hook had changed) and gave the same figures as m22b, with
one swap::

   slew swap rebuffer7128                                             INVx2_ASAP7_75t_R -> INVx2_ASAP7_75t_SL
   slew after 1 swaps: 0 pins over the target, 0 over the Liberty limit

A whole run of the sign-off command on m23a (``signoff run
signoff/efov.toml -j 8``, before the views were written, so ``rebuilt``
had no file to compare) passed the electrical group with 13 of 13 items
and every other group but two, in 61 minutes. ``rebuilt`` found no views
in the build, and ``record`` found the wire length 2.6% over release
1.1's 866,168 um (888,360 um). Both were mended by the commit that wrote
the views and the record from m23a (4cd4402)::

   SIGNOFF FAIL efov (not signed off): 29 passed; failed: rebuilt, record; not applicable: antenna, levels, faults
``make -j 2 power-windows`` on m23a gave the idle power with the spare
cells in place (25 min 52 s)::

   idle cells                  0.8685 mW   (total 2.1575 mW less 10 macros 1.2890 mW)
   full cells                 19.0201 mW   (total 36.1164 mW less 10 macros 17.0963 mW)
   idle / full                   4.57 %
   idle macro clocks                0 of 10 toggling

The idle cell power is lower than at release 1.1 (1.19 mW), mostly from
leakage, since the SLVT share fell from 19.93% to 10.28%. The spare
cells' inputs are tied and nothing in them toggles.

5. Not run
==========

Gate-level simulation of m22 and m22b, ``make views`` and ``make
views-read`` on m22 and m22b were not run. The release runs of release
1.2 are given in ``runs/release_1_2.rst``.
