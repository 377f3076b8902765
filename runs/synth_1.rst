==========================================
synth-1: first synthesis and core outline
==========================================

1. Result
=========

The first synthesis of the complete RTL (``LANES`` = 32) was run with
``make synth`` as soon as the top level elaborated. The netlist is flat,
keeps every RTL register under its own name, and uses the RVT, LVT and
SLVT flavours at the slow corner. The figures below come from
``build/flow/synth/results.txt`` and ``vt_mix.txt`` of that run.

==================================  ===================
Figure                              Value
==================================  ===================
Cells                               95,061
Registers                           23,808
Area, cells and macros              38,528.5 um^2
Area, ten macros                    23,748.5 um^2
SLVT cells                          12,413 (13.1%)
LVT cells                           20,777 (21.9%)
RVT cells                           61,861 (65.1%)
==================================  ===================

The count stays under the 110,000 cells allowed for the synthesized
netlist and is 12% over the planned 85,000 placed cells. The SLVT share
is under half the 28% limit.

``LANES`` stays at 32. The lane array is about 30,000 of these cells, so
16 lanes would come nearer 85,000 placed cells, but a search at 16 lanes
takes 16,384 cycles after the last beat and misses the locked limit of
8,192. The planned size is therefore to be corrected to the measured
count, and nothing is added or removed to reach it. The routed block of
route-1 holds 113,841 placed cells (run signoff-1). The RTL was still changing while these runs
were made, and later syntheses of newer RTL gave 96,418 to 96,568 cells
with the same flavours and 12.8% SLVT (``make synth`` on the RTL of
place-2 and place-3).

Synthesis met the clock by its own layout estimate, with 1 ps to spare.
Its plain timing of the netlist, without wires and before any buffering,
showed three kinds of late path, which are reported to the RTL owners:

* ``frm_tlast`` to ``u_frame_writer.in_count_last``, -234 ps, logic behind
  a port that already spends 310 ps of the period outside.
* ``dsc_tready`` and, in later RTL, ``tlo_tready`` to the data enables of
  the 64-bit and 129-bit skid registers (``u_mosaic.u_dsc_skid``,
  ``u_mosaic.u_tlo_skid``), -139 ps and -328 ps. The ready input is decoded
  into the enable of every data bit.
* ``u_pose.fit_state`` to ``u_pose.u_divider``, -132 ps.

Placement repaired all of them (place-3), but they take buffers and
leave little margin for the clock tree.

2. Core outline
===============

``flow/floorplan.tcl`` sizes the core from the netlist when the floorplan
step starts, from the LEF area of the cells and macros. For the netlist of
place-1 to place-3 it read 15,342.6 um^2 of cells and 23,748.5 um^2 of
macros. At 63% utilization the core needs 62,050 um^2, which in a 3:2
rectangle is 305.1 by 203.4 um. Rounded up to whole rows (0.27 um) and
sites (0.054 um) this gives the outline below, with an 8-row margin to the
die on every side.

==================================  ===================
Outline                             Value
==================================  ===================
Core                                305.37 x 203.58 um (754 rows)
Die                                 309.69 x 207.90 um
Starting utilization                62.9%
==================================  ===================

The eight frame banks stand in two columns of two per group, 168 um high,
which leaves 35.1 um of the core height below them for the frame writer,
the register bridge and the stream registers.
