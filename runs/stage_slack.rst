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
This copy was made with ``make stage-slack`` from the route-2 layout.

================  ===============================  =====  =====  ================  ===============  ==================================================  =================================================
Stage             Registers                        Count  Timed  Worst setup (ps)  Worst hold (ps)  Setup endpoint                                      Hold endpoint
================  ===============================  =====  =====  ================  ===============  ==================================================  =================================================
``in_stage``      ``u_normalizer.in_stage_*``      116    116    231.8             56.8             ``u_normalizer.in_stage_valid$_SDFF_PP0_/D``        ``u_normalizer.in_stage_sp[1]$_DFF_P_/D``
``mul_stage1``    ``u_normalizer.mul_stage1_*``    223    221    17.8              49.5             ``u_normalizer.mul_stage1_pq_high[17]$_DFF_P_/D``   ``u_normalizer.mul_stage1_qq_low[0]$_DFF_P_/D``
``mul_stage2``    ``u_normalizer.mul_stage2_*``    108    108    34.5              56.8             ``u_normalizer.mul_stage2_num[29]$_DFF_P_/D``       ``u_normalizer.mul_stage2_tag[5]$_DFF_P_/D``
``mul_stage3``    ``u_normalizer.mul_stage3_*``    199    199    23.0              57.1             ``u_normalizer.mul_stage3_part2[34]$_DFF_P_/D``     ``u_normalizer.mul_stage3_num[1]$_DFF_P_/D``
``mul_stage4``    ``u_normalizer.mul_stage4_*``    109    109    37.8              55.9             ``u_normalizer.mul_stage4_product[53]$_DFF_P_/D``   ``u_normalizer.mul_stage4_tag[11]$_DFF_P_/D``
``sqrt_stage1``   ``u_normalizer.sqrt_stage1.*``   110    110    255.4             56.3             ``u_normalizer.sqrt_stage1.valid$_SDFF_PP0_/D``     ``u_normalizer.sqrt_stage1.side[24]$_DFF_P_/D``
``sqrt_stage2``   ``u_normalizer.sqrt_stage2.*``   110    110    118.9             57.0             ``u_normalizer.sqrt_stage2.rem[2]$_DFF_P_/D``       ``u_normalizer.sqrt_stage2.side[18]$_DFF_P_/D``
``sqrt_stage3``   ``u_normalizer.sqrt_stage3.*``   110    110    75.3              57.3             ``u_normalizer.sqrt_stage3.rem[1]$_DFF_P_/D``       ``u_normalizer.sqrt_stage3.side[39]$_DFF_P_/D``
``sqrt_stage4``   ``u_normalizer.sqrt_stage4.*``   110    110    34.2              59.8             ``u_normalizer.sqrt_stage4.rem[2]$_DFF_P_/D``       ``u_normalizer.sqrt_stage4.side[24]$_DFF_P_/D``
``sqrt_stage5``   ``u_normalizer.sqrt_stage5.*``   110    110    28.8              59.8             ``u_normalizer.sqrt_stage5.rem[10]$_DFF_P_/D``      ``u_normalizer.sqrt_stage5.rem[0]$_DFF_P_/D``
``sqrt_stage6``   ``u_normalizer.sqrt_stage6.*``   110    110    27.6              59.2             ``u_normalizer.sqrt_stage6.rem[7]$_DFF_P_/D``       ``u_normalizer.sqrt_stage6.bits[2]$_DFF_P_/D``
``sqrt_stage7``   ``u_normalizer.sqrt_stage7.*``   110    110    23.3              61.4             ``u_normalizer.sqrt_stage7.rem[13]$_DFF_P_/D``      ``u_normalizer.sqrt_stage7.bits[24]$_DFF_P_/D``
``sqrt_stage8``   ``u_normalizer.sqrt_stage8.*``   110    110    36.4              59.9             ``u_normalizer.sqrt_stage8.rem[13]$_DFF_P_/D``      ``u_normalizer.sqrt_stage8.root[2]$_DFF_P_/D``
``sqrt_stage9``   ``u_normalizer.sqrt_stage9.*``   110    110    39.3              55.6             ``u_normalizer.sqrt_stage9.rem[12]$_DFF_P_/D``      ``u_normalizer.sqrt_stage9.root[2]$_DFF_P_/D``
``sqrt_stage10``  ``u_normalizer.sqrt_stage10.*``  110    110    22.7              53.8             ``u_normalizer.sqrt_stage10.rem[17]$_DFF_P_/D``     ``u_normalizer.sqrt_stage10.root[3]$_DFF_P_/D``
``sqrt_stage11``  ``u_normalizer.sqrt_stage11.*``  110    110    24.5              50.6             ``u_normalizer.sqrt_stage11.rem[18]$_DFF_P_/D``     ``u_normalizer.sqrt_stage11.rem[1]$_DFF_P_/D``
``sqrt_stage12``  ``u_normalizer.sqrt_stage12.*``  110    110    35.2              52.8             ``u_normalizer.sqrt_stage12.rem[11]$_DFF_P_/D``     ``u_normalizer.sqrt_stage12.root[5]$_DFF_P_/D``
``sqrt_stage13``  ``u_normalizer.sqrt_stage13.*``  110    110    30.1              40.6             ``u_normalizer.sqrt_stage13.rem[20]$_DFF_P_/D``     ``u_normalizer.sqrt_stage13.root[2]$_DFF_P_/D``
``sqrt_stage14``  ``u_normalizer.sqrt_stage14.*``  110    110    25.0              36.7             ``u_normalizer.sqrt_stage14.rem[20]$_DFF_P_/D``     ``u_normalizer.sqrt_stage14.root[5]$_DFF_P_/D``
``sqrt_stage15``  ``u_normalizer.sqrt_stage15.*``  79     79     25.4              62.4             ``u_normalizer.sqrt_stage15.root[0]$_DFF_P_/D``     ``u_normalizer.sqrt_stage15.root[4]$_DFF_P_/D``
``div_stage0``    ``u_normalizer.div_stage0_*``    127    126    81.0              62.5             ``u_normalizer.div_stage0_divisor3[30]$_DFF_P_/D``  ``u_normalizer.div_stage0_side[10]$_DFF_P_/D``
``div_stage1``    ``u_normalizer.div_stage1.*``    127    127    21.8              60.4             ``u_normalizer.div_stage1.prem[25]$_DFF_P_/D``      ``u_normalizer.div_stage1.divisor[8]$_DFF_P_/D``
``div_stage2``    ``u_normalizer.div_stage2.*``    127    127    23.1              62.9             ``u_normalizer.div_stage2.prem[27]$_DFF_P_/D``      ``u_normalizer.div_stage2.divisor[8]$_DFF_P_/D``
``div_stage3``    ``u_normalizer.div_stage3.*``    127    127    28.9              63.2             ``u_normalizer.div_stage3.prem[19]$_DFF_P_/D``      ``u_normalizer.div_stage3.side[3]$_DFF_P_/D``
``div_stage4``    ``u_normalizer.div_stage4.*``    127    127    32.1              68.0             ``u_normalizer.div_stage4.prem[17]$_DFF_P_/D``      ``u_normalizer.div_stage4.side[16]$_DFF_P_/D``
``div_stage5``    ``u_normalizer.div_stage5.*``    127    127    18.3              57.6             ``u_normalizer.div_stage5.prem[25]$_DFF_P_/D``      ``u_normalizer.div_stage5.divisor3[0]$_DFF_P_/D``
``div_stage6``    ``u_normalizer.div_stage6.*``    127    127    19.6              65.0             ``u_normalizer.div_stage6.prem[26]$_DFF_P_/D``      ``u_normalizer.div_stage6.side[7]$_DFF_P_/D``
``div_stage7``    ``u_normalizer.div_stage7.*``    127    127    20.8              65.7             ``u_normalizer.div_stage7.prem[26]$_DFF_P_/D``      ``u_normalizer.div_stage7.side[10]$_DFF_P_/D``
``div_stage8``    ``u_normalizer.div_stage8.*``    35     35     36.9              67.3             ``u_normalizer.div_stage8.quot[0]$_DFF_P_/D``       ``u_normalizer.div_stage8.side[13]$_DFF_P_/D``
``norm``          ``u_normalizer.norm_*``          34     34     321.9             70.8             ``u_normalizer.norm_coef[2]$_DFF_P_/D``             ``u_normalizer.norm_dx[2]$_DFF_P_/D``
``wb_s1``         ``u_mosaic.u_warp.wb_s1_*``      65     65     101.2             85.3             ``u_mosaic.u_warp.wb_s1_u[16]$_DFFE_PP_/D``         ``u_mosaic.u_warp.wb_s1_u[34]$_DFFE_PP_/D``
``wb_s2``         ``u_mosaic.u_warp.wb_s2_*``      48     48     231.2             65.6             ``u_mosaic.u_warp.wb_s2_inside$_DFF_P_/D``          ``u_mosaic.u_warp.wb_s2_word[6]$_DFF_P_/D``
``wb_s3``         ``u_mosaic.u_warp.wb_s3_*``      48     48     376.4             57.6             ``u_mosaic.u_warp.wb_s3_valid$_SDFF_PP0_/D``        ``u_mosaic.u_warp.wb_s3_pixel[1]$_DFF_P_/D``
``wb_s4``         ``u_mosaic.u_warp.wb_s4_*``      48     48     361.9             69.2             ``u_mosaic.u_warp.wb_s4_lane[11]$_DFF_P_/D``        ``u_mosaic.u_warp.wb_s4_stamp[0]$_DFF_P_/D``
``wb_s5``         ``u_mosaic.u_warp.wb_s5_*``      60     60     80.2              69.1             ``u_mosaic.u_warp.wb_s5_sample[0]$_DFF_P_/D``       ``u_mosaic.u_warp.wb_s5_word[2]$_DFF_P_/D``
``wb_s6``         ``u_mosaic.u_warp.wb_s6_*``      59     59     184.0             67.3             ``u_mosaic.u_warp.wb_s6_sample[21]$_DFF_P_/D``      ``u_mosaic.u_warp.wb_s6_word[7]$_DFF_P_/D``
``wb_s7``         ``u_mosaic.u_warp.wb_s7_*``      102    102    214.7             70.3             ``u_mosaic.u_warp.wb_s7_bottom[15]$_DFF_P_/D``      ``u_mosaic.u_warp.wb_s7_stamp[1]$_DFF_P_/D``
``wb_s8``         ``u_mosaic.u_warp.wb_s8_*``      46     46     25.6              66.7             ``u_mosaic.u_warp.wb_s8_bottom[10]$_DFF_P_/D``      ``u_mosaic.u_warp.wb_s8_pixel[1]$_DFF_P_/D``
``wb_s9``         ``u_mosaic.u_warp.wb_s9_*``      95     95     31.7              71.6             ``u_mosaic.u_warp.wb_s9_total[15]$_DFF_P_/D``       ``u_mosaic.u_warp.wb_s9_word[5]$_DFF_P_/D``
``wb_s10``        ``u_mosaic.u_warp.wb_s10_*``     64     64     68.8              67.3             ``u_mosaic.u_warp.wb_s10_magnitude[9]$_DFF_P_/D``   ``u_mosaic.u_warp.wb_s10_word[5]$_DFF_P_/D``
``wb_s11``        ``u_mosaic.u_warp.wb_s11_*``     148    148    72.9              66.9             ``u_mosaic.u_warp.wb_s11_partial[55]$_DFF_P_/D``    ``u_mosaic.u_warp.wb_s11_old[1]$_DFF_P_/D``
``wb_s12``        ``u_mosaic.u_warp.wb_s12_*``     91     86     218.7             67.4             ``u_mosaic.u_warp.wb_s12_sum[18]$_DFF_P_/D``        ``u_mosaic.u_warp.wb_s12_stamp[2]$_DFF_P_/D``
``wb_s13``        ``u_mosaic.u_warp.wb_s13_*``     46     46     48.5              65.4             ``u_mosaic.u_warp.wb_s13_quotient[10]$_DFF_P_/D``   ``u_mosaic.u_warp.wb_s13_word[0]$_DFF_P_/D``
``wb_s14``        ``u_mosaic.u_warp.wb_s14_*``     79     79     105.8             74.3             ``u_mosaic.u_warp.wb_s14_data[11]$_DFFE_PP_/D``     ``u_mosaic.u_warp.wb_s14_word[1]$_DFFE_PP_/D``
================  ===============================  =====  =====  ================  ===============  ==================================================  =================================================

The worst setup slack is 17.8 ps in ``mul_stage1``, and the worst hold slack is 36.7 ps in ``sqrt_stage14``.
