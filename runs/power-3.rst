Quarter-load power from a known start state
===========================================

The power ratios of release 1.0 came from gate-level runs that started every register, latch and
SRAM word unknown. A net that stays unknown counts no toggles, and on route-5 the pin activity
step printed these counts for the 88,149 nets of the layout:

.. code-block:: text

   workload  saif_pins: 7724 nets are unknown for more than a tenth of the window
   quarter   saif_pins: 21976 nets are unknown for more than a tenth of the window
   idle      saif_pins: 77956 nets are unknown for more than a tenth of the window

Measurement
-----------

The runs now start from the simulator's two-state random state with a fixed seed. Every cell and
SRAM word of the netlist takes a drawn value, except the six flops of the reset synchronizers,
whose asynchronous reset is held from time zero as in silicon. A drawn start would hide that
reset, so ``scripts/start_state.py`` leaves every module that holds such a flop to it. The pin
activity step fails on any net that is unknown in the window. On route-5's four-state activity it
stops with 76,193 unknown idle nets, and a fault case of ``make check-targets`` makes one net
unknown. Each load runs with seeds 1, 2 and 3, and the ratio script holds the worst seed to the
limits.

Route-5 was rebuilt from a clean clone of commit 12c0d44, whose design files are those of release
1.0. Its slack (+38.3 ps setup at SS, +8.4 ps hold at FF) and its figures on the old activity are
release 1.0's. On the new activity no net is unknown, and the seeds differ by 2 uW at most:

============================ ================== ====================================
Figure (standard cells)      four-state start   two-state start, seeds 1 to 3
============================ ================== ====================================
full load                    11.346 mW          11.431 to 11.433 mW
quarter load                 4.424 mW           4.468 to 4.470 mW
idle                         0.672 mW           0.701 to 0.702 mW
quarter over full            0.390              0.391
idle over full               0.059              0.061
============================ ================== ====================================

The whole breakdown of route-5 on both measurements, from ``make power-ratios power-groups`` on
the same layout, the first run at commit 12c0d44 and the second with the seeded runs:

.. code-block:: text

   group                                         cells      four-state start, mW      two-state start, seed 1, mW
                                                             full  quarter     idle       full  quarter     idle
   clock root and trunk                             41     0.3968   0.3968   0.3968     0.3968   0.3968   0.3968
   clock first-level gates                          22     0.1732   0.0977   0.0270     0.1732   0.0977   0.0270
   clock buffers below first-level gates           363     1.9914   0.8117   0.0141     1.9914   0.8117   0.0141
   clock second-level gates                        282     0.3562   0.1458   0.0150     0.3562   0.1458   0.0150
   clock buffers below second-level gates         1906     1.1673   0.4307   0.0655     1.1673   0.4307   0.0655
   flops bank queue, gated                        2112     0.4274   0.1218   0.0064     0.4274   0.1227   0.0064
   flops bank hazard, gated                       3872     0.8966   0.2928   0.0147     0.8971   0.2928   0.0143
   flops bank victim buffer, gated                4224     0.4146   0.1541   0.0125     0.4157   0.1547   0.0126
   flops bank pipeline, gated                     4512     1.1516   0.4144   0.0141     1.1518   0.4146   0.0141
   flops intake, gated                             300     0.3780   0.1673   0.0010     0.3782   0.1674   0.0010
   flops grant_out, gated                          321     0.1623   0.0678   0.0009     0.1623   0.0679   0.0009
   flops snoop_out, gated                         1240     0.0874   0.0391   0.0037     0.0876   0.0395   0.0037
   flops snoop_track, gated                         33     0.0154   0.0065   0.0001     0.0154   0.0065   0.0001
   flops csr, gated                                492     0.5607   0.2239   0.0042     0.5609   0.2239   0.0040
   flops scan chains, gated                          1     0.0006   0.0003   0.0000     0.0006   0.0003   0.0000
   flops csr, free                                  12     0.0069   0.0069   0.0069     0.0069   0.0069   0.0069
   flops reset synchronizers, free                   6     0.0066   0.0066   0.0066     0.0066   0.0066   0.0066
   hold cells into SRAM inputs                    3626     0.1091   0.0268   0.0016     0.1091   0.0268   0.0017
   hold cells, other                              1595     0.0543   0.0186   0.0011     0.0543   0.0186   0.0011
   logic bank queue                                346     0.0659   0.0170   0.0004     0.0659   0.0170   0.0005
   logic bank hazard                             23441     0.5392   0.1756   0.0275     0.5758   0.2002   0.0471
   logic bank victim buffer                       5536     0.1149   0.0425   0.0065     0.1149   0.0426   0.0090
   logic bank pipeline                           19172     0.8672   0.2720   0.0263     0.9143   0.2894   0.0275
   logic intake                                    395     0.0834   0.0378   0.0004     0.0834   0.0378   0.0005
   logic grant_out                                 590     0.0898   0.0381   0.0007     0.0898   0.0381   0.0008
   logic snoop_out                                1286     0.0400   0.0172   0.0020     0.0400   0.0172   0.0022
   logic snoop_track                               220     0.0085   0.0039   0.0004     0.0085   0.0039   0.0004
   logic csr                                      1647     0.0094   0.0105   0.0022     0.0106   0.0111   0.0024
   logic reset synchronizers                         9     0.0000   0.0000   0.0000     0.0000   0.0000   0.0000
   logic scan chains                                18     0.0010   0.0005   0.0002     0.0010   0.0005   0.0002
   buffers bank queue                              518     0.2485   0.0751   0.0005     0.2485   0.0751   0.0011
   buffers bank hazard                            1439     0.0682   0.0308   0.0039     0.0684   0.0309   0.0064
   buffers bank victim buffer                      883     0.0566   0.0195   0.0022     0.0567   0.0195   0.0030
   buffers bank pipeline                          1907     0.7249   0.2246   0.0047     0.7249   0.2247   0.0061
   buffers intake                                  106     0.0243   0.0095   0.0001     0.0243   0.0095   0.0001
   buffers grant_out                               103     0.0240   0.0094   0.0002     0.0240   0.0094   0.0002
   buffers snoop_out                               305     0.0171   0.0072   0.0008     0.0171   0.0073   0.0009
   buffers snoop_track                              44     0.0034   0.0009   0.0000     0.0034   0.0009   0.0000
   buffers csr                                     245     0.0007   0.0016   0.0006     0.0008   0.0017   0.0007
   buffers reset synchronizers                       4     0.0000   0.0000   0.0000     0.0000   0.0000   0.0000
   buffers scan chains                              41     0.0024   0.0010   0.0001     0.0025   0.0011   0.0005
   buffers reaching no register, macro or port       6     0.0000   0.0000   0.0000     0.0000   0.0000   0.0000
   standard cells                               213941    11.3457   4.4242   0.6719    11.4334   4.4698   0.7015
   SRAM macros (estimate)                           24    38.0114  14.4066   3.0936    38.0641  14.4431   3.0936

