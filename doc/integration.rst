Integration
===========

``sf_slice`` is a hard block of 347.328 x 217.080 um (75,398 um2) with its 24 SRAM macros placed
flat. A
cluster's snoop filter places 16 slices and the chip 64. The interface document gives what is seen
at the ports. This document gives what the chip team needs to place, clock, power, time and test
the block.

Every figure names the run that made it. Route-9 is the final layout of release 3.1, built from a
clean clone by ``make signoff`` (``build/flow/6_final`` with the extraction of its ECO stage), and
signoff-11 is the whole sign-off run on it, recorded in ``runs/``. Route-8 and signoff-10 are the
same for release 3.0. Route-7 is release 2.0's final
layout, and signoff-8 is the whole sign-off run on it. Eco-2 is release 2.1's layout,
made from route-7 by the metal-only ECO stage (``build/eco/flow/eco_final``), and signoff-9 holds
the whole sign-off runs of both layouts from one clean build. Figures marked as estimates rest on
the SRAMs' typical-only views.

Release 3.1
-----------

Release 3.1 is release 3.0 with the bank's credit loops closed in four cycles, laid out again in
the same outline (route-9, recorded in signoff-11). For the parent:

- The die, the pins, the bumps, the port budgets of both grades, the clock limits and the register
  map are release 3.0's. ID still reads 0x0000285F.
- A bank completes one op every two cycles for any mix of ops, as the specification states. One
  bank offered a ReadShared miss in every cycle takes 0.5 requests a cycle, against 0.365 in
  release 3.0 and 0.333 there when every miss snoops. The full-load workload over eight banks
  takes 0.9990 requests a cycle, against 0.9943.
- A snoop whose bank has nothing waiting in the snoop output enters the output register in the
  cycle after UPD, so ``snp_valid`` rises one cycle earlier than in release 3.0. The order of a
  bank's snoops and the handshake are unchanged.
- Release 3.1 is signed off: the whole sign-off run on route-9 answered SIGNOFF PASS, with
  full-load power 115.54 mW within the compact level's 116.53 mW. Its hand-off package has not
  been made yet.

Release 3.0
-----------

Release 3.0 is a new base-layer release of the 1.4 GHz slice in a compact outline (route-8,
recorded in signoff-10). For the parent:

- The die is 347.328 x 217.080 um (75,398 um2), against 366.498 x 228.960 um (83,914 um2) before,
  with the width still 1.6 times the height. The chip's 64 slices take 0.545 mm2 less. The LEF of
  ``make handoff`` gives the new outline, its pins and its obstructions.
- The pins keep their order, layers and pitches. The west pins keep their places, and the south
  pins moved 9.6 um west with the middle of the die (``clk`` at x 173.676 um). The pin table below
  and ``flow/pins_release_3p0.csv`` give every position.
- The port budgets of both grades, the clock limits (380 ps of insertion delay and 60 ps of skew,
  SRAM clock pins included), the register map, the latency and the throughput are unchanged.
- The function is release 2.1's, with one fix: a surplus snoop response in the cycle right after
  the last one due is now dropped and counted in CNT_DROPPED, as the interface states (commit
  1c7598c). ID still reads 0x0000285F.
- The bumps follow the smaller die: 28 VDD and 24 VSS feed points, each rail on its 50 um grid.
  Both rails drop at most 1.49% at 1.25 times full load.
- Release 3.0 is not signed off. Its full-load power, 116.84 mW in sign-off, is 0.31 mW over the
  compact level's 116.53 mW and stands in the pending list. Release 2.1 stays the signed-off
  release.

Release 2.1
-----------

Release 2.1 is a metal-only stepping of release 2.0, made on route-7's final layout by the ECO
stage of run eco-2. For the parent:

- ID reads 0x0000285F (REVISION 2). A snoop response of 4'h3, DirtyShared, counts as Dirty: it
  promotes the tracked entry and counts in CNT_PROMOTE. Codes 4'h4 to 4'hF are still treated as
  Clean, NoCopy, Clean and Dirty are unchanged, and the directory entry does not depend on the
  response. Release 2.0 reads 0x0000185F from ID and treats 4'h3 as Clean.
