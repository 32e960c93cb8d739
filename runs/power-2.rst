Quarter-load power
==================

On route-4 the quarter-load run drew 39.7% of the full-load standard-cell power against the
specification's 40%. If power scaled with load, the ratio would lie near the idle share plus a
quarter of the rest, about 28%. Runs gating-1 to gating-4 changed the clock-gating structure and
were each taken from synthesis to the routed layout in a folder of their own, then measured with
the power ratio and grouping scripts on their own extracted parasitics and gate-level activity.
The commands for gating-3 were these, with the report folders under the name they have now:

.. code-block:: sh

   make final FLOW_DIR=build/flow_v4 SYNTH_DIR=build/synth_v4 FLOW_NETLIST=build/synth_v4/sf_slice.synth.v
   make power-ratios power-groups gating -o build/flow_v4/6_final.odb -o build/flow_v4/6_final.def \
     -o build/flow_v4/6_eco.spef TARGET_DB=build/flow_v4/6_final.odb TARGET_DEF=build/flow_v4/6_final.def \
     TARGET_SPEF=build/flow_v4/6_eco.spef TARGET_CLOCK_TREE=1 REPORT_DIR=build/gating/reports4 \
     ACTIVITY_DIR=build/gating/power4 FLOW_DIR=build/flow_v4 SYNTH_DIR=build/synth_v4 \
     FLOW_NETLIST=build/synth_v4/sf_slice.synth.v

Cause
-----

The breakdown of route-4 (runs/power-groups-route4.rst) put 27% of the full-load cell power in
the clock buffers below the unit gates, and 20% and 14% in the hazard and bank pipeline flops.
All three fell only to about 0.4 of their full-load power at quarter load. A bank's gate stayed
open for about five cycles for each op (push, RD, CMP, UPD, the results, a returning credit), and
every flop on the bank gate took every one of those edges: the 484 hazard flops and the 256 flops
of the set-valid vector, which load once per op or once per mark, among them. At full load the
same cycles are shared between the overlapping ops of a bank, so these flops cost the quarter-load
run more than a quarter of their full-load power. The other causes were smaller: the root and
trunk (0.342 mW in every load), and the 22 free flops of the APB registers and the snoop response
tracker.

Fixes
-----

==================================================================== =============================
Change                                                               Run
==================================================================== =============================
hazard register behind a gate of its own, enabled by an op in CMP;   gating-1
set-valid vector behind a gate enabled by a mark; gates for the
snoop response tracker and the APB registers
results, credits and valid bits on a gate of their own, the          gating-2
pipeline gate open from push to UPD only; hazard gate below the
pipeline gate, with no inferred gate below it
victim buffer entry state and the intake's input word behind gates   gating-3
of their own; SRAM clocks placed against the bank's register mean
the root's gates moved beside the clock pin                          gating-4, taken back
==================================================================== =============================

Figures
-------

Standard-cell power at the typical corner, from the power ratio script:

========== =========== ========== ========== ======== ======== ========== ========= ==========
Run        full mW     quarter mW idle mW    quarter  idle     skew ps SS setup SS  gated flops
                                                      / full   / full               ps
========== =========== ========== ========== ======== ======== ========== ========= ==========
route-4    17.724      7.038      0.604      0.397    0.034    49.5       +26.3     99.77%
gating-1   12.537      5.143      0.787      0.410    0.063    63.5       +34.0
gating-2   11.696      4.612      0.686      0.394    0.059    69.3       +52.8
gating-3   11.346      4.424      0.672      0.390    0.059    51.3       +28.3     99.89%
gating-4   11.448      4.492      0.678      0.392    0.059    55.0       +17.2
========== =========== ========== ========== ======== ======== ========== ========= ==========

