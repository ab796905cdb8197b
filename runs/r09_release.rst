R09 release bars
================

On the build of R08, in the same checkout of commit 94501f5, we ran the sign-off command's release bars with
``signoff run signoff/tugela_fb.toml -D layout_dir=build/pnr -D synth_dir=build/syn --release --out
build/signoff/release``, the command that ``make release`` now holds. It writes into a folder of its own, so that
the parasitics of R08 stay in place. A
release runs every check and allows nothing on the pending list, which was empty. It took 34 minutes.

.. code-block:: text

   SIGNOFF PASS tugela_fb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: density was not checked
   note: survivor 24 (all): rtl/reset_sync.sv:24: u_clocks.u_rdo_mux.test_mode stuck at 1 as the condition
         of 'test_mode ? rst_in_n : released', in the logic of u_clocks.u_rdo_reset.rst_out_n

The record check compared the run's main figures with ``runs/signoff.csv`` as R08 wrote it, and all 19 agreed.
Every figure of the run equals that of R08 but the bench's run time, 31.8 s against 32.1 s. The frozen, rebuilt,
levels and faults checks have nothing to judge, since the configuration freezes nothing, lists no committed view,
holds no hardened block and plants no fault of its own. The notes of R08 hold here too: the kit's extra DRC rules
and its density rules were not run, and 254 of the 33,883 compare points of the netlist against the RTL rest on
random cycles, which the equivalence run of ``make signoff`` covers by proof.

The project's own checks were not run again, since the build is that of R08, where every one passed.