- The stepping changes the M1, V1, M2, V2 and M3 masks. Every base layer, cell place and size,
  fill cell, and every mask from V3 up are release 2.0's, which sign-off's frozen check of
  ``sf_slice_eco2`` compares with route-7.
- Ports, pin placement, pin order, the die and core outline, the timing budgets of both grades and
  the clock tree are unchanged. The stepping leaves the tree as it is, so the skew at SS stays at
  release 2.0's 56.3 ps of the 60 ps allowed, SRAM clock pins included.
- Two spare cells of group 103, an inverter and a NAND2 by the register block, are now logic. The
  other 1,373 spare cells stay free, and every region keeps at least 20 untouched groups within
  40 um.
- The ECO layout meets release 1.2's constraints and budgets at 1.2 GHz with route-7's slack
  (timing-1p2g-2), a timing check and no sign-off of that grade.
- Release 2.1's hand-off package is made by ``make eco-handoff`` from its own commit (57b03fa,
  release-5).

Release 2.0
-----------

Release 2.0 is a new implementation of release 1.2's function for the chip's 1.4 GHz grade. For
the parent:

- ``clk`` runs at 714.2 ps at SS, and the port budgets below keep their share of the cycle. The
  limits of 380 ps of insertion delay and 60 ps of skew, SRAM clock pins included, are unchanged.
- Ports, pin placement, pin order and the die and core outline are release 1.2's. The floorplan
  check compares the placed design with release 1.2's pin table on every landing.
- The register map and ID (0x0000185F at eight banks) are release 1.2's. An op now takes the
  configuration bundle that is current in its CMP cycle, one cycle before UPD, and the bounds that
  the interface document gives at the ports are unchanged.
- Latency and throughput are unchanged: a request is granted six cycles after the accepting edge
  with no contention.
- 125 spare-cell groups, named ``spare_g<group>_<kind>``, lie in every bank's region, the spine and
  the register block for metal-only changes. The specification gives their cells and use.
- The same layout meets release 1.2's constraints and budgets at 1.2 GHz (timing-1p2g), which is a
  timing check and no sign-off of that grade.
- Release 2.0's hand-off package was made by ``make handoff`` from the clean tree of commit fc153da
  (release-4). Release 1.2's is made from its own commit (983e014).

Hand-off package
----------------

``make handoff`` builds the final layout, its views and its measurements and copies them to
``build/handoff``, with a manifest that lists each file's size, SHA-256, the stage that made it, the
layout run and the commit, and says whether the work tree was clean. It fails when any file cannot
be made or is empty. ``HANDOFF_DIR`` moves the package and ``HANDOFF_RUN`` names the run in the
manifest.

=================== ============================================ ==================================
Folder              Content                                      Made by
=================== ============================================ ==================================
``gds``             merged layout with the standard cells in     final stage
                    full and each SRAM as an empty cell named
                    after its macro
``lef``             abstract with the pins, obstructions on M1   views
                    to M9 over the whole outline, and VDD and
                    VSS on M9
``lib``             timing model at SS, FF and TT, and the clock views, one corner a session
                    arrival at the port registers of each corner
``netlist``         Verilog of the layout without taps, fill and views
                    decaps
``spef``            extracted parasitics of the layout, one set  views
                    for every corner
``sdc``             constraints of the ``func`` and ``shift``    ``constraints/`` as checked out
                    modes
``power``           power of the idle, quarter-load and          power runs and grouping
                    full-load runs by group, each with its
                    activity file and the testbench window that
                    the activity covers, and the ratios
``ir``              static drop maps of VDD and VSS at 1.25      drop map stage
                    times full load, their worst points and
                    data
=================== ============================================ ==================================

