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
``in_stage``      ``u_normalizer.in_stage_*``      116    116    347.1             84.3             ``u_normalizer.in_stage_valid$_SDFF_PP0_/D``        ``u_normalizer.in_stage_spq[2]$_DFF_P_/D``
``mul_stage1``    ``u_normalizer.mul_stage1_*``    223    221    26.6              66.1             ``u_normalizer.mul_stage1_pp_low[17]$_DFF_P_/D``    ``u_normalizer.mul_stage1_sqq[13]$_DFF_P_/D``
``mul_stage2``    ``u_normalizer.mul_stage2_*``    108    108    32.8              73.7             ``u_normalizer.mul_stage2_var_p[28]$_DFF_P_/D``     ``u_normalizer.mul_stage2_tag[6]$_DFF_P_/D``
``mul_stage3``    ``u_normalizer.mul_stage3_*``    199    199    26.0              63.3             ``u_normalizer.mul_stage3_part0[31]$_DFF_P_/D``     ``u_normalizer.mul_stage3_num[9]$_DFF_P_/D``
``mul_stage4``    ``u_normalizer.mul_stage4_*``    109    109    29.0              65.4             ``u_normalizer.mul_stage4_product[42]$_DFF_P_/D``   ``u_normalizer.mul_stage4_num[10]$_DFF_P_/D``
``sqrt_stage1``   ``u_normalizer.sqrt_stage1.*``   110    110    345.7             61.7             ``u_normalizer.sqrt_stage1.rem[0]$_DFF_P_/D``       ``u_normalizer.sqrt_stage1.side[28]$_DFF_P_/D``
``sqrt_stage2``   ``u_normalizer.sqrt_stage2.*``   110    110    142.0             62.1             ``u_normalizer.sqrt_stage2.rem[2]$_DFF_P_/D``       ``u_normalizer.sqrt_stage2.side[27]$_DFF_P_/D``
``sqrt_stage3``   ``u_normalizer.sqrt_stage3.*``   110    110    74.3              62.3             ``u_normalizer.sqrt_stage3.rem[1]$_DFF_P_/D``       ``u_normalizer.sqrt_stage3.bits[22]$_DFF_P_/D``
``sqrt_stage4``   ``u_normalizer.sqrt_stage4.*``   110    110    75.3              62.7             ``u_normalizer.sqrt_stage4.rem[8]$_DFF_P_/D``       ``u_normalizer.sqrt_stage4.bits[23]$_DFF_P_/D``
``sqrt_stage5``   ``u_normalizer.sqrt_stage5.*``   110    110    41.1              64.7             ``u_normalizer.sqrt_stage5.rem[10]$_DFF_P_/D``      ``u_normalizer.sqrt_stage5.bits[24]$_DFF_P_/D``
``sqrt_stage6``   ``u_normalizer.sqrt_stage6.*``   110    110    36.3              62.9             ``u_normalizer.sqrt_stage6.rem[1]$_DFF_P_/D``       ``u_normalizer.sqrt_stage6.bits[25]$_DFF_P_/D``
``sqrt_stage7``   ``u_normalizer.sqrt_stage7.*``   110    110    32.0              60.3             ``u_normalizer.sqrt_stage7.rem[9]$_DFF_P_/D``       ``u_normalizer.sqrt_stage7.rem[0]$_DFF_P_/D``
``sqrt_stage8``   ``u_normalizer.sqrt_stage8.*``   110    110    27.1              63.7             ``u_normalizer.sqrt_stage8.rem[10]$_DFF_P_/D``      ``u_normalizer.sqrt_stage8.rem[3]$_DFF_P_/D``
``sqrt_stage9``   ``u_normalizer.sqrt_stage9.*``   110    110    25.5              65.1             ``u_normalizer.sqrt_stage9.rem[15]$_DFF_P_/D``      ``u_normalizer.sqrt_stage9.side[29]$_DFF_P_/D``
``sqrt_stage10``  ``u_normalizer.sqrt_stage10.*``  110    110    27.3              65.5             ``u_normalizer.sqrt_stage10.rem[16]$_DFF_P_/D``     ``u_normalizer.sqrt_stage10.rem[1]$_DFF_P_/D``
``sqrt_stage11``  ``u_normalizer.sqrt_stage11.*``  110    110    33.0              61.8             ``u_normalizer.sqrt_stage11.rem[21]$_DFF_P_/D``     ``u_normalizer.sqrt_stage11.rem[1]$_DFF_P_/D``
``sqrt_stage12``  ``u_normalizer.sqrt_stage12.*``  110    110    27.6              57.2             ``u_normalizer.sqrt_stage12.rem[16]$_DFF_P_/D``     ``u_normalizer.sqrt_stage12.root[7]$_DFF_P_/D``
``sqrt_stage13``  ``u_normalizer.sqrt_stage13.*``  110    110    29.9              59.4             ``u_normalizer.sqrt_stage13.rem[20]$_DFF_P_/D``     ``u_normalizer.sqrt_stage13.root[2]$_DFF_P_/D``
``sqrt_stage14``  ``u_normalizer.sqrt_stage14.*``  110    110    32.3              47.5             ``u_normalizer.sqrt_stage14.rem[18]$_DFF_P_/D``     ``u_normalizer.sqrt_stage14.root[3]$_DFF_P_/D``
``sqrt_stage15``  ``u_normalizer.sqrt_stage15.*``  79     79     27.4              58.2             ``u_normalizer.sqrt_stage15.root[0]$_DFF_P_/D``     ``u_normalizer.sqrt_stage15.side[36]$_DFF_P_/D``
``div_stage0``    ``u_normalizer.div_stage0_*``    127    126    68.4              73.0             ``u_normalizer.div_stage0_divisor3[30]$_DFF_P_/D``  ``u_normalizer.div_stage0_side[7]$_DFF_P_/D``
``div_stage1``    ``u_normalizer.div_stage1.*``    127    127    32.8              62.0             ``u_normalizer.div_stage1.prem[20]$_DFF_P_/D``      ``u_normalizer.div_stage1.divisor3[0]$_DFF_P_/D``
``div_stage2``    ``u_normalizer.div_stage2.*``    127    127    34.2              67.3             ``u_normalizer.div_stage2.prem[17]$_DFF_P_/D``      ``u_normalizer.div_stage2.divisor[0]$_DFF_P_/D``
``div_stage3``    ``u_normalizer.div_stage3.*``    127    127    31.1              58.1             ``u_normalizer.div_stage3.prem[17]$_DFF_P_/D``      ``u_normalizer.div_stage3.divisor3[0]$_DFF_P_/D``
``div_stage4``    ``u_normalizer.div_stage4.*``    127    127    33.5              55.8             ``u_normalizer.div_stage4.prem[25]$_DFF_P_/D``      ``u_normalizer.div_stage4.divisor[10]$_DFF_P_/D``
``div_stage5``    ``u_normalizer.div_stage5.*``    127    127    33.3              63.5             ``u_normalizer.div_stage5.prem[25]$_DFF_P_/D``      ``u_normalizer.div_stage5.divisor[7]$_DFF_P_/D``
``div_stage6``    ``u_normalizer.div_stage6.*``    127    127    42.3              67.0             ``u_normalizer.div_stage6.prem[15]$_DFF_P_/D``      ``u_normalizer.div_stage6.side[13]$_DFF_P_/D``
``div_stage7``    ``u_normalizer.div_stage7.*``    127    127    31.2              68.2             ``u_normalizer.div_stage7.prem[27]$_DFF_P_/D``      ``u_normalizer.div_stage7.divisor[3]$_DFF_P_/D``
``div_stage8``    ``u_normalizer.div_stage8.*``    35     35     31.6              70.8             ``u_normalizer.div_stage8.quot[0]$_DFF_P_/D``       ``u_normalizer.div_stage8.side[15]$_DFF_P_/D``
``norm``          ``u_normalizer.norm_*``          34     34     313.9             72.8             ``u_normalizer.norm_coef[0]$_DFF_P_/D``             ``u_normalizer.norm_patch[5]$_DFF_P_/D``
``wb_s1``         ``u_mosaic.u_warp.wb_s1_*``      65     65     112.7             88.8             ``u_mosaic.u_warp.wb_s1_v[31]$_DFFE_PP_/D``         ``u_mosaic.u_warp.wb_s1_u[26]$_DFFE_PP_/D``
``wb_s2``         ``u_mosaic.u_warp.wb_s2_*``      48     48     187.0             72.2             ``u_mosaic.u_warp.wb_s2_inside$_DFF_P_/D``          ``u_mosaic.u_warp.wb_s2_word[7]$_DFF_P_/D``
``wb_s3``         ``u_mosaic.u_warp.wb_s3_*``      48     48     418.1             58.2             ``u_mosaic.u_warp.wb_s3_valid$_SDFF_PP0_/D``        ``u_mosaic.u_warp.wb_s3_lane[2]$_DFF_P_/D``
``wb_s4``         ``u_mosaic.u_warp.wb_s4_*``      48     48     405.5             68.7             ``u_mosaic.u_warp.wb_s4_fv[3]$_DFF_P_/D``           ``u_mosaic.u_warp.wb_s4_word[5]$_DFF_P_/D``
``wb_s5``         ``u_mosaic.u_warp.wb_s5_*``      60     60     59.9              63.5             ``u_mosaic.u_warp.wb_s5_sample[6]$_DFF_P_/D``       ``u_mosaic.u_warp.wb_s5_word[4]$_DFF_P_/D``
``wb_s6``         ``u_mosaic.u_warp.wb_s6_*``      59     59     153.5             66.7             ``u_mosaic.u_warp.wb_s6_sample[7]$_DFF_P_/D``       ``u_mosaic.u_warp.wb_s6_stamp[2]$_DFF_P_/D``
``wb_s7``         ``u_mosaic.u_warp.wb_s7_*``      102    102    265.4             68.8             ``u_mosaic.u_warp.wb_s7_bottom[22]$_DFF_P_/D``      ``u_mosaic.u_warp.wb_s7_stamp[1]$_DFF_P_/D``
``wb_s8``         ``u_mosaic.u_warp.wb_s8_*``      46     46     41.6              60.3             ``u_mosaic.u_warp.wb_s8_top[10]$_DFF_P_/D``         ``u_mosaic.u_warp.wb_s8_fu[3]$_DFF_P_/D``
``wb_s9``         ``u_mosaic.u_warp.wb_s9_*``      95     95     31.5              67.4             ``u_mosaic.u_warp.wb_s9_total[14]$_DFF_P_/D``       ``u_mosaic.u_warp.wb_s9_stamp[3]$_DFF_P_/D``
``wb_s10``        ``u_mosaic.u_warp.wb_s10_*``     64     64     57.2              64.4             ``u_mosaic.u_warp.wb_s10_magnitude[9]$_DFF_P_/D``   ``u_mosaic.u_warp.wb_s10_old[4]$_DFF_P_/D``
``wb_s11``        ``u_mosaic.u_warp.wb_s11_*``     148    148    67.7              67.2             ``u_mosaic.u_warp.wb_s11_partial[112]$_DFF_P_/D``   ``u_mosaic.u_warp.wb_s11_old[11]$_DFF_P_/D``
``wb_s12``        ``u_mosaic.u_warp.wb_s12_*``     91     86     215.1             66.7             ``u_mosaic.u_warp.wb_s12_sum[14]$_DFF_P_/D``        ``u_mosaic.u_warp.wb_s12_buffer$_DFF_P_/D``
``wb_s13``        ``u_mosaic.u_warp.wb_s13_*``     46     46     40.6              70.3             ``u_mosaic.u_warp.wb_s13_quotient[10]$_DFF_P_/D``   ``u_mosaic.u_warp.wb_s13_word[1]$_DFF_P_/D``
``wb_s14``        ``u_mosaic.u_warp.wb_s14_*``     79     79     77.3              75.8             ``u_mosaic.u_warp.wb_s14_data[62]$_DFFE_PP_/D``     ``u_mosaic.u_warp.wb_s14_stamp[2]$_DFFE_PP_/D``
================  ===============================  =====  =====  ================  ===============  ==================================================  =================================================

The worst setup slack is 25.5 ps in ``sqrt_stage9``, and the worst hold slack is 47.5 ps in ``sqrt_stage14``.
