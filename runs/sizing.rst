=======================================
sizing-1: lane count by trial synthesis
=======================================

1. Question
===========

The first full pass was built at ``LANES`` = 32, the planned value, because
the search limit then stood at 8,192 cycles. Synthesis gave 97,353 cells,
about 30,000 of them in the lane array, and the routed block 114,443 placed
cells against the planned 85,000. Its insertion delay of ``clk`` was 301.1 ps
at SS against the 300 ps of the specification, section 13. The search limit
follows the requirement, 262,144/``LANES`` cycles after the last beat, so 16
lanes are allowed 16,384 cycles.

The frozen RTL was therefore synthesized at 8, 16 and 32 lanes, and 16 and 32
were taken through the whole flow with the same scripts. The rule was to
adopt 16 unless its routed layout, with the clock and power fixes applied to
both, missed a target of the specification that 32 met.

2. Runs
=======

Each run is ``make finish`` from synthesis in a build folder of its own, with
only the default of ``LANES`` in ``rtl/efov.sv`` changed. trial-32 and cts-6
carry the clock gate regions, the macro clock chain fix and the 20 ps hold
margin of ``runs/cts_2.rst``. trial-8 was synthesized for the record only.

The figures of each run are given in the following table. Placed cells are
the standard cells of the final DEF without taps, fillers and decaps (``make
vt-share``). Setup and hold are the final report's worst slack at SS.

===============================  ===========  ==========  ===========  ==========  ==========
Figure                           route-2      trial-32    trial-8      trial-16    cts-6
===============================  ===========  ==========  ===========  ==========  ==========
``LANES``                        32           32          8            16          16
clock and hold fixes             no           yes         .            no          yes
synthesized cells                97,353       97,353      73,880       80,828      80,828
registers                        24,257       24,257      18,253       20,169      20,169
placed cells                     114,443      116,858     .            95,852      97,450
die (um)                         316.60 x     316.60 x    .            304.452 x   304.452 x
                                 212.49       212.49                   204.390     204.390
setup WNS (ps)                   +16.78       +5.94       .            +9.59       +13.94
hold WNS (ps)                    +9.85        +14.03      .            +7.99       +14.35
global route overflow            0            0           .            0           0
``clk`` insertion at SS (ps)     301.12       314.98      .            282.05      275.79
``clk`` arrival spread (ps)      26.20        22.10       .            32.39       28.09
SLVT share                       11.41%       11.49%      .            10.56%      11.26%
clock pin slew at TT (ps)        under 60     41.1        .            62.9        48.8
idle cell power at TT (mW)       3.04         3.02        .            .           2.66
full-load cell power (mW)        21.53        21.67       .            .           20.86
idle / full-load                 14.14%       13.92%      .            .           12.75%
===============================  ===========  ==========  ===========  ==========  ==========

The bench's workload run on the RTL gives the figures in the following table
(``make tb-run``, test ``workload``).

====================================  ==============  ==============  ==============
Figure                                Limit           ``LANES`` = 32  ``LANES`` = 16
====================================  ==============  ==============  ==============
ingest of a frame (cycles)            2,048           2,048           2,048
search after the last beat (cycles)   262,144/LANES   8,179           16,367
mosaic pass (cycles)                  56,000          52,848          52,848
warp-blend latency (cycles)           17              17              17
====================================  ==============  ==============  ==============

3. Decision
===========

``LANES`` = 16 is adopted. Its layout meets every target measured here, and
32 lanes miss the insertion delay with and without the clock fixes. The
region gates shorten the tree at 16 lanes but not at 32, where the lane
array alone needs four buffer levels under its gates, and where the longer
tree also costs setup (+5.94 ps against +13.94 ps). The 16-lane design has
17% fewer synthesized cells, comes nearer the planned size, and needs a
4% smaller die, 62,226.9 um^2 against 67,274.8 um^2.

The power figures come from ``make power-windows`` with the holding SRAM
read port of ``runs/power_1.rst``, with no unknown pin time in any window
(route-2 as that record gives it, trial-32 and cts-6 in build folders of
their own). At 16 lanes the idle cell power is 12% lower and the ratio
1.2 points further from the 15% limit. The IR drop and the sign-off figures
of the adopted layout stand in ``runs/signoff_4.rst``.

At 8 lanes synthesis gives 73,880 cells, and the search would take 32,768
cycles. It was not taken further, because 16 lanes already meet every target
with the shorter search.

4. Floorplan at 16 lanes
========================

The floorplan scripts find the banks, hubs and units by query and size the
outline from the netlist, so the 16-lane layout needed no change of them. The
global-route congestion map of cts-6 (``doc/images/efov_congestion_lanes16.png``,
drawn by ``flow/congestion_map.py``) shows no gcell edge over capacity. Its
busiest places are the M6 crossings of the inner bank columns, which carry
the hub traffic to the centre, and the strip along the south edge, so the
20 um hub channels and the centre column keep their sizes.

Not checked: the 32-lane layout was not taken through sign-off again with the
new scripts, so its DRC, LVS, IR drop and power were not measured.
