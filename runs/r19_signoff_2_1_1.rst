R19 sign-off of release 2.1 and its metal-only ECO, release 2.1.1
==================================================================

R19 ran ``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record RUN_NAME=R19`` on a clean clone of commit b477f76, with
an empty build folder and an empty HOME, in 121 minutes. It synthesized the base, built its layout and hand-off
views, ran the sign-off command and every own check on it, then applied ``eco/pulse_lost.patch`` to a copy of the
sources, synthesized the copy, built the ECO on the base's routed database, signed it off with
``signoff/tugela_fb_eco.toml`` and ran the hand-off views and every own check on the ECO's layout. The base's
layout equals R18's, with the same sign-off figures. CI (``.ci/run``, HOME unset) passed on the same commit in about
10 minutes beside it.

.. code-block:: text

   SIGNOFF PASS tugela_fb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SCAN SHIFT PASS, RESET CHECK PASS, RANDOM START PASS, DELAY LINE CHECK PASS, CLOCK CHECK PASS (4),
   CROSSING REPORT PASS, SPARE REPORT PASS, UTILIZATION PASS, HANDOFF CHECK PASS, GATING CHECK PASS
   eco cones: 12 new registers, 1 changed: u_ring.u_chain.frame[378]
   eco plan: 45 gates (8 a21oi_1, 7 inv_1, 2 mux2_1, 8 nand2_1, 15 nor2_1, 5 xor2_1), 13 registers
   eco verify: 39619 points of the patched netlist, 0 missing, 0 differ
   ECO CHECK PASS
   SIGNOFF PASS tugela_fb_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SCAN SHIFT PASS, RESET CHECK PASS, RANDOM START PASS, DELAY LINE CHECK PASS, CLOCK CHECK PASS (4),
   CROSSING REPORT PASS, SPARE REPORT PASS, UTILIZATION PASS, HANDOFF CHECK PASS, GATING CHECK PASS
   ECO PASS: the ECO's configuration and every own check on its layout passed
   make signoff: both configurations and every own check on both layouts passed

The ECO's frozen check passed on all seven items, with the note ``clock_tree: frozen.except allows 9 changes``.
Its figures are 0 cells added, removed, resized and moved, and 187 nets rerouted. The goals of no cell added and
no cell moved pass.

The ECO
-------

The stage took 16 s. The patch's 12 new registers went onto spare flops that keep their instance names, and the
changed register ``frame[378]`` left its old input net, whose cone stays in place unloaded.

.. code-block:: text

   cell               before  taken  after
   sg13g2_sdfrbpq_1      144     12    132
   sg13g2_inv_1          144      7    137
   sg13g2_nand2_1        144      8    136
   sg13g2_nor2_1          72     15     57
   sg13g2_a21oi_1         72      8     64
   sg13g2_xor2_1         144      5    139
   sg13g2_mux2_1         144      2    142
   sg13g2_buf_4          144     35    109   (repeaters)
   sg13g2_antennanp      144      0    144

Nine taken flops moved their clock pins off the free reference tree, each to the nearest net of its register's
gate tree with room for a load: ``lost_stamp[0]`` to the output net of the first stage gate
(``u_accumulator.u_s1_gate``), the other six stamp bits to its leaves and one level-1 net, and the new snapshot and
status bits to level-2 nets of the snapshot and status gates, whose leaves hold 8 loads each. The NOR2 kind is the
one the mapping used most (15 of its 72), since the mapping minimises area with the kinds it is given.

