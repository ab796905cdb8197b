R29 release bars of release 3.1
===============================

On the build of R28, in the same checkout of commit 8af1d2f, we ran ``make release THREADS=8`` with an empty
HOME as soon as R28 had finished. It runs the sign-off command's release bars with ``signoff/tugela_fb.toml``
and then with ``signoff/tugela_fb_135.toml`` on the one layout, each into a folder of its own
(``build/signoff/release`` and ``release_135``), and allows nothing on the pending list, which is empty at that
commit. It took 68 minutes. The idle-power runs of R28 and the layout picture shared the machine with its
first half.

.. code-block:: text

   SIGNOFF PASS tugela_fb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tugela_fb_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
   note: the runs took 48 s in all (120 MHz), 61 s (135 MHz); over 40 s makes gatesim and mutants slow
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: density was not checked

The record check compared each run's figures with the rows of its configuration in ``runs/signoff.csv``, as R28
wrote them: 19 of 19 agreed at each grade, so the table of R28 holds for the release (``r28_signoff_3_1.rst``). The power goal of at
most 52 mW passed at both grades.

At a release only the locked bench counts for coverage and mutants. It reaches 98.9% of lines and 96.5% of
branches, and catches 28 of 30 mutants of the full draw (93.3%) and 19 of 20 of the control set (95.0%) at both
grades. The survivors are mutant 25 (the readout reset synchronizer's test select, argued equivalent), mutant 7
(``lost_stamp[0]`` inverted) and mutant 102 of the control set (the shape stage's tick candidate, entry 1). The
last two sit in logic that only the extra bench exercises, whose runs ``lost_odd_start`` and ``shape_tick``
catch them (R28, both benches: 96.7% and 100%). The project's own checks were not run again, since the build is
that of R28, where every one of them passed at both grades.
