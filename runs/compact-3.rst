Compact outline with the new tree, hold repair and power recovery
=================================================================

This run put the second arrangement (compact-2), mirrored in its east pattern column, together
with the tree and hold changes of run hold-1 (SRAMs at the early end of their bank's window, the
hazard registers at the late end, one delay cell for each missed end, hold repair only where the
margin is missed) and power recovery after repair on the global routes. The netlist is that of
the surplus-count fix (commit 1c7598c), synthesized at four threads, and the flow ran at four
threads with a placement density of 0.72.

.. code-block:: sh

   make final THREADS=4
   make delay-cells final-clock power-ratios vt power-groups THREADS=4 TARGET_DB=... (the final layout)

Result
------

================================================ ================== ==================
Figure                                           SS                 FF
================================================ ================== ==================
worst setup slack at placement                   -35.2 ps
total negative setup slack at placement          -97 ps
setup slack after the ECO round                  +11.2 ps           +155.6 ps
hold slack after the ECO round                   +15.5 ps           +5.0 ps
router violations                                0
insertion delay, latest sink                     330.9 ps           219.5 ps
skew, SRAM clock pins included                   58.0 ps            39.1 ps
delay and hold cells in the final layout         1,995 (1,631 on SRAM data, 2 on enables, 70 scan, 292
                                                 register)
full-load standard-cell power                    13.009 mW (sequential 4.306, combinational 3.811,
                                                 clock 4.892)
SLVT share                                       11.49%
================================================ ================== ==================

Against route-7 rebuilt with the same power runs (12.772 mW: 4.308, 3.731 and 4.733 mW), the
hold cells gave back 0.078 mW, and the clock (+0.159 mW: trunk +0.087, buffers below the bank
gates +0.097) and the request distribution's buffers (+0.157 mW) still cost more than before.

Pattern slots
-------------

Before this run, the order of the pattern RAMs in their columns was tried at placement on the
same netlist. The far banks (0, 1, 6 and 7, whose channel lies across two columns) took the lower
slot of each tier in the west column and the upper slot in the east column at first, then the
upper slots on both sides as the floorplan review proposed (R9-4), then the lower slots on both
sides, so that the halves mirror.

=========================================== ================ =============== =====================
Far banks' slots                            Worst setup      Total negative  Worst pattern loop
=========================================== ================ =============== =====================
lower in the west, upper in the east        -49.3 ps         -1,001 ps       +8.9 ps (bank 4)
upper in both                               -124.8 ps        -622 ps         -111.4 ps (bank 7)
lower in both (kept)                        -35.2 ps         -97 ps          -35.2 ps (bank 6)
=========================================== ================ =============== =====================

Placement alone moves these figures between neighbouring trials, so the mirrored order was kept
for its smaller total and its symmetry, and the loops were judged again after routing.

Placement density
-----------------

Tighter placement shortens the nets. A density of 0.88 cut the placed wire length from 722 mm to
657 mm and routed clean (+13.8 ps at SS, +5.1 ps hold at FF), but full-load cell power rose to
13.075 mW (combinational 3.889 mW, clock 4.890 mW), so the density stays at 0.72. A density of
0.80 stopped in the spare-cell stage, which found a repair buffer 36.1 um from the nearest group
against its 36 um reach.

Not run: the sign-off command, scan and equivalence checks on this layout.
