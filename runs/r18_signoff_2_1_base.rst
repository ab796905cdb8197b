R18 sign-off of the release 2.1 base: spares, transition limits and the layered tree estimate
============================================================================================

Release 2.1 is release 2.0.1 with spare cells in its base layers, transition limits in its constraints and
two of its own scripts mended. R18 ran ``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record RUN_NAME=R18`` on a
clean clone of commit e9071e1, with an empty build folder and an empty HOME, in 72 minutes, with CI beside it.
The sign-off command passed. One own check failed on a fault of its own script, which commit f98b82a mends,
so R18 is not the sign-off of the release. R19 runs the same base again, with the ECO of release 2.1.1 on it.

.. code-block:: text

   SIGNOFF PASS tugela_fb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SCAN SHIFT PASS                (8 chains, 12,318 scan flops, the 144 spare flops among them)
   RESET CHECK PASS
   RANDOM START PASS
   DELAY LINE CHECK PASS
   CLOCK CHECK PASS               (tree stage and routed layout, slow and fast)
   CROSSING REPORT PASS
   SPARE REPORT PASS
   UTILIZATION PASS: 53.8% within 2 points of 52%
   HANDOFF CHECK FAIL: handoff_spef
   GATING CHECK PASS
   make signoff: failed: handoff_check

The parasitics read-back stopped on the output of a free spare gate. Such an output is on no net, and the
script asked the timer for the name of its net. It now counts a driver on no net as unloaded. On R18's views it
then read 985 unloaded drivers and no loaded net without parasitics at either corner, and the rest of the
hand-off read-back (abstract, both Liberty views, both constraint files, the final netlist proved equal to the
RTL) had passed in R18.

Trials before R18
-----------------

Each trial ran the flow to GDS (about 7 minutes) and sign-off's parasitics, slack, electrical and clocks
checks on it, each in a folder of its own.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - transition limits of 0.3 ns (clock) and 0.8 ns (data), 50 clusters of 13 spares on a 280 um grid
     - cells within 331 um of a cluster; electrical failed on two pins at 0.86 ns
   * - 2
     - grid stretched to the core with edge points, 72 clusters; repair aims 15% under the limits
     - electrical failed on the same two pins, now at 1.03 ns
   * - 3
     - the clock gates' test enables built into the scan enable tree
     - electrical passed; setup +0.622 ns
   * - 4
     - two XOR2, two MUX2 and two NAND2 a cluster (16 spares)
     - electrical failed on one flop's scan enable at 0.89 ns
   * - 5
     - the scan enable tree built after the timing-driven placement (the committed flow)
     - all four checks passed; setup +0.662 ns, hold +0.071 ns

Both modes hold ``scan_en`` constant, so the timer gives its nets no transition and repair leaves them as they
come. Synthesis fed the 222 clock gates' test enables from one net behind an inverter pair, which placement's
repair had strung a millimetre across the block on inverters (trials 1 and 2). The tree built on the first
placement then held a leaf whose flop had moved 1.8 mm in the final placement (trial 4). The tree now takes
every scan flop and gate after the timing-driven placement, and the 2,110 buffers that placement's own repair
had put on the enable net go with the net.

The clock check on the tree stage now estimates the tree in the router's timer with the flow's routing layers.
On R16's tree it read ``ref_clk`` at 2.84 ns mean instead of 3.20 ns (routed 2.77 ns) and the widest pair
between ``ref_clk`` and ``rdo_clk`` at 0.370 ns instead of 0.512 ns (routed 0.287 ns).

Figures
-------

.. code-block:: text

   clock check          ref->smp  smp->ref  ref->rdo  rdo->ref  ref_clk mean (range)   skew ref/smp/rdo
   tree, slow (est.)    0.209     0.303     0.284     0.330     2.901 (2.824..2.998)   0.174 0.043 0.060
   routed, slow         0.246     0.353     0.292     0.263     2.794 (2.693..2.898)   0.205 0.059 0.056
   tree, fast (est.)    0.089     0.139     0.139     0.190     1.359                  0.116 0.049 0.072
   routed, fast         0.126     0.157     0.120     0.109     1.231                  0.135 0.037 0.066

The widest exchanging pair reads 0.330 ns at the tree stage and 0.353 ns routed, where R16 read 0.512 and 0.386 ns.
The tree stage's estimate now lies within 0.1 ns of the routed layout on every pair.

.. code-block:: text

   spares: 1152 cells (0 taken, 1152 free) and 144 ties, 20771 um2 (1.51% of the cell area)
   reach from own cells to the nearest cluster: median 87 um, 99% 141 um, worst 169 um, limit 175 um
   cells in rows narrower than a cluster: 141, worst reach 337 um, not held to the limit
   start   core 4106419 um2   cells 1108417 um2   macros 1102849 um2   53.8%
   final   core 4106419 um2   cells 1374702 um2   macros 1102849 um2   60.3%   spares 20771 um2

Sign-off read setup at +0.662 ns (+0.605 ns in R16) and hold at +0.071 ns at the fast corner, shift setup at
+13.94 ns and shift hold at +0.097 ns, 35.62 mW on the workload (35.94 mW in R16), of which 8.48 mW in the
clock tree and gates and 15.28 mW in the flops, and a static drop of 0.052%. The worst transition was 0.75 ns
on the ring's read gate enable (``u_ring.u_chain.u_read_gate``) against the 0.8 ns limit, where R16 had 1.65 ns
on the delay line's read multiplexer. The transition repair moved the worst setup path from the delay line's
read multiplexer to the segmenter's shape stage (+0.667 ns by the worst-path report, 45 stages from
``stream_time[9]`` to ``shape_copy[17]``). The worst hold is a histogram SRAM's data input (+0.071 ns). The
worst gating checks are +3.197 ns of setup at the slow corner (a delay-line row gate) and +0.307 ns of hold at
the fast corner (the record writer's FIFO gate). The crossing report's tightest paths are setup from ``smp_clk``
into ``ref_clk`` at the slow corner (+1.428 ns) and hold in the same direction at the fast corner (+0.120 ns).
Coverage is 99.1 and 96.7% (99.3 and 96.9% with the extra bench), mutants 96.7 and
100%, and the bench took 81 s in Verilator.

Not run in R18: the kit's extra DRC rules (left out in every release) and its density rules, which sign-off
leaves to the chip, as the integration notes say.
