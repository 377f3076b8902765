.. ===========================================================================
.. design_review.rst
.. Findings of the plan's design review
.. ===========================================================================

==========================
Koblenz-EFOV Design Review
==========================

1. Findings
===========

The architecture plan was reviewed against the requirements before design
work, by reading and arithmetic, with nothing run. Rows R1 to R9 come from a
first review, in which ordinary operation, limits and mode changes, and the
budgets were examined separately. Rows R10 to R15 come from a second review of
the plan. The fixes are part of the Koblenz-EFOV Specification and the
Koblenz-EFOV Interface. The last column names the test or run that is to cover
each fix. None of these runs had been made when this table was written, and
their results are recorded in runs/ and in the sign-off report, not here.

The findings are listed in the following table.

+------+--------------------------------+----------+--------------------------------+----------------------+
| No.  | Failing case                   | Severity | Fix or reason for none         | Covering test or run |
+======+================================+==========+================================+======================+
| R1   | A second frame is accepted as  | high     | A frame is accepted only after | workload run, with   |
|      | soon as its bank set is free.  |          | the previous frame's mosaic    | frames offered back  |
|      | Its search reads the previous  |          | pass has ended. ``frm_tready`` | to back, the search  |
|      | set's patch rows in every      |          | is low from the last beat      | and pass cycle       |
|      | cycle while the first frame's  |          | until then.                    | goals, and an        |
|      | mosaic pass reads all four     |          |                                | assertion that no    |
|      | banks of that set in every     |          |                                | frame beat is        |
|      | cycle, for up to 55,296        |          |                                | accepted during a    |
|      | cycles. The single-port banks  |          |                                | pass                 |
|      | serve only one, so the search  |          |                                |                      |
|      | ends about 52,000 cycles late  |          |                                |                      |
|      | or the warp breaks its fixed   |          |                                |                      |
|      | schedule.                      |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R2   | At ``LANES`` = 32 the lane     | high     | The search starts once line    | workload run, with   |
|      | work alone is 8,192 cycles,    |          | 124 is stored, since no window | ``search_cycles`` at |
|      | the whole allowance. Started   |          | reads lines 125 to 127. The    | most 8,192           |
|      | after the last beat, with      |          | writer keeps priority and the  |                      |
|      | about 24 cycles of fill and    |          | search stalls for the last     |                      |
|      | drain, the search ends at      |          | twelve writes. The limit is    |                      |
|      | 8,216.                         |          | exactly 262,144/``LANES``.     |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R3   | A 54-tile pass is 55,296 blend | medium   | The first tile blends behind   | workload run, with a |
|      | cycles. A first-tile fill of   |          | its own fill and the last      | pass of the largest  |
|      | 256 port cycles, a last-tile   |          | drains behind its own writes,  | tile count and the   |
|      | drain of 256 and the pipeline  |          | in the two free port cycles of | memory model at that |
|      | tail leave about 180 cycles    |          | four. A pass counts from its   | latency, and         |
|      | for the first read's latency,  |          | first read descriptor to its   | ``mosaic_cycles`` at |
|      | and the count of the 56,000    |          | last output beat. A            | most 56,000          |
|      | cycles was not defined.        |          | read-latency allowance of 600  |                      |
|      |                                |          | cycles is specified.           |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R4   | In one search cycle a hub row  | medium   | Each macro has its own capture | every bench run at   |
|      | must deliver the set-1 word of |          | register, and each row a       | ``LANES`` = 32,      |
|      | a window line and the set-0    |          | current-set and a previous-set | against the model,   |
|      | word of a patch line. A single |          | select. The routes from the    | and the              |
|      | set select per row delivers    |          | hubs are sized for 2 x 248     | placed-design        |
|      | only one.                      |          | window bits, 128 patch bits    | congestion map over  |
|      |                                |          | and the warp samples.          | the inner macro      |
|      |                                |          |                                | columns. ``LANES``   |
|      |                                |          |                                | of 16 and 8 are not  |
|      |                                |          |                                | run, because the     |
|      |                                |          |                                | bench cannot         |
|      |                                |          |                                | override a           |
|      |                                |          |                                | parameter.           |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R5   | At power-up, or on ``rst_n``   | high     | The synchronized reset is ORed | the four-state       |
|      | while idle, the gate-enable    |          | into every clock-gate enable,  | simulation (no       |
|      | registers reset first, and the |          | and the minimum reset length   | unknown control      |
|      | registers behind the closed    |          | covers the synchronizer, the   | output after reset), |
|      | gates never see the edge that  |          | gate and one gated edge.       | and the              |
|      | a synchronous reset needs.     |          |                                | reset_compute run    |
|      | ``dsc_tvalid`` and             |          |                                | with ``rst_n`` while |
|      | ``tlo_tvalid`` stay unknown,   |          |                                | idle and busy, from  |
|      | and stale set flags survive.   |          |                                | random start states  |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R6   | A register read is performed   | high     | The handshake registers on     | reset_compute run    |
|      | on ``clk``, and ``rst_n`` then |          | both sides of the bridge are   | (``rst_n`` in every  |
|      | clears the acknowledge and the |          | reset by ``rrst_n`` alone. No  | ``clk`` cycle of a   |
|      | read data just after ``rclk``  |          | access is performed during a   | register transfer),  |
|      | has sampled the acknowledge.   |          | compute reset. An access not   | reset_register and   |
|      | The port acknowledges a write  |          | yet performed waits, and one   | reset_both runs      |
|      | that the reset has erased, or  |          | already performed completes    | (each reset alone    |
|      | returns 0 for a read. A little |          | with its data from before the  | and together at its  |
|      | earlier the access is repeated |          | reset.                         | minimum length, from |
|      | instead.                       |          |                                | random start states) |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R7   | An all-zero patch against a    | medium   | A patch with a zero variance   | flat run, with the   |
|      | flat window has SAD 0 at every |          | never enters the fit or the    | pose unaffected by   |
|      | offset, so the tie rule picks  |          | count, whatever the minimum    | flat patches and     |
|      | (-8, -8). With a minimum       |          | coefficient.                   | ``FIT_SHORT`` when   |
|      | coefficient of 0 or below it   |          |                                | fewer than three     |
|      | enters the fit. Eight such     |          |                                | patches remain       |
|      | patches shift the translation  |          |                                |                      |
|      | by one pixel a frame, and they |          |                                |                      |
|      | count toward the three-patch   |          |                                |                      |
|      | minimum.                       |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R8   | The bridge's table and         | medium   | The table and the              | the project's power  |
|      | configuration registers and    |          | configuration registers have   | script, with idle    |
|      | the writer's input register    |          | their own gate, enabled only   | and full-load        |
|      | were left ungated, about 1,600 |          | by a register write. Only      | standard-cell power  |
|      | to 2,700 flops clocked in      |          | handshake registers stay       | from the workload's  |
|      | every idle cycle, roughly a    |          | ungated, and the writer's data | two windows at TT    |
|      | third of those clocked during  |          | registers are gated by         |                      |
|      | a pass. Idle power would       |          | ``frm_tvalid``.                |                      |
|      | exceed 15% of full load. This  |          |                                |                      |
|      | is an estimate from flop       |          |                                |                      |
|      | counts.                        |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R9   | ``LANES`` of 24 and 40 lie in  | medium   | Not adopted. A pass can use    | the first synthesis  |
|      | the accepted range, and        |          | only two lines of the current  | record in runs/,     |
|      | scheduling the lanes over      |          | frame. At 40 lanes, 40         | with the cell count  |
|      | pairs of patches was proposed  |          | consecutive candidates can     | at the chosen        |
|      | to feed them.                  |          | span three offset rows, and at | ``LANES``            |
|      |                                |          | 24 a pair's 512 candidates     |                      |
|      |                                |          | leave a part-filled pass, so   |                      |
|      |                                |          | neither reaches                |                      |
|      |                                |          | 262,144/``LANES`` and both     |                      |
|      |                                |          | need a candidate multiplexer   |                      |
|      |                                |          | in every lane. ``LANES`` takes |                      |
|      |                                |          | 8, 16 or 32, and if the cell   |                      |
|      |                                |          | count at the chosen value is   |                      |
|      |                                |          | far from 85,000 the planned    |                      |
|      |                                |          | size is corrected.             |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R10  | The search starts at line 124. | high     | The pose update and the mosaic | malformed run,       |
|      | With a source that pauses, or  |          | pass wait for a valid last     | including a missing  |
|      | a frame that ends early, the   |          | beat. A length or ``tuser``    | ``tlast`` at beat    |
|      | pose update and the mosaic     |          | error cancels the search,      | 2,047 during a       |
|      | pass could start before the    |          | keeps the pose and leaves the  | search, and the      |
|      | frame's last lines have        |          | bank set to be reused.         | sequencer's wait for |
|      | arrived.                       |          |                                | the stored last beat |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R11  | After a compute reset, tile    | high     | ``rst_n`` also resets the      | reset_compute run,   |
|      | beats still held in the        |          | adapter's tile logic, which    | with reads           |
|      | adapter could be taken as the  |          | discards queued descriptors,   | outstanding          |
|      | next tile, because ``tli_``    |          | undelivered read beats and     |                      |
|      | carries no tile identifier.    |          | partial writes. The            |                      |
|      |                                |          | testbench's adapter model must |                      |
|      |                                |          | do the same.                   |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R12  | Reading ahead can deadlock     | high     | The write descriptor of a      | workload and         |
|      | with an adapter that serves    |          | buffer's old tile always goes  | backpressure runs    |
|      | descriptors in order. A read   |          | out before the read descriptor | with the in-order    |
|      | into a buffer whose old tile   |          | of its next tile. The          | adapter model        |
|      | is not yet written back stands |          | testbench's adapter model      |                      |
|      | in the queue ahead of the      |          | serves one in-order queue,     |                      |
|      | write that would free that     |          | which takes about 17 + 256 +   |                      |
|      | buffer.                        |          | 600 of the 1,024 cycles of a   |                      |
|      |                                |          | tile.                          |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R13  | Tiles outside the mosaic were  | high     | ``MOSAIC_SIZE`` holds the      | bounds run, with the |
|      | read and written, so memory    |          | mosaic's bounds in tiles. A    | footprint across all |
|      | beyond the mosaic could be     |          | tile outside them gets no      | four edges of the    |
|      | overwritten.                   |          | descriptor and sets            | mosaic               |
|      |                                |          | ``TILE_CLIPPED``.              |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R14  | The running average was        | medium   | At count 15 the stored         | bounds run, with     |
|      | undefined at overlap count 15, |          | intensity becomes (15 x old +  | tiles preloaded at   |
|      | where the count cannot grow.   |          | I)/16, rounded half up, with I | counts 14 and 15     |
|      |                                |          | the interpolated intensity,    |                      |
|      |                                |          | and the count stays 15.        |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R15  | The elevational displacement   | medium   | The registers ``ELEV_SUM`` and | workload and regs    |
|      | had no consumer, so neither    |          | ``FIT_COUNT`` are updated at   | runs, which compare  |
|      | the decay table nor its result |          | each frame's fit.              | both registers with  |
|      | could be seen at the ports.    |          |                                | the model after      |
|      |                                |          |                                | every frame          |
+------+--------------------------------+----------+--------------------------------+----------------------+

