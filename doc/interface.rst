.. ===========================================================================
.. interface.rst
.. Ports, stream formats and registers of efov
.. ===========================================================================

======================
Koblenz-EFOV Interface
======================

1. Ports
========

The block ``efov`` has the ports listed in the following table. The budget is
the delay allowed outside the block (the input or output delay), counted from
the mean clock arrival at the block's registers. Every stream input and output
passes through a two-entry skid buffer at the boundary, and every ``tready``,
``tvalid``, ``reg_ack``, ``reg_rdata`` and ``irq_frame_done`` output comes
straight from a register.

================== === ===== ====== ======= ====================================
Name               Dir Width Clock  Budget  Description
================== === ===== ====== ======= ====================================
``clk``            in  1                    compute clock, 727 ps
``rst_n``          in  1     async          compute reset, active low
``rclk``           in  1                    register clock, 5 ns
``rrst_n``         in  1     async          register-side reset, active low
``frm_tvalid``     in  1     clk    310 ps  frame beat valid
``frm_tready``     out 1     clk    310 ps  frame beat accepted
``frm_tdata``      in  128   clk    310 ps  16 samples, sample ``k`` in bits
                                            ``[8k+7:8k]``
``frm_tuser``      in  1     clk    310 ps  first beat of a frame
``frm_tlast``      in  1     clk    310 ps  last beat of a frame
``tli_tvalid``     in  1     clk    310 ps  tile read beat valid
``tli_tready``     out 1     clk    310 ps  tile read beat accepted
``tli_tdata``      in  128   clk    310 ps  eight mosaic pixels
``tli_tlast``      in  1     clk    310 ps  beat 127 of a tile
``tlo_tvalid``     out 1     clk    310 ps  tile write beat valid
``tlo_tready``     in  1     clk    310 ps  tile write beat accepted
``tlo_tdata``      out 128   clk    310 ps  eight mosaic pixels
``tlo_tlast``      out 1     clk    310 ps  beat 127 of a tile
``dsc_tvalid``     out 1     clk    280 ps  descriptor valid
``dsc_tready``     in  1     clk    280 ps  descriptor accepted
``dsc_tdata``      out 64    clk    280 ps  tile request descriptor
``reg_req``        in  1     rclk   2.5 ns  register request level
``reg_wr``         in  1     rclk   2.5 ns  1 = write, 0 = read
``reg_addr``       in  8     rclk   2.5 ns  word address
``reg_wdata``      in  32    rclk   2.5 ns  write data
``reg_ack``        out 1     rclk   2.5 ns  acknowledge level
``reg_rdata``      out 32    rclk   2.5 ns  read data, 0 for a write
``irq_frame_done`` out 1     rclk   2.5 ns  interrupt, a level
``scan_en``        in  1     both   40%     scan shift enable
``scan_in``        in  24    both   40%     chain inputs, chain 0 on ``rclk``
``scan_out``       out 24    both   40%     chain outputs, chain 0 on ``rclk``
================== === ===== ====== ======= ====================================

The scan budget is 40% of the clock period. ``scan_en`` must be low in
functional operation. After a scan test every stream output (``frm_tready``,
``tli_tready`` and the ``tlo_`` and ``dsc_`` outputs) holds what the last shift
left, and a ``tvalid`` output can be high with a word that was never accepted.
The handshake of the register port is left in the same way. A scan test must
be followed by ``rst_n`` and ``rrst_n``, low at the same time, before any port
is used (section 7.2).

2. Frame stream
===============

2.1 Beat format
---------------

A frame is 128 lines of 256 unsigned 8-bit samples, sent line by line as
2,048 beats. Beat ``b`` carries line ``l = b / 16`` and samples
``s = 16*(b % 16) + k`` for ``k`` = 0 to 15, sample ``k`` in bits
``[8k+7:8k]``. ``frm_tuser`` is 1 on beat 0 only and ``frm_tlast`` is 1 on
beat 2,047 only.

2.2 Acceptance
--------------