The timing models are written from the extracted wires, with the constraints' 5% derates and
without ``set_driving_cell``. Both constraint files source ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, which returns the mean clock arrival at the block's port registers. A parent
that times with these files needs that procedure or its own equivalent.

Pins
----

Every signal pin is placed on the south or the west edge. None is on the north or east edge, so
slices can abut there, and a mirrored slice carries its west pins on the east. Positions are pin
centres in um from the lower left corner of the die, from the compact layout of release 3.0. The
west pins keep release 2.1's places, and the south pins moved 9.6 um west with the die's middle.
Buses run from bit 0 at the lowest coordinate upwards, one bit per pitch.

======================== ===== ===== ====== ======= ================= ===========
Pins                     Dir   Bits  Edge   Layer   Position um       Pitch um
======================== ===== ===== ====== ======= ================= ===========
``srsp_data[15:0]``      in    16    south  M5      x 157.740-160.620 0.192
``srsp_valid``           in    1     south  M5      x 160.812
``req_data[63:0]``       in    64    south  M5      x 161.004-173.100 0.192
``req_ready``            out   1     south  M5      x 173.292
``req_valid``            in    1     south  M5      x 173.484
``clk``                  in    1     south  M5      x 173.676
``rst_n``                in    1     south  M5      x 173.868
``gnt_data[15:0]``       out   16    south  M5      x 174.060-176.940 0.192
``gnt_valid``            out   1     south  M5      x 177.132
``snp_addr[39:0]``       out   40    south  M5      x 177.324-184.812 0.192
``snp_opcode[1:0]``      out   2     south  M5      x 185.004-185.196 0.192
``snp_ready``            in    1     south  M5      x 185.388
``snp_target[15:0]``     out   16    south  M5      x 185.580-188.460 0.192
``snp_txn_id[11:0]``     out   12    south  M5      x 188.652-190.764 0.192
``snp_valid``            out   1     south  M5      x 190.956
``scan_en``              in    1     west   M6      y 2.128
``scan_in[15:0]``        in    16    west   M6      y 2.384-6.224     0.256
``scan_out[15:0]``       out   16    west   M6      y 6.480-10.320    0.256
``pclk``                 in    1     west   M6      y 10.576
``presetn``              in    1     west   M6      y 10.832
``apb_paddr[11:0]``      in    12    west   M6      y 11.088-13.904   0.256
``apb_penable``          in    1     west   M6      y 14.160
``apb_prdata[31:0]``     out   32    west   M6      y 14.416-22.352   0.256
``apb_pready``           out   1     west   M6      y 22.608
``apb_psel``             in    1     west   M6      y 22.864
``apb_pslverr``          out   1     west   M6      y 23.120
``apb_pwdata[31:0]``     in    32    west   M6      y 23.376-31.312   0.256
``apb_pwrite``           in    1     west   M6      y 31.568
======================== ===== ===== ====== ======= ================= ===========

South pins are 0.024 x 0.084 um on M5 at y = 0.042, and west pins 0.070 x 0.032 um on M6 at
x = 0.035. The south pins sit between the two middle macro columns, facing the mesh stop. The
pin table of record is ``flow/pins_release_3p0.csv``, written by ``make pin-table`` from the
compact layout, and the floorplan check holds every layout to it.

Floorplan and keep-outs
-----------------------

The core is 345.168 x 214.920 um, inset 1.08 um from the die on every side. Signals inside the block
route on M2 to M7, and M8 and M9 carry only the power grid. The abstract obstructs M1 to M9 over
the whole outline, so the parent routes no signal over the block and reaches the pins from outside
the south and west edges. The parent must leave room for its pin access on M5 along the south edge
and on M6 along the west edge. The macro halos and taps lie inside the core, so the block needs no
keep-out in the parent beyond its own outline.

Clocks
------

