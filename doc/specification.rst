.. ===========================================================================
.. specification.rst
.. Block specification of the efov engine
.. ===========================================================================

==========================
Koblenz-EFOV Specification
==========================

1. Design
=========

Koblenz-EFOV registers each incoming B-mode frame against the previous one,
fits the in-plane motion between them, and blends the frame into a panoramic
mosaic held in external memory. It is one flat ASAP7 block, top module
``efov``, clocked by ``clk`` at 1.375 GHz (727 ps) at SS, 0.63 V, 100 C. A
frame of 128 lines by 256 samples arrives on a 128-bit stream and is stored
beside the previous frame in eight frame banks. An array of SAD lanes finds
the best offset of 64 patches, a correlation unit and a normalizer give each
match a Pearson coefficient, a decay table turns that into elevational
displacement, and a pose unit fits translation and rotation. A warp-blend
pipeline then inverse-maps every pixel of the tiles that the frame covers,
interpolates it bilinearly and running-averages it into the mosaic, which
moves in and out as 32 by 32 tiles on two further streams.

The main characteristics are listed in the following table.

===================================== =======================================
Item                                  Value
===================================== =======================================
Compute clock ``clk``                 727 ps (1.375 GHz) at SS, 0.63 V, 100 C
Register clock ``rclk``               5 ns (200 MHz), asynchronous to ``clk``
Modes                                 ``func`` and ``shift`` (scan at 100 MHz)
Sizing parameter ``LANES``            8, 16 or 32 (default 16)
Planned size                          about 97,000 placed cells, ten macros
Frame                                 128 lines x 256 samples, 8-bit unsigned
Patch search                          64 patches of 16 x 16, offsets -8 to +7
Mosaic pixel                          16 bits, Q8.4 intensity and 4-bit count
Pose                                  X, Y, theta in signed Q16.16
===================================== =======================================

The port list, the formats on the streams and the register map are given in
the Koblenz-EFOV Interface. What chip integration must provide is given in the
Koblenz-EFOV Integration Notes.

2. Frame sequence
=================

A frame passes through the units in a fixed order, under the control of the
sequencer (``efov_sequencer``). The steps are listed in the following table,
with their length at ``LANES`` = 16.

=== ============================ ============================================
No. Step                         Length in ``clk`` cycles
=== ============================ ============================================
1   ingest, 2,048 beats           2,048 when the source never pauses
2   search (starts during         ends at most 16,384 after the last beat
    ingest, at line 124)          (section 12.2)
3   correlation                   1,024 and the pipeline (section 5.1)
4   normalizer and decay lookup   one record a cycle (sections 5.3 and 6)
5   fit and CORDIC                sequential, not a limit (section 7.2)
6   mosaic pass                   at most 56,000 for 54 tiles (section 12.3)
=== ============================ ============================================

A frame therefore occupies the engine for about 75,000 cycles (55 us) at
``LANES`` = 16, which is an estimate from the budgets below and not a
measurement. The next frame is accepted only after the mosaic pass has ended,
because its search reads the banks of the previous frame while the warp reads
every bank of the current frame in every cycle of the pass.

The pose registers, ``FIT_COUNT`` and ``ELEV_SUM`` are updated, and the mosaic
pass is started, only after a valid last beat has been stored. Correlation and
the normalizer may run ahead of the last beat when the source pauses, but their
results are dropped if the frame is then aborted. An aborted frame cancels a
running search, leaves the pose and every result register unchanged, starts no
mosaic pass, and leaves its bank set to be written by the next frame.

The first frame after reset, and the first after ``CTRL.ENABLE`` goes from 0 to
1, has no previous frame (``STATUS.PREV_VALID`` = 0). Each frame takes this
decision once, at its first beat, so a change of ``ENABLE`` later in the
frame affects only the frames after it. It skips steps 2 to 5
except for the CORDIC, and its mosaic pass runs at the current pose.
``PREV_VALID`` is set at the end of each pass, except the pass of a frame that
was in flight when ``ENABLE`` went from 0 to 1 (Koblenz-EFOV Interface,
section 7.1), so the frame just blended becomes the previous frame of the next
one.

3. Frame writer and frame store
===============================

3.1 Bank mapping
----------------

The frame store (``efov_frame_store``) holds two sets of four banks, one set
per frame, each bank a ``fakeram7_256x256`` behind ``efov_frame_bank``. Frames
alternate between set 0 and set 1, starting with set 0 after reset. Sample
``s`` of line ``l`` is stored as given in the following table.

======================= =====================================================
Item                    Value
======================= =====================================================
bank position ``p``     ``2*l[0] + s[0]``
physical bank           ``4*set + p``
word address            ``{l[6:1], s[7:6]}`` (8 bits, 256 words)
byte lane in the word   ``s[5:1]``, bits ``[8*lane+7 : 8*lane]``
======================= =====================================================

One 256-bit word thus holds the 32 samples of one sample parity out of 64
consecutive samples of one line. The four positions are called ee, eo, oe and
oo after the parity of line and sample.

3.2 Frame writer
----------------

The frame writer (``efov_frame_writer``) takes the frame stream through a
two-entry skid buffer, checks ``tuser``, ``tlast`` and the beat count, and
assembles four beats (64 samples of one line, one value of ``s[7:6]``) into an
even-sample word and an odd-sample word. Both words are written in one cycle to
positions ``{l[0],0}`` and ``{l[0],1}`` of the frame's set, because the macros
have no write mask. A frame takes 512 bank writes, one in every fourth cycle of
an unbroken stream. The writer has priority over every reader of the banks, and
a reader that loses a cycle to it stalls for that cycle.

When a write and a read address the same bank in one cycle, the bank is written
at the writer's address and the read is not performed. The reader's output two
cycles later then carries the word that the writer's address held before the
write (section 11), not the word requested. The design never produces this
case. The writer writes only the current set, because its set is ``cur_set``
taken at the frame's first beat, and ``cur_set`` changes only at the end of a
mosaic pass, when no frame is received. The warp never reads in a cycle with a
write, and the search and the correlation never read the current set in one.
The frame store's assertion ``a_write_alone`` checks the second rule in every
simulation, and the assertion ``a_write_current`` of the checker bound into
the block top (``efov_store_rules``) checks the first in every testbench run of
the RTL. A write can therefore meet only a previous-set read, and only at the
frame store's own ports.

The rules for malformed frames are given in the Koblenz-EFOV Interface,
section 2.3. The writer reports ``frame_start``, ``rows_ready`` (the word of
line 124, samples 192 to 255, is written, after beat 1,999), ``frame_complete``
(a valid last beat is stored), ``frame_abort`` and ``frame_error`` to the
sequencer.

3.3 Read hubs
-------------

Each macro output goes into a capture register placed next to the macro before
any long wire. The four rows of the store (positions ee, eo, oe, oo) each pair
the same position of the two sets. Each row has a current-set select and a
previous-set select after the capture registers, so a row delivers a word of
the current frame and a word of the previous frame in the same cycle. The
search, the correlation unit and the warp read these outputs (``cur_word`` and
``prev_word``), which are valid exactly two cycles after the read request. The
hubs also extract the search window rows and the patch row (section 4.3), so
that only selected samples travel to the centre of the block.