``frm_tready`` is high only while ``rst`` is low and either the writer is
inside a frame (beats 1 to 2,047 are expected), or ``CTRL.ENABLE`` is 1 and the
engine is idle (no frame in flight, no search, correlation, fit or mosaic
pass). It is therefore low in every cycle after the handshake of a frame's
valid last beat until that frame's mosaic pass has ended. It rises at most 8
``clk`` cycles after the handshake of the pass's last ``tlo_`` beat or of the
aborting beat, or after the write that sets ``ENABLE`` is performed. Inside a
frame the block never pauses the stream, so an unbroken source delivers a frame
in 2,048 cycles.

2.3 Malformed frames
--------------------

Every beat is checked against the rows of the following table in order, and
the first row that matches applies. Every malformed event sets
``IRQ_STATUS.FRAME_ERROR``.

===================== ============================ ==========================
Writer state          Beat                         Outcome
===================== ============================ ==========================
any                   ``tuser`` = 1 and            a frame in progress is
                      ``tlast`` = 1                aborted, beat discarded,
                                                   error
idle                  ``tuser`` = 0                beat discarded, error
idle                  ``tuser`` = 1                beat 0 of a new frame
inside, at beat k > 0 ``tuser`` = 1                frame aborted, error, the
                                                   beat is beat 0 of a new
                                                   frame in the same set
inside, at k < 2047   ``tlast`` = 1                frame aborted, beat
                                                   consumed, error
at beat 2047          ``tlast`` = 0                frame aborted, beat
                                                   consumed, error
at beat 2047          ``tlast`` = 1                valid last beat
===================== ============================ ==========================

An aborted frame cancels a running search, leaves the pose, ``FIT_COUNT``,
``ELEV_SUM`` and ``FRAME_COUNT`` unchanged, starts no mosaic pass and does not
set ``FRAME_DONE``. Its bank set is written again by the next frame. After an
abort the writer is idle, so further beats follow the idle rows of the table.
A new frame started by a ``tuser`` beat inside a frame is in flight and
completes even if ``CTRL.ENABLE`` has been cleared.

3. Tile streams and descriptors
===============================

3.1 Descriptor format
---------------------

Each descriptor on ``dsc_tdata`` requests one tile of the mosaic. Its fields
are given in the following table.

========= =========================================================
Bits      Field
========= =========================================================
[39:0]    byte address, ``BASE + (row*COLS + col)*2048``, modulo 2^40
[47:40]   ``col``
[55:48]   ``row``
[62:56]   zero
[63]      1 = write (the tile follows on ``tlo_``), 0 = read (the tile
          is expected on ``tli_``)
========= =========================================================

``BASE`` is the 40-bit mosaic base of ``MOSAIC_BASE_HI`` and
``MOSAIC_BASE_LO``, with bits [10:0] zero. A tile is 2,048 bytes.

3.2 Tile beats and pixel format
-------------------------------

A tile is 32 by 32 pixels of 16 bits, ``{intensity Q8.4 [15:4],
count [3:0]}``, in raster order. Pixel ``k = 32*(y - 32row) + (x - 32col)``
holds mosaic pixel ``(x, y)``. A tile moves as 128 beats. Beat ``t`` holds
pixels ``8t`` to ``8t+7``, pixel ``8t+m`` in bits ``[16m+15:16m]``, and
``tlast`` is 1 on beat 127 only. The block sets ``tlo_tlast`` that way, and
the adapter must set ``tli_tlast`` that way. Which tiles a pass lists, and what
it writes into them, is given in the Koblenz-EFOV Specification, sections 8
and 9.

3.3 Descriptor order
--------------------

A pass lists tiles ``t0`` to ``tT-1``, and tile ``t`` is held in tile buffer
``t % 2``. Its descriptors go out on ``dsc_`` in the order given in the
following table.

+----------------------------------------+----------------------------------------+
| Event                                  | Sent on ``dsc_``                       |
+========================================+========================================+
| pass start                             | read ``t0``, then read ``t1`` if ``T`` |
|                                        | > 1                                    |
+----------------------------------------+----------------------------------------+
| tile ``t`` blended, ``t+2`` listed     | write ``t``, then read ``t+2`` at once |
+----------------------------------------+----------------------------------------+
| tile ``T-2`` blended                   | write ``T-2``                          |
+----------------------------------------+----------------------------------------+
| tile ``T-2`` drained from its buffer,  | write ``T-1``                          |
| or read ``t0`` sent when ``T`` = 1     |                                        |
+----------------------------------------+----------------------------------------+

