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
``in_stage``      ``u_normalizer.in_stage_*``      116    116    350.6             65.6             ``u_normalizer.in_stage_valid$_SDFF_PP0_/D``        ``u_normalizer.in_stage_spp[21]$_DFF_P_/D``
``mul_stage1``    ``u_normalizer.mul_stage1_*``    223    221    42.5              63.6             ``u_normalizer.mul_stage1_pq_low[23]$_DFF_P_/D``    ``u_normalizer.mul_stage1_tag[5]$_DFF_P_/D``
``mul_stage2``    ``u_normalizer.mul_stage2_*``    108    108    51.5              67.9             ``u_normalizer.mul_stage2_var_q[29]$_DFF_P_/D``     ``u_normalizer.mul_stage2_tag[10]$_DFF_P_/D``
``mul_stage3``    ``u_normalizer.mul_stage3_*``    199    199    39.3              69.1             ``u_normalizer.mul_stage3_part2[23]$_DFF_P_/D``     ``u_normalizer.mul_stage3_tag[6]$_DFF_P_/D``
``mul_stage4``    ``u_normalizer.mul_stage4_*``    109    109    75.4              60.3             ``u_normalizer.mul_stage4_product[59]$_DFF_P_/D``   ``u_normalizer.mul_stage4_product[1]$_DFF_P_/D``
``sqrt_stage1``   ``u_normalizer.sqrt_stage1.*``   110    110    367.6             64.0             ``u_normalizer.sqrt_stage1.valid$_SDFF_PP0_/D``     ``u_normalizer.sqrt_stage1.bits[2]$_DFF_P_/D``
``sqrt_stage2``   ``u_normalizer.sqrt_stage2.*``   110    110    162.0             67.2             ``u_normalizer.sqrt_stage2.rem[2]$_DFF_P_/D``       ``u_normalizer.sqrt_stage2.side[47]$_DFF_P_/D``
``sqrt_stage3``   ``u_normalizer.sqrt_stage3.*``   110    110    71.2              67.7             ``u_normalizer.sqrt_stage3.rem[2]$_DFF_P_/D``       ``u_normalizer.sqrt_stage3.side[15]$_DFF_P_/D``
``sqrt_stage4``   ``u_normalizer.sqrt_stage4.*``   110    110    96.8              65.2             ``u_normalizer.sqrt_stage4.rem[4]$_DFF_P_/D``       ``u_normalizer.sqrt_stage4.bits[43]$_DFF_P_/D``
``sqrt_stage5``   ``u_normalizer.sqrt_stage5.*``   110    110    88.5              57.0             ``u_normalizer.sqrt_stage5.rem[10]$_DFF_P_/D``      ``u_normalizer.sqrt_stage5.rem[2]$_DFF_P_/D``
``sqrt_stage6``   ``u_normalizer.sqrt_stage6.*``   110    110    75.1              63.1             ``u_normalizer.sqrt_stage6.rem[2]$_DFF_P_/D``       ``u_normalizer.sqrt_stage6.bits[20]$_DFF_P_/D``
``sqrt_stage7``   ``u_normalizer.sqrt_stage7.*``   110    110    71.0              56.5             ``u_normalizer.sqrt_stage7.rem[1]$_DFF_P_/D``       ``u_normalizer.sqrt_stage7.rem[1]$_DFF_P_/D``
``sqrt_stage8``   ``u_normalizer.sqrt_stage8.*``   110    110    61.0              67.2             ``u_normalizer.sqrt_stage8.rem[11]$_DFF_P_/D``      ``u_normalizer.sqrt_stage8.root[2]$_DFF_P_/D``
``sqrt_stage9``   ``u_normalizer.sqrt_stage9.*``   110    110    51.5              65.4             ``u_normalizer.sqrt_stage9.rem[6]$_DFF_P_/D``       ``u_normalizer.sqrt_stage9.side[44]$_DFF_P_/D``
``sqrt_stage10``  ``u_normalizer.sqrt_stage10.*``  110    110    54.1              64.0             ``u_normalizer.sqrt_stage10.rem[18]$_DFF_P_/D``     ``u_normalizer.sqrt_stage10.root[2]$_DFF_P_/D``
``sqrt_stage11``  ``u_normalizer.sqrt_stage11.*``  110    110    58.4              41.7             ``u_normalizer.sqrt_stage11.rem[17]$_DFF_P_/D``     ``u_normalizer.sqrt_stage11.root[3]$_DFF_P_/D``
``sqrt_stage12``  ``u_normalizer.sqrt_stage12.*``  110    110    56.2              55.1             ``u_normalizer.sqrt_stage12.rem[1]$_DFF_P_/D``      ``u_normalizer.sqrt_stage12.root[3]$_DFF_P_/D``
``sqrt_stage13``  ``u_normalizer.sqrt_stage13.*``  110    110    48.7              55.9             ``u_normalizer.sqrt_stage13.rem[13]$_DFF_P_/D``     ``u_normalizer.sqrt_stage13.root[5]$_DFF_P_/D``
``sqrt_stage14``  ``u_normalizer.sqrt_stage14.*``  110    110    66.1              60.0             ``u_normalizer.sqrt_stage14.rem[24]$_DFF_P_/D``     ``u_normalizer.sqrt_stage14.side[40]$_DFF_P_/D``
``sqrt_stage15``  ``u_normalizer.sqrt_stage15.*``  79     79     79.3              61.2             ``u_normalizer.sqrt_stage15.root[1]$_DFF_P_/D``     ``u_normalizer.sqrt_stage15.side[16]$_DFF_P_/D``
``div_stage0``    ``u_normalizer.div_stage0_*``    127    126    90.4              65.6             ``u_normalizer.div_stage0_divisor3[30]$_DFF_P_/D``  ``u_normalizer.div_stage0_side[12]$_DFF_P_/D``
``div_stage1``    ``u_normalizer.div_stage1.*``    127    127    87.8              65.2             ``u_normalizer.div_stage1.prem[14]$_DFF_P_/D``      ``u_normalizer.div_stage1.side[10]$_DFF_P_/D``
``div_stage2``    ``u_normalizer.div_stage2.*``    127    127    59.7              69.5             ``u_normalizer.div_stage2.prem[27]$_DFF_P_/D``      ``u_normalizer.div_stage2.prem[3]$_DFF_P_/D``
``div_stage3``    ``u_normalizer.div_stage3.*``    127    127    76.4              63.7             ``u_normalizer.div_stage3.prem[0]$_DFF_P_/D``       ``u_normalizer.div_stage3.divisor[0]$_DFF_P_/D``
``div_stage4``    ``u_normalizer.div_stage4.*``    127    127    71.1              67.9             ``u_normalizer.div_stage4.prem[25]$_DFF_P_/D``      ``u_normalizer.div_stage4.divisor[1]$_DFF_P_/D``
``div_stage5``    ``u_normalizer.div_stage5.*``    127    127    48.2              61.3             ``u_normalizer.div_stage5.prem[24]$_DFF_P_/D``      ``u_normalizer.div_stage5.divisor3[0]$_DFF_P_/D``
``div_stage6``    ``u_normalizer.div_stage6.*``    127    127    60.4              56.0             ``u_normalizer.div_stage6.prem[15]$_DFF_P_/D``      ``u_normalizer.div_stage6.divisor3[0]$_DFF_P_/D``
``div_stage7``    ``u_normalizer.div_stage7.*``    127    127    69.1              66.0             ``u_normalizer.div_stage7.prem[24]$_DFF_P_/D``      ``u_normalizer.div_stage7.quot[11]$_DFF_P_/D``
``div_stage8``    ``u_normalizer.div_stage8.*``    35     35     69.2              67.7             ``u_normalizer.div_stage8.quot[0]$_DFF_P_/D``       ``u_normalizer.div_stage8.side[14]$_DFF_P_/D``
``norm``          ``u_normalizer.norm_*``          34     34     254.3             74.9             ``u_normalizer.norm_valid$_SDFF_PP0_/D``            ``u_normalizer.norm_dx[2]$_DFF_P_/D``
``wb_s1``         ``u_mosaic.u_warp.wb_s1_*``      65     65     129.4             86.4             ``u_mosaic.u_warp.wb_s1_u[34]$_DFFE_PP_/D``         ``u_mosaic.u_warp.wb_s1_v[30]$_DFFE_PP_/D``
``wb_s2``         ``u_mosaic.u_warp.wb_s2_*``      48     48     262.2             75.3             ``u_mosaic.u_warp.wb_s2_inside$_DFF_P_/D``          ``u_mosaic.u_warp.wb_s2_word[0]$_DFF_P_/D``
``wb_s3``         ``u_mosaic.u_warp.wb_s3_*``      48     48     386.5             69.5             ``u_mosaic.u_warp.wb_s3_lane[12]$_DFF_P_/D``        ``u_mosaic.u_warp.wb_s3_lane[11]$_DFF_P_/D``
``wb_s4``         ``u_mosaic.u_warp.wb_s4_*``      48     48     372.1             73.5             ``u_mosaic.u_warp.wb_s4_lane[11]$_DFF_P_/D``        ``u_mosaic.u_warp.wb_s4_word[1]$_DFF_P_/D``
``wb_s5``         ``u_mosaic.u_warp.wb_s5_*``      60     60     79.6              60.4             ``u_mosaic.u_warp.wb_s5_sample[8]$_DFF_P_/D``       ``u_mosaic.u_warp.wb_s5_stamp[2]$_DFF_P_/D``
``wb_s6``         ``u_mosaic.u_warp.wb_s6_*``      59     59     165.3             61.7             ``u_mosaic.u_warp.wb_s6_sample[16]$_DFF_P_/D``      ``u_mosaic.u_warp.wb_s6_stamp[4]$_DFF_P_/D``
``wb_s7``         ``u_mosaic.u_warp.wb_s7_*``      102    102    220.4             74.6             ``u_mosaic.u_warp.wb_s7_bottom[23]$_DFF_P_/D``      ``u_mosaic.u_warp.wb_s7_stamp[0]$_DFF_P_/D``
``wb_s8``         ``u_mosaic.u_warp.wb_s8_*``      46     46     72.7              63.6             ``u_mosaic.u_warp.wb_s8_bottom[10]$_DFF_P_/D``      ``u_mosaic.u_warp.wb_s8_fu[0]$_DFF_P_/D``
``wb_s9``         ``u_mosaic.u_warp.wb_s9_*``      95     95     67.1              66.6             ``u_mosaic.u_warp.wb_s9_total[14]$_DFF_P_/D``       ``u_mosaic.u_warp.wb_s9_stamp[4]$_DFF_P_/D``
``wb_s10``        ``u_mosaic.u_warp.wb_s10_*``     64     64     101.6             67.5             ``u_mosaic.u_warp.wb_s10_magnitude[4]$_DFF_P_/D``   ``u_mosaic.u_warp.wb_s10_stamp[1]$_DFF_P_/D``
``wb_s11``        ``u_mosaic.u_warp.wb_s11_*``     148    148    76.9              60.6             ``u_mosaic.u_warp.wb_s11_partial[93]$_DFF_P_/D``    ``u_mosaic.u_warp.wb_s11_old[0]$_DFF_P_/D``
``wb_s12``        ``u_mosaic.u_warp.wb_s12_*``     91     86     203.6             58.5             ``u_mosaic.u_warp.wb_s12_sum[14]$_DFF_P_/D``        ``u_mosaic.u_warp.wb_s12_old[6]$_DFF_P_/D``
``wb_s13``        ``u_mosaic.u_warp.wb_s13_*``     46     46     90.8              66.9             ``u_mosaic.u_warp.wb_s13_quotient[10]$_DFF_P_/D``   ``u_mosaic.u_warp.wb_s13_old[7]$_DFF_P_/D``
``wb_s14``        ``u_mosaic.u_warp.wb_s14_*``     79     79     86.9              78.8             ``u_mosaic.u_warp.wb_s14_data[62]$_DFFE_PP_/D``     ``u_mosaic.u_warp.wb_s14_stamp[0]$_DFFE_PP_/D``
================  ===============================  =====  =====  ================  ===============  ==================================================  =================================================

The worst setup slack is 39.3 ps in ``mul_stage3``, and the worst hold slack is 41.7 ps in ``sqrt_stage11``.