The set selects follow ``cur_set`` of the cycle in which a word is delivered,
not of the cycle of its read. The outcome of a change of ``cur_set`` after a
read is given in the following table, counted in edges from the edge that
takes the read.

=================================== ==========================================
Edge at which ``cur_set`` changes   Word of the read delivered at
=================================== ==========================================
0 (the edge that takes the read)    the output of its set's new role
1                                   the output of its set's new role
2 or later                          the output of the read's own role
=================================== ==========================================

After a change at edge 0 or 1, a current-set word thus comes out at
``prev_word`` and a previous-set word at ``cur_word``, and the reader's own
output carries the other set's capture register, which is not a word that it
read. ``cur_set`` must therefore stay unchanged from a read until its word has
been taken. The sequencer changes it only at the edge that ends a mosaic pass.
The pass ends after its last tile has been sent, far more than two cycles after
its last warp read, and the search and the correlation have ended before the
pass starts. The assertion ``a_swap_idle`` of ``efov_store_rules`` checks this
in every testbench run of the RTL.

4. Search
=========

4.1 Patches and offsets
-----------------------

Patch ``(i, j)``, with ``i, j`` = 0 to 7 and index ``n = 8i + j``, is the 16 by
16 block of the previous frame at line ``y0 = 11 + 13i`` and sample
``x0 = 8 + 32j``. For the offsets ``dy, dx`` in -8 to +7 the search computes

``SAD(dy, dx) = sum over r, c = 0..15 of |prev[y0+r][x0+c] - cur[y0+r+dy][x0+c+dx]|``

which is at most 65,280 and fits 16 bits. Every window lies inside the frame,
between lines 3 and 124, and each window row lies inside one 64-sample block,
so one word pair per line serves it. No window reads lines 125 to 127.

4.2 Schedule
------------

The search controller (``efov_search_ctrl``) takes the patches in order
``n`` = 0 to 63. Each patch is covered by passes, and each pass by 16 cycles,
one per patch row ``r`` = 0 to 15. In every cycle each lane adds the 16
absolute differences of one candidate for that row. The schedule for each
value of ``LANES`` is given in the following table.

========= ================================= ========== ===========================
``LANES`` Candidates of one pass            Passes per Lane cycles per frame
                                            patch
========= ================================= ========== ===========================
32        rows ``dy`` and ``dy+1``, all 16  8          64 x 8 x 16 = 8,192
          ``dx`` (``dy`` = -8, -6, .., 6)
16        row ``dy``, all 16 ``dx``         16         64 x 16 x 16 = 16,384
8         row ``dy``, ``dx`` = -8..-1 or    32         64 x 32 x 16 = 32,768
          0..7
========= ================================= ========== ===========================

Each patch has 256 candidates of 16 rows, so the lane work of a frame is
64 x 256 x 16 = 262,144 lane cycles, and every schedule above fills every lane
in every cycle. Values such as 24 or 40 would need a candidate multiplexer in
every lane and would still leave part-filled passes, because a pass can use
only two lines of the current frame.

The block is built at ``LANES`` = 16. At 32 lanes the first synthesis gave
97,353 cells and the routed tree of ``clk`` came out above its 300 ps insertion
delay (section 13). At 16 lanes synthesis gives 80,828 cells, the search takes
16,384 cycles and every target is met, as the run record of the sizing trial
shows. The bench runs at the lane count that the block is built with, so the
8 and 32 lane schedules below are no longer simulated.

4.3 Bank reads
--------------

In each cycle at ``LANES`` = 32 the search reads the previous-frame line
``y0+r`` (the two banks of its parity in the previous set) and the
current-frame lines ``y0+r+dy`` and ``y0+r+dy+1`` (one of each parity, so all
four banks of the current set). The hubs send the two window rows of 31
samples (2 x 248 bits) and the patch row of 16 samples (128 bits) to the lane
array. At 16 and 8 lanes one current line is read.

The search starts when the sequencer sees ``rows_ready`` and the frame has a
previous frame. It stalls in each cycle in which the writer writes a bank.

4.4 SAD lanes and best match
----------------------------

Each lane (``efov_sad_lane``) sums 16 absolute differences per cycle and
accumulates over the 16 rows of a pass. At the end of a pass the best-match
select (``efov_best_match``) reduces the lanes to their minimum in a pipelined
tree and compares it with the patch's best so far. The best match is the
minimum SAD. Ties go to the lowest index ``(dy+8)*16 + (dx+8)``, so inside a
pass the lane of lower index wins, and a later pass replaces the best only when
its SAD is strictly lower. The best offsets of the 64 patches are kept for the
correlation unit. The search is done when the best match of patch 63 is known.

5. Correlation and normalizer
=============================

5.1 Correlation
---------------

After the search the correlation unit (``efov_correlation``) reads each patch
``p`` of the previous frame and its best match ``q`` in the current frame
again, one row of each per cycle, so a patch takes 16 cycles and a frame 1,024
cycles. It forms the sums given in the following table over the 256 pixels.

============ ========= =====================================================
Sum          Width     Bound
============ ========= =====================================================
``Sp, Sq``   16 bits   256 x 255 = 65,280
``Spp, Sqq`` 24 bits   256 x 255^2 = 16,646,400
``Spq``      24 bits   256 x 255^2 = 16,646,400
============ ========= =====================================================

It passes one record per patch to the normalizer, in patch order, with the
patch index and its best offset.

5.2 Normalizer arithmetic
-------------------------

The normalizer (``efov_normalizer``) computes, for each record,

``num = 256*Spq - Sp*Sq``, ``varP = 256*Spp - Sp^2``, ``varQ = 256*Sqq - Sq^2``

and the coefficient

``coef = floor(2^15 * num / isqrt(varP * varQ))``

where ``isqrt`` is the floor square root and the division rounds toward minus
infinity. The result is saturated to [-32768, 32767], a signed Q1.15 value.
When ``varP`` or ``varQ`` is zero the patch is flat and ``coef`` is 0. The
widths follow from the bounds given in the following table.

================================= =========== ===============================
Quantity                          Width       Bound
================================= =========== ===============================
``varP``, ``varQ``                30 bits     at most 65,536 x 127.5^2 =
                                              1,065,369,600 < 2^30
``num``                           31 bits,    ``|num| <= sqrt(varP*varQ)``
                                  signed      (Cauchy-Schwarz)
``varP * varQ``                   60 bits     < 2^60
``r = isqrt(varP * varQ)``        30 bits     < 2^30
``|num| * 2^15 / r``              16 bits     at most 2^15, because
                                              ``|num| <= r``
``coef`` before saturation        17 bits,    -32,768 to +32,768
                                  signed
================================= =========== ===============================

Because ``num`` is an integer no larger than ``sqrt(varP*varQ)``, it is no
larger than ``r`` either. The quotient is thus at most 2^15, and saturation
only ever turns +32,768 (a perfect match) into 32,767.

5.3 Normalizer pipeline
-----------------------

The normalizer accepts one record per cycle. Its square root and its division
are built from stages of equal depth, each resolving two result bits with three
trial subtractions of at most 34 bits, so the slowest stage of either chain is
the same circuit. The stages are listed in the following table.

