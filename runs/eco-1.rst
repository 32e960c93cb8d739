ECO layout of release 1.2: the migratory mask on route-6
=========================================================

The ECO layout starts from route-6's ``6_final.odb`` as make rebuilds it. The build folder began
empty at commit cec761d, and route-6 came back with its own figures (setup +37.8 ps at SS, hold
+7.4 ps at FF in the flow's last report, 17,050 clock sinks, 294.8 ps and 43.5 ps at SS). The
released layout has no spare cells, so this is an all-layer ECO: the patch's cells are placed in
free sites, and its nets and the nets that they join are routed again on every layer.

Netlist patch
-------------

The patched synthesis (70,797 cells, 17,172 flops, 325 clock gates) is compared with route-6's
netlist, which is written from ``6_final.odb``. The patch adds 347 cells and 48 flops, reconnects
50 pins and sweeps 90 cells of the former decision. Each bank reads the enable from the branch
net that fed its released load, so none of route-6's branch buffers is removed. The check of the
patched netlist on seed 2 compared 21,456 endpoints, 325 gate enables among them, with none
differing and none undecided.

.. code-block:: text

   patched netlist build/eco/patch/patched.v: 83026 cells, physical cells left out
   check on seed 2: 21456 endpoints compared (325 gate enables), 579 of them in ['u_csr'] exactly, 0 differ, 0 undecided, 0 failures

The new flops hang on the gates that their RTL enables name: ``mig_mask`` and the 16 new
``config_hold`` bits behind pclk gates, ``cfg_mig_mask`` behind the register block's core clock
gate. Three clock leaf nets gain sinks. The re-stitch relinks 96 scan inputs and moves 176 base
flops to a neighbouring chain, so that the 16 chains hold 1,072 or 1,073 flops each.

Attempts
--------

Each attempt ran the whole ECO from the patch, at four threads, and was judged on the timing of
its final database in the flow's own report. All of them kept every start cell in place and left
no router violation.

=================================== ========== ========== ========== ========== ============
Attempt                             patch      final      failing    cells      start cells
                                    routed,    setup, SS  endpoints  added      swapped to
                                    setup SS                                    SLVT
=================================== ========== ========== ========== ========== ============
1. repair rounds as in the base     -565.0 ps  -40.3 ps   1,345      563        1,398
2. repeaters every 80 um before     -336.5 ps  -29.1 ps   918        731        1,418
   routing, cone rebuilding
3. repeaters every 150 um, up to    -307.5 ps  -7.5 ps    4          679        1,360
   six rounds while they gain
4. as 3, with hold buffer swaps     -307.5 ps  -17.8 ps   not run    not run    not run
   inside the rounds                                      to the end
5. as 3, pin swaps allowed in       -307.5 ps  -7.4 ps    4          679        1,360
   setup repair
5 and the hold buffer stage         -307.5 ps  +5.1 ps    0          679        1,360
=================================== ========== ========== ========== ========== ============

In the first attempt, each mask bit left its register through one INVx2 that drove all eight
banks, 108.8 fF with a 704 ps slew. Once repaired, the worst path still spent about 150 ps taking
the bit from the register block at the die's lower edge (91, 7 um) to bank 7's select at the far
corner (308, 188 um), over 470 um of wire, and about 190 ps in the four AO levels of the 16-to-1
select, on a decision that had 110.7 ps in route-6.

Repair does not cut a routed net for length, so the second attempt buffered the patch's nets
before routing, on placement estimates, with start cells locked. At 80 um this made chains of
small buffers (BUFx2 and BUFx3, about 50 ps a stage) that setup repair did not size up, and the
patch grew past the goal of 700 cells. At 150 um, in the third attempt, the mask nets ran on M6
and M7 through BUFx12f stages, and the repair, which had stopped after three rounds with 39 ps
still gained in the last one, was let run while a round gained 2 ps or more. It stopped after the
fifth round, which gained nothing.

.. code-block:: text

   repair: round 1 gained 195.7 ps of setup at SS
   repair: round 2 gained 91.9 ps of setup at SS
   repair: round 3 gained 3.5 ps of setup at SS
   repair: round 4 gained 9.0 ps of setup at SS
   repair: round 5 gained 0.0 ps of setup at SS

The four endpoints left are bank 7's tag SRAM write data, reached through route-6's hold buffers
in front of the SRAM pins (HB4xp67 and HB1xp67, 122 ps at SS on the worst one), which repair may
not touch. The fourth attempt let such buffers take the plain buffer of the same width inside
the repair rounds. It swapped 38 of them on paths that were not the worst, changed the course of
the repair and ended at -17.8 ps, so it was dropped. Allowing pin swaps in setup repair gave the
same database as the third attempt.

The last violations were then taken in a stage of their own on the routed database
(``eco/flow/fix.tcl``). A hold buffer on a path within 5 ps of failing setup at SS takes a quicker
cell that fits its sites, a smaller hold buffer or the plain buffer of its width, where the fast
corners keep 2 ps over the hold margin, and the mildest cell that brings the end to 5 ps is taken.
The first version of the stage allowed only the plain buffer, aimed at 0 ps, and swapped one
buffer (``hold10398``, HB4xp67 to BUFx4): the flow read -7.0 ps on three endpoints, and the sign-off
command's slack check on that database read -8.2 ps (``setup_slack_ns=-0.00818``, three endpoints
missing by 20.8 ps in all), so sign-off reads these paths about a picosecond worse than the flow.
The second version, which is the one in the repository, took nine HB4xp67 and HB2xp67 buffers one
size down, each keeping 13.5 ps or more of hold at the fast corners, and rerouted their 18 nets:

.. code-block:: text

   fix: hold buffer hold10398, HB4xp67_ASAP7_75t_SL to HB3xp67_ASAP7_75t_SL, fast hold slack 22.3 ps
   fix: hold buffer hold12356, HB4xp67_ASAP7_75t_SL to HB3xp67_ASAP7_75t_SL, fast hold slack 13.5 ps
   fix: hold buffer hold10391, HB2xp67_ASAP7_75t_SL to HB1xp67_ASAP7_75t_SL, fast hold slack 24.9 ps
   fix: 9 hold buffers take a quicker cell, 0 kept for hold

   slack ss       setup     5.1 tns       0.0 hold    20.9 tns       0.0
   slack ff       setup   179.4 tns       0.0 hold     7.5 tns       0.0
   slack shift_ss setup  4076.3 tns       0.0 hold    20.9 tns       0.0
   slack shift_ff setup  4490.3 tns       0.0 hold     7.5 tns       0.0
   violators ss       setup     0 hold     0

The ECO's stages take 7 minutes in all (repair 247 s, the rest under a minute each). The final
database adds 679 cells and 48 clock sinks, removes 90 cells, resizes 1,360 start cells in place
(SLVT twins, and nine hold buffers one size down) and moves none. Fill and decap are taken out and
put back: 1,213 fill cells of route-6 are gone and 1,015 are new.

Project scripts on the ECO layout
---------------------------------

``make eco-final-checks`` ran the project's scripts on ``eco_final.odb`` with ``eco_final.spef``,
the patched RTL and the patched bench, in folders of their own under ``build/eco``:

========================================== ======================= =======================
Figure                                     route-6                 ECO layout
========================================== ======================= =======================
clock ``clk``, latest sink, SS / FF        294.8 / 182.3 ps        295.0 / 182.4 ps
clock ``clk`` skew, SS / FF                43.5 / 31.1 ps          52.5 / 31.2 ps
sinks                                      17,050                  17,066
full-load standard-cell power, seed 1      10.752 mW               10.852 mW
quarter load over full load, worst seed    0.298                   0.299
idle over full load, worst seed            0.065                   0.066
flops behind clock gates                   99.89%                  99.90%
SLVT share of standard cells               8.20%                   10.15%
drop at 1.25 times full load, VDD / VSS    0.96% / 1.21%           0.96% / 1.21%
SRAM supply shapes without a via           0                       0
SRAM enables, four runs                    pass                    pass
scan chains, shift simulation              16 of 1,069 or 1,070,   16 of 1,072 or 1,073,
                                           pass                    pass
four-state reset check, RTL and netlist    pass                    pass
========================================== ======================= =======================

The 16 new ``clk`` sinks (``cfg_mig_mask``) hang on a leaf of the register block's core gate near
the root and are the earliest at SS, 242.5 ps against 251.3 ps before, which widens the skew by
9.0 ps. The SLVT share rises by the 1,360 swapped start cells. The power runs of the patched bench
write MIG_MASK only in its own runs, so the three loads run with the mask at its reset value.

The equivalence checker proved the netlist patch and the ECO layout's netlist equal to the
patched synthesis (EQUIVALENT, exit 0), which it had proved equal to the patched RTL. The fault
cases failed as they should: six faulty plans and edit lists of the netlist patch, and four bad
inputs of the layout stages (a barred master, two drivers, a short chain list and a moved start
cell).

The SRAM enable check first failed on the patched bench's migratory run, which resets the core in
the middle of mask writes: the reference model's counters restart at a core reset while its count
of pattern ops does not. The SRAM monitor now keeps the counts before each clear, and release
1.1's runs give the same trace as before.
