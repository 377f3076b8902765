=====================================================
power-2: gated frame banks and stream entries
=====================================================

Release 1.0 clocked the eight frame banks from ``clk`` itself, and the data
entries of the ``dsc_``, ``tli_`` and ``tlo_`` skid buffers on every cycle
(``runs/power_1.rst``, sections 4 to 6). Release 1.1 gives each bank and
each of those entries a clock gate of its own (Koblenz-EFOV Specification,
section 13, and ``runs/rtl_freeze.rst``, fifth freeze). This record gives
the power that the same check measures on the new layout.

1. Windows
==========

``make power-windows`` on the final netlist of run release-11b gave the
following figures, beside those of run release-101a (release 1.0.1, the
same windows of the same workload).

=====================================  ==================  ==================
Figure, TT                             release-101a        release-11b
=====================================  ==================  ==================
full-load standard-cell power          20.78 mW            19.32 mW
idle standard-cell power               2.80 mW             1.06 mW
idle / full-load                       13.48%              5.48%
idle, ungated registers                1.28 mW             0.09 mW
idle, clock tree to the gates          1.29 mW             0.72 mW
macros, full-load window               37.26 mW            17.09 mW
macros, idle window                    30.89 mW            1.29 mW
macro clock pins toggling, idle        10 of 10            0 of 10
=====================================  ==================  ==================

In the idle window every macro takes its leakage alone (1.29 mW for the
ten), and no frame bank or tile buffer clock pin toggles. In the full-load
window each bank's clock pin toggles at 8.885e8 transitions a second, in
32.3% of the cycles, and each tile buffer's in 81.9%.

At 3.70 mW for a bank clocked in every cycle (``runs/power_1.rst``,
section 6), the banks' counted access cycles predict that the macros save
8 x 3.70 x (1 - 0.323) = 20.0 mW in the full-load window and 29.6 mW in the
idle window. The windows measured 20.2 and 29.6 mW.

2. Whole workload
=================

The sign-off command's power over the whole workload (111.1 us, mode
``func``, TT) was 89.8 mW in release-101a, 71.3 mW of it the macros'
estimate. Each bank takes 3.70 mW of internal power when it is clocked in
every cycle (``runs/power_1.rst``, section 6). The banks' counted access
cycles, 32.3% of the full-load window and none of the idle window, taken
at the full-load rate over the first 96.04 us of the run and at none over
the rest, predict a saving of 8 x 3.70 mW x (1 - 0.323 x 96.04 / 111.10)
= 21.3 mW on the macros, so about 68.5 mW over the workload before the
cells' own saving. The sign-off command measured 65.8 mW in run
release-11b and 65.9 mW in run release-11c, the layout of release 1.1
with its scan chains reordered (``runs/release_1_1.rst``). The idle
window of release-11c took 1.19 mW of standard-cell power, 0.13 mW more
than release-11b, mostly leakage of the SLVT cells that its setup repair
chose (``runs/hold_2.rst``, section 5).

3. Not checked
==============

- The macros' power comes from their typical-only Liberty views and is an
  estimate, as in release 1.0.
- The first 2.97 us of the run, before the full-load window, were counted
  as if the banks were accessed at the full-load window's rate.
