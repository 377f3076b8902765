===================================================
power-1: idle and full-load power on known activity
===================================================

1. Miss
=======

``make power-windows`` on the route-2 netlist (``LANES`` = 32) gave 3.03 mW
of idle and 20.90 mW of full-load cell power, a ratio of 14.49% against the
15% of the specification, section 17. In the gate-level run, though, 20.33%
of the full-load window's pin time and 15.33% of the idle window's was
unknown. An unknown net records no toggles, so both figures rested on the
known part of the activity only, and the check passed them all the same::

   full unknown time            20.33 %
   idle unknown time            15.33 %
   idle / full                  14.49 %
   PASS

2. Cause
========

The workload was run again three times on the same netlist with the check's
own simulator command and windows, in a scratch folder, each time with a
probe module (not kept) that counted for every macro the clock cycles with
unknown read data and the access of the cycle before. The runs differ only
in the plusargs of the macro models, given in the following table. The
random start was added after the run with the held read port alone showed
the set-1 banks unknown until the second frame.

==========================  ======================  ===================  ============  ============
Run                         Read port between       Words and read port  Full window   Idle window
                            accesses                at power-up          unknown       unknown
==========================  ======================  ===================  ============  ============
before (no plusarg)         unknown                 unknown              20.33%        15.33%
``+sram_read_hold``         holds the last word     unknown              13.68%        0.00%
both plusargs (the check)   holds the last word     random               0.00%         0.00%
==========================  ======================  ===================  ============  ============

Taken in this order, the read port between accesses accounts for 6.65
points of the full-load window and all of the idle window, and the unknown
power-up state of the macros for the other 13.68 points of the full-load
window.

A walk of the netlist over the first run's activity looked for unknown nets
driven by a cell without an unknown input. The only such nets were the
``rd_out`` bits of the ten macros, 2,048 of the frame banks and 128 of the
tile buffers. No input port was unknown, and no register started unknown,
because every register of the netlist starts from a random value in these
runs. The probe found no read of a word that had not been written. The
first write of each word returned the unknown word from before it, in 255
or 256 cycles a macro.

From the frame banks the unknown data spreads widely. The frame store's
capture clock runs whenever any bank is read, so the capture register of
every bank that is not read in that cycle loads the unknown output. The set
selects pass it to the search transfer registers and on into the SAD
lanes. In the first run 10,396 of the 24,257 registers were unknown at some
time of the full-load window, the 6,656 lane registers (``diff_folded``,
``group_sum``, ``row_sum`` and the sign bits) for 70.6% of it on average.
With the held read port alone the set-1 banks (4 to 7) still had unknown
read data for about 61,300 cycles each, against about 8,850 for set 0,
because they are first accessed by the second frame and until then hold
their power-up value, which the capture registers load at every read of
set 0. The tile
buffers' capture registers were unknown for 3.2% of the full-load window,
and the warp stages, which take data from both kinds of macro, for at most
6.8%.

3. Fix
======

The macro models have two plusargs. ``+sram_read_hold`` holds the last read
word through the cycles without chip enable, and ``+sram_random_start``
gives every word and the read port random values at power-up. The
specification, section 11, now states this behaviour of the macro read
port, and the power check runs with both. Without them the models behave
as before, with unknown read data between accesses and at power-up. The
testbench runs keep that default, so a four-state run still shows a design
that uses read data later than the cycle after its own read, or a word that
was never written. This was tried on an RTL copy (not kept) whose frame
store leaves chip enable low for a second read of the same word in the next
cycle, which is correct only with a holding port. Its four-state runs of
``workload`` and ``bounds`` failed with the default models, the first on
``tlo_`` beat 223 with unknown pixels, and passed with
``+sram_read_hold``. With the changed models and the unchanged RTL (now at
``LANES`` = 16), all 13 runs of ``make tb-run`` and of ``make
tb-four-state`` passed, each in a build folder of its own.

The check now fails a window with more than 1% of its pin time unknown, a
limit of its own that section 17 states. Its self-test takes
``tests/cases/power_unknown.saif``, pin activity with 1.20% unknown, in
place of one window's pins, and the check fails it::

   full unknown time             1.20 %
   FAIL unknown: 1.20% of pin time unknown in the full window, at most 1.00% allowed

The bench needs the design's lane count at build time. The file list of the
gate-level runs takes it from the lane instances of the netlist (32 here),
so the check follows a netlist at another lane count without a change.