``clk`` is the core clock, 1.4 GHz (714.2 ps), entering at the south pin beside ``rst_n``. It runs
along the south strip and up the four logic channels and the middle channel, where each bank's
pipeline and results gates start the bank's trees. A second level of gates, written or inferred
by synthesis, lies below them, and every gate sits inside the insertion delay that the parent
sees. The specification lists every
gate with its clock and enable. ``pclk`` is the APB clock, 100 MHz, asynchronous to ``clk`` in
functional mode, with every crossing inside the block.

The specification's limits are 380 ps of insertion delay and 60 ps of skew at SS, because the mesh
stop and the neighbouring slices flop these ports off a tree balanced to that figure.

=============================================== =========== =========== =======================
Figure (``clk``)                                SS          FF          Run
=============================================== =========== =========== =======================
insertion delay, latest of 17,208 sinks         320.3 ps    207.9 ps    route-9, final database
skew, every sink, SRAM clock pins included      55.9 ps     33.3 ps     route-9, final database
port registers, earliest to latest arrival      273.3-287.4 178.9-191.4 route-8 views
                                                ps          ps
spread at the port registers                    14.1 ps     12.5 ps     route-8 views
=============================================== =========== =========== =======================

The sinks include the 120 spare flops, which hang on register leaves. The port-register arrivals
are late arrivals of the rising edge with the 5% derate, from the ``port_clock`` files of release
3.0's views, since the views of route-9 have not been written yet. At TT they lie between 213.3 and 224.7 ps. The ``pclk`` port registers of the APB port see
76.1 to 79.8 ps at SS and 48.4 to 52.0 ps at FF. The parent balances
its tree to the mean of the ``clk`` figures, since the budgets below count from that mean.

Port budgets
------------

A budget is the time that the parent may use outside the block. It counts from the mean clock
arrival at the block's port registers, which ``at_mean_arrival`` gives, and every port has a
register beside its pin. Hold budgets are 0 ps. Setup uncertainty is 25 ps and hold uncertainty
8 ps, and hold is checked at SS and FF.

=================================================== ========= ================= ================= ===========
Ports                                               Clock     ``func`` budget   ``func`` budget,  ``shift``
                                                              at 1.4 GHz        1.2 GHz grade     budget
=================================================== ========= ================= ================= ===========
``req_valid``, ``req_data`` in                      ``clk``   258 ps            300 ps            5 ns
``req_ready`` out                                   ``clk``   258 ps            300 ps            5 ns
``gnt_valid``, ``gnt_data`` out                     ``clk``   283 ps            330 ps            5 ns
``snp_*`` out                                       ``clk``   360 ps            420 ps            5 ns
``snp_ready``, ``srsp_valid``, ``srsp_data`` in     ``clk``   360 ps            420 ps            5 ns
``apb_*`` in and out                                ``pclk``  4.5 ns            4.5 ns            5 ns
``scan_in`` in, ``scan_out[14:0]`` out              ``clk``   357 ps            416 ps            5 ns
``scan_out[15]`` out                                ``pclk``  5 ns              5 ns              5 ns
``scan_en`` in                                      ``clk``   held at 0         held at 0         5 ns
``rst_n``                                           ``clk``   714.2 ps, max     833.3 ps, max     held at 1
                                                              delay             delay
``presetn``                                         ``pclk``  10 ns, max delay  10 ns, max delay  held at 1
=================================================== ========= ================= ================= ===========

The scan ports are idle in ``func`` and carry half the core cycle there. ``scan_out[15]`` counts from
``pclk`` in ``func``, because its chain ends on APB-side flops behind the lockup latch. ``req_ready``
also falls through the asynchronous clear of the reset synchronizer in the cycle in which ``rst_n``
falls, so the mesh stop must treat that falling edge as asynchronous. In ``shift`` both clocks run
at 10 ns with one phase and are timed together. The 1.4 GHz budgets are in
``constraints/sf_slice_1p4g_func.sdc`` and those of the 1.2 GHz grade in
``constraints/sf_slice_func.sdc``.

