Grid halo at the SRAM stacks
============================

Run ir-2 rebuilt the slice from the synthesized netlist to the GDS with the changed grid script, in
``build/flow_pdn``, and measured the drop at 1.25 times full load with the activity of the
workload recorded on that layout's own netlist.

.. code-block:: sh

   make final FLOW_DIR=build/flow_pdn FLOW_NETLIST=build/pdn_in/sf_slice.synth.v THREADS=4
   make -o build/flow_pdn/6_final.odb ir-scaled ir-map macro-straps FLOW_DIR=build/flow_pdn \
     TARGET_DB=build/flow_pdn/6_final.odb TARGET_DEF=build/flow_pdn/6_final.def \
     TARGET_SPEF=build/flow_pdn/6_eco.spef TARGET_CLOCK_TREE=1 REPORT_DIR=build/reports_pdn \
     ACTIVITY_DIR=build/power_pdn THREADS=4

The routed database was held with ``-o``, so that script edits made after the layout did not
rebuild it before it was measured.

Cause
-----

On route-4 VSS dropped 18.30 mV and VDD 8.80 mV. The drop map of VSS showed a single hot line
along y = 11.88 um under the macros of banks 0 and 2, the top rail of the last row of the south
strip. That row is flipped, so its top rail is VSS. The VDD rail below it had a via stack up to M5
at every core strap, and the VSS rail had one only in the channels between the macros:

.. code-block:: text

   rail    y um     M2 to M5 stacks (route-4)   (ir-2)
   VDD     11.61    68                          68
   VSS     11.88    25                          68
   VDD    184.95    25                          37

The core grid keeps out of the macro grid's halo, 2 um on every side. The core M5 straps
therefore stopped about 0.5 um short of the top rail of the strip, and that rail was fed sideways
along its 18 nm M1 and M2 from the channels at the ends of a 59 um stretch under the pattern macro
of bank 0 and the tag macro of bank 2. The same halo caused the SRAM pins without a via. Within a stack the macros are 0.96 um apart, so the halo
of one reached 1 um over the edge of the next, and the grid cut that macro's straps short. The
supply shapes along both inner edges of every stack were left without a via (84 shapes in all,
on every supply pin of the 24 macros), and the drop run joined them to the rest of their pin
inside the macro, which a real SRAM need not do. The first row at the core's south edge, the M5,
M6 and M7 offsets and the feed points were the same for both rails and were not a cause.

Fix
---

The macro grid's halo is now 2 um beside a macro and 0.4 um above and below it, less than half of
the stack gap. The core straps then reach the top rail of the south strip and the rails above the
tag macros, and the straps over each macro run to both of its edges. Bumps, strap widths and
pitches are unchanged.

``scripts/macro_straps.py`` reads the layout's DEF and the macro LEFs and counts, for every supply
pin of every macro, the shapes on which no via of the pin's net lands with a strap of that net
above it. ``make macro-straps`` runs it and then the faults of
``tests/cases/macro_straps_faults.txt`` (vias taken off one shape, a strap taken off a macro, the
special nets removed, a supply pin removed from a macro's view), all five of which it caught on
the layout of ir-2.

Figures
-------

Drop at 1.25 times full load (137 mW per rail, 115 mW of it in the macros), worst point of each
rail. The middle column is the new grid put on route-4's own routed cells, with its activity and
parasitics, by a scratch script outside the flow. It separates the grid's effect from the new
placement.

====== ============================= ============================= =============================
rail   route-4                       route-4 cells, new grid       ir-2
====== ============================= ============================= =============================
VDD    8.80 mV, 1.26%,               8.79 mV, 1.26%,               7.31 mV, 1.04%,
       clkbuf_3_1__f_clk             clkbuf_3_1__f_clk             clkbuf_leaf_5__020711_
       (164.1, 39.7)                 (164.1, 39.7)                 (224.4, 46.2)
VSS    18.30 mV, 2.61%,              9.30 mV, 1.33%,               8.62 mV, 1.23%,
       clkbuf_leaf_13_clk            clkbuf_3_1__f_clk             tag SRAM of bank 1
       (93.3, 11.9)                  (164.1, 40.0)                 (19.8, 140.8)
====== ============================= ============================= =============================

Supply pin shapes without a via, VDD plus VSS, per macro. A macro lost three shapes at each edge
that faces the next macro of its stack over its whole width, and the sharer macros of the even
banks face one on both edges.

========== ============ ============ ============
banks      tag          sharer       pattern
========== ============ ============ ============
0, 2, 4, 6 1 + 2 → 0    2 + 4 → 0    2 + 1 → 0
1, 3, 5, 7 1 + 2 → 0    1 + 2 → 0    1 + 2 → 0
========== ============ ============ ============

The remaining difference between the rails comes from the bump columns. The VDD columns stand at
25 um plus multiples of 50 um and the VSS columns 25 um east of them, so the first VSS column is
50 um from the west edge, 30 um from the centre of the tag macros of banks 0 and 1, which draw
7.5 mW each at this load. The last VDD column is 22 um from the centre of the tag macros of banks 6
and 7, whose VDD drop is 6.07 mV. The hot spot of VDD, and the next one of VSS at 7.29 mV, is a
clock leaf buffer beside the pattern macro of bank 4.

The routed layout of ir-2 had 0 router violations, 13 global-routing edges over their adjusted
capacity with free tracks left, and no overflow. The ECO kept the routed layout. Setup slack at
SS is +44.1 ps and hold slack at FF +7.2 ps, against +26.3 ps and +8.4 ps on route-4.

Sign-off
--------

The power and drop checks of the sign-off command were run alone on the layout of ir-2, at full
load with its own activity and macro powers (105.4 mW in all, 92.0 mW in the macros):

.. code-block:: sh

   signoff run signoff/sf_slice.toml --only power,ir -D flow=build/flow_pdn --out build/signoff_pdn

.. code-block:: text

   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   drop/VDD  0.81229 % (at most 2.4), 5.69 mV at g_bank[7].u_bank.u_sram_pattern.u_macro (355.046, 205.008)
   drop/VSS  0.99686 % (at most 2.4), 6.98 mV at g_bank[1].u_bank.u_sram_pattern.u_macro (11.492, 204.624)

On route-4 the same check gave 1.57% (10.97 mV). Its worst points are the pattern macros in the
north-west and north-east corners, the farthest from a bump of their rail, which agrees with the
bump columns above.

Not checked
-----------

The drop tool still joins pin metal that no via reaches, and has no setting to stop. With every
shape strapped it reported no such pin on either rail, so the figures above no longer rest on it.
The voltage files give each macro a single point, so the maps show no drop inside a macro. The
strap check counts vias that land on a pin shape with a strap above them, not the current each via
can carry. The figures rest on the abstract SRAM views and the customer's macro powers, so they
are estimates. No whole sign-off run, DRC or LVS was made on the layout of ir-2, and the README's
table and layout picture still give route-4.