2. Budgets recomputed
=====================

The first review recomputed the following and found them to hold: the frame
writer's four-beat words, every search window inside the frame and inside one
64-sample word pair, the exact lane work at 8, 16 and 32 lanes, the normalizer
widths, the warp-blend depth of 14 plus 3 cycles, the SRAM and port setup
budgets, a core outline of about 296 x 197 to 308 x 205 um, and about 2,600 M6
tracks across the inner macro columns. The IR drop, the SLVT share, the scan
chain lengths, the testbench run time and the CI time were not examined.

3. Additions made in the specification
======================================

The following points were settled while the specification was written, by
reasoning, without a review. At the minimum ``rrst_n`` length the ``clk`` side
of the bridge can leave reset while the request level from before the reset is
still high, and would then perform that access a second time. The ``clk`` side
therefore takes a request only after it has seen the request level low since
its reset (Koblenz-EFOV Specification, section 10). The pass budget of 56,000
cycles holds only for an adapter that keeps taking descriptors and write beats
while a read is outstanding. An adapter that finishes each read before it takes
the next descriptor is served without deadlock, but its passes take longer
(Koblenz-EFOV Interface, section 3.4).

4. Review of the 16-lane plan
=============================

After the trial synthesis at 32, 16 and 8 lanes (runs/sizing.rst), ``LANES``
was set to 16, and the outline was recomputed by the rule of the
Koblenz-EFOV Specification, section 16.1. The plan at 16 lanes was then
reviewed against the requirements, by reading and arithmetic, with nothing
run. The review examined the search schedule and its bound, the bank reads
and the fan-out, the outline, pins and channels, the port and macro timing
budgets, the resets and crossings, the register widths, the pass budget and
the scan capacity. It did not examine the IR drop, the bumps, the idle power
ratio or the SLVT share, for which the plan gives no figures. Rows R2 and R9
above were written for 32 lanes. The findings are listed in the following
table.

