R08 closing sign-off under the updated limits
=============================================

The locked limits gained a clock entry for ``rdo_fwd_clk`` (33.333 ns, 0.05 and 1.0 ns of hold and setup
uncertainty) and a goal of at most 5,306,500 um2 on ``die_area_um2``, which fixes the outline frozen with the RTL.
Since R06 the testbench also gained the ``transfer_resets`` run, the test-mode phase, the saturation and FIFO room
cases and a new power-up (R07), the flow writes its hand-off views at both corners and reads each of them back,
and ``make signoff`` runs the random-start run and the worst-path report as well. The RTL, the constraints and the
layout scripts are those of R06.

We cloned commit 94501f5 into an empty folder beside an empty build folder and ran
``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record RUN_NAME=R08`` with an empty HOME. It synthesized, built the
layout to GDS and every hand-off view, ran the sign-off command and then every project check, in 37 minutes of
wall time. The routed layout is the one of R06: its DEF equals, byte for byte, that of a build of commit 4260f65,
and sign-off's setup, hold, area and wire-length figures equal those of R06.

.. code-block:: text

   SIGNOFF PASS tugela_fb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SCAN SHIFT PASS
   RESET CHECK PASS
   RANDOM START PASS
   CLOCK CHECK PASS        (tree and routed layout, slow and fast corners)
   CROSSING REPORT PASS
   CLOCK SLEW: the constraints set no clock-path slew limit, so there is nothing to measure
   UTILIZATION PASS: 51.8% within 2 points of 52%
   TOPMETAL2 CHECK PASS
   HANDOFF CHECK PASS      (LEF, Liberty and SPEF at both corners, SDC of both modes, final netlist EQUIVALENT)
   make signoff: the command and every own check passed

.. list-table::
   :header-rows: 1

   * - figure
     - R06
     - R08
   * - setup slack, func, slow / typical / fast
     - +0.600 ns
     - +0.600 / +1.859 / +2.563 ns
   * - hold slack, func, slow / fast
     - +0.343 / +0.138 ns
     - +0.343 / +0.138 ns
   * - setup and hold slack, shift (hold at the fast corner)
     - +15.28 / +0.090 ns
     - +15.28 / +0.090 ns
   * - goal ``die_area_um2``, at most 5,306,500
     - 5,306,467 (not a goal)
     - 5,306,467
   * - static IR drop, worst rail
     - not recorded
     - 0.042 % (0.50 mV)
   * - line and branch coverage
     - 99.0 / 95.8 %
     - 99.3 / 97.0 %
   * - mutants caught, all and control
     - 93.3 / 95.0 %
     - 96.7 / 100 %
   * - bench, sum of the twelve runs in Verilator
     - 15.7 s (eleven runs)
     - 32.1 s
   * - power on the workload
     - 72.8 mW
     - 72.8 mW

The one surviving mutant is number 24, the readout reset synchronizer's test select stuck at 1, which the
verification notes argue is equivalent. The record figures moved only in the workload's traffic window, by the
200 ns of the new power-up, and in the fourth digit of the power. The kit's extra DRC rules were left out, as at a
release of this size, and the density rules were not run. Sign-off's comparison of the routed netlist with the RTL
rests on random cycles for 254 of its 33,883 compare points, and the equivalence run of ``make signoff`` proves
the final netlist equal to the synthesized one and that one equal to the RTL.

Worst setup paths
-----------------

The five worst setup endpoints of the ``ref_clk`` group at the slow corner (``make path_report``), in ns:

.. code-block:: text

   start                                  end                               slack  start  data   stages  largest stage
   u_segmenter.u_shape.stream_time[4]     u_segmenter.u_shape.shape_sum[11]  0.638  3.387  6.538  44      0.276 a21o_2
   u_segmenter.u_shape.tick_time[9]       u_segmenter.u_shape.shape_copy[19] 0.677  3.425  6.455  37      0.481 buf_2
   u_segmenter.u_shape.tick_time[9]       u_segmenter.u_shape.shape_sum[19]  0.691  3.425  6.443  37      0.481 buf_2
   u_segmenter.u_shape.tick_time[9]       u_segmenter.u_shape.shape_copy[16] 0.708  3.425  6.410  39      0.481 buf_2
   u_segmenter.u_shape.tick_time[9]       u_segmenter.u_shape.shape_sum[18]  0.712  3.425  6.423  37      0.481 buf_2

