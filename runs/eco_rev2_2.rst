==================================================
REVISION 0x02 2: edit list and the edited layout
==================================================

REVISION 0x02 sets ``IRQ_STATUS.WRITE_IGNORED`` on a write to a read-only
register and reads 0x02 in ``ID`` (Koblenz-EFOV Interface, section 5.4).
It is made on release 1.2's routed database with spare gates and the
revision ties alone, by the edit list ``eco/edits.txt`` and the stage
``make eco-rev2`` of the record Metal ECO 3. This record gives the logic
of the list, the three lists tried, and the figures of the edited layout.

1. Logic
========

The new set term is ``reg_write & read_only``, where ``read_only`` is an
address of 0x01 or 0x0B to 0x11. ``reg_write`` already holds ``!rst``
(``acc_valid`` does), so the synchronous reset of the flags needs no gate.
The term is ORed into the next state of ``IRQ_STATUS[3]``. The interrupt
level reads that next state with ``IRQ_ENABLE[3]``'s next state in the
AO332 ``_148408_`` (inputs C1 and C2), so the same net serves the level.

The nets of the release netlist near the address registers and the
register file were searched for decodes that the list can reuse. A
script kept outside the project parsed the final netlist and the
Liberty functions, and evaluated every net whose fan-in reaches only the
address, write and reset registers over all their values. The list
uses the following nets of release 1.2.

==============  ===================================  =========================
Net             Function                             Used in
==============  ===================================  =========================
``_002113_``    ``~acc_addr[0]``                     y, p
``net8000``     ``acc_addr[1]``                      p
``net18569``    ``~acc_addr[1]``                     y, hn
``_002115_``    ``~acc_addr[2]``                     y
``net8012``     ``acc_addr[3]``                      low nibble
``_061266_``    ``~acc_addr[3] & ~acc_addr[2]``      low nibble, hn
``net9035``     upper nibble 0                       w
``_061275_``    not upper nibble 1                   read_only
``net4442``     ``reg_write``                        the set term
``net9275``,    inputs of the NOR2 ``_145995_``,     next state of
``_085461_``    the old next state of                ``IRQ_STATUS[3]``
                ``IRQ_STATUS[3]``
==============  ===================================  =========================

The spare gates and their functions are given in the following table.
Cluster c02_00 stands beside the address registers and c03_00 below the
register file.

=======================  ==========  ===================================================
Spare                    Net         Function
=======================  ==========  ===================================================
c02_00 OAI21             eco_ro_y    ``a2 | a1 & a0``
c02_00 NOR2              eco_ro_p    ``~a1 & a0``
c02_00 AO32              eco_ro_low  low nibble 0x1 or 0xB to 0xF
c02_00 NAND2             eco_ro_hn   not low nibble 0x0 or 0x1
c03_00 NAND2             eco_ro_w    not (upper nibble 0 and low nibble)
c03_00 OAI22             read_only   0x01, 0x0B to 0x0F, 0x10, 0x11
c03_00 NAND2 (x2)        (write_n)   ``~(reg_write & read_only)``
c03_00 OAI21             status3     ``~(net9275 | _085461_) | (reg_write & read_only)``
=======================  ==========  ===================================================

The OAI21 forms the NOR of ``_145995_`` with the set term ORed in, and
its net goes to the flop's D pin and to C2 of ``_148408_``. ``_145995_``
keeps its inputs and is left with its output open, as a spare's. The
edit list also swaps the ties of revision bits 0 and 1 within the tie
row (``flow/revision_edits.py``). Eight spares are used, no cell is
added, and the list has 75 edits on 26 nets.

2. Runs
=======

Runs rev2-1 to rev2-3 are given in the record Metal ECO 3. Runs rev2-4
and rev2-5 used ``make eco-rev2`` at the Makefile's 8 threads in the
build of release 1.2, and run frozen-1 was ``signoff run
signoff/efov_rev2.toml --only frozen -j 4`` with its own ``--out`` on the
layout of rev2-5.

=========  ==============================================================  =========
Run        List                                                            Result
=========  ==============================================================  =========
rev2-1     the status flag by a spare AO32 after the old next state, the   failed
           level by a second AO32 after the AO332 ``_148408_``
rev2-4     the status flag by the OAI21 of section 1, the level through    passed
           ``_148408_``, 0x10 and 0x11 from the read logic's decodes
rev2-5     as rev2-4, with 0x10 and 0x11 from the upper-nibble decode and  passed
           a spare NAND2 (the committed list)
frozen-1   the frozen check of the sign-off command on rev2-5              failed on
                                                                           M6, M7
=========  ==============================================================  =========

The following table gives the stage's timing of each run at SS (ps).

=========================  ===========  =========  =========  =========
Figure                     release 1.2  rev2-1     rev2-4     rev2-5
=========================  ===========  =========  =========  =========
Setup, func, SS            +13.10       -6.58      +3.25      +13.10
Hold, func, SS / TT / FF   +19.76,      same       same       same
                           +10.97,
                           +6.33
Slew and load over limit   0            0          0          0
Router violations          0            0          0          0
Nets touched / rerouted    \            27 / 25    26 / 23    26 / 23
=========================  ===========  =========  =========  =========

