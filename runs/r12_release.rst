R12 release bars of release 1.1
===============================

On the build of R11, in the same checkout of commit f3ac32b, we ran ``make release THREADS=8`` with an empty
HOME. It runs the sign-off command's release bars into a folder of its own, so that the parasitics of R11 stay in
place, and allows nothing on the pending list, which was empty. It took 39 minutes.

.. code-block:: text

   SIGNOFF PASS tugela_fb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: density was not checked
   note: survivor 25 (all): rtl/reset_sync.sv:24: u_clocks.u_rdo_mux.test_mode stuck at 1 as the condition
         of 'test_mode ? rst_in_n : released', in the logic of u_clocks.u_rdo_reset.rst_out_n
   note: not a full proof: 259 of 34096 compare points rest on 20000 random cycles

The record check compared the run's main figures with ``runs/signoff.csv`` as R11 wrote it, and all 19 agreed.
Every figure of the run equals that of R11 but the bench's run time, 69.8 s against 76.5 s, so the table of R11
holds for the release (``r11_gated_signoff.rst``). The power goal of at most 52 mW passed with 35.37 mW. The
frozen, rebuilt, levels and faults checks have nothing to judge, since the configuration freezes nothing, lists no
committed view, holds no hardened block and plants no fault of its own. The notes of R11 hold here too: the kit's
extra DRC rules and its density rules were not run, and 259 of the 34,096 compare points of the netlist against
the RTL rest on random cycles, which the equivalence run of ``make signoff`` covers by proof.

The project's own checks were not run again, since the build is that of R11, where every one passed. A second
project run, not part of the release run, repeated the scan shift simulation with the script of the later commit
617d660 on the R11 layout, and it passed.

Release 1.1 is therefore built from commit f3ac32b. The later commits on main change documents, run records,
comments of the layout scripts, a test case of the worst-path report and the scan shift script, and none of them
changes the RTL, the constraints or the settings of the flow.