The sign-off run signoff-11 met the 1.4 GHz budgets on route-9 with +25.2 ps of setup slack at SS
and +143.1 ps at FF in ``func``, and +11.2 ps of hold slack at SS and +1.7 ps at FF over both
modes. The sign-off command's timing checks with the 1.2 GHz budgets on the same layout
(timing-1p2g-4) gave +84.8 ps of setup slack at SS and +202.2 ps at FF in ``func``, with the same
hold slack.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is active low, asserted
asynchronously and released through a two-flop synchronizer in its own domain, and each must be
held for at least four cycles of its own clock. The two may be asserted and released in any order.

============== =============================================== ==============================================
Reset alone    At the ports while asserted                     After the release
============== =============================================== ==============================================
``rst_n``      ``req_ready`` falls in the cycle in which       ``req_ready`` stays low until the APB side has
               ``rst_n`` falls. Requests, grants, snoops and   sent the configuration again, which takes at
               responses in flight are discarded, and          most eight ``pclk`` cycles after ``rst_n``
               responses are ignored. An APB access to the     rises while ``pclk`` runs and ``presetn`` is
               core domain ends with ``apb_pslverr``.          high. Every set then reads as invalid. A
                                                               response to a snoop sent before the reset is
                                                               dropped and counted in CNT_DROPPED.
``presetn``    ``apb_pready`` and ``apb_prdata`` are 0 and no  CTRL and THRESHOLD hold their reset values,
               access is taken. Core traffic goes on.          which reach the core as one ordinary
                                                               configuration, with no stall of core traffic.
============== =============================================== ==============================================

A core reset alone clears the directory. Before ``rst_n`` falls, the cluster must flush every line
that this slice tracks from the cores' caches, and it must not rely on a response that arrives
after the reset. The mesh stop must not assume that ``req_ready`` rises a fixed time after
``rst_n``, and ``pclk`` must run for it to rise.

Scan
----

The block has 16 chains from ``scan_in[k]`` to ``scan_out[k]``, stitched in clock-tree order on the
placed design of route-7 (``build/flow/3_scan.chains``). Every flop except the 18 synchronizer
stages and the 125 spare flops is on a chain, 17,194 in all.

=========== ====================================== ================== =====================
Chains      Flops                                  Clock              Shift cycles to load
=========== ====================================== ================== =====================
0 to 9      1,075 each                             ``clk``            1,075
10 to 14    1,074 each                             ``clk``            1,074
15          953, then the lockup latch, then 121   ``clk``, ``pclk``  1,074
=========== ====================================== ================== =====================

The lockup latch ``scan_lockup_15`` (``DLLx1_ASAP7_75t_L``) is clocked by the last ``clk`` leaf of
chain 15 and passes the chain to the APB-side flops half a cycle later. Shift runs at 100 MHz with
``clk`` and ``pclk`` at 10 ns in phase, ``scan_en`` at 1 and both resets held at 1. ``scan_en`` forces
every clock gate on. The scan flops drive the chain from QN, so data inverts at every stage, and
the chain file records each flop's position for the pattern tools.

Power
-----

The figures are from the testbench's three loads on the layout netlist of route-9, at 714.2 ps and
the typical corner on the extracted wires. Each load's activity covers a window of 3,000 core
cycles and starts from a seeded two-state random state, so that no net is unknown. Each load runs
with seeds 1 to 3, and the table gives the worst seed; the seeds differ by 1 uW at most. The
quarter-load run accepts one request every four cycles. The hand-off package gives each load's
power by group, for seed 1, with its activity file and window, and the ratios of every seed.

=========== ===================== ================= ============== =========== ====================
Load        Window ns             Standard cells mW SRAMs mW       Ratio to    Clock tree share of
                                                    (estimate)     full load   standard cells
=========== ===================== ================= ============== =========== ====================
full load   548.2 to 2690.2       12.963            42.174         1.000       36.9%
quarter     548.2 to 2690.2       3.900             12.818         0.301       46.8%
idle        134.1 to 2276.1       1.009             3.094          0.078       77.9%
=========== ===================== ================= ============== =========== ====================