A buffer starts to drain only once the write's descriptor has been handshaken
on ``dsc_``. The 128 ``tlo_`` beats of the write go out while the buffer
drains, so they can overlap the descriptors that follow. The beats of the last
tile ``T-1`` each go out as soon as they are blended. The read of
``t+2`` follows the write of ``t`` at once, so that its latency runs while
tile ``t`` drains. The read beats on ``tli_`` must come in the order of the
read descriptors.

3.4 Adapter timing and pass length
----------------------------------

The adapter between these streams and the memory may serve the descriptors
strictly in order, one at a time, and the block cannot deadlock with it. A pass
of up to 54 tiles ends within 56,000 cycles, counted as ``PASS_CYCLES``
(section 5.1), when the adapter meets all of the following conditions.

* ``dsc_tready`` and ``tlo_tready`` stay high, so that descriptors and write
  beats are taken while earlier read beats are still outstanding.
* The first beat of every read arrives within 600 cycles of the handshake of
  its descriptor or, if the read before it delivers its last beat later, in
  the cycle after that beat's handshake (the read-latency allowance).
* The following beats of a read arrive in every cycle in which ``tli_tready``
  is high.

Every pass lists at most 54 tiles, because ``POSE_THETA`` is clamped to
+-0.5 rad (+-32,768 in Q16.16) on every write and every fit. An adapter that
holds its queue until a read has delivered its last beat is served correctly,
but its passes can then take longer than 56,000 cycles. A pass with no listed
tile ends at once with ``PASS_CYCLES`` = 0.

3.5 Order of service
--------------------

The adapter may answer a read descriptor before a write descriptor that it
took earlier and has not finished, when the two name different tiles. It may
also take the beats of a write before an earlier read of another tile has
delivered its beats. The cases are given in the following table.

====================== ====================== ==================================
Taken first            Taken later            The adapter
====================== ====================== ==================================
write of a tile        read of another tile   may deliver the read's beats first
write of a tile        read of the same tile  must return the written data to
                                              the read
read of a tile         write of another tile  may take the write's beats first
====================== ====================== ==================================

Within one pass the block never reads a tile whose write is unfinished, and
never writes a tile before its read has delivered the last beat, because a
tile is written only after it has been blended. A read and a write of the same
tile therefore meet only across passes, where a pass reads the tiles that the
previous pass wrote. Reads are answered in the order of their descriptors, and
writes are taken in the order of theirs.

When the read of ``t+2`` is answered ahead of the write of ``t``, its beats
reach buffer ``t % 2`` while tile ``t`` still drains. The block then fills each
word only after the drain has read out the old word at the same place
(Koblenz-EFOV Specification, section 8.4), so the tile written to memory is the
blended one. The adapter must keep taking the write's ``tlo_`` beats while it
delivers such a read. The fill waits for the drain, so an adapter that holds
``tlo_tready`` low until the read has delivered its last beat deadlocks the
pass.

4. Register port
================

4.1 Protocol
------------

The register port is a four-phase request and acknowledge on ``rclk``. The
steps of one access are listed in the following table.

==== ========================================================================
Step Action
==== ========================================================================
1    The master raises ``reg_req`` with ``reg_wr``, ``reg_addr`` and
     ``reg_wdata`` stable, and holds them until ``reg_ack`` is high.
2    The block performs the access in the ``clk`` domain and raises
     ``reg_ack``, with ``reg_rdata`` stable (the read value, 0 for a write).
3    The master lowers ``reg_req``.
4    The block lowers ``reg_ack``. ``reg_rdata`` is valid only while
     ``reg_ack`` is high.
5    The master may raise the next request once ``reg_ack`` is low.
==== ========================================================================

4.2 Timing
----------

All register port signals are sampled and launched on the rising edge of
``rclk``. With both resets released, ``reg_ack`` rises at most 5 ``rclk``
cycles after the first edge that samples ``reg_req`` high, and falls at most 5
``rclk`` cycles after the first edge that samples it low. An access therefore
takes about 8 ``rclk`` cycles (40 ns). While ``rst`` is high the access waits,
and these bounds start when the compute side leaves reset. The bounds in
``rclk`` cycles hold at the rated clocks, ``clk`` at 727 ps and ``rclk`` at
5 ns, with any phase between them.

