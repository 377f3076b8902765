=================================================
Metal ECO 3: held-net routing and REVISION 0x02
=================================================

Release 1.2.1 changes the register file in metal alone, with spare cells
of release 1.2's layout. The metal-only ECO stage of the records Metal
ECO 1 and 2 let the router rework neighbouring wires, and it could not
give a spare gate's open output a net. This record gives the stage as it
now stands, its self-tests, a trial on a list that changes no function
but ``REVISION``, and the first runs of ``make eco-rev2`` on the edit
list of release 1.2.1 (``eco/edits.txt``). The stage failed on that list,
for the reasons given in section 4.

1. Stage
========

The stage runs in three router sessions and two text steps.

1. The edit session reads release 1.2's final database, times it
   (section 1.2), applies the edit list, removes the wiring of every
   touched net and writes the patched DEF, the list of touched nets and
   the list of dont_touch objects.
2. The route session reads the patched DEF. Every net that the edits did
   not touch becomes a special net whose wire shapes are copied to
   special wiring, so the global and detailed routers leave it alone and
   see it as an obstacle. The touched nets are then routed with
   ``global_route -allow_congestion`` and ``detailed_route``, and the
   session writes its DEF.
3. ``flow/eco_nets.py splice`` copies the NETS entries of the touched
   nets from that DEF into the patched DEF, after checking that their
   connections are unchanged.
4. The check session reads the spliced DEF, sets dont_touch again and the
   layer resistance and capacitance of the platform's ``setRC.tcl``,
   which the DEF does not carry, and makes the checks of section 1.3. It
   writes the database, DEF, netlist (without taps and fillers) and SPEF.
5. ``flow/eco_nets.py held`` compares the NETS entry of every untouched
   net in release 1.2's final DEF with the one in the written DEF, text
   for text, and the SPECIALNETS section as a whole. The GDS is merged
   by the flow's merge step as before, the constraints are the base's
   ``efov.sdc``, and ``flow/compare_instances.py`` compares every
   component with the base.

``make eco-metal ECO_EDITS=FILE`` writes to ``build/flow/eco_metal/`` and
``make eco-rev2`` takes ``eco/edits.txt`` to ``build/flow/rev2/``. Both use
the same recipe. ``make eco-rev2`` is content-stamped on the finish stamp,
the edit list, the stage's scripts and constraints, the libraries, LEF
files and ``setRC.tcl``.

1.1 Edit list
-------------

A line holds ``disconnect INSTANCE PIN``, ``connect INSTANCE PIN NET`` or
``create_net NAME``. A created net must be new, and at the end of the list
it must have exactly one driver and at least one load. The verbs of the
following table are refused with their own reason, and any other verb as
not understood.

===========================================================  ========================
Verbs                                                        Reason
===========================================================  ========================
``add_instance``, ``create_instance``, ``insert_buffer``     it adds an instance
``remove_instance``, ``delete_instance``, ``remove_buffer``  it removes an instance
``move_instance``, ``place_instance``                        it moves an instance
``resize_instance``, ``replace_cell``, ``swap_master``       it resizes an instance
===========================================================  ========================

The earlier refusals stay: a wrong word count, an unknown instance, pin
or net, a supply pin or net, a connect to a pin still on a net, a touched
net with two drivers and an input left open.

1.2 Timing
----------

Both sessions that time the layout extract with the platform's rules and
read the result at SS, TT and FF. The functional mode uses
``constraints/efov_func.sdc`` (``scan_en`` held at 0). The shift mode
then replaces it with ``constraints/efov_shift.sdc`` for hold, and slew
and load are counted once more with ``scan_en`` free, because a constant
``scan_en`` leaves its tree untimed. The "before" lines of the edit
session equal the flow's final report (setup +13.10 ps at SS, hold
+6.33 ps at FF).

1.3 Failures
------------

The check session fails on an unrouted touched net or a router DRC
violation, on a net driven by a revision tie longer than 12 um, on
negative setup at SS or negative hold at SS, TT or FF in either mode, and
on any pin over its slew or load limit, which is the Liberty one where the
constraints set none. An unrouted net or a
violation stops it before timing, because extraction refuses opens and
shorts. The recipe then fails on a held net whose NETS text differs and on
a changed component. A failed check session still writes its errors, the
held-net compare and the instance compare into ``report.part``.

1.4 Mask changes
----------------

