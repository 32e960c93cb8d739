Whole sign-off of release 2.0, sf_slice_1p4g
============================================

The sign-off command ran every check of ``signoff/sf_slice_1p4g.toml`` on route-7 with 8 threads
and the record flag, in 67 minutes. It is the last command of ``make signoff``, after the
project's scripts on the same database (``runs/route-7.rst``).

.. code-block:: sh

   signoff run signoff/sf_slice_1p4g.toml -D flow=build/flow --out build/signoff/full --record -j 8

.. code-block:: text

   PASS  structure    7 of 7 items passed, 127 s
   PASS  equiv        6 of 6 items passed, 653 s
   PASS  bench        16 of 16 items passed, 816 s
   PASS  slack        39 of 39 items passed, 905 s
   PASS  power        4 of 4 items passed, 1856 s
   PASS  ir           2 of 2 items passed, 2389 s
   PASS  routing      6 of 6 items passed, 2633 s
   PASS  gatesim      24 of 24 items passed, 2751 s
   PASS  drc          3 of 3 items passed, 3862 s
   PASS  mutants      2 of 2 items passed, 3944 s
   PASS  clocks       16 of 16 items passed, 4019 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sf_slice_1p4g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===================================== ======================= =======================
Figure                                signoff-7 (release 1.2, signoff-8 (release 2.0,
                                      833.3 ps)               714.2 ps)
===================================== ======================= =======================
setup slack, func, SS / TT / FF       +4.1 / +157.5 / +199.7  +29.1 / +119.9 / +163.7
                                      ps                      ps
hold slack, func and shift, SS / FF   +21.1 / +7.2 ps         +23.3 / +8.5 ps
clock latency and skew, SS            254.8 and 49.1 ps       259.9 and 49.1 ps
clock slew at the registers, TT       46.1 ps                 28.4 ps
port skew, func, SS                                           8.9 ps
static drop at full load              0.90%, 6.30 mV          1.15%, 8.02 mV
power at full load, TT                92.5 mW, 84.3 in the    116.5 mW, 107.3 in the
                                      macros                  macros
throughput, grant latency             0.9943, 6 cycles        0.9943, 6 cycles
quarter run's accepted rate           0.25 a cycle            0.25 a cycle
===================================== ======================= =======================

The power and the drop take the 1.4 GHz grade's macro power (7.0, 4.08 and 2.33 mW at full
load), so they are not comparable with release 1.2's. The worst setup path at SS runs from a bank
3 victim buffer entry into the CMP register ``cmp_group``.

The mutant draw caught 29 of 30 mutants, and 19 of 20 of the control set. Two survived. Number 13 inverts the test enable of bank 5's results gate and
number 109 holds bank 1's entry-state gate open, through the reset term of its enable. Both leave
a clock gate open and change no output, which ``make mutant-proof`` proves for every bank
(results_open and state_open). The equivalence check passed with 45 of its 55,615 compare points
resting on random cycles rather than a proof, all of them in the victim buffers' responses-due
counts. The DRC deck ran on 171 of the die's 851 windows, as the command draws them.

Not run
-------

The drop and power rest on the SRAMs' typical-only views and are estimates.
