==============================
Integration 1: release 1.2 RTL
==============================

The ID register, the spare cells and revision tie sites, the bench's
``id`` run, the metal-only ECO stage, the abstract's wide-metal cut-outs
and the derated clock tree arcs were brought together on the main line and
built once as a whole. This record gives the two layout runs of that
build. Neither is a release run.

1. Runs
=======

Both runs took the main line's flow inputs at 8 threads
(``make finish THREADS=8``), starting from the floorplan of run spares-1,
which has the same RTL, spare plan and revision tie sites.

========  ==========================================================
Run       What it built
========  ==========================================================
m22       placement to GDS with the spare cells and the ID register
m22b      the same after placement holds the signal port nets
          (commit 5e11450)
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

4. Not run
==========

``make signoff``, the release run, ``make views``, ``make views-read``,
the power windows (and so the idle power with the spare cells) and
gate-level simulation were not run on either layout.
