R17 release bars of release 2.0.1
=================================

On the build of R16, in the same checkout of commit 5000a8d, we ran ``make release THREADS=8`` with an empty HOME,
as soon as R16's sign-off command had finished and while R16's own checks were still running. It runs the sign-off
command's release bars into a folder of its own, so that the parasitics of R16 stay in place, and allows nothing
on the pending list, which is empty at that commit. It took 39 minutes.

.. code-block:: text

   SIGNOFF PASS tugela_fb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   note: the runs took 127 s in all; over 40 s makes gatesim and mutants slow
   note: not a full proof: 260 of 38917 compare points rest on 20000 random cycles (u_accumulator.s3_prompt_high[10], ...)
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: density was not checked

The record check compared the run's figures with ``runs/signoff.csv`` as R16 wrote it, and all 19 agreed, so the
table of R16 holds for the release (``r16_signoff_2_0_1.rst``). The power goal of at most 52 mW passed with
35.94 mW. The frozen, rebuilt, levels and faults checks have nothing to judge, as in R15. The notes are those of
R15: the kit's extra DRC rules and its density rules were not run, and 260 of the 38,917 compare points of the
netlist against the RTL rest on random cycles, which the equivalence run of ``make signoff`` covers by proof. The
bench's 127 s here were measured beside R16's own checks and the idle-power run.

The project's own checks were not run again, since the build is that of R16, where every one of them passed.
Release 2.0.1 is therefore built from commit 5000a8d. The later commits on main change documents, run records and
comments of the clock-tree script, and add the density target, which is not part of ``make signoff``. None of them
changes the RTL, the tests, the constraints or the settings of the flow and of sign-off.
