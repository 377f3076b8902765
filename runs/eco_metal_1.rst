====================================
Metal ECO 1: metal-only edits tried
====================================

Release 1.2 must let a later netlist change, such as a new ``REVISION``,
be made in metal alone. ``make eco-metal ECO_EDITS=FILE`` applies a list
of pin moves to the final routed database, routes the touched nets again
with every instance fixed, and checks that the instances and the base
layers of the GDS are those of the final layout. This record gives the
first runs of the stage on the release 1.1 layout, with an edit that
changes no function, and the self-tests of its checks.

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

Every run used the build of release 1.1 (``build/flow/final/``, 93,545
placed standard cells and 231,618 components with taps and fillers),
with ``THREADS=4`` and no other layout run of this clone at the same
time. The edit list was ``tests/cases/eco_metal_tie_swap.txt``. It moves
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

The drill needs the ID register and the revision tie cells, which were
not in any routed build when these runs were made, so it was not run.
Only its edit list writer exists. ``flow/revision_edits.py`` (``make
revision-edits REVISION_FROM=0x01 REVISION_TO=0x02``) reads the final
DEF, finds the two tie cells of each bit by ``gen_revision[i].u_bit``,
takes the tie whose output has loads as the bit's present value, and
swaps the nets of the two tie outputs for each bit that changes. It
fails when a bit lacks a tie, when a tie is of the wrong kind, when not
exactly one tie of a bit has loads, and when the DEF does not hold the
starting value. It was run on the hand-made ``tests/cases/revision_edits_ties.def``
only, where its list for 0x01 to 0x02 is kept as the expected output.
On the release 1.1 DEF it stops with "bit 0 has no high tie cell", as
it must.

6. Not done and open
====================

- The drill itself (REVISION 1 to 2 in metal, equivalence with the RTL
  at ``REVISION = 2``, base layers, router DRC, setup and hold) is open
  until a routed build with the revision ties exists.
- The edit list writer assumes the flat names
  ``...gen_revision\[i\].u_bit.u_tie_high`` and ``u_tie_low`` and the
  output pins H and L. It has not been tried on a synthesized DEF.
- The stage times with the flow's constraints at SS and FF only. The
  functional constraints, the TT corner, the sign-off command, the
  KLayout DRC deck and LVS were not run on the edited layout.
- The equivalence proof was made on the output of run eco-metal-1a. The
  DEF and netlist of run eco-metal-1 are byte for byte the same (SHA-256
  compared), and only the GDS files differ in bytes.
- A detailed route that stops on a pin without access on an untouched
  net, as seen on other ECOs of ASAP7 blocks, is not handled by the
  stage and did not occur here.
- The stage accepts edits on clock and scan nets like any other signal
  net. Only supply pins and nets are refused.