============== ====== ========================================================
Stage group    Stages Work
============== ====== ========================================================
products       2      ``Sp*Sq``, ``Sp^2``, ``Sq^2``, then ``num``, ``varP``,
                      ``varQ`` and the flat flag
square         2      ``varP * varQ``, 60 bits
root           15     two root bits per stage (``sqrt_stage1`` to
                      ``sqrt_stage15``)
divide         8      two quotient bits per stage of ``|num| * 2^15 / r``
                      (``div_stage1`` to ``div_stage8``)
result         1      sign, rounding toward minus infinity, saturation, zero
                      for a flat patch
============== ====== ========================================================

Every pipeline register carries its stage in its name (for example
``sqrt_stage3_rem`` or ``div_stage5_quot``), so that the worst slack of each
stage can be read from the routed database. The latency is 28 cycles. Registers
that drive a whole stage (the divisor and its multiple of three) may be cloned
after placement.

6. Decay table
==============

The decay table (``efov_decay_table``) holds 64 entries of 32 bits,
``{slope[31:16], base[15:0]}``, with ``slope`` signed and ``base`` unsigned. It
maps a coefficient ``c`` to the elevational displacement in Q8.8 samples as
follows.

``rho = max(c, 0)`` (15 bits), ``idx = rho[14:9]``, ``frac = rho[8:0]``

``disp = base[idx] + floor(slope[idx] * frac / 512)``, saturated to
[0, 65535]

The lookup takes two pipeline stages behind the normalizer, so a record leaves
the normalizer and the lookup 30 cycles after it enters. The entries are
written through the register port and are clocked only on such a write.

7. Pose unit
============

7.1 Patch selection
-------------------

A patch is used in the fit when ``varP`` and ``varQ`` are both nonzero and
``coef >= MIN_COEF`` (signed). A flat patch matches every offset equally, so it
is never used, whatever the value of ``MIN_COEF``. The pose unit
(``efov_pose``) accumulates, over the used patches, the count ``N``
(``FIT_COUNT``, 7 bits) and ``ELEV_SUM``, the sum of ``disp`` (22 bits, at most
64 x 65,535). With ``N`` below 3 the pose is left unchanged and ``FIT_SHORT``
is flagged, while ``FIT_COUNT`` and ``ELEV_SUM`` are still updated.

7.2 Fit
-------

For patch ``n``, with ``i = n/8`` and ``j = n%8``, the centre is taken in half
pixels as ``U = 26i + 37`` and ``V = 64j + 31``, and the displacement in pixels
as ``du = dy`` and ``dv = dx``. Over the used patches

``Su = sum U``, ``Sv = sum V``, ``Sdu = sum du``, ``Sdv = sum dv``

``A = sum (U*dv - V*du)``, ``B = sum (U^2 + V^2)``

``num_w = N*A - (Su*Sdv - Sv*Sdu)``, ``den_w = N*B - (Su^2 + Sv^2)``

``w = floor(2^17 * num_w / den_w)`` (rotation, Q16.16 radians)

``d0u = floor((2^17*Sdu + w*Sv) / (2N))``,
``d0v = floor((2^17*Sdv - w*Su) / (2N))`` (translation, Q16.16)

The pose is then updated with ``(c, s) = cordic(theta)`` of the old angle.

``X = X - floor((c*d0u - s*d0v) / 2^16)``

``Y = Y - floor((s*d0u + c*d0v) / 2^16)``

``theta = clamp(theta - w, -32768, +32768)``

Every division rounds toward minus infinity and has a positive divisor
(``den_w`` is positive for any three distinct patches). Every intermediate
value is exact. ``|num_w|`` is below 2^26 and ``den_w`` below 2^31. Only
``X`` and ``Y`` wrap, as 32-bit two's complement values. The clamp keeps
``|theta|`` within 0.5 rad, which bounds the tile count of a pass (section
8.2). The fit runs on a sequential divider (``efov_seq_divider``) and a shared
multiplier, since it happens once a frame, and its length is not a limit of
this specification.

7.3 CORDIC and warp constants
-----------------------------

The CORDIC (``efov_cordic``) works in rotation mode, one iteration per cycle,
and is exact as follows. Starting from ``x = 39797``
(round(0.6072529350088813 x 2^16)), ``y = 0`` and ``z = theta``, for ``i`` = 0
to 15

``if z >= 0: x, y, z = x - (y >>> i), y + (x >>> i), z - atan_i``

``else:      x, y, z = x + (y >>> i), y - (x >>> i), z + atan_i``

with ``atan_i = round(atan(2^-i) * 2^16)`` and ``>>>`` an arithmetic shift.
The result is ``c = x`` and ``s = y``, signed Q1.16 in 18 bits.

After the fit, or directly for a first frame, the pose unit computes
``(c', s') = cordic(theta)`` of the new angle and the warp constants

``Ku = floor((c'*X + s'*Y) / 2^16)``, ``Kv = floor((c'*Y - s'*X) / 2^16)``

as signed 34-bit values, and signals ``pose_ready`` to the sequencer.

8. Mosaic pass
==============

8.1 Tiles and pixels
--------------------

The pose maps frame coordinates (``u`` = line, ``v`` = sample) to mosaic pixel
``(x, y)`` as ``x = X + cos*u - sin*v`` and ``y = Y + sin*u + cos*v``. Tile
``(col, row)`` holds ``x`` from ``32col`` to ``32col+31`` and ``y`` from
``32row`` to ``32row+31``. Pixel ``k = 32*(y - 32row) + (x - 32col)`` is the
raster index within the tile. A mosaic pixel is 16 bits, ``{intensity Q8.4
[15:4], count [3:0]}``.

8.2 Tile list
-------------

The tile scan (``efov_tile_scan``) tests candidate tiles in raster order, row
outer, over rows ``floor((Yi-288)/32)`` to ``floor((Yi+288)/32)`` and, in each
row, columns ``floor((Xi-288)/32)`` to ``floor((Xi+288)/32)``, with
``Xi = X >>> 16`` and ``Yi = Y >>> 16``. The reach of 288 pixels covers the
frame's diagonal of 285 pixels, and the range is always 19 by 19 candidates.
The scan tests one candidate per cycle.

A tile is touched when, over its four corner pixels, the inverse map of section
9.1 gives ``max u >= 0``, ``min u < 127*16``, ``max v >= 0`` and
``min v < 255*16``. A touched tile with ``0 <= col < COLS`` and
``0 <= row < ROWS`` is listed. A touched tile outside these bounds sets
``TILE_CLIPPED`` and gets no descriptor, so nothing outside the mosaic is read
or written.

At zero rotation a frame touches at most 5 by 9 tiles, 45 in all. The clamp of
``theta`` to 0.5 rad keeps every list at or below 54 tiles. The reference model
checks this bound over a grid of poses, and the testbench's largest pass uses
it.

8.3 Descriptor order
--------------------

