R26 sign-off of release 3.0
===========================

R26 ran ``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record RUN_NAME=R26`` on a clean clone of commit 3130de6
with an empty build folder and an empty HOME. It built synthesis, the layout against the 135 MHz constraints
and the hand-off views of both grades, signed the one layout off with both configurations and ran the
project's own checks, with the crossing report, worst paths and gate open fractions again at 135 MHz. It took
128 minutes. ``eco/`` holds no patch, so the base layout alone was signed off.

.. code-block:: text

   eco: 3 clock drivers resized for pins over 0.220 ns
   SIGNOFF PASS tugela_fb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SCAN SHIFT PASS, RESET CHECK PASS, RANDOM START PASS, DELAY LINE CHECK PASS
   CLOCK CHECK PASS (tree stage and routed layout, slow and fast)
   CLOCK SLEW PASS: every clock pin within its limit in 4 constraint sets at both corners
   CROSSING REPORT PASS, SPARE REPORT PASS, UTILIZATION PASS: 53.8% within 2 points of 52%
   TOPMETAL2 CHECK PASS, HANDOFF CHECK PASS, GATING CHECK PASS
   SIGNOFF PASS tugela_fb_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CROSSING REPORT PASS (135 MHz), GATING CHECK PASS (135 MHz)
   make signoff: both grades' configurations and every own check passed

