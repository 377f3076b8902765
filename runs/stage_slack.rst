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

================  ===============================  =====  =====  ================  ===============  ==================================================  ================================================
Stage             Registers                        Count  Timed  Worst setup (ps)  Worst hold (ps)  Setup endpoint                                      Hold endpoint
================  ===============================  =====  =====  ================  ===============  ==================================================  ================================================
``in_stage``      ``u_normalizer.in_stage_*``      116    116    238.8             57.7             ``u_normalizer.in_stage_valid$_SDFF_PP0_/D``        ``u_normalizer.in_stage_tag[5]$_DFF_P_/D``
``mul_stage1``    ``u_normalizer.mul_stage1_*``    223    221    15.3              64.4             ``u_normalizer.mul_stage1_qq_high[21]$_DFF_P_/D``   ``u_normalizer.mul_stage1_spq[11]$_DFF_P_/D``
``mul_stage2``    ``u_normalizer.mul_stage2_*``    108    108    21.2              69.3             ``u_normalizer.mul_stage2_num[30]$_DFF_P_/D``       ``u_normalizer.mul_stage2_tag[6]$_DFF_P_/D``
``mul_stage3``    ``u_normalizer.mul_stage3_*``    199    199    12.6              63.4             ``u_normalizer.mul_stage3_part0[27]$_DFF_P_/D``     ``u_normalizer.mul_stage3_num[7]$_DFF_P_/D``
``mul_stage4``    ``u_normalizer.mul_stage4_*``    109    109    21.7              60.9             ``u_normalizer.mul_stage4_product[39]$_DFF_P_/D``   ``u_normalizer.mul_stage4_num[5]$_DFF_P_/D``
``sqrt_stage1``   ``u_normalizer.sqrt_stage1.*``   110    110    258.6             61.3             ``u_normalizer.sqrt_stage1.valid$_SDFF_PP0_/D``     ``u_normalizer.sqrt_stage1.side[18]$_DFF_P_/D``
``sqrt_stage2``   ``u_normalizer.sqrt_stage2.*``   110    110    142.5             59.0             ``u_normalizer.sqrt_stage2.rem[2]$_DFF_P_/D``       ``u_normalizer.sqrt_stage2.side[19]$_DFF_P_/D``
``sqrt_stage3``   ``u_normalizer.sqrt_stage3.*``   110    110    66.7              59.8             ``u_normalizer.sqrt_stage3.rem[1]$_DFF_P_/D``       ``u_normalizer.sqrt_stage3.side[20]$_DFF_P_/D``
``sqrt_stage4``   ``u_normalizer.sqrt_stage4.*``   110    110    32.1              65.6             ``u_normalizer.sqrt_stage4.rem[1]$_DFF_P_/D``       ``u_normalizer.sqrt_stage4.bits[9]$_DFF_P_/D``
``sqrt_stage5``   ``u_normalizer.sqrt_stage5.*``   110    110    23.7              63.4             ``u_normalizer.sqrt_stage5.rem[1]$_DFF_P_/D``       ``u_normalizer.sqrt_stage5.bits[32]$_DFF_P_/D``
``sqrt_stage6``   ``u_normalizer.sqrt_stage6.*``   110    110    21.5              63.1             ``u_normalizer.sqrt_stage6.rem[0]$_DFF_P_/D``       ``u_normalizer.sqrt_stage6.bits[25]$_DFF_P_/D``
``sqrt_stage7``   ``u_normalizer.sqrt_stage7.*``   110    110    18.2              60.7             ``u_normalizer.sqrt_stage7.rem[1]$_DFF_P_/D``       ``u_normalizer.sqrt_stage7.side[47]$_DFF_P_/D``
``sqrt_stage8``   ``u_normalizer.sqrt_stage8.*``   110    110    20.0              62.7             ``u_normalizer.sqrt_stage8.rem[15]$_DFF_P_/D``      ``u_normalizer.sqrt_stage8.bits[9]$_DFF_P_/D``
``sqrt_stage9``   ``u_normalizer.sqrt_stage9.*``   110    110    16.0              60.7             ``u_normalizer.sqrt_stage9.rem[17]$_DFF_P_/D``      ``u_normalizer.sqrt_stage9.root[2]$_DFF_P_/D``
``sqrt_stage10``  ``u_normalizer.sqrt_stage10.*``  110    110    15.5              53.0             ``u_normalizer.sqrt_stage10.rem[18]$_DFF_P_/D``     ``u_normalizer.sqrt_stage10.root[2]$_DFF_P_/D``
``sqrt_stage11``  ``u_normalizer.sqrt_stage11.*``  110    110    14.6              56.4             ``u_normalizer.sqrt_stage11.rem[12]$_DFF_P_/D``     ``u_normalizer.sqrt_stage11.rem[1]$_DFF_P_/D``
``sqrt_stage12``  ``u_normalizer.sqrt_stage12.*``  110    110    11.5              61.3             ``u_normalizer.sqrt_stage12.rem[17]$_DFF_P_/D``     ``u_normalizer.sqrt_stage12.side[23]$_DFF_P_/D``
``sqrt_stage13``  ``u_normalizer.sqrt_stage13.*``  110    110    12.1              60.9             ``u_normalizer.sqrt_stage13.rem[19]$_DFF_P_/D``     ``u_normalizer.sqrt_stage13.root[13]$_DFF_P_/D``
``sqrt_stage14``  ``u_normalizer.sqrt_stage14.*``  110    110    20.9              55.2             ``u_normalizer.sqrt_stage14.rem[23]$_DFF_P_/D``     ``u_normalizer.sqrt_stage14.root[2]$_DFF_P_/D``
``sqrt_stage15``  ``u_normalizer.sqrt_stage15.*``  79     79     19.0              66.9             ``u_normalizer.sqrt_stage15.root[0]$_DFF_P_/D``     ``u_normalizer.sqrt_stage15.side[29]$_DFF_P_/D``
``div_stage0``    ``u_normalizer.div_stage0_*``    127    126    73.9              67.6             ``u_normalizer.div_stage0_divisor3[30]$_DFF_P_/D``  ``u_normalizer.div_stage0_side[5]$_DFF_P_/D``
``div_stage1``    ``u_normalizer.div_stage1.*``    127    127    13.4              65.0             ``u_normalizer.div_stage1.prem[21]$_DFF_P_/D``      ``u_normalizer.div_stage1.bits[11]$_DFF_P_/D``
``div_stage2``    ``u_normalizer.div_stage2.*``    127    127    12.4              66.7             ``u_normalizer.div_stage2.prem[20]$_DFF_P_/D``      ``u_normalizer.div_stage2.side[1]$_DFF_P_/D``
``div_stage3``    ``u_normalizer.div_stage3.*``    127    127    20.0              68.4             ``u_normalizer.div_stage3.prem[6]$_DFF_P_/D``       ``u_normalizer.div_stage3.side[9]$_DFF_P_/D``
``div_stage4``    ``u_normalizer.div_stage4.*``    127    127    20.0              59.3             ``u_normalizer.div_stage4.prem[27]$_DFF_P_/D``      ``u_normalizer.div_stage4.divisor[0]$_DFF_P_/D``
``div_stage5``    ``u_normalizer.div_stage5.*``    127    127    25.4              59.4             ``u_normalizer.div_stage5.prem[27]$_DFF_P_/D``      ``u_normalizer.div_stage5.divisor[0]$_DFF_P_/D``
``div_stage6``    ``u_normalizer.div_stage6.*``    127    127    14.9              65.9             ``u_normalizer.div_stage6.prem[24]$_DFF_P_/D``      ``u_normalizer.div_stage6.side[3]$_DFF_P_/D``
``div_stage7``    ``u_normalizer.div_stage7.*``    127    127    18.8              66.1             ``u_normalizer.div_stage7.prem[15]$_DFF_P_/D``      ``u_normalizer.div_stage7.side[15]$_DFF_P_/D``
``div_stage8``    ``u_normalizer.div_stage8.*``    35     35     19.2              74.0             ``u_normalizer.div_stage8.quot[0]$_DFF_P_/D``       ``u_normalizer.div_stage8.side[16]$_DFF_P_/D``
``norm``          ``u_normalizer.norm_*``          34     34     296.0             68.6             ``u_normalizer.norm_coef[13]$_DFF_P_/D``            ``u_normalizer.norm_patch[5]$_DFF_P_/D``
``wb_s1``         ``u_mosaic.u_warp.wb_s1_*``      65     65     139.5             86.2             ``u_mosaic.u_warp.wb_s1_v[16]$_DFFE_PP_/D``         ``u_mosaic.u_warp.wb_s1_u[31]$_DFFE_PP_/D``
``wb_s2``         ``u_mosaic.u_warp.wb_s2_*``      48     48     212.7             62.2             ``u_mosaic.u_warp.wb_s2_inside$_DFF_P_/D``          ``u_mosaic.u_warp.wb_s2_fu[1]$_DFF_P_/D``
``wb_s3``         ``u_mosaic.u_warp.wb_s3_*``      48     48     312.3             60.4             ``u_mosaic.u_warp.wb_s3_valid$_SDFF_PP0_/D``        ``u_mosaic.u_warp.wb_s3_lane[19]$_DFF_P_/D``
``wb_s4``         ``u_mosaic.u_warp.wb_s4_*``      48     48     313.5             61.5             ``u_mosaic.u_warp.wb_s4_valid$_SDFF_PP0_/D``        ``u_mosaic.u_warp.wb_s4_word[4]$_DFF_P_/D``
``wb_s5``         ``u_mosaic.u_warp.wb_s5_*``      60     60     52.0              65.5             ``u_mosaic.u_warp.wb_s5_sample[7]$_DFF_P_/D``       ``u_mosaic.u_warp.wb_s5_word[6]$_DFF_P_/D``
``wb_s6``         ``u_mosaic.u_warp.wb_s6_*``      59     59     131.3             62.4             ``u_mosaic.u_warp.wb_s6_sample[6]$_DFF_P_/D``       ``u_mosaic.u_warp.wb_s6_word[0]$_DFF_P_/D``
``wb_s7``         ``u_mosaic.u_warp.wb_s7_*``      102    102    288.3             72.8             ``u_mosaic.u_warp.wb_s7_valid$_SDFF_PP0_/D``        ``u_mosaic.u_warp.wb_s7_stamp[4]$_DFF_P_/D``
``wb_s8``         ``u_mosaic.u_warp.wb_s8_*``      46     46     24.0              67.8             ``u_mosaic.u_warp.wb_s8_top[10]$_DFF_P_/D``         ``u_mosaic.u_warp.wb_s8_pixel[0]$_DFF_P_/D``
``wb_s9``         ``u_mosaic.u_warp.wb_s9_*``      95     95     21.9              72.4             ``u_mosaic.u_warp.wb_s9_total[14]$_DFF_P_/D``       ``u_mosaic.u_warp.wb_s9_stamp[2]$_DFF_P_/D``
``wb_s10``        ``u_mosaic.u_warp.wb_s10_*``     64     64     32.5              71.9             ``u_mosaic.u_warp.wb_s10_magnitude[11]$_DFF_P_/D``  ``u_mosaic.u_warp.wb_s10_word[5]$_DFF_P_/D``
``wb_s11``        ``u_mosaic.u_warp.wb_s11_*``     148    148    67.6              62.2             ``u_mosaic.u_warp.wb_s11_partial[112]$_DFF_P_/D``   ``u_mosaic.u_warp.wb_s11_old[12]$_DFF_P_/D``
``wb_s12``        ``u_mosaic.u_warp.wb_s12_*``     91     86     203.9             61.9             ``u_mosaic.u_warp.wb_s12_sum[15]$_DFF_P_/D``        ``u_mosaic.u_warp.wb_s12_valid$_SDFF_PP0_/D``
``wb_s13``        ``u_mosaic.u_warp.wb_s13_*``     46     46     35.8              65.1             ``u_mosaic.u_warp.wb_s13_quotient[10]$_DFF_P_/D``   ``u_mosaic.u_warp.wb_s13_word[1]$_DFF_P_/D``
``wb_s14``        ``u_mosaic.u_warp.wb_s14_*``     79     79     71.1              77.6             ``u_mosaic.u_warp.wb_s14_data[63]$_DFFE_PP_/D``     ``u_mosaic.u_warp.wb_s14_stamp[1]$_DFFE_PP_/D``
================  ===============================  =====  =====  ================  ===============  ==================================================  ================================================

The worst setup slack is 11.5 ps in ``sqrt_stage12``, and the worst hold slack is 53.0 ps in ``sqrt_stage10``.
