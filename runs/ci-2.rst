CI of release 3.1
=================

``.ci/run`` ran on a clean clone of commit c566efd with an empty build folder and an empty home,
at a lower priority while the clean clone of route-9 ran its whole sign-off run and the mutant
proofs ran beside it. The three lanes took 27 min 6 s of wall time, the package install included,
against the 180 minutes allowed. ci-1 took 8 min 20 s on a machine with less running beside it.

.. code-block:: text

   ci: 22 of 22 steps passed, 0 failed, wall time 27 min 6 s

================== ======== ========== =================== ======== ==========
Step               Lane     Time (s)   Step                Lane     Time (s)
================== ======== ========== =================== ======== ==========
synth              flow     47         quarter-refusal     check    2
place              flow     104        sram-enables        check    8
stitch             flow     18         surplus-count       check    2
route-gate         flow     936        bank-rate           check    3
signoff-function   function 1564       equiv-synth         check    64
released-equiv     function 55         reset-x             check    37
fill-rule          function 4          signoff-early       check    510
fill-rule-mutant   function 2          check-floorplan     check    91
                                       check-power-sources check    2
                                       macro-straps        check    17
                                       scan-shift          check    28
                                       spare-cells         check    30
                                       equiv-5_route       check    30
                                       delay-cells         check    37
================== ======== ========== =================== ======== ==========

The function lane is the longest here, since the sign-off command's bench and mutant checks ran
beside a whole sign-off run. The layout that CI built equals route-9's ECO database byte for
byte. Commits after c566efd take the power row off the pending list, which the route gate and
the function lane read but where the row named nothing that they check, and change documents and
run records. CI was not timed again on the closing commit, and its landing run gives that time.
