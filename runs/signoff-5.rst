Whole sign-off of release 1.1's layout
======================================

The sign-off command ran every check on route-6, the layout rebuilt from a clean clone of commit
4d8893b, as the last step of the sign-off target, with 12 cores in 70 minutes, and recorded its
figures in ``runs/signoff.csv``. The clone lay beside the locked files, so the lock check compared
them.

.. code-block:: sh

   make -j3 signoff SIGNOFF_FLAGS="--record -j 12"

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  structure    7 of 7 items passed, 93 s
   PASS  crossings    9 of 9 items passed, 298 s
   PASS  slack        39 of 39 items passed, 689 s
   PASS  gatesim      24 of 24 items passed, 1428 s
   PASS  mutants      2 of 2 items passed, 2050 s
   PASS  drc          3 of 3 items passed, 2227 s
   PASS  sdc          21 of 21 items passed, 3166 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

One mutant of the draw survives, the results gate of bank 2 held open through its enable, which
``make mutant-proof`` proves to change no output. The gate-level runs of the testbench, from
three random starts and from all ones on the synthesized and the final netlist, passed.

===================================== ======================= =======================
Figure                                signoff-4 (route-5)     signoff-5 (route-6)
===================================== ======================= =======================
setup slack, func, SS / TT / FF       +50.3 / +158.9 / +208.2 +46.6 / +158.0 / +199.4
                                      ps                      ps
hold slack, func and shift, SS / FF   +17.4 / +7.9 ps         +20.3 / +5.8 ps
clock latency and skew, SS            252.2 and 48.6 ps       254.7 and 41.1 ps
clock slew at the registers, TT       24.3 ps                 24.7 ps
port skew                             27.2 ps                 23.9 ps
static drop at full load              0.92%, 6.42 mV          0.90%, 6.31 mV
power at full load, TT                93.2 mW, 84.5 in the    92.7 mW, 84.5 in the
                                      macros                  macros
router violations, DRC markers        0 and 0                 0 and 0
coverage, lines and branches          99.5% and 99.0%         99.5% and 98.7%
mutants, all and control              96.7% and 95.0%         100% and 95.0%
synthesized cells, placed cells       70,611 and 83,221       70,299 and 82,697
utilization                           63.7%                   63.7%
===================================== ======================= =======================

Not checked
-----------

Paths that touch the SRAMs rest on their typical-only views, and the macros' power is only their
Liberty power plus ``macro_mw``, so slack into and out of the SRAMs, power and drop are estimates.
DRC ran on a sample of the die's windows, as the command does on a die of this size, and its
143,168 markers in the rules that stock blocks break are not counted as violations. The power
check takes the activity of the testbench's workload run alone; the ratios come from the
project's runs in route-6.
