R15 release bars of release 2.0
===============================

On the build of R14, in the same checkout of commit 46e36ee, we ran ``make release THREADS=8`` with an empty HOME,
as soon as R14's sign-off command had finished and while R14's own checks were still running. It runs the sign-off
command's release bars into a folder of its own, so that the parasitics of R14 stay in place, and allows nothing
on the pending list, which was empty in that checkout. It took 45 minutes.

.. code-block:: text

   SIGNOFF PASS tugela_fb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   note: not a full proof: 258 of 38917 compare points rest on 20000 random cycles (u_accumulator.s3_prompt_high[10], ...)
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: density was not checked

The record check compared the run's figures with ``runs/signoff.csv`` as R14 wrote it, and all 19 agreed, so the
table of R14 holds for the release (``r14_signoff_48_channels.rst``). The power goal of at most 52 mW passed with
35.95 mW. The frozen, rebuilt, levels and faults checks have nothing to judge, as in R12. The notes are those of
R12: the kit's extra DRC rules and its density rules were not run, and 258 of the 38,917 compare points of the
netlist against the RTL rest on random cycles, which the equivalence run of ``make signoff`` covers by proof.

The project's own checks were not run again, since the build is that of R14. There every own check passed except
the clock check on the clock-tree layout at the slow corner, which is listed in ``signoff/pending`` by a later
commit. Release 2.0 is therefore built from commit 46e36ee. The later commits on main change documents, run
records and the pending list, and none of them changes the RTL, the tests, the constraints or the settings of the
flow and of sign-off.
