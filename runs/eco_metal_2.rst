==========================================
Metal ECO 2: revision drill proof at 8'h02
==========================================

The revision drill of the record Metal ECO 1 (section 5) took ``REVISION``
from 0x01 to 0x02 in metal alone, but its equivalence proofs of the edited
netlist against the RTL at ``REVISION = 8'h02`` ended undecided after
300 s and 600 s (runs eco-metal-2-eq and eco-metal-2-eq2). This record
repeats the drill on a copy of the spares-1 layout, gives the cause of the
undecided proofs, and proves the edited netlist equivalent at 8'h02 and
not equivalent at 8'h01.

1. Cause
========

The proof is guided by the inner stages of a second synthesis run. The
stages must be read at the same revision as the reference, because the
ladder of the stages states how each register of the reference is built.
The drill's proofs ran on a scratch branch made from commit 2fae734,
before the stage synthesis took ``EQUIV_REVISION`` (commit eb1c11d). Their
reference was read at 8'h02 and their stages at 8'h01, the RTL's default.

Stages at 8'h01 are built from revision bits 0 and 1 that read 1 and 0,
where the reference at 8'h02 reads 0 and 1. The two points that the
ladder then leaves open are bits 0 and 1 of the bridge's read hold
register (``u_bridge.read_hold``, cell ``_8577_`` of the reference), which
take these bits on a read of ID, and the proof did not close them within
its budget. This is read from the report below and was not traced further
inside the prover. Run
eco-metal-3-cause repeated this with the stages of run eco-metal-3-eq1
(8'h01) and the reference of run eco-metal-3-eq2 (8'h02) on the same
edited netlist, with the proof script run by hand in a folder of its own
(``build/equiv/cause/``). It ended undecided when its 300 s budget ran
out, and its report names exactly these two points as not decided::

   ladder: budget-exhausted: 2 compare points are not decided: _8577_[0]@1, _8577_[1]@1

The record of the drill also quotes "55 registers of the reference
without a partner". That line was not seen in any run of this record, so
those registers were not identified.

The other suspects were ruled out as follows.

- The stages at 8'h02 are made at 8'h02. Their netlist puts bit 0 on its
  low tie and bit 1 on its high tie. At 8'h01 the stage netlist equals the
  flow's netlist (``build/flow/synth/efov.v``) byte for byte.
- The register names do not move with the revision. The references at
  8'h01 and 8'h02 differ in 34 lines, all on the nets of bits 0 and 1, and
  the synthesized netlists at both revisions hold the same 20,199 flip-flop
  and clock gate names, although their other net names differ throughout.
- The proof takes the DEF of the ECO folder when ``EQUIV_FINAL_DEF`` names
  it. The prepared netlist (``build/equiv/final/in/efov.v``) holds the four
  moved tie pins of the edit list.
- The netlist that the ECO stage writes and the one written from its DEF
  for the proof differ only in their wire declarations. Their instances
  and pin connections are the same. The preparation dropped 136,072
  layout cells and merged 7 clock gate copies, as on the unedited final
  netlist (run eco-metal-3-base).

2. Fix
======

The stage synthesis already takes ``EQUIV_REVISION`` on this branch
(commit eb1c11d), so the proof itself needed no change. ``make
equiv-eco-metal`` makes the drill one command. It proves the netlist of
``build/flow/eco_metal/efov.def`` at ``REVISION_TO`` and then runs the same
proof at ``REVISION_FROM``, which must end as not equivalent with its
first difference on a bit of ``reg_rdata[7:0]``. An undecided proof at
``REVISION_FROM`` fails the target. That second proof has a wall budget of
900 s (``EQUIV_ECO_FROM_WALL_S``), because it found the bits after 239 s in
run eco-metal-3-eq1 and was still open at its 300 s budget in run
eco-metal-3-drill. The proofs of ``make equiv-final`` and ``make
equiv-synth`` are not changed.

3. Runs
=======

Every run used 4 threads, one at a time. The build is a copy of the
spares-1 layout (92,268 functional placed cells, 229,502 components). Its
stage stamps from placement onwards no longer match ``flow/config.mk``,
which later commits changed without a change of the layout, so make
would have rebuilt the layout. ``make revision-edits`` and ``make
eco-metal`` were therefore run with ``-o build/flow/final/efov.def``,
which takes the final layout as it stands. The runs are listed in the
following table.

==================  ==============================================  ===========  ==================
Run                 Command                                         Wall time    Result
==================  ==============================================  ===========  ==================
eco-metal-3         ``make eco-metal`` with the list of ``make      3 min 7 s    passed
                    revision-edits`` (0x01 to 0x02)
