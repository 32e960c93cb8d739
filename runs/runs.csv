run,netlist,stage reached,setup WNS ps (SS),setup TNS ps,hold WNS ps,overflow,router violations,design area um2,record
synth-trial,first complete RTL,synthesis,-312,-832000,not timed,,,11771 (cells),synth-trial.rst
bank-timing,bank rework,synthesis,-46.4,-2086,not timed,,,10814 (cells),bank-timing.rst
place-1,bank rework (71144 cells),placement,+22.6 (ideal clocks),0,-16.4 (SS ideal),,,51936,place-1.rst
route-trial,older netlist (77427 cells),detailed route,+68.7,0,-24.5 (SS); -17.1 (FF),0,18,55817,route-1.rst
route-1,bank rework,detailed route,+16.1,0,+6.5 (FF),0,0,53219,route-1.rst
route-2,bank rework,ECO,+25.7,0,+7.9 (FF),0,0,52733,route-2.rst
route-3,bank rework,GDS and views,+22.4,0,+8.4 (FF),0,0,52724,route-3.rst
ir-1,bank rework,GDS (route-3 rebuilt),+22.4,0,+8.4 (FF),0,0,52724,ir-1.rst
signoff-1,bank rework,sign-off (route-3 rebuilt),+30.0,0,+8.4 (FF),0,0,52724,signoff-1.rst
route-4,bank rework,GDS and views (final constraints),+26.3,0,+8.4 (FF),0,0,52729,signoff-2.rst
signoff-3,bank rework,sign-off of route-4 (SIGNOFF PASS),+42.0,0,+8.4 (FF),0,0,52729,signoff-3.rst
ir-2,route-4 netlist,GDS (grid halo at the SRAM stacks),+44.1,0,+7.2 (FF),0,0,52732,ir-2.rst
gating-1,gates for hazard and set-valid (71363 cells),GDS,+34.0,0,+8.0 (FF),0,0,52851,power-2.rst
gating-2,results gate (70173 cells),GDS,+52.8,0,+7.4 (FF),0,0,52683,power-2.rst
gating-3,entry-state and input-word gates (70611 cells),GDS,+28.3,0,+8.3 (FF),0,0,52655,power-2.rst
gating-4,gating-3 with root gates at the clock pin,GDS,+17.2,0,+8.1 (FF),0,0,52646,power-2.rst
route-5,clean clone of 8708271 (70611 cells),GDS and views (final layout),+38.3,0,+8.4 (FF),0,0,52655,route-5.rst
signoff-4,route-5,sign-off of route-5 (SIGNOFF PASS),+50.3,0,+7.9 (FF),0,0,52655,signoff-4.rst
release-1,route-5 at 9d6fa3c,release run (SIGNOFF PASS) and hand-off package,+50.3,0,+7.9 (FF),0,0,52655,release-1.rst
route-5 rebuilt,clean clone of 12c0d44 (release 1.0 design),GDS and power on both start states,+38.3,0,+8.4 (FF),0,0,52655,power-3.rst
csr-1,counter and event gates (70196 cells),GDS,+40.2,0,+7.5 (FF),0,0,52638,power-3.rst
intake-2,intake word gate and grant pulse gate,GDS,+36.2,0,+7.2 (FF),0,0,52653,power-3.rst
bank-1,bank pipeline gate without snoop count and responses,GDS,+62.6,0,+7.2 (FF),0,0,,power-3.rst
chain-1,delay buffers moved below the clock gates (flow),GDS,+15.8,0,+7.3 (FF),0,0,,power-3.rst
chain-2,int-1 RTL with the chain move,GDS,+21.0,0,+8.3 (FF),0,0,52782,power-3.rst
int-1,csr-1 and intake-2 with the request counter on the root,GDS,+56.7,0,+7.9 (FF),0,0,52673,power-3.rst
int-2,csr-1 and intake-2 with the request counter below the counter gate (70299 cells),GDS,+37.8,0,+7.4 (FF),0,0,52665,power-3.rst
route-6,clean clone of 4d8893b (70299 cells),GDS and views (final layout of release 1.1),+37.8,0,+7.4 (FF),0,0,52665,route-6.rst
signoff-5,route-6,sign-off of route-6 (SIGNOFF PASS),+46.6,0,+5.8 (FF),0,0,52665,signoff-5.rst
release-2,route-6 at 99139b4,release run (SIGNOFF PASS) and hand-off package,+46.6,0,+5.8 (FF),0,0,52665,release-2.rst
signoff-6,route-6 rebuilt from an empty build for release 1.2,sign-off of route-6 on the corrected bench (SIGNOFF PASS),+46.6,0,+5.8 (FF),0,0,52665,signoff-6.rst
eco-1,route-6 with the patched synthesis (70797 cells),ECO layout of release 1.2 (final database),+5.1,0,+7.5 (FF),0,0,52748,eco-1.rst
signoff-7,eco-1,sign-off of the ECO layout in sf_slice_eco1 (SIGNOFF PASS),+4.1,0,+7.2 (FF),0,0,52748,signoff-7.rst
release-3,eco-1 at 1eb094e,release run of sf_slice_eco1 (SIGNOFF PASS) and hand-off package,+4.1,0,+7.2 (FF),0,0,52748,release-3.rst
t0,release 1.2's RTL at 714.2 ps (71797 cells),placement,-99.7 (ideal clocks),-98580,,,,,speed-1.rst
t1,permission taken at CMP,placement,-78.7 (ideal clocks),-326,,,,,speed-1.rst
t2,bundle taken at CMP,clock tree,+1.5,0,+5.2 (FF),,,,speed-1.rst
t3,victim buffer state off the fill (72447 cells),detailed route,+12.3,0,+7.9 (FF),,0,,speed-1.rst
t4,SRAM hold on short branches,ECO round,+14.6,0,+9.4 (FF),,0,53125,speed-1.rst
rc1,release candidate at 85e66ed,ECO round; sign-off slack only (hold -0.26 ps FF),+29.1 (sign-off),0,-0.3 (FF sign-off),,0,,speed-1.rst
e2,rc1's routed database with the ECO round's hold on extracted wires,ECO round; sign-off slack only,+29.1 (sign-off),0,+8.5 (FF sign-off),,0,,speed-1.rst
route-7,release 2.0 (72447 cells),final database,+22.0,0,+8.6 (FF),,0,53111,route-7.rst
signoff-8,route-7,whole sign-off of sf_slice_1p4g (SIGNOFF PASS),+29.1,0,+8.5 (FF),,0,53111,signoff-8.rst
timing-1p2g,route-7 at 833.3 ps,timing checks of sf_slice (1.2 GHz) (8 passed; PARTIAL by design),+104.5,0,+8.5 (FF),,0,53111,timing-1p2g.rst
release-4,route-7 at fc153da,release run of sf_slice_1p4g (SIGNOFF PASS) and hand-off package,+29.1,0,+8.5 (FF),,0,53111,release-4.rst
eco-2,release 2.1 ECO on route-7,metal-only ECO stage (2 spare cells; M1 to M3 masks),+22.0,0,+8.6 (FF),,0,53111,eco-2.rst
timing-1p2g-2,ECO layout at 833.3 ps,timing checks of sf_slice (1.2 GHz) (8 passed; PARTIAL by design),+104.5,0,+8.5 (FF),,0,53111,timing-1p2g-2.rst
signoff-9,ECO layout and route-7 from a clean clone of 177ebd0,whole sign-off of sf_slice_eco2 and sf_slice_1p4g (both SIGNOFF PASS),+29.1,0,+8.5 (FF),,0,53111,signoff-9.rst
release-5,ECO layout at 57b03fa,release run of sf_slice_eco2 (SIGNOFF PASS) and hand-off package,+29.1,0,+8.5 (FF),,0,53111,release-5.rst
hold-1,434d11d netlist (71236 cells) on the old outline,final layout and sign-off slack/clocks/electrical of sf_slice_1p4g (PARTIAL by design),+43.9,0,+2.9 (FF),,0,52576,hold-1.rst
route-8,71018 cells (192864e),final layout of release 3.0 in the compact outline,+17.9,0,+5.1 (FF),0,0,52502,route-8.rst
compact-1,71236 cells (434d11d),placement of the first compact arrangement,-173.1,-61308,-15.6 (SS ideal),,,51923,compact-1.rst
compact-2,71236 cells (434d11d),detailed route and ECO round of the second arrangement,+25.2,0,+7.0 (FF),0,0,53129,compact-2.rst
compact-3,netlist of 1c7598c,final layout with the new tree and hold repair and power recovery,+11.2,0,+5.0 (FF),0,0,,compact-3.rst
compact-4,netlist of 1c7598c,three power variants to the final layout,+14.9 (variant b),0,+5.0 (FF),0,0,,compact-4.rst
ci-1,clean clone of 87d85e2,CI (21 of 21 steps in 8 min 20 s),+17.9,0,+5.1 (FF),0,0,52502,ci-1.rst
timing-1p2g-3,route-8 at 833.3 ps,timing checks of sf_slice (1.2 GHz) (8 passed; PARTIAL by design),+98.1,0,+0.6 (FF),,0,52502,timing-1p2g-3.rst
signoff-10,route-8 from a clean clone of 192864e,whole sign-off of sf_slice_compact (SIGNOFF OPEN: power goal pending),+26.6,0,+0.6 (FF),,0,52502,signoff-10.rst
release-6,route-8 from a clean clone of 3ed4005,release run of sf_slice_compact (SIGNOFF FAIL on the pending power goal only; record 23 of 23) and hand-off package,+26.6,0,+0.6 (FF),,0,52502,release-6.rst
bank-rate-1,RTL of release 3.0 and of e903556 and 7263819,testbench bank_rate and workload (0.3650 before and 0.5000 after),,,,,,,bank-rate-1.rst
route-9,netlist of 7263819 (71367 cells),final layout of release 3.1 from a clean clone,+15.0,0,+5.0 (FF),0,0,52606,route-9.rst
ci-2,clean clone of c566efd,CI (22 of 22 steps in 27 min 6 s),+15.0,0,+5.0 (FF),0,0,52606,ci-2.rst
timing-1p2g-4,route-9 at 833.3 ps,timing checks of sf_slice (1.2 GHz) (8 passed; PARTIAL by design),+84.8,0,+1.7 (FF),,0,52606,timing-1p2g-4.rst
signoff-11,route-9 from a clean clone of 7263819; run repeated at cfff6fb,whole sign-off of sf_slice_compact (SIGNOFF PASS; 29 passed),+25.2,0,+1.7 (FF),,0,52606,signoff-11.rst
