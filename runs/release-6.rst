Release run and hand-off package of release 3.0
===============================================

A clean clone of commit 3ed4005, which holds the record of signoff-10 and the mended fault case of
the target check, rebuilt route-8 in an empty build folder (its final DEF equals signoff-10's byte
for byte). On that build the sign-off command's release run of ``sf_slice_compact`` ran beside the
project's final checks, and ``make handoff`` followed the checks.

.. code-block:: sh

   git clone <repository> sf_slice && cd sf_slice
   make final
   signoff run signoff/sf_slice_compact.toml --release -j 8 --out build/signoff/release
   make -k <final layout> final-checks     # the target list that make signoff runs
   make handoff

Release run
-----------

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 247 s
   PASS  slack        39 of 39 items passed, 316 s
   PASS  drc          3 of 3 items passed, 1874 s
   PASS  mutants      2 of 2 items passed, 1975 s
   FAIL  goals        3 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
           fail power_mw: 116.84 (at most 116.53) [open: ...]
   SIGNOFF FAIL sf_slice_compact (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels

Every check passed but the power goal, and the record compared 23 of 23 figures with signoff-10.
A release run does not accept an open row, so it answers SIGNOFF FAIL where the record run answered
SIGNOFF OPEN on the same goal.

Project scripts
---------------

Every final check passed: views, power ratios, gated share and SLVT share with their fault cases
(12 of 12 and 6 of 6), power groups, macro straps, the drop maps at 1.25 times full load, the
four-state reset check on the RTL and the synthesized netlist, the scan shift on the final
netlist, the SRAM enables, equivalence of the final netlist (EQUIVALENT), the final clock report
(335.0 ps and 52.8 ps at SS, 211.3 ps and 32.6 ps at FF), the floorplan check against the compact
pin table, the spare-cell check (farthest cell 33.9 um), the route gate, the sign-off feed points
and the delay-cell count (1,572 of at most 4,000).

Hand-off package
----------------

``build/handoff`` holds the GDS, the LEF, Liberty at SS, FF and TT with the port clock arrivals,
the netlist, the SPEF, the SDC of both modes, the power of the three loads by group with their
activity and windows and the ratios, and the drop maps at 1.25 times full load with their data.
Its manifest lists 40 lines for commit 3ed4005 with a clean tree.

Release 3.0 is not signed off while the power goal stands in the pending list. Release 2.1 stays
the signed-off release.
