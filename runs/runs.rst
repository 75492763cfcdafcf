Runs
====

Each row is one run of the flow or of sign-off that decided something. Slack
is at ss_100C_1v60 for setup and at ss and ff_n40C_1v95 for hold, in ns.
Placement figures use ideal clocks and estimated wires. A dash means that the
stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS func_3g
     - TNS func_3g
     - WNS func_hd
     - WNS scan_shift
     - Hold (ss)
     - Overflow
     - DRC
     - Cells
     - Die (um)
   * - :doc:`r01_first_synthesis`
     - 7a16fb6
     - synthesis
     - -1.78
     - -50.4
     - -
     - -
     - -
     - -
     - -
     - 26,625
     - -
   * - :doc:`r02_interp_taps`
     - 36058d8
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 24,292 / 24,777 / 26,590
     - -
   * - :doc:`r03_first_placement`
     - 36058d8
     - placement
     - -0.53
     - -1.58
     - -
     - -
     - -6.12
     - -
     - -
     - 27,984
     - 3216 x 1461
   * - :doc:`r04_placement_constraints`
     - see record
     - placement
     - +0.08
     - 0.00
     - +2.18
     - +3.85
     - +0.03
     - -
     - -
     - 27,984
     - 3216 x 1461
   * - :doc:`r05_first_signoff`
     - 96afe7a
     - sign-off
     - +0.823
     - 0.00
     - +1.803
     - +3.122
     - +0.408 (ff +0.066)
     - 0
     - 0
     - 30,205
     - 3217 x 1463
   * - :doc:`r06_clock_insertion`
     - see record
     - sign-off (slack, clocks)
     - +0.897
     - 0.00
     - -
     - -
     - +0.031 (ff)
     - 0
     - -
     - -
     - 3217 x 1463
   * - :doc:`r07_second_signoff`
     - d544f43
     - sign-off
     - +0.897
     - 0.00
     - +0.897
     - +3.261
     - +0.308 (ff +0.031)
     - 0
     - 0
     - 30,645
     - 3216 x 1461
   * - :doc:`r08_mutants`
     - a3f86f7
     - bench, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`r09_third_signoff`
     - 5f76c3e
     - sign-off
     - +0.578
     - 0.00
     - +1.149
     - +2.873
     - +0.390 (ff +0.055)
     - 0
     - 0
     - 31,065
     - 3216 x 1461
   * - :doc:`r10_mutants`
     - 1b95ef6
     - bench, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`r11_handoff_views`
     - a66a878
     - hand-off views
     - +0.578
     - 0.00
     - +1.149
     - +2.873
     - +0.390 (ff +0.055)
     - -
     - -
     - -
     - 3216 x 1461
   * - :doc:`r12_clock_tree`
     - c9fdb0f
     - extraction
     - +0.69
     - 0.00
     - +0.89
     - +4.05
     - +0.45 (ff +0.12)
     - 22 tracks, none short
     - 0 (router)
     - 30,295
     - 3217 x 1463
   * - :doc:`r13_release_signoff`
     - b86e936
     - sign-off, release
     - +1.231
     - 0.00
     - +1.367
     - +3.828
     - +0.331 (ff +0.056)
     - -
     - 0
     - 30,571
     - 3216 x 1461
   * - :doc:`r14_reset_cases`
     - 6359f91
     - bench, coverage, mutants, own reset runs
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`r15_handoff_sdc`
     - 2140721
     - hand-off views, sign-off slack
     - +1.231
     - 0.00
     - +1.367
     - +3.828
     - +0.331 (ff +0.056)
     - -
     - -
     - -
     - 3216 x 1461
   * - :doc:`r16_inverter_tree`
     - c1030c3
     - routing, clock edge script
     - +0.33
     - 0.00
     - +1.54
     - +3.93
     - +0.34 (ff +0.05)
     - -
     - -
     - -
     - 3216 x 1461
   * - :doc:`r17_release_1_1_signoff`
     - e802395
     - sign-off, SIGNOFF PASS
     - +0.569
     - 0.00
     - +1.575
     - +3.982
     - +0.302 (ff +0.082)
     - -
     - 0
     - 30,279
     - 3216 x 1461
   * - :doc:`r18_bench_checks`
     - 39b0f83
     - bench, own reset runs, rate switch test
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`r19_mutant_survivors`
     - 20fe567
     - bench, coverage, mutants, own proofs
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`r20_eco1_vclk_duty`
     - 603746d
     - ECO 1 on the routed base, sign-off without the record
     - +0.603
     - 0.00
     - +1.561
     - +3.982
     - +0.302 (ff +0.083)
     - -
     - 0
     - 30,279
     - 3216 x 1461
   * - :doc:`r21_release_1_2_signoff`
     - e8c71c5
     - sign-off of ECO 1's layout, SIGNOFF PASS
     - +0.603
     - 0.00
     - +1.561
     - +3.982
     - +0.302 (ff +0.083)
     - -
     - 0
     - 30,279
     - 3216 x 1461
   * - :doc:`r22_eco2_ctrl_rate`
     - fa85f57
     - ECO 2 on ECO 1's layout, sign-off groups run with --only
     - +0.603
     - 0.00
     - +1.596
     - +3.980
     - +0.317 (ff +0.083)
     - -
     - 0
     - 30,284
     - 3216 x 1461
   * - :doc:`r23_release_1_3_signoff`
     - 5736bb8
     - release run of ECO 2's layout: SIGNOFF PASS, 32 checks passed (an earlier run on 43fb198 did not finish)
     - +0.603
     - 0.00
     - +1.596
     - +3.980
     - +0.317 (ff +0.083)
     - -
     - 0
     - 30,284
     - 3216 x 1461
   * - :doc:`r24_bench_build`
     - 32c26ab, 06b2564
     - bench build and CI times before and after one fork per run: bench build 38 to 3.4 minutes, CI 94 to 11 minutes, same run logs
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`r25_release_1_3_1_signoff`
     - 6565004
     - release run of ECO 2's layout with the forked bench: SIGNOFF PASS, 32 checks passed, in 39 minutes
     - +0.603
     - 0.00
     - +1.596
     - +3.980
     - +0.317 (ff +0.083)
     - -
     - 0
     - 30,284
     - 3216 x 1461
   * - :doc:`r26_compact_outline`
     - b6a8a43
     - placement
     - -0.44
     - -2.82
     - -
     - -
     - -
     - -
     - -
     - 26,766 synthesized
     - 2683 x 1219
   * - :doc:`r27_compact_floorplan_trials`
     - see record
     - routing
     - see record
     - -
     - -
     - -
     - -
     - 46 to 95
     - 0
     - -
     - 2683 x 1219
   * - :doc:`r28_compact_clock_tree`
     - 0f00c7c
     - routing
     - +1.14
     - 0.00
     - +1.58
     - +2.90
     - +0.67 (ff +0.21)
     - 49
     - 0
     - -
     - 2683 x 1219
   * - :doc:`r29_release_2_0_signoff`
     - 98f9216
     - release run of both layouts: SIGNOFF PASS on cowrie_aed_eco2 (32 checks) and on cowrie_aed_compact (31 checks); the derivative's own clock checks miss
     - +1.389
     - 0.00
     - +1.586
     - +2.942
     - +0.637 (ff +0.194)
     - 49
     - 0
     - 32,855
     - 2683 x 1219
   * - :doc:`r30_compact_clock_causes`
     - 123b644
     - analysis of release 2.0's routed derivative: insertion by stage, 3G phase by leaf cell, clock wire by layer
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`r31_compact_release_2_1_trials`
     - d374e22
     - the derivative's release 2.1 trials A to L, routed and extracted; trial L ships (the flow's own timing on L)
     - +0.95
     - 0.00
     - +0.95
     - +3.04
     - +0.66 (ff +0.19)
     - 0
     - 0
     - -
     - 2683 x 1219
   * - :doc:`r32_release_2_1_signoff`
     - d374e22
     - release run of both layouts: SIGNOFF PASS on cowrie_aed_eco2 (32 checks); on cowrie_aed_compact every check of the layout passed and the record check failed on release 2.0's figures, renewed in 63c9dfd; the derivative's 3G phase at ss misses
     - +1.053
     - 0.00
     - +1.053
     - +3.106
     - +0.586 (ff +0.170)
     - 0
     - 0
     - 32,726
     - 2683 x 1219
   * - :doc:`r33_release_2_2_port_faults`
     - 2977525
     - the bench's twelve runs on release 2.2's RTL, and each new run on release 2.1's RTL, where it fails
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 29,265 synthesized
     - -
   * - :doc:`r34_release_2_2_layouts`
     - 46de3b0
     - release run of the block: SIGNOFF PASS on cowrie_aed (31 checks); own checks fail on the vclk skew at ss (0.698 ns) and the rx_data hand-off models at ss
     - +1.762
     - 0.00
     - +1.857
     - +3.945
     - +0.436 (ff +0.095)
     - 12
     - 0
     - 33,131
     - 3216 x 1461
   * - :doc:`r34_release_2_2_layouts`
     - 46de3b0
     - release run of the derivative: SIGNOFF PASS on cowrie_aed_compact (31 checks); own checks fail on the registers' 3G phase at ss and ff
     - +1.140
     - 0.00
     - +1.208
     - +3.054
     - +0.590 (ff +0.167)
     - 10
     - 0
     - 35,898
     - 2683 x 1219
   * - :doc:`r35_release_2_3_deembed`
     - b6c3bc0
     - bench and sign-off coverage and mutants on release 2.3's RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 28,322 synthesized
     - -
   * - :doc:`r36_release_2_3_layouts`
     - 32f495c
     - release run: SIGNOFF PASS on both layouts (31 checks each); the derivative's own checks fail on the 3G low phase at ss, and the rate switch test on both netlists
     - +1.018
     - 0.00
     - +1.851
     - +4.060
     - +0.309 (ff +0.045)
     - 14
     - 0
     - 31,986
     - 3216 x 1461
   * - :doc:`r37_release_2_4_long_stop`
     - 49a5057
     - bench and sign-off bench, coverage and mutants on release 2.4's RTL; the three new checks fail on release 2.3's RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 29,183 synthesized
     - -
   * - :doc:`r38_release_2_4_layouts`
     - 074a3aa
     - release run: SIGNOFF PASS on both layouts (31 checks each); the rate switch test passes on both netlists; the derivative's own checks fail on the 3G low phase at ss (6.693 ns)
     - +0.696
     - 0.00
     - +1.527
     - +4.026
     - +0.493 (ff +0.038)
     - 16
     - 0
     - 33,078
     - 3216 x 1461
   * - :doc:`r39_release_2_5_mpf_dating`
     - dda5595
     - bench and sign-off's lock, design, bench, coverage and mutants checks on release 2.5's RTL (PASS); the new check fails on release 2.4's RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 28,811 synthesized
     - -
   * - :doc:`r40_release_2_5_layouts`
     - c622ba9
     - release run: SIGNOFF PASS on both layouts (31 checks each); the block's scan_shift hand-off SDC misses its hold tolerance at ff; the derivative's own checks fail on the 3G low phase (6.696 ns) and the func_hd insertion (3.512 ns) at ss; the rate switch test passes on both netlists after c77c339
     - +1.313
     - 0.00
     - +1.313
     - +4.023
     - +0.465 (ff +0.050)
     - 6
     - 0
     - 32,971
     - 3216 x 1461
