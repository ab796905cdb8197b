R11 sign-off of release 1.1 with clock gates
============================================

Release 1.1 puts 160 clock gates in front of 7,160 of the 10,567 flops (chapter Clocks and resets, section Clock
gates). The delay line became 47 gated rows and an ungated output register, and every slot entry, slot sum,
pipeline stage, the record writer, the ring's copies and the parameterizer's groups load through a gate opened by
their load condition. The testbench and model are those of release 1.0. The flow builds each gate into its
domain's tree (Back-end flow, section Clock tree), repairs hold only at ends under the margin, and repairs shift
mode behind the tree. The outline, pins, macros and power grid are those of release 1.0.

We cloned commit f3ac32b into an empty folder beside an empty build folder and ran
``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record RUN_NAME=R11`` with an empty HOME. It synthesized, built the
layout to GDS and every hand-off view, ran the sign-off command and then every project check, in 59 minutes of
wall time, of which 8 for synthesis and layout.

.. code-block:: text

   SIGNOFF PASS tugela_fb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SCAN SHIFT PASS
   RESET CHECK PASS
   RANDOM START PASS
   DELAY LINE CHECK PASS
   CLOCK CHECK PASS        (tree and routed layout, slow and fast corners)
   CROSSING REPORT PASS
   UTILIZATION PASS: 50.9% within 2 points of 52%
   TOPMETAL2 CHECK PASS
   HANDOFF CHECK PASS      (LEF, Liberty and SPEF at both corners, SDC of both modes, final netlist EQUIVALENT)
   make signoff: the command and every own check passed

Sign-off's power check then ran alone on the same build over the idle window (``make idle_power``), and
``make power_table`` split both figures by kind, register group and clock tree into ``r11_power_tables.rst``.

Release 1.0 and 1.1
-------------------

Release 1.0 figures are those of R08 and, for the power tables, R10.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (R08, R10)
     - 1.1 (R11)
   * - power on the workload, typical corner
     - 72.78 mW
     - 35.37 mW
   * - flops, of which internal power at the clock pin
     - 44.66 mW, 44.10 mW
     - 14.49 mW, 13.91 mW
   * - clock tree, of which leaf buffers
     - 16.29 mW, 12.11 mW
     - 8.54 mW, 4.69 mW
   * - clock gates
     - none
     - 0.27 mW
   * - SRAMs, other logic
     - 10.76 mW, 1.06 mW
     - 10.76 mW, 1.31 mW
   * - power with the links idle (40 us to 702.9 us of the workload run)
     - 73.10 mW
     - 34.41 mW
   * - clock gates
     - 0
     - 160
   * - clock-tree cells (buffers, test muxes, output buffers), of which leaf buffers
     - 1,675, 1,345
     - 2,064, 1,552
   * - cells after synthesis, placed cells
     - 48,876, 64,792
     - 43,206, 61,342
   * - registers
     - 10,496
     - 10,567
   * - setup slack, func, slow / typical / fast
     - +0.600 / +1.859 / +2.563 ns
     - +0.594 / +1.838 / +2.540 ns
   * - hold slack, func, slow / fast
     - +0.343 / +0.138 ns
     - +0.254 / +0.084 ns
   * - setup and hold slack, shift (hold at the fast corner)
     - +15.28 / +0.090 ns
     - +13.81 / +0.109 ns
   * - worst gating check, setup (slow) and hold (fast), both modes
     - none
     - +2.861 ns and +0.253 ns
   * - insertion at the slow corner, ``ref_clk`` mean (min to max)
     - 2.845 (2.758 to 2.921) ns
     - 2.843 (2.725 to 2.934) ns
   * - insertion, ``smp_clk`` and ``rdo_clk`` mean
     - 3.113 and 3.11 ns
     - 3.009 and 3.044 ns
   * - insertion at the pin, ``fe_smp_clk``, ``trig_clk``, ``rdo_fwd_clk``
     - 3.27, 3.25, 3.28 ns
     - 3.162, 3.204, 3.203 ns
   * - skew within a domain, worst
     - 0.16 ns
     - 0.208 ns (``ref_clk``)
   * - skew between exchanging registers, slow / fast
     - 0.39 / 0.14 ns
     - 0.254 / 0.119 ns
   * - crossing report, worst setup / hold
     - +0.921 / +0.151 ns
     - +0.615 / +0.073 ns
   * - static IR drop, worst rail
     - 0.042 %
     - 0.060 %
   * - line and branch coverage
     - 99.3 / 97.0 %
     - 99.1 / 96.7 %
   * - mutants caught, all and control
     - 96.7 / 100 %
     - 96.7 / 100 %
   * - bench, sum of the twelve runs in Verilator
     - 32.1 s
     - 76.5 s
   * - throughput, beam latency
     - 1000, 7
     - 1000, 7
   * - die area
     - 5,306,467 um2
     - 5,306,467 um2

