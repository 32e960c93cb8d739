Compact outline, second arrangement
===================================

The second arrangement keeps each bank pair's tag and sharer RAMs on one logic channel, in both
tiers, and stands each pattern column back to back with a sharer column, facing a 4 um routing
channel. The logic channels grew to 23.46 um. A 6 um routing channel was tried first, but the
2 um of rows it left between the halos took endcaps under the gap blockage, and detailed placement
stopped (DPL-0033), so the channel is the width of the two halos and holds no rows. The netlist of
commit 434d11d went through routing and the ECO round at eight threads, with release 2.0's tree
and hold settings.

.. code-block:: sh

   make final build/flow/5_route_clock.rpt THREADS=8

Result
------

=========================================== ================== ==================
Figure                                      SS                 FF
=========================================== ================== ==================
worst setup slack at placement              -112.2 ps
total negative setup slack at placement     -1,576 ps
worst setup slack after the tree            -19.3 ps           +92.0 ps
setup slack after the ECO round             +25.2 ps           +150.2 ps
hold slack after the ECO round              +23.5 ps           +7.0 ps
router violations                           0
global route                                52 gcell edges one track over the adjusted capacity,
                                            every one with free tracks
insertion delay, skew after routing         333.0 ps, 61.0 ps
hold cells added by the tree step           7,127 (5,900 delay cells on SRAM branches)
full-load standard-cell power               13.090 mW (route-7: 12.772 mW)
SLVT share                                  12.53%
static drop at 1.25 times full load         VDD 1.34%, VSS 1.49%
=========================================== ================== ==================

Every bank's pattern loop met at placement but bank 7's (-47.1 ps), and the worst paths were the
``snp_ready`` input into the snoop output's entry count. The floorplan check passed on the placed
design, with the new pin table written from this layout.

Findings
--------

- The layout closes timing and routes clean in the compact outline, so the arrangement stays.
- The skew missed the 60 ps limit by 1 ps at SS, and the tree step put in as many hold cells as
  route-7 had. Both come from the tree and hold settings, which the next run changes.
- Full-load standard-cell power is 0.32 mW over route-7's. Against a rebuild of route-7 with the
  same power runs, the request distribution's buffers (+0.13 mW), the clock trunk and first-level
  buffers and the hazard logic took the difference.

Not run: the sign-off command, the scan and equivalence checks.
