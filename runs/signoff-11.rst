Whole sign-off of release 3.1, sf_slice_compact
===============================================

A clean clone of commit 7263819, in a build folder that began empty, ran ``make signoff`` with
the record flag. It built route-9 and ran the project's scripts on the final database, all of
which passed. The sign-off command's whole run of ``sf_slice_compact`` passed 28 checks, measured
the power goal within its limit and failed only on the goal's pending row: "nothing fails under
the pending row sf_slice_compact:goals:power_mw: remove the row". Commit cfff6fb took the row off,
and the clone, moved to that commit with its build kept, ran the sign-off command's whole run
again with the record, at 12 threads, beside the 1.2 GHz timing checks (timing-1p2g-4). The build
and the scripts took about 40 minutes, the first run 95 minutes and the second 90 minutes, with
CI and the mutant proofs running beside the first.

.. code-block:: sh

   git clone <repository> sf_slice && cd sf_slice && git checkout 7263819
   make signoff SIGNOFF_FLAGS="--record -j 8"
   git checkout cfff6fb
   signoff run signoff/sf_slice_compact.toml -D flow=build/flow --out build/signoff/full --record -j 12

The second run answered SIGNOFF PASS, so release 3.1 is signed off.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 94 s
   PASS  size         2 of 2 items passed, 112 s
   PASS  design       14 of 14 items passed, 119 s
   PASS  structure    7 of 7 items passed, 132 s
   PASS  grid         7 of 7 items passed, 173 s
   PASS  crossings    9 of 9 items passed, 417 s
   PASS  equiv        6 of 6 items passed, 767 s
   PASS  lvs          7 of 7 items passed, 806 s
   PASS  bench        16 of 16 items passed, 1063 s
   PASS  electrical   13 of 13 items passed, 1502 s
   PASS  parasitics   3 of 3 items passed, 1503 s
   PASS  slack        39 of 39 items passed, 1509 s
   PASS  corners      11 of 11 items passed, 1510 s
   PASS  coverage     3 of 3 items passed, 1600 s
   PASS  macros       15 of 15 items passed, 1863 s
   PASS  gatesim      24 of 24 items passed, 2059 s
   PASS  rtl          7 of 7 items passed, 2148 s
   PASS  routing      6 of 6 items passed, 2178 s
   PASS  power        4 of 4 items passed, 2377 s
   PASS  ir           2 of 2 items passed, 2699 s
   PASS  drc          3 of 3 items passed, 2708 s
   PASS  mutants      2 of 2 items passed, 2788 s
   PASS  exceptions   3 of 3 items passed, 4638 s
   PASS  constrained  19 of 19 items passed, 4640 s
   PASS  clocks       16 of 16 items passed, 4641 s
   PASS  sdc          21 of 21 items passed, 4641 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 744 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sf_slice_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

=================================== ======================== ========================
Figure                              release 3.0 (signoff-10) release 3.1 (this run)
=================================== ======================== ========================
die                                 75,398 um2               75,398 um2
setup slack, func, SS / TT / FF     +26.6 / +114.5 / +151.9  +25.2 / +103.3 / +143.1
                                    ps                       ps
hold slack, func and shift, SS / FF +4.2 / +0.6 ps           +11.2 / +1.7 ps
clock latency and skew, sign-off    284.3 ps, 46.3 ps        275.5 ps, 40.1 ps
static drop at full load            1.15%                    1.16%
power at full load, TT              116.84 mW, over 116.53   115.54 mW
throughput, grant latency           0.9943, 6 cycles         0.9990, 6 cycles
one bank alone, all and four sets   not run                  0.5000 and 0.5000
coverage, lines and branches        99.5% and 98.7%          99.5% and 99.0%
mutants caught, all and control     30 of 30, 19 of 20       29 of 30, 18 of 20
=================================== ======================== ========================

The power is 3.68 mW of clock, 3.13 mW of sequential and 2.66 mW of combinational cells and
106.07 mW of macros, which include the grade's figures on top of their Liberty power. Three
mutants survived, each of which holds a gate open and changes no output: 13 inverts the test
enable of bank 5's results gate, 101 holds bank 2's results-gate enable at 1, and 109 holds bank
1's entry-state gate open. ``make mutant-proof`` proves the entry-state gate harmless in every
bank. The results-gate proof, in which a credit reaches the bank only for a grant or snoop that it
has sent, ended undecided after 30 minutes for banks 0 to 3, so it is listed as open and not as
proved.

The figures of route-9 and the project's scripts are in ``runs/route-9.rst``.