+------+--------------------------------+----------+--------------------------------+----------------------+
| No.  | Failing case                   | Severity | Fix or reason for none         | Covering test or run |
+======+================================+==========+================================+======================+
| R16  | In the first cycle of a        | medium   | The handshake registers also   | reset_compute and    |
|      | compute reset the stream ready |          | clear on the synchronizer      | reset_both runs with |
|      | and valid outputs were still   |          | output ahead of ``rst``, so    | the tightened reset  |
|      | high, because their registers  |          | they are low in every cycle in | monitor, and ``make  |
|      | cleared one edge after ``rst`` |          | which ``rst`` is high, and     | tb-reset-selftest``  |
|      | rose. A beat or descriptor     |          | within 4 cycles of the fall of |                      |
|      | taken in that cycle completed  |          | ``rst_n``.                     |                      |
|      | at the port and was dropped.   |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R17  | The Interface said that        | low      | None in the RTL, which clears  | ties run, whose      |
|      | ``SEARCH_CYCLES`` changes at   |          | the register at each valid     | source pauses 34,000 |
|      | the end of every search. A     |          | last beat and loads the count  | cycles at beat 2,040 |
|      | source that pauses for over    |          | only when a later search ends, | of one frame. No run |
|      | 16,420 cycles after beat 1,999 |          | so an abort leaves it          | aborts a frame after |
|      | lets the search end before the |          | unchanged. The Interface,      | such a pause.        |
|      | last beat, so the register     |          | section 5.1, now says so.      |                      |
|      | would change before the frame  |          |                                |                      |
|      | is known to be valid.          |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R18  | ``ENABLE`` set from 0 to 1     | medium   | A frame decides at its first   | ``enable_midframe``  |
|      | with a frame in flight had two |          | beat whether it has a previous | run (extra bench),   |
|      | outcomes in the documents, one |          | frame, and the next frame is a | with a completed and |
|      | making the next frame a first  |          | first frame. The               | an aborted frame in  |
|      | frame and one searching it     |          | Specification, section 2, and  | flight, and the      |
|      | against the frame in flight.   |          | the Interface, section 7.1,    | model deciding at    |
|      |                                |          | now say so. The run found that | the first beat.      |
|      |                                |          | an aborted frame kept the hold | ``make               |
|      |                                |          | on ``PREV_VALID``, and the RTL | tb-enable-take-      |
|      |                                |          | was changed (fourth freeze).   | selftest``           |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R19  | Figures left from 32 lanes:    | low      | The 0.63 mW is marked as a     | workload run at      |
|      | the idle share of the bank     |          | 32-lane figure. The bench runs | ``LANES`` = 16,      |
|      | clocks (0.63 mW), and the      |          | at the lane count that is      | whose search check   |
|      | covers of R2 and R4, which     |          | built, and the Specification,  | follows              |
|      | name 32-lane runs that the     |          | section 4.2, says that the 8   | 262,144/``LANES``    |
|      | bench no longer makes.         |          | and 32 lane schedules are no   |                      |
|      |                                |          | longer simulated.              |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R20  | The die of 304.452 x 204.390   | low      | The Specification, section     | ``make               |
|      | um is 1.490:1 and 60.7%        |          | 16.1, states that the rule     | check-floorplan``    |
|      | utilized. Only the core meets  |          | applies to the core, the area  | (outline and         |
|      | the 3:2 rule at 63%.           |          | that the rows fill, as the     | utilization of the   |
|      |                                |          | placer counts utilization.     | core)                |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R21  | The Interface promised that a  | low      | The Interface, section 7.2,    | every run bounds the |
|      | register request is taken at   |          | now gives the fifth ``rclk``   | first request after  |
|      | most 4 ``rclk`` cycles after   |          | edge after the rise.           | each rise of         |
|      | ``rrst_n`` rises. With the     |          |                                | ``rrst_n`` by        |
|      | first edge lost to             |          |                                | ``reg_ack``. ``make  |
|      | metastability it takes         |          |                                | tb-enable-take-      |
|      | slightly more.                 |          |                                | selftest``           |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R22  | A frame bank's read is taken   | medium   | Each bank's gate is enabled by | make unit-frame-     |
|      | across a change of role (the   |          | the bank's own chip enable in  | store (set swaps     |
|      | set swap at a new frame, a     |          | the cycle of the access        | between a write and  |
|      | search read followed by a warp |          | (Specification, section 13),   | its reads, swaps at  |
|      | read) while its clock is       |          | and a bank's read port holds   | the edge of a search |
|      | gated, so a late gate enable   |          | its last word between          | or warp read of all  |
|      | would lose the first read      |          | accesses.                      | eight banks and one  |
|      | after an idle stretch.         |          |                                | and two edges later, |
|      |                                |          |                                | idle and test enable |
|      |                                |          |                                | stretches); make     |
|      |                                |          |                                | unit-frame-store-    |
|      |                                |          |                                | selftest; make unit- |
|      |                                |          |                                | store-rules; every   |
|      |                                |          |                                | bench run            |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R23  | A scan shift through the new   | medium   | Every new gate takes scan_en   | make scan-flush on   |
|      | gates of the banks and stream  |          | as its test enable, so every   | the final netlist    |
|      | entries clocks nothing if a    |          | gate is open in shift.         | (every chain); make  |
|      | gate ignores the test enable.  |          |                                | unit-skid and make   |
|      |                                |          |                                | unit-frame-store     |
|      |                                |          |                                | with the test enable |
|      |                                |          |                                | high (every gate     |
|      |                                |          |                                | edge, skid entries   |
|      |                                |          |                                | taking in_data at    |
|      |                                |          |                                | every shift edge,    |
|      |                                |          |                                | entry gates closed   |
|      |                                |          |                                | again as it falls);  |
|      |                                |          |                                | make unit-skid-      |
|      |                                |          |                                | selftest             |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R24  | A beat accepted into a stream  | high     | The entry's gate is enabled by | make unit-skid       |
|      | entry in the first cycle after |          | its load flag and the incoming | (first beat after    |
|      | its gate has been closed is    |          | valid of the same cycle.       | long idle, with      |
|      | lost if the gate opens a cycle |          |                                | back-pressure); make |
|      | late.                          |          |                                | unit-skid-selftest   |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R25  | The ID register (0x11) of      | medium   | Each bit is a pair of tie      | id run (ID after     |
|      | release 1.2 must read CODE     |          | cells in efov_revision_bit,    | power-up, after each |
|      | 0xEF0A and the revision after  |          | and the read multiplexer reads | of the three resets, |
|      | every reset and ignore writes. |          | the bit nets. Synthesis and    | while receiving,     |
|      | If synthesis or the floorplan  |          | the floorplan hook keep both   | after a frame and    |
|      | folds or replaces the revision |          | ties and the bit nets under    | after the case, each |
|      | ties, a metal-only change can  |          | dont_touch (Specification,     | time with writes of  |
|      | no longer flip a bit.          |          | section 10).                   | all ones and all     |
|      |                                |          |                                | zeros that must      |
|      |                                |          |                                | leave it and set no  |
|      |                                |          |                                | WRITE_IGNORED); make |
|      |                                |          |                                | tb-id-selftest; make |
|      |                                |          |                                | revision-ties; make  |
|      |                                |          |                                | revision-ties-       |
|      |                                |          |                                | selftest; make       |
|      |                                |          |                                | equiv-synth at       |
|      |                                |          |                                | REVISION 8'h01       |
+------+--------------------------------+----------+--------------------------------+----------------------+

