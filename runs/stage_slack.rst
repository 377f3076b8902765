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
flow/stage_slack.py, from ``build/flow/rev2/efov.odb`` and ``build/flow/rev2/efov.spef``.

================  ===============================  =====  =====  ================  ===============  ==================================================  =================================================
Stage             Registers                        Count  Timed  Worst setup (ps)  Worst hold (ps)  Setup endpoint                                      Hold endpoint
================  ===============================  =====  =====  ================  ===============  ==================================================  =================================================
``in_stage``      ``u_normalizer.in_stage_*``      116    116    306.3             58.8             ``u_normalizer.in_stage_valid$_SDFF_PP0_/D``        ``u_normalizer.in_stage_tag[6]$_DFF_P_/D``
``mul_stage1``    ``u_normalizer.mul_stage1_*``    223    221    22.2              56.7             ``u_normalizer.mul_stage1_pq_high[16]$_DFF_P_/D``   ``u_normalizer.mul_stage1_pp_low[0]$_DFF_P_/D``
``mul_stage2``    ``u_normalizer.mul_stage2_*``    108    108    19.3              65.2             ``u_normalizer.mul_stage2_num[30]$_DFF_P_/D``       ``u_normalizer.mul_stage2_var_q[0]$_DFF_P_/D``
``mul_stage3``    ``u_normalizer.mul_stage3_*``    199    199    17.6              63.3             ``u_normalizer.mul_stage3_part3[31]$_DFF_P_/D``     ``u_normalizer.mul_stage3_num[16]$_DFF_P_/D``
``mul_stage4``    ``u_normalizer.mul_stage4_*``    109    109    26.3              64.3             ``u_normalizer.mul_stage4_product[51]$_DFF_P_/D``   ``u_normalizer.mul_stage4_tag[10]$_DFF_P_/D``
``sqrt_stage1``   ``u_normalizer.sqrt_stage1.*``   110    110    316.8             62.0             ``u_normalizer.sqrt_stage1.valid$_SDFF_PP0_/D``     ``u_normalizer.sqrt_stage1.side[9]$_DFF_P_/D``
``sqrt_stage2``   ``u_normalizer.sqrt_stage2.*``   110    110    149.2             65.4             ``u_normalizer.sqrt_stage2.rem[3]$_DFF_P_/D``       ``u_normalizer.sqrt_stage2.side[25]$_DFF_P_/D``
``sqrt_stage3``   ``u_normalizer.sqrt_stage3.*``   110    110    80.5              60.9             ``u_normalizer.sqrt_stage3.rem[4]$_DFF_P_/D``       ``u_normalizer.sqrt_stage3.side[17]$_DFF_P_/D``
``sqrt_stage4``   ``u_normalizer.sqrt_stage4.*``   110    110    42.5              63.1             ``u_normalizer.sqrt_stage4.rem[1]$_DFF_P_/D``       ``u_normalizer.sqrt_stage4.side[22]$_DFF_P_/D``
``sqrt_stage5``   ``u_normalizer.sqrt_stage5.*``   110    110    36.4              59.5             ``u_normalizer.sqrt_stage5.rem[1]$_DFF_P_/D``       ``u_normalizer.sqrt_stage5.side[18]$_DFF_P_/D``
``sqrt_stage6``   ``u_normalizer.sqrt_stage6.*``   110    110    26.9              56.3             ``u_normalizer.sqrt_stage6.rem[1]$_DFF_P_/D``       ``u_normalizer.sqrt_stage6.rem[1]$_DFF_P_/D``
``sqrt_stage7``   ``u_normalizer.sqrt_stage7.*``   110    110    20.1              49.4             ``u_normalizer.sqrt_stage7.rem[13]$_DFF_P_/D``      ``u_normalizer.sqrt_stage7.root[2]$_DFF_P_/D``
``sqrt_stage8``   ``u_normalizer.sqrt_stage8.*``   110    110    25.0              65.8             ``u_normalizer.sqrt_stage8.rem[7]$_DFF_P_/D``       ``u_normalizer.sqrt_stage8.bits[17]$_DFF_P_/D``
``sqrt_stage9``   ``u_normalizer.sqrt_stage9.*``   110    110    25.5              67.0             ``u_normalizer.sqrt_stage9.rem[17]$_DFF_P_/D``      ``u_normalizer.sqrt_stage9.side[45]$_DFF_P_/D``
``sqrt_stage10``  ``u_normalizer.sqrt_stage10.*``  110    110    23.1              56.0             ``u_normalizer.sqrt_stage10.rem[7]$_DFF_P_/D``      ``u_normalizer.sqrt_stage10.rem[2]$_DFF_P_/D``
``sqrt_stage11``  ``u_normalizer.sqrt_stage11.*``  110    110    18.4              61.5             ``u_normalizer.sqrt_stage11.rem[10]$_DFF_P_/D``     ``u_normalizer.sqrt_stage11.root[2]$_DFF_P_/D``
``sqrt_stage12``  ``u_normalizer.sqrt_stage12.*``  110    110    19.7              46.0             ``u_normalizer.sqrt_stage12.rem[23]$_DFF_P_/D``     ``u_normalizer.sqrt_stage12.root[3]$_DFF_P_/D``
``sqrt_stage13``  ``u_normalizer.sqrt_stage13.*``  110    110    20.7              55.2             ``u_normalizer.sqrt_stage13.rem[17]$_DFF_P_/D``     ``u_normalizer.sqrt_stage13.root[4]$_DFF_P_/D``
``sqrt_stage14``  ``u_normalizer.sqrt_stage14.*``  110    110    22.8              36.8             ``u_normalizer.sqrt_stage14.rem[18]$_DFF_P_/D``     ``u_normalizer.sqrt_stage14.root[2]$_DFF_P_/D``
``sqrt_stage15``  ``u_normalizer.sqrt_stage15.*``  79     79     36.8              68.0             ``u_normalizer.sqrt_stage15.root[0]$_DFF_P_/D``     ``u_normalizer.sqrt_stage15.side[25]$_DFF_P_/D``
``div_stage0``    ``u_normalizer.div_stage0_*``    127    126    84.8              69.0             ``u_normalizer.div_stage0_divisor3[20]$_DFF_P_/D``  ``u_normalizer.div_stage0_side[2]$_DFF_P_/D``
``div_stage1``    ``u_normalizer.div_stage1.*``    127    127    16.2              59.1             ``u_normalizer.div_stage1.prem[25]$_DFF_P_/D``      ``u_normalizer.div_stage1.divisor3[1]$_DFF_P_/D``
``div_stage2``    ``u_normalizer.div_stage2.*``    127    127    22.7              56.1             ``u_normalizer.div_stage2.prem[29]$_DFF_P_/D``      ``u_normalizer.div_stage2.divisor[0]$_DFF_P_/D``
``div_stage3``    ``u_normalizer.div_stage3.*``    127    127    21.7              59.3             ``u_normalizer.div_stage3.prem[24]$_DFF_P_/D``      ``u_normalizer.div_stage3.divisor3[0]$_DFF_P_/D``
``div_stage4``    ``u_normalizer.div_stage4.*``    127    127    19.6              61.7             ``u_normalizer.div_stage4.prem[24]$_DFF_P_/D``      ``u_normalizer.div_stage4.bits[7]$_DFF_P_/D``
``div_stage5``    ``u_normalizer.div_stage5.*``    127    127    21.6              68.3             ``u_normalizer.div_stage5.prem[27]$_DFF_P_/D``      ``u_normalizer.div_stage5.side[0]$_DFF_P_/D``
``div_stage6``    ``u_normalizer.div_stage6.*``    127    127    26.6              64.1             ``u_normalizer.div_stage6.prem[28]$_DFF_P_/D``      ``u_normalizer.div_stage6.side[17]$_DFF_P_/D``
``div_stage7``    ``u_normalizer.div_stage7.*``    127    127    18.9              68.1             ``u_normalizer.div_stage7.prem[26]$_DFF_P_/D``      ``u_normalizer.div_stage7.side[12]$_DFF_P_/D``
``div_stage8``    ``u_normalizer.div_stage8.*``    35     35     19.0              67.1             ``u_normalizer.div_stage8.quot[0]$_DFF_P_/D``       ``u_normalizer.div_stage8.side[14]$_DFF_P_/D``
``norm``          ``u_normalizer.norm_*``          34     34     297.3             71.7             ``u_normalizer.norm_coef[2]$_DFF_P_/D``             ``u_normalizer.norm_dx[4]$_DFF_P_/D``
``wb_s1``         ``u_mosaic.u_warp.wb_s1_*``      65     65     149.6             90.6             ``u_mosaic.u_warp.wb_s1_v[23]$_DFFE_PP_/D``         ``u_mosaic.u_warp.wb_s1_u[33]$_DFFE_PP_/D``
``wb_s2``         ``u_mosaic.u_warp.wb_s2_*``      48     48     231.2             68.5             ``u_mosaic.u_warp.wb_s2_inside$_DFF_P_/D``          ``u_mosaic.u_warp.wb_s2_fu[3]$_DFF_P_/D``
``wb_s3``         ``u_mosaic.u_warp.wb_s3_*``      48     48     330.5             66.7             ``u_mosaic.u_warp.wb_s3_valid$_SDFF_PP0_/D``        ``u_mosaic.u_warp.wb_s3_lane[8]$_DFF_P_/D``
``wb_s4``         ``u_mosaic.u_warp.wb_s4_*``      48     48     330.8             68.6             ``u_mosaic.u_warp.wb_s4_valid$_SDFF_PP0_/D``        ``u_mosaic.u_warp.wb_s4_stamp[3]$_DFF_P_/D``
``wb_s5``         ``u_mosaic.u_warp.wb_s5_*``      60     60     38.6              67.8             ``u_mosaic.u_warp.wb_s5_sample[3]$_DFF_P_/D``       ``u_mosaic.u_warp.wb_s5_stamp[4]$_DFF_P_/D``
``wb_s6``         ``u_mosaic.u_warp.wb_s6_*``      59     59     149.8             72.4             ``u_mosaic.u_warp.wb_s6_sample[4]$_DFF_P_/D``       ``u_mosaic.u_warp.wb_s6_word[1]$_DFF_P_/D``
``wb_s7``         ``u_mosaic.u_warp.wb_s7_*``      102    102    251.8             70.1             ``u_mosaic.u_warp.wb_s7_valid$_SDFF_PP0_/D``        ``u_mosaic.u_warp.wb_s7_stamp[4]$_DFF_P_/D``
``wb_s8``         ``u_mosaic.u_warp.wb_s8_*``      46     46     26.0              68.7             ``u_mosaic.u_warp.wb_s8_bottom[10]$_DFF_P_/D``      ``u_mosaic.u_warp.wb_s8_stamp[0]$_DFF_P_/D``
``wb_s9``         ``u_mosaic.u_warp.wb_s9_*``      95     95     43.5              62.6             ``u_mosaic.u_warp.wb_s9_total[11]$_DFF_P_/D``       ``u_mosaic.u_warp.wb_s9_stamp[0]$_DFF_P_/D``
``wb_s10``        ``u_mosaic.u_warp.wb_s10_*``     64     64     33.1              73.2             ``u_mosaic.u_warp.wb_s10_magnitude[11]$_DFF_P_/D``  ``u_mosaic.u_warp.wb_s10_word[2]$_DFF_P_/D``
``wb_s11``        ``u_mosaic.u_warp.wb_s11_*``     148    148    46.0              62.3             ``u_mosaic.u_warp.wb_s11_partial[93]$_DFF_P_/D``    ``u_mosaic.u_warp.wb_s11_stamp[4]$_DFF_P_/D``
``wb_s12``        ``u_mosaic.u_warp.wb_s12_*``     91     86     216.4             64.5             ``u_mosaic.u_warp.wb_s12_sum[16]$_DFF_P_/D``        ``u_mosaic.u_warp.wb_s12_old[15]$_DFF_P_/D``
``wb_s13``        ``u_mosaic.u_warp.wb_s13_*``     46     46     31.9              61.9             ``u_mosaic.u_warp.wb_s13_quotient[10]$_DFF_P_/D``   ``u_mosaic.u_warp.wb_s13_old[11]$_DFF_P_/D``
``wb_s14``        ``u_mosaic.u_warp.wb_s14_*``     79     79     109.2             77.5             ``u_mosaic.u_warp.wb_s14_data[47]$_DFFE_PP_/D``     ``u_mosaic.u_warp.wb_s14_word[5]$_DFFE_PP_/D``
================  ===============================  =====  =====  ================  ===============  ==================================================  =================================================

The worst setup slack is 16.2 ps in ``div_stage1``, and the worst hold slack is 36.8 ps in ``sqrt_stage14``.