All five lie in the segmenter's shape stage, which advances the stream time and rebuilds the eight-tick shape sum
in one cycle. The path runs from the stream or tick time through the 12-bit advance subtraction and its compare
with 8, the per-entry choice between clearing, adding the charge with its carry and keeping, the window
selection, the eight-term 21-bit adder tree and the final choice of candidate. It is 37 to 44 cells deep, with
1 to 3 buffers, and no single stage takes over 0.48 ns, so the logic depth limits it, not a wire or a load. The
loop through ``stream_time`` cannot take a register stage without changing the segmenter's cycle contract. More
margin would come from a carry-save form of the adder tree with one final adder, or from taking the advance
compare from a registered copy of the stream time's low bits, both RTL changes. Useful skew on these flops was not
tried.

Worst hold paths
----------------

The five worst hold endpoints over every clock's group at the fast corner, functional mode, in ns:

.. code-block:: text

   start                                        end                                          slack  data   stages
   u_accumulator.u_line.data[101]               u_accumulator.u_line.data[1301] (scan in)     0.123  0.004  0
   u_accumulator.u_line.data[105]               u_accumulator.u_line.data[152]                0.124  0.003  0
   u_parameterizer.issue_word[4]                u_record_fifo.u_memory B_ADDR[4]              0.128  0.311  2 delay cells
   u_accumulator.u_line.data[1499]              u_accumulator.u_line.data[230] (scan in)      0.129  0.000  0
   u_ring.u_bridge.geom_wdata[39]               u_accumulator.u_geometry A_DIN[39]            0.130  0.404  3 delay cells

Three are flops of the accumulator's delay line, wired directly from Q to D or to the scan input, where the slack is
the clock-to-output less the flop's hold time and the skew of the two clock pins. The other two
end on SRAM inputs, whose hold at the fast corner the repair meets with delay cells. Every one sits just above the
0.1 ns hold margin of the flow's repair, so that margin limits them. A larger margin buys more, at the cost of
delay cells on the SRAM inputs and on the shift paths. The worst hold of any mode is +0.090 ns in shift mode at
the fast corner, from the core's status acknowledge toggle (``u_ring.u_bridge.status_ack``) straight into the first
stage of the ring's synchronizer, whose clock comes through the ring clock's test mux 0.18 ns after the core's.

Clock insertion and skew
------------------------

The project's clock check on the routed layout with the sign-off run's parasitics. Insertion counts from the block's
clock pin, and the target holds at the slow corner within 0.3 ns.

.. list-table::
   :header-rows: 1

   * - clock
     - target
     - slow mean (min to max)
     - fast mean (min to max)
   * - ``ref_clk``
     - 2.7 ns
     - 2.845 (2.758 to 2.921) ns
     - 1.216 (1.171 to 1.252) ns
   * - ``smp_clk``
     - 3.2 ns
     - 3.113 (3.080 to 3.154) ns
     - 1.313 (1.293 to 1.330) ns
   * - ``rdo_clk``
     - 3.2 ns
     - 3.108 (3.056 to 3.150) ns
     - 1.341 (1.313 to 1.356) ns
   * - ``fe_smp_clk``, at the pin
     - 3.2 ns
     - 3.270 ns
     - 1.367 ns
   * - ``trig_clk``, at the pin
     - 3.2 ns
     - 3.252 ns
     - 1.405 ns
   * - ``rdo_fwd_clk``, at the pin
     - 3.2 ns
     - 3.282 ns
     - 1.423 ns
   * - ``cfg_clk``
     - none
     - 1.215 (1.164 to 1.264) ns
     - 0.532 (0.512 to 0.544) ns

The spread within a domain is at most 0.163 ns (``ref_clk``, slow). The worst exchanging pair is a sample-domain
register launching into a ``ref_clk`` register, 0.388 ns apart at the slow corner (limit 0.6 ns), and the worst
at the fast corner is 0.141 ns. Sign-off's port skew figure is 0.589 ns.

Crossing report
---------------

The run wrote ``doc/crossing_report.rst``, equal to the committed one. Worst slack in ns, functional mode:

.. code-block:: text

   launch   capture  endpoints  setup slow  hold slow  setup fast  hold fast
   ref_clk  smp_clk  17         5.003       0.578      6.162       0.193
   smp_clk  ref_clk  452        0.921       0.477      5.326       0.151
   ref_clk  rdo_clk  4          4.759       0.553      5.667       0.203
   rdo_clk  ref_clk  2          5.121       0.866      6.527       0.322

The groups between ``ref_clk`` and the forwarded clocks have no timed path, and the constraints hold no multicycle
path.