Rows R22 to R24 come from the clock gates that release 1.1 adds to the
frame banks and to the data entries of the stream skid buffers. Their
tests are unit checks of the gated units, written from the Specification,
since the testbench is held as it was at release 1.0. The unit checks
also cover three cases that the rows leave open, each caught on bad RTL
copies by the self-tests. ``make unit-frame-store`` swaps the set roles at
the edge of a search or warp read of all eight banks and one and two edges
later, and checks each word at the output that the Specification, section
3.3, gives for it (class ``swap``). It also writes the previous set while
the previous-set search reads the same banks, and checks that the reader
gets the word stored at the writer's address before the write
(Specification, section 3.2, class ``collide``). ``make unit-skid`` checks
that both skid entries take ``in_data`` at every shift edge, that the gates
close again as the test enable falls, and the reset and stream that follow
(Specification, section 13, classes ``shift`` and ``gate``). The rules
that keep the block from producing the first two cases are checked in
every testbench run of the RTL by ``make unit-store-rules``, which binds
the assertions ``a_swap_idle`` (``cur_set`` changes with no read in
flight) and ``a_write_current`` (the writer writes only the current set)
into the block top. A write that meets a current-set read is checked only
by the frame store's assertion ``a_write_alone``, and the netlist
testbench runs carry none of these assertions.

