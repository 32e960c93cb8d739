Trials at 714.2 ps
==================

Release 1.2's RTL and flow were taken to the 1.4 GHz grade's constraints and budgets, and each
trial below decided the next change. All ran the project's flow at 4 threads, each in a build
folder of its own, with the grade's func constraints for synthesis and layout. Placement slack is
with ideal clocks and the placer's wire estimate, and later stages are propagated.

.. code-block:: sh

   make SYNTH_DIR=build/TRIAL/synth FLOW_DIR=build/TRIAL/flow \
     FLOW_NETLIST=build/TRIAL/synth/sf_slice.synth.v \
     SYNTH_SDC=constraints/sf_slice_1p4g_func.sdc FLOW_SDC=constraints/sf_slice_1p4g_func.sdc \
     synth place stitch cts route

Results
-------

======= ================================== ======== ============ ========== ========== ====================
Trial   Change                             Stage    Setup SS     TNS        Hold FF    Hold cells, at SRAMs
======= ================================== ======== ============ ========== ========== ====================
t0      release 1.2's RTL                  place    -99.7 ps     -98.6 ns
t1      MIG_EN and MIG_MASK[c] taken at    place    -78.7 ps     -0.33 ns
        CMP, one bit into UPD
t2      THRESHOLD and the inject bits      place    -56.2 ps     -0.15 ns
        taken at CMP too                   tree     +1.5 ps      0          +5.2 ps    4,062, 2,656
t3      victim buffer state off the fill   place    +16.5 ps     0
                                           tree     +3.7 ps      0          +5.1 ps    4,042, 3,071
                                           route    +12.3 ps     0          +7.9 ps
h1      t3's placement, SRAM hold delay    tree     +8.9 ps      0          +5.1 ps    8,862, 435
        on short branches, from the SRAM
t4a     as h1, in the flow                 tree     +6.3 ps      0          +4.6 ps    8,972, 473
                                           route    -34.5 ps     -0.14 ns   +5.2 ps
                                           ECO      +10.0 ps     0          +9.7 ps
h2      t4a's placement, branches taken    tree     +0.2 ps      0          +5.1 ps    6,647, 449
        from the start of the short path
t4      as h2, in the flow                 route    -17.9 ps     -31 ps     +5.1 ps
                                           ECO      +14.6 ps     0          +9.4 ps
======= ================================== ======== ============ ========== ========== ====================

t3 and later trials carry the spare-cell stage. The synthesized netlist of t3 and t4 has 72,447
cells, 17,212 of them flops, and t4's design area is 53,125 um2 (64%) after the ECO stage.

Causes and fixes
----------------

**Configuration select (t0).** 2,332 endpoints missed after placement. Every one of the worst
started at ``u_csr.cfg_mig_mask``: release 1.2's decision read MIG_MASK through a 16-to-1 select on
the UPD core ID, after about 400 um of wire from the register block, ahead of the whole update,
parity and write-data logic of the tag and sharer SRAMs. The bank now takes MIG_EN AND
MIG_MASK[c] at the CMP to UPD edge, where the core ID is decoded, and the op carries one bit into
UPD. The remaining misses of t1 started at ``u_csr.cfg_threshold`` into the pattern SRAM's write
data, for the same reason, so THRESHOLD and the two inject bits are copied at the same edge.

**Victim buffer (t2).** The worst path ran from ``upd_pending`` to an entry's responses-due count
(-56.2 ps): every state register of an entry, and the entry gate's enable, waited for the fill,
which comes at the end of the UPD decision. A fill only takes a reserved entry, so the reservation
now clears, and the gate opens, on the op's reservation alone, and the count and the done and
dirty flags no longer depend on the fill.