5. Registers
============

5.1 Register map
----------------

Registers are 32 bits wide and addressed by word on ``reg_addr``. The map is
given in the following table. Bits not listed read 0 and ignore writes.

============ ================== ====== ====== ================================
Address      Name               Access Reset  Fields
============ ================== ====== ====== ================================
0x00         ``CTRL``           RW     0      [0] ``ENABLE``
0x01         ``STATUS``         RO     0      [5:0] state bits (section 5.2)
0x02         ``IRQ_STATUS``     RW1C   0      [4:0] events (section 5.2)
0x03         ``IRQ_ENABLE``     RW     0      [4:0] same bits as
                                              ``IRQ_STATUS``
0x04         ``MIN_COEF``       RW*    0      [15:0] signed Q1.15
0x05         ``MOSAIC_BASE_LO`` RW*    0      [31:11] base address bits 31
                                              to 11, [10:0] read 0
0x06         ``MOSAIC_BASE_HI`` RW*    0      [7:0] base address bits 39
                                              to 32
0x07         ``MOSAIC_SIZE``    RW*    0      [7:0] ``COLS``, [23:16]
                                              ``ROWS``, in tiles
0x08         ``POSE_X``         RW*    0      [31:0] X, signed Q16.16
0x09         ``POSE_Y``         RW*    0      [31:0] Y, signed Q16.16
0x0A         ``POSE_THETA``     RW*    0      [31:0] theta, signed Q16.16
                                              radians, clamped to +-32,768
                                              on write
0x0B         ``FIT_COUNT``      RO     0      [6:0] patches used by the last
                                              fit
0x0C         ``ELEV_SUM``       RO     0      [21:0] displacement sum of the
                                              last fit, Q8.8
0x0D         ``SEARCH_CYCLES``  RO     0      [15:0] last beat to search
                                              done, last search
0x0E         ``PASS_CYCLES``    RO     0      [15:0] length of the last pass
0x0F         ``WARP_LATENCY``   RO     0      [4:0] worst word of the last
                                              pass
0x10         ``FRAME_COUNT``    RO     0      [31:0] frames completed since
                                              reset
0x11         ``ID``             RO     const  [31:16] ``CODE`` = 0xEF0A,
                                              [15:8] read 0, [7:0]
                                              ``REVISION``
0x40 to 0x7F ``DECAY[0..63]``   RW*    0      [31:16] slope (signed),
                                              [15:0] base
============ ================== ====== ====== ================================

The result registers change as follows. ``POSE_X``, ``POSE_Y`` and
``POSE_THETA`` change at each fit with three or more used patches.
``FIT_COUNT`` and ``ELEV_SUM`` change at every fit, which is done for each
valid frame that has a previous frame. A first frame and an aborted frame
leave these five unchanged. ``SEARCH_CYCLES`` is cleared at each valid last
beat and, when the search ends after that beat, takes its count at the end of
the search. It therefore reads 0 after a first frame and after a search that
ended before the last beat, and an aborted frame leaves it unchanged. ``PASS_CYCLES``,
``WARP_LATENCY`` and ``FRAME_COUNT`` change at the end of every pass.
``PASS_CYCLES`` is the difference of the cycles of two handshakes, that of the
pass's first read descriptor and that of its last ``tlo_`` beat. It stops at
65,535, ``WARP_LATENCY`` is 0 after a pass with no tile, and ``FRAME_COUNT``
wraps at 2^32.

A register or ``IRQ_STATUS`` bit shows a port event at most 8 ``clk`` cycles
after the handshake that causes it.

``ID`` identifies the block and its revision. ``CODE`` is fixed in logic.
``REVISION`` is set by a pair of tie cells for each bit, and a metal-only
change flips a bit by moving its net from one tie to the other, so a
metal-only release can carry a new revision. ``REVISION`` reads 0x01 at
release 1.2 and 0x02 at releases 1.2.1 and 1.2.2, so ``ID`` reads
0xEF0A0001 or 0xEF0A0002. ``ID`` is a constant that reset does not affect, and a write
never changes it. Whether such a write sets ``WRITE_IGNORED`` depends on
the revision (section 5.4).