Row R25 comes from the ID register that release 1.2 adds. Its
testbench run, ``id``, is an extra bench of the sign-off command, because
the design's own list holds twelve runs, so it counts for coverage and
mutants only outside a release. The ``regs`` run reads ID at 0x11 in its
sweeps of every address and writes it as a read-only register, and takes
0x12 and 0x3F as unmapped addresses. The project's own simulator runs hand
the bench's revision to the block's ``REVISION``. Sign-off builds the bench
without that override, so there the block and the bench both keep 8'h01.

R16 and R18 changed the RTL (runs/rtl_freeze.rst, third and fourth
freeze). The other rows changed the documents only, because the RTL already
behaved as the corrected text says. The bound of R21 is judged by
``reg_ack``, which the Interface lets rise up to 5 cycles after the take,
so a take one or two edges past the bound is not seen.

5. Revision 0x02
================

Release 1.2.1 makes revision 0x02 as a metal-only change of the release
1.2 layout (Koblenz-EFOV Specification, section 10). Row R26 names the
change. Rows R27 to R32 are findings on the flow, the checks and the
documents of release 1.2 on which the change rests. They were drawn from
the run records Metal ECO 1, Metal ECO 2, Spares 1 and Release 1.2 and
from the flow's scripts, with nothing run. As above, the last column
names the test or run that is to cover each fix. None of them had been
made when these rows were written, and their results go in run record
Release 1.2.1. The rows are listed in the following table.