**Hold cells at the SRAM pins (t2, t3).** After the tree the worst path of t2 ran from a hazard
register to a tag SRAM's ``wd_in`` through an HB2 (48 ps) near its start and an HB3 (112 ps) at the
SRAM pin, and met setup by 1.5 ps. The macros' views give 50 ps of hold on every data pin at every
corner. The tree step aligns each SRAM clock with the mean of its bank's registers, and the hazard
registers hang deeper, below their own gate, so they launch about 33 ps after the SRAM clock at SS
(273.9 against 240.4 ps on that path). Write-data pins then missed hold by up to 32 ps at FF
through their short paths: the unchanged word through one gate of the write select, and the select itself. Hold repair
put its cell at the SRAM pin, which the update's long path shares. In t3 after the tree, 2,386
write-data pins sat behind such a cell with 0 to 50 ps of setup slack left:

====================== ================= =================
Setup slack at wd_in   t3, stock repair  h2, short branch
====================== ================= =================
0 to 25 ps             696               82
25 to 50 ps            1,737             272
50 to 75 ps            665               218
75 to 100 ps           286               664
100 to 125 ps          184               1,486
125 ps and more        16                862
====================== ================= =================

Moving the SRAM clocks earlier would have cured hold and cost the write path the same amount.
The flow now puts a delay cell, chosen by the hold missed at FF, before the first input pin of
each short path whose latest path keeps 150 ps of setup slack, and then runs the stock hold repair
for what is left. Walking back from the SRAM (h1) gave one cell per bit and branch, 8,034 in all.
Walking from the start of the short path (h2) lets one cell on a select serve every bit behind it,
5,756 in all, for the same slack at the pins.

**Scan ports in func (t4a, t4).** After routing, the worst endpoints were scan ports, which func
times at half the cycle: ``scan_out[7]`` from a bank 6 flop across the die (-34.5 ps) and
``scan_in[14]`` into a bank 1 flop (-17.9 ps). The scripted ECO stage on the routed database
repaired both, and no other endpoint missed.

**Flow against sign-off (rc1, e1, e2).** The first release candidate (rc1, a clean clone of
85e66ed built by ``make signoff`` and stopped before its sign-off run) read -10.8 ps at SS after routing, on bank 7's pattern SRAM
enable, where the ECO round, which times the routed stage's SPEF read back, read +22.0 ps and
repaired nothing. Sign-off's own extraction (``signoff run ... --only slack``) gave +29.1 ps of
setup but -0.26 ps of hold at FF on two scan inputs in bank 7, which the round had read as
+2.4 ps, under its 5 ps margin. Its repair had reported no hold miss, because it times on
estimates once its incremental route starts. An ECO round that extracted the routed database
afresh (e1) read -45.1 ps of hold at SS, and was not kept. The flow's routed and ECO stages now
report on their SPEF read back, and the ECO round first mends every endpoint under the hold
margin on that SPEF, with the same short-branch procedure as the SRAM inputs (e2, on rc1's routed
database):

============================================== ============ ============
Figure                                         rc1          e2
============================================== ============ ============
setup at SS, routed stage timed in session     -10.8 ps     -10.8 ps
setup at SS, after the ECO round, SPEF         +22.0 ps     +22.0 ps
hold at FF, after the ECO round, SPEF          +2.4 ps      +8.6 ps
setup at SS, sign-off's slack check            +29.1 ps     +29.1 ps
hold at FF, sign-off's slack check             -0.26 ps     +8.5 ps
============================================== ============ ============

e2 put 34 delay cells on short branches and the round's repair 915 hold cells more, and
rerouted 1,846 nets with no router violation.

Sign-off on the trials
----------------------

t4's final layout went through the sign-off command's whole run with an earlier configuration.
Every check passed but two: structure, whose list of unread APB write-data bits was still release
1.1's (since corrected to bits 16 to 31), and record, which had no row for ``sf_slice_1p4g`` yet.
Its slack check gave +22.1 ps of setup at SS on ``clk``. rc1 and e2 ran the slack check alone,
with the results above. The other trials ran no sign-off check, and h1 and h2 stopped after the
tree. Setup and hold in the first table are the flow's own reports, with the placer's wire
estimate before routing and the flow's extraction after it.
