==========================================
Hold 1: repair margin and the hold buffers
==========================================

Release 1.0 repaired hold to 20 ps at the tree and at global route, on top
of the 8 ps hold uncertainty of the constraints, because one scan-in path
had lost 11.3 ps from the global-route estimate to the routed extraction.
That left 4,914 hold buffers. This record measures the loss over every
hold endpoint, sets the margin from it, adds a repair on the routed
database for what is left, and counts the buffers by the paths they sit
on. Release 1.1's clock gates (``runs/rtl_freeze.rst``, fifth freeze) are
in every run here.

1. Loss of hold slack from global route to routing
==================================================

The global-route stage now writes the hold slack of every endpoint at the
fast corner (``5_grt_hold_endpoints.rpt``), and the final report writes it
again from the extracted parasitics (``6_final_hold_endpoints.rpt``).
``flow/hold_drift.py`` pairs the two. The loss is the global-route slack
less the routed one, so a positive loss is slack that routing took away.
The run of the final flow (5 ps margin, delay cells for hold) gave the
following distribution over 62,961 endpoints.

============  ========
Quantile      Loss (ps)
============  ========
median        0.51
90%           11.42
99%           21.50
99.9%         26.98
largest       47.96
============  ========

The loss depends on the kind of endpoint, as the following table shows.
The scan enable pins and the macro inputs have large losses but also large
slack, so none of them comes near the margin.

==================  ======  ==========  =========  ============  ==============
Endpoint            Count   99% loss    Largest    Routed < 0    Routed < 10 ps
==================  ======  ==========  =========  ============  ==============
functional (D)      20,104  8.08        20.43      0             4
shift (SI)          20,169  5.27        30.06      0             135
scan enable (SE)    20,121  24.37       33.09      0             0
macro input         2,276   27.47       47.96      0             0
output port         255     11.76       15.85      0             0
other               36      18.78       18.78      0             0
==================  ======  ==========  =========  ============  ==============

The histogram, in 4 ps bins of loss, was the following.

==================  =========
Loss (ps)           Endpoints
==================  =========
-32 to -12          75
-12 to -4           2,299
-4 to 0             20,398
0 to 4              22,780
4 to 8              6,859
8 to 12             4,776
12 to 16            2,946
16 to 20            1,960
20 to 24            552
24 to 28            282
28 and more         34
==================  =========

A first run with the old 20 ps margin gave nearly the same distribution
(99% of the SI pins within 3.97 ps, of the D pins within 5.80 ps).

2. Margin and the routed repair
===============================

The margin is now 5 ps (``flow/config.mk``), which covers 99% of the SI
pins, where most of the buffers sit. An endpoint that loses more ends
short only if it was within a few ps of the margin at global route. The
new stage ``make eco-hold`` (``flow/eco_hold.tcl``) then times the routed
database at both corners with the flow's constraints and the extracted
parasitics, repairs every endpoint below 0 ps beyond the constraints'
8 ps, places the new buffers beside their loads with every other cell
locked, routes only their nets again, and stops the flow if hold is still
short. The setup ECO and the frozen check start from its result. In the
final flow it found nothing short (worst hold +5.66 ps before it) and
added 43 buffers, which the repair places on endpoints that meet hold
too narrowly for coupling, and the router left no violation.

3. Hold buffers
===============

``flow/hold_paths.py`` follows each hold buffer to the pins it reaches and
sorts it by the first kind of pin it finds. The following table gives the
counts of release 1.0 and of each attempt of release 1.1, all from final
netlists.

============================  =======  ======  ==========  =====  =======  =====
Layout                        Macro    Logic   Functional  Shift  Total    Run
                              input    gates   (D)         (SI)
============================  =======  ======  ==========  =====  =======  =====
release 1.0, 20 ps            92       690     179         3,953  4,914    rep1
1.1 gates, 20 ps              605      1,115   684         4,082  6,488    w16-1
1.1, 5 ps and routed repair   474      1,133   792         2,520  4,919    w16-3
1.1, delay cells for hold     947      313     658         2,691  4,609    w16-4
1.1, 0 ps (not kept)          905      302     655         2,702  4,564    w16-5
============================  =======  ======  ==========  =====  =======  =====

The run w16-4 is the flow of release 1.1. Its delay cells are 1,299
HB1xp67, 487 HB2xp67, 149 HB3xp67 and 146 HB4xp67, beside 2,147 BUFx2 and
381 BUFx4. The run w16-5 took the margin to 0 ps and saved 45 buffers, but
the repair then drove one scan input through an inverter pair, which the
flow's scan check refuses, so it was not kept.

4. The target of 2,450 buffers is not met
=========================================

Three attempts (a margin from the measured loss with the routed repair, the
delay cells, and no margin at all) ended between 4,564 and 4,919 buffers.
Two causes hold the count up.

- Shift paths, about 2,700 buffers. The flops of a chain follow each
  other by placement, and their clock arrivals at FF agree closely: of the
  20,063 links of the clk chains, only 447 see the capturing flop clocked
  more than 5 ps after the launching one, and none more than 20 ps. The
  deficit is the SI pin's hold time with the 8 ps hold uncertainty against
  the short QN-to-SI path, which about one link in eight cannot meet
  without a delay cell. Reordering the chains by clock arrival would not
  remove it.
- Frame bank inputs, about 950 buffers. Four banks' clocks arrive 60 to
  80 ps after their aim (291.2, 276.2, 280.6 and 294.7 ps against 210 to
  215 ps at the tree stage), because no net of the free clock tree lies
  within 100 um of their clock pins and each bank's gate adds 33 ps. The
  inputs of these banks need more hold delay at FF. The other four reach
  their aim within 16 ps.

The target stays open in ``signoff/pending`` and the README, with 4,609
buffers as the best kept figure.
