R13 first synthesis, placement and trial sign-off at 48 channels
================================================================

Release 2.0 sets ``CHANNELS`` to 48 in the package and keeps the outline, pins, macros, grid, clocks and
constraints of release 1.1. R13 covers the first builds at that size on main, in the cache folder of the working
checkout, with 8 threads.

Synthesis and placement
-----------------------

The first synthesis (commit 924f183, delay line of ``CHANNELS`` + 16 = 64 stages) gave 44,846 cells against 43,214
at 32 channels (R11), with 11,439 registers and 208 clock gates. These are the counts of the synthesis script, and
sign-off's size check counts 8 cells and 8 registers fewer (44,838 here, 43,206 in R11). The line's 16 new rows of
53 bits, their gates and the wider decodes account for the 1,632 cells. That is below the plan's estimate of 45,500 to 46,000, which we
did not break down by unit. The starting utilization
over the L's core was 52.5%.

The placement of that netlist has no 100 um bin of the core above 65% cell density, the same peak as R11. The 16
new rows did not land beside the geometry SRAM: the placer put the delay line along the top edge above queue 1
(x = 200 to 800 um, y = 1,700 to 1,800 um), where its rows sit at 62% density, and the accumulator's slot entries
stay next to the geometry SRAM at up to 65%. Global routing left an overflow of 10 after its passes, in 16 gcells
around the inner corner of the L (x = 1,050 to 1,180 um, y = 960 to 1,050 um), where the merge, the segmenter and
the histogram pipeline meet, and none in the accumulator's region. R11 had the same overflow at the same corner.
The router cleared it, and the routed layout had no marker and no antenna violation. The picture of the placed
layout showed the macros and halos of R11 and no crowded channel.

.. code-block:: text

   UTILIZATION PASS: 52.5% within 2 points of 52%
   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 10. ...
   eco: after, setup 0.276 ns, hold 0.100 ns, 0 markers, 0 antenna violations

Trial sign-off
--------------

``make signoff THREADS=8 RUN_NAME=R13`` on that build ran the sign-off command and every project check. The
command passed 29 checks and failed only ``record``, whose recorded figures are still those of R11 at 32 channels
(cells, area, endpoints, wire length and the workload's traffic window, which starts at 1,041 us instead of 703 us
because the bench now loads 48 geometry words). Every own check passed, the new gate open-fraction check included.

.. code-block:: text

   SIGNOFF FAIL tugela_fb (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   figures: ... synth_cells=44838 ... power_mw=35.852 ... setup_slack_ns=0.53585 hold_slack_ns=0.052918 ...

The locked bench passed its 12 runs at 48 channels (88 s in Verilator), coverage was 99.1% of lines and 96.7% of
branches, and the mutants check caught 29 of 30 and 20 of 20. Power on the workload was 35.85 mW. The worst setup
slack was +0.536 ns, on a path from the sample clock into the reference clock, and the crossing report, timed from
this release on with the cell views that sign-off reads, gave the same figure for that group. The worst hold slack
was +0.053 ns at the fast corner, on the scan input of row 62 of the delay line from the line's output register, a
shift path that the functional mode also times.

The delay line's length
-----------------------

The extra bench's run ``bubble`` (worst flash of the hit-spacing rule with one ring geometry access during it)
failed on this build: the pulse of channel 35, placed in the pre-window, entered the line 66 cycles ahead of the
crossing pulse and missed its flash, so the record counted 47 pulses instead of 48. Without the access the same
flash puts that pulse 64 cycles ahead, exactly the reach of a 64-stage line. We lengthened the line to
``CHANNELS`` + 18 = 66 stages (commit 9f27b04), so that one geometry bubble during a flash is allowed for
(specification, section Accumulator delay line). Both benches then passed every run, the bubble run included.

Synthesis of the 66-stage line gave 45,257 cells, 11,546 registers and 210 clock gates, and a starting
utilization of 52.7%. Its flow on main ended with a setup slack of +0.706 ns and a hold slack of +0.100 ns in the
flow's own timing, which reads the kit's cell views, and with 0 markers. A clean-checkout sign-off of it was
started and stopped after 15 minutes, when the review below came in.

A review of the traffic change (design review, DR-31 to DR-35) found a pattern within the rule that drains the
crossing pulse's queue alone after the other three have emptied, so the crossing pulse lags 27 ticks and the
flash's earliest pulse enters the line 70 cycles ahead of it, beyond the 66 stages. We sized the line from the
counting bound of 30 ticks of lag instead. ``CHANNELS`` + 32 = 80 stages (commit 28c0e79) gave 46,569 cells and a
starting utilization of 54.0%, over the two points allowed, and the flow was stopped at the tree stage.
``CHANNELS`` + 30 = 78 stages (commit 5a93db6), the bound itself with one geometry bubble, gave 46,532 cells,
12,182 registers, 222 clock gates and 53.8%. The extra bench's run ``drain`` passes on it and fails on the line of
66 stages. Its flow on main ended with +0.795 ns and +0.100 ns in the flow's own timing and 0 markers. A trial
sign-off of that build was stopped after 12 minutes to start R14 from a clean checkout, with the first checks
(lock, design, size, placement, structure, grid, bench, antenna) passed.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (R11)
     - 64 stages
     - 66 stages
     - 80 stages
     - 78 stages
   * - cells after synthesis, registers, clock gates
     - 43,214, 10,575, 160
     - 44,846, 11,439, 208
     - 45,257, 11,546, 210
     - 46,569, 12,288, 224
     - 46,532, 12,182, 222
   * - starting utilization
     - 50.9%
     - 52.5%
     - 52.7%
     - 54.0%
     - 53.8%
   * - flow setup and hold slack after the ECO stage
     - +0.467, +0.100 ns
     - +0.276, +0.100 ns
     - +0.706, +0.100 ns
     - not reached
     - +0.795, +0.100 ns

The counts are those of the synthesis script. The cells of the 80- and 78-stage syntheses differ by 37 only,
against 106 registers, for a reason we did not look into. Not run on the
78-stage build in R13: the rest of the sign-off command and the project's checks, which R14 runs from a clean
checkout.
