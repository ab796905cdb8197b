Runs
====

Each row is one run of the flow or of synthesis alone. Setup slack is the worst of the reference clock at the slow corner, hold the worst at the fast corner, both from the flow's own timing of that stage (estimated parasitics up to global route, extracted after). Sign-off's own figures are in the run records. Area is cells and macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - CHANNELS
     - cells (synthesis)
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - router markers
     - area (um2)
   * - R01
     - 2e26fcb
     - 48
     - 49,410
     - synthesis
     - -5.52 (estimate)
     - -5,554 (estimate)
     - n/a
     - n/a
     - n/a
     - 1,982,690
   * - R01
     - 449910a
     - 32 to 64
     - 48,917 to 50,579
     - synthesis
     - see r01
     -
     -
     -
     -
     - 1,975,027 to 2,055,425
   * - R02
     - 449910a
     - 48
     - 49,778
     - 9_eco and GDS
     - +0.727
     - 0
     - +0.126
     - 0
     - 0
     - 2,336,659
   * - R03
     - 467fb50
     - 32
     - 48,876
     - sign-off, FAIL (5 checks)
     - +0.524
     - 0
     - +0.123
     - 0
     - 0
     - 2,276,084
   * - R04
     - 7fd48fd
     - 32
     - 48,876
     - sign-off, OPEN (gatesim)
     - +0.598
     - 0
     - +0.134
     - 0
     - 0
     - 2,273,865
   * - R05
     - b90bb58
     - 32
     - 48,876
     - sign-off, PASS
     - +0.598
     - 0
     - +0.134
     - 0
     - 0
     - 2,273,865
   * - R06
     - 16134fb
     - 32
     - 48,876
     - make signoff from a clean checkout, PASS
     - +0.600
     - 0
     - +0.138
     - 0
     - 0
     - 2,274,534
   * - R08
     - 94501f5
     - 32
     - 48,876
     - make signoff from a clean checkout under the updated limits, PASS
     - +0.600
     - 0
     - +0.138
     - 0
     - 0
     - 2,274,534
   * - R09
     - 94501f5
     - 32
     - 48,876
     - release bars of sign-off on the build of R08, PASS
     - +0.600
     - 0
     - +0.138
     - 0
     - 0
     - 2,274,534
   * - R10
     - 94501f5
     - 32
     - 48,876
     - power of the R08 build on the workload and with the links idle, by kind, register group and tree level
     - +0.600
     - 0
     - +0.138
     - 0
     - 0
     - 2,274,534
   * - R11
     - f3ac32b
     - 32
     - 43,206
     - make signoff from a clean checkout of the gated design (release 1.1), PASS, 35.4 mW
     - +0.594
     - 0
     - +0.084
     - 0
     - 0
     - 2,307,066
   * - R12
     - f3ac32b
     - 32
     - 43,206
     - release bars of sign-off on the build of R11, for release 1.1, PASS
     - +0.594
     - 0
     - +0.084
     - 0
     - 0
     - 2,307,066

   * - R13
     - 924f183
     - 48
     - 44,846
     - 64-stage line: synthesis, placement (52.5%), global route (overflow 10, cleared), GDS, and a trial make signoff, FAIL on record only (figures of R11 recorded)
     - +0.536
     - 0
     - +0.053
     - 0
     - 0
     - 2,392,563
   * - R13
     - 9f27b04
     - 48
     - 45,257
     - 66-stage line: synthesis, placement (52.7%), flow to GDS; a clean-checkout sign-off stopped after 16 minutes for the review of DR-31
     - +0.706 (flow)
     - 0
     - +0.100 (flow)
     - 0
     - 0
     - not kept
   * - R13
     - 28c0e79
     - 48
     - 46,569
     - 80-stage line: synthesis and placement, starting utilization 54.0%, over the 2 points allowed; stopped at the clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R13
     - 5a93db6
     - 48
     - 46,532
     - 78-stage line: synthesis, placement (53.8%), flow to GDS; a trial sign-off stopped after 12 minutes
     - +0.795 (flow)
     - 0
     - +0.101 (flow)
     - 0
     - 0
     - 2,457,841
   * - R14
     - 1ca4847
     - 48
     - 46,524
     - make signoff from a clean checkout, FAIL on crossings (the ring chain's end moved), stopped
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 2,457,841
   * - R14
     - 46e36ee
     - 48
     - 46,524
     - make signoff from a clean checkout of release 2.0, SIGNOFF PASS, 36.0 mW; own clock check at the tree stage FAIL (0.603 ns)
     - +0.700
     - 0
     - +0.099
     - 0
     - 0
     - 2,457,841
   * - R15
     - 46e36ee
     - 48
     - 46,524
     - release bars of sign-off on the build of R14, for release 2.0, PASS
     - +0.700
     - 0
     - +0.099
     - 0
     - 0
     - 2,457,841
   * - R16 trials
     - 42eb94e with an uncommitted clock-tree stage
     - 48
     - 46,524
     - four versions of the move of exchanging registers at the clock-tree stage, judged by the clock check on the tree layout; the last one to GDS with sign-off's timing checks (PASS)
     - +0.605
     - 0
     - +0.071
     - 0
     - 0
     - 2,455,486
   * - R16
     - 5000a8d
     - 48
     - 46,524
     - make signoff from a clean checkout of release 2.0.1, SIGNOFF PASS, 35.9 mW, every own check PASS
     - +0.605
     - 0
     - +0.071
     - 0
     - 0
     - 2,455,486
   * - R17
     - 5000a8d
     - 48
     - 46,524
     - release bars of sign-off on the build of R16, for release 2.0.1, PASS
     - +0.605
     - 0
     - +0.071
     - 0
     - 0
     - 2,455,486

From R03 on, WNS and hold are sign-off's figures (reference clock, functional mode, slow corner for setup and fast corner for hold) on extracted parasitics.
   * - R18 trials
     - 63f5f97 with uncommitted spares and limits
     - 48
     - 46,524
     - five flows to GDS with spares, transition limits and the scan enable tree, judged by sign-off's parasitics, slack, electrical and clocks checks; the last one PASS
     - +0.662
     - 0
     - +0.071
     - 0
     - 0
     - 2,498,322
   * - R18
     - e9071e1
     - 48
     - 46,524
     - ``make signoff`` of the release 2.1 base: SIGNOFF PASS, one own check FAIL (the parasitics read-back's script)
     - +0.662
     - 0
     - +0.071
     - 0
     - 0
     - 2,498,322
   * - R19
     - b477f76
     - 48
     - 46,524 (base), 46,572 (patched)
     - ``make signoff`` of release 2.1 and its metal-only ECO, release 2.1.1: SIGNOFF PASS of both configurations, every own check PASS on both layouts
     - +0.662 (base), +0.659 (ECO)
     - 0
     - +0.071 (base), +0.059 (ECO)
     - 0
     - 0
     - 2,498,322
   * - R20
     - b477f76
     - 48
     - 46,524 (base), 46,572 (patched)
     - release bars of sign-off on the build of R19, both configurations, for releases 2.1 and 2.1.1, PASS
     - +0.662 (base), +0.659 (ECO)
     - 0
     - +0.071 (base), +0.059 (ECO)
     - 0
     - 0
     - 2,498,322
   * - R21
     - ae53812 (layout of R19)
     - 48
     - 46,524
     - sign-off's parasitics and slack at 135 MHz on the routed 2.1 base, FAIL (3 groups)
     - -0.231 (sign-off, 135 MHz)
     - -2.089 (66 endpoints)
     - +0.071
     - n/a
     - n/a
     - 2,498,322
   * - R22
     - c8307a0 to c330d2d
     - 48
     - 46,705; 46,197 (trial 5)
     - five layouts to GDS at 135 MHz with sign-off's parasitics, slack, clocks and electrical checks; trials 1 and 2 FAIL on the bank reads, 3 to 5 PASS
     - -0.105, +0.022/-0.205, +0.031, +0.066, +0.019 (sign-off, 135 MHz)
     - see r22
     - +0.068 to +0.094
     - 0
     - 0
     - not read
   * - R23
     - cc68127
     - 48
     - 46,705
     - ``make signoff`` of both grades on one layout, before the shape stage's change: SIGNOFF PASS of both configurations; the 135 MHz worst-path report failed on its make rule (mended in 9ba8f53, PASS on rerun); not a release run
     - +0.559 (120 MHz), +0.066 (135 MHz), sign-off
     - 0
     - +0.086
     - 0
     - 0
     - 2,507,391
   * - R24
     - e910515
     - 48
     - 46,197
     - layout to GDS at 135 MHz with read offsets built as chains of up to three buffers; sign-off's lock, design, parasitics, slack, clocks and electrical checks PASS
     - +0.116 (sign-off, 135 MHz)
     - 0
     - +0.077
     - 0
     - 0
     - 2,494,987
   * - R25
     - e910515
     - 48
     - 46,189
     - ``make signoff`` from a clean checkout: SIGNOFF PASS at 120 MHz, then the clock-path slew check FAIL (0.303 ns on the reference root's input); stopped in the 135 MHz gate-level runs
     - +0.579 (120 MHz, sign-off)
     - 0
     - +0.077
     - 0
     - 0
     - 2,494,987
   * - R26
     - 3130de6
     - 48
     - 46,189
     - ``make signoff`` from a clean checkout, release 3.0: SIGNOFF PASS of both configurations on one layout, every own check PASS at both grades
     - +0.608 (120 MHz), +0.116 (135 MHz), sign-off
     - 0
     - +0.092
     - 0
     - 0
     - 2,495,760
   * - R27
     - 3130de6 (build of R26)
     - 48
     - 46,189
     - release bars of sign-off on the build of R26, both configurations, for release 3.0, PASS
     - +0.608 (120 MHz), +0.116 (135 MHz)
     - 0
     - +0.092
     - 0
     - 0
     - 2,495,760
   * - R28
     - 8af1d2f
     - 48
     - 46,358
     - ``make signoff`` from a clean checkout, release 3.1: SIGNOFF PASS of both configurations on one layout, every own check PASS at both grades
     - +0.553 (120 MHz), +0.082 (135 MHz), sign-off
     - 0
     - +0.064
     - 0
     - 0
     - 2,501,733
   * - R29
     - 8af1d2f (build of R28)
     - 48
     - 46,358
     - release bars of sign-off on the build of R28, both configurations, for release 3.1, PASS
     - +0.553 (120 MHz), +0.082 (135 MHz)
     - 0
     - +0.064
     - 0
     - 0
     - 2,501,733

Records:

- ``r01_channel_sizing.rst``: cell count against the channel count, and the choice of ``CHANNELS``.
- ``r02_first_layout.rst``: the first run to GDS, and the layout abstracts that sign-off reads.
- ``r03_first_signoff.rst``: the first complete sign-off and the fixes it led to.
- ``r04_signoff_release.rst``: the recorded sign-off run, the gate-level misses from random starts, and the run that passed.
- ``r06_clean_signoff.rst``: the divided trees landed earlier, and ``make signoff`` from a clean checkout.
- ``r07_random_start.rst``: the readout assertion from random start 7, a simulator effect of the first reset, and the random-start run.
- ``r08_closing_signoff.rst``: ``make signoff`` from a clean checkout under the updated limits, with the worst paths, the clock insertion and the crossing report.
- ``r09_release.rst``: the release bars of sign-off on the build of R08, for release 1.0.
- ``r10_power_baseline.rst``: where the power of release 1.0 goes, on the workload and with the links idle, and its clock tree by level.
- ``r11_gated_signoff.rst``: ``make signoff`` of release 1.1 with clock gates, against release 1.0, with the worst paths and gating checks.
- ``r12_release.rst``: the release bars of sign-off on the build of R11, for release 1.1.
- ``r13_first_48_channels.rst``: the first syntheses, placements and trial sign-off at 48 channels, and how the delay line came to 78 stages.
- ``r14_signoff_48_channels.rst``: ``make signoff`` of release 2.0 at 48 channels, against release 1.1, with the worst paths and the tree-stage skew miss.
- ``r15_release.rst``: the release bars of sign-off on the build of R14, for release 2.0.
- ``r16_signoff_2_0_1.rst``: the tree-stage skew miss of release 2.0, the trials of the move of exchanging registers, and ``make signoff`` of release 2.0.1.
- ``r17_release.rst``: the release bars of sign-off on the build of R16, for release 2.0.1.
- ``r18_signoff_2_1_base.rst``: the trials of the spare cells, transition limits and scan enable tree, and ``make signoff`` of the release 2.1 base.
- ``r19_signoff_2_1_1.rst``: ``make signoff`` of release 2.1 and of its metal-only ECO, release 2.1.1, with the spares taken, the frozen figures and the worst paths.
- ``r20_release.rst``: the release bars of sign-off on the build of R19, both configurations, for releases 2.1 and 2.1.1.
- ``r21_deficits_135.rst``: the routed base of release 2.1 timed by sign-off at 135 MHz, before any change for release 3.0.
- ``r22_trials_135.rst``: the layouts built against 135 MHz, and the trials of the read offsets.
- ``r23_signoff_3_0_candidate.rst``: ``make signoff`` of both grades on the layout of commit cc68127, before the shape stage's change; not the release run.
- ``r24_offset_chain_135.rst``: the read offsets built as chains of up to three buffers, timed by sign-off at 135 MHz.
- ``r25_signoff_clock_slew.rst``: ``make signoff`` of commit e910515, stopped on the clock-path slew at the trees' roots, and the ECO step that fixes it.
- ``r26_signoff_3_0.rst``: ``make signoff`` of release 3.0 at both grades, with the table against release 2.1, the worst paths and what was not judged.
- ``r27_release.rst``: the release bars of sign-off on the build of R26, both configurations, for release 3.0.
- ``r28_signoff_3_1.rst``: ``make signoff`` of release 3.1 at both grades, the layout's data-slew miss before it and the two stopped starts, with the table against release 3.0.
- ``r29_release.rst``: the release bars of sign-off on the build of R28, both configurations, for release 3.1.
