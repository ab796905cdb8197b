R04 and R05 sign-off of the frozen design
=========================================

R04 ran the whole sign-off on the layout of commit 7fd48fd, which carried the fixes of R03 and two flow repairs: the forwarded clocks leave through their own buffer cells with no port buffer behind them, and the synthesis port buffers and ties of ``scan_out`` are gone after stitching. It was run with ``--record`` and wrote ``runs/signoff.csv``. Every check passed except the gate-level simulations, which stood open:

.. code-block:: text

   OPEN  gatesim  20 of 22 items passed
     fail synth/test=close,seed=5: fails from seed2, ones: BENCH FAIL record of flash 5 word 1 is
       098088d6, model 064088d6
     fail final/test=close,seed=5: (the same)

Word 1 holds the pulse count and the open time. The count was 38 where the model expected 25, and the open time agreed. The close test wrote the geometry of channels 0 to 23 only, while its sub-photoelectron pulses around the close used channel 31. In RTL simulation the geometry SRAM starts at zero, which reads as a disabled channel, but the gate-level runs fill memories at random or with ones, so channel 31 was enabled and its pulses counted. The test now writes the geometry of every channel.

At the same time the bench's power-up changed. The divided clocks stop while ``rst_n`` is low, and a reset net that starts low in a random start state never falls, so a flop of the sample or readout domain could keep its start value. The bench now releases a first reset, lets the clocks run for 48 reference cycles and then asserts the reset that its checks follow, which every reset net meets high. The four-state runs, which had failed on assertions when the clocks ran before any reset, stay clean with this order.

R05 ran the same layout with the bench of commit b90bb58.

.. list-table::
   :header-rows: 1

   * - figure
     - R04
     - R05
   * - gate-level runs passed
     - 20 of 22
     - 22 of 22
   * - setup slack, func, slow
     - +0.598 ns
     - +0.598 ns
   * - hold slack, func, fast
     - +0.134 ns
     - +0.134 ns
   * - hold slack, shift, fast
     - +0.086 ns
     - +0.086 ns
   * - mutants caught, all and control
     - 93.3 % and 95.0 %
     - 93.3 % and 95.0 %
   * - power on the workload
     - 72.8 mW
     - 72.8 mW
   * - static IR drop
     - 0.040 %
     - 0.040 %

The project's own checks on this layout with R04's parasitics all pass on the routed layout. The clock check also reads the tree stage with placement-estimated parasitics, where the ref_clk to rdo_clk exchanging pairs come out at 0.602 and 0.604 ns against 0.6 ns. That figure stood in ``signoff/pending`` until R06. The estimate reads the trees 0.1 to 0.2 ns late, and the routed layout gives 0.56 ns at the slow corner (the smp_clk pairs) and 0.21 ns at the fast one.