The ratios are standard-cell power over full load, against the specification's 40% for quarter load
and 15% for idle. In idle every gate is closed and no SRAM is enabled, so the clock root and
trunk (0.672 mW) and leakage are most of what is left. The SRAM figures are the fakeram views'
typical Liberty power. For the drop analysis the grade's figures replace them: 7.0 mW per tag,
4.08 mW per sharer and 2.33 mW per pattern SRAM at full load, 107.3 mW for the 24 macros.
Signoff-11 measured 115.54 mW at full load at TT, within the compact level's 116.53 mW (release
3.0 measured 116.84 mW in signoff-10), and 106.07 mW of it is the macros' share.

Power grid and drop
-------------------

The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps at 10 um, and 1.6 um M8 and M9
straps at 10 um. VDD straps on M8 and M9 are centred at 4.2 um plus multiples of 10 um from the die
origin (in y on M8, in x on M9), and VSS straps at 9.2 um plus multiples of 10 um. The M9 straps
span y = 1.071 to 227.889 um and are the block's power pins.

The block expects bumps on a 50 um grid of each rail, sharing their rows:

====== =============================== =============================== =======
Rail   x um                            y um                            Bumps
====== =============================== =============================== =======
VDD    25, 75, ..., 325                25, 75, ..., 225                35
VSS    50, 100, ..., 350               25, 75, ..., 225                35
====== =============================== =============================== =======

Each bump point lies on the east edge of an M9 strap of its own rail. The analysis feeds each
strap along 16 um under its bump, and each rail has a row 25 um above the die edge, near the clock
root and the port logic in the south strip. The parent must keep its bumps at these points.

=============================================== ============= ============= ================
Static drop at 1.25 times full load (of 0.7 V)  VDD           VSS           Run
=============================================== ============= ============= ================
worst                                           7.66 mV       9.92 mV       route-7
worst, share of the supply                      1.09%         1.42%         route-7
average                                         1.98 mV       2.31 mV       route-7
=============================================== ============= ============= ================

At 1.25 times full load the cells draw 15.965 mW and the macros 134.1 mW, at the 1.4 GHz grade's
figures. The worst VDD point lies at a leaf buffer of the clock in the spine at (164.1, 22.4) um,
11.0 um from the nearest feed point, and the worst VSS point on the tag SRAM of bank 1 at
(19.8, 140.8) um, 31.2 um from the nearest feed point beside the west edge. The maps in the
package show both rails. Sign-off measured 1.16% (8.1 mV) at full load on route-9 against 2.4%
(signoff-11), and the project's analysis at 1.25 times full load 1.15% on VDD and 1.49% on VSS.

The specification's limit is 3% per rail at 1.25 times full load, from the bumps to the cells, which
is 2.4% at full load. The block's figures take the bump points as ideal sources, so a parent grid
between the package and these points adds its own drop. Because the drops add, the parent's share is
what the block leaves, 1.91% (13.3 mV) on VDD and 1.58% (11.1 mV) on VSS at 1.25 times full load
on route-7.

SRAM views
----------

The macros are the ASAP7 fakeram views, with typical Liberty data only and no layout. Timing
therefore derates them by 10% at every corner, and every slack into or out of an SRAM, the SRAM
power and the drop are estimates. The GDS holds the macros as empty cells, so the parent's DRC and
LVS see no SRAM content. Every supply shape of every macro has a via from the macro grid, which
``make macro-straps`` counts per macro on the layout.

Known limits and open items
---------------------------

* The SRAM figures above are estimates, as given under SRAM views.
* The equivalence proof from the RTL to the layout netlist goes through the synthesized netlist,
  because the direct proof does not finish.
* The pipeline model checks one way, since the two-way model runs past five minutes.
* The skew of 56.3 ps at SS on route-7 leaves 3.7 ps to the specification's 60 ps, against 16.5 ps
  on route-6.
* Release 2.0's figures at 1.2 GHz are timing checks of the same layout, not a sign-off of that
  grade.