The base-layer compare no longer gives the stage a verdict, since the
sign-off command's frozen check judges the base layers.
``flow/mask_changes.py`` (``make mask-changes``) lists, for every layer in
either GDS, the number of shapes that differ between
``build/flow/final/efov.gds`` and ``build/flow/rev2/efov.gds``. Shapes
are compared cell by cell as exact polygons, and a child placement that
differs counts every shape below it. Layer names come from the platform's
KLayout layer properties. The report fails only on a missing file, a layer
map that it cannot read or a crash. The earlier compare used the XOR of
each layer, so a V1 via whose M1 enclosure lies inside a pin counted as no
change on M1, and it now counts.

2. Runs
=======

Every run used ``THREADS=4``, one layout run at a time, in a build of
release 1.2 whose stage stamps matched (``make finish`` had nothing to
redo). The runs are listed in the following table.

=================  ========================================================  ===========  ==========================
Run                Command                                                   Wall time    Result
=================  ========================================================  ===========  ==========================
eco-metal-st7      ``make eco-metal-selftest``                               3 min 11 s   every case refused
mask-st1           ``make mask-changes-selftest``                            under 5 s    every case refused
eco-metal-4a       ``make eco-metal ECO_EDITS=build/flow/trial_edits.txt``   1 min 49 s   failed, revision nets
eco-metal-4        as eco-metal-4a with ``REVISION_NET_LIMIT=20``            2 min 26 s   passed
eco-metal-4r       eco-metal-4 with the committed scripts                    2 min 52 s   passed, same figures
mask-4             ``flow/mask_changes.py`` on the GDS of eco-metal-4's      1 min 43 s   report
                   first run
rev2-1             ``make eco-rev2``                                         1 min 57 s   failed
rev2-2             ``make eco-rev2`` after the report change of section 1.3  1 min 38 s   failed, same figures
rev2-3             ``make eco-rev2`` with the committed scripts              2 min 17 s   failed, same figures
rev2-diag          held-net compare, GDS merge and instance compare by       about 40 s   passed
                   hand on the DEF of rev2-1
mask-rev2          ``make mask-changes MASK_TO=`` the GDS of rev2-diag       1 min 24 s   report
=================  ========================================================  ===========  ==========================

The trial list ``build/flow/trial_edits.txt`` is
``tests/cases/eco_metal_spare_chain.txt`` followed by the output of ``make
revision-edits`` (0x01 to 0x02). The spare pair gives the open output of
``spare_c04_01_inv_1`` a new net, ``eco_spare_chain``, and moves the input
of ``spare_c04_01_inv_2`` from the cluster's low tie to it. Cluster c04_01
stands about 13 um from the revision ties.

The SPECIALNETS compare was added after runs eco-metal-4 and rev2-2. It
ran in runs eco-metal-4r and rev2-3, and both found the supply wiring
identical to release 1.2's.

Run eco-metal-4 passed only because its revision net limit was raised to
20 um, to see the rest of the stage work on a list whose only failure is
section 4.1. Run eco-metal-4r repeated it with the committed scripts and
gave the same figures. The DEFs of rev2-2 and rev2-3 are byte for byte
that of rev2-1.

3. Results
==========

3.1 Self-tests
--------------