The idle power comes from ``make idle_power`` and ``make idle_power_135`` on the same build (sign-off's power
check over the idle window of the workload run). 2.1 is the base of R19.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1 (R19, base)
     - 3.0 at 120 MHz (R26)
     - 3.0 at 135 MHz (R26)
   * - cells after synthesis (sign-off's count), registers
     - 46,524
     - 46,189, 12,186
     - the same netlist
   * - utilization, start and final
     - 53.8 and 60.3 %
     - 53.8 and 60.3 %
     - the same layout
   * - power on the workload (clock tree, SRAMs); links idle
     - 35.6 mW; 34.9 mW
     - 35.36 mW (8.53, 10.53); 34.57 mW
     - 39.59 mW (9.54, 11.78); 38.79 mW
   * - setup, slow corner, functional mode
     - +0.662 ns
     - +0.608 ns (``scan_in[6]`` to a ring shadow flop; bank 0 read +1.014)
     - +0.116 ns (bank 0 read, ``read_word[22]``)
   * - hold, functional mode, slow and fast
     - +0.231 and +0.071 ns
     - +0.290 and +0.092 ns
     - +0.290 and +0.092 ns
   * - scan shift, setup and hold
     - +13.94 and +0.097 ns
     - +14.42 and +0.104 ns
     - +14.42 and +0.104 ns
   * - gating checks, setup and hold, worst of both modes and corners
     - +3.197 and +0.307 ns
     - +3.675 and +0.271 ns
     - +2.777 and +0.271 ns
   * - crossings, worst setup and hold
     - +1.428 and +0.120 ns
     - +1.650 and +0.092 ns
     - +0.752 and +0.092 ns
   * - worst data transition, slow (limit)
     - 0.75 ns (0.8)
     - 0.569 ns (0.8)
     - 0.569 ns (0.7)
   * - worst clock-pin slew, slow and fast, own check (limit 0.3 ns)
     - 0.289 and 0.136 ns (measured afterwards)
     - 0.246 ns and 0.168 ns (the reference root's input)
     - the same layout, both grades' constraints
   * - ``ref_clk`` insertion, mean (range), tree stage estimated; routed
     - 2.79 (2.69 to 2.90) ns routed
     - 2.98 (2.72 to 3.14); 2.83 (2.49 to 2.97) ns
     - the same trees
   * - ``smp_clk``, ``rdo_clk`` insertion, tree stage; routed
     - 3.05, 3.07 ns routed
     - 3.14, 3.18; 3.03, 2.96 ns
     - the same
   * - ``fe_smp_clk``, ``trig_clk``, ``rdo_fwd_clk`` at the pin, tree stage; routed
     - 3.20, 3.24, 3.28 ns routed
     - 3.30, 3.50, 3.38; 3.17, 3.31, 2.98 ns
     - the same
   * - skew, ``ref_clk`` domain, tree stage and routed, slow
     - 0.21 ns routed
     - 0.42 and 0.48 ns (read pins included)
     - the same
   * - widest exchanging pair, tree stage and routed, slow; routed fast
     - 0.33 and 0.35; 0.16 ns
     - 0.36 and 0.49; 0.16 ns (``smp_clk`` into a queue pin)
     - the same
   * - read offsets at the slow corner, routed: mean derated (least), queues; banks
     - none
     - 0.153 to 0.196 (0.110 to 0.165); 0.261, 0.289 (0.172, 0.179) ns
     - the same; fast corner plain offsets 0.074 to 0.159 ns
   * - IR drop, worse rail
     - 0.052 %
     - 0.043 %
     - 0.048 %
   * - coverage, lines and branches, both benches (locked bench alone)
     - 99.3 and 96.9 % (99.1 and 96.7)
     - 99.2 and 96.8 % (98.9 and 96.4)
     - the same
   * - mutants caught, all and control, both benches (locked bench alone)
     - 96.7 and 100 %
     - 96.7 and 95.0 % (93.3 and 95.0)
     - 96.7 and 95.0 % (93.3 and 95.0)
   * - locked bench, 12 runs in the simulator
     - 84 s
     - 104 s
     - 118 s
   * - throughput, beam latency
     - 1000, 7
     - 1000, 7
     - 1000, 7

DRC (main rules), LVS, routing and antennas are clean at both grades, the die is 5,306,467 um2, and the spare
report counts 1,152 free spares with every own cell within 168 um of a cluster (111 cells in narrow rows within
336 um). The scan shift check shifts every chain, the spare flops included (12,330 scan flops in 8 chains).

Worst paths
-----------

At 135 MHz the worst setup path is the registered read of histogram bank 0, from ``A_CLK`` through the
macro's access to ``read_word[22]``, +0.116 ns with the read offsets in place; bank 1 follows within a few ps.
Margin there can come from a larger offset on port A, which moves slack from the paths into port A's address
and enable pins, or from a capture flop with less setup than the scan flop. The next ends in sign-off's report
are the port path from ``scan_in[6]`` (+0.608 ns) and the reset recovery into the delay line (+1.30 ns). The
queues' offsets are bounded by the exchanging pairs with the link registers, whose widest reads 0.49 ns of its
0.6 ns.
At 120 MHz the worst setup is the scan input ``scan_in[6]`` into a ring shadow flop in functional mode
(+0.608 ns), a port path whose budget does not scale with the period; the bank reads keep +1.014 ns.

The worst hold path at the fast corner is the same at both grades, +0.092 ns from the link register
``g_link[1].u_ingest.in_record[1]`` into queue 1's data pin ``A_DIN[1]``, a ``smp_clk`` to ``ref_clk`` crossing
into the queue's write. Hold buffers on the queues' data pins would buy margin
there; the flow's hold margin of 0.1 ns stops short of it because its extraction reads the fast corner slower
than sign-off's minimum RC. At the slow corner the worst hold is +0.290 ns into the record FIFO's address pin.

Not judged or not run
---------------------

- Insertion is judged on the routed layout only. At the tree stage, on parasitics estimated from placement, the
  ``trig_clk`` pin reads 3.50 ns, 4 ps beyond the 0.3 ns tolerance of its 3.2 ns target, where the routed
  layout reads 3.31 ns. The estimate reads that path later than extraction, and the tree stage aims at the
  target plus that allowance (flow notes, section Clock tree).
- Sign-off's ``rtl`` check, which compares the netlist with the RTL, rests 233 of 38,953 compare points on
  20,000 random cycles (the accumulator's ``s3_prompt_high`` products and others). The project's own
  equivalence jobs prove the synthesized netlist equal to the RTL and the final netlist equal to the
  synthesized one with accepted certificates (CI on e910515 and ``make signoff``).
- Survivor 103 of both draws (``u_segmenter.u_shape.g_candidate[2].g_entry[1].hit`` inverted) is caught by the
  extra bench's run ``shape_tick`` of commit b067c43, after this run; sign-off's mutant check on commit 8752dab
  catches it at both grades (verification notes). Survivor 25 stays, argued equivalent.
- The kit's extra DRC rules were not run (a design of over 10,000 cells), and density was not checked.
