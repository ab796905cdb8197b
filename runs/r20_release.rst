R20 release bars of releases 2.1 and 2.1.1
==========================================

On the build of R19, in the same checkout of commit b477f76, we ran ``make release THREADS=8`` with an empty HOME,
while R19's own checks on the ECO's layout were finishing. It runs the sign-off command's release bars on the base
with ``signoff/tugela_fb.toml`` and then on the ECO with ``signoff/tugela_fb_eco.toml``, each into a folder of its
own, so that the parasitics of R19 stay in place, and allows nothing on the pending list, which is empty at that
commit. It took 79 minutes.

.. code-block:: text

   SIGNOFF PASS tugela_fb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tugela_fb_eco: 31 passed; not applicable: rebuilt, levels, faults
   note: the runs took 103 s in all; over 40 s makes gatesim and mutants slow
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: density was not checked

The record check compared each run's figures with the rows of its configuration in ``runs/signoff.csv``, as R19
wrote them: 19 of 19 agreed for the base and 19 of 19 for the ECO, so the table of R19 holds for the releases
(``r19_signoff_2_1_1.rst``). The power goal of at most 52 mW passed on both layouts. The bench's time here was
measured beside R19's own checks.

The project's own checks were not run again, since the build is that of R19, where every one of them passed on both
layouts. Releases 2.1 and 2.1.1 are therefore built from commit b477f76. The later commits on main change
documents, run records and the idle-power configuration of the ECO, which is not part of ``make signoff``.
