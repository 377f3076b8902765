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
This copy was made with ``make stage-slack`` from the final layout at
``LANES`` = 16 (the database of run cts-6, built again at commit 60a1c93).

================  ===============================  =====  =====  ================  ===============  ==================================================  =================================================
Stage             Registers                        Count  Timed  Worst setup (ps)  Worst hold (ps)  Setup endpoint                                      Hold endpoint
================  ===============================  =====  =====  ================  ===============  ==================================================  =================================================
``in_stage``      ``u_normalizer.in_stage_*``      116    116    254.5             59.6             ``u_normalizer.in_stage_valid$_SDFF_PP0_/D``        ``u_normalizer.in_stage_tag[14]$_DFF_P_/D``
``mul_stage1``    ``u_normalizer.mul_stage1_*``    223    221    27.9              59.6             ``u_normalizer.mul_stage1_pp_high[12]$_DFF_P_/D``   ``u_normalizer.mul_stage1_qq_low[0]$_DFF_P_/D``
``mul_stage2``    ``u_normalizer.mul_stage2_*``    108    108    30.3              65.3             ``u_normalizer.mul_stage2_var_p[28]$_DFF_P_/D``     ``u_normalizer.mul_stage2_tag[6]$_DFF_P_/D``
``mul_stage3``    ``u_normalizer.mul_stage3_*``    199    199    24.9              63.0             ``u_normalizer.mul_stage3_part2[32]$_DFF_P_/D``     ``u_normalizer.mul_stage3_tag[9]$_DFF_P_/D``
``mul_stage4``    ``u_normalizer.mul_stage4_*``    109    109    37.8              61.7             ``u_normalizer.mul_stage4_product[52]$_DFF_P_/D``   ``u_normalizer.mul_stage4_product[5]$_DFF_P_/D``
``sqrt_stage1``   ``u_normalizer.sqrt_stage1.*``   110    110    264.2             62.1             ``u_normalizer.sqrt_stage1.valid$_SDFF_PP0_/D``     ``u_normalizer.sqrt_stage1.side[29]$_DFF_P_/D``
``sqrt_stage2``   ``u_normalizer.sqrt_stage2.*``   110    110    122.1             59.3             ``u_normalizer.sqrt_stage2.rem[2]$_DFF_P_/D``       ``u_normalizer.sqrt_stage2.side[29]$_DFF_P_/D``
``sqrt_stage3``   ``u_normalizer.sqrt_stage3.*``   110    110    81.7              58.5             ``u_normalizer.sqrt_stage3.rem[1]$_DFF_P_/D``       ``u_normalizer.sqrt_stage3.side[13]$_DFF_P_/D``
``sqrt_stage4``   ``u_normalizer.sqrt_stage4.*``   110    110    50.5              60.9             ``u_normalizer.sqrt_stage4.rem[1]$_DFF_P_/D``       ``u_normalizer.sqrt_stage4.bits[4]$_DFF_P_/D``
``sqrt_stage5``   ``u_normalizer.sqrt_stage5.*``   110    110    39.0              58.5             ``u_normalizer.sqrt_stage5.rem[8]$_DFF_P_/D``       ``u_normalizer.sqrt_stage5.side[11]$_DFF_P_/D``
``sqrt_stage6``   ``u_normalizer.sqrt_stage6.*``   110    110    37.0              58.0             ``u_normalizer.sqrt_stage6.rem[9]$_DFF_P_/D``       ``u_normalizer.sqrt_stage6.side[5]$_DFF_P_/D``
``sqrt_stage7``   ``u_normalizer.sqrt_stage7.*``   110    110    35.0              58.3             ``u_normalizer.sqrt_stage7.rem[6]$_DFF_P_/D``       ``u_normalizer.sqrt_stage7.side[46]$_DFF_P_/D``
``sqrt_stage8``   ``u_normalizer.sqrt_stage8.*``   110    110    37.3              46.8             ``u_normalizer.sqrt_stage8.rem[2]$_DFF_P_/D``       ``u_normalizer.sqrt_stage8.root[2]$_DFF_P_/D``
``sqrt_stage9``   ``u_normalizer.sqrt_stage9.*``   110    110    27.8              62.4             ``u_normalizer.sqrt_stage9.rem[14]$_DFF_P_/D``      ``u_normalizer.sqrt_stage9.side[0]$_DFF_P_/D``
``sqrt_stage10``  ``u_normalizer.sqrt_stage10.*``  110    110    24.1              60.8             ``u_normalizer.sqrt_stage10.rem[15]$_DFF_P_/D``     ``u_normalizer.sqrt_stage10.bits[10]$_DFF_P_/D``
``sqrt_stage11``  ``u_normalizer.sqrt_stage11.*``  110    110    31.1              47.9             ``u_normalizer.sqrt_stage11.rem[0]$_DFF_P_/D``      ``u_normalizer.sqrt_stage11.rem[1]$_DFF_P_/D``
``sqrt_stage12``  ``u_normalizer.sqrt_stage12.*``  110    110    19.0              56.7             ``u_normalizer.sqrt_stage12.rem[21]$_DFF_P_/D``     ``u_normalizer.sqrt_stage12.root[2]$_DFF_P_/D``
``sqrt_stage13``  ``u_normalizer.sqrt_stage13.*``  110    110    40.0              51.6             ``u_normalizer.sqrt_stage13.rem[6]$_DFF_P_/D``      ``u_normalizer.sqrt_stage13.root[3]$_DFF_P_/D``
``sqrt_stage14``  ``u_normalizer.sqrt_stage14.*``  110    110    19.7              59.4             ``u_normalizer.sqrt_stage14.rem[23]$_DFF_P_/D``     ``u_normalizer.sqrt_stage14.side[44]$_DFF_P_/D``
``sqrt_stage15``  ``u_normalizer.sqrt_stage15.*``  79     79     37.3              57.2             ``u_normalizer.sqrt_stage15.root[0]$_DFF_P_/D``     ``u_normalizer.sqrt_stage15.side[31]$_DFF_P_/D``
``div_stage0``    ``u_normalizer.div_stage0_*``    127    126    68.5              62.8             ``u_normalizer.div_stage0_divisor3[30]$_DFF_P_/D``  ``u_normalizer.div_stage0_side[5]$_DFF_P_/D``
``div_stage1``    ``u_normalizer.div_stage1.*``    127    127    26.7              47.7             ``u_normalizer.div_stage1.prem[14]$_DFF_P_/D``      ``u_normalizer.div_stage1.divisor[4]$_DFF_P_/D``
``div_stage2``    ``u_normalizer.div_stage2.*``    127    127    33.7              62.1             ``u_normalizer.div_stage2.prem[25]$_DFF_P_/D``      ``u_normalizer.div_stage2.divisor3[0]$_DFF_P_/D``
``div_stage3``    ``u_normalizer.div_stage3.*``    127    127    13.9              52.7             ``u_normalizer.div_stage3.prem[17]$_DFF_P_/D``      ``u_normalizer.div_stage3.divisor[0]$_DFF_P_/D``
``div_stage4``    ``u_normalizer.div_stage4.*``    127    127    31.6              58.7             ``u_normalizer.div_stage4.prem[26]$_DFF_P_/D``      ``u_normalizer.div_stage4.divisor[0]$_DFF_P_/D``
``div_stage5``    ``u_normalizer.div_stage5.*``    127    127    33.5              54.3             ``u_normalizer.div_stage5.prem[26]$_DFF_P_/D``      ``u_normalizer.div_stage5.divisor[9]$_DFF_P_/D``
``div_stage6``    ``u_normalizer.div_stage6.*``    127    127    30.7              56.4             ``u_normalizer.div_stage6.prem[20]$_DFF_P_/D``      ``u_normalizer.div_stage6.divisor3[0]$_DFF_P_/D``
``div_stage7``    ``u_normalizer.div_stage7.*``    127    127    32.1              56.8             ``u_normalizer.div_stage7.prem[15]$_DFF_P_/D``      ``u_normalizer.div_stage7.divisor3[0]$_DFF_P_/D``
``div_stage8``    ``u_normalizer.div_stage8.*``    35     35     24.0              61.4             ``u_normalizer.div_stage8.quot[0]$_DFF_P_/D``       ``u_normalizer.div_stage8.quot[5]$_DFF_P_/D``
``norm``          ``u_normalizer.norm_*``          34     34     322.0             67.8             ``u_normalizer.norm_coef[9]$_DFF_P_/D``             ``u_normalizer.norm_patch[0]$_DFF_P_/D``
``wb_s1``         ``u_mosaic.u_warp.wb_s1_*``      65     65     100.9             89.4             ``u_mosaic.u_warp.wb_s1_v[30]$_DFFE_PP_/D``         ``u_mosaic.u_warp.wb_s1_u[30]$_DFFE_PP_/D``
``wb_s2``         ``u_mosaic.u_warp.wb_s2_*``      48     48     150.4             72.9             ``u_mosaic.u_warp.wb_s2_inside$_DFF_P_/D``          ``u_mosaic.u_warp.wb_s2_stamp[3]$_DFF_P_/D``
``wb_s3``         ``u_mosaic.u_warp.wb_s3_*``      48     48     365.6             65.9             ``u_mosaic.u_warp.wb_s3_valid$_SDFF_PP0_/D``        ``u_mosaic.u_warp.wb_s3_buffer$_DFF_P_/D``
``wb_s4``         ``u_mosaic.u_warp.wb_s4_*``      48     48     355.7             55.2             ``u_mosaic.u_warp.wb_s4_lane[10]$_DFF_P_/D``        ``u_mosaic.u_warp.wb_s4_stamp[3]$_DFF_P_/D``
``wb_s5``         ``u_mosaic.u_warp.wb_s5_*``      60     60     52.5              57.5             ``u_mosaic.u_warp.wb_s5_sample[29]$_DFF_P_/D``      ``u_mosaic.u_warp.wb_s5_stamp[4]$_DFF_P_/D``
``wb_s6``         ``u_mosaic.u_warp.wb_s6_*``      59     59     118.8             59.7             ``u_mosaic.u_warp.wb_s6_sample[23]$_DFF_P_/D``      ``u_mosaic.u_warp.wb_s6_word[7]$_DFF_P_/D``
``wb_s7``         ``u_mosaic.u_warp.wb_s7_*``      102    102    225.5             58.8             ``u_mosaic.u_warp.wb_s7_top[12]$_DFF_P_/D``         ``u_mosaic.u_warp.wb_s7_pixel[0]$_DFF_P_/D``
``wb_s8``         ``u_mosaic.u_warp.wb_s8_*``      46     46     40.7              65.9             ``u_mosaic.u_warp.wb_s8_bottom[10]$_DFF_P_/D``      ``u_mosaic.u_warp.wb_s8_word[6]$_DFF_P_/D``
``wb_s9``         ``u_mosaic.u_warp.wb_s9_*``      95     95     55.3              59.1             ``u_mosaic.u_warp.wb_s9_total[14]$_DFF_P_/D``       ``u_mosaic.u_warp.wb_s9_word[7]$_DFF_P_/D``
``wb_s10``        ``u_mosaic.u_warp.wb_s10_*``     64     64     61.0              59.8             ``u_mosaic.u_warp.wb_s10_magnitude[7]$_DFF_P_/D``   ``u_mosaic.u_warp.wb_s10_word[6]$_DFF_P_/D``
``wb_s11``        ``u_mosaic.u_warp.wb_s11_*``     148    148    60.7              55.4             ``u_mosaic.u_warp.wb_s11_partial[74]$_DFF_P_/D``    ``u_mosaic.u_warp.wb_s11_pixel[0]$_DFF_P_/D``
``wb_s12``        ``u_mosaic.u_warp.wb_s12_*``     91     86     186.9             56.0             ``u_mosaic.u_warp.wb_s12_sum[10]$_DFF_P_/D``        ``u_mosaic.u_warp.wb_s12_stamp[3]$_DFF_P_/D``
``wb_s13``        ``u_mosaic.u_warp.wb_s13_*``     46     46     43.0              65.4             ``u_mosaic.u_warp.wb_s13_quotient[10]$_DFF_P_/D``   ``u_mosaic.u_warp.wb_s13_word[4]$_DFF_P_/D``
``wb_s14``        ``u_mosaic.u_warp.wb_s14_*``     79     79     102.4             73.9             ``u_mosaic.u_warp.wb_s14_data[62]$_DFFE_PP_/D``     ``u_mosaic.u_warp.wb_s14_word[3]$_DFFE_PP_/D``
================  ===============================  =====  =====  ================  ===============  ==================================================  =================================================

The worst setup slack is 13.9 ps in ``div_stage3``, and the worst hold slack is 46.8 ps in ``sqrt_stage8``.

The normalizer's divider and square-root stages are the tightest of the two
pipelines. Each divider stage ends in the partial-remainder subtraction, a
ripple of seven full-adder carries after the selection of the divisor
multiple, and the worst of them, ``div_stage3``, also loses 34 ps to the
clock, because its capture register is clocked 34 ps earlier than the launch
register (24 ps of it come back as clock reconvergence pessimism). The square-root stages end in a trial subtraction
and the selection of the new remainder, 19.0 to 40.0 ps from their limit.
Every warp stage keeps at least 40 ps.
