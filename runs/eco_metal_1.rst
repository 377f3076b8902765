====================================
Metal ECO 1: metal-only edits tried
====================================

Release 1.2 must let a later netlist change, such as a new ``REVISION``,
be made in metal alone. ``make eco-metal ECO_EDITS=FILE`` applies a list
of pin moves to the final routed database, routes the touched nets again
with every instance fixed, and checks that the instances and the base
layers of the GDS are those of the final layout. This record gives the
first runs of the stage on the release 1.1 layout, with an edit that
changes no function, the self-tests of its checks, and a drill that
changed ``REVISION`` from 0x01 to 0x02 on a layout with the ID register.

1. Stage
========

``flow/eco_metal.tcl`` reads the edit list before the layout. A line
holds ``disconnect INSTANCE PIN`` or ``connect INSTANCE PIN NET``, and
``#`` starts a comment. Any other verb, a wrong number of words, an
unknown instance, pin or net, a supply pin or net, a connect to a pin
that is still on a net, a touched net with two drivers and an input left
open stop the stage with the line number and the reason. No command of
the list can add, remove, move or resize an instance, and no net is
added.

The stage then reads the final database and the flow's constraints
(``scan_en`` free), extracts parasitics and times both corners, and sets
every instance FIXED where it stands. The edits are applied inside an
incremental global route, the wires of every touched net are destroyed,
and the detailed router routes them again. The filler cells stay in
place, because the router works from M2 upwards over them. The router's
own DRC check, a second extraction and timing at both corners follow.
The database, DEF, netlist and parasitics are written to
``build/flow/eco_metal/``, and the GDS is merged there by the flow's own
merge step, given a copy of its KLayout technology whose LEF paths are
absolute (``flow/lyt_paths.py``), because the flow names them relative
to the folder of the DEF.

The stage fails on a changed instance, an unrouted touched net, a router
violation or negative slack at either corner. After it, two checks
compare the result with the final layout.

- ``flow/compare_instances.py`` compares every component of the two
  DEFs by name, master, location and orientation. The placement status
  is not compared, because the stage sets it to FIXED.
- ``flow/gds_base_layers.py`` (``make gds-base-check GDS=A B=B``) reads
  both GDS files with KLayout and computes the XOR of each base layer in
  hierarchical mode. It passes only when every layer is empty in the XOR.
  A missing file, an empty or malformed layer list and a layer present in
  one file alone make it fail.

2. Base layers
==============

The layers are listed in ``flow/gds_base_layers.txt`` with their numbers
from the ASAP7 layer map. They are well, fin, gate, dummy gate, gate cut,
active, the N and P selects, both local interconnect layers (LIG, LISD),
V0, SDT, the threshold layers SLVT, LVT and SRAMVT, and the pin
datatypes of well, P_SUB, gate, LIG and LISD. All of them are drawn by
the standard cells alone.

V0 is included because the router's lowest via is V1, so a changed V0
can only come from a moved or changed cell. M1 is left out. It is a
metal mask that a metal-only change may redraw, and every V1 via that the
router drops on a cell pin carries an M1 enclosure, so M1 can change
although MIN_ROUTING_LAYER is M2. In run eco-metal-1a M1 came out
identical all the same (section 4).

3. Runs
=======

Every run used ``THREADS=4``, with no other layout run of this clone at
the same time. The runs up to gds-base-st used the build of release 1.1
(``build/flow/final/``, 93,545 placed standard cells and 231,618
components with taps and fillers), and the drill runs used the build of
section 5. The edit list of runs eco-metal-1a and eco-metal-1 was ``tests/cases/eco_metal_tie_swap.txt``. It moves
the D pin of ``u_search_engine.u_corr.prod_pp[33]`` from its own TIELO
cell to the TIELO cell beside it (0.16 um away), whose net already
feeds ``prod_pp[17]``, so the first tie's output is left unloaded, as
the unused tie of a revision bit is. It also disconnects the D pin of
``prod_pp[17]`` and connects it again to the same net.

The runs are listed in the following table.

================  ===================================================  ==========
Run               Command                                              Wall time
================  ===================================================  ==========
eco-metal-1a      ``make eco-metal`` with the list before its file     4 min 29 s
                  banner was added (same edits, lines 3 to 8)
eco-metal-1a-eq   ``make equiv-final`` with ``EQUIV_FINAL_DEF`` set    1 min 40 s
                  to the DEF of eco-metal-1a
eco-metal-1       ``make eco-metal`` with the committed list           4 min 4 s
eco-metal-st      ``make eco-metal-selftest``                          59 s
gds-base-st       ``make gds-base-selftest``                           5 min 38 s
drill-build       ``make finish`` with the ID register (section 5)     14 min 35 s
eco-metal-2a      ``make eco-metal`` with the drill's list, stopped    21 s
                  at line 3 by dont_touch
eco-metal-2       ``make eco-metal`` with the drill's list             4 min 4 s
eco-metal-2-eq    ``make equiv-final`` on eco-metal-2 at REVISION 2,   5 min 39 s
                  300 s budget