+------+--------------------------------+----------+--------------------------------+----------------------+
| No.  | Failing case                   | Severity | Fix or reason for none         | Covering test or run |
+======+================================+==========+================================+======================+
| R26  | Software cannot see that a     | medium   | At revision 0x02 a write to    | the bench items of   |
|      | write to a read-only register  |          | STATUS, FIT_COUNT, ELEV_SUM,   | eco/tb.patch on the  |
|      | was lost, because at revision  |          | SEARCH_CYCLES, PASS_CYCLES,    | patched RTL (regs    |
|      | 0x01 it sets no flag. Software |          | WARP_LATENCY, FRAME_COUNT or   | and id runs, with    |
|      | must also be able to tell a    |          | ID leaves the register and     | writes to every      |
|      | revision 0x02 part from a 0x01 |          | sets WRITE_IGNORED whatever    | read-only register   |
|      | part.                          |          | ENABLE and BUSY, unmapped      | while idle, enabled  |
|      |                                |          | writes set no flag, and ID     | and busy, writes to  |
|      |                                |          | reads 0xEF0A0002 (Interface,   | unmapped addresses,  |
|      |                                |          | section 5.4). The RTL change   | and ID read as       |
|      |                                |          | is eco/rtl.patch, applied to   | 0xEF0A0002); line    |
|      |                                |          | copies by make eco-sources,    | and branch coverage  |
|      |                                |          | and rtl/ and tb/ stay as       | and mutants of the   |
|      |                                |          | released.                      | patched RTL          |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R27  | No spare gate had been wired   | high     | The ECO stage takes edits that | make eco-rev2 with   |
|      | into logic, and no sign-off    |          | create a net. The change is    | eco/edits.txt; the   |
|      | run had been made on a         |          | written as the edit list       | efov_rev2 sign-off   |
|      | metal-edited layout. The ECO   |          | eco/edits.txt and applied to   | on the edited        |
|      | stage only moves pins between  |          | the final database of release  | layout; run record   |
|      | nets that exist, so it cannot  |          | 1.2 by make eco-rev2, which    | Release 1.2.1        |
|      | create the net that a spare    |          | writes build/flow/rev2/.       |                      |
|      | gate's output needs.           |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R28  | The equivalence flow, its      | high     | One RTL folder variable serves | make equiv-eco-metal |
|      | guiding synthesis and the      |          | synthesis, both halves of the  | on the edited layout |
|      | revision tie check read rtl/   |          | proof, the REVISION default    | (proof at 8'h02      |
|      | and took REVISION from         |          | and the tie check, and names   | against the patched  |
|      | rtl/efov.sv, so a patched copy |          | the patched copies for release | RTL, refusal on the  |
|      | would have been proved against |          | 1.2.1. The refusal proof is    | new behaviour); make |
|      | release 1.2's RTL. The refusal |          | made on the new behaviour with | revision-ties at     |
|      | proof expected a difference on |          | a stated wall budget, and an   | 0x02; run record     |
|      | reg_rdata[7:0] and once did    |          | undecided proof fails.         | Release 1.2.1        |
|      | not end within 300 s.          |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R29  | The sign-off command judges a  | medium   | The compare leaves the         | the [frozen] section |
|      | metal-only change itself,      |          | verdicts and make signoff and  | of the efov_rev2     |
|      | through the [frozen] section   |          | becomes a report of the masks  | configuration in its |
|      | of its configuration (keep     |          | that changed. The router works | sign-off; make gds-  |
|      | base_layers, layers). The      |          | by the held-nets method, so    | base-check as a      |
|      | project's own base-layer       |          | the masks that no edit touches | mask-change report;  |
|      | compare of two GDS files       |          | stay as they were.             | run record Release   |
|      | copied that check.             |          |                                | 1.2.1                |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R30  | The README and the release 1.2 | low      | Both documents are corrected.  | run spares-1 (tie    |
|      | record said that the two ties  |          | The 16 ties stand side by side | sites); the README,  |
|      | of a revision bit stand far    |          | in one row near the register   | section 3, and run   |
|      | apart, so that a flipped bit   |          | file, at y = 26.46 um from x = | record Release 1.2,  |
|      | net crosses most of the die.   |          | 108.216 to 110.808 um.         | section 4            |
|      | That came from the drill       |          |                                |                      |
|      | layout of the record Metal ECO |          |                                |                      |
|      | 1 and is wrong for release     |          |                                |                      |
|      | 1.2.                           |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R31  | Spares were recognised by      | medium   | A spare counts as functional   | the own checks that  |
|      | their names alone, so a spare  |          | once its output drives a load, | count spares, on the |
|      | wired into logic would still   |          | found by connectivity          | edited layout; run   |
|      | be left out of the functional  |          | (Specification, section 18.1). | record Release 1.2.1 |
|      | cell count and the SLVT share  |          |                                |                      |
|      | and taken as free by the spare |          |                                |                      |
|      | reach.                         |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R32  | CI of release 1.2 took 3,247 s | low      | None in the design. The CI     | run record Release   |
|      | (run ci-23) against the        |          | time and the bank clock        | 1.2.1                |
|      | 30-minute aim, with its parts  |          | arrivals are given with the    |                      |
|      | in series. The frame bank      |          | runs of release 1.2.1.         |                      |
|      | clock aims were not measured   |          |                                |                      |
|      | again on the layout of release |          |                                |                      |
|      | 1.2.                           |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+