Run eco-metal-st7 refused the lists of the following table, each with its
own message. It also failed the check session on a final DEF with the
wiring of ``_000001_`` removed and a copy of an M4 segment of ``_000003_``
added to ``_000002_`` (``tests/cases/eco_metal_bad_wiring.py``), with "1
touched nets unrouted" and 5 router DRC violations, and the held-net
compare on ``tests/cases/eco_metal_held_moved.def`` ("kept: wiring or
connections differ" and "SPECIALNETS: the supply wiring differs"). With
``tests/cases/eco_metal_tight_func.sdc`` and ``eco_metal_tight_shift.sdc``,
which add 500 ps of hold uncertainty, a 1 ps slew limit and a 0.01 fF load
limit to the two modes, the check session failed the unedited final layout
on hold at every corner in both modes (-472.24 ps at SS) and on 381,586
pins over the slew limit and 101,029 over the load limit. The constraint
files of the stage are set by ``FUNC_SDC`` and ``SHIFT_SDC`` for this
case. The instance compare and revision edit cases of the record Metal
ECO 1 passed as before.

==============================  ==================================================
Case                            Refused with
==============================  ==================================================
``eco_metal_add.txt``           line 6, it adds an instance
``eco_metal_remove.txt``        line 6, it removes an instance
``eco_metal_move.txt``          line 6, it moves an instance
``eco_metal_resize.txt``        line 7, it resizes an instance
``eco_metal_verb.txt``          line 6, it is not understood
``eco_metal_unparsed.txt``      line 7, wrong number of words
``eco_metal_unknown.txt``       line 6, no such instance
``eco_metal_open_input.txt``    line 6, the input is left open
``eco_metal_no_load.txt``       line 6, the created net ends with 1 drivers and
                                0 loads
==============================  ==================================================

Run mask-st1 stopped on an absent GDS, on a layer map that names no layer
and on one cut off inside an entry.

3.2 Trial
---------

Run eco-metal-4 touched 6 nets and routed 4 of them again. The other two
are the unused tie outputs, which keep a single pin. Its report gives::

   held nets 102751 with 1846441 shapes as special wires
   router violations after the route 0
   net eco_spare_chain                           2 pins      0.05 um  M1,M2
   net spare_c04_01_low                         30 pins      6.12 um  M1,M2,M3,M4
   net u_regs.gen_revision\[0\].u_bit.value      2 pins      1.66 um  M1,M2,M3,M4
   net u_regs.gen_revision\[1\].u_bit.value      2 pins     17.50 um  M1,M2,M3,M4,M5,M6
   router DRC violations 0
   PASS held nets: 102751 with identical NETS text
   nets rerouted 4 of 6 touched
   PASS instances: 231034 with identical masters, locations and orientations

The slack lines before and after were the same at every corner and in
both modes. The netlist differs from the final one only in the six edited
instances, the wire of the new net and the order of its wire
declarations. Run mask-4 found no
differing shape on any layer up to V0, and 21 on M1, 58 on M2, 21 on V1,
11 on V2, 26 on M3, 6 on V3, 15 on M4, 4 on V4, 11 on M5, 2 on V5 and 4 on
M6.

3.3 REVISION 0x02
-----------------

Run rev2-1 applied all 76 edits of ``eco/edits.txt``. They created 7
nets and touched 27, of which 25 were routed again. The route session took
18 s and left no violation, and the router's check of the whole spliced
layout found none. The following table gives the touched nets of run
rev2-1 with their routed length and layers.

============================================  ====  ========  ====================
Net                                           Pins  Length    Layers
============================================  ====  ========  ====================
``eco_ro_y``                                  2     1.11 um   M1 to M4
``spare_c02_00_low``                          21    6.28 um   M1 to M3
``net18569``                                  13    21.99 um  M1 to M6
``_002113_``                                  11    56.00 um  M1 to M6
``_002115_``                                  6     17.04 um  M1 to M7
``eco_ro_p``                                  3     2.21 um   M1 to M4
``net8000``                                   6     14.75 um  M1 to M6
``eco_ro_low``                                2     25.04 um  M1 to M7
``_061266_``                                  9     31.77 um  M1 to M6
``net8012``                                   8     19.21 um  M1 to M7
``eco_ro_q``                                  2     2.23 um   M1 to M4
``spare_c03_00_low``                          21    7.42 um   M1 to M4
``net9035``                                   5     30.96 um  M1 to M7
``_061495_``                                  4     17.57 um  M1 to M7
``eco_read_only``                             4     32.39 um  M1 to M7
``_061278_``                                  9     48.57 um  M1 to M7
``eco_status3_next``                          2     22.56 um  M1 to M6
``net4442``                                   5     37.24 um  M1 to M6
``_085462_``                                  4     24.64 um  M1 to M7
``eco_level_next``                            2     19.64 um  M1 to M7
``spare_c03_01_low``                          26    6.27 um   M1 to M4
``_045045_``                                  3     19.61 um  M1 to M6
``_087930_``                                  3     18.54 um  M1 to M7
``u_regs.gen_revision\[0\].u_bit.value``      2     1.66 um   M1 to M4
``u_regs.gen_revision\[1\].u_bit.value``      2     17.53 um  M1 to M7
``_023434_``, ``_029847_``                    1     no wire   (none)
============================================  ====  ========  ====================

The slack lines of run rev2-1 were::

   before  func   setup SS   13.10 TT  131.12 FF  188.94 ps  hold SS  19.76 TT  10.97 FF   6.33 ps  slew 0  load 0
   before  shift  hold SS  19.76 TT  10.97 FF   6.33 ps  slew 0  load 0, scan_en free slew 0  load 0
   after   func   setup SS   -6.58 TT  131.08 FF  188.89 ps  hold SS  19.76 TT  10.97 FF   6.33 ps  slew 0  load 0
   after   shift  hold SS  19.76 TT  10.97 FF   6.33 ps  slew 0  load 0, scan_en free slew 0  load 0

The check session then stopped with::

   [ERROR FLW-0973] The ECO layout fails: revision net u_regs.gen_revision\[1\].u_bit.value is 17.53 um long; revision net u_regs.gen_revision\[2\].u_bit.value is 17.96 um long; revision net u_regs.gen_revision\[3\].u_bit.value is 14.62 um long; revision net u_regs.gen_revision\[4\].u_bit.value is 18.82 um long; func setup at SS -6.584716 ps.

Run rev2-2 added the compares of the failed run to its report::

   PASS held nets: 102736 with identical NETS text
   nets rerouted 25 of 27 touched
   PASS instances: 231034 with identical masters, locations and orientations

The number of nets rerouted, the figure that the sign-off configuration
will bound, is 25 by the stage's count. It holds the 7 created nets and
18 existing ones, and leaves out the two unused tie outputs, which lost
their wire and got none. How the sign-off command's frozen check counts
them was not tried.

The GDS of the failed stage was merged by hand (run rev2-diag), and run
mask-rev2 compared it with the final GDS. No shape differs on any layer
up to V0 or on V7, M8, V8 and M9. The following table gives the layers
that changed.

======  =========  ======  =========
Layer   Differing  Layer   Differing
======  =========  ======  =========
M1      165        M4      326
V1      165        V4      92
M2      552        M5      279
V2      147        V5      55
M3      405        M6      135
V3      98         V6      32
                   M7      48
======  =========  ======  =========

4. Causes of the failed stage
=============================

4.1 Revision nets
-----------------

Four bit nets of ``REVISION`` are longer than the 12 um that the stage
allows. Bits 2, 3 and 4 are not touched by the edits, and the held-net
compare shows their wiring to be release 1.2's own, so release 1.2's
layout already has them at 17.96, 14.62 and 18.82 um. Bit 1 was 17.34 um
on its low tie in release 1.2 (self-test DEF of run eco-metal-st7) and is
17.53 um on its high tie after the edits. Bits 0, 5, 6 and 7 are 1.48 to
3.02 um. The ties stand side by side at y = 26.46 um, and in the layout
of the record Spares 1 their loads in the ID logic stood up to 18.1 um
from them. An edit list that leaves bits 2 to 4 untouched cannot shorten
them, so ``make eco-rev2`` fails on release 1.2 whatever the list. The
limit of the stage was kept as given.

4.2 Setup at SS
---------------

The worst functional path at SS runs from ``u_bridge.acc_addr[0]`` to the
D input of ``u_regs.irq_level``, whose next state now passes the spare
``spare_c03_01_ao32_1`` (cluster c03_01) after the old logic. That cell
adds 81.2 ps at SS, with the 19.64 um of ``eco_level_next`` to the flop,
and the path misses by 6.58 ps. It was read from a ``report_checks`` of
the edited layout at SS. The edit list is not part of this stage and was
not changed. At TT and FF the worst setup slack stays above +131 ps.

5. Not run or not met
=====================

- ``make eco-rev2`` fails, so ``build/flow/rev2/`` holds no GDS and no
  ``report.txt``, and ``make mask-changes`` stops with "cannot read
  build/flow/rev2/efov.gds". The mask figures of section 3.3 are from the
  hand merge of run rev2-diag.
- Negative setup and long revision nets were seen to fail the stage on
  real runs, and the other failure branches only in the self-test. The
  slew and load branches were seen with limits set in the constraints,
  not with those of the Liberty files.
- Touched nets are routed whole. A spare cluster's tie net that loses
  loads (``spare_c02_00_low`` with 21 pins left, for example) is routed
  again in full, and counts among the rerouted nets.
- The database written from the DEF is 137 MB against the base's 214 MB.
  What it lacks beyond dont_touch and the layer values that are set again
  was not looked into.
- The sign-off command, the equivalence proof, the KLayout DRC deck and
  LVS were not run on either edited layout.
- The netlist was compared with the final one only for the trial.
- The 12 um bound on revision nets is not yet in the Koblenz-EFOV
  Specification, whose section 18.2 places the ties but bounds no bit
  net.