eco-metal-2-eq2   as eco-metal-2-eq with a 600 s budget                9 min 55 s
drill-eq          ``make equiv-final`` on the unedited final layout    1 min
                  of drill-build at REVISION 1, 300 s budget
eco-metal-st2     ``make eco-metal-selftest`` after the drill, with    11 min 40 s
                  the layout rebuilt first (section 6)
================  ===================================================  ==========

In run eco-metal-1a the layout stage took 56 s, the GDS merge 38 s, the
instance compare about 7 s and the base-layer compare about 2 minutes.
In run eco-metal-1 the layout stage took 45 s and the GDS merge 35 s.

4. Results
==========

The following lines are the stage's report of run eco-metal-1
(``build/flow/eco_metal/report.txt``)::

   before  setup SS   21.26 ps  hold SS   24.69 ps  setup FF  187.24 ps  hold FF    8.10 ps
   applied line 8: disconnect u_search_engine.u_corr.prod_pp\[33\]$_DFF_P_ D
   applied line 9: connect u_search_engine.u_corr.prod_pp\[33\]$_DFF_P_ D net14807
   applied line 12: disconnect u_search_engine.u_corr.prod_pp\[17\]$_DFF_P_ D
   applied line 13: connect u_search_engine.u_corr.prod_pp\[17\]$_DFF_P_ D net14807
   touched nets 2: net14808 net14807
   router DRC violations 0
   instances 231618 against 231618, changed 0
   after   setup SS   21.26 ps  hold SS   24.69 ps  setup FF  187.24 ps  hold FF    8.10 ps
   PASS instances: 231618 with identical masters, locations and orientations

The following table compares the final layout with the edited one.

============================  ==============  ==============
Figure                        Final layout    eco-metal-1
============================  ==============  ==============
Setup slack, SS               +21.26 ps       +21.26 ps
Hold slack, SS                +24.69 ps       +24.69 ps
Setup slack, FF               +187.24 ps      +187.24 ps
Hold slack, FF                +8.10 ps        +8.10 ps
Router DRC violations         0               0
Components                    231,618         231,618, none changed
Base layers                   (reference)     15 identical, 5 in neither
============================  ==============  ==============

The "before" slack equals the final report of the build (+21.26 ps setup
at SS, +8.10 ps hold at FF). The edits touch two short nets between
cells side by side, so no worst path moves. Layers 7/251, 8/0, 16/251,
17/251 and 110/0 are in neither GDS.

A compare of metal layers in run eco-metal-1a, with a temporary layer
list, found M1 identical, and V1 (1 shape) and M2 (7 shapes) changed
within 0.4 um of the two tie cells, so the rerouted nets did reach the
GDS. The equivalence check of run eco-metal-1a-eq proved the netlist of
the edited DEF equivalent to the RTL (57 s for the proof), under the
same settings as the final netlist's check.

The self-tests refused every bad input with its own reason. The stage
refused a ``replace_cell`` line and a ``connect`` without a net (line 7
in both, before the layout is read), an instance that the layout lacks
and a disconnected flop input (line 6, after it is read). The instance
compare failed on ``tests/cases/revision_edits_moved.def``, where one
cell stands one site east. The base-layer compare failed on a missing
GDS, an empty and a malformed layer list, the final GDS without SDT
(``FAIL SDT 88/0: only in build/flow/final/efov.gds``) and the final GDS
with one ``INVx1_ASAP7_75t_R`` moved one site east, from 113.562 um to
113.616 um, where 11 layers differed, among them::

   FAIL Gate 7/0: 1 shapes differ, first within (113.579,102.0655;113.599,102.3245)
   FAIL Active 11/0: 4 shapes differ, first within (113.608,102.087;113.732,102.303)
   FAIL V0 18/0: 7 shapes differ, first within (113.617,102.051;113.733,102.303)

5. Revision drill
=================

The drill took ``REVISION`` from 0x01 to 0x02 in metal alone, on a
layout that holds the ID register and its revision ties. The RTL,
synthesis script and floorplan hook were those of commit 2fae734 (the ID
register, with both ties of every bit and the bit nets kept under
dont_touch), merged with this stage on a scratch branch that is not
part of this one. ``make finish THREADS=4`` ran from synthesis to GDS on a copy
of the release 1.1 build in 14 min 35 s (run drill-build). Its final
layout has 230,826 components, of which 92,608 are placed standard cells
with the 16 revision ties. It closed with +10.33 ps of setup at SS after
five threshold swaps, +7.67 ps of hold at FF, ten hold buffers on the
routed layout and no global route overflow on the third seed.

