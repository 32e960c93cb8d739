Final layout of release 3.1
===========================

Route-9 is the final layout of release 3.1, release 3.0's outline, floorplan and flow settings
with the shorter credit loops of commits e903556 and 7263819. It was built at 714.2 ps and four
threads from a clean clone of 7263819 in a build folder that began empty, by the sign-off target
with the record flag. The first layout of e903556 alone, in the working build, missed setup at SS
by 9.6 ps after the ECO round (run bank-rate-1). The working build of 7263819 and the clean clone
gave the same ECO database byte for byte.

.. code-block:: sh

   git clone <repository> sf_slice && cd sf_slice
   make signoff SIGNOFF_FLAGS="--record -j 8"

Layout
------

============================================ ================================== ==========
Figure                                       SS                                 FF
============================================ ================================== ==========
die                                          347.328 x 217.080 um, 75,398 um2
synthesized cells                            71,367, of them 17,194 flops
worst setup slack at placement               -22.0 ps
setup slack after the tree, ``func``         -6.9 ps                            +86.4 ps
setup slack after routing, ``func``          +15.0 ps                           +148.9 ps
hold slack after routing, both modes         +8.6 ps                            +2.4 ps
hold slack after the ECO round, both modes   +8.6 ps                            +5.0 ps
global route                                 40 gcell edges one track over
                                             the adjusted capacity, each with
                                             free tracks
router violations                            0
insertion delay, latest of 17,208 sinks      320.3 ps                           207.9 ps
skew, SRAM clock pins included               55.9 ps                            33.3 ps
delay and hold cells                         1,721 (1,419 on SRAM data, 61
                                             scan, 241 register)
spare cells                                  120 groups, 1.09%, farthest
                                             cell 35.8 um
design area                                  52,606 um2, 71%
============================================ ================================== ==========

The tree step put 1,083 delay cells on SRAM branches and 1,458 hold buffers in all. Routing met
setup, and the ECO round mended the FF hold margin on 26 rerouted nets with no router violation.
Route-8 had 1,572 delay and hold cells. The 149 more here are mostly on SRAM data inputs (1,419
against 1,147), whose hold follows the placement of each bank's hazard registers.

Checks
------

.. code-block:: text

   delay cells: PASS, 1721 cells, limit 4000
   clock ss: 17208 sinks, insertion delay 320.3 ps, skew 55.9 ps, derated spread 94.9 ps
   clock ff: 17208 sinks, insertion delay 207.9 ps, skew 33.3 ps, derated spread 58.0 ps
   PASS coverage: farthest standard cell rebuffer10012 lies 35.8 um (Manhattan) from group g71, limit 40 um
   SRAM ENABLES PASS
   macros 24, supply pin shapes without a strapped via 0

Power at 714.2 ps, worst of three seeds:

.. code-block:: text

   run           window ns          cells mW  sequential  combinational  clock   macros mW  ratio
   workload-s1     548.2-2690.2       12.963       4.291          3.894  4.778     42.174  1.000
   quarter-s1      548.2-2690.2        3.900       1.147          0.927  1.827     12.818  0.301
   idle-s1         134.1-2276.1        1.009       0.075          0.148  0.786      3.094  0.078
   slvt share %          10.32
   gated share %         99.90
   VDD    150.000           8.04            2.270    1.15      3.0
   VSS    150.000          10.40            3.150    1.49      3.0

The workload now takes 0.9990 requests a cycle against 0.9943, so the full-load window carries
slightly more work. Full-load standard-cell power fell from route-8's 13.166 mW to 12.963 mW
nonetheless, and the SLVT share from 17.98% to 10.32%. The RTL change takes away the 16 credit
flops of the two outputs and adds 349 cells of logic, so the fall is mostly the build-to-build
spread of about 0.3 mW that compact-4 noted, here in the placement that repair started from
(worst slack at placement -22.0 ps against -35.2 ps). It is still 0.19 mW over route-7's
12.772 mW.

Not run: the hand-off views and package of this layout.