Only two groups moved by more than 4 uW: the bank hazard logic (full 0.539 to 0.576 mW, quarter
0.176 to 0.200, idle 0.028 to 0.047) and the bank pipeline logic (0.867 to 0.914, 0.272 to 0.289,
0.026 to 0.028). These are the compare and select logic on read words of sets never written, which
the four-state runs left unknown. The old measurement therefore understated quarter-load power by
1%, and the ratio by 0.1 point.

The drawn start also showed a design fault. At the first edge of reset a bank's valid flops could
still hold an op, and that edge read four banks' tag and pattern SRAMs and wrote one pattern word,
outside any lookup or write-back, which the SRAM enable check reported. Each SRAM chip enable now
takes the bank's reset (commit ccea3bb).

What the quarter-load run measures
----------------------------------

The testbench's ``quarter`` run offers the next request three cycles after each accepted one, so
it accepts one request every three cycles. Its counters read 1,202 requests against 3,588 in the
``workload`` run over the same 4,833 cycles, 0.335 of the full load's rate. A design whose power
above idle followed the request rate exactly would read the idle share plus 0.335 of the rest,
37.6% with route-5's idle share. That floor lies above the 37% that was aimed at. The
testbench is locked, so the ratios are measured on the run as it stands.

Attempts
--------

Each attempt was taken from synthesis to the routed layout in a folder of its own, and measured
with ``make power-ratios power-groups`` on its own extraction and activity. The per-gate figures
come from the power of every clock buffer, gate and flop below each first-level gate. The excess
of a group is its quarter-load power less its idle power and 0.335 of the rest above idle.

``csr-1``: counter gates. Synthesis gives no gate to a register whose enable holds the core reset,
because that reset comes from the reset synchronizer, which lies on the path exception of
``rst_n``. The 288 counter flops and the 56 bank event flops therefore took every edge of the
counter unit's gate, which every request, snoop and bank event opened. Each counter half and the
event registers got an explicit gate. The unit's domain fell from 0.868 to 0.058 mW at full load
and from 0.346 to 0.026 mW at quarter load, and the ratio did not move, because the saved power
had the design's own ratio. The request counter's low half hung on the root here.