4. Result
=========

The following table compares the check's figures before and after the fix,
both from ``make power-windows`` on the route-2 netlist.

==================================  ============  ============
Figure                              Before        After
==================================  ============  ============
full-load window, unknown time      20.33%        0.00%
idle window, unknown time           15.33%        0.00%
full-load cell power                20.90 mW      21.53 mW
idle cell power                     3.03 mW       3.04 mW
idle / full-load                    14.49%        14.14%
==================================  ============  ============

The full-load figure rose by 3.0% once the search path carried real data.
The idle figure barely moved, because no data toggles in the idle window
and the unknown nets there were static. Its leakage rose from 0.227 to
0.242 mW, since the leakage of a cell depends on its input states.

The check now splits each window's cell power by its place on the clock
network, walking the trees from the clock ports. The following table gives
the idle window. The internal power of a register is counted on its clock
branch and its switching power as data.

==================================  ==========  ======
Part of the idle cell power         mW          Share
==================================  ==========  ======
leakage, every standard cell        0.2419      7.95%
clock tree up to the clock gates    1.5207      49.97%
the 16 clock gates                  0.0072      0.24%
ungated registers (703)             1.2735      41.85%
gated clock branches                0.0000      0.00%
data toggling                       0.0000      0.00%
total                               3.0432      100%
==================================  ==========  ======

All 16 clock gates stay closed through the idle window. Of the tree up to
the gates, 0.629 mW are the 39 buffers of the frame banks' clock chains.
The frame bank wrapper clocks its macro from ``clk`` and only its capture
register from the frame store's gated clock, so the bank clock pins are on
the ungated tree, whereas the specification, section 13, places each macro
clock pin on the gated branch of its capture register. Of the ungated
registers, 681 belong to the ``tlo_``, ``tli_`` and ``dsc_`` skid buffers
(0.532, 0.450 and 0.269 mW), whose data entries are clocked in every cycle.
These two groups make up 62% of the idle cell power. The groups of the
router's report for the idle window are::

   Sequential           1.273462e-03 0.000000e+00 2.576438e-05 1.299226e-03   3.8%
   Combinational        0.000000e+00 0.000000e+00 2.095745e-04 2.095745e-04   0.6%
   Clock                6.905167e-04 8.373647e-04 6.513044e-06 1.534394e-03   4.5%
   Macro                2.960110e-02 0.000000e+00 1.289000e-03 3.089010e-02  91.0%

In the full-load window the gated branches take 13.83 mW (64.2%), the data
4.74 mW (22.0%), the tree up to the gates 1.52 mW, the ungated registers
1.24 mW and leakage 0.18 mW.

5. At 16 lanes
==============

The same check on the final netlist at ``LANES`` = 16 (the cts-6 layout,
``make power-windows`` in a build folder of its own at commit 60a1c93 with
these scripts) gives the figures in the following table.

==================================  ============  ============
Figure                              route-2 (32)  cts-6 (16)
==================================  ============  ============
unknown time, full and idle         0.00%, 0.00%  0.00%, 0.00%
full-load cell power                21.53 mW      20.86 mW
idle cell power                     3.04 mW       2.66 mW
idle / full-load                    14.14%        12.75%
leakage in the idle window          0.242 mW      0.198 mW
clock tree up to the gates, idle    1.521 mW      1.188 mW
ungated registers, idle             1.274 mW      1.264 mW
==================================  ============  ============

The full-load power falls by only 3%, because the window spans the whole
frame and the lanes that are saved work twice as long. The idle power falls
by 13%, most of it in the tree up to the gates, which is shorter in the
smaller die. The sign-off run of the final layout repeats the check
(``runs/signoff_4.rst``).

6. Not checked
==============

- The held read port and the random power-up state are the specification's
  statement of the macro. The kit's macro views are abstract and do not
  describe the read port between accesses.
- The two-state bench runs cannot show a dependence on held or unwritten
  data, only the four-state runs can.
- Only one random start was run. Another start changes the data of the
  first frame's reads and so some of the full-load toggling, which was not
  measured.
- The macros' own power is outside the ratio and rests on their
  typical-only views, so it is an estimate. In the idle window each frame
  bank takes 3.70 mW of internal power from its ungated clock, and the
  gated tile buffers take none.
- The register rows of the breakdown count all internal power of a register
  on its clock branch. In the idle window no register data toggles, but in
  the full-load window part of it is caused by data.
