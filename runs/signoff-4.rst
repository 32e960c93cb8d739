Whole sign-off of the final layout
==================================

The sign-off command ran every check on route-5, the layout rebuilt from a clean clone, as the
last step of the sign-off target, with 12 cores in 62 minutes, and recorded its figures in
``runs/signoff.csv``.

.. code-block:: sh

   make -j3 signoff SIGNOFF_FLAGS="--record -j 12"

.. code-block:: text

   PASS  structure    7 of 7 items passed, 108 s
   PASS  crossings    9 of 9 items passed, 382 s
   PASS  slack        39 of 39 items passed, 863 s
   PASS  gatesim      24 of 24 items passed, 1740 s
   PASS  mutants      2 of 2 items passed, 2168 s
   PASS  drc          3 of 3 items passed, 2606 s
   PASS  sdc          21 of 21 items passed, 3716 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sf_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable, because the clone lay where the locked files are not; the
release run compares them. The two surviving mutants are the results gate held open, one through
its enable and one through its test enable, which ``make mutant-proof`` proves to change no
output.

===================================== ======================= =======================
Figure                                signoff-3 (route-4)     signoff-4 (route-5)
===================================== ======================= =======================
setup slack, func, SS / TT / FF       +42.0 / +169.7 / +212.6 +50.3 / +158.9 / +208.2
                                      ps                      ps
hold slack, func and shift, SS / FF   +23.2 / +8.4 ps         +17.4 / +7.9 ps
clock latency and skew, SS            266.9 and 36.0 ps       252.2 and 48.6 ps
clock slew at the registers, TT       32.0 ps                 24.3 ps
port skew                             23.3 ps                 27.2 ps
static drop at full load              1.57%, 10.97 mV         0.92%, 6.42 mV
power at full load, TT                105.4 mW, 92.0 in the   93.2 mW, 84.5 in the
                                      macros                  macros
router violations, DRC markers        0 and 0                 0 and 0
coverage, lines and branches          99.5% and 99.0%         99.5% and 99.0%
mutants, all and control              93.3% and 100%          96.7% and 95.0%
synthesized cells, placed cells       71,144 and 83,003       70,611 and 83,221
utilization                           63.8%                   63.7%
===================================== ======================= =======================

Not checked
-----------

Paths that touch the SRAMs rest on their typical-only views, and the macros' power is only their
Liberty power plus ``macro_mw``, so slack into and out of the SRAMs, power and drop are estimates.
DRC ran on a sample of the die's windows, as the command does on a die of this size, and its
146,187 markers in the rules that stock blocks break are not counted as violations.
