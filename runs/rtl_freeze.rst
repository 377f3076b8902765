==========
RTL freeze
==========

The RTL is frozen as it stands in commit 0621100, the last commit that
changed ``rtl/``. The runs of the first full pass, from scan stitching to
the whole sign-off run, called for no further RTL change. The figures that
decided it are given in the following table.

=======================================  ==========================================  ===============
Figure                                   Value                                       Run
=======================================  ==========================================  ===============
testbench runs                           12 of 12 pass, RTL and both netlists        function-3,
                                                                                     decks-1
line and branch coverage                 99.3% and 98.9%, limit 90%, no exclusion    function-3
mutants caught, all and control          29 of 30 and 19 of 20                       function-3
control outputs after each reset         never unknown, 80 runs from unknown and     route-2
                                         random start states                         (reset check)
equivalence of the final netlist         proved                                      signoff-1
=======================================  ==========================================  ===============

The frozen netlist has 97,353 cells and 24,257 registers (``make synth``).
Its outline, with every flop counted as a scan flop, is given in the
Koblenz-EFOV Specification, section 16.1, and stands as a goal on the die
area in ``signoff/efov.toml``.

From now on CI runs coverage with the other function checks. A later change
of the design's function is made as an ECO on the routed database, with the
RTL change kept as a patch, so that the frozen design still rebuilds from
this commit's sources.

Second freeze at LANES = 16
===========================

A sizing trial (``runs/sizing.rst``) took the frozen RTL through the whole
flow at ``LANES`` = 16 and 32 with the same scripts. At 32 lanes the insertion
delay of ``clk`` stayed above the 300 ps of the specification, section 13,
and at 16 lanes every measured target was met, so the default of ``LANES`` in
``rtl/efov.sv`` is now 16. That line is the only change of ``rtl/``, and the RTL
is frozen again at commit 60a1c93, which makes it. The bench takes the lane count as ``EFOV_LANES`` and checks the
search against 262,144/``LANES``.

At ``LANES`` = 16 the netlist has 80,828 cells and 20,169 registers (``make
synth``). The outline is computed again by the rule of section 16.1 of the
specification, 304.452 x 204.390 um (62,226.9 um^2), and stands as the goal
on the die area in ``signoff/efov.toml``. The figures of the bench, coverage,
mutants, the reset check and equivalence at this freeze come from the
sign-off run of the final layout, ``runs/signoff_4.rst``.


Third freeze after the review of the 16-lane plan
=================================================

The review of the plan at 16 lanes (Koblenz-EFOV Design Review, row R16)
showed that the stream handshake registers cleared one ``clk`` edge after
``rst`` rose, so that a transfer could complete in the first cycle of the
compute reset, against the Koblenz-EFOV Specification, section 14.1. No
view had been handed over, so the RTL was changed rather than patched by an
ECO: ``efov_reset_sync`` gives ``rst_handshake``, and ``frm_tready`` and the
three skid buffers of the tile and descriptor streams take their reset from
it. The bench's reset monitor was tightened to the same cycle, and fails on
the old RTL (``make tb-reset-selftest``). The RTL is frozen again at commit
96167de.

The netlist has 80,947 cells and 20,169 registers (``make synth``), 119 cells
more than at the second freeze. The cell area with flops counted as scan
flops grew from 14,049.3 to 14,058.3 um^2, and the outline rule gives the
same core of 300.13 x 200.07 um, so the die and its goal on the die area
stay as they were. The figures of the bench, coverage, mutants, the reset
check and equivalence at this freeze come from runs signoff-5 and
signoff-6 (``runs/signoff_4.rst``), which pass them with the same figures.
A later change of the design's function is made
as an ECO, as stated above.


Fourth freeze after the ENABLE run
==================================