gating-1 cut the full-load power by 29% but raised the ratio: the eight hazard gates on the root
grew the trunk from 0.342 to 0.528 mW, which every load pays. Its tree step also hung the SRAM
clocks on deep leaves, 123 ps of skew, which the SRAM clock placement of gating-3 cured. gating-2
moved the hazard gate below the pipeline gate and cut the pipeline gate's cycles per op, but the
tree builder padded the flops left directly on the pipeline gate (the victim buffer's entry
state) to the gated branches and overshot, so they arrived 35 ps after the rest. gating-3 put
those flops behind a gate too. In gating-4 the tree builder padded the free synchronizer flops
on the root to the latency of the long gated branches, so the root grew from 41 to 55 buffers and
0.397 to 0.413 mW, and the change was taken back.

Groups, route-4 against gating-3 (mW, and quarter over full):

========================================== ======================== ========================
Group                                      route-4 full, quarter    gating-3 full, quarter
========================================== ======================== ========================
clock root and trunk                       0.342, 0.342 (1.000)     0.397, 0.397 (1.000)
clock first-level gates                    0.127, 0.074 (0.584)     0.173, 0.098 (0.564)
clock buffers below first-level gates      4.776, 2.005 (0.420)     1.991, 0.812 (0.408)
clock second-level gates                   0.859, 0.369 (0.430)     0.356, 0.146 (0.409)
clock buffers below second-level gates     0.706, 0.275 (0.389)     1.167, 0.431 (0.369)
flops, bank hazard                         3.490, 1.341 (0.384)     0.897, 0.293 (0.327)
flops, bank pipeline and set-valid         2.525, 0.967 (0.383)     1.152, 0.414 (0.360)
flops, bank victim buffer                  0.445, 0.174 (0.391)     0.415, 0.154 (0.372)
flops, bank queue                          0.417, 0.119 (0.286)     0.427, 0.122 (0.285)
flops, intake                              0.371, 0.143 (0.384)     0.378, 0.167 (0.443)
flops, registers                           0.287, 0.119 (0.416)     0.568, 0.231 (0.407)
flops, other units                         0.284, 0.130 (0.458)     0.272, 0.120 (0.442)
hold cells into SRAM inputs                0.121, 0.028 (0.231)     0.109, 0.027 (0.246)
logic and repair buffers                   2.973, 0.952 (0.320)     3.044, 1.013 (0.333)
standard cells                             17.724, 7.038 (0.397)    11.346, 4.424 (0.390)
========================================== ======================== ========================

The register flops doubled because synthesis no longer gives the counters second-level gates
(288 counter flops hang directly on the counter gate in gating-3, against 96 on route-4). The
cause was not found: neither the APB gate nor the new gating setting brings the gates back in a
trial synthesis. Their ratio is near the design's, so the ratio barely moves with them.

What limits the ratio
---------------------

gating-3 leaves 1.0 point of margin, not the 3 points aimed at. Of its 39.0%, 25 points are the
quarter of the load and 4.4 points the idle power that every load pays, of which the root and
trunk (0.397 mW) are 2.6 points. The other 9.5 points (1.08 mW) are power that a request costs
more at quarter load than at full load, because a gate stays open for several cycles around an
isolated request while at full load those cycles are shared:

========================================== ==========
Group                                      mW
========================================== ==========
clock buffers below first-level gates      0.30
logic and repair buffers                   0.19
bank pipeline flops                        0.12
clock below and at second-level gates      0.14
counter and intake flops                   0.15
other groups                               0.19
========================================== ==========

Each figure is the group's quarter-load power less its idle power and a quarter of the rest.

The first-level trees are those of the bank pipeline gates (three cycles per op with no snoop),
the intake (open in every cycle at one request in four, as a request passes its input and
distribution registers and a queue credit returns), the counters and the grant output. Moving
the root's gates beside the clock pin did not shorten the trunk (gating-4). Wider margin needs
pipelines that stay open for fewer cycles per request, such as credits returned without a cycle
of their own or an intake without its distribution stage, which would cost timing on the request
path that fans out to every bank, and was not attempted.

Not checked
-----------

The SRAM power is the macros' typical Liberty data and is an estimate; it is not part of the
ratio. The runs are those of the testbench's ``workload``, ``quarter`` and ``idle`` runs on each
layout's own netlist; no other traffic mix was measured.
