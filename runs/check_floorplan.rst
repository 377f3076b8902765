=====================================
Floorplan check on good and bad input
=====================================

1. Check
========

``scripts/check_floorplan.py`` reads a placed DEF, the cell and macro LEF
of the kit and ``flow/config.mk``. It fails on a target that is missed and
refuses to judge (exit code 2) when the DEF, a LEF or a setting is
missing. The targets it holds are these:

==================  =====================================================
Item                Target
==================  =====================================================
outline             core aspect ratio 1.45 to 1.55
utilization         cells and macros, 61% to 75% of the core when placed
slvt_share          at most 28% of the placed cells
macro_count         8 frame banks and 2 tile buffers, fixed, in the core
macro_orientation   in each pair of columns, west column mirrored and east
                    column unmirrored, so that the pins face the channel
keepout             no cell inside the macro halo of the configuration
pin_sides           streams, clk, rst_n and scan on the south edge on M5,
                    register port, rclk and rrst_n on the west edge on M4
                    below the bank columns, supply pins on M8 or M9
pin_order           ``frm_`` west of clk, ``tlo_`` and ``dsc_`` east of it
routing_layers      MIN_ROUTING_LAYER M2 and MAX_ROUTING_LAYER M7
signal_pin_layers   no signal pin above M7
==================  =====================================================

2. Runs
=======

On the place-3 DEF every item passed
(``python3 scripts/check_floorplan.py --def build/flow/efov_place.def
--config flow/config.mk``, exit code 0). Four damaged inputs, each made
from that DEF or configuration in the build folder, were then checked.
Each failed on exactly the damaged item, with exit code 1.

=================================================  =========================================================================
Damaged input                                      Result
=================================================  =========================================================================
bank 4 turned from ``N`` to ``FN``                 ``FAIL macro_orientation/west_banks``
``reg_ack`` moved to (100, 0.012) um               ``FAIL pin_sides: 591 pins, wrong: reg_ack not on the west edge``
``MAX_ROUTING_LAYER = M8`` in the configuration    ``FAIL routing_layers: MIN_ROUTING_LAYER M2, MAX_ROUTING_LAYER M8``
cell ``_109262_`` moved to (54.0, 130.0) um        ``FAIL keepout: 1 cells inside a 2.0 x 2.0 um macro halo, such as _109262_``
=================================================  =========================================================================

The first damage was made by ``sed -e '95380s/ N ;$/ FN ;/'`` on the DEF
(the COMPONENTS line of ``u_frame_store.g_bank\[4\].u_bank.u_ram``), the
second by rewriting the pin's ``FIXED ( 42 4764 )`` to ``FIXED ( 100000
12 )``, the third by ``sed`` on a copy of ``flow/config.mk``, and the
fourth by moving one inverter next to the pin edge of bank 4. A missing
DEF gave ``ERROR DEF ... not found`` and exit code 2.

The outline, utilization, SLVT, macro count and pin order items were not
tried on a damaged input.
