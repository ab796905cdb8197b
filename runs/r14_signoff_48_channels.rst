R14 sign-off of release 2.0 at 48 channels
==========================================

Release 2.0 builds the block with ``CHANNELS`` = 48, a delay line of ``CHANNELS`` + 30 = 78 stages and 222 clock
gates, in the outline, pins, macros, grid, clocks and constraints of release 1.1 (run record R13 gives how the line
came to 78 stages). We cloned commit 46e36ee into an empty folder beside an empty build folder and ran
``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record RUN_NAME=R14`` with an empty HOME. It synthesized, built the
layout to GDS and every hand-off view, ran the sign-off command with ``--record`` and then every project check, in
75 minutes of wall time, with CI and, for its last 25 minutes, the release run of R15 beside it.

.. code-block:: text

   SIGNOFF PASS tugela_fb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SCAN SHIFT PASS                (8 chains, 12,174 flops, 222 gates)
   RESET CHECK PASS
   RANDOM START PASS              (starts 1 to 8)
   DELAY LINE CHECK PASS          (78 stages, seeds 1 to 3)
   CLOCK CHECK FAIL               (tree stage, slow corner, placement estimates)
   CLOCK CHECK PASS               (tree stage fast, routed layout slow and fast)
   CROSSING REPORT PASS
   UTILIZATION PASS: 53.8% within 2 points of 52%
   TOPMETAL2 CHECK PASS
   HANDOFF CHECK PASS             (LEF, Liberty and SPEF at both corners, SDC of both modes, final netlist EQUIVALENT)
   PATH REPORT DONE
   GATING CHECK PASS              (222 gates read, none over its bound)
   make signoff: failed: clock_report

The sign-off command passed every check, the power goal of at most 52 mW included. One project check failed. On the
clock-tree layout, with parasitics estimated from placement, the skew between the ``ref_clk`` and ``rdo_clk``
registers that exchange data reached 0.603 ns at the slow corner against the limit of 0.6 ns, over 7 pairs
(0.378 to 0.603 ns). On the routed layout with the extracted parasitics the same pairs read 0.474 ns at the slow
corner and 0.218 ns at the fast corner, and every other pair and domain is within its limit at both stages. The
estimate puts the readout tree 0.61 ns above its routed insertion (3.656 against 3.045 ns mean) and the reference
tree 0.45 ns above (3.200 against 2.753 ns), so these pairs read about 0.13 ns wider at the tree stage than on the
routed layout. The miss stands in ``signoff/pending`` under the check's name.
The same estimate puts the pairs of the other direction, from ``rdo_clk`` into ``ref_clk``, at -0.596 ns, so an
earlier or later readout tree alone cannot clear both. The 13 pairs span from an ``rdo_clk`` reset synchronizer
at 3.799 ns to a delay-line row behind its gate at 3.203 ns, and the spread of the ``ref_clk`` sinks in them has to
shrink. We did not try a fix, since it needs a new tree, a new layout and a new sign-off.

The first attempt of this run, on commit 1ca4847, failed the crossing check. The stitch by location had ended the
ring domain's scan chain on ``u_ring.u_chain.request_data[32]`` instead of the ring reset synchronizer's last stage,
which the static crossing entry to ``scan_out`` named. The entry now names the ring unit's flops (commit f6916df),
and sign-off's crossing check passed on that layout before the run was repeated. A second start of the repeat lost
its sign-off folder to processes of the stopped attempt and was stopped too.

Release 1.1 and 2.0
-------------------