The listed tiles ``t0`` to ``tT-1`` use tile buffer ``t % 2``, and their
descriptors go out in the order given in the Koblenz-EFOV Interface, section
3.3. The write descriptor of a buffer's old tile always goes out before the
read descriptor of its next tile, which follows at once, so that the read
latency runs while the old tile drains. An adapter that serves the
descriptors strictly in order delivers the next tile only after the old one
has drained. An adapter that answers the read first, as the Koblenz-EFOV
Interface, section 3.5, allows, is served by the fill interlock of section
8.4. A pass with no listed tile ends at once.

8.4 Tile-buffer slots
---------------------

Each tile buffer (``efov_tile_ram``, a ``fakeram_256x64``) has one 64-bit port,
and word ``w`` holds pixels ``4w`` to ``4w+3`` in bits ``[16m+15:16m]``. A tile
is 256 words, and a stream beat carries two words. The warp issues the four
pixels of a word in four consecutive cycles, with the first pixel of each word
on a fixed phase of four. The port cycles of the buffer being blended are
assigned as given in the following table, with phase 0 the cycle of the edge
that issues a word's first pixel.

====== =====================================================================
Phase  Use
====== =====================================================================
0      read-modify-write read of a word (issued 8 cycles after its first
       pixel)
1      read-modify-write write of a word (17 cycles after its first pixel)
2, 3   fill from ``tli_`` or drain to ``tlo_``
====== =====================================================================

A buffer that is not being blended gives every cycle to fill or drain, which
runs at one word per cycle, one beat every two cycles. A tile's drain starts
only once its write descriptor has been handshaken on ``dsc_``. During a blend
the fill gets two words in four cycles against the warp's one, so a fill that
is ahead stays ahead. A word is issued to the warp only after it has been
filled, and the warp inserts bubbles of whole words while the fill is behind.
The first tile therefore blends behind its own fill, and the last tile drains
behind its own writes, in phases 2 and 3.

The next tile of a buffer can arrive while the old tile still drains, when the
adapter answers its read ahead of the old tile's write. The fill takes the
port before the drain, but a word is filled only after the drain has read the
old word at the same address, so the fill follows the drain through the
buffer (the fill interlock). Whenever the fill is held, the drain has the
port, so the pair moves on as long as the adapter takes the write beats. The
last tile of a pass needs no interlock, because no read follows it into its
buffer.

9. Warp-blend pipeline
======================

9.1 Inverse map and bilinear interpolation
------------------------------------------

The warp (``efov_warp``) generates the pixels of each listed tile in raster
order and maps each to the frame exactly as follows, in Q.4.

``u = floor((c'*x + s'*y - Ku) / 2^12)``, ``v = floor((c'*y - s'*x - Kv) / 2^12)``

``ui = u >> 4``, ``fu = u & 15``, ``vi = v >> 4``, ``fv = v & 15``

A pixel is inside the frame when ``0 <= ui <= 126`` and ``0 <= vi <= 254``.
Inside, with ``a = F[ui][vi]``, ``b = F[ui][vi+1]``, ``c = F[ui+1][vi]`` and
``d = F[ui+1][vi+1]`` from the current frame, the intensity is

``I = ((16-fu)*(16-fv)*a + (16-fu)*fv*b + fu*(16-fv)*c + fu*fv*d + 8) >> 4``

a 12-bit Q8.4 value. Lines ``ui`` and ``ui+1`` have opposite parity, and so do
samples ``vi`` and ``vi+1``, so each of the four samples comes from a
different bank position and one read of each bank serves a pixel.

9.2 Running average
-------------------

With old intensity ``o`` and count ``n`` from the tile, the new pixel is
computed, rounding half up, as

``n < 15``: ``new = floor((2*(n*o + I) + (n+1)) / (2*(n+1)))``, count ``n+1``

``n = 15``: ``new = floor((2*(15*o + I) + 16) / 32)``, count stays 15

At count 15 the average thus weighs the old value 15 to 1 and never overflows
the count. A pixel outside the frame keeps its value and count.

9.3 Stages and latency
----------------------

The pipeline has a fixed schedule. Its stages are listed in the following
table. The pipeline registers are named ``wb_s1_`` to ``wb_s14_`` by stage.

+----------+--------------------------+----------------------------------------------------+
| Stage    | Step                     | Work                                               |
+==========+==========================+====================================================+
| 1        | address                  | line pair, sample pair, bank addresses and byte    |
|          |                          | lanes from ``ui`` and ``vi``                       |
+----------+--------------------------+----------------------------------------------------+
| 2, 3     | bank access and capture  | macro read, then the hub capture register          |
+----------+--------------------------+----------------------------------------------------+
| 4        | selects                  | four 32-to-1 byte selects, one per bank position   |
+----------+--------------------------+----------------------------------------------------+
| 5, 6     | transport                | two register stages from the hubs to the south     |
|          |                          | edge                                               |
+----------+--------------------------+----------------------------------------------------+
| 7 to 9   | bilinear                 | weights, four products, sum and rounding           |
+----------+--------------------------+----------------------------------------------------+
| 10 to 12 | running average          | ``n*o + I``, division by ``n+1``, rounding and     |
|          |                          | count                                              |
+----------+--------------------------+----------------------------------------------------+
| 13, 14   | merge and write          | four pixels merged into the word, tile-buffer      |
|          |                          | write                                              |
+----------+--------------------------+----------------------------------------------------+

The fourth pixel of a word is written 14 cycles after its issue, and the first
pixel waits three cycles for it, so every pixel reaches the tile buffer at most
17 cycles after its issue. ``WARP_LATENCY`` reports the largest issue-to-write
time of any word of the last pass. It is measured by a 5-bit issue timestamp
that travels with the word through the pipeline.

10. Register bridge
===================

The register bridge (``efov_reg_bridge``) connects the register port on
``rclk`` to the registers (``efov_regs``), which all live in the ``clk``
domain. When the ``rclk`` side takes a request it captures ``reg_wr``,
``reg_addr`` and ``reg_wdata`` in ``rclk`` registers and raises a request
level. The level crosses to ``clk`` through ``efov_sync2``. The ``clk`` side
performs the access in one cycle, holds the read data in a ``clk`` register,
and raises an acknowledge level, which crosses back through ``efov_sync2``. The
``rclk`` side then registers ``reg_rdata`` and raises ``reg_ack``. The return
to zero runs the same way.

The handshake registers on both sides are reset by ``rrst_n`` alone (``rrst``
on ``rclk``, ``rrst_clk`` on ``clk``), never by ``rst_n``, so that a compute
reset cannot cut a handshake in half. While ``rst`` is high the ``clk`` side
performs no access. The ``clk`` side takes a request only while its flag
``req_low_seen`` is set. ``rrst_clk`` clears the flag, and every cycle in which
the synchronized request level is low sets it, so a level left over from before
an ``rrst_n`` reset is never performed a second time.

