Release run of release 2.0
==========================

The sign-off command's release run judged route-7 at commit fc153da, in the build of signoff-8,
with the record that signoff-8 wrote. It ran 65 minutes with 8 threads.

.. code-block:: sh

   signoff run signoff/sf_slice_1p4g.toml --release -j 8 --out build/signoff/release

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 954 s
   PASS  drc          3 of 3 items passed, 3784 s
   PASS  mutants      2 of 2 items passed, 3874 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS sf_slice_1p4g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was pending, and every recorded figure came out within its tolerance. The mutant draw
left three survivors this time: 13 (bank 5's results gate test enable inverted), 101 (bank 2's
results gate enable held at 1) and 109 (bank 1's entry-state gate held open). Each leaves a clock
gate open, and ``make mutant-proof`` proves results_open and state_open for every bank.

The hand-off package was made from the clean tree of the same commit by ``make handoff``; its
manifest gives commit fc153da and a clean tree.

The build folder was that of a clean clone of 4ac265c, in which ``make signoff`` built route-7 and
ran signoff-8, and which was then brought to fc153da before this run. The commits between changed
fault cases of two project checks, the project's drop at 1.25 times full load (rerun with the
grade's macro power), the picture rule, proofs and documents, and rebuilt no stage of the layout.
The release was not repeated from a fresh clone of fc153da. CI's steps passed on a clean clone
of fc153da (13 of 13 steps in 32 minutes).
