======================================================
ECO bench 1: testbench and model of REVISION 0x02
======================================================

Release 1.2.1 changes the register decode so that a write to a read-only
register (``STATUS``, ``FIT_COUNT``, ``ELEV_SUM``, ``SEARCH_CYCLES``,
``PASS_CYCLES``, ``WARP_LATENCY``, ``FRAME_COUNT`` and ``ID``) leaves the
register and sets ``IRQ_STATUS.WRITE_IGNORED`` in every state of ``ENABLE``
and ``BUSY``, and ``ID`` reads 0xEF0A0002. The RTL change is
``eco/rtl.patch``. This record covers the testbench and model patches
that go with it, their runs on the patched RTL, the bad inputs and the
function groups of the sign-off command on configuration efov_rev2.

1. Changes
==========

The testbench and the reference model stay as released at 4cd4402, and the
changes are patches applied to copies in ``build/eco/src/``.

``eco/tb.patch`` changes the ``id`` run, whose writes to ``ID`` expected no
flag, to expect ``WRITE_IGNORED`` set by each write with ``ID`` unchanged.
The read-only writes of the ``regs`` run, which did not judge the flag
before, now expect it. The bench's default revision is 0x02, because the
sign-off command builds the bench without ``EFOV_REVISION``. Before each
read-only or unmapped write the flag is cleared and read back clear, so
that every item proves its own flag. The new items of the ``regs`` run are
listed in the following table.

============================== ================================================
State                          Items
============================== ================================================
``ENABLE`` 0, idle             each read-only address written, flag set and
                               value kept; unmapped 0x12, 0x13, 0x20, 0x21,
                               0x31, 0x3F, 0x80, 0x81, 0x91 and 0xFF with no
                               flag; ``irq_frame_done`` stays low with every
                               enable but ``WRITE_IGNORED`` and rises with it
``ENABLE`` 1, searching        each read-only address written with its value
                               inverted, flag set and value kept; unmapped
                               0x12 with no flag; the search still runs after
``ENABLE`` 0, busy             ``STATUS``, ``FRAME_COUNT`` and ``ID``, as
                               above; the block still busy after
``ENABLE`` 1, idle             each read-only address, as above
============================== ================================================

``eco/model.patch`` sets ``REVISION`` to 0x02 in ``model/efov_model.py``,
flags read-only writes in ``Engine.write_reg`` and adds these writes to the
model's self-test. ``model/gen_cases.py`` writes no read-only register, so
the cases do not change: the generator run with the patched model into
``build/cases-rev2`` wrote files equal to those in ``tests/cases/``.

``make eco-bench`` runs the ``regs`` and ``id`` runs on the patched sources,
and ``make eco-bench-selftest`` runs them on the bad inputs.

2. Runs
=======

The runs of this record are listed in the following table. Every
simulation ran with ``TB_REVISION=8'h02`` and at most four threads.

================ =============================================== ==============
Run              Sources and command                             Result
================ =============================================== ==============
rev2-bench-1     patched RTL and bench, ``regs`` and ``id``      both pass
rev2-bench-2     patched RTL, bench of release 1.2               ``regs`` passes,
                                                                 ``id`` fails
                                                                 with 7 errors
rev2-bench-3     RTL of release 1.2, patched bench               ``regs`` fails
                                                                 with 29 errors,
                                                                 ``id`` with 14
t26              ``signoff run signoff/efov_rev2.toml --only     PARTIAL, the
                 lock,design,bench,coverage,mutants -j 4``       five groups
                                                                 pass
rev2-bench-4     ``make eco-bench-selftest``                     see section 4
rev2-bench-5     ``make eco-bench``, sources from ``make         both pass
                 eco-sources``
rev2-bench-6     ``make tb-four-state`` on the patched RTL and   both pass
                 bench, ``regs`` and ``id``
================ =============================================== ==============

Runs rev2-bench-1 to rev2-bench-4 and t26 took copies in ``build/eco/src/``
patched with ``patch -p1``. Run rev2-bench-5 took them from ``make
eco-sources``, which applied the three patches with no fuzz or offset.
The model's self-test passes on the patched model and fails on the
released one with the new writes added.