``intake-1`` and ``intake-2``: intake and grant output gates. The intake gate stayed open for four
cycles of each request (accept, move, the distribution register's clear and the returning
credit), and its tree carried the clock to the wide registers, spread over 80 um. The grant output
opened its gate again in the cycle after each grant to clear the grant valid and the credit
pulse. In ``intake-1`` each wide register got its own gate on the root, and the tree builder padded
the short branches, so that the root grew from 41 to 74 cells (0.526 mW in every load) and idle
rose to 7.4%. ``intake-2`` puts the wide registers behind one root gate that opens on an accepted
request, a push or a move, and moves the grant valid and credits to a small gate of their own.

``bank-1``: bank gates. The bank's pipeline gate stopped opening for the snoop count, responses
and releases, which moved to the results gate. The pipeline domains fell by 0.64 mW at full load,
the results domains rose by as much, and synthesis timed the write loop worse, so the repair added
SLVT cells. Not integrated. The credits that return from the grant and snoop outputs still cost
the results gate a cycle each; a fix needs those units to hold a credit as a level, which was not
attempted.

``chain-1`` and ``chain-2``: delay buffers below the gates. A step after the clock tree moved each
chain of buffers that ended at a clock gate below the gate. Idle power fell by 54 uW on release
1.0's RTL (``chain-1``) and the ratio to 0.379 on the integration (``chain-2``), but the move took
the tree's own last buffers of most gates. On ``chain-2`` insertion rose to 339.3 ps and skew to
76.4 ps against 60, and on ``chain-1`` setup at SS fell to +15.8 ps in the pattern write loop and
hold repair added about 1,300 buffers. The review (R5-1 to R5-5) rejected it, and it is not in
the flow.

``int-1`` and ``int-2``: integration of ``csr-1`` and ``intake-2``. With the request counter on
the root (``int-1``), the three new root gates grew the root to 61 cells and 0.443 mW, idle rose
to 7.2% and skew to 58.0 ps. ``int-2`` hangs the request counter below the counter unit's gate,
which a request now opens, and the root has 37 cells and 0.368 mW.

Figures
-------

============== =========== ============ ========= ======== ======= =========== ========== ========
Run            full mW     quarter mW   idle mW   quarter  idle    setup SS /  insertion  skew SS
                                                  / full   / full  hold FF ps  SS ps      ps
============== =========== ============ ========= ======== ======= =========== ========== ========
route-5        11.433      4.470        0.702     0.391    0.061   +38.3/+8.4  300.2      51.3
csr-1          10.592      4.143        0.709     0.391    0.067   +40.2/+7.5  313.6      54.0
intake-1       11.456      4.449        0.851     0.388    0.074
intake-2       11.452      4.389        0.688     0.383    0.060   +36.2/+7.2  299.1      52.0
bank-1         11.682      4.621        0.782     0.396    0.067   +62.6/+7.2
chain-1        11.461      4.452        0.649     0.389    0.057   +15.8/+7.3
chain-2        10.540      3.995        0.644     0.379    0.061   +21.0/+8.3  339.3      76.4
int-1          10.679      4.113        0.766     0.385    0.072   +56.7/+7.9  305.1      58.0
int-2          10.752      4.110        0.694     0.382    0.065   +37.8/+7.4  294.8      43.5
============== =========== ============ ========= ======== ======= =========== ========== ========

Powers are the worst seed's, and the slack is that of the ECO stage. ``bank-1`` is compared with
its own rebuild of commit ccea3bb (11.531, 4.519 and 0.724 mW, ratio 0.392). The clock report was
not run on ``intake-1``, ``bank-1`` and ``chain-1``.

Groups of ``int-2`` against route-5, full and quarter load in mW:

========================================== ======================== ========================
Group                                      route-5                  int-2
========================================== ======================== ========================
clock root and trunk                       0.397, 0.397             0.368, 0.368
clock buffers below first-level gates      1.991, 0.812             1.757, 0.659
flops csr                                  0.561, 0.224             0.063, 0.026
flops grant_out                            0.162, 0.068             0.171, 0.054
flops intake                               0.378, 0.167             0.396, 0.174
standard cells                             11.433, 4.470            10.752, 4.110
========================================== ======================== ========================

What limits the ratio
---------------------

``int-2`` reads 38.2% on every seed, 1.8 points inside the limit, with quarter-load power 8% below
release 1.0's on the corrected measurement and idle at 6.5%. Its excess over a design that
follows the request rate is about 0.05 mW (0.4 point), against 0.17 mW on route-5, so the
attempts have taken out most of what an isolated request cost beyond its share. What is left is the floor of the measurement itself: the
``quarter`` run accepts a third of the full load's requests, and 6.5% of idle power stands in every
load, which puts the floor at 37.8% for ``int-2``. The 37% aim lies below that floor for any
design with this idle power, and is not met.

Not checked
-----------

The SRAM power is the macros' typical Liberty data, an estimate, and is not part of the ratio. No
traffic mix other than the testbench's three runs was measured, and in particular no run at one
request in four cycles.
