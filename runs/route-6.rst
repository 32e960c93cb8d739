Final layout of release 1.1
===========================

Route-6 is the final layout of release 1.1, rebuilt from a clean clone of commit 4d8893b in a
build folder that began empty, by the sign-off target with the record flag:

.. code-block:: sh

   git clone <repository> sf_slice && cd sf_slice
   make -j3 signoff SIGNOFF_FLAGS="--record -j 12"

Its synthesized netlist and the slack of every stage are identical to those of run int-2
(``runs/power-3.rst``), which was built from the same design files.

Layout
------

================================================= =============== ===============
Figure                                            SS              FF
================================================= =============== ===============
setup slack after the ECO round, ``func``         +37.8 ps        +202.3 ps
hold slack after the ECO round, both modes        +19.9 ps        +7.4 ps
router violations                                 0
insertion delay, latest of 17,050 sinks           294.8 ps        182.3 ps
skew, SRAM clock pins included                    43.5 ps         31.1 ps
port registers of ``clk``, earliest to latest     216.6-239.0 ps  141.0-157.8 ps
synthesized cells                                 70,299
design area                                       52,665 um2, 64%
================================================= =============== ===============

Targets measured by the project's scripts
-----------------------------------------

.. code-block:: text

   load       cells mW, lowest to highest   ratio, lowest to highest   worst seed   limit
   workload    10.750 to 10.752            1.000 to 1.000                 1
   quarter      4.109 to 4.110             0.382 to 0.382                 3        0.40
   idle         0.694 to 0.694             0.065 to 0.065                 1        0.15

   gated share %         99.89    (18 synchronizer flops free, no other)
   slvt share %          8.20

   rail  power mW  worst drop mV  average drop mV  drop %  limit %
   VDD    128.000           6.70            1.700    0.96      3.0
   VSS    128.000           8.49            1.970    1.21      3.0

   macros 24, supply pin shapes without a strapped via 0

   SRAM enable cycles, tag / sharer / pattern, all 8 banks, from a drawn start
   idle       0 / 0 / 0
   quarter    2374 / 2404 / 2393
   workload   7140 / 7165 / 7156

   scan chains: 16 chains, 17106 flops (1,069 or 1,070 a chain), SCAN SHIFT PASS

Every seed's pin activity had no unknown net in its window. The reset check, the equivalence of
the final netlist with the synthesized one, and the fault cases of the target and group checks
passed in the same run.

Not checked
-----------

The SRAM power, the drop and the slack at SRAM pins rest on the macros' typical-only views and
are estimates.
