Power of route-5 by group of cells
==================================

The power runs of the three loads on route-5, the final layout rebuilt from a clean clone by
``make signoff``, at the typical corner on the extraction of the ECO stage, with the activity of
the testbench's ``workload``, ``quarter`` and ``idle`` runs on the layout netlist. The table is
``build/reports/power_groups.txt`` of that build, written by ``make power-groups``; its three
per-load files and the activity files go into the hand-off package.

.. code-block:: text

   design    routed design build/flow/6_final, extracted parasitics
   netlist   build/power/sf_slice.v
   activity  workload from build/power/workload.pins.saif, testbench window 620.3 to 3122.3 ns of build/power/workload.bench.log (2502.0 ns in the file)
   activity  quarter from build/power/quarter.pins.saif, testbench window 620.3 to 3122.3 ns of build/power/quarter.bench.log (2502.0 ns in the file)
   activity  idle from build/power/idle.pins.saif, testbench window 136.6 to 2638.6 ns of build/power/idle.bench.log (2502.0 ns in the file)
   share     % of the load's standard-cell power, which leaves out the SRAM rows
   SRAM      rows marked 'estimate: typical-only SRAM views' rest on the macros' typical Liberty data alone

   group                                         cells   workload mW      %    quarter mW      %       idle mW      %  quarter/workload     idle/workload
   clock root and trunk                             41        0.3968   3.50        0.3968   8.97        0.3968  59.05             1.000             1.000
   clock first-level gates                          22        0.1732   1.53        0.0977   2.21        0.0270   4.02             0.564             0.156
   clock buffers below first-level gates           363        1.9914  17.55        0.8117  18.35        0.0141   2.10             0.408             0.007
   clock second-level gates                        282        0.3562   3.14        0.1458   3.30        0.0150   2.23             0.409             0.042
   clock buffers below second-level gates         1906        1.1673  10.29        0.4307   9.73        0.0655   9.74             0.369             0.056
   flops bank queue, gated                        2112        0.4274   3.77        0.1218   2.75        0.0064   0.95             0.285             0.015
   flops bank hazard, gated                       3872        0.8966   7.90        0.2928   6.62        0.0147   2.19             0.327             0.016
   flops bank victim buffer, gated                4224        0.4146   3.65        0.1541   3.48        0.0125   1.86             0.372             0.030
   flops bank pipeline, gated                     4512        1.1516  10.15        0.4144   9.37        0.0141   2.09             0.360             0.012
   flops intake, gated                             300        0.3780   3.33        0.1673   3.78        0.0010   0.15             0.442             0.003
   flops grant_out, gated                          321        0.1623   1.43        0.0678   1.53        0.0009   0.14             0.418             0.006
   flops snoop_out, gated                         1240        0.0874   0.77        0.0391   0.88        0.0037   0.55             0.448             0.042
   flops snoop_track, gated                         33        0.0154   0.14        0.0065   0.15        0.0001   0.01             0.420             0.006
   flops csr, gated                                492        0.5607   4.94        0.2239   5.06        0.0042   0.62             0.399             0.007
   flops scan chains, gated                          1        0.0006   0.01        0.0003   0.01        0.0000   0.00             0.434             0.003
   flops csr, free                                  12        0.0069   0.06        0.0069   0.15        0.0069   1.02             1.000             1.000
   flops reset synchronizers, free                   6        0.0066   0.06        0.0066   0.15        0.0066   0.98             1.000             1.000
   hold cells into SRAM inputs                    3626        0.1091   0.96        0.0268   0.61        0.0016   0.24             0.246             0.015
   hold cells, other                              1595        0.0543   0.48        0.0186   0.42        0.0011   0.16             0.343             0.020
   logic bank queue                                346        0.0659   0.58        0.0170   0.38        0.0004   0.06             0.257             0.006
   logic bank hazard                             23441        0.5392   4.75        0.1756   3.97        0.0275   4.09             0.326             0.051
   logic bank victim buffer                       5536        0.1149   1.01        0.0425   0.96        0.0065   0.97             0.370             0.057
   logic bank pipeline                           19172        0.8672   7.64        0.2720   6.15        0.0263   3.91             0.314             0.030
   logic intake                                    395        0.0834   0.74        0.0378   0.85        0.0004   0.06             0.453             0.005
   logic grant_out                                 590        0.0898   0.79        0.0381   0.86        0.0007   0.10             0.425             0.008
   logic snoop_out                                1286        0.0400   0.35        0.0172   0.39        0.0020   0.30             0.430             0.050
   logic snoop_track                               220        0.0085   0.08        0.0039   0.09        0.0004   0.06             0.461             0.047
   logic csr                                      1647        0.0094   0.08        0.0105   0.24        0.0022   0.33             1.113             0.236
   logic reset synchronizers                         9        0.0000   0.00        0.0000   0.00        0.0000   0.00             1.000             1.000
   logic scan chains                                18        0.0010   0.01        0.0005   0.01        0.0002   0.03             0.471             0.213
   buffers bank queue                              518        0.2485   2.19        0.0751   1.70        0.0005   0.07             0.302             0.002
   buffers bank hazard                            1439        0.0682   0.60        0.0308   0.70        0.0039   0.59             0.451             0.058
   buffers bank victim buffer                      883        0.0566   0.50        0.0195   0.44        0.0022   0.32             0.344             0.038
   buffers bank pipeline                          1907        0.7249   6.39        0.2246   5.08        0.0047   0.69             0.310             0.006
   buffers intake                                  106        0.0243   0.21        0.0095   0.21        0.0001   0.02             0.392             0.006
   buffers grant_out                               103        0.0240   0.21        0.0094   0.21        0.0002   0.02             0.394             0.007
   buffers snoop_out                               305        0.0171   0.15        0.0072   0.16        0.0008   0.13             0.424             0.050
   buffers snoop_track                              44        0.0034   0.03        0.0009   0.02        0.0000   0.01             0.259             0.011
   buffers csr                                     245        0.0007   0.01        0.0016   0.04        0.0006   0.08             2.293             0.814
   buffers reset synchronizers                       4        0.0000   0.00        0.0000   0.00        0.0000   0.00             1.000             1.000
   buffers scan chains                              41        0.0024   0.02        0.0010   0.02        0.0001   0.01             0.420             0.041
   buffers reaching no register, macro or port       6        0.0000   0.00        0.0000   0.00        0.0000   0.00             1.000             0.400
   physical taps                                  9099        0.0000   0.00        0.0000   0.00        0.0000   0.00                 -                 -
   physical fill                                 38414        0.0000   0.00        0.0000   0.00        0.0000   0.00                 -                 -
   physical decap                                83207        0.0000   0.00        0.0000   0.00        0.0000   0.00                 -                 -
   SRAM fakeram7_256x256                             8       12.7225               4.8108               1.0312                    0.378             0.081  estimate: typical-only SRAM views
   SRAM fakeram_256x128                              8       12.6406               4.7972               1.0312                    0.380             0.082  estimate: typical-only SRAM views
   SRAM fakeram_256x64                               8       12.6483               4.7986               1.0312                    0.379             0.082  estimate: typical-only SRAM views
   standard cells                               213941       11.3457 100.00        4.4242 100.00        0.6719 100.00             0.390             0.059
   SRAM macros                                      24       38.0114              14.4066               3.0936                    0.379             0.081  estimate: typical-only SRAM views
   all                                          213965       49.3571              18.8308               3.7655                                             estimate: typical-only SRAM views

The SRAM rows are the macros' typical Liberty power and are estimates. Taps, fill and decaps have
no power in the kit's Liberty, so their rows are zero.