The idle power comes from ``make idle_power`` on the same build after the sign-off command (sign-off's power
check over 40 us to the workload's first pulse at 1,041 us, 35.20 mW), and the tables of ``make power_table`` are
in ``r14_power_tables.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (R11)
     - 2.0 (R14)
   * - channels served, a link
     - 32 of 48, 8
     - 48, 12
   * - cells after synthesis (sign-off's count), registers, clock gates
     - 43,206, 10,567, 160
     - 46,524, 12,174, 222
   * - delay line stages
     - 48
     - 78
   * - starting utilization, at the end of the flow
     - 50.9%, 56.2%
     - 53.8%, 59.9%
   * - power on the workload, typical corner
     - 35.37 mW
     - 35.95 mW
   * - flops, clock tree, clock gates, SRAMs, other logic
     - 14.49, 8.54, 0.27, 10.76, 1.31 mW
     - 14.69, 9.09, 0.38, 10.53, 1.26 mW
   * - power with the links idle
     - 34.41 mW
     - 35.20 mW
   * - setup slack, func, slow corner (worst, ``ref_clk`` group)
     - +0.594 ns
     - +0.700, +0.787 ns
   * - hold slack, func, slow and fast corners
     - +0.254, +0.084 ns
     - +0.305, +0.099 ns
   * - setup and hold slack, shift (hold at the fast corner)
     - +13.81, +0.109 ns
     - +10.82, +0.099 ns
   * - worst gating check, setup and hold (sign-off's cell views)
     - +2.993, +0.275 ns
     - +2.959, +0.231 ns
   * - worst crossing, setup and hold
     - +0.615, +0.073 ns (kit's cell views)
     - +1.377, +0.122 ns (sign-off's cell views)
   * - insertion at the slow corner, ``ref_clk`` mean (range), ``smp_clk``, ``rdo_clk``
     - 2.84 (2.73 to 2.93), 3.01, 3.04 ns
     - 2.75 (2.66 to 2.85), 3.02, 3.05 ns
   * - insertion at the pin, ``fe_smp_clk``, ``trig_clk``, ``rdo_fwd_clk``
     - 3.16, 3.20, 3.20 ns
     - 3.16, 3.26, 3.25 ns
   * - skew within a domain, between exchanging registers (slow, fast)
     - 0.21, 0.25 and 0.12 ns
     - 0.19, 0.47 and 0.22 ns
   * - pulse-link margins left, setup and hold
     - 7.01, 0.12 ns
     - 7.49, 0.11 ns
   * - static IR drop, worse rail
     - 0.060 %
     - 0.040 %
   * - throughput, beam latency
     - 1000, 7
     - 1000, 7
   * - coverage, lines and branches (locked bench alone, with the extra bench)
     - 99.1 and 96.7 %
     - 99.1 and 96.7 %, 99.3 and 96.9 %
   * - mutants caught, all and control
     - 96.7 and 100 %
     - 96.7 and 100 %
   * - bench time in Verilator, locked bench (12 runs), extra bench (7 runs)
     - 76.5 s, none
     - 111 s, 23.1 s (with coverage counters)

The power rose by 0.6 mW with 96 gated channel entries of 16 bits in place of 64 of 24 bits, 30 more delay-line
rows and 62 more gates. The flops' clock pins behind the gates draw little, so the block's power stays about the
same at 48 channels. DRC (main rules), LVS, routing and antennas are clean, the die area is 5,306,467 um2, and the
mutant survivor is number 25 of the draw, the readout reset synchronizer's test select stuck at 1, as in R11.

Worst paths
-----------

The worst setup path of the run is a maximum-delay path from ``scan_in[6]`` into the ring at +0.700 ns. The worst
of the ``ref_clk`` group, +0.787 ns, are the reads of histogram SRAM bank 0 into ``read_word`` at the macro's
pins: no logic stands between the SRAM output and the flop, so the margin is the SRAM's access time at the slow
corner against the period. Margin there would come only from a later clock at those flops than at the macro, or a
shorter root delay ahead of the macro's clock pin. The worst hold paths, +0.099 ns at the fast corner in both
modes, are scan paths into ``u_accumulator.u_writer.slot_word[56]``, held at the repair margin of 0.1 ns. The SRAM
inputs, which bound hold in R11 at +0.084 ns, are now above that margin.

The worst-path report, which times the cells with the views that sign-off reads, gave the same slack as sign-off
within 0.5 ps on all 100 ends that it lists in both modes and at both corners, the worst of each clock included
(+0.787 ns for ``ref_clk``, +0.099 ns at the fast corner).

Not run in R14: the kit's extra DRC rules and density rules, left out as in every release.
