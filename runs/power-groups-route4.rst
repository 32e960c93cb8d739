Power of route-4 by group of cells
==================================

The power runs of the three loads were repeated on the final layout of route-4 with the instance
table added to the power report, and the new grouping script summed each instance into its group.
The activity files were those of the route-4 power ratios, copied to a work folder, so the
testbench runs on the layout netlist were not repeated. Power is at the typical corner on the
extracted wires of the ECO stage, as for the ratios.

.. code-block:: sh

   make power-groups TARGET_DB=build/flow/6_final.odb TARGET_DEF=build/flow/6_final.def \
     TARGET_SPEF=build/flow/6_eco.spef TARGET_CLOCK_TREE=1 \
     TARGET_STAGE="routed design build/flow/6_final (route-4), extracted parasitics" \
     REPORT_DIR=build/handoff_work/reports ACTIVITY_DIR=build/handoff_work/power \
     -o build/flow/6_final.odb -o build/handoff_work/power/sf_slice.v \
     -o build/handoff_work/power/cells.v -o build/handoff_work/power/gate.f \
     -o build/handoff_work/power/workload.bench.log -o build/handoff_work/power/quarter.bench.log \
     -o build/handoff_work/power/idle.bench.log

The ``-o`` options kept make from rebuilding the layout and the testbench runs of route-4, which
the newer dates of the checkout would otherwise have started.

The instance rows sum to the totals of the three power reports, and the groups of the clock tree,
the flops and the rest agree with the report's clock, sequential and combinational groups to
0.001 mW.

================================ =============== =============== ============= ========= =========
Group                            full load mW    quarter mW      idle mW       quarter   idle
                                 (% of cells)    (% of cells)    (% of cells)  / full    / full
================================ =============== =============== ============= ========= =========
clock tree, 2,486 cells          6.810 (38.4)    3.065 (43.5)    0.455 (75.3)  0.450     0.067
flops, 17,122                    7.819 (44.1)    2.993 (42.5)    0.084 (14.0)  0.383     0.011
logic, 52,717                    1.731 (9.8)     0.559 (7.9)     0.055 (9.1)   0.323     0.032
repair and port buffers, 5,584   1.210 (6.8)     0.383 (5.4)     0.008 (1.2)   0.316     0.006
hold cells, 5,094                0.155 (0.9)     0.039 (0.6)     0.003 (0.4)   0.252     0.016
standard cells                   17.724          7.038           0.604         0.397     0.034
SRAM macros (estimate)           47.820          20.422          3.094         0.427     0.065
================================ =============== =============== ============= ========= =========

The full table of the run:

.. code-block:: text

   group                                         cells   workload mW      %    quarter mW      %       idle mW      %  quarter/workload     idle/workload
   clock root and trunk                             40        0.3421   1.93        0.3421   4.86        0.3421  56.65             1.000             1.000
   clock first-level gates                             12        0.1268   0.72        0.0740   1.05        0.0177   2.92             0.583             0.139
   clock buffers below first-level gates              707        4.7760  26.95        2.0046  28.48        0.0292   4.83             0.420             0.006
   clock second-level gates                        491        0.8592   4.85        0.3694   5.25        0.0278   4.61             0.430             0.032
   clock buffers below second-level gates         1236        0.7056   3.98        0.2746   3.90        0.0382   6.32             0.389             0.054
   flops bank queue, gated                        2112        0.4167   2.35        0.1191   1.69        0.0063   1.05             0.286             0.015
   flops bank hazard, gated                       3872        3.4904  19.69        1.3412  19.06        0.0125   2.07             0.384             0.004
   flops bank victim buffer, gated                4224        0.4451   2.51        0.1740   2.47        0.0125   2.07             0.391             0.028
   flops bank pipeline, gated                     4512        2.5253  14.25        0.9673  13.74        0.0135   2.24             0.383             0.005
   flops intake, gated                             300        0.3715   2.10        0.1426   2.03        0.0009   0.15             0.384             0.002
   flops grant_out, gated                          321        0.1641   0.93        0.0662   0.94        0.0009   0.16             0.403             0.006
   flops snoop_out, gated                         1240        0.0871   0.49        0.0378   0.54        0.0037   0.61             0.434             0.042
   flops snoop_track, gated                         23        0.0078   0.04        0.0029   0.04        0.0001   0.01             0.369             0.009
   flops csr, gated                                477        0.2780   1.57        0.1106   1.57        0.0039   0.64             0.398             0.014
   flops scan chains, gated                          1        0.0007   0.00        0.0003   0.00        0.0000   0.00             0.434             0.004
   flops snoop_track, free                          10        0.0177   0.10        0.0163   0.23        0.0151   2.50             0.917             0.850
   flops csr, free                                  24        0.0085   0.05        0.0085   0.12        0.0085   1.41             1.000             1.000
   flops reset synchronizers, free                   6        0.0064   0.04        0.0064   0.09        0.0064   1.06             1.000             1.000
   hold cells into SRAM inputs                    3621        0.1214   0.69        0.0281   0.40        0.0016   0.26             0.231             0.013
   hold cells, other                              1473        0.0332   0.19        0.0109   0.15        0.0009   0.14             0.328             0.026
   logic bank queue                                493        0.0504   0.28        0.0127   0.18        0.0007   0.11             0.251             0.013
   logic bank hazard                             23964        0.5380   3.04        0.1647   2.34        0.0215   3.56             0.306             0.040
   logic bank victim buffer                       4974        0.1039   0.59        0.0367   0.52        0.0049   0.81             0.353             0.047
   logic bank pipeline                           19373        0.8263   4.66        0.2448   3.48        0.0229   3.80             0.296             0.028
   logic intake                                    387        0.0718   0.40        0.0329   0.47        0.0004   0.06             0.458             0.005
   logic grant_out                                 577        0.0978   0.55        0.0433   0.61        0.0006   0.09             0.442             0.006
   logic snoop_out                                1270        0.0298   0.17        0.0122   0.17        0.0015   0.25             0.411             0.051
   logic snoop_track                               174        0.0054   0.03        0.0024   0.03        0.0002   0.03             0.436             0.032
   logic csr                                      1479        0.0068   0.04        0.0090   0.13        0.0018   0.29             1.327             0.261
   logic reset synchronizers                         9        0.0000   0.00        0.0000   0.00        0.0000   0.00             1.000             1.000
   logic scan chains                                17        0.0004   0.00        0.0002   0.00        0.0002   0.03             0.599             0.490
   buffers bank queue                              467        0.2362   1.33        0.0722   1.03        0.0004   0.06             0.306             0.002
   buffers bank hazard                            1700        0.0797   0.45        0.0307   0.44        0.0022   0.37             0.385             0.028
   buffers bank victim buffer                      880        0.0652   0.37        0.0203   0.29        0.0013   0.21             0.312             0.020
   buffers bank pipeline                          1792        0.7591   4.28        0.2284   3.25        0.0024   0.39             0.301             0.003
   buffers intake                                  103        0.0234   0.13        0.0089   0.13        0.0001   0.02             0.380             0.006
   buffers grant_out                                43        0.0175   0.10        0.0064   0.09        0.0001   0.01             0.365             0.004
   buffers snoop_out                               242        0.0195   0.11        0.0085   0.12        0.0004   0.07             0.434             0.023
   buffers snoop_track                              55        0.0047   0.03        0.0015   0.02        0.0001   0.01             0.312             0.016
   buffers csr                                     247        0.0019   0.01        0.0046   0.07        0.0004   0.07             2.445             0.212
   buffers reset synchronizers                       5        0.0000   0.00        0.0000   0.00        0.0000   0.00             1.000             1.000
   buffers scan chains                              47        0.0023   0.01        0.0010   0.01        0.0001   0.02             0.424             0.059
   buffers reaching no register, macro or port       3        0.0001   0.00        0.0000   0.00        0.0000   0.00             0.352             0.000
   physical taps                                  9099        0.0000   0.00        0.0000   0.00        0.0000   0.00                 -                 -
   physical fill                                 40999        0.0000   0.00        0.0000   0.00        0.0000   0.00                 -                 -
   physical decap                                84044        0.0000   0.00        0.0000   0.00        0.0000   0.00                 -                 -
   SRAM fakeram7_256x256                             8       15.9903               6.8154               1.0312                    0.426             0.064  estimate
   SRAM fakeram_256x128                              8       15.9113               6.8027               1.0312                    0.428             0.065  estimate
   SRAM fakeram_256x64                               8       15.9182               6.8038               1.0312                    0.427             0.065  estimate

   standard cells                               217145       17.7237 100.00        7.0383 100.00        0.6039 100.00             0.397             0.034
   SRAM macros                                      24       47.8198              20.4219               3.0936                    0.427             0.065  estimate
   all                                          217169       65.5435              27.4602               3.6975                                             estimate

Findings
--------

The clock tree holds the quarter-load ratio up. Its buffers below the bank and unit gates take
27% of the standard-cell power at full load and fall only to 0.42 of it at quarter load, because a
bank gate stays open for several cycles around each op. The root and trunk, 40 buffers above every
gate, draw the same 0.342 mW in every load and are 57% of the idle power. The hazard flops are the
largest flop group, 19.7% at full load, as they took every edge of the bank gate.

Of the 491 inferred gates, 485 lie below a unit gate and 6 hang on the root. Of the 5,094 hold
cells, 3,621 lie in chains that end on SRAM inputs. Three repair buffers drive no load at all and
are listed on their own row.

Not checked
-----------

The SRAM rows are the macros' typical Liberty power and are estimates. The kit's Liberty gives
taps, fill and decaps no power, so their rows are zero. A cell without a unit in its name goes to
the unit that most of the registers, macros and ports in its fan-out belong to, and the macros
count for the bank pipeline, so the split of logic between units is an attribution, not a
measurement. The fault cases of the grouping (a truncated, missing, foreign, unreadable or
wrongly summed table and a clock gate replaced by a logic cell) each stopped it with its
message.