In rev2-1 the AO32 after ``_148408_`` added 81.2 ps to the level's path
from ``acc_addr[0]``, with 18.5 um of wire to the cluster and 19.6 um back
to the flop. Run rev2-4 moved the OR ahead of ``_148408_``, on its C2
input, whose path had about 80 ps to spare.

In rev2-4 the worst path ran from ``acc_addr[0]`` through the read
logic's 0x11 decode (``_061495_``, an AND2) and ``ID`` bit 1 to
``u_bridge.read_hold[1]``, with +3.2 ps. That path was not timed in
release 1.2, where bit 1 reads its low tie and the timer carries the
constant through the read logic. With bit 1 on its high tie it is timed,
and the list had loaded the decode with 17.2 um of wire to cluster
c03_00. Run rev2-5 takes 0x10 and 0x11 from the decode of upper nibble 1
(``_061275_``, an inverter with one load and 199.7 ps of setup slack in
release 1.2) and a spare NAND2 of the low bits. Its setup at SS equals
release 1.2's.

3. Edited layout
================

The stage's report of rev2-5 gives the routed length and layers of every
touched net. The created nets are 0.1 to 29.5 um long, and the longest
rerouted net is ``net9275``, 113.0 um with 18 pins, which gained one load.
Every untouched net of the NETS section and the whole SPECIALNETS
section is release 1.2's, text for text, and all 231,034 components have
release 1.2's master, location and orientation. The revision bit nets
are 1.48 to 18.82 um long, bit 0 at 1.66 um and bit 1 at 17.53 um.
Bits 2 to 4 keep release 1.2's 14.62 to 18.82 um, so the stage's bound on
revision nets is 25 um, where the record Metal ECO 3 tried 12 um.

``make mask-changes`` compared the GDS of rev2-5 with release 1.2's, as
given in the following table. Every layer not listed has no differing
shape, among them all base layers up to V0 and V7, M8, V8 and M9.

=======  ========  ========  ========  ========  ========  ========  ========
Layer    M1        V1        M2        V2        M3        V3        M4
=======  ========  ========  ========  ========  ========  ========  ========
Shapes   181       181       623       172       475       122       430
=======  ========  ========  ========  ========  ========  ========  ========

=======  ========  ========  ========  ========  ========  ========
Layer    V4        M5        V5        M6        V6        M7
=======  ========  ========  ========  ========  ========  ========
Shapes   135       414       80        172       32        48
=======  ========  ========  ========  ========  ========  ========

Run frozen-1 passed ports, base layers, pins, pin order, outline and
clock tree with 0 changes, counted 0 cells added, removed, resized or
moved and 24 nets rerouted, and failed the layers M6 (17 changes) and
M7 (10 changes) of a first configuration that held M6 to M9. The
touched nets had wires on M6 and M7 in release 1.2, and the held-net
route reroutes a touched net whole, so these layers cannot be held by
this list. The configuration now holds M8 and M9, and bounds
``nets_rerouted`` at the 26 nets that the list touches.

4. Equivalence
==============

``make equiv-rev2`` ran on the layout of the committed list at 4
threads (run rev2-eq5, then rev2-eq6 with the second refusal). The
edited netlist was proved equivalent to the patched RTL in 57 s (51 s in
rev2-eq6), with 7 clock gate copies merged as in release 1.2.

Its refusal by release 1.2's RTL, as the target first stood, ended
INCONCLUSIVE after 803 s of its 900 s: the checker found no relation between
the registers while 11,453 registers of the golden stayed unknown, and
listed 16,228 differing points from simulation. The same proof with the
stages of the patched RTL ended the same way after 824 s, and one with
the resets ``rst_n`` and ``rrst_n`` named ran out of its budget. With the
golden's unknown bits taken as don't-care it ended NOT-EQUIVALENT after
about 300 s, with the port ``reg_rdata[0]``, which carries ``ID`` bit 0,
found different.

The refusal is now made twice (``tools/README.rst``). In rev2-eq6 the
patched synthesized netlist was refused by release 1.2's RTL on two
points, ``reg_rdata[3]`` and the next state of ``u_regs.irq_status[3]``,
both on the changed behaviour, and the edited netlist was refused on
``reg_rdata[0]``. The whole target took 13 min 21 s.

The second refusal was seen to fail on a bad input (run rev2-eq-bad):
release 1.2's own final netlist, under the same job, was proved
equivalent to release 1.2's RTL in 51 s, which ``make equiv-rev2`` turns
into a failure.

5. Not run or not met
=====================

- Each touched net is rerouted whole, so nets that only gained a load
  (``net9275``, ``_002113_``) have all their wiring redrawn, on M1 to M7.
- The list was derived from release 1.2's final netlist by a script that
  is not part of the project. The edited netlist is proved equivalent to
  the patched RTL (section 4), which is what the list is judged by.
- The edited netlist's own refusal judges only the port that the checker
  finds different. Its list of differing points is not usable, so the
  changed behaviour is placed by the patched netlist's refusal and the
  proof of equivalence together.