``make revision-edits REVISION_FROM=0x01 REVISION_TO=0x02`` wrote the
following list from the final DEF. Bit 0 goes from the high tie to the
low one and bit 1 the other way, and each unused tie takes the dangling
net of its twin::

   disconnect u_regs.gen_revision\[0\].u_bit.u_tie_high H
   disconnect u_regs.gen_revision\[0\].u_bit.u_tie_low L
   connect u_regs.gen_revision\[0\].u_bit.u_tie_low L u_regs.gen_revision\[0\].u_bit.value
   connect u_regs.gen_revision\[0\].u_bit.u_tie_high H _023434_
   disconnect u_regs.gen_revision\[1\].u_bit.u_tie_low L
   disconnect u_regs.gen_revision\[1\].u_bit.u_tie_high H
   connect u_regs.gen_revision\[1\].u_bit.u_tie_high H u_regs.gen_revision\[1\].u_bit.value
   connect u_regs.gen_revision\[1\].u_bit.u_tie_low L _029847_

The first try of the stage on this list (run eco-metal-2a) stopped at
its line 3, because the database refuses to move a pin of a dont_touch
instance. The stage now lifts dont_touch from each instance and net that
an edit names and sets it again once all edits are in. Run eco-metal-2
then applied the list. Its results are given in the following table.

============================  ==============  ==============
Figure                        drill-build     eco-metal-2
============================  ==============  ==============
Setup slack, SS               +10.33 ps       +10.33 ps
Hold slack, SS                +22.16 ps       +22.16 ps
Setup slack, FF               +201.17 ps      +201.18 ps
Hold slack, FF                +7.67 ps        +7.67 ps
Router DRC violations         0               0
Components                    230,826         230,826, none changed
Base layers                   (reference)     15 identical, 5 in neither
Layout stage, GDS merge       (none)          37 s, 31 s
Whole ``make eco-metal``      (none)          4 min 4 s
============================  ==============  ==============

The revision tie check of commit 2fae734, run by hand on the netlists,
passed the final netlist of drill-build at 0x01 and the netlist of
eco-metal-2 at 0x02, and failed the latter at 0x01 on bits 0 and 1.

The equivalence of the edited netlist with the RTL at ``REVISION =
8'h02`` was not proved. Run eco-metal-2-eq ended undecided when its
300 s budget ran out, and run eco-metal-2-eq2 ended undecided after
600 s, with no relation found between the registers of the two designs
and 55 registers of the reference without a partner. An undecided proof
counts as a failure, so this part of the drill stays open. The unedited
final netlist of drill-build was proved equivalent to the RTL at
``REVISION = 8'h01`` in 47 s (run drill-eq), which points at the edit
or the second revision rather than at the ID register as such. Both proofs
took their stages from synthesis at the RTL's default revision, which
may no longer match the edited netlist well. This was not tried further.

The two ties of a bit were not placed side by side in this layout. Those
of bit 0 stand at (103.6, 28.1) um and (116.3, 197.4) um, and those of
bit 1 at (113.3, 200.3) um and (92.9, 21.1) um, so each flipped bit net
now crosses most of the die. The wire carries a constant, so no slack
moved, but a later placement of the ties should keep each pair together.

The edit list comes from ``flow/revision_edits.py``. It reads the final
DEF, finds the two tie cells of each bit by ``gen_revision[i].u_bit``,
takes the tie whose output has loads as the bit's present value, and
swaps the nets of the two tie outputs for each bit that changes. It
fails when a bit lacks a tie, when a tie is of the wrong kind, when not
exactly one tie of a bit has loads, and when the DEF does not hold the
starting value. Its self-test runs on the hand-made
``tests/cases/revision_edits_ties.def``, and on the release 1.1 DEF it
stops with "bit 0 has no high tie cell", as it must.

6. Not done and open
====================

- The drill's netlist is not proved equivalent to the RTL at
  ``REVISION = 8'h02`` (section 5). The base layers, the instances, the
  router check, the revision tie check and slack at SS and FF passed.
  The cause, stages synthesized at 8'h01, and a repeat of the drill that
  proves are given in the record Metal ECO 2.
- The drill ran on a layout of commit 2fae734 merged with this stage
  outside the branch, not on a build of a merged release 1.2 candidate.
  Its build was not kept, and it had no spare cells.
- The edit list writer assumes the flat names
  ``...gen_revision\[i\].u_bit.u_tie_high`` and ``u_tie_low`` and the
  output pins H and L, as the drill's synthesis gave them.
- The stage times with the flow's constraints at SS and FF only. The
  functional constraints, the TT corner, the sign-off command, the
  KLayout DRC deck and LVS were not run on either edited layout.
- ``make eco-metal-selftest`` was run again after the stage learned to
  lift dont_touch and its hand-made cases were renamed (run
  eco-metal-st2), and every case was refused as expected. Its cases need
  the final database, so make first rebuilt the layout from synthesis at
  the release 1.1 RTL (11 min 40 s in all), and the build now holds that
  layout, not the one of drill-build. The metal-only ECO stage was not
  run on that rebuilt layout.
- The equivalence proof was made on the output of run eco-metal-1a. The
  DEF and netlist of run eco-metal-1 are byte for byte the same (SHA-256
  compared), and only the GDS files differ in bytes.
- A detailed route that stops on a pin without access on an untouched
  net, as seen on other ECOs of ASAP7 blocks, is not handled by the
  stage and did not occur here.
- The stage accepts edits on clock and scan nets like any other signal
  net. Only supply pins and nets are refused.
