R24 trial of the read-offset chains at 135 MHz
==============================================

R24 built the layout of commit e910515 to GDS (tree stage 6 minutes with 8 threads; the stages up to placement
were those of R22's trial 5, whose inputs had not changed) and ran sign-off's lock, design, parasitics, slack,
clocks and electrical checks with the 135 MHz configuration on it, in a folder of its own:

.. code-block:: sh

   make gds THREADS=8
   signoff run signoff/tugela_fb_135.toml --only lock,design,parasitics,slack,clocks,electrical --out build/signoff/b1_135

The netlist is trial 5's: the restructured shape stage of commit 711eed3 and the lost-pulse flag. The change is
in the tree stage only (``flow/cts.tcl``, READ OFFSETS). In trial 5 the nets of bank 0's chain lay at 2.75 ns
(one level up, too late), 2.57 ns (one buffer gave 0.124 ns of the 0.2 ns plan), 2.38 ns (713 um away, over
the 700 um reach) and 2.20 ns (a pair of buffers from there landed off the plan). The stage now adds a buffer
ahead of the chain while the best chain lands over 15 ps from the plan, up to three, and legalizes each buffer
as it is inserted, since the macro's pin lies in its halo and legalization after the choice had moved the chain
by 51 um and cost 27 ps.

.. code-block:: text

   read offset u_histogram.u_bank0.u_sram.u_macro/A_CLK: sg13g2_buf_2 and sg13g2_buf_4 and sg13g2_buf_4 from
     clknet_1_0_0_ref_clk_free23903, least derated offset -0.031 ns before, 0.200 ns chosen and 0.200 ns legalized, target 0.20 ns
   read offset u_histogram.u_bank1.u_sram.u_macro/A_CLK: sg13g2_buf_4 from clknet_2_0_0_ref_clk_free23903,
     least derated offset -0.095 ns before, 0.199 ns chosen and 0.200 ns legalized, target 0.20 ns
   read clock g_link\[0\].u_queue.u_sram.u_macro/A_CLK: ... least derated 0.138 ns, latest divided writer 3.085 ns
   read clock g_link\[2\].u_queue.u_sram.u_macro/A_CLK: ... least derated 0.134 ns, latest divided writer 3.083 ns
   exchanging smp_clk after the read offsets: worst 0.356 ns
   PASS  lock, design, parasitics, electrical, slack, clocks
   figures: period_ns=7.407 setup_slack_ns=0.11567 hold_slack_ns=0.076873
   SIGNOFF PARTIAL tugela_fb_135 (not signed off): 6 passed

.. list-table::
   :header-rows: 1

   * - figure (ns), 135 MHz
     - trial 5 of R22 (c330d2d)
     - R24 (e910515)
   * - least derated offset, bank 0 and bank 1, tree stage
     - 0.097, 0.185
     - 0.200, 0.200
   * - least derated offset, queues, tree stage
     - 0.134 to 0.150
     - 0.134 to 0.150
   * - setup, slow corner, worst end
     - +0.019 (bank 0 read)
     - +0.116 (bank 0 read, ``read_word[22]``)
   * - hold, fast corner, worst end
     - +0.094
     - +0.077 (a data pin of queue 1's macro)

Bank 0's reads gained 0.097 ns and are still the worst group at 135 MHz, now with the same offset as bank 1. The
offset is no longer left to which tree nets of one level have room. The hold figure fell by 17 ps at a queue
macro's data pin, which the offset does not move; it stays over the hold margin's purpose. R24 decided the
flow of the release run, which is R25 on the same commit.