Base and ECO
------------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0.1 (R16)
     - 2.1, base (R19)
     - 2.1.1, ECO (R19)
   * - cells after synthesis, registers
     - 46,524, 12,174
     - 46,524, 12,174
     - 46,572, 12,186 (patched RTL)
   * - spare cells taken and left
     - none
     - 0, 1,152
     - 92, 1,060
   * - starting utilization, at the end (own cells), spares apart
     - 53.8%, 59.8%
     - 53.8%, 60.3%, 0.51% of the core
     - the base's
   * - power on the workload, with the links idle
     - 35.94, 35.19 mW
     - 35.62, 34.87 mW
     - 35.59, 34.84 mW
   * - flops, clock tree and gates, SRAMs, other logic
     - 14.70, 9.47, 10.53, 1.24 mW
     - 15.28, 8.48, 10.53, 1.33 mW
     - 15.24, 8.48, 10.53, 1.35 mW
   * - setup slack, func, slow corner
     - +0.605 ns
     - +0.662 ns
     - +0.659 ns
   * - hold slack, func, slow and fast corners
     - +0.305, +0.071 ns
     - +0.231, +0.071 ns
     - +0.229, +0.059 ns
   * - setup and hold slack, shift (hold at the fast corner)
     - +11.11, +0.071 ns
     - +13.94, +0.097 ns
     - +13.94, +0.059 ns
   * - worst gating check, setup and hold
     - +2.681, +0.212 ns
     - +3.197, +0.307 ns
     - +3.195, +0.307 ns
   * - worst crossing, setup and hold
     - +1.244, +0.116 ns
     - +1.428, +0.120 ns
     - +1.431, +0.119 ns
   * - worst transition at the slow corner
     - 1.65 ns (no limit)
     - 0.75 ns (limit 0.8)
     - 0.76 ns (limit 0.8)
   * - insertion at the slow corner, ``ref_clk`` mean (range), ``smp_clk``, ``rdo_clk``
     - 2.77 (2.64 to 2.86), 3.02, 3.06 ns
     - 2.79 (2.69 to 2.90), 3.05, 3.07 ns
     - 2.80 (2.33 to 2.90), 3.05, 3.07 ns
   * - skew within a domain (worst), between exchanging registers routed (slow, fast)
     - 0.24, 0.39 and 0.17 ns
     - 0.21, 0.35 and 0.16 ns
     - 0.57 (``ref_clk``), 0.36 and 0.16 ns
   * - widest exchanging pair at the tree stage (slow, fast)
     - 0.512, 0.305 ns (platform wire estimate)
     - 0.330, 0.190 ns (flow's layers)
     - the base's tree
   * - pulse-link margins left, setup and hold
     - 7.37, 0.11 ns
     - 7.23, 0.12 ns
     - 7.23, 0.11 ns
   * - static IR drop, worse rail
     - 0.041 %
     - 0.052 %
     - 0.052 %
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - 
     - 
     - 0, 0, 0, 0; 187
   * - coverage, lines and branches, own bench alone
     - 99.1, 96.7 %
     - 99.1, 96.7 %
     - 99.0, 96.6 %
   * - mutants caught, all and control
     - 96.7, 100 %
     - 96.7, 100 %
     - 96.7, 100 %
   * - bench time in Verilator
     - 102 s
     - 84 s
     - 83 s

The idle power comes from ``make idle_power`` and, for the ECO, ``signoff run signoff/tugela_fb_eco_idle.toml
--only power`` on the same build after R19 (the workload from 40 us to its first pulse). The ECO's configuration
for the idle window was written after R19. DRC (main rules), LVS, routing and antennas are clean on both layouts,
and the die area is 5,306,467 um2.

Clock check, tree stage against routed
--------------------------------------

.. code-block:: text

   clock check             ref->smp  smp->ref  ref->rdo  rdo->ref
   base tree, slow (est.)  0.209     0.303     0.284     0.330
   base routed, slow       0.246     0.353     0.292     0.263
   ECO routed, slow        0.242     0.355     0.288     0.260
   base tree, fast (est.)  0.089     0.139     0.139     0.190
   base routed, fast       0.126     0.157     0.120     0.109
   ECO routed, fast        0.125     0.156     0.119     0.108

The ECO's ``ref_clk`` domain reads 0.571 ns of skew at the slow corner (2.329 to 2.899 ns), against the clock
check's 0.6 ns: ``lost_stamp[0]`` sits on the first stage gate's own output net, 0.47 ns ahead of the domain.

Worst paths
-----------

The worst setup path of both layouts is the segmenter's shape stage, +0.667 ns by the worst-path report (sign-off
+0.662 and +0.659 ns), 45 stages from ``u_segmenter.u_shape.stream_time[9]`` to ``shape_copy[17]``, with no stage
over 0.29 ns. A carry-save form of the shape sum or a pipeline cut in it would buy margin. The new logic's worst
path, from ``u_segmenter.state[3]`` into the stamp's valid logic on ``spare_5_4_sdfrbpq_1_0``, has +0.728 ns, with
23 stages through ten clusters and a spare ``a21oi_1`` driving the largest stage (0.63 ns). A spare buffer after
that gate, or a gate in a nearer cluster, would buy margin there.

The worst hold path of the base is a histogram SRAM's data input, ``u_bank1`` ``B_DIN[4]``, +0.071 ns at the fast
corner. On the ECO it is the scan path from ``lost_stamp[0]`` (``spare_6_8_sdfrbpq_1_1``) into the delay line's
``g_row[4].data[10]``, +0.059 ns in both modes, because that flop is clocked 0.47 ns early. Moving it to a leaf of
the gate's tree, once a leaf has room, or a spare buffer on that scan net, would buy margin. Setup from the
sample clock into the reference clock (+1.43 ns) and the record writer's FIFO gate hold (+0.31 ns) lead the
crossing report and the gating checks.

Not run in R19: the kit's extra DRC rules, left out in every release, and the kit's density rules, which are left
to the chip. The release bars of sign-off on this build are run R20.
