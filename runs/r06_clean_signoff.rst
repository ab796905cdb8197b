R06 make signoff from a clean checkout
======================================

R05 passed sign-off, but the project's clock check still read 0.602 and 0.604 ns of skew between the ref_clk and rdo_clk exchanging registers after the clock tree, where parasitics are estimated from placement (limit 0.6 ns). The routed layout read 0.45 ns for those pairs, and 0.56 ns for the smp_clk pairs. The tree lands each clock's mean latency on a target, and the estimate reads the reference and readout trees about 0.2 ns late. We moved the sample and readout targets from 3.15 to 3.10 ns and kept the reference at 2.75 ns, which brings the tree-stage pairs to 0.48 ns and lands the routed divided clocks at 3.11 ns, within the clock check's tolerance of 0.3 ns around 3.2 ns.

We then cloned commit 16134fb into an empty folder and ran ``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record`` with an empty HOME. It synthesized, built the layout to GDS and the hand-off views, and ran the sign-off command and every project check, in 35.7 minutes of wall time. A second call after ``git pull`` with new file dates ran no stage again, since each stage's stamp holds the hash of its inputs.

.. code-block:: text

   SIGNOFF PASS tugela_fb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SCAN SHIFT PASS
   RESET CHECK PASS
   CLOCK CHECK PASS        (tree and routed layout, slow and fast corners)
   CROSSING REPORT PASS
   CLOCK SLEW: the constraints set no clock-path slew limit, so there is nothing to measure
   TOPMETAL2 CHECK PASS
   UTILIZATION PASS: 51.8% within 2 points of 52%
   make signoff: the command and every own check passed

.. list-table::
   :header-rows: 1

   * - figure
     - R05
     - R06
   * - setup slack, func, slow
     - +0.598 ns
     - +0.600 ns
   * - hold slack, func, fast
     - +0.134 ns
     - +0.138 ns
   * - hold slack, shift, fast
     - +0.086 ns
     - +0.090 ns
   * - clock arrival ref_clk / smp_clk / rdo_clk, slow (sign-off)
     - 2.83 / 3.25 / 3.23 ns
     - 2.82 / 3.09 / 3.09 ns
   * - exchanging-pair skew after the tree, slow estimate
     - 0.604 ns
     - 0.477 ns
   * - exchanging-pair skew, routed, slow and fast
     - 0.561 and 0.211 ns
     - 0.388 and 0.141 ns
   * - worst crossing setup and hold
     - +0.731 and +0.163 ns
     - +0.921 and +0.151 ns
   * - power on the workload
     - 72.8 mW
     - 72.8 mW

The run's figures replaced those of R04 in ``runs/signoff.csv``, and its crossing report and front-end timing table are the committed ones. The kit's extra DRC rules were left out, as a release of this size does.
