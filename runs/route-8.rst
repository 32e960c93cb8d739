Final layout of release 3.0
===========================

Route-8 is the final layout of release 3.0 in the compact outline, built at 714.2 ps and four
threads from a clean clone in a build folder that began empty, by the sign-off target with the
record flag. The clone was made at commit 192864e. An earlier clean clone of 87d85e2, whose code
and settings are the same, built the same layout byte for byte and found the unread input that
commit 01f55c5 lists; its CI clone (ci-1) built it byte for byte as well.

.. code-block:: sh

   git clone <repository> sf_slice && cd sf_slice
   make signoff SIGNOFF_FLAGS="--record -j 8"

Layout
------

================================================= =============== ===============
Figure                                            SS              FF
================================================= =============== ===============
die                                               347.328 x 217.080 um, 75,398 um2
synthesized cells                                 71,018, of them 17,210 flops
worst setup slack at placement                    -35.2 ps (total -97 ps)
setup slack after the tree, ``func``              +7.3 ps         +108.0 ps
setup slack after the ECO round, ``func``         +17.9 ps        +147.7 ps
hold slack after the ECO round, both modes        +11.3 ps        +5.1 ps
global route                                      61 gcell edges one track over the adjusted
                                                  capacity, every one with free tracks
router violations                                 0
insertion delay, latest of 17,225 sinks           335.0 ps        211.3 ps
skew, SRAM clock pins included                    52.8 ps         32.6 ps
delay and hold cells                              1,572 (1,147 on SRAM data, 73 scan, 352 register)
spare cells                                       123 groups, 1.09%, farthest cell 33.9 um
design area                                       52,502 um2, 71%
================================================= =============== ===============

The tree step put 654 delay cells on SRAM branches and 1,063 hold cells, and put buffers ahead of
the hazard gates of 7 banks. Routing added 107 and 141 more, and the ECO round none, since the
extracted layout met setup and the hold margin.

Checks
------

.. code-block:: text

   delay cells: PASS, 1572 cells, limit 4000
   clock ss: 17225 sinks, insertion delay 335.0 ps, skew 52.8 ps, derated spread 90.0 ps
   clock ff: 17225 sinks, insertion delay 211.3 ps, skew 32.6 ps, derated spread 56.1 ps
   PASS coverage: farthest standard cell rebuffer9986 lies 33.9 um (Manhattan) from group g58, limit 40 um
   floorplan check passed

Power at 714.2 ps, worst of three seeds:

.. code-block:: text

   run           window ns          cells mW  sequential  combinational  clock   macros mW  ratio
   workload-s1     548.2-2690.2       13.166       4.394          3.960  4.812     43.930  1.000
   quarter-s1      548.2-2690.2        4.109       1.226          1.008  1.875     13.027  0.312
   idle-s1         134.1-2276.1        1.037       0.100          0.210  0.727      3.094  0.079
   slvt share %          17.98
   gated share %         99.90
   VDD    151.000           8.19            2.280    1.17      3.0
   VSS    151.000          10.40            3.150    1.49      3.0

Full-load standard-cell power is 13.166 mW against route-7's 12.772 mW, a miss that the README and
the pending list give. The SLVT share rose from the 9% to 11.5% of the trial builds of compact-3
and compact-4 to 18% here, with near settings, and the standard-cell power moved with it. Both
stay well inside their own limits, but the build-to-build spread of about 0.3 mW is as large as
the miss.

Not run: the 1.2 GHz grade's timing is in timing-1p2g-3.