The power fell by 37.4 mW, against about 36 mW expected (specification, section Power). The flops of the gated
groups dropped from 32.8 to 2.6 mW and the leaf buffers from 12.1 to 4.7 mW, since most leaf buffers now stand
behind a gate. The tree has 389 more cells than that of 1.0, because each gated branch is built on its own, but
only 705 of its buffers lie ahead of the gates and switch every cycle. Idle power fell as much as the workload's,
because the workload run is idle for 69 % of its length.

Hold at the fast corner lost 54 ps. Its worst ends are SRAM address and data pins, which the flow repairs to the
0.1 ns margin, and they read 0.08 to 0.10 ns at sign-off. The gated design reached that margin with about 2,700
hold buffers, after the repair was made to pad only the ends under the margin (Back-end flow, section Timing
repair).

Worst paths
-----------

Sign-off's worst setup end is ``u_ring.u_chain.status[55]`` at its scan input from the port ``scan_in[6]``
(+0.594 ns), whose 1 ns input budget of functional mode is the project's own, not the specification's. The
worst internal setup paths are those of 1.0, in the segmenter's shape stage, from the histogram's evaluation word
into the shape sum and its copy (+0.672 ns and up at sign-off, 39 to 40 cells deep). As in 1.0 the logic depth
limits them, and a carry-save form of the eight-term adder tree, or the advance compare from a registered copy of
the stream time, would buy margin, both RTL changes.

The worst hold ends at the fast corner are the histogram SRAMs' address pins from the expiry counter (+0.084 to
+0.096 ns) and a queue SRAM's data pins from the link register (+0.098 ns). The 0.1 ns margin of the flow's hold
repair limits them, and a larger margin would buy more at the cost of delay cells on every SRAM input.

The worst gating setup check is the delay line's row gate 40, from the write pointer through the row decode (+2.861
ns at the slow corner), 10 cells deep with 7 buffers of fanout into the 47 row gates and the read multiplexer. The
worst gating hold check is a slot entry's gate, from its registered one-hot enable through one OR2 (+0.253 ns at
the fast corner, both modes). Every gate's enable meets both checks with margin at both corners in both modes.

``make path_report`` lists these paths, but it reads setup 0.29 ns and hold 0.02 ns worse than sign-off on the
same ends (+0.387 ns into ``shape_copy[11]`` against sign-off's +0.672 ns, and +0.062 ns against +0.084 ns on the
SRAM address). The cause was not found. In R08 the two agreed within 0.04 ns. Sign-off's figures govern.

Not checked
-----------

The kit's extra DRC rules and its density rules were not run, as in 1.0. The bench took 76.5 s in Verilator, over
the 40 s that sign-off aims at, because every gated clock is a clock of its own to the simulator. Sign-off noted
it and passed the bench, gate-level and mutant checks. Sign-off's comparison of the routed netlist with the RTL
rests partly on random cycles, and the equivalence run of ``make signoff`` proves the final netlist equal to the
synthesized one and that one equal to the RTL.