eco-metal-3-eq2     ``make equiv-final EQUIV_REVISION=8'h02`` on    1 min 12 s   equivalent, 38 s
                    the DEF of eco-metal-3, 300 s budget
eco-metal-3-eq1     as eco-metal-3-eq2 at 8'h01                     4 min 24 s   not equivalent,
                                                                                 239 s
eco-metal-3-cause   the proof of eco-metal-3-eq2 with the stages    5 min 1 s    undecided at 300 s
                    of eco-metal-3-eq1
eco-metal-3-drill   ``make equiv-eco-metal``, 300 s for both        7 min 8 s    failed, 8'h01
                    proofs                                                       undecided at 300 s
eco-metal-3-drill2  ``make equiv-eco-metal``, 900 s at 8'h01        6 min 52 s   passed, equivalent
                                                                                 in 55 s, not
                                                                                 equivalent in 270 s
eco-metal-3-base    ``make equiv-final`` on the unedited final      47 s         equivalent, 38 s
                    layout, default revision
eco-metal-3-synth   ``make equiv-synth``, default revision          35 s         equivalent, 34 s
eco-metal-3-bad     ``make equiv-eco-metal`` on the unedited        5 min 13 s   failed, 8'h02
                    final DEF (``EQUIV_ECO_DEF``)                                undecided at 300 s
==================  ==============================================  ===========  ==================

The times in the last column are those of the proof alone. Each proof of
eco-metal-3-drill and eco-metal-3-drill2 follows a stage synthesis of
about one minute. The verdict lines are kept in
``tools/equiv/logs/equiv_3.txt``.

Run eco-metal-3-bad is the target's check seen failing on a bad input. The
unedited netlist stopped the target at its first proof, which ended
undecided at 8'h02 when its 300 s budget ran out. It did not reach a
difference, as the same kind of proof on the synthesized netlist did in
the record RTL freeze (224 s), so the failure came from the budget rather
than from the two bits. Its first try named the DEF as
``build/flow/final/efov.def``, which make took as its own target, so make
began to rebuild the layout from placement and stopped after 20 s on a
shell quoting error in the layout step, before it wrote any result. The
run given in the table named the same DEF by its full path.

4. Results
==========

The following lines are the report of run eco-metal-3
(``build/flow/eco_metal/report.txt``)::

   before  setup SS   10.03 ps  hold SS   21.24 ps  setup FF  195.14 ps  hold FF    7.04 ps
   touched nets 4: u_regs.gen_revision\[0\].u_bit.value _023434_ u_regs.gen_revision\[1\].u_bit.value _029847_
   router DRC violations 0
   instances 229502 against 229502, changed 0
   after   setup SS   10.03 ps  hold SS   21.24 ps  setup FF  195.14 ps  hold FF    7.04 ps
   PASS instances: 229502 with identical masters, locations and orientations
   PASS base layers: 15 identical, 5 absent in both

The edit list was the one given in the record Metal ECO 1, section 5,
with the same nets. The following table compares the proofs of the edited
netlist before and after the cause was found.

==============================  =====================  =====================
Proof of the edited netlist     Drill (Metal ECO 1)    This record
==============================  =====================  =====================
Stages                          8'h01                  8'h02
Reference ``REVISION``          8'h02                  8'h02
Result                          undecided at 300 s     equivalent in 38 s
                                and 600 s              (eco-metal-3-eq2)
Same netlist at 8'h01           not run                not equivalent,
                                                       first difference at
                                                       ``reg_rdata[0]``
==============================  =====================  =====================

5. Not done and open
====================

- While the stage stamps of the build were compared with a copy of the
  stamps folder, make ran synthesis once (at the 8 threads that the
  synthesis script pins, under a minute). Its netlist was byte for byte the
  one before, and its file date was set back to before the floorplan, so
  that make does not redo the layout.
- That first try of eco-metal-3-bad rewrote the build's stage stamps
  from placement to finish with their present content, so their dates
  are now later than the layout files. Make would rebuild the layout from
  placement in either case, because the content had already changed.
- A difference of the revision bits is found slowly. The proof at 8'h01
  took 239 s and 270 s and once did not end within 300 s, and the proof
  of the unedited netlist at 8'h02 did not end within 300 s, while the
  proofs that pass take under a minute. The reason was not looked into,
  and a refusal at 8'h02 of the unedited layout netlist was not seen.
- The ties of each bit still stand apart, so each flipped bit net crosses
  most of the die, as in the record Metal ECO 1.
- The sign-off command, the KLayout DRC deck, LVS and the TT corner were
  not run on the edited layout.