The Koblenz-EFOV Design Review, row R18, had no run that writes ``ENABLE``
from 0 to 1 with a frame in flight. The new ``enable_midframe`` run makes
this write inside a frame that completes and inside one that a ``tuser``
restart aborts. The second failed on the RTL: the hold that the rise of
``ENABLE`` puts on ``PREV_VALID`` was cleared only by a pass, so after an
aborted frame it outlived the frame and kept the restarted frame's pass
from setting ``PREV_VALID``, and the frame after it was taken as a first
frame too, against the Koblenz-EFOV Specification, section 2 ("every
completed pass sets ``PREV_VALID``"). ``efov_sequencer`` now drops the hold
when the frame in flight is aborted or restarted. The run fails on the old
RTL (``tests/cases/enable_abort_kept.patch``, ``make
tb-enable-take-selftest``). The RTL is frozen again at commit db6adfe.

The netlist has 81,100 cells and 20,169 registers (``make synth``), 153
cells more than at the third freeze. The outline rule gives the same core,
so the die and its goal on the die area stay as they were. The figures of
the bench, coverage, mutants, the reset check and equivalence at this
freeze come from the runs of ``runs/release_1_0.rst``.


Fifth freeze for the clock gates of release 1.1
===============================================

The power record of the block (``runs/power_1.rst``, sections 4 to 6) gave
two loads that run in idle although nothing is accessed: the eight frame
banks, clocked from ``clk`` itself, whose macros take their internal power
on every edge, and the data entries of the ``dsc_``, ``tli_`` and ``tlo_``
skid buffers, which loaded on every cycle with room. The Koblenz-EFOV
Specification, section 13, now gives each bank a clock gate enabled by its
own chip enable, and each data entry of those skid buffers a gate enabled
by a beat accepted into it. The frame writer's skid buffer already sits
behind the writer's data gate and is unchanged. Every new gate takes
``scan_en`` as its test enable, so scan stays full.

No function changes. A bank's read port now holds the word of its last
access between accesses where the macro model made it unknown, and no
reader uses it then. The unit checks of the gated skid buffer and frame
store (``make unit-skid``, ``make unit-frame-store``) and the bench's 14 runs
pass on the new RTL, and each unit check fails on bad copies of the
gating (``make unit-skid-selftest``, ``make unit-frame-store-selftest``).

The netlist has 80,812 cells and 20,169 registers (``make synth``), 288
cells fewer than at the fourth freeze, since the entries lose their
enable multiplexers. The outline rule gives the same core, so the die and
its goal on the die area stay as they were. The RTL is frozen again at the
commit that adds this record.


Sixth freeze for the ID register of release 1.2
===============================================

Release 1.2 prepares the block for metal-only fixes, and a fixed part must
be able to say which metal revision it is. The RTL therefore adds the
read-only ``ID`` register at word address 0x11, unmapped before. Its
``CODE`` field (0xEF0A) is fixed in logic, and its ``REVISION`` field comes
from the new top parameter ``REVISION`` (8'h01). Each revision bit is a
pair of tie cells in ``efov_revision_bit``, and the read multiplexer reads
the bit net, so that a metal-only change flips a bit by moving that net to
the other tie (Koblenz-EFOV Specification, section 10). No other function
changes.

Synthesis keeps both ties of every bit and the eight bit nets under
dont_touch. ``make revision-ties`` found all 16 tie cells in the netlist,
each bit net driven by the tie that 8'h01 selects and read by one gate of
the read logic, and every unused tie unloaded. The stock floorplan step
then gave every load of a tie its own new tie cell, 7 tie-low and 1
tie-high, and removed all 16 revision ties. The tool messages quoted in
this record are in ``tools/logs/rtl_freeze_6.txt``.

The floorplan hook now puts the revision ties and their bit nets under
dont_touch before that repair. After ``make floorplan`` with the hook, the
repair inserted no tie, and the floorplan DEF holds the 16 ties under their
synthesized names, each bit net on its chosen tie and the unused ties
unloaded. ``make place`` kept them so, and ``make revision-ties`` passed on
the placed netlist (the one that ``make equiv-final`` writes from the placed
DEF). The placement of the ties at known sites is not part of this freeze,
and the stages after placement were not run with the hook.

The runs of this freeze are named rtl-freeze-6. They used a build of
their own, with synthesis at the thread count that its script pins, held to
four cores, and the floorplan and equivalence at 4 threads. Its figures are given in the following table. The release 1.1
column comes from the build of run release-11c.

=======================================  ===============  ===============
Figure                                   Release 1.1      Sixth freeze
=======================================  ===============  ===============
cells (``make synth``)                   80,812           80,708
registers (``make synth``)               20,169           20,169
cell area, flops as scan flops           14,021.4 um^2    14,029.3 um^2
core at 62.9%, 741 rows                  300.13 x 200.07  300.13 x 200.07
die                                      304.452 x        304.452 x
                                         204.390 um       204.390 um
=======================================  ===============  ===============

The outline rule of the Koblenz-EFOV Specification, section 16.1, gives the
same core and die, so the frozen outline and its goal on the die area still
hold. The netlist has 104 cells fewer than at release 1.1 although it gains
16 tie cells, because the optimizer takes other paths through the design.

``make equiv-synth`` proved the synthesized netlist equivalent to the RTL at
``REVISION`` = 8'h01 in 50 s. To show that the read logic does not depend on
the constant behind a bit net, the nets of bits 0 and 1 were moved to the
other tie in a copy of that netlist, as a metal-only change would move them.
These four pin connections are the only difference from the synthesized
netlist::

   TIEHI ...gen_revision[0].u_bit.u_tie_high  .H(_023434_)
   TIELO ...gen_revision[0].u_bit.u_tie_low   .L(\u_regs.gen_revision[0].u_bit.value )
   TIELO ...gen_revision[1].u_bit.u_tie_low   .L(_029847_)
   TIEHI ...gen_revision[1].u_bit.u_tie_high  .H(\u_regs.gen_revision[1].u_bit.value )

The results of the equivalence runs are given in the following table. The
stages that guide the proof are synthesized at the same revision as the
reference, because with stages at 8'h01 the proofs against 8'h02 found no
partner for some registers and stopped undecided after the wall budget of
300 s (exit 2).

==================================  ==========  ==============================
Netlist                             Reference   Result
==================================  ==========  ==============================
synthesized                         8'h01       equivalent (exit 0), 50 s
placed (``make equiv-final``)       8'h01       equivalent (exit 0), 53 s
bits 0 and 1 moved to 8'h02         8'h02       equivalent (exit 0), 64 s
synthesized, unedited               8'h02       not equivalent (exit 1), 224 s,
                                                2 points differ
==================================  ==========  ==============================

The last run is the check seen failing on a bad input. The two points that
differ are bits 0 and 1 of the register that holds the read data.

A second synthesis at ``REVISION`` = 8'h02, given by parameter alone, has
80,501 cells, also when it follows the operator choices that the 8'h01
run wrote (all 544 operators built as that run built them). Its bit
nets pass ``make revision-ties`` at 0x02, but its logic differs from the
netlist at 8'h01 throughout, so a resynthesis does not keep the logic. A new
revision must therefore be made as a metal-only change of the layout and
proved with ``EQUIV_REVISION``, as above.

The sign-off command's lock, design and bench groups were run on this RTL
(``signoff run signoff/efov.toml --only lock,design,bench -j 4``). Lock
passed 2 of 2 items and design 14 of 14. The bench built with the sign-off
command's own tie cell models and passed 15 of 16 items. The ``regs`` run
failed, because it sweeps every address after reset and expects the
unmapped 0x11 to read 0::

   FAIL reset value: register 0x11 reads 0xef0a0001, expected 0x00000000 under mask 0xffffffff

The project's own bench, built with the tie models in ``tb/models/``, reads
the same value in its ``regs`` run after reset, after a write of
0xFFFFFFFF to 0x11, after the second reset and at the end, in Verilator
(``make tb-run``) and in the four-state simulator (``make tb-four-state``),
where no read was unknown. The bench was not changed
here. The ``id`` run and the change of the ``regs`` sweep belong to the
bench's work for release 1.2, and until then the bench fails. Coverage,
mutants and the layout stages after placement were not run on this RTL.

The bench then took ID into its ``regs`` sweeps and gained the ``id`` run
(an extra bench in ``signoff/efov.toml``). On the same RTL the sign-off
command's lock, design and bench groups passed 2, 14 and 16 of 16 items,
coverage read 99.33% of lines and 98.92% of branches, and 29 of 30 mutants
were caught (control 20 of 20). The sign-off command's bench group runs the
design's own twelve runs, so it checks ID through the ``regs`` run, and the
``id`` run counts in coverage and mutants.


Change after freeze for revision 0x02
=====================================

Release 1.2.1 changes the function of release 1.2 (commit 4cd4402) after
its freeze, in two points:

- A write over the register port to a read-only register (``STATUS``,
  ``FIT_COUNT``, ``ELEV_SUM``, ``SEARCH_CYCLES``, ``PASS_CYCLES``,
  ``WARP_LATENCY``, ``FRAME_COUNT`` or ``ID``) leaves the register
  unchanged and sets ``IRQ_STATUS.WRITE_IGNORED``, whatever
  ``CTRL.ENABLE`` and ``BUSY`` are. Writes to unmapped addresses still
  set no flag, and the other registers keep their rules.
- ``REVISION`` becomes 8'h02, so ``ID`` reads 0xEF0A0002.

At revision 0x01 a write to a read-only register is lost without a
trace, so software cannot see that it wrote to a wrong address. Software
must also tell a revision 0x02 part from a 0x01 part, which it does by
reading ``ID`` bits [7:0] (Koblenz-EFOV Interface, section 5.4).

The change is made in the metal and via layers alone, on the layout of
release 1.2. The added decode is built from spare gates and the two
revision bits that change are moved to their other ties, so the base
layers stay those of release 1.2 (Koblenz-EFOV Specification, sections
10 and 18).

``rtl/`` and ``tb/`` stay exactly as released at 4cd4402, and ``make``
still rebuilds release 1.2 from them. The change lives in patches under
``eco/``, applied with ``patch -p1`` to copies in ``build/eco/src/`` by
``make eco-sources``. ``eco/rtl.patch`` adds a decode of the read-only
addresses to ``efov_regs`` and ORs it into ``write_ignored``, and sets
the default of ``REVISION`` to 8'h02 in ``efov`` and ``efov_regs``. The
reference model and the bench take their changes from ``eco/model.patch``
and ``eco/tb.patch`` in the same way.

No synthesis, bench, coverage, mutant or equivalence run was made on the
patched RTL for this record. Those figures, and the layout and sign-off of
the change, are given in run record Release 1.2.1.

Change after freeze for release 1.2.2
=====================================

Release 1.2.2 mends two faults of the RTL of release 1.2.1 and keeps
revision 0x02:

- A tile's drain onto ``tlo_`` waits until that tile's write descriptor
  has been handshaken on ``dsc_``. The drain used to start one cycle
  after the descriptor entered the descriptor register, so with
  ``dsc_tready`` low the first beats of a tile could be handshaken ahead
  of its descriptor (Koblenz-EFOV Interface, sections 3.3 and 7.1).
- The ``clk`` side of the register bridge takes a request only after it
  has seen the synchronized request level low since ``rrst_clk``. A
  level left high across a minimum-length ``rrst_n`` could otherwise be
  performed a second time (Koblenz-EFOV Specification, section 10).

``eco/rtl_1_2_2.patch`` holds both mends and applies after
``eco/rtl.patch``. ``efov_mosaic_ctrl`` registers the handshake of a
write descriptor (``dsc_sent_write``) and keeps ``write_open`` from the
push of a write to that handshake, and ``efov_tile_port`` holds
``drain_go`` while ``drain_hold`` is set. ``efov_reg_bridge`` adds the
flag ``req_low_seen``, cleared by ``rrst_clk`` and set in every cycle
with ``req_sync`` low, and ANDs it into ``capture``. The bench changes
are ``eco/tb_1_2_2.patch``. The layout is built anew from the netlist
of the patched sources, so ``make`` no longer rebuilds release 1.2 from
``rtl/``. Synthesis of the patched sources gives 80,896 cells and 20,172
registers, against 80,678 and 20,169 for those of release 1.2.1 with
the same script (runs synth-122 and synth-121). The other runs are
given in run record Release 1.2.2.
