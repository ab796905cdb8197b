R28 sign-off of release 3.1
===========================

R28 ran ``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record RUN_NAME=R28`` on a clean clone of commit 8af1d2f
with an empty build folder and an empty HOME. It built synthesis, the layout against the 135 MHz constraints
and the hand-off views of both grades, signed the one layout off with both configurations and ran the
project's own checks, with the crossing report, worst paths and gate open fractions again at 135 MHz. It took
112 minutes. ``eco/`` holds no patch, so the base layout alone was signed off.

.. code-block:: text

   eco: 1 clock drivers resized for pins over 0.220 ns
   SIGNOFF PASS tugela_fb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SCAN SHIFT PASS, RESET CHECK PASS, RANDOM START PASS, DELAY LINE CHECK PASS
   CLOCK CHECK PASS (tree stage and routed layout, slow and fast)
   CLOCK SLEW PASS: every clock pin within its limit in 4 constraint sets at both corners
   CROSSING REPORT PASS, SPARE REPORT PASS, UTILIZATION PASS: 53.8% within 2 points of 52%
   TOPMETAL2 CHECK PASS, HANDOFF CHECK PASS, GATING CHECK PASS
   RESET PATHS PASS: no reset reaches the 9 control pins of the geometry SRAM without a ref_clk edge
   CROSSING SOURCES PASS: 19 reference registers read by smp_clk and rdo_clk, each loaded only at odd edges
   SIGNOFF PASS tugela_fb_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CROSSING REPORT PASS (135 MHz), GATING CHECK PASS (135 MHz)
   make signoff: both grades' configurations and every own check passed

Before the run
--------------

The first layout of the RTL change (commit 0fc2c4c with the falling-edge assertions of 05f4573, built in a
working folder) passed the partial sign-off of the 135 MHz configuration on lock, design, parasitics, slack and
clocks, and failed electrical on one net: ``load_slew21465/X`` drove ``hold23318/A`` at 0.7017 ns against the
grade's 0.7 ns limit. The ECO stage's own extraction read 0.629 ns there, under the limit, so its
``repair_design`` had not run. It now runs on every layout against the flow's 15% margin (commit a8e764d), and
the partial sign-off then passed electrical, 19 of 19, with setup +0.082 ns and hold +0.064 ns. R28's layout is
that layout, stage for stage.

Two earlier starts of R28 were stopped in their first hour, each on a CI run of the same commit beside it:

- On aa933a6 the committed RTL held the assertions sampled at rising edges, which fail in the bench's simulator
  on a register that has not changed, and the extra bench's ``clear_odd`` read ``hist_clear`` inside the design,
  which the mutant check cannot build against a netlist. The assertions now sample at falling edges (05f4573) and
  ``clear_odd`` predicts the clear from the ports (87e5b7c).
- On 87e5b7c ``crossing_sources`` failed on the placed netlist: ``scan_in[7]`` and ``scan_in[5]`` reach scan data
  pins of a link register and of the FIFO's read word. Those pins are read only in shift mode, and the check now
  leaves paths into scan data and scan enable pins out and counts them (8af1d2f).

Figures
-------