``irq_frame_done`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``, formed in a
``clk`` register, carried to ``rclk`` by ``efov_sync2`` and driven from an
``rclk`` register.

The read-only ``ID`` register (word address 0x11) holds no flip-flop. Its
``CODE`` field, 0xEF0A, is fixed in logic, and its ``REVISION`` field comes
from the top parameter ``REVISION`` (8 bits, 8'h01 at release 1.2 and
8'h02 from release 1.2.1 on), which ``efov`` passes to ``efov_regs``. Each of
the eight bits is an instance of ``efov_revision_bit``
(``u_regs.gen_revision[i].u_bit``), which holds a tie-high cell (``TIEHIx1_ASAP7_75t_R``, ``u_tie_high``) and a tie-low cell
(``TIELOx1_ASAP7_75t_R``, ``u_tie_low``). The parameter selects which tie
drives the bit net ``value``, and the other tie stays in the netlist and the
layout with its output unloaded. The read multiplexer reads the bit nets,
so a metal-only change flips a bit by moving its net from one tie's output to
the other's. Synthesis keeps both ties and the bit nets under dont_touch, so
that no constant is folded into the read logic and the unused tie stays. The
floorplan hook puts them under dont_touch again before the flow's tie fanout
repair, which otherwise replaces every tie with new ones. ``make revision-ties`` checks a netlist for this
structure. The revision tie cells are not counted among the functional
placed cells.

The write decode of ``efov_regs`` sets ``IRQ_STATUS.WRITE_IGNORED`` for a
write that it refuses. At revision 0x01 that is a write to a restricted
(RW*) register while ``CTRL.ENABLE`` or ``STATUS.BUSY`` is set. Revision
0x02 adds a decode of the read-only addresses (0x01 and 0x0B to 0x11), and
every write to one of them sets the flag, whatever ``ENABLE`` and ``BUSY``
are. The read-only registers themselves are never written. A write to an unmapped
address sets no flag at either revision. The rules as software sees them
are given in the Koblenz-EFOV Interface, sections 5.3 and 5.4.

``rtl/`` keeps release 1.2. The RTL of revision 0x02 is that of release
1.2 with the patch ``eco/rtl.patch``, which adds the read-only decode and
sets ``REVISION`` to 8'h02, and from release 1.2.2 on with
``eco/rtl_1_2_2.patch`` after it, which holds the drain of section 8.4
and the request flag above. Release 1.2.1 made revision 0x02 in the
metal and via layers alone on the layout of release 1.2, from spare
cells (section 18.1) and by moving the nets of revision bits 0 and 1 to
their other ties (section 18.2). Release 1.2.2 is a new layout of the
patched RTL, whose ties synthesis sets at 0x02.

11. Memories
============

Ten kit macros are used, each behind a project wrapper, as listed in the
following table.

=================== ==================== ===== ============== ===============
Use                 Macro                Count Size (um)      Wrapper
=================== ==================== ===== ============== ===============
frame banks         ``fakeram7_256x256`` 8     33.25 x 84.0   efov_frame_bank
tile buffers        ``fakeram_256x64``   2     16.72 x 42.0   efov_tile_ram
=================== ==================== ===== ============== ===============

The macros have the pins ``rd_out``, ``addr_in``, ``we_in``, ``wd_in``,
``clk`` and ``ce_in``. Their Liberty view exists for the typical corner only
and gives 218 ps from clock to output and 50 ps of setup and hold. Sign-off
derates them by 10%, to 240 ps and 55 ps. Every figure derived from these
values is an estimate until a characterized view of the macros exists.

In a cycle with ``ce_in`` asserted the read port returns the addressed word
after the clock edge, and in a write cycle the word from before the write.
The port holds that word through the cycles without ``ce_in`` until the next
access. At power-up the words and the read port hold arbitrary values. The
design must not depend on the held word or on a word that has not been
written. The simulation models of the macros therefore give unknown read
data between accesses and at power-up by default, so that a four-state run
of the testbench shows such a dependence. The power runs select the holding
read port and random starting words, as the macros behave.

12. Derived budgets
===================

12.1 Ingest
-----------

A frame is 2,048 beats. The writer accepts a beat in every cycle of a frame,
because its bank writes never wait, so an unbroken source delivers a frame in
2,048 cycles, from the first beat's handshake to the last beat's handshake
inclusive.

12.2 Search
-----------

The lane work of section 4.2 is exactly 262,144/``LANES`` cycles, and the
search must end no later than that after the frame's last beat. Because no
window reads lines 125 to 127, the search starts as soon as line 124 is stored,
after beat 1,999. With an unbroken source that is 48 cycles before the last
beat. The remaining 12 word writes of lines 125 to 127 each stall the search
for one cycle. The derivation is given in the following table.

====================================================== ====================
Item                                                   Cycles
====================================================== ====================
lead of the start over the last beat                   48
stalls for the writes of lines 125 to 127              -12
start, the first read after the ``rows_ready`` write   -1
left for the writer's delay and the search pipeline    35
====================================================== ====================

The delay from a beat's handshake to its bank write, together with the search
pipeline from the last bank read to the best match of patch 63, must therefore
stay within 35 cycles. A source that pauses after beat 1,999 only adds lead,
so the bound holds for every frame. ``SEARCH_CYCLES`` counts from the last
beat's handshake to the end of the search.

12.3 Mosaic pass
----------------

The pass is counted as ``PASS_CYCLES`` (Koblenz-EFOV Interface, section 5.1),
the difference of the cycles of the handshake of its first read descriptor and
the handshake of its last ``tlo_`` beat. Each tile takes 1,024 blend cycles,
one pixel per cycle. The first read may take up to 600 cycles to deliver its
first beat (the read-latency allowance of the Koblenz-EFOV Interface, section
3.4). The derivation is given in the following table.

+----------------------------------------------+-----------------+-----------------+
| Item                                         | 45 tiles        | 54 tiles        |
+==============================================+=================+=================+
| first read, descriptor to first beat         | 600             | 600             |
+----------------------------------------------+-----------------+-----------------+
| blend, 1,024 cycles a tile                   | 46,080          | 55,296          |
+----------------------------------------------+-----------------+-----------------+
| start (first word filled) and tail (last     | at most 103     | at most 103     |
| write, drain of the last beat)               |                 |                 |
+----------------------------------------------+-----------------+-----------------+
| total                                        | at most 46,783  | at most 55,999  |
+----------------------------------------------+-----------------+-----------------+

The start and tail together must stay within 103 cycles. They consist of the
fill of the first word, the warp latency of the last word (17 cycles), and the
drain of the last beat through the output register, which is estimated to
leave about 70 cycles of that allowance unused.

Between tiles no time is lost when the adapter meets the conditions of the
Koblenz-EFOV Interface, section 3.4. The read of ``t1`` goes out at the pass
start, so its first beat follows the last beat of ``t0``. Tile ``t0`` blends
behind its own fill, which then gets one beat every four cycles, and its last
beat arrives about 510 cycles after its first. The other buffer takes ``t1`` at
one beat every two cycles, so ``t1`` is in place about 770 cycles after the
first beat of ``t0``, before the blend of ``t0`` ends.

The read of tile ``t+2`` goes out with the write of tile ``t``, 17 cycles after
the last pixel of ``t`` has been issued, when its last word has been written.
The read of ``t+1`` has delivered its last beat by then, so the allowance
counts from the descriptor. The 600 cycles of read latency and 254 cycles for
the remaining 127 beats put the whole of ``t+2`` in its buffer 871 cycles after
that issue, which leaves 153 of the 1,024 cycles before the warp starts on
it. The read of ``t+3`` therefore also finds the read before it complete. The
drain of ``t`` starts once its write descriptor has been handshaken and ends
about 280 cycles after that issue. A read that arrives earlier follows the
drain through the buffer under the fill interlock, and its tile is still in
place well within the 1,024 cycles.

12.4 Warp latency
-----------------

The pipeline of section 9.3 is 14 stages from coordinate issue to the
tile-buffer write. The first pixel of a word waits three cycles for the
fourth, so the latency is 14 + 3 = 17 cycles for every pixel, which is the
limit. The tile-buffer read for the read-modify-write is issued in stage 8 of
the word's first pixel, so the old word is in a register when that pixel
reaches stage 10.

12.5 Register-to-register margins
---------------------------------

All budgets below allow 20 ps of setup uncertainty on ``clk`` and 150 ps on
``rclk``. They are given in the following table, with the SRAM figures as
estimates.

=============================================== ==================== =========
Path                                            Budget               Left for
                                                                     the block
=============================================== ==================== =========
stream input (``frm_``, ``tli_``) to register   727 - 310 - 20       397 ps
register to stream output (``tlo_``, readies)   727 - 310 - 20       397 ps
descriptor output (``dsc_``)                    727 - 280 - 20       427 ps
register port and interrupt (``rclk``)          5,000 - 2,500 - 150  2,350 ps
macro clock to output, derated, estimate        218 x 1.1            240 ps
macro output to its capture register, estimate  727 - 240 - 20       467 ps
register to macro input, setup 55 ps, estimate  727 - 55 - 20        652 ps
=============================================== ==================== =========

A macro output alone takes 240 ps of a stream port's 397 ps, which is why every
macro output is captured next to the macro, and no macro output reaches a port
or a second block of logic in the cycle in which it is read. The macro inputs
also need 55 ps of hold at every corner, which is met with delay buffers on
their pins.

13. Clocking
============

``clk`` feeds one integrated clock gate per unit, placed at the centre of the
unit's registers. A unit whose registers lie in two regions more than 80 um
apart gets a copy of its gate, with the same inputs, for the second region.
Only registers move to a copy. A macro's clock pin stays on the gate
itself, so that every macro input is the RTL's own gated clock.
Each gate is an ``efov_clock_gate`` (an
``ICGx2_ASAP7_75t_R``), and the unit's synchronous reset is ORed into its
enable, because a synchronous reset needs a clock edge. The test enable of
every gate is ``scan_en``. The gates are listed in the following table.

============================== ===============================================
Gate                           Enabled while
============================== ===============================================
frame writer data              ``frm_tvalid`` is high
frame writer control           a frame is in flight or a bank write is pending
frame store                    any bank is read or written
search and lanes               the search runs
correlation                    the correlation runs
normalizer and decay lookup    a record is in the pipeline
pose                           records arrive, or the fit or CORDIC runs
mosaic controller, tile port   a pass is active
warp                           a pass is active or the pipeline holds a pixel
configuration and decay table  a register write
sequencer and status           an event arrives or the sequencer is busy
frame bank (one per bank)      the bank is written or read in this cycle
stream entry (two per skid     a beat is accepted into the entry, or the
buffer of ``dsc_``, ``tli_``   skid buffer is in reset (entry 0)
and ``tlo_``)
============================== ===============================================

Only the stream handshake registers (the skid buffers' valid and ready and
their load flags), the bridge's handshake registers on both clocks, the
synchronizers and the reset registers stay ungated. The data entries of the
``dsc_``, ``tli_`` and ``tlo_`` skid buffers each have a gate of their own,
opened by the entry's load flag (the entry has room) together with the
incoming valid, so an entry is clocked exactly in the cycles that accept a
beat into it; the frame stream's skid buffer lies behind the frame writer's
data gate, which opens only with ``frm_tvalid``. An idle block thus toggles
little more than the tree down to the gates. ``rclk`` feeds only the
register side of the bridge.

The macros' clock pins are sinks of the register tree, not of a separate
macro tree. The tile buffers are clocked from the mosaic's gated branch, as
their capture registers are, and from the mosaic's gate itself, never from
a region copy of it. Each frame bank has a gate of its own, enabled by the
bank's chip enable (a write, a search read or a warp read of that bank), so
a bank's clock pin toggles only in cycles that access it. Its capture
register stays on the frame store's gated clock. A macro does nothing in a
cycle without its chip enable, so between accesses a bank's read port holds
the word of its last access (read or write) instead of going unknown; no
reader takes a bank's word other than two cycles after a read of that bank,
so the read data of section 3.3 are unchanged. Release 1.0 clocked the banks
from ``clk`` itself, and at 32 lanes their buffers took 0.63 mW of the idle
cell power (run record of the power check).

Every gate's test enable is ``scan_en``, so in shift every gate is open and
every chain shifts as before. A bank's gate opens in shift too, and a bank
may then be written with whatever the shift leaves on its inputs, as it was
with the ungated clock; the frame store's contents are not kept across a
scan test.

The entry gates of the ``dsc_``, ``tli_`` and ``tlo_`` skid buffers are open in
shift as well, so both entries take the word on their inputs at every edge
(``in_data`` in the RTL, entry 0 zero while ``rst`` is high), and ``out_data``
shows the word taken at the last edge. A word held in the buffer is lost at the first shift edge. The handshake
registers are scan flops, so after shift the buffer's valid and ready state is
whatever the chains leave. When ``scan_en`` falls, each gate follows its
enable again from the next edge, and an entry is clocked only for a beat
accepted into it (entry 0 also in reset). The stream stays undefined, and
can offer a word that was never accepted, until a compute reset. After the
first edge with ``rst`` high, ``in_ready`` and ``out_valid`` are low and
``out_data`` is zero, because entry 0 is cleared and selected, and the first
beat accepted after the reset is the first beat delivered. A scan test must
be followed by ``rst_n`` and ``rrst_n``, low at the same time, before any port
is used.

The tree of ``clk`` is built from SLVT buffers for at most 30 ps of skew.
Its depth is the tree builder's choice, and with LVT buffers one extra
level above the clock gates took the insertion delay over its limit. With
extracted
parasitics at SS and without the 5% derate, the spread of the arrivals at its
register clock pins must stay within 35 ps, and its insertion delay, from the
``clk`` pin to the latest register clock pin, within 300 ps. The port budgets of section 12.5 count from the mean
arrival, so the skew is what a port register can lose, and the insertion
delay sets the 5% derate that every path pays on its clock (15 ps at 300 ps).

The clocks are asynchronous. Every signal that crosses between them goes
through ``efov_sync2`` (stages ``sync_stage1`` and ``sync_stage2``) as a level
whose companions are held stable, as described in section 10. No other path
crosses between the clocks.

14. Resets
==========

14.1 Behaviour
--------------

``rst_n`` and ``rrst_n`` are asynchronous inputs, active low. Each is
synchronized in its own domain by ``efov_reset_sync`` (a two-flop synchronizer
and a register) and used as a synchronous active-high reset, ``rst`` on
``clk`` and ``rrst`` on ``rclk``. ``rrst_n`` is also synchronized into ``clk``
as ``rrst_clk`` for the bridge's ``clk`` side. Every register can therefore be
a scan flop without an asynchronous reset. The macros are not reset.

``rst_n`` alone resets the whole compute side, the configuration and status
registers included. It drops the frame and the tiles in flight, and holds
every stream ``tready`` and ``tvalid`` output low while ``rst`` is high. The
registers that drive these outputs are cleared by ``rst`` and also by the
synchronizer's output ahead of it (``rst_handshake``), so they are low from
the edge at which ``rst`` rises, and no stream transfer completes in a cycle
in which ``rst`` is high. No distribution stage is placed in front of them.
It does not reset the bridge's handshake. ``rrst_n`` alone resets only the
register side, which is the bridge's handshake on both clocks and the
interrupt output register. The outcome of each reset at the ports is given in
the Koblenz-EFOV Interface, section 7.

14.2 Minimum lengths
--------------------

``rst_n`` must be low for at least 8 ``clk`` cycles, and ``rrst_n`` for at
least 4 ``rclk`` cycles (20 ns). When both are asserted together each must
meet its own minimum, so the longer of the two governs. The derivation of the
``rst_n`` length is given in the following table.

+--------------------------------------------------------------+----------+
| Step                                                         | ``clk``  |
|                                                              | cycles   |
+==============================================================+==========+
| first clean sample by ``sync_stage1`` (one edge may be lost  | 2        |
| to metastability)                                            |          |
+--------------------------------------------------------------+----------+
| ``sync_stage2``                                              | 1        |
+--------------------------------------------------------------+----------+
| ``rst`` register                                             | 1        |
+--------------------------------------------------------------+----------+
| enable with ``rst`` passes the gate's latch, then one gated  | 1        |
| edge loads the reset values                                  |          |
+--------------------------------------------------------------+----------+
| margin for register stages added to distribute ``rst``       | 3        |
+--------------------------------------------------------------+----------+
| total                                                        | 8        |
+--------------------------------------------------------------+----------+

Every register therefore holds its reset value before ``rst_n`` may rise, and
the release passes the same synchronizer, so ``rst`` stays high for at least
as many cycles as ``rst_n`` was low, less one.

The derivation of the ``rrst_n`` length is given in the following table.

+--------------------------------------------------------------+----------+
| Step                                                         | ``rclk`` |
|                                                              | cycles   |
+==============================================================+==========+
| first clean sample by ``sync_stage1`` (one edge may be lost  | 2        |
| to metastability)                                            |          |
+--------------------------------------------------------------+----------+
| ``sync_stage2``                                              | 1        |
+--------------------------------------------------------------+----------+
| ``rrst`` register                                            | 1        |
+--------------------------------------------------------------+----------+
| total                                                        | 4        |
+--------------------------------------------------------------+----------+

``rrst`` is then high before ``rrst_n`` may rise, and stays high for at least
three further ``rclk`` edges, in which the request and interrupt registers load
their reset values and the acknowledge synchronizer is flushed. On ``clk``,
``rrst_clk`` is asserted within 5 ``clk`` cycles (3.6 ns) of the fall, well
inside the 20 ns. The rule of section 10 covers a request level that the
``rclk`` side clears only after ``rrst_clk`` has been released.

15. Test
========

The block uses full scan. Every register is replaced by a scan flop, and the
flops are stitched by location into 24 chains on ``scan_in[23:0]`` and
``scan_out[23:0]``. Chain 0 holds the ``rclk`` flops, and chains 1 to 23 hold
the ``clk`` flops, so no chain mixes clocks. No chain has more than 1,500
flops, which gives room for 34,500 ``clk`` flops. The flop count is measured
at the first synthesis. No chain ends on a synchronizer's first stage
(``sync_stage1``). ``scan_en`` drives the test enable of every clock gate, so
every gate is open during shift. The macros are not on the chains.

In the ``shift`` mode both clocks run at 10 ns (100 MHz) with ``scan_en`` high.
In the RTL, ``scan_out`` is tied low and ``scan_in`` is unused until the chains
are stitched.

16. Floorplan
=============

16.1 Outline
------------

The core is a 3:2 rectangle at 63% starting utilization over cells and macros.
The outline rule of the requirements is applied to the core, the area that
the rows fill, as the placer counts utilization. The die adds a margin on
each side, so its own ratio is 1.490. The derivation from the present estimate of the cell area is given in the
following table.

================================================ ============================
Item                                             Value
================================================ ============================
frame banks, 8 x 33.25 x 84.0 um                 22,344 um^2
tile buffers, 2 x 16.72 x 42.0 um                1,404 um^2
macros                                           about 23,750 um^2
standard cells, estimate before synthesis        13,000 to 16,000 um^2
core at 63%                                      58,300 to 63,100 um^2
width x height at 3:2                            296 x 197 to 308 x 205 um
================================================ ============================

The plan was a core of about 300 by 200 um. At RTL freeze the outline was
computed from the frozen netlist, with every flop counted at the size of the
scan flop that replaces it before placement, as given in the following table.
It stays fixed from then on.

================================================ ============================
Item                                             Value
================================================ ============================
standard cells, flops as scan flops              14,049.3 um^2
macros                                           23,748.5 um^2
core at 62.9%, 741 rows of 0.270 um              300.13 x 200.07 um
margin for pins and the grid's edge, each side   2.16 um (8 rows)
die                                              304.452 x 204.390 um
die area                                         62,226.9 um^2
================================================ ============================

16.2 Arrangement
----------------

The frame banks form two groups, even lines in the west and odd lines in the
east, each two rows by two columns. In each group set 0 stands in a column
mirrored so that its pins face east, set 1 in a column facing west, and the
group's read hub fills the channel between them. Each row pairs the same bank
position of the two sets, so the set selects stay short. The upper row of each
group holds the even-sample position and the lower row the odd-sample
position. Each macro column is two banks (168 um) tall and leaves a strip
along the south edge.

The hubs send their window rows, patch rows and selected warp samples to the
centre across the inner macro column of their group on M6, the only horizontal
routing layer that the macros leave free. At 64 nm pitch that is about 2,600
tracks over the 168 um of a column. The demand per hub is about 450 signals (a
window row of 248 bits, a patch row of 128 bits, 16 warp sample bits and the
read addresses), under a fifth of the tracks. This is an estimate. On the
global-route congestion map at ``LANES`` = 16 no gcell edge is over capacity and
the M6 crossings of the inner columns are the busiest places, so the hub
channels and the centre column keep the sizes planned for 32 lanes.

The placement of the units is listed in the following table, with north up.

+-----------------------------------+----------------------------------------------------+
| Region                            | Contents                                           |
+===================================+====================================================+
| west group                        | banks ee and eo of both sets, west hub             |
+-----------------------------------+----------------------------------------------------+
| east group                        | banks oe and oo of both sets, east hub             |
+-----------------------------------+----------------------------------------------------+
| centre column                     | lane array, search controller, correlation unit,   |
|                                   | normalizer, with the pose unit beside them         |
+-----------------------------------+----------------------------------------------------+
| south edge, centre                | tile buffers, warp back end, mosaic controller,    |
|                                   | stream registers                                   |
+-----------------------------------+----------------------------------------------------+
| south edge, under the west group  | frame writer, next to the ``frm_`` pins            |
+-----------------------------------+----------------------------------------------------+
| south-west corner                 | register bridge                                    |
+-----------------------------------+----------------------------------------------------+
| south-east corner                 | scan ports                                         |
+-----------------------------------+----------------------------------------------------+

The stream, descriptor, ``clk`` and ``rst_n`` pins are on the south edge,
toward the NoC adapter, and the scan pins at its east end. The register port,
``irq_frame_done``, ``rclk`` and ``rrst_n`` are on the west edge. Signals are
routed on M1 to M7. The power grid has M1 and M2 rails, intermediate straps,
and straps on M8 and M9 that carry the block's supply pins.

17. Power and threshold voltage
===============================

The static IR drop must stay within 3% of the supply on each rail, with each
frame bank taken at 4 mW and each tile buffer at 1.5 mW.

The idle standard-cell power, with the clocks running and no frame in flight,
must be at most 15% of the full-load standard-cell power. Both are taken at TT
from the testbench workload, over the two windows that the workload run marks,
by the project's power script. The script takes a window as a measurement
only when at most 1% of its pin time is unknown in the gate-level run. That
figure is a limit of the script, not a target of the block.

From release 1.1 the same windows must also meet the limits in the
following table.

===================================================== ==========
Figure                                                Limit
===================================================== ==========
idle standard-cell power                              1.40 mW
idle power of the ten macros (estimate)               2.0 mW
clock pin toggles of any macro in the idle window     0
full-load standard-cell power                         20.74 mW
===================================================== ==========

The power over the whole workload, macros' estimate included, as the
sign-off power check gives it, must be at most 85 mW.

At most 28% of the standard cells may use the SLVT flavour.

18. Spare cells and revision ties
=================================

18.1 Spare cells
----------------

Spare cells let a later release change logic in the metal layers alone.
They stand in clusters, and every cluster holds the cells listed in the
following table. The kinds are those that the final netlist of release 1.1
(run release-11c) uses most (23,622 inverters, 6,237 buffers, 2,370
OAI22 gates and 8,629 AO32 gates), with NAND2, NOR2, AOI21 and OAI21
gates for general edits.
Every spare is RVT except one inverter and one buffer in LVT, and no spare
is SLVT.

=========  ==========================  =====  ==========================
Kind       Master                      Count  Instance suffix
=========  ==========================  =====  ==========================
inv        INVx1, INVx2 (RVT),         3      ``inv_1``, ``inv_2``,
           INVx2 (LVT)                        ``inv_3``
buf        BUFx2 (RVT), BUFx2 (LVT)    2      ``buf_1``, ``buf_2``
nand2      NAND2x1, NAND2x2            2      ``nand2_1``, ``nand2_2``
nor2       NOR2x1, NOR2x2              2      ``nor2_1``, ``nor2_2``
aoi21      AOI21x1                     1      ``aoi21_1``
oai21      OAI21x1                     1      ``oai21_1``
oai22      OAI22x1                     1      ``oai22_1``
ao32       AO32x1                      1      ``ao32_1``
dff        DFFHQNx1                    1      ``dff_1``
tiehi      TIEHIx1                     1      ``tiehi``
tielo      TIELOx1                     1      ``tielo``
=========  ==========================  =====  ==========================

A cluster is 6.10 um long and sits in one row. Its instances are named
``spare_cCC_RR_`` followed by the suffix, where CC and RR are the column
and row of its grid point. Every input of the cluster, the flop's clock
and data included, is tied to the cluster's TIELO, so nothing toggles,
and every output is left open. The TIEHI output is left open too and
serves later edits. Every spare except the flop, and both tie nets, carry
dont_touch, so that repair, the clock tree, fill and the ECO stages leave
them in place. The flop has no dont_touch, because the tree builder stops
on a dont_touch flop, and its tie net keeps it.

The grid points lie at the centres of 12 by 8 equal fields of the core,
25.01 um apart both ways. A point in the open is then at most half the
diagonal of a field from a grid point, 17.7 um, and a kind at the end of a
cluster adds at most 3 um along the row. Every standard cell must lie
within 25 um of a spare of each kind. The reach is judged on the
placement of the spares in the base layers, which a metal-only change
cannot alter. Spares that such a change uses no longer serve, so the
layout of a metal-only change gets the table of the spares it leaves,
which is reported and not judged. A grid point on a macro or its
2 um halo takes the nearest free run instead, and is dropped where that
run lies within half a pitch (12.5 um) of a cluster already placed, so
that the channels between the banks keep one cluster a row. The clusters
are placed and fixed after the taps and the power grid, before global
placement.

The functional placed-cell count, its limit of 95,760 and the SLVT share
of at most 28% exclude the spare cells and the revision ties, which the
checks report apart. A spare in SLVT fails the SLVT share check. A spare
whose output drives a load has been wired into the logic by an edit and
counts as a functional cell from then on. It is told apart by its
connections, not by its name, which keeps the ``spare_`` prefix.

The spare flops are plain DFFHQNx1 flops. They are made after the scan
swap, so they are not scan flops, are on no chain and are not counted by
the scan chain checks, which take every SDFH flop and only those. The
sign-off command's structure check passes with the spares in the final
netlist and no entry for them (run so-struct, ``runs/spares_1.rst``).

18.2 Revision ties
------------------

Each of the eight bits of the REVISION field of register ID (0x11) comes
from a pair of kit tie cells, a TIEHIx1 and a TIELOx1, of which the bit
net uses one. A bit is changed by moving its net from one tie's output to
the other's, in metal alone. Both ties of every bit, 16 cells, stay in
the netlist and the layout, and both ties and their output nets carry
dont_touch from the floorplan on, ahead of the tie fanout repair, which
would otherwise replace them. The 16 ties stand side by side in one row,
fixed at the free run nearest to (109.5, 26.5) um, the centre of the
register file's cells in the placement of release 1.1. The flow writes
their sites to ``build/flow/efov_revision_sites.txt``. In the layouts of
releases 1.2 and 1.2.2 they stand at y = 26.46 um from x = 108.216 to 110.808 um, in
bit order, each bit's TIEHI to the west of its TIELO (run spares-1), so a
bit net moved to the other tie of its pair changes only next to that row.

The bit nets of each revision are given in the following table.

========  ===========  ===========================  ==================================
Revision  ``ID``       Release                      Bit nets
========  ===========  ===========================  ==================================
0x01      0xEF0A0001   1.2                          bit 0 on its TIEHI, bits 1 to 7 on
                                                    their TIELO
0x02      0xEF0A0002   1.2.1 (metal-only change)    bit 1 on its TIEHI, bits 0 and 2
                       and 1.2.2                    to 7 on their TIELO
========  ===========  ===========================  ==================================

Going from 0x01 to 0x02 moves the net of bit 0 from its TIEHI to its
TIELO and the net of bit 1 from its TIELO to its TIEHI, and each tie that
is left unused takes the open output net of its twin. Software reads the
revision in ``ID`` bits [7:0] (Koblenz-EFOV Interface, section 5.4).
