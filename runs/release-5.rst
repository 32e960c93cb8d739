Release run of release 2.1
==========================

The sign-off command's release run judged the ECO layout of eco-2 at commit 57b03fa, in the build
of signoff-9, with the record that signoff-9 wrote. It ran 63 minutes with 8 threads.

.. code-block:: sh

   signoff run signoff/sf_slice_eco2.toml --release -j 8 --out build/signoff/eco2_release

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       19 of 19 items passed, 484 s
   PASS  coverage     3 of 3 items passed, 1241 s
   PASS  rtl          7 of 7 items passed, 1847 s
   PASS  gatesim      24 of 24 items passed, 2679 s
   PASS  mutants      2 of 2 items passed, 3761 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS sf_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was pending, and every recorded figure came out within its tolerance. The mutant draw
left three survivors: 13 (bank 5's results gate test enable inverted), 101 (bank 2's results gate
enable held at 1) and 109 (bank 1's entry-state gate held open), the same three as release 2.0's
release run. Each leaves a clock gate open, and ``make mutant-proof`` proves results_open and
state_open for every bank.

The hand-off package of release 2.1 was made by ``make eco-handoff`` in the same build, after the
clone was brought to commit 1e115f9, whose commits since 57b03fa changed only the README. Its
manifest (``build/eco/handoff/manifest.txt``) gives commit 1e115f9, a clean tree and the ECO
layout's run, and lists the GDS, LEF, Liberty at SS, FF and TT with the port clock arrivals, the
netlist, SPEF, SDC, the power of the three loads with their activity and windows, and the drop
maps at 1.25 times full load. It took 2 minutes, since every view and measurement was built.

The build folder was that of the clean clone of 177ebd0 in which ``make signoff`` ran signoff-9.
The commits between 177ebd0 and 57b03fa changed documents, the run records, the bench patch's hunk
on the case list (the same cases and models), and added the floorplan and spare-cell checks of
route-7's final layout to ``make signoff``, which were run in this build before the release run
and passed. None rebuilt a layout stage. The release was not repeated from a fresh clone of the
closing commit.