The idle power comes from ``make idle_power`` and ``make idle_power_135`` on the same build.

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0 at 135 MHz (R26)
     - 3.1 at 120 MHz (R28)
     - 3.1 at 135 MHz (R28)
   * - cells after synthesis (sign-off's count), registers
     - 46,189, 12,186
     - 46,358, 12,192
     - the same netlist
   * - utilization, start and final
     - 53.8 and 60.3 %
     - 53.8 and 60.4 %
     - the same layout
   * - power on the workload (clock tree, SRAMs); links idle
     - 39.59 mW (9.54, 11.78); 38.79 mW
     - 35.63 mW (8.65, 10.53); 34.85 mW
     - 39.90 mW (9.69, 11.78); 39.10 mW
   * - setup, slow corner, functional mode
     - +0.116 ns (bank 0 read)
     - +0.553 ns (``scan_in[6]`` to a ring status flop; bank 1 read +0.980)
     - +0.082 ns (bank 1 read, ``read_word[24]``)
   * - hold, functional mode, slow and fast
     - +0.290 and +0.092 ns
     - +0.275 and +0.064 ns
     - +0.275 and +0.064 ns
   * - scan shift, setup and hold
     - +14.42 and +0.104 ns
     - +16.50 and +0.064 ns
     - +16.50 and +0.064 ns
   * - gating checks, setup and hold, worst of both modes and corners
     - +2.777 and +0.271 ns
     - +3.687 and +0.288 ns
     - +2.789 and +0.288 ns
   * - crossings, worst setup and hold
     - +0.752 and +0.092 ns
     - +1.325 and +0.112 ns
     - +0.427 and +0.112 ns
   * - worst data transition, slow (limit)
     - 0.569 ns (0.7)
     - 0.568 ns (0.8)
     - 0.568 ns (0.7)
   * - worst clock-pin slew, slow and fast, own check (limit 0.3 ns)
     - 0.246 and 0.168 ns
     - 0.261 and 0.149 ns (the readout root's input)
     - the same layout, both grades' constraints
   * - ``ref_clk`` insertion, mean (range), tree stage estimated; routed
     - 2.98 (2.72 to 3.14); 2.83 (2.49 to 2.97) ns
     - 3.01 (2.82 to 3.12); 2.88 (2.66 to 2.99) ns
     - the same trees
   * - ``smp_clk``, ``rdo_clk`` insertion, tree stage; routed
     - 3.14, 3.18; 3.03, 2.96 ns
     - 3.11, 3.18; 2.96, 3.03 ns
     - the same
   * - ``fe_smp_clk``, ``trig_clk``, ``rdo_fwd_clk`` at the pin, tree stage; routed
     - 3.30, 3.50, 3.38; 3.17, 3.31, 2.98 ns
     - 3.28, 3.40, 3.39; 3.14, 3.16, 3.23 ns
     - the same
   * - skew, ``ref_clk`` domain, tree stage and routed, slow
     - 0.42 and 0.48 ns
     - 0.29 and 0.34 ns (read pins included)
     - the same
   * - widest exchanging pair, tree stage and routed, slow; routed fast
     - 0.36 and 0.49; 0.16 ns
     - 0.26 and 0.34; 0.16 ns (``smp_clk`` into a queue pin)
     - the same
   * - read offsets at the slow corner, routed: mean derated (least), queues; banks
     - 0.153 to 0.196 (0.110 to 0.165); 0.261, 0.289 (0.172, 0.179) ns
     - 0.163 to 0.205 (0.131 to 0.162); 0.224, 0.174 (0.202, 0.132) ns
     - the same; fast corner plain offsets 0.081 to 0.117 ns
   * - IR drop, worse rail
     - 0.048 %
     - 0.062 %
     - 0.070 %
   * - coverage, lines and branches, both benches (locked bench alone)
     - 99.2 and 96.8 % (98.9 and 96.4)
     - 99.2 and 96.8 % (98.9 and 96.5)
     - the same
   * - mutants caught, all and control, both benches (locked bench alone)
     - 96.7 and 95.0 % (93.3 and 95.0)
     - 96.7 and 100 % (93.3 and 95.0)
     - 96.7 and 100 % (93.3 and 95.0)
   * - locked bench, 12 runs in the simulator
     - 118 s
     - 67 s
     - 51 s
   * - throughput, beam latency
     - 1000, 7
     - 1000, 7
     - 1000, 7

DRC (main rules), LVS, routing and antennas are clean at both grades, the die is 5,306,467 um2, and the spare
report counts 1,152 free spares with every own cell within 168 um of a cluster (145 cells in narrow rows within
333 um). The scan shift check shifts every chain, the spare flops included (12,336 scan flops in 8 chains). The
mean arrival of ``ref_clk`` at the registers in shift mode is 2.809 ns at the slow corner and 1.212 ns at the
fast corner (``make tester_window`` on this build, commit 4253fe7).

Worst paths
-----------

At 135 MHz the worst setup path is the registered read of histogram bank 1, from ``A_CLK`` through the macro's
access to ``read_word[24]``, +0.082 ns with the read offsets in place. Bank 1's offset came out at 0.174 ns
derated on the mean, against 0.289 ns in release 3.0, which likely explains the 34 ps lost against 3.0's worst
(bank 0, +0.116 ns); the paths were not compared one by one. A
larger offset on port A or a capture flop with less setup would buy margin there. The 135 MHz crossing report's
worst setup is +0.427 ns, from a ``smp_clk`` register into ``ref_clk``. At 120 MHz the worst setup is the scan
input ``scan_in[6]`` into a ring status flop in functional mode (+0.553 ns), a port path whose budget does not
scale with the period.

The worst hold path at the fast corner is the same at both grades, +0.064 ns from the spare flop
``spare_8_6_sdfrbpq_1_1`` into the scan data pin of ``u_ring.u_bridge.geom_wdata[1]``, a link of a reference
chain that functional mode times as well. At the slow corner the worst hold is +0.275 ns, from a link register
into queue 2's data pin.

Not judged or not run
---------------------

- Insertion is judged on the routed layout only; the tree-stage estimates are listed above and lie within the
  0.3 ns tolerance.
- Sign-off's ``rtl`` check, which compares the netlist with the RTL, rests 252 of 38,971 compare points on
  20,000 random cycles (the accumulator's ``s3_prompt_high`` products and others). The project's own
  equivalence jobs prove the synthesized netlist equal to the RTL and the final netlist equal to the
  synthesized one with accepted certificates (CI on 8af1d2f and ``make signoff``).
- Survivor 25 of both draws stays, argued equivalent. Both benches catch every other mutant at both grades.
- The kit's extra DRC rules were not run (a design of over 10,000 cells), and density was not checked.