In run rev2-bench-2 every error of the ``id`` run is the old expectation::

   FAIL ID after power-up: writes to ID set WRITE_IGNORED, IRQ_STATUS 0x00000008

In run rev2-bench-3 the bench was also given ``TB_DUT_REVISION=8'h02``, so
that ``ID`` matched and only the flag was judged. Each of the 29 errors of
the ``regs`` run and the 14 of the ``id`` run is a missing flag or the
missing rise of ``irq_frame_done``, and none is a changed register::

   FAIL enabled and searching, read-only 0x0d: WRITE_IGNORED not set: register 0x02 reads 0x00000000, expected 0x00000008 under mask 0x00000008
   FAIL read-only write with WRITE_IGNORED enabled did not raise irq_frame_done

3. Sign-off function groups
===========================

Run t26 judged the patched sources that ``eco/design.json`` names. Its
figures are listed in the following table.

===================================== =========================================
Check                                 Result
===================================== =========================================
lock, design                          3 of 3 and 14 of 14 items
bench                                 16 of 16 items, the twelve runs of the
                                      design file passed
coverage                              lines 99.3%, branches 98.9% (733 of 741)
mutants, all                          29 of 30 caught (96.7%), 2 proved
                                      equivalent, 1 set aside
mutants, control                      20 of 20 caught, 19 by the design's own
                                      bench (95.0%)
===================================== =========================================

The survivor is ``efov_frame_store.sv:49``, ``|search_prev_re`` stuck at 0
in ``u_frame_store.any_read``, the survivor of the release 1.0, 1.0.1 and 1.1
records. The control mutant that only an extra bench catches is
``u_mosaic.u_port.drain_buffer`` stuck at 0 (run ``reads_ahead``). Both lie
outside the register decode, and both figures equal those of run
release-12r. One mutant of the draw lies in the changed decode (line 124,
``restricted`` inverted in ``write_ignored``), and run ``reset_register``
caught it. The uncovered branch ``efov_regs.sv:159`` is the else of
``reg_write`` in the process on the gated configuration clock.

The bench figures of the workload run are the same as those of release
1.2: ingest 2,048, search 16,367, mosaic pass 52,848 and warp latency 17
cycles.

4. Bad inputs of the decode
===========================

The draw of run t26 holds one mutant of the new decode, so the decode was
also mutated in ``tests/cases/read_only_*.patch``, each applied on
top of ``eco/rtl.patch``. The errors of run rev2-bench-4 for each
input are given in the following table.

============================ =============== ============= ===================================================
Input                        ``regs`` errors ``id`` errors First failure
============================ =============== ============= ===================================================
RTL of release 1.2           29              14            write to ``ID`` sets no flag
``read_only_all``            40 (limit)      16            flag still set before the write
``read_only_id_dropped``     5               14            write to ``ID`` sets no flag
``read_only_locked``         10              8             write to ``ID`` sets no flag
``read_only_on_read``        8               2             ``IRQ_STATUS`` 0x19 at check point 0, expected 0x11
``read_only_status_dropped`` 4               0             write to ``STATUS`` sets no flag
============================ =============== ============= ===================================================

Every input was caught, and the self-test printed
``ECO BENCH SELFTEST PASS`` after 29 minutes. The ``regs`` run, which is
one of the design file's runs and so binds at a release, failed on every
input. A failing run stops at 40 errors.

5. Not done
===========

The ``--release`` form of the sign-off command was not run. It refuses
``--only`` (``SIGNOFF ERROR: a release runs every check: drop --only``),
and the layout of REVISION 0x02 was not built here, so the release bars for
the mutants were not applied. The four-state runs other than ``regs`` and
``id``, and the gate-level runs, were not made on the patched sources.

The self-test ``make tb-id-selftest`` runs the released bench on ``rtl/``.
Its input ``write_flag`` (an RTL copy whose writes to ``ID`` while enabled
set ``WRITE_IGNORED``) is no longer a fault under REVISION 0x02, and that
self-test does not judge the patched bench. The comment above the ``id``
extra bench in ``signoff/efov_rev2.toml`` still says that writes to ``ID``
raise no flag.

``make eco-bench-selftest`` is not part of any CI target. It builds the
bench six times and took 29 minutes with four threads.
