CI of release 3.0
=================

``.ci/run`` ran on a clean clone of commit 87d85e2 with an empty build folder and an empty home,
while the clean clone of route-8 ran ``make signoff`` beside it. The three lanes took 8 min 20 s
of wall time, the package install included, against the 30 minutes allowed.

.. code-block:: text

   ci: 21 of 21 steps passed, 0 failed, wall time 8 min 20 s

================== ======== ========== ================== ======== ==========
Step               Lane     Time (s)   Step               Lane     Time (s)
================== ======== ========== ================== ======== ==========
synth              flow     14         quarter-refusal    check    1
place              flow     32         sram-enables       check    3
stitch             flow     11         surplus-count      check    1
route-gate         flow     386        equiv-synth        check    18
signoff-function   function 316        reset-x            check    5
released-equiv     function 56         signoff-early      check    213
fill-rule          function 3          check-floorplan    check    46
fill-rule-mutant   function 1          check-power-sources check   1
                                       macro-straps       check    10
                                       scan-shift         check    6
                                       spare-cells        check    21
                                       equiv-5_route      check    16
                                       delay-cells        check    19
================== ======== ========== ================== ======== ==========

The flow lane is the longest, and its route gate (tree, routing and the ECO round) takes most of
it. The layout that CI built equals route-8 byte for byte. Commits after 87d85e2 change the
sign-off configuration's allow list, the pending list, documents and run records, so no CI step
reads anything else that changed; CI was not timed again on the closing commit, and its landing
run gives that time.
