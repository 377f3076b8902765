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
``in_stage``      ``u_normalizer.in_stage_*``      116    116    321.6             58.1             ``u_normalizer.in_stage_valid$_SDFF_PP0_/D``        ``u_normalizer.in_stage_sq[1]$_DFF_P_/D``
``mul_stage1``    ``u_normalizer.mul_stage1_*``    223    221    24.4              59.2             ``u_normalizer.mul_stage1_qq_low[18]$_DFF_P_/D``    ``u_normalizer.mul_stage1_tag[2]$_DFF_P_/D``
``mul_stage2``    ``u_normalizer.mul_stage2_*``    108    108    31.4              68.0             ``u_normalizer.mul_stage2_var_q[29]$_DFF_P_/D``     ``u_normalizer.mul_stage2_tag[10]$_DFF_P_/D``
``mul_stage3``    ``u_normalizer.mul_stage3_*``    199    199    22.3              70.4             ``u_normalizer.mul_stage3_part1[22]$_DFF_P_/D``     ``u_normalizer.mul_stage3_tag[6]$_DFF_P_/D``
``mul_stage4``    ``u_normalizer.mul_stage4_*``    109    109    28.9              61.1             ``u_normalizer.mul_stage4_product[58]$_DFF_P_/D``   ``u_normalizer.mul_stage4_product[1]$_DFF_P_/D``
``sqrt_stage1``   ``u_normalizer.sqrt_stage1.*``   110    110    343.1             60.8             ``u_normalizer.sqrt_stage1.valid$_SDFF_PP0_/D``     ``u_normalizer.sqrt_stage1.bits[2]$_DFF_P_/D``
``sqrt_stage2``   ``u_normalizer.sqrt_stage2.*``   110    110    144.4             65.8             ``u_normalizer.sqrt_stage2.rem[2]$_DFF_P_/D``       ``u_normalizer.sqrt_stage2.bits[11]$_DFF_P_/D``
``sqrt_stage3``   ``u_normalizer.sqrt_stage3.*``   110    110    85.0              62.2             ``u_normalizer.sqrt_stage3.rem[2]$_DFF_P_/D``       ``u_normalizer.sqrt_stage3.bits[12]$_DFF_P_/D``
``sqrt_stage4``   ``u_normalizer.sqrt_stage4.*``   110    110    39.7              63.0             ``u_normalizer.sqrt_stage4.rem[0]$_DFF_P_/D``       ``u_normalizer.sqrt_stage4.bits[13]$_DFF_P_/D``
``sqrt_stage5``   ``u_normalizer.sqrt_stage5.*``   110    110    42.8              61.4             ``u_normalizer.sqrt_stage5.rem[1]$_DFF_P_/D``       ``u_normalizer.sqrt_stage5.rem[2]$_DFF_P_/D``
``sqrt_stage6``   ``u_normalizer.sqrt_stage6.*``   110    110    34.0              61.4             ``u_normalizer.sqrt_stage6.rem[2]$_DFF_P_/D``       ``u_normalizer.sqrt_stage6.bits[22]$_DFF_P_/D``
``sqrt_stage7``   ``u_normalizer.sqrt_stage7.*``   110    110    41.3              65.1             ``u_normalizer.sqrt_stage7.rem[14]$_DFF_P_/D``      ``u_normalizer.sqrt_stage7.bits[19]$_DFF_P_/D``
``sqrt_stage8``   ``u_normalizer.sqrt_stage8.*``   110    110    33.0              68.2             ``u_normalizer.sqrt_stage8.rem[11]$_DFF_P_/D``      ``u_normalizer.sqrt_stage8.side[11]$_DFF_P_/D``
``sqrt_stage9``   ``u_normalizer.sqrt_stage9.*``   110    110    38.9              60.6             ``u_normalizer.sqrt_stage9.rem[13]$_DFF_P_/D``      ``u_normalizer.sqrt_stage9.root[2]$_DFF_P_/D``
``sqrt_stage10``  ``u_normalizer.sqrt_stage10.*``  110    110    29.6              60.9             ``u_normalizer.sqrt_stage10.rem[18]$_DFF_P_/D``     ``u_normalizer.sqrt_stage10.bits[10]$_DFF_P_/D``
``sqrt_stage11``  ``u_normalizer.sqrt_stage11.*``  110    110    28.2              41.3             ``u_normalizer.sqrt_stage11.rem[14]$_DFF_P_/D``     ``u_normalizer.sqrt_stage11.root[3]$_DFF_P_/D``
``sqrt_stage12``  ``u_normalizer.sqrt_stage12.*``  110    110    32.7              56.7             ``u_normalizer.sqrt_stage12.rem[14]$_DFF_P_/D``     ``u_normalizer.sqrt_stage12.root[10]$_DFF_P_/D``
``sqrt_stage13``  ``u_normalizer.sqrt_stage13.*``  110    110    41.0              52.3             ``u_normalizer.sqrt_stage13.rem[19]$_DFF_P_/D``     ``u_normalizer.sqrt_stage13.root[2]$_DFF_P_/D``
``sqrt_stage14``  ``u_normalizer.sqrt_stage14.*``  110    110    34.9              58.7             ``u_normalizer.sqrt_stage14.rem[23]$_DFF_P_/D``     ``u_normalizer.sqrt_stage14.side[15]$_DFF_P_/D``
``sqrt_stage15``  ``u_normalizer.sqrt_stage15.*``  79     79     40.0              65.0             ``u_normalizer.sqrt_stage15.root[0]$_DFF_P_/D``     ``u_normalizer.sqrt_stage15.side[16]$_DFF_P_/D``
``div_stage0``    ``u_normalizer.div_stage0_*``    127    126    62.8              64.2             ``u_normalizer.div_stage0_divisor3[30]$_DFF_P_/D``  ``u_normalizer.div_stage0_side[12]$_DFF_P_/D``
``div_stage1``    ``u_normalizer.div_stage1.*``    127    127    34.8              64.7             ``u_normalizer.div_stage1.prem[16]$_DFF_P_/D``      ``u_normalizer.div_stage1.side[14]$_DFF_P_/D``
``div_stage2``    ``u_normalizer.div_stage2.*``    127    127    30.1              68.3             ``u_normalizer.div_stage2.prem[17]$_DFF_P_/D``      ``u_normalizer.div_stage2.side[7]$_DFF_P_/D``
``div_stage3``    ``u_normalizer.div_stage3.*``    127    127    40.0              65.9             ``u_normalizer.div_stage3.prem[25]$_DFF_P_/D``      ``u_normalizer.div_stage3.quot[5]$_DFF_P_/D``
``div_stage4``    ``u_normalizer.div_stage4.*``    127    127    25.5              68.2             ``u_normalizer.div_stage4.prem[7]$_DFF_P_/D``       ``u_normalizer.div_stage4.side[9]$_DFF_P_/D``
``div_stage5``    ``u_normalizer.div_stage5.*``    127    127    31.4              57.9             ``u_normalizer.div_stage5.prem[25]$_DFF_P_/D``      ``u_normalizer.div_stage5.divisor3[0]$_DFF_P_/D``
``div_stage6``    ``u_normalizer.div_stage6.*``    127    127    34.5              50.0             ``u_normalizer.div_stage6.prem[15]$_DFF_P_/D``      ``u_normalizer.div_stage6.divisor3[0]$_DFF_P_/D``
``div_stage7``    ``u_normalizer.div_stage7.*``    127    127    28.1              66.0             ``u_normalizer.div_stage7.prem[26]$_DFF_P_/D``      ``u_normalizer.div_stage7.quot[10]$_DFF_P_/D``
``div_stage8``    ``u_normalizer.div_stage8.*``    35     35     27.6              65.0             ``u_normalizer.div_stage8.quot[1]$_DFF_P_/D``       ``u_normalizer.div_stage8.quot[15]$_DFF_P_/D``
``norm``          ``u_normalizer.norm_*``          34     34     245.7             74.6             ``u_normalizer.norm_valid$_SDFF_PP0_/D``            ``u_normalizer.norm_dx[2]$_DFF_P_/D``
``wb_s1``         ``u_mosaic.u_warp.wb_s1_*``      65     65     209.9             86.2             ``u_mosaic.u_warp.wb_s1_u[34]$_DFFE_PP_/D``         ``u_mosaic.u_warp.wb_s1_u[30]$_DFFE_PP_/D``
``wb_s2``         ``u_mosaic.u_warp.wb_s2_*``      48     48     257.4             71.9             ``u_mosaic.u_warp.wb_s2_inside$_DFF_P_/D``          ``u_mosaic.u_warp.wb_s2_word[6]$_DFF_P_/D``
``wb_s3``         ``u_mosaic.u_warp.wb_s3_*``      48     48     358.1             68.2             ``u_mosaic.u_warp.wb_s3_valid$_SDFF_PP0_/D``        ``u_mosaic.u_warp.wb_s3_lane[11]$_DFF_P_/D``
``wb_s4``         ``u_mosaic.u_warp.wb_s4_*``      48     48     359.4             71.0             ``u_mosaic.u_warp.wb_s4_valid$_SDFF_PP0_/D``        ``u_mosaic.u_warp.wb_s4_pixel[1]$_DFF_P_/D``
``wb_s5``         ``u_mosaic.u_warp.wb_s5_*``      60     60     63.3              60.3             ``u_mosaic.u_warp.wb_s5_sample[5]$_DFF_P_/D``       ``u_mosaic.u_warp.wb_s5_stamp[2]$_DFF_P_/D``
``wb_s6``         ``u_mosaic.u_warp.wb_s6_*``      59     59     157.8             64.3             ``u_mosaic.u_warp.wb_s6_sample[16]$_DFF_P_/D``      ``u_mosaic.u_warp.wb_s6_stamp[4]$_DFF_P_/D``
``wb_s7``         ``u_mosaic.u_warp.wb_s7_*``      102    102    170.9             74.5             ``u_mosaic.u_warp.wb_s7_bottom[23]$_DFF_P_/D``      ``u_mosaic.u_warp.wb_s7_stamp[2]$_DFF_P_/D``
``wb_s8``         ``u_mosaic.u_warp.wb_s8_*``      46     46     29.1              63.6             ``u_mosaic.u_warp.wb_s8_top[10]$_DFF_P_/D``         ``u_mosaic.u_warp.wb_s8_fu[0]$_DFF_P_/D``
``wb_s9``         ``u_mosaic.u_warp.wb_s9_*``      95     95     44.7              63.4             ``u_mosaic.u_warp.wb_s9_total[14]$_DFF_P_/D``       ``u_mosaic.u_warp.wb_s9_word[4]$_DFF_P_/D``
``wb_s10``        ``u_mosaic.u_warp.wb_s10_*``     64     64     47.9              62.2             ``u_mosaic.u_warp.wb_s10_magnitude[3]$_DFF_P_/D``   ``u_mosaic.u_warp.wb_s10_word[6]$_DFF_P_/D``
``wb_s11``        ``u_mosaic.u_warp.wb_s11_*``     148    148    64.3              57.1             ``u_mosaic.u_warp.wb_s11_partial[112]$_DFF_P_/D``   ``u_mosaic.u_warp.wb_s11_negative$_DFF_P_/D``
``wb_s12``        ``u_mosaic.u_warp.wb_s12_*``     91     86     211.0             59.3             ``u_mosaic.u_warp.wb_s12_sum[14]$_DFF_P_/D``        ``u_mosaic.u_warp.wb_s12_old[6]$_DFF_P_/D``
``wb_s13``        ``u_mosaic.u_warp.wb_s13_*``     46     46     36.9              64.1             ``u_mosaic.u_warp.wb_s13_quotient[10]$_DFF_P_/D``   ``u_mosaic.u_warp.wb_s13_old[6]$_DFF_P_/D``
``wb_s14``        ``u_mosaic.u_warp.wb_s14_*``     79     79     117.4             76.2             ``u_mosaic.u_warp.wb_s14_data[62]$_DFFE_PP_/D``     ``u_mosaic.u_warp.wb_s14_stamp[0]$_DFFE_PP_/D``
================  ===============================  =====  =====  ================  ===============  ==================================================  =================================================

The worst setup slack is 22.3 ps in ``mul_stage3``, and the worst hold slack is 41.3 ps in ``sqrt_stage11``.
