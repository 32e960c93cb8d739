Whole sign-off of the ECO layout, sf_slice_eco1
===============================================

The sign-off command ran every check of ``signoff/sf_slice_eco1.toml`` on the ECO layout of eco-1,
with route-6's final DEF of the same build as the frozen start, 8 threads and 65 minutes. It is the
last command of ``make signoff-eco``. The project's scripts on the same database ran beside it
through ``make eco-final-checks`` (eco-1).

.. code-block:: sh

   signoff run signoff/sf_slice_eco1.toml -D flow=build/eco/flow -D start=build/flow \
       --out build/signoff/eco1 --record -j 8

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 531 s
           note: placement: frozen.except allows 90 changes
           note: clock_tree: frozen.except allows 48 changes
   PASS  equiv        6 of 6 items passed, 712 s
   PASS  slack        39 of 39 items passed, 798 s
   PASS  bench        16 of 16 items passed, 1446 s
   PASS  gatesim      24 of 24 items passed, 2934 s
   PASS  mutants      2 of 2 items passed, 3840 s
   PASS  drc          3 of 3 items passed, 3873 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sf_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

===================================== ======================= =======================
Figure                                signoff-6 (route-6)     signoff-7 (ECO layout)
===================================== ======================= =======================
setup slack, func, SS / TT / FF       +46.6 / +158.0 / +199.4 +4.1 / +157.5 / +199.7
                                      ps                      ps
hold slack, func and shift, SS / FF   +20.3 / +5.8 ps         +21.1 / +7.2 ps
clock latency and skew, SS            254.7 and 41.1 ps       254.8 and 49.1 ps
clock slew at the registers, TT       24.7 ps                 46.1 ps
port skew                             23.9 ps                 25.2 ps
static drop at full load              0.90%, 6.31 mV          0.90%, 6.30 mV
power at full load, TT                92.7 mW, 84.5 in the    92.5 mW, 84.3 in the
                                      macros                  macros
router violations, DRC markers        0 and 0                 0 and 0
coverage, lines and branches          99.5% and 98.7%         99.5% and 98.7%
mutants, all and control              96.7% and 95.0%         96.7% and 95.0%
synthesized cells, registers          70,299 and 17,124       70,797 and 17,172
placed cells, utilization             82,697, 63.7%           83,286, 63.8%
cells added, removed, resized, moved                          679, 90, 1,360, 0
nets rerouted                                                 1,153
===================================== ======================= =======================

The worst setup path at SS runs from ``u_csr.cfg_mig_mask[1]`` to bank 7's tag SRAM write data,
as in the flow, which read it 1 ps better. The clock slew at the registers rose with the 16 new
sinks on one leaf of the register block's gate, within the limit. The two survivors of the mutant
draw are those of signoff-6, on the patched copy's RTL: the results clock gate of bank 2 held open
through its enable and of bank 5 through its test enable. ``make mutant-proof`` proves the enable
held at 1 changes no output. The bench, coverage and mutant checks ran on the patched RTL and the
patched bench.

Not checked
-----------

Paths that touch the SRAMs rest on their typical-only views, and SRAM power and drop are
estimates. DRC ran on a sample of the die's windows. The release run (``--release``) was not run
on this configuration.
