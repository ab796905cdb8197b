R16 sign-off of release 2.0.1: exchanging registers balanced at the tree
========================================================================

Release 2.0 (R14) missed one project check: the clock check on the clock-tree layout, with parasitics
estimated from placement, read 0.603 ns of skew between ``ref_clk`` and ``rdo_clk`` registers that exchange
data, against 0.6 ns. Release 2.0.1 changes only the clock-tree stage of the flow (``flow/cts.tcl``, section
EXCHANGING SINKS): where a divided clock's widest exchanging pair is over 0.45 ns by the stage's own estimate,
each group of its exchanging registers on one leaf net moves to a buffer of its own, hung on the net of the
leaf's chain of tree buffers that brings the group nearest the middle between the earliest and the latest of
its partners and the domain's other registers, within 700 um of the group.

Cause
-----

All 13 pairs of R14 joined eight readout registers to seven reference registers. The readout side came last in
its domain at the tree stage (3.68 to 3.80 ns against the domain's earliest at 3.58 ns), so the pairs were wide
in both directions, and an earlier or later readout tree as a whole could not have cleared them within the
insertion tolerance. The readout reset synchronizer, beside the reference pin, hung on a leaf whose branch ran
about 1 mm to the middle of the block and back. The tree builder clusters sinks by place and does not know which
registers exchange data.

Trials
------

Each trial ran the clock-tree stage of commit 42eb94e with a version of the new section, on a build folder
holding R14's stages up to placement (the stages up to placement rebuilt to the same content), and the clock
check on its DEF. The stage takes about 2.5 minutes.

.. list-table::
   :header-rows: 1

   * - trial
     - move
     - clock check at the tree, slow: exchanging, ``rdo_clk`` domain
     - result
   * - 1
     - each group to the chain net nearest the domain's earliest register, no reach limit
     - 0.515, 0.369 ns
     - pass; synchronizer on a net 850 um away
   * - 2
     - as 1, within 250 um, with delay buffers ahead of the group's buffer while they bring it nearer
     - 0.289, 0.634 ns
     - FAIL on the domain's skew
   * - 3
     - as 1, aiming at the middle of the group's partners and the domain
     - 0.516, 0.596 ns
     - pass, but the synchronizer hung 1.8 mm away
   * - 4
     - as 3, within 700 um (the committed version)
     - 0.512, 0.279 ns
     - pass

Trial 2 fed the synchronizer from the root of the readout tree through eight delay buffers. The stage's estimate
put it on its target, but the clock check read it 0.38 ns earlier against the rest of the domain than the stage
did. The check reads the DEF without the routing layers that the flow sets, so it estimates every clock wire at
the platform's single clock value, 33% more capacitance a micron than the stage's layer estimate (0.0560 against
0.0422 pF on a 387 um net of the tree, measured in both ways on the same layout). Its tree therefore reads 0.3 to
0.5 ns late wherever the tree's long wires are, and a group that avoids them reads early against the rest. Trial 3
showed the other side: a net 1.8 mm away read 0.31 ns earlier by the stage and 0.32 ns later by the check. At 640
to 850 um the two estimates moved the same way, so trial 4 keeps the reach at 700 um. Trial 4 then ran to GDS
with sign-off's parasitics, slack, clocks, electrical, corners and crossings checks (all passed) and the clock
check on the routed layout, before it was committed as 5000a8d.

The clock check's estimate was not changed.

Run
---

We cloned commit 5000a8d into an empty folder beside an empty build folder and ran ``make signoff THREADS=8
SIGNOFF_RUN_ARGS=--record RUN_NAME=R16`` with an empty HOME. It synthesized, built the layout to GDS and every
hand-off view, ran the sign-off command with ``--record`` and then every project check, in 77 minutes of wall time,
with CI beside it for 16 minutes and the release run of R17 for its last 20 minutes. Its layout equals trial 4's:
the sign-off figures and every clock figure came out the same.

.. code-block:: text

   SIGNOFF PASS tugela_fb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SCAN SHIFT PASS                (8 chains, 12,174 flops, 222 gates)
   RESET CHECK PASS
   RANDOM START PASS              (starts 1 to 8)
   DELAY LINE CHECK PASS          (78 stages, seeds 1 to 3)
   CLOCK CHECK PASS               (tree stage and routed layout, slow and fast)
   CROSSING REPORT PASS
   UTILIZATION PASS: 53.8% within 2 points of 52%
   TOPMETAL2 CHECK PASS
   HANDOFF CHECK PASS             (LEF, Liberty and SPEF at both corners, SDC of both modes, final netlist EQUIVALENT)
   GATING CHECK PASS              (222 gates read, none over its bound)
   make signoff: the command and every own check passed

The stage moved three ``rdo_clk`` groups: the synchronizer's two stages from a leaf to a level-5 net 456 um away
(3.296 to 3.189 ns by the stage's estimate), the record FIFO's read flag and four head bits to a level-4 net
(3.279 to 3.079 ns) and one head bit to a level-5 net (3.282 to 3.131 ns). The sample clock's pairs, 0.357 ns at
worst by the stage's estimate, were within the budget and stayed.

.. code-block:: text

   clock check       pairs ref->rdo  pairs rdo->ref  widest pair   rdo_clk skew  ref_clk skew
   tree, slow        0.194..0.512    -0.505..-0.188  0.512         0.279         0.397
   tree, fast        0.065..0.305    -0.275..-0.000  0.305         0.190         0.372
   routed, slow      0.223..0.275    -0.287..-0.223  0.386 (smp)   0.238         0.222
   routed, fast      0.106..0.134    -0.118..-0.076  0.171 (smp)   0.105         0.160

In R14 the same rows read 0.603 (FAIL), 0.332, 0.474 and 0.218 ns for the widest pair. The widest routed pair is
now between ``smp_clk`` and ``ref_clk`` (3,536 pairs from the ingest into the reference domain), which the move
did not touch; R14 had it at 0.371 ns.

Release 2.0 and 2.0.1
---------------------

The idle power comes from ``make idle_power`` on the same build after the sign-off command (sign-off's power
check over 40 us to the workload's first pulse at 1,041 us, 35.19 mW, against 35.20 mW in R14).

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (R14)
     - 2.0.1 (R16)
   * - cells after synthesis (sign-off's count), registers, clock gates
     - 46,524, 12,174, 222
     - 46,524, 12,174, 222
   * - starting utilization, at the end of the flow
     - 53.8%, 59.9%
     - 53.8%, 59.8%
   * - power on the workload, typical corner
     - 35.95 mW
     - 35.94 mW
   * - flops, clock tree and gates, SRAMs, other logic
     - 14.69, 9.47, 10.53, 1.26 mW
     - 14.70, 9.47, 10.53, 1.24 mW
   * - power with the links idle
     - 35.20 mW
     - 35.19 mW
   * - setup slack, func, slow corner (worst, ``ref_clk`` group)
     - +0.700, +0.787 ns
     - +0.605, +0.605 ns
   * - hold slack, func, slow and fast corners
     - +0.305, +0.099 ns
     - +0.305, +0.071 ns
   * - setup and hold slack, shift (hold at the fast corner)
     - +10.82, +0.099 ns
     - +11.11, +0.071 ns
   * - worst gating check, setup and hold
     - +2.959, +0.231 ns
     - +2.681, +0.212 ns
   * - worst crossing, setup and hold
     - +1.377, +0.122 ns
     - +1.244, +0.116 ns
   * - insertion at the slow corner, ``ref_clk`` mean (range), ``smp_clk``, ``rdo_clk``
     - 2.75 (2.66 to 2.85), 3.02, 3.05 ns
     - 2.77 (2.64 to 2.86), 3.02, 3.06 ns
   * - insertion at the pin, ``fe_smp_clk``, ``trig_clk``, ``rdo_fwd_clk``
     - 3.16, 3.26, 3.25 ns
     - 3.17, 3.25, 3.24 ns
   * - skew within a domain, between exchanging registers (slow, fast), routed
     - 0.19, 0.47 and 0.22 ns
     - 0.24, 0.39 and 0.17 ns
   * - widest exchanging pair at the tree stage (slow, fast)
     - 0.603 (FAIL), 0.332 ns
     - 0.512, 0.305 ns
   * - pulse-link margins left, setup and hold
     - 7.49, 0.11 ns
     - 7.37, 0.11 ns
   * - static IR drop, worse rail
     - 0.040 %
     - 0.041 %
   * - throughput, beam latency
     - 1000, 7
     - 1000, 7
   * - coverage, lines and branches (locked bench alone, with the extra bench)
     - 99.1 and 96.7 %, 99.3 and 96.9 %
     - 99.1 and 96.7 %, 99.3 and 96.9 %
   * - mutants caught, all and control
     - 96.7 and 100 %
     - 96.7 and 100 %
   * - bench time in Verilator, locked bench (12 runs)
     - 111 s
     - 102 s (sign-off's figure, with CI running beside it)

DRC (main rules), LVS, routing and antennas are clean, the die area is 5,306,467 um2, global routing ended with
108 gcell edges over the adjusted capacity, all with free tracks, and the mutant survivor is again number 25,
the readout reset synchronizer's test select stuck at 1.

Worst paths
-----------

The worst setup path, +0.605 ns at the slow corner, runs from the delay line's read pointer ``pointer[2]`` into
``u_accumulator.u_line.out_data[21]`` through the 78-way read multiplexer. One ``sg13g2_nand4_1`` of it drives
92 fF of wire with a 1.65 ns slew and takes 1.41 ns of the 6.72 ns of data delay. A stronger cell there (by an
ECO on the routed database), or a read select decoded a cycle ahead from the next pointer, would buy most of
that. The shape stage of the segmenter follows at +0.613 ns. The worst hold paths, +0.071 ns at the fast corner
in both modes, are scan data inputs of the accumulator's record writer (``u_writer.slot_word[3]`` from a slot's
``entry_add[9]``), 0.029 ns under the flow's repair margin of 0.1 ns after extraction. The SRAM inputs stand at
+0.103 ns or more at the fast corner (a histogram bank's address). The gating checks' worst are the delay line's
row gates for setup (+2.681 ns) and the record writer's FIFO gate for hold (+0.212 ns).

Not run in R16: the kit's extra DRC rules, left out as in every release. The kit's density rules were run after
R16 on its GDS, with the deck's own script on four threads, and then became ``make density_report``. They took
28 minutes and failed on Activ and every metal layer, since the block carries no fill:

.. code-block:: text

   Activ      Density % = 24.67%  [Min = 35.00%,  Max = 55.00%]
   Metal1     Density % = 20.95%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % =  6.17%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % =  8.58%  [Min = 25.00%,  Max = 70.00%]
   Violated rules are : {'M4Fil.h', 'AFil.g', 'M3.j', 'M5Fil.h', 'TM2.c', 'M1Fil.h', 'M2.j', 'TM1.c', 'AFil.g2', 'M1.j', ...}

The integration notes give the whole table and what the chip's fill must do.
