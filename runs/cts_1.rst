=====================================================
cts-1 to cts-4: scan stitching and the clock tree
=====================================================

1. Runs
=======

Every run started from the placed design of ``make place`` and ran
``make cts``. The placement of the last one, place-4 in ``runs.csv``,
is the first with stitched scan chains and the newer skid buffer RTL:
114,363 cells at 67.4% utilization, setup WNS +11.85 ps and hold WNS
-0.74 ps at the placed design, before the clock tree. The scan chains are stitched after the first global
placement (``flow/scan_stitch.tcl``), the clock gates are moved and the
macro clock pins taken off the clock before the tree
(``flow/pre_cts.tcl``), and after the tree the macros are hung on the
register tree, the constraints read again and setup and hold repaired at
the slow and fast corners (``flow/post_cts.tcl``). Slack comes from the
repair tables of the tree step with placement parasitics. The tool
messages quoted in this record are in ``tools/logs/cts_route.txt``.

The following table gives the figures of each run at the end of the tree
step. Insertion is the tree step's own figure for clk at the slow corner,
and utilization that of the last legalization.

=======  ==============  ==========  ===========  ==========  ============  ===========
Run      Insertion (ps)  WNS (ps)    TNS (ps)     Hold (ps)   Hold buffers  Utilization
=======  ==============  ==========  ===========  ==========  ============  ===========
cts-1    404 to 418      -301.8      -372,791     -449.1      17,182        70.7%
cts-2    437 to 449      -40.6       -4,665       +2.0        6,827         68.9%
cts-3    303 to 314      +5.9        0            +10.0       4,583         68.6%
cts-4    286 to 299      +12.1       0            +10.0       2,809         68.3%
=======  ==============  ==========  ===========  ==========  ============  ===========

2. Scan chains
==============

The RTL changed while these runs were made, and synthesis ran again
each time: cts-1 and cts-2 had 24,186 scan flops, cts-3 had 24,346, and
cts-4 has 24,257 from the RTL now committed. The step from cts-2 to cts-3
therefore holds a change of RTL as well as the fixes below. The 83 flops of
rclk form chain 0 and the clk flops chains 1 to 23, 1,051 or 1,052 each,
so every chain stays within one clock and under the limit of 1,500. The
clk flops are cut into 23 columns of equal count from west to east. Each
chain climbs the west half of its column and comes down the east half,
so both of its ends lie at the south edge near the scan pins. No chain
ends on a ``sync_stage1`` flop. Every scan port gets a buffer, and the
tie-low net that the scan outputs shared with constant register inputs
is renamed ``scan_out_tie_low``.

The chain order is written to ``build/flow/scan_chains.txt``. After a
comment header, a line ``chain INDEX CLOCK LENGTH SCAN_IN SCAN_OUT``
opens each chain, and its flops follow one a line, by DEF instance name,
from the one fed by ``scan_in`` to the one that drives ``scan_out``. The
scan flops have only an inverted output (QN), so each flop shifts in the
complement of the one before it, and ``scan_out`` carries the complement
of the last flop through a plain buffer.

``flow/check_scan_chains.py`` traces every chain back from each SI pin
and scan output in a DEF, through buffers and pairs of inverters, and
compares it with the list. It passed all 24 chains on the tree DEF of
cts-4 and on the final DEF of route-1. With two neighbouring flops of
chain 5 swapped in a copy of the list, it failed chain 5 and exited 1.

In the final layout of route-1, scan_en reaches all 24,257 flop SE pins
and the 16 clock gate SE pins, each with its own polarity, through a tree
of 1,532 buffers and inverters, 18 nets deep from the port, with
at most 40 loads a driver. The tree is built by the placement repair, not
by a script of the flow.

3. cts-1
========

The macros were hung on the register net with a flop nearest to their
clock pin. The ungated clk registers lie along the south edge, so the
frame banks in the north corners were joined to leaf nets 67 to 232 um
away, and a bank clock pin arrived at 1,117 ps:

::

   1117.49 source latency u_frame_store.g_bank[6].u_bank.u_ram/clk ^
   -372.98 target latency u_frame_store.g_bank[6].u_bank.rdata[209]$_DFF_P_/CLK ^
     20.00 clock uncertainty
   --------------
    752.56 setup skew

Setup repair could not recover the read paths (-301.8 ps), and hold
repair stopped at -449 ps after 17,182 hold buffers on the bank inputs.

Fix: each macro gets a clock buffer of its own, fed from the net of its
own clock tree whose arrival brings the macro pin nearest to an aim. The
aim is the mean arrival of the registers that capture the macro's read
data, less 40 ps, because the fakeram inputs need 50 ps of hold and its
outputs have setup to spare. Candidate nets are tried with the timer, and
the wire delay per um of the first guess is corrected after each round.

4. cts-2
========

The macro pins came within 0 to 30 ps of their aim on the second try,
and hold closed with 6,827 buffers. Setup missed by 40.6 ps. The worst
path ran from ``frm_tvalid`` to the enable of the frame writer's clock
gate, which ``flow/pre_cts.tcl`` had moved 130 um north to the centre of
its registers:

::

   310.0  795.7 ^ input external delay
   ...
    19.4  931.2 ^ u_frame_writer.u_gate.u_icg/ENA (ICGx2_ASAP7_75t_R)
          931.2   data arrival time
   ...
          877.5   data required time
   -53.7   slack (VIOLATED)

The rest of the 361 failing ends were register paths in the search
engine, normalizer, mosaic and pose units. Their clock paths were 440 ps
long, so the 5% derates on both clock paths cost up to about 40 ps where
the common part was short.

Fix: a clock gate whose enable comes from an input port now stays where
placement put it (the frame writer's and the bridge's rclk gate). The
tree is built from LVT buffers, listed in ``flow/config.mk``.

5. cts-3
========

The LVT tree cut the insertion delay from 437 to 449 ps down to 303 to
314 ps, setup closed with 5.9 ps to spare, and hold closed with 4,583
buffers. A check at the typical corner on the tree DEF found the worst
register clock pin slew at 51.8 ps, within the 60 ps limit, but the
clock pin of bank 6 at 397.7 ps, because one buffer drove its clock about
200 um from the tree net it was fed from.

Fix: each macro's clock now runs through a chain of buffers, one every
40 um from the feeding driver to the pin, and the search tries four nets
in each of six rounds.

6. cts-4
========

Setup closed with 12.1 ps to spare, and hold with 2,809 buffers. The
macro clock pins reached these arrivals at the slow corner (aim, then
arrival, in ps):

=====================================  =====  =======
Macro                                  Aim    Arrival
=====================================  =====  =======
frame banks 0 to 7                     262    255 to 284
tile buffer 0                          279    300
tile buffer 1                          280    310
=====================================  =====  =======

The tree figures of cts-4, from the tree step, are 286 to 299 ps of
insertion at the slow corner, 13.3 ps of tree skew, and 37.7 ps of
largest slew at a register. The register clock pins of rclk see 99 ps of
insertion. Two of the sixteen clock gates stay beside their enable logic
(the frame writer's and the bridge's rclk gate), and the other fourteen
are moved to the centre of their registers.

7. Not checked
==============

Sign-off timing with extracted parasitics was not run on these runs.
Skew is judged by the tree step's own figures and the timer's report,
which counts the early clock of every gate as skew. The slew at the
typical corner was measured on the tree DEF of cts-3 only, and for cts-4
on the final layout (record "grt-1 to route-1: global and detailed
routing", section 4).
