Release run of release 1.2 on the ECO layout
============================================

The sign-off command's release run judged the ECO layout of eco-1 at commit 1eb094e, in the same
build as signoff-7, with the record that signoff-7 wrote. It ran 65 minutes with 8 threads.

.. code-block:: sh

   signoff run signoff/sf_slice_eco1.toml --release -D flow=build/eco/flow -D start=build/flow \
       --out build/signoff/eco1_release -j 8

.. code-block:: text

   PASS  lock         1 of 1 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 3765 s
   PASS  drc          3 of 3 items passed, 3902 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS sf_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was pending, and every recorded figure came out within its tolerance. The mutant draw
left one survivor this time, number 99, the results clock gate of bank 2 held open through its
enable. Number 13 did not survive. The hand-off package of the ECO layout was then made from the
clean tree of the same commit (``make eco-handoff``; its manifest gives commit 1eb094e and a clean
tree).

The release run was not repeated on ``sf_slice``. Route-6's whole run with the record (signoff-6)
found every figure of release 1.1's record again.