5.2 Status and interrupt bits
-----------------------------

The bits of ``STATUS`` are given in the following table.

=== =============== ==========================================================
Bit Name            Set while
=== =============== ==========================================================
0   ``BUSY``        a frame is in flight, from its first beat until its pass
                    ends or it is aborted
1   ``RECEIVING``   the writer is inside a frame
2   ``SEARCHING``   the search runs
3   ``FITTING``     correlation, normalizer, fit or CORDIC runs (the CORDIC
                    alone for a first frame)
4   ``PASS_ACTIVE`` the mosaic pass runs
5   ``PREV_VALID``  a previous frame exists. It is set at the end of each pass,
                    except the pass of a frame that was in flight when
                    ``ENABLE`` went from 0 to 1 (section 7.1), and cleared by
                    reset and when ``ENABLE`` goes from 0 to 1.
=== =============== ==========================================================

The bits of ``IRQ_STATUS`` and ``IRQ_ENABLE`` are given in the following
table.

=== ================= ========================================================
Bit Name              Set when
=== ================= ========================================================
0   ``FRAME_DONE``    a frame's mosaic pass ends
1   ``FRAME_ERROR``   a malformed event occurs (section 2.3)
2   ``FIT_SHORT``     a fit finds fewer than three usable patches
3   ``WRITE_IGNORED`` a write is ignored as listed in section 5.4
4   ``TILE_CLIPPED``  a touched tile lies outside ``MOSAIC_SIZE``
=== ================= ========================================================

5.3 Access rules
----------------

An RW* register is written only while ``CTRL.ENABLE`` is 0 and
``STATUS.BUSY`` is 0. A write at any other time is ignored and sets
``WRITE_IGNORED``. RW* registers and the decay table can be read at any time.
Writing 1 to an ``IRQ_STATUS`` bit clears it, and writing 0 leaves it.
``CTRL`` and ``IRQ_ENABLE`` take every write. A write to an RO register is
ignored in every state. At revision 0x01 it sets no flag, and at revision
0x02 it sets ``WRITE_IGNORED`` (section 5.4). Writes to the unmapped
addresses 0x12 to 0x3F and 0x80 to 0xFF are ignored without a flag at
every revision, and unmapped addresses read 0. Clearing ``ENABLE`` stops the
acceptance of new frames only, and a frame in flight completes with its
pass. Setting ``ENABLE`` from 0 to 1 clears ``PREV_VALID``, so the next
frame is a first frame.

5.4 Revisions
-------------

Revisions 0x01 and 0x02 differ only in the writes that set
``WRITE_IGNORED`` and in the value of ``ID``, as given in the following
table. Every other register, field and reset value is the same. Release
1.2.2 keeps revision 0x02, and its mends of the order of tile beats
(section 3.3) and of the register bridge across a short ``rrst_n``
(section 7.2) show in no register.

+----------------------------------------+----------------------------------+----------------------------------+
| Access                                 | REVISION 0x01 (release 1.2)      | REVISION 0x02 (1.2.1 and 1.2.2)  |
+========================================+==================================+==================================+
| write to an RW* register, with         | written, no flag                 | written, no flag                 |
| ``ENABLE`` = 0 and ``BUSY`` = 0        |                                  |                                  |
+----------------------------------------+----------------------------------+----------------------------------+
| write to an RW* register, with         | ignored, ``WRITE_IGNORED`` set   | ignored, ``WRITE_IGNORED`` set   |
| ``ENABLE`` = 1 or ``BUSY`` = 1         |                                  |                                  |
+----------------------------------------+----------------------------------+----------------------------------+
| write to an RO register (0x01, 0x0B to | ignored, no flag                 | ignored, ``WRITE_IGNORED`` set   |
| 0x11), in any state                    |                                  |                                  |
+----------------------------------------+----------------------------------+----------------------------------+
| write to ``CTRL``, ``IRQ_STATUS`` or   | as in section 5.3, no flag       | as in section 5.3, no flag       |
| ``IRQ_ENABLE``                         |                                  |                                  |
+----------------------------------------+----------------------------------+----------------------------------+
| write to an unmapped address (0x12 to  | ignored, no flag                 | ignored, no flag                 |
| 0x3F, 0x80 to 0xFF)                    |                                  |                                  |
+----------------------------------------+----------------------------------+----------------------------------+
| read of ``ID`` (0x11)                  | 0xEF0A0001                       | 0xEF0A0002                       |
+----------------------------------------+----------------------------------+----------------------------------+

