===================================================
REVISION 0x02 1: patched sources, synthesis, proofs
===================================================

Release 1.2.1 changes the block by patches in ``eco/`` over the released
``rtl/``, ``tb/`` and ``model/``. This record covers the build of the
patched sources, their synthesis, the proofs that an edited netlist must
pass, the digest check of the base layout and the CI parts. The edited
layout (``build/flow/rev2/``) did not exist yet, so the proofs ran on
stand-in netlists. Every run used at most 4 threads, one heavy run at a
time, on the build of release 1.2 whose final DEF has the SHA-256 of run
release-12c.

1. Sources and synthesis
========================

``make eco-sources`` copies the three folders to ``build/eco/src/`` and
applies the three patches with no fuzz. ``eco/model.patch`` and
``eco/tb.patch`` were not yet written, so empty files stood in for them
and were not committed. The target was seen to stop on a missing
``eco/model.patch``, on a hunk that failed and on ``eco/rtl.patch`` with
one hunk moved by two lines, which applied at an offset. A touched file
with unchanged content did not redo it, and one changed line of
``model/efov_model.py`` did.

``make eco-synth`` (run rev2-synth) ran the base's synthesis script on the
patched RTL in 24 s under a 4-core affinity, while the script keeps its
own thread count of 8. The following table compares its netlist with the
base's. The slack is the script's estimate before layout.

==================  ===============  ==================
Figure              Base (rtl/)      Patched (rev2-synth)
==================  ===============  ==================
Cells               80,708           80,678
Registers           20,169           20,169
Area                35,950.0 um^2    35,952.0 um^2
SLVT share          12.75%           13.39%
Worst slack, est.   -167.3 ps        -180.3 ps
==================  ===============  ==================

``make revision-ties`` with ``RTL_DIR=build/eco/src/rtl`` passed on this
netlist at 0x02 and failed on release 1.2's final netlist with bit 1 on
its high tie unloaded.

2. Proofs
=========

The runs are listed in the following table. The stand-in for the edited
layout's netlist was the patched synthesized netlist, given as
``EQUIV_REV2_NETLIST``.

==================  =======================================  ==========  ===============================
Run                 Command                                  Wall time   Result
==================  =======================================  ==========  ===============================
rev2-eq-synth       ``make equiv-eco-synth``                 1 min 15 s  equivalent in 45 s
rev2-eq1            ``make equiv-rev2`` on the stand-in,     5 min 30 s  patched: equivalent in 53 s,
                    before the difference check existed                  release: refused in 239 s
rev2-eq2            as rev2-eq1                              5 min 2 s   passed, equivalent in 49 s,
                                                                         refused in 243 s
rev2-eq3            as rev2-eq2, with the refusal's report   5 min 15 s  passed, equivalent in 52 s,
                    removed before the refusal                           refused in 251 s
rev2-eq-base        ``make equiv-rev2`` on release 1.2's     5 min 17 s  failed, patched proof
                    final DEF (full path)                                undecided at 300 s
rev2-eq-elsewhere   the refusal step on the stand-in with    4 min 12 s  refused in 247 s, then failed
                    one gate before ``frame_count[0]``                   with 16 of 17 differences
                    made an OR2                                          elsewhere
==================  =======================================  ==========  ===============================

The refusal of rev2-eq2 named five differences, each on the changed
behaviour::

   output    reg_rdata[0]                 changed
   register  u_bridge.read_hold[0]        changed
   register  u_bridge.read_hold[1]        changed
   register  u_regs.irq_level             changed
   register  u_regs.irq_status[3]         changed

The equivalence checker names a register point by its cell in the
reference, so the check maps it back to the RTL name. In rev2-eq-elsewhere the first output difference
was again ``reg_rdata[0]``, which any register read can reach, so the
check passes only with a register point named. Run rev2-eq3 named three
of the same differences (``reg_rdata[0]``, ``u_regs.irq_level`` and
``u_regs.irq_status[3]``), so the list can change from run to run. The
refusal took 239 to 251 s in four runs, and its budget is 900 s.

3. Base digest
==============

``make base-digest`` wrote ``eco/base.sha256`` from this build's final
DEF, whose SHA-256 (45dc5ef2...d880) is that of run release-12c. ``make
base-check`` passed on it, and ``make base-check-selftest`` saw each of
its four bad inputs refused with its own message. ``make`` with the
present Makefile did nothing on this build, because every stage stamp
kept its content.

4. CI
=====

The order of the parts, their logs and the table of ``make ci`` were
tried with each part replaced by a short command, once with the REVISION
0x02 part failing and once with the layout part failing, in which case
``ci-early`` was reported as not run. Run ci-rev2-1 is ``make
ci-part-function-rev2`` with the empty stand-ins. It passed the lock and
design checks and failed the bench check in 83 s on one run of 16, as
expected without the bench patch::

   FAIL  bench        15 of 16 items passed, 78 s
           fail run/test=regs: BENCH FAIL, after: [767000] FAIL reset value: register 0x11 reads 0xef0a0002, expected 0xef0a0001 under mask 0xffffffff

5. Not done and open
====================

- ``make equiv-rev2`` and ``make revision-ties-rev2`` have not run on an
  edited layout, which did not exist.
- The whole CI was not run, so its wall time against the aim of 30
  minutes is not known. The function part's sign-off checks now have 4
  threads where they had 8.
- ``ci-function-rev2`` was not run with the real bench and model patches.
- On release 1.2's final DEF the patched proof ended undecided at its
  300 s budget rather than not equivalent, as in the revision drill of
  release 1.2.
- The view check takes ``RTL_DIR`` through a changed line in
  ``flow/views.mk``, which is an input of the views' stamp, so the next
  ``make views`` rebuilds the views. That rebuild was not run.
