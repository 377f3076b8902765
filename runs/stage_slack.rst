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

================  ===============================  =====  =====  ================  ===============  ==================================================  =================================================
Stage             Registers                        Count  Timed  Worst setup (ps)  Worst hold (ps)  Setup endpoint                                      Hold endpoint
================  ===============================  =====  =====  ================  ===============  ==================================================  =================================================
``in_stage``      ``u_normalizer.in_stage_*``      116    116    376.2             62.8             ``u_normalizer.in_stage_valid$_SDFF_PP0_/D``        ``u_normalizer.in_stage_spp[21]$_DFF_P_/D``
``mul_stage1``    ``u_normalizer.mul_stage1_*``    223    221    45.7              58.8             ``u_normalizer.mul_stage1_pq_low[23]$_DFF_P_/D``    ``u_normalizer.mul_stage1_qq_low[0]$_DFF_P_/D``
``mul_stage2``    ``u_normalizer.mul_stage2_*``    108    108    72.8              67.8             ``u_normalizer.mul_stage2_var_p[28]$_DFF_P_/D``     ``u_normalizer.mul_stage2_tag[10]$_DFF_P_/D``
``mul_stage3``    ``u_normalizer.mul_stage3_*``    199    199    30.4              69.2             ``u_normalizer.mul_stage3_part0[36]$_DFF_P_/D``     ``u_normalizer.mul_stage3_tag[6]$_DFF_P_/D``
``mul_stage4``    ``u_normalizer.mul_stage4_*``    109    109    76.4              60.6             ``u_normalizer.mul_stage4_product[58]$_DFF_P_/D``   ``u_normalizer.mul_stage4_product[1]$_DFF_P_/D``
``sqrt_stage1``   ``u_normalizer.sqrt_stage1.*``   110    110    395.3             64.0             ``u_normalizer.sqrt_stage1.valid$_SDFF_PP0_/D``     ``u_normalizer.sqrt_stage1.bits[2]$_DFF_P_/D``
``sqrt_stage2``   ``u_normalizer.sqrt_stage2.*``   110    110    181.3             66.9             ``u_normalizer.sqrt_stage2.rem[2]$_DFF_P_/D``       ``u_normalizer.sqrt_stage2.bits[1]$_DFF_P_/D``
``sqrt_stage3``   ``u_normalizer.sqrt_stage3.*``   110    110    80.5              67.6             ``u_normalizer.sqrt_stage3.rem[2]$_DFF_P_/D``       ``u_normalizer.sqrt_stage3.side[15]$_DFF_P_/D``
``sqrt_stage4``   ``u_normalizer.sqrt_stage4.*``   110    110    91.1              62.6             ``u_normalizer.sqrt_stage4.rem[1]$_DFF_P_/D``       ``u_normalizer.sqrt_stage4.bits[43]$_DFF_P_/D``
``sqrt_stage5``   ``u_normalizer.sqrt_stage5.*``   110    110    79.2              55.3             ``u_normalizer.sqrt_stage5.rem[10]$_DFF_P_/D``      ``u_normalizer.sqrt_stage5.rem[2]$_DFF_P_/D``
``sqrt_stage6``   ``u_normalizer.sqrt_stage6.*``   110    110    72.2              60.6             ``u_normalizer.sqrt_stage6.rem[2]$_DFF_P_/D``       ``u_normalizer.sqrt_stage6.bits[22]$_DFF_P_/D``
``sqrt_stage7``   ``u_normalizer.sqrt_stage7.*``   110    110    72.6              55.8             ``u_normalizer.sqrt_stage7.rem[1]$_DFF_P_/D``       ``u_normalizer.sqrt_stage7.rem[1]$_DFF_P_/D``
``sqrt_stage8``   ``u_normalizer.sqrt_stage8.*``   110    110    63.1              68.7             ``u_normalizer.sqrt_stage8.rem[11]$_DFF_P_/D``      ``u_normalizer.sqrt_stage8.side[5]$_DFF_P_/D``
``sqrt_stage9``   ``u_normalizer.sqrt_stage9.*``   110    110    54.5              58.2             ``u_normalizer.sqrt_stage9.rem[17]$_DFF_P_/D``      ``u_normalizer.sqrt_stage9.root[2]$_DFF_P_/D``
``sqrt_stage10``  ``u_normalizer.sqrt_stage10.*``  110    110    41.9              63.7             ``u_normalizer.sqrt_stage10.rem[18]$_DFF_P_/D``     ``u_normalizer.sqrt_stage10.root[2]$_DFF_P_/D``
``sqrt_stage11``  ``u_normalizer.sqrt_stage11.*``  110    110    42.0              41.5             ``u_normalizer.sqrt_stage11.rem[10]$_DFF_P_/D``     ``u_normalizer.sqrt_stage11.root[3]$_DFF_P_/D``
``sqrt_stage12``  ``u_normalizer.sqrt_stage12.*``  110    110    50.9              55.5             ``u_normalizer.sqrt_stage12.rem[1]$_DFF_P_/D``      ``u_normalizer.sqrt_stage12.root[3]$_DFF_P_/D``
``sqrt_stage13``  ``u_normalizer.sqrt_stage13.*``  110    110    66.7              55.6             ``u_normalizer.sqrt_stage13.rem[13]$_DFF_P_/D``     ``u_normalizer.sqrt_stage13.root[5]$_DFF_P_/D``
``sqrt_stage14``  ``u_normalizer.sqrt_stage14.*``  110    110    71.1              58.0             ``u_normalizer.sqrt_stage14.rem[16]$_DFF_P_/D``     ``u_normalizer.sqrt_stage14.side[40]$_DFF_P_/D``
``sqrt_stage15``  ``u_normalizer.sqrt_stage15.*``  79     79     64.7              60.9             ``u_normalizer.sqrt_stage15.root[1]$_DFF_P_/D``     ``u_normalizer.sqrt_stage15.side[16]$_DFF_P_/D``
``div_stage0``    ``u_normalizer.div_stage0_*``    127    126    92.8              66.2             ``u_normalizer.div_stage0_divisor3[30]$_DFF_P_/D``  ``u_normalizer.div_stage0_side[12]$_DFF_P_/D``
``div_stage1``    ``u_normalizer.div_stage1.*``    127    127    76.1              60.6             ``u_normalizer.div_stage1.prem[27]$_DFF_P_/D``      ``u_normalizer.div_stage1.divisor3[0]$_DFF_P_/D``
``div_stage2``    ``u_normalizer.div_stage2.*``    127    127    57.2              70.0             ``u_normalizer.div_stage2.prem[27]$_DFF_P_/D``      ``u_normalizer.div_stage2.prem[3]$_DFF_P_/D``
``div_stage3``    ``u_normalizer.div_stage3.*``    127    127    74.2              59.6             ``u_normalizer.div_stage3.prem[26]$_DFF_P_/D``      ``u_normalizer.div_stage3.divisor[0]$_DFF_P_/D``
``div_stage4``    ``u_normalizer.div_stage4.*``    127    127    79.2              67.8             ``u_normalizer.div_stage4.prem[25]$_DFF_P_/D``      ``u_normalizer.div_stage4.bits[4]$_DFF_P_/D``
``div_stage5``    ``u_normalizer.div_stage5.*``    127    127    55.0              61.2             ``u_normalizer.div_stage5.prem[13]$_DFF_P_/D``      ``u_normalizer.div_stage5.divisor3[0]$_DFF_P_/D``
``div_stage6``    ``u_normalizer.div_stage6.*``    127    127    61.4              55.6             ``u_normalizer.div_stage6.prem[15]$_DFF_P_/D``      ``u_normalizer.div_stage6.divisor3[0]$_DFF_P_/D``
``div_stage7``    ``u_normalizer.div_stage7.*``    127    127    73.2              65.8             ``u_normalizer.div_stage7.prem[9]$_DFF_P_/D``       ``u_normalizer.div_stage7.quot[11]$_DFF_P_/D``
``div_stage8``    ``u_normalizer.div_stage8.*``    35     35     69.3              68.2             ``u_normalizer.div_stage8.quot[0]$_DFF_P_/D``       ``u_normalizer.div_stage8.side[14]$_DFF_P_/D``
``norm``          ``u_normalizer.norm_*``          34     34     281.4             75.0             ``u_normalizer.norm_coef[12]$_DFF_P_/D``            ``u_normalizer.norm_dx[2]$_DFF_P_/D``
``wb_s1``         ``u_mosaic.u_warp.wb_s1_*``      65     65     188.7             87.0             ``u_mosaic.u_warp.wb_s1_u[34]$_DFFE_PP_/D``         ``u_mosaic.u_warp.wb_s1_u[30]$_DFFE_PP_/D``
``wb_s2``         ``u_mosaic.u_warp.wb_s2_*``      48     48     259.1             75.2             ``u_mosaic.u_warp.wb_s2_inside$_DFF_P_/D``          ``u_mosaic.u_warp.wb_s2_word[0]$_DFF_P_/D``
``wb_s3``         ``u_mosaic.u_warp.wb_s3_*``      48     48     361.1             69.7             ``u_mosaic.u_warp.wb_s3_valid$_SDFF_PP0_/D``        ``u_mosaic.u_warp.wb_s3_word[4]$_DFF_P_/D``
``wb_s4``         ``u_mosaic.u_warp.wb_s4_*``      48     48     355.4             72.0             ``u_mosaic.u_warp.wb_s4_lane[11]$_DFF_P_/D``        ``u_mosaic.u_warp.wb_s4_word[2]$_DFF_P_/D``
``wb_s5``         ``u_mosaic.u_warp.wb_s5_*``      60     60     68.5              60.3             ``u_mosaic.u_warp.wb_s5_sample[4]$_DFF_P_/D``       ``u_mosaic.u_warp.wb_s5_stamp[2]$_DFF_P_/D``
``wb_s6``         ``u_mosaic.u_warp.wb_s6_*``      59     59     145.9             62.0             ``u_mosaic.u_warp.wb_s6_sample[16]$_DFF_P_/D``      ``u_mosaic.u_warp.wb_s6_stamp[4]$_DFF_P_/D``
``wb_s7``         ``u_mosaic.u_warp.wb_s7_*``      102    102    229.9             74.6             ``u_mosaic.u_warp.wb_s7_bottom[23]$_DFF_P_/D``      ``u_mosaic.u_warp.wb_s7_stamp[0]$_DFF_P_/D``
``wb_s8``         ``u_mosaic.u_warp.wb_s8_*``      46     46     106.9             63.8             ``u_mosaic.u_warp.wb_s8_bottom[10]$_DFF_P_/D``      ``u_mosaic.u_warp.wb_s8_fu[0]$_DFF_P_/D``
``wb_s9``         ``u_mosaic.u_warp.wb_s9_*``      95     95     76.0              66.5             ``u_mosaic.u_warp.wb_s9_total[14]$_DFF_P_/D``       ``u_mosaic.u_warp.wb_s9_stamp[4]$_DFF_P_/D``
``wb_s10``        ``u_mosaic.u_warp.wb_s10_*``     64     64     79.5              67.9             ``u_mosaic.u_warp.wb_s10_magnitude[3]$_DFF_P_/D``   ``u_mosaic.u_warp.wb_s10_stamp[1]$_DFF_P_/D``
``wb_s11``        ``u_mosaic.u_warp.wb_s11_*``     148    148    81.6              61.8             ``u_mosaic.u_warp.wb_s11_partial[112]$_DFF_P_/D``   ``u_mosaic.u_warp.wb_s11_old[0]$_DFF_P_/D``
``wb_s12``        ``u_mosaic.u_warp.wb_s12_*``     91     86     203.9             59.0             ``u_mosaic.u_warp.wb_s12_sum[14]$_DFF_P_/D``        ``u_mosaic.u_warp.wb_s12_old[6]$_DFF_P_/D``
``wb_s13``        ``u_mosaic.u_warp.wb_s13_*``     46     46     81.9              66.9             ``u_mosaic.u_warp.wb_s13_quotient[10]$_DFF_P_/D``   ``u_mosaic.u_warp.wb_s13_old[7]$_DFF_P_/D``
``wb_s14``        ``u_mosaic.u_warp.wb_s14_*``     79     79     104.7             78.9             ``u_mosaic.u_warp.wb_s14_data[62]$_DFFE_PP_/D``     ``u_mosaic.u_warp.wb_s14_stamp[0]$_DFFE_PP_/D``
================  ===============================  =====  =====  ================  ===============  ==================================================  =================================================

The worst setup slack is 30.4 ps in ``mul_stage3``, and the worst hold slack is 41.5 ps in ``sqrt_stage11``.
