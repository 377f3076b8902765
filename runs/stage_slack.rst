Worst slack by pipeline stage
=============================

The table below gives, for each register stage of the normalizer and the warp
pipeline, the worst setup and hold slack of the paths that end at the D pins of
its registers. Timing is at the slow corner (SS libraries, typical SRAM views
derated) with the functional constraints and the extracted parasitics. Scan
inputs are left out, because they capture nothing while scan_en is low. A
register whose D pin is tied to a constant has no timed path, so Timed can be
lower than Count.

This file was written by flow/stage_slack.tcl in the router and by
flow/stage_slack.py, from ``build/flow/final/efov.odb`` and ``build/flow/final/efov.spef``.
This copy was made with ``make stage-slack`` from the final layout of run
signoff-6 (commit 9f75efe), by ``make signoff`` in a clean checkout.

================  ===============================  =====  =====  ================  ===============  ==================================================  =================================================
Stage             Registers                        Count  Timed  Worst setup (ps)  Worst hold (ps)  Setup endpoint                                      Hold endpoint
================  ===============================  =====  =====  ================  ===============  ==================================================  =================================================
``in_stage``      ``u_normalizer.in_stage_*``      116    116    365.5             58.8             ``u_normalizer.in_stage_valid$_SDFF_PP0_/D``        ``u_normalizer.in_stage_sq[1]$_DFF_P_/D``
``mul_stage1``    ``u_normalizer.mul_stage1_*``    223    221    14.0              66.8             ``u_normalizer.mul_stage1_pp_high[12]$_DFF_P_/D``   ``u_normalizer.mul_stage1_qq_low[0]$_DFF_P_/D``
``mul_stage2``    ``u_normalizer.mul_stage2_*``    108    108    20.8              70.0             ``u_normalizer.mul_stage2_var_q[28]$_DFF_P_/D``     ``u_normalizer.mul_stage2_tag[12]$_DFF_P_/D``
``mul_stage3``    ``u_normalizer.mul_stage3_*``    199    199    12.9              68.4             ``u_normalizer.mul_stage3_part1[32]$_DFF_P_/D``     ``u_normalizer.mul_stage3_tag[7]$_DFF_P_/D``
``mul_stage4``    ``u_normalizer.mul_stage4_*``    109    109    28.7              65.4             ``u_normalizer.mul_stage4_product[52]$_DFF_P_/D``   ``u_normalizer.mul_stage4_product[9]$_DFF_P_/D``
``sqrt_stage1``   ``u_normalizer.sqrt_stage1.*``   110    110    388.6             64.7             ``u_normalizer.sqrt_stage1.valid$_SDFF_PP0_/D``     ``u_normalizer.sqrt_stage1.bits[9]$_DFF_P_/D``
``sqrt_stage2``   ``u_normalizer.sqrt_stage2.*``   110    110    132.0             62.6             ``u_normalizer.sqrt_stage2.rem[2]$_DFF_P_/D``       ``u_normalizer.sqrt_stage2.bits[27]$_DFF_P_/D``
``sqrt_stage3``   ``u_normalizer.sqrt_stage3.*``   110    110    92.6              64.2             ``u_normalizer.sqrt_stage3.rem[2]$_DFF_P_/D``       ``u_normalizer.sqrt_stage3.side[32]$_DFF_P_/D``
``sqrt_stage4``   ``u_normalizer.sqrt_stage4.*``   110    110    88.1              62.9             ``u_normalizer.sqrt_stage4.rem[0]$_DFF_P_/D``       ``u_normalizer.sqrt_stage4.side[25]$_DFF_P_/D``
``sqrt_stage5``   ``u_normalizer.sqrt_stage5.*``   110    110    39.7              61.2             ``u_normalizer.sqrt_stage5.rem[1]$_DFF_P_/D``       ``u_normalizer.sqrt_stage5.rem[1]$_DFF_P_/D``
``sqrt_stage6``   ``u_normalizer.sqrt_stage6.*``   110    110    35.8              59.9             ``u_normalizer.sqrt_stage6.rem[10]$_DFF_P_/D``      ``u_normalizer.sqrt_stage6.root[3]$_DFF_P_/D``
``sqrt_stage7``   ``u_normalizer.sqrt_stage7.*``   110    110    31.7              62.1             ``u_normalizer.sqrt_stage7.rem[10]$_DFF_P_/D``      ``u_normalizer.sqrt_stage7.side[33]$_DFF_P_/D``
``sqrt_stage8``   ``u_normalizer.sqrt_stage8.*``   110    110    25.6              58.8             ``u_normalizer.sqrt_stage8.rem[10]$_DFF_P_/D``      ``u_normalizer.sqrt_stage8.root[2]$_DFF_P_/D``
``sqrt_stage9``   ``u_normalizer.sqrt_stage9.*``   110    110    23.2              58.3             ``u_normalizer.sqrt_stage9.rem[13]$_DFF_P_/D``      ``u_normalizer.sqrt_stage9.root[6]$_DFF_P_/D``
``sqrt_stage10``  ``u_normalizer.sqrt_stage10.*``  110    110    18.3              48.3             ``u_normalizer.sqrt_stage10.rem[16]$_DFF_P_/D``     ``u_normalizer.sqrt_stage10.root[3]$_DFF_P_/D``
``sqrt_stage11``  ``u_normalizer.sqrt_stage11.*``  110    110    28.6              57.8             ``u_normalizer.sqrt_stage11.rem[13]$_DFF_P_/D``     ``u_normalizer.sqrt_stage11.root[9]$_DFF_P_/D``
``sqrt_stage12``  ``u_normalizer.sqrt_stage12.*``  110    110    25.0              66.6             ``u_normalizer.sqrt_stage12.rem[23]$_DFF_P_/D``     ``u_normalizer.sqrt_stage12.side[26]$_DFF_P_/D``
``sqrt_stage13``  ``u_normalizer.sqrt_stage13.*``  110    110    19.5              65.9             ``u_normalizer.sqrt_stage13.rem[20]$_DFF_P_/D``     ``u_normalizer.sqrt_stage13.root[9]$_DFF_P_/D``
``sqrt_stage14``  ``u_normalizer.sqrt_stage14.*``  110    110    16.5              45.7             ``u_normalizer.sqrt_stage14.rem[24]$_DFF_P_/D``     ``u_normalizer.sqrt_stage14.root[2]$_DFF_P_/D``
``sqrt_stage15``  ``u_normalizer.sqrt_stage15.*``  79     79     12.3              67.7             ``u_normalizer.sqrt_stage15.root[1]$_DFF_P_/D``     ``u_normalizer.sqrt_stage15.side[32]$_DFF_P_/D``
``div_stage0``    ``u_normalizer.div_stage0_*``    127    126    68.1              69.4             ``u_normalizer.div_stage0_divisor3[30]$_DFF_P_/D``  ``u_normalizer.div_stage0_side[9]$_DFF_P_/D``
``div_stage1``    ``u_normalizer.div_stage1.*``    127    127    18.9              53.4             ``u_normalizer.div_stage1.prem[20]$_DFF_P_/D``      ``u_normalizer.div_stage1.divisor[10]$_DFF_P_/D``
``div_stage2``    ``u_normalizer.div_stage2.*``    127    127    21.7              57.0             ``u_normalizer.div_stage2.prem[20]$_DFF_P_/D``      ``u_normalizer.div_stage2.divisor3[1]$_DFF_P_/D``
``div_stage3``    ``u_normalizer.div_stage3.*``    127    127    28.4              65.8             ``u_normalizer.div_stage3.prem[12]$_DFF_P_/D``      ``u_normalizer.div_stage3.divisor3[1]$_DFF_P_/D``
``div_stage4``    ``u_normalizer.div_stage4.*``    127    127    30.5              56.8             ``u_normalizer.div_stage4.prem[2]$_DFF_P_/D``       ``u_normalizer.div_stage4.divisor3[0]$_DFF_P_/D``
``div_stage5``    ``u_normalizer.div_stage5.*``    127    127    23.3              51.8             ``u_normalizer.div_stage5.prem[26]$_DFF_P_/D``      ``u_normalizer.div_stage5.divisor3[0]$_DFF_P_/D``
``div_stage6``    ``u_normalizer.div_stage6.*``    127    127    22.1              65.2             ``u_normalizer.div_stage6.prem[20]$_DFF_P_/D``      ``u_normalizer.div_stage6.side[1]$_DFF_P_/D``
``div_stage7``    ``u_normalizer.div_stage7.*``    127    127    21.4              63.7             ``u_normalizer.div_stage7.prem[26]$_DFF_P_/D``      ``u_normalizer.div_stage7.divisor3[1]$_DFF_P_/D``
``div_stage8``    ``u_normalizer.div_stage8.*``    35     35     21.9              63.5             ``u_normalizer.div_stage8.quot[0]$_DFF_P_/D``       ``u_normalizer.div_stage8.quot[9]$_DFF_P_/D``
``norm``          ``u_normalizer.norm_*``          34     34     207.2             66.8             ``u_normalizer.norm_valid$_SDFF_PP0_/D``            ``u_normalizer.norm_dx[0]$_DFF_P_/D``
``wb_s1``         ``u_mosaic.u_warp.wb_s1_*``      65     65     108.3             90.2             ``u_mosaic.u_warp.wb_s1_v[34]$_DFFE_PP_/D``         ``u_mosaic.u_warp.wb_s1_u[29]$_DFFE_PP_/D``
``wb_s2``         ``u_mosaic.u_warp.wb_s2_*``      48     48     220.2             70.6             ``u_mosaic.u_warp.wb_s2_inside$_DFF_P_/D``          ``u_mosaic.u_warp.wb_s2_stamp[1]$_DFF_P_/D``
``wb_s3``         ``u_mosaic.u_warp.wb_s3_*``      48     48     311.4             69.5             ``u_mosaic.u_warp.wb_s3_valid$_SDFF_PP0_/D``        ``u_mosaic.u_warp.wb_s3_word[2]$_DFF_P_/D``
``wb_s4``         ``u_mosaic.u_warp.wb_s4_*``      48     48     312.3             66.0             ``u_mosaic.u_warp.wb_s4_valid$_SDFF_PP0_/D``        ``u_mosaic.u_warp.wb_s4_stamp[2]$_DFF_P_/D``
``wb_s5``         ``u_mosaic.u_warp.wb_s5_*``      60     60     47.4              65.8             ``u_mosaic.u_warp.wb_s5_sample[16]$_DFF_P_/D``      ``u_mosaic.u_warp.wb_s5_stamp[2]$_DFF_P_/D``
``wb_s6``         ``u_mosaic.u_warp.wb_s6_*``      59     59     199.2             72.8             ``u_mosaic.u_warp.wb_s6_sample[23]$_DFF_P_/D``      ``u_mosaic.u_warp.wb_s6_word[7]$_DFF_P_/D``
``wb_s7``         ``u_mosaic.u_warp.wb_s7_*``      102    102    255.7             64.2             ``u_mosaic.u_warp.wb_s7_bottom[7]$_DFF_P_/D``       ``u_mosaic.u_warp.wb_s7_stamp[1]$_DFF_P_/D``
``wb_s8``         ``u_mosaic.u_warp.wb_s8_*``      46     46     11.5              66.1             ``u_mosaic.u_warp.wb_s8_top[10]$_DFF_P_/D``         ``u_mosaic.u_warp.wb_s8_stamp[3]$_DFF_P_/D``
``wb_s9``         ``u_mosaic.u_warp.wb_s9_*``      95     95     26.3              65.7             ``u_mosaic.u_warp.wb_s9_total[11]$_DFF_P_/D``       ``u_mosaic.u_warp.wb_s9_pixel[1]$_DFF_P_/D``
``wb_s10``        ``u_mosaic.u_warp.wb_s10_*``     64     64     45.7              65.0             ``u_mosaic.u_warp.wb_s10_magnitude[11]$_DFF_P_/D``  ``u_mosaic.u_warp.wb_s10_stamp[3]$_DFF_P_/D``
``wb_s11``        ``u_mosaic.u_warp.wb_s11_*``     148    148    63.9              60.4             ``u_mosaic.u_warp.wb_s11_partial[103]$_DFF_P_/D``   ``u_mosaic.u_warp.wb_s11_buffer$_DFF_P_/D``
``wb_s12``        ``u_mosaic.u_warp.wb_s12_*``     91     86     203.2             64.7             ``u_mosaic.u_warp.wb_s12_sum[14]$_DFF_P_/D``        ``u_mosaic.u_warp.wb_s12_word[4]$_DFF_P_/D``
``wb_s13``        ``u_mosaic.u_warp.wb_s13_*``     46     46     36.1              63.5             ``u_mosaic.u_warp.wb_s13_quotient[10]$_DFF_P_/D``   ``u_mosaic.u_warp.wb_s13_word[3]$_DFF_P_/D``
``wb_s14``        ``u_mosaic.u_warp.wb_s14_*``     79     79     102.0             76.1             ``u_mosaic.u_warp.wb_s14_data[15]$_DFFE_PP_/D``     ``u_mosaic.u_warp.wb_s14_word[0]$_DFFE_PP_/D``
================  ===============================  =====  =====  ================  ===============  ==================================================  =================================================

The worst setup slack is 11.5 ps in ``wb_s8``, and the worst hold slack is 45.7 ps in ``sqrt_stage14``.

The tightest stages are ``wb_s8`` (11.5 ps), ``sqrt_stage15`` (12.3 ps) and
``mul_stage3`` (12.9 ps). The ``wb_s8`` path runs from ``wb_s7_top`` through
a ripple of nine full-adder carries and two majority gates, about 510 ps of
cells. Its capture register hangs on another branch of the tree than its
launch register, so the 5% derate puts the capture clock 50 ps before the
launch clock, and clock reconvergence pessimism gives back only 8 ps. The
``sqrt_stage15`` path is the trial subtraction's chain of 17 AND-OR gates
from ``sqrt_stage14.bits``, with the capture clock 34 ps ahead of the
launch clock. The multiplier stages end in full-adder carries as well.
Every stage meets setup and hold at SS.
