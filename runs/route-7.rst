Final layout of release 2.0
===========================

Route-7 is the final layout of release 2.0, built at 714.2 ps from a clean clone in a build folder
that began empty, by the sign-off target with the record flag. The clone was made at commit
4ac265c. The make was started again twice in the same folder, after commits that fixed two fault
cases of the project's checks (00196a2, 73bb0c5) and gave the project's drop the grade's macro
power (d058aa3), which rebuilt no stage of the layout. The
ECO round's figures are those of run e2 in ``runs/speed-1.rst``, whose routed database this build
repeated exactly.

.. code-block:: sh

   git clone <repository> sf_slice && cd sf_slice
   make -j3 signoff SIGNOFF_FLAGS="--record -j 8"

Layout
------

================================================= =============== ===============
Figure                                            SS              FF
================================================= =============== ===============
setup slack after the tree, ``func``              +7.9 ps         +102.3 ps
setup slack after the ECO round, ``func``         +22.0 ps        +159.3 ps
hold slack after the ECO round, both modes        +23.3 ps        +8.6 ps
router violations                                 0
insertion delay, latest of 17,229 sinks           314.5 ps        197.1 ps
skew, SRAM clock pins included                    56.3 ps         31.3 ps
port registers of ``clk``, earliest to latest     249.9-267.6 ps  162.2-173.5 ps
synthesized cells                                 72,447, of them 17,212 flops
design area                                       53,111 um2, 64%
================================================= =============== ===============

The tree step put 5,848 delay cells on short branches into SRAM inputs and hold repair 6,515 hold
cells more, 326 of them at SRAM inputs. The ECO round put 34 delay cells on short branches on the
routed stage's SPEF, its repair 915 hold cells, and rerouted 1,846 nets.

Spare cells
-----------

.. code-block:: text

   spare: 125 groups, 1375 cells, 125 flops, 142.2 um2, 1.14% of 12489.8 um2 of standard cells
   spare: farthest cell _085965_, 34.7 um from a group (limit 36 um)
   cts: 125 spare flops hung on register leaves
   PASS coverage: farthest standard cell g_bank[7].u_bank.u_sram_pattern.u_macro_clock_buffer
        lies 38.2 um (Manhattan) from group g70, limit 40 um
   spare cells: PASS
   the spare cell check caught all 10 faults

Targets measured by the project's scripts
-----------------------------------------

.. code-block:: text

   load       cells mW, lowest to highest   ratio, lowest to highest   worst seed   limit
   workload    12.771 to 12.772            1.000 to 1.000                 1
   quarter      3.824 to 3.825             0.299 to 0.299                 3        0.40
   idle         0.853 to 0.854             0.067 to 0.067                 1        0.15

   gated share %         99.90    (18 synchronizer flops free, no other; 125 spare flops left out)
   slvt share %          8.08     (1375 spare cells left out)

   rail  power mW  worst drop mV  average drop mV  drop %  limit %
   VDD    150.000           7.66            1.980    1.09      3.0
   VSS    150.000           9.92            2.310    1.42      3.0

   macros 24, supply pin shapes without a strapped via 0

   SRAM enable cycles, tag / sharer / pattern, all 8 banks, from a drawn start
   enable cycles: tag 12402, sharer 13447, pattern 14250; requests refused with no access: 0
   SRAM ENABLES PASS

   scan chains: 16 chains, 17194 flops (1,074 or 1,075 a chain), SCAN SHIFT PASS

The drop is at 1.25 times full load with the 1.4 GHz grade's macro power (7.0, 4.08 and 2.33 mW).
The power runs ran the testbench at 714.2 ps. The reset check and the equivalence of the final
netlist with the synthesized one passed in the same make.

Not checked
-----------

The SRAM power, the drop and the slack at SRAM pins rest on the macros' typical-only views and
are estimates.
