R22 trials of the 3.0 layout at 135 MHz
=======================================

Each trial built the layout to GDS from the commit named, against the 135 MHz constraints (about 5 minutes
with 8 threads, 4 for trial 2), and ran sign-off's lock, design, parasitics, slack, clocks and electrical
checks with the 135 MHz configuration on it, each in a folder of its own. The RTL is release 2.1.1's, with the
lost-pulse flag, and the shape stage as in release 2.1.

.. list-table::
   :header-rows: 1

   * - trial
     - commit, change
     - setup at 135 MHz (ns)
     - worst group
     - hold fast (ns)
   * - 1
     - c8307a0, built and repaired with the 135 MHz constraints, no read offset
     - -0.105 (46 endpoints miss, 0.635 ns in all)
     - histogram reads -0.105 to +0.013; queue reads +0.082 to +0.188; the shape stage above +0.3 after repair
     - +0.068
   * - 2
     - 4015c4a, each read pin on a buffer of its own from its leaf's chain, aimed at a mean derated offset of 0.15 ns
     - +0.022 on the first layout; -0.205 on a second one (555215c, with the spare mix of ac80cdc)
     - bank 1 found no net with room at the right level on the second layout and kept its leaf
     - +0.093, +0.083
   * - 3
     - as 3e60d88 but with 0.15 ns for the banks: offsets against the earliest capture flop, a second buffer where one lands off the plan, banks first
     - +0.031
     - histogram reads +0.031 to +0.234; queue reads +0.159 to +0.287
     - +0.084
   * - 4
     - 3e60d88, the banks aim 0.2 ns
     - +0.066
     - histogram reads +0.066 to +0.246; queue reads +0.155 to +0.287; shape stage +0.274
     - +0.086
   * - 5
     - c330d2d, the restructured shape stage (711eed3) on the flow of trial 4
     - +0.019
     - histogram reads +0.019 to +0.238 (bank 0's earliest flop reached 0.124 ns of its 0.2 ns plan at the tree stage, 0.097 ns after legalization); queue reads +0.205 to +0.321; the shape stage above +0.4
     - +0.094

Trial 1 confirms that building against the faster clocks leaves only the reads short. Repair sized the shape
stage's cone up to more than +0.3 ns, but it stays a long stage, which the RTL takes on at its cause. In trial 2
the read pins' offsets hit the spacing of the tree's levels (0.1 to 0.3 ns a level) and the fanout limit of 8:
on the second layout bank 0 took the last free load of the right net, and bank 1 had no choice left. The
offset that matters is that of the capture flop that arrives first, so trial 3 judges that one, tries a pair
of buffers from a higher net where one buffer misses by more than 15 ps, and serves the banks before the queues.

.. code-block:: text

   trial 4, tree stage:
   read clock u_histogram.u_bank0.u_sram.u_macro/A_CLK: 2.595 ns, offset 0.290 ns, derated 0.238 ns, least derated 0.168 ns
   read clock u_histogram.u_bank1.u_sram.u_macro/A_CLK: 2.596 ns, offset 0.291 ns, derated 0.243 ns, least derated 0.192 ns
   read clock g_link\[0\].u_queue.u_sram.u_macro/A_CLK: 2.691 ns, offset 0.193 ns, derated 0.156 ns, least derated 0.139 ns
   exchanging smp_clk after the read offsets: worst 0.431 ns
   sign-off: figures: period_ns=7.407 setup_slack_ns=0.06626 hold_slack_ns=0.085668

Trial 5 shows the limit of the offsets as built. The new netlist gave a new tree, on which no net with room lay at
the level that bank 0 needed, and neither one buffer nor a pair reached the plan. The reads then pass with
+0.019 ns. The next attempt must make the offset independent of which tree nets have room, for example by a
trim buffer chain from a higher net or a choice among more nets, before the release run.

In the same trial the shape stage's worst end moved above +0.4 ns (from +0.274 ns in trial 4), where the
restructured form on its own placement read +0.415 ns against +0.338 ns for the 2.1 form.
