# ============================================================================
# edits.txt
# Metal-only edits of REVISION 0x02 on release 1.2
# ============================================================================

# Write-ignored flag for the read-only registers. The set term is
# reg_write & read_only, where read_only is the address in 0x01, 0x0B to
# 0x11. It is ORed into the next state of IRQ_STATUS[3], which the
# interrupt level reads with IRQ_ENABLE[3]. reg_write already holds !rst,
# so the synchronous reset of both flops is kept.

# ---------------------------------------------------------------- cluster c02_00, beside the address registers

# y = a2 | a1 & a0, from ~a1 (net18569), ~a0 (_002113_) and ~a2 (_002115_)
create_net eco_ro_y
disconnect spare_c02_00_oai21_1 A1
disconnect spare_c02_00_oai21_1 A2
disconnect spare_c02_00_oai21_1 B
connect    spare_c02_00_oai21_1 A1 net18569
connect    spare_c02_00_oai21_1 A2 _002113_
connect    spare_c02_00_oai21_1 B  _002115_
connect    spare_c02_00_oai21_1 Y  eco_ro_y

# p = ~a1 & a0, from a1 (net8000) and ~a0
create_net eco_ro_p
disconnect spare_c02_00_nor2_1 A
disconnect spare_c02_00_nor2_1 B
connect    spare_c02_00_nor2_1 A net8000
connect    spare_c02_00_nor2_1 B _002113_
connect    spare_c02_00_nor2_1 Y eco_ro_p

# low nibble in 0x1, 0xB to 0xF: ~a3 & ~a2 (_061266_) & p | a3 (net8012) & y
create_net eco_ro_low
disconnect spare_c02_00_ao32_1 A1
disconnect spare_c02_00_ao32_1 A2
disconnect spare_c02_00_ao32_1 A3
disconnect spare_c02_00_ao32_1 B1
disconnect spare_c02_00_ao32_1 B2
connect    spare_c02_00_ao32_1 A1 _061266_
connect    spare_c02_00_ao32_1 A2 eco_ro_p
connect    spare_c02_00_ao32_1 A3 eco_ro_p
connect    spare_c02_00_ao32_1 B1 net8012
connect    spare_c02_00_ao32_1 B2 eco_ro_y
connect    spare_c02_00_ao32_1 Y  eco_ro_low

# ~(low nibble in 0x0, 0x1): ~(~a3 & ~a2 & ~a1), from _061266_ and ~a1
create_net eco_ro_hn
disconnect spare_c02_00_nand2_1 A
disconnect spare_c02_00_nand2_1 B
connect    spare_c02_00_nand2_1 A _061266_
connect    spare_c02_00_nand2_1 B net18569
connect    spare_c02_00_nand2_1 Y eco_ro_hn

# ---------------------------------------------------------------- cluster c03_00, below the register file

# ~(address in 0x01, 0x0B to 0x0F): upper nibble zero (net9035) and the
# low nibble
create_net eco_ro_w
disconnect spare_c03_00_nand2_1 A
disconnect spare_c03_00_nand2_1 B
connect    spare_c03_00_nand2_1 A net9035
connect    spare_c03_00_nand2_1 B eco_ro_low
connect    spare_c03_00_nand2_1 Y eco_ro_w

# read_only: the above, or upper nibble one (~ on _061275_) with the low
# nibble 0x0 or 0x1. The decodes of 0x10 and 0x11 that the read logic
# uses stay unloaded, because ID bit 1 now reads its high tie and so times
# the path through the 0x11 decode.
create_net eco_read_only
disconnect spare_c03_00_oai22_1 A1
disconnect spare_c03_00_oai22_1 A2
disconnect spare_c03_00_oai22_1 B1
disconnect spare_c03_00_oai22_1 B2
connect    spare_c03_00_oai22_1 A1 _061275_
connect    spare_c03_00_oai22_1 A2 eco_ro_hn
connect    spare_c03_00_oai22_1 B1 eco_ro_w
connect    spare_c03_00_oai22_1 B2 eco_ro_w
connect    spare_c03_00_oai22_1 Y  eco_read_only

# ~(reg_write & read_only), with reg_write on net4442
create_net eco_read_only_write_n
disconnect spare_c03_00_nand2_2 A
disconnect spare_c03_00_nand2_2 B
connect    spare_c03_00_nand2_2 A net4442
connect    spare_c03_00_nand2_2 B eco_read_only
connect    spare_c03_00_nand2_2 Y eco_read_only_write_n

# IRQ_STATUS[3] next state. The NOR2 _145995_ formed it from net9275 and
# _085461_; the spare OAI21 forms the same NOR with the read-only write ORed
# in. It feeds the flop and, through the AO332 _148408_ with IRQ_ENABLE[3]'s
# next state on C1, the interrupt level, so the level needs no gate after
# the AO332 (the critical path of the level runs through its A inputs).
# The NOR2 is left with its output open, as a spare's.
create_net eco_status3_next
disconnect spare_c03_00_oai21_1 A1
disconnect spare_c03_00_oai21_1 A2
disconnect spare_c03_00_oai21_1 B
connect    spare_c03_00_oai21_1 A1 net9275
connect    spare_c03_00_oai21_1 A2 _085461_
connect    spare_c03_00_oai21_1 B  eco_read_only_write_n
connect    spare_c03_00_oai21_1 Y  eco_status3_next
disconnect u_regs.irq_status\[3\]$_SDFF_PP0_ D
connect    u_regs.irq_status\[3\]$_SDFF_PP0_ D eco_status3_next
disconnect _148408_ C2
connect    _148408_ C2 eco_status3_next
disconnect _145995_ Y

# ---------------------------------------------------------------- revision ties

# REVISION 0x01 to 0x02 (flow/revision_edits.py on release 1.2's final DEF)
# bit 0 from 1 to 0: the bit net to the low tie, the high tie takes the spare net
disconnect u_regs.gen_revision\[0\].u_bit.u_tie_high H
disconnect u_regs.gen_revision\[0\].u_bit.u_tie_low L
connect    u_regs.gen_revision\[0\].u_bit.u_tie_low L u_regs.gen_revision\[0\].u_bit.value
connect    u_regs.gen_revision\[0\].u_bit.u_tie_high H _023434_
# bit 1 from 0 to 1: the bit net to the high tie, the low tie takes the spare net
disconnect u_regs.gen_revision\[1\].u_bit.u_tie_low L
disconnect u_regs.gen_revision\[1\].u_bit.u_tie_high H
connect    u_regs.gen_revision\[1\].u_bit.u_tie_high H u_regs.gen_revision\[1\].u_bit.value
connect    u_regs.gen_revision\[1\].u_bit.u_tie_low L _029847_
