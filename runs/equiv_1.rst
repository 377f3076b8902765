===================================================
equiv-1: netlists against the RTL, good and bad
===================================================

1. Checks
=========

Two make targets compare a netlist with the RTL of ``design.json`` by a
formal equivalence proof. Both read the RTL as a flat reference, and both
are guided by the inner stages of a second synthesis run, which gives the
netlist of ``make synth`` byte for byte. The tools, their options and the
job files are in ``tools/equiv.mk`` and ``tools/equiv/``.

``make equiv-synth`` proves ``build/flow/synth/efov.v``. ``make
equiv-final`` proves the last layout netlist, named by
``EQUIV_FINAL_NETLIST``, by default the netlist written from
``build/flow/efov_place.def``. In that netlist the scan flip-flops are
swapped in and the chains are stitched. The settings of both proofs are
listed in the following table.

=========================  ===================================================
Setting                    Value
=========================  ===================================================
clocks                     ``clk`` and ``rclk``
pulse and glitch rule      off, as the design has two clocks
registers                  matched freely, not one to one
macros                     the ten RAMs are compared at their pins
``scan_en``                held at 0 (final netlist only)
``scan_out``               taken off the RTL and off a copy of the netlist
                           (final netlist only)
tap and filler cells       dropped from the copy of the final netlist
wall budget                300 s a proof (``EQUIV_WALL_S``), 4 threads
=========================  ===================================================

A check passes only when the prover ends with exit code 0 and its report
says the designs are equivalent. Exit code 2 (no answer) fails, as does a
difference, a refused input or a time-out.

2. Runs on the design
=====================

``make equiv`` was run on the repository with the synthesized netlist of
21:50 (97,353 cells, 24,257 registers) and the placed DEF of 21:51
(107,602 instances once the 6,761 tap cells are dropped). Both proofs
passed. The figures come from
``report.json`` in ``build/equiv/synth`` and ``build/equiv/final``.

===============  ==========  ==============  ===========  =========  ===========
Check            Result      Compare points  Outputs      Wall (s)   Memory (MB)
===============  ==========  ==============  ===========  =========  ===========
equiv-synth      exit 0      2,589           255          34.6       2,035
equiv-final      exit 0      2,565           231          36.6       1,977
===============  ==========  ==============  ===========  =========  ===========

The whole ``make equiv`` took 95 s of wall time, with the references, the
second synthesis (about 14 s) and the netlist export included, on a machine that
other jobs kept busy. An earlier run on a quiet machine took 65 s, with 24
and 25 s for the two proofs. The design went through in one piece, so no
unit was taken apart.

A first job that paired the registers one to one gave no answer (exit code
2): 47,793 registers found no partner. The jobs therefore match registers
freely, which proves that every power-up state of the netlist acts as one
of the RTL.

3. Bad inputs
=============

The RTL was being edited while these runs were made, so the bad inputs
were made from a copy of the RTL in ``build/equiv/snapshot``. That copy
was synthesized by the second synthesis run and placed with the
repository's layout scripts, scan stitching included, in
``build/equiv/layout``. Both checks passed on these good netlists (22 s
each). The damaged netlists were then checked with ``RTL_FILES`` set to
the copy and the netlist variable set to the damaged file, for example
``make -f Makefile -f tools/equiv.mk EQUIV_SYNTH_NETLIST=.../bad_gate.v
equiv-synth``. The results are listed in the following table.

======================  ==============================================  ==========  =====  ========
Check                   Damage                                          Budget (s)  Exit   Wall (s)
======================  ==============================================  ==========  =====  ========
equiv-synth             ``AND2x2`` ``_111457_`` made an ``OR2x2``       900         2      748
equiv-synth             the same                                        300         2      280
equiv-final             ``D`` of ``u_regs.base_high[0]`` and ``[1]``    900         2      793
                        swapped
equiv-final             the same                                        300         2      295
======================  ==============================================  ==========  =====  ========

The gate was changed by ``sed '235210s/AND2x2_ASAP7_75t_R _111457_/OR2x2_ASAP7_75t_R
_111457_/'`` on the synthesized netlist. It lies in the adder of the
correlation's ``corr_sqq`` sum, three to six gates before its registers.
The swap was made by ``sed`` on lines 521727 and 521732 of the placed
netlist, exchanging nets ``_098454_`` and ``_106372_``. Every run made
failed, and each make call ended with an error.

No run ended in a plain difference (exit code 1). On the swapped register
the prover named 77 outputs that differ, ``dsc_tdata[0]`` first, but found
no trace that reaches them, and both runs ended without an answer when the
budget ran out. A faulty netlist therefore costs the full budget, about 5
minutes a check. The prover's verdict lines are kept in
``tools/equiv/logs/equiv_1.txt``.

4. Not checked
==============

The following were not checked by these runs:

- Glitches on clocks and resets, and the crossings between ``clk`` and
  ``rclk``, because the pulse rule is off with two clocks.
- The shift mode. ``scan_en`` is held at 0 and ``scan_out`` is not
  compared, so the chains themselves are not proved here.
- A routed netlist. Only the placed one was run here. Section 5 covers the
  routed netlist that CI now proves.
- Registers one to one. Free matching does not show which register of the
  netlist stands for which register of the RTL.

5. Routed netlist with clock gate copies
========================================

CI proves the routed netlist (``EQUIV_FINAL_DEF=build/flow/final/efov.def``).
Since the clock tree step gives five units a copy of their clock gate for a
second register region (``runs/cts_2.rst``), that proof ended without an
answer (exit code 2) after about 220 s, on the layouts of signoff-4 and
signoff-6 alike. The prover found no partner for 7,077 to 7,277 registers,
of which 5,549 sit behind the five copies, and named ``dsc_tdata[0]``
among the outputs it could not relate. The same proof on the placed
netlist of signoff-6, which has no copies, passed in 18 s, and so did the
proof of the synthesized netlist. Naming the resets, treating the gates as
enables and allowing copied gates in the job file did not give an answer
either.

The preparation of the netlist copy (``tools/equiv/prepare_netlist.py``)
now merges each copy (``NAME_region1``) into its gate, once it has shown
that the copy's enable and test enable come from the same nets as the
gate's through buffers and inverters of the same parity. It stops on a
copy whose inputs differ. On the routed netlist of signoff-6 (commit
9f75efe) the proof then passed in 20 s with the job file unchanged. ``make
equiv-prepare-selftest`` feeds the merge a copy whose enable is inverted,
which must stop it, and one behind an inverter pair, which must be merged.
The verdict lines are kept in ``tools/equiv/logs/equiv_2.txt``.

What the merge leaves out: the copies' clock inputs come from other
branches of the tree than their gates'. That the two are the same clock is
taken from the tree's construction and the sign-off command's clock
checks, not proved here.
