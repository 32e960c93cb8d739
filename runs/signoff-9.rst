Whole sign-off of release 2.1, sf_slice_eco2 and sf_slice_1p4g
==============================================================

One build of a clean clone of commit 177ebd0, in a build folder that began empty, ran
``make signoff`` with the record flag. It rebuilt route-7 (its final DEF equals the one of
signoff-8 byte for byte), ran the ECO stage on it (eco-2, whose final DEF also equals that of the
working build), ran the project's scripts on both final databases, and then the sign-off command's
whole runs, ``sf_slice_eco2`` first, with 8 threads each. The build and the scripts took 37
minutes, the run of ``sf_slice_eco2`` 63 minutes.

.. code-block:: sh

   git clone <repository> sf_slice && cd sf_slice
   make -j3 signoff SIGNOFF_FLAGS="--record -j 8"

sf_slice_eco2
-------------

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 446 s
   PASS  equiv        6 of 6 items passed, 543 s
   PASS  slack        39 of 39 items passed, 697 s
   PASS  lvs          7 of 7 items passed, 806 s
   PASS  power        4 of 4 items passed, 1403 s
   PASS  rtl          7 of 7 items passed, 1803 s
   PASS  coverage     3 of 3 items passed, 1810 s
   PASS  bench        16 of 16 items passed, 1877 s
   PASS  ir           2 of 2 items passed, 1943 s
   PASS  gatesim      24 of 24 items passed, 2564 s
   PASS  drc          3 of 3 items passed, 3675 s
   PASS  mutants      2 of 2 items passed, 3770 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sf_slice_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared the ECO layout with route-7's final DEF for ports, pins, pin order,
outline, placement, base layers and the clock tree, and every layer from V3 to M9. The goals give
cells_added, cells_removed, cells_moved and cells_resized at 0, and nets_rerouted at 7.
Equivalence proved the ECO netlist against the patched synthesis, and the RTL check against the
patched RTL, with 41 of 55,615 compare points (victim-buffer due counts) on random cycles. The
gate-level runs of the patched bench passed on both netlists.

=================================== ======================== ========================
Figure                              route-7 (signoff-8)      ECO layout (this run)
=================================== ======================== ========================
setup slack, func, SS / TT / FF     +29.1 / +119.9 / +163.7  +29.1 / +119.9 / +163.7
                                    ps                       ps
hold slack, func and shift, SS / FF +23.3 / +8.5 ps          +23.3 / +8.5 ps
static drop at full load            1.15%                    1.15%
power at full load, TT              116.5 mW                 116.5 mW
coverage, lines and branches        99.5% and 98.7%          99.5% and 98.7%
mutants caught, all and control     29 of 30, 19 of 20       29 of 30, 19 of 20
synthesized cells                   72,447                   71,236 (patched RTL,
                                                             equivalence only)
=================================== ======================== ========================

Two mutants survived, as in signoff-8: 13 inverts the test enable of a bank's results gate and
109 holds bank 1's entry-state gate open. Each leaves a clock gate open and changes no output, which
``make mutant-proof`` proves for every bank. The patched synthesis, which serves equivalence only and
is not placed, has 1,211 fewer cells than release 2.0's; the cause was not looked into.

sf_slice_1p4g
-------------

The run of ``sf_slice_1p4g`` on route-7 followed in the same build and took 59 minutes. It has one
check more than signoff-8, the fault case of a fill of an unreserved entry, which the bench caught.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 809 s
   PASS  drc          3 of 3 items passed, 3202 s
   PASS  mutants      2 of 2 items passed, 3295 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 230 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sf_slice_1p4g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every figure equals signoff-8's: setup +29.1 / +119.9 / +163.7 ps at SS / TT / FF, hold +23.3 /
+8.5 ps, drop 1.15%, 116.5 mW at full load, and the same two mutant survivors. The record of
``runs/signoff.csv`` now holds the figures of both configurations from this build.