The RO registers are ``STATUS``, ``FIT_COUNT``, ``ELEV_SUM``,
``SEARCH_CYCLES``, ``PASS_CYCLES``, ``WARP_LATENCY``, ``FRAME_COUNT`` and
``ID``. At revision 0x02 a write to one of them sets ``WRITE_IGNORED``
whatever ``ENABLE`` and ``BUSY`` are, and ``irq_frame_done`` follows
``IRQ_ENABLE`` bit 3 as for every other event (section 6). The other rules
of ``IRQ_STATUS`` are unchanged, and an event that sets a bit in the cycle of
a write of 1 to that bit still wins (section 7.1).

Software tells the revisions apart by reading ``ID``. Bits [31:16] read
0xEF0A at both revisions, and bits [7:0] read 0x01 or 0x02. Software
written for revision 0x01 runs unchanged at 0x02 as long as it writes no
RO register. Software that does write RO registers with ``IRQ_ENABLE``
bit 3 set gets an interrupt at 0x02 for each such write, and must clear
it by writing 1 to ``IRQ_STATUS`` bit 3. Software written for 0x02 that
takes ``WRITE_IGNORED`` as the sign of a write to a wrong address must
read ``REVISION`` first, because revision 0x01 sets no flag for a write
to an RO register. At both revisions, a write to an unmapped address
sets no flag.

6. Interrupt
============

