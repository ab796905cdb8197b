R27 release bars of release 3.0
===============================

On the build of R26, in the same checkout of commit 3130de6, we ran ``make release THREADS=8`` with an empty
HOME as soon as R26 had finished. It runs the sign-off command's release bars with ``signoff/tugela_fb.toml``
and then with ``signoff/tugela_fb_135.toml`` on the one layout, each into a folder of its own
(``build/signoff/release`` and ``release_135``), and allows nothing on the pending list, which is empty at that
commit. It took 78 minutes.

.. code-block:: text

   SIGNOFF PASS tugela_fb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tugela_fb_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
   note: the runs took 87 s in all (120 MHz), 96 s (135 MHz); over 40 s makes gatesim and mutants slow
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: density was not checked

The record check compared each run's figures with the rows of its configuration in ``runs/signoff.csv``, as R26
wrote them: 19 of 19 agreed at each grade, so the table of R26 holds for the release
(``r26_signoff_3_0.rst``). The power goal of at most 52 mW passed at both grades.

At a release only the locked bench counts for coverage and mutants. It reaches 98.9% of lines and 96.4% of
branches, and catches 28 of 30 mutants of the full draw (93.3%) and 19 of 20 of the control set (95.0%) at both
grades. The survivors are mutant 25 (the readout reset synchronizer's test select, argued equivalent), mutant 7
(``lost_stamp[0]`` inverted) and mutant 103 (the shape stage's tick candidate, entry 1). The last two sit in
logic that only the extra bench exercises: the lost-pulse flag needs traffic that breaks the front-end's
obligations, and mutant 103 a split after a quiet gap. The extra bench's runs ``lost_odd_start`` and
``shape_tick`` catch them (verification notes), ``shape_tick`` from commit b067c43, after the release commit.

The bench times depend on the load of the machine: R26 (104 and 118 s) shared it with the idle-power runs and
a mutant check at low priority, and the 120 MHz part of R27 with a CI run. The project's own checks were not run again, since the build is that of R26, where every
one of them passed at both grades.
