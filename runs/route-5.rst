Final layout from a clean clone
===============================

Route-5 is the final layout, rebuilt from a clean clone of commit 8708271 in a build folder that
began empty, by the sign-off target with the record flag:

.. code-block:: sh

   git clone <repository> sf_slice && cd sf_slice
   make -j3 signoff SIGNOFF_FLAGS="--record -j 12"

The first attempt stopped in the project's own checks: the fault case of the SLVT script swapped
the first 40% of LVT masters in the DEF, and on this layout the fill and decap cells come first,
so the faulty layout still read 7.4% SLVT and the check was not shown to fail. Commit a06f885
swaps logic cells alone (44.4% SLVT, caught). The clone was brought to that commit and the target
run again. Every stage of the layout was kept, since its inputs had not changed, and the rest ran
anew.

The synthesized netlist and every line that the tree step reports are identical to those of run
gating-3, and so are the figures below.

Layout
------

================================================= =============== ===============
Figure                                            SS              FF
================================================= =============== ===============
setup slack after the ECO round, ``func``         +38.3 ps        +206.8 ps
hold slack after the ECO round, both modes        +24.2 ps        +8.4 ps
router violations                                 0
gcell edges over the adjusted capacity            19, each with
                                                  free tracks
insertion delay, latest of 17,050 sinks           300.2 ps        185.5 ps
skew, SRAM clock pins included                    51.3 ps         35.4 ps
port registers of ``clk``, earliest to latest     221.9-242.1 ps  140.2-157.6 ps
design area                                       52,655 um2, 64%
================================================= =============== ===============

Targets measured by the project's scripts
-----------------------------------------

.. code-block:: text

   run        window ns          cells mW  sequential  combinational  clock   macros mW  ratio
   workload     620.3-3122.3       11.346       4.108          3.153  4.085     38.011  1.000
   quarter      620.3-3122.3        4.424       1.501          1.040  1.883     14.407  0.390
   idle         136.6-2638.6        0.672       0.071          0.082  0.518      3.094  0.059

   gated share %         99.89    (18 synchronizer flops free, no other)
   slvt share %          7.37

   rail  power mW  worst drop mV  average drop mV  drop %  limit %
   VDD    129.000           8.18            1.720    1.17      3.0
   VSS    129.000           8.50            2.000    1.21      3.0

   macros 24, supply pin shapes without a strapped via 0

   SRAM enable cycles, tag / sharer / pattern, all 8 banks
   idle       0 / 0 / 0
   quarter    2374 / 2404 / 2393
   workload   7140 / 7165 / 7156
   migratory  3150 / 3006 / 3870 (with 432 pattern ops)
   SRAM ENABLES PASS

The worst VDD point is a leaf buffer of the clock in the spine at (164.1, 59.1) um and the worst
VSS point the tag SRAM of bank 1 at (19.8, 140.8) um. The four-state reset check passed on the RTL
and the synthesized netlist, the scan shift passed through all 16 chains of the stitched netlist,
and the synthesized and final netlists were proved equivalent (synthesized against the RTL, final
against the synthesized). Every fault case of the project's checks was caught.

Not checked
-----------

SRAM timing, power and drop rest on the macros' typical-only views and are estimates. The
whole sign-off run on this layout is recorded in signoff-4.