``irq_frame_done`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is
set. It follows a change of that value within 4 ``rclk`` cycles. To clear it,
software writes 1 to the pending bits of ``IRQ_STATUS``. ``rrst_n`` holds it
low, and after that reset it follows the value again.

7. Concurrent requests and resets
=================================

7.1 Requests that meet
----------------------

Where two requests can meet on one register or resource, the outcome is as
given in the following table.

+----------------------------------------------+----------------------------------------------+
| Requests                                     | Outcome                                      |
+==============================================+==============================================+
| write to an RW* register while ``ENABLE`` =  | ignored, ``WRITE_IGNORED`` set               |
| 1 or ``BUSY`` = 1                            |                                              |
+----------------------------------------------+----------------------------------------------+
| write to an RO register, whatever            | ignored, ``WRITE_IGNORED`` set at revision   |
| ``ENABLE`` and ``BUSY``                      | 0x02 and not at 0x01 (section 5.4)           |
+----------------------------------------------+----------------------------------------------+
| write to ``CTRL`` while a frame is in flight | ``ENABLE`` changes at once, and the frame    |
|                                              | completes                                    |
+----------------------------------------------+----------------------------------------------+
| ``ENABLE`` set from 0 while a frame is in    | ``PREV_VALID`` is cleared at once and stays  |
| flight                                       | 0 when that frame's pass ends, so the next   |
|                                              | frame is a first frame. The frame in flight  |
|                                              | keeps the decision taken at its first beat   |
|                                              | (Koblenz-EFOV Specification, section 2)      |
+----------------------------------------------+----------------------------------------------+
| write of 1 to an ``IRQ_STATUS`` bit in the   | the bit stays set                            |
| cycle that sets it                           |                                              |
+----------------------------------------------+----------------------------------------------+
| read of a register in the cycle it changes   | the value before or after the change,        |
|                                              | either, never a mix                          |
+----------------------------------------------+----------------------------------------------+
| reads of several result registers across a   | may mix two frames, but a set read after     |
| frame                                        | ``FRAME_DONE`` is consistent until the next  |
|                                              | frame's valid last beat, at least 2,048      |
|                                              | cycles later                                 |
+----------------------------------------------+----------------------------------------------+
| frame offered during a search, fit or mosaic | held by ``frm_tready`` = 0, accepted after   |
| pass                                         | the pass ends if ``ENABLE`` = 1              |
+----------------------------------------------+----------------------------------------------+
| frame offered while ``ENABLE`` = 0 and idle  | held by ``frm_tready`` = 0                   |
+----------------------------------------------+----------------------------------------------+
| source pauses on ``frm_``                    | same results, ingest longer,                 |
|                                              | ``SEARCH_CYCLES`` no larger                  |
+----------------------------------------------+----------------------------------------------+
| adapter pauses on ``tli_``                   | same results, the warp waits,                |
|                                              | ``PASS_CYCLES`` larger                       |
+----------------------------------------------+----------------------------------------------+
| ``tlo_tready`` or ``dsc_tready`` low         | same results, beats and descriptors wait in  |
|                                              | order, ``PASS_CYCLES`` larger                |
+----------------------------------------------+----------------------------------------------+
| read latency above the allowance             | same results, ``PASS_CYCLES`` may exceed     |
|                                              | 56,000                                       |
+----------------------------------------------+----------------------------------------------+

Back-pressure never changes ``WARP_LATENCY``, because the warp only waits
between whole words.

7.2 Resets
----------

``rst_n`` and ``rrst_n`` must each be low for their minimum length, given in
the Koblenz-EFOV Specification, section 14.2. No port accepts a transfer while
the logic behind it is in reset. Within 4 ``clk`` cycles of the fall of
``rst_n`` every stream ``tready`` and ``tvalid`` output is low, at the same
edge as the internal reset rises, and it stays low until ``rst`` is
released. It can rise again at the first ``clk`` edge after ``rst`` has
fallen. The outcome of each reset during a transfer is
given in the following table.

+----------------------------------------------+----------------------------------------------+
| Reset and transfer                           | Outcome                                      |
+==============================================+==============================================+
| ``rst_n`` alone, frame arriving              | The partial frame is dropped. Every register |
|                                              | returns to its reset value, so ``ENABLE`` is |
|                                              | 0 and the next frame is a first frame in set |
|                                              | 0.                                           |
+----------------------------------------------+----------------------------------------------+
| ``rst_n`` alone, mosaic pass running         | Tiles in flight are dropped, and the adapter |
|                                              | must be reset with the block (Koblenz-EFOV   |
|                                              | Integration Notes, section 3).               |
+----------------------------------------------+----------------------------------------------+
| ``rst_n`` alone, register access not yet     | The access waits, and is performed after the |
| performed                                    | reset on the reset values.                   |
+----------------------------------------------+----------------------------------------------+
| ``rst_n`` alone, register access already     | The access completes with its data from      |
| performed                                    | before the reset. A write it made is cleared |
|                                              | by the reset.                                |
+----------------------------------------------+----------------------------------------------+
| ``rrst_n`` alone, no access                  | ``irq_frame_done`` is low, then follows      |
|                                              | again. Nothing else changes.                 |
+----------------------------------------------+----------------------------------------------+
| ``rrst_n`` alone, write already performed    | The write stays done, and ``reg_ack`` is low |
|                                              | after the reset.                             |
+----------------------------------------------+----------------------------------------------+
| ``rrst_n`` alone, write taken but not yet    | The write is performed once or not at all,   |
| performed                                    | either.                                      |
+----------------------------------------------+----------------------------------------------+
| ``rrst_n`` alone, read in flight             | The read is dropped, and ``reg_ack`` is low  |
|                                              | after the reset.                             |
+----------------------------------------------+----------------------------------------------+
| ``rrst_n`` alone, stream transfers           | Not affected.                                |
+----------------------------------------------+----------------------------------------------+
| both together                                | As for each reset alone, except that every   |
|                                              | register access in flight is dropped.        |
+----------------------------------------------+----------------------------------------------+
| access in the first cycle after a reset ends | Taken and performed normally.                |
+----------------------------------------------+----------------------------------------------+

The register master must hold ``reg_req`` low while ``rrst_n`` is low. A
request raised after ``rrst_n`` has risen is taken once the ``rclk`` side has
left reset, at the latest at the fifth ``rclk`` edge after the rise, because
the first edge can be lost to metastability.
