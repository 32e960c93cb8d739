Whole sign-off of release 3.0, sf_slice_compact
===============================================

One build of a clean clone of commit 192864e, in a build folder that began empty, ran
``make signoff`` with the record flag. It built route-8, ran the project's scripts on the final
database, and then the sign-off command's whole run of ``sf_slice_compact`` with 8 threads. The
build and the scripts took 23 minutes and the run 33 minutes.

.. code-block:: sh

   git clone <repository> sf_slice && cd sf_slice
   make signoff SIGNOFF_FLAGS="--record -j 8"

The run answered SIGNOFF OPEN: every check passed but the power goal, which the bench's pending
list names, so release 3.0 is not signed off.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  crossings    9 of 9 items passed, 149 s
   PASS  bench        16 of 16 items passed, 272 s
   PASS  equiv        6 of 6 items passed, 291 s
   PASS  lvs          7 of 7 items passed, 329 s
   PASS  parasitics   3 of 3 items passed, 450 s
   PASS  electrical   13 of 13 items passed, 450 s
   PASS  slack        39 of 39 items passed, 452 s
   PASS  corners      11 of 11 items passed, 452 s
   PASS  coverage     3 of 3 items passed, 452 s
   PASS  rtl          7 of 7 items passed, 767 s
   PASS  macros       15 of 15 items passed, 951 s
   PASS  power        4 of 4 items passed, 983 s
   PASS  ir           2 of 2 items passed, 1244 s
   PASS  routing      6 of 6 items passed, 1346 s
   PASS  gatesim      24 of 24 items passed, 1511 s
   PASS  exceptions   3 of 3 items passed, 1857 s
   PASS  clocks       16 of 16 items passed, 1858 s
   PASS  constrained  19 of 19 items passed, 1858 s
   PASS  sdc          21 of 21 items passed, 1858 s
   PASS  drc          3 of 3 items passed, 1877 s
   PASS  mutants      2 of 2 items passed, 1964 s
   OPEN  goals        3 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 74 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
           fail power_mw: 116.84 (at most 116.53) [open: ...]
   SIGNOFF OPEN sf_slice_compact (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

=================================== ======================== ========================
Figure                              release 2.1 (signoff-9)  release 3.0 (this run)
=================================== ======================== ========================
die                                 83,914 um2               75,398 um2
setup slack, func, SS / TT / FF     +29.1 / +119.9 / +163.7  +26.6 / +114.5 / +151.9
                                    ps                       ps
hold slack, func and shift, SS / FF +23.3 / +8.5 ps          +4.2 / +0.6 ps
clock latency and skew, sign-off    259.9 ps, 49.1 ps        284.3 ps, 46.3 ps
static drop at full load            1.15%                    1.15%
power at full load, TT              116.5 mW                 116.84 mW, over 116.53
throughput, grant latency           0.9943, 6 cycles         0.9943, 6 cycles
coverage, lines and branches        99.5% and 98.7%          99.5% and 98.7%
mutants caught, all and control     29 of 30, 19 of 20       30 of 30, 19 of 20
=================================== ======================== ========================

The power is 3.67 mW of clock, 3.20 mW of sequential and 2.72 mW of combinational cells and
107.25 mW of macros, which include the grade's figures on top of their Liberty power. The one
mutant that survived is 109, which holds bank 1's entry-state gate open and changes no output, as
``make mutant-proof`` proves.

Project scripts
---------------

Every final check passed but one. ``check-targets`` stopped in its clock-gate fault case, whose
text replacement read the escaped net name of a new hazard-gate buffer as a group reference, so
``make signoff`` ended with a failure although every target it measures passed. Commit 0d1deb3
mends the case; the release run (release-6) ran every final check again on a fresh clone and all
passed. The figures of route-8 are in ``runs/route-8.rst``.