Row R26 is the only change of function. Its RTL lives in patches under
``eco/``, because ``rtl/`` and ``tb/`` stay as released at release 1.2
(run record RTL freeze, section "Change after freeze for revision 0x02").
Rows R27 to R31 change the flow, the checks or the documents and leave
the design as it is. Row R32 changes nothing and is answered by
measurement.

6. Release 1.2.2
================

Rows R33 and R34 are faults of the RTL of release 1.2.1, found by
reading the RTL against the Koblenz-EFOV Interface, the Koblenz-EFOV
Specification and the Koblenz-EFOV Integration Notes. The mends are
``eco/rtl_1_2_2.patch``, and the layout is built anew from the patched
sources. The results of the covering runs go in run record Release
1.2.2. The rows are listed in the following table.

+------+--------------------------------+----------+--------------------------------+----------------------+
| No.  | Failing case                   | Severity | Fix or reason for none         | Covering test or run |
+======+================================+==========+================================+======================+
| R33  | With ``dsc_tready`` low, the   | high     | The drain of every write waits | descriptor_order run |
|      | first ``tlo_`` beats of a tile |          | for the handshake of its write | with a held-queue    |
|      | are handshaken before its      |          | descriptor (``drain_hold``).   | and a sparse-ready   |
|      | write descriptor, because the  |          | An order check of the bench    | adapter; the order   |
|      | drain starts one cycle after   |          | fails any run in which a       | check in every run;  |
|      | the descriptor enters the      |          | ``tlo_`` beat goes out ahead   | make                 |
|      | descriptor register. An        |          | of its descriptor.             | tb-mends-selftest    |
|      | adapter files those beats      |          |                                |                      |
|      | under the previous write.      |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
| R34  | A write taken just before a    | high     | The ``clk`` side takes a       | bridge_reset_guard   |
|      | minimum-length ``rrst_n``,     |          | request only once it has seen  | run over rclk phases |
|      | with the first ``rclk`` sample |          | the request level low since    | and reset starts,    |
|      | of the reset lost, is          |          | ``rrst_clk`` (flag             | with the lost sample |
|      | performed a second time once   |          | ``req_low_seen``,              | forced; make         |
|      | ``rrst_clk`` ends, and a       |          | Specification, section 10).    | tb-mends-selftest    |
|      | second write of 1 to           |          |                                |                      |
|      | ``IRQ_STATUS`` loses the event |          |                                |                      |
|      | set in between.                |          |                                |                      |
+------+--------------------------------+----------+--------------------------------+----------------------+
