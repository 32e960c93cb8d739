Delay and hold cells at the SRAM inputs
=======================================

Release 2.0's final layout (route-7) held 7,869 delay and hold cells, three quarters of them on
the write data of the SRAMs. The runs below rebuilt the layout on the old outline from the netlist
of commit 434d11d (71,236 cells), at 714.2 ps, to find where the cells come from and to remove
their cause. Each was built to the final layout with four threads, and each repeats exactly.
The cells are counted by ``make delay-cells``, which gives every delay cell and hold buffer the
class of the ends nearest down its fanout.

Cause
-----

Every SRAM input needs 50 ps of hold at every corner, on top of the 8 ps hold uncertainty. The
short paths into the write data (``wd_in``) start at the hazard registers (``tag_word``,
``sharer_word``, ``pattern_word``), which hold the words of the op in UPD, and pass one gate of
the write select. At FF their clock-to-output and that gate take about 45 ps. The tree step hung
each SRAM at the mean clock arrival of its bank's registers, which is where the hazard registers
sit too, so that with the derates the short paths fell up to 29 ps short. Before hold repair at
FF, 2,387 SRAM inputs missed the 5 ps margin, all but a few of them data bits, and no address
input did:

.. code-block:: text

   hold endpoints ff          45 at scan inputs,  2387 at SRAM inputs,   109 at flop data inputs
   hold endpoints ff       worst sram    -29.1 ps at g_bank[5].u_bank.u_sram_tag.u_macro/wd_in[255]

Three faults of the repair then multiplied the cells. The short-branch repair met each SRAM input
twice, once for the functional and once for the shift mode, and put a second cell in front of
the first, so 2,387 ends took 5,386 cells. Ends whose short paths share a branch each put their
own cell on it in the same pass. And the router's hold repair padded ends that already met the
margin: on the global routes of one trial it put 2,432 cells, 1,588 of them at SRAM inputs,
in front of 15 ends that missed it. The address and enable cells (17 in run h0) and most of the
register and scan cells came from the doubled cells and from that padding in the tree, routing
and ECO rounds.

The SRAM clock had a second fault. It was hung from tree nets up to 197 um away, and those wires
were routed on M6 and M7 and came out up to 14 ps faster, against the registers, than the
placement estimate. The SRAMs were then the earliest sinks of the routed tree, and the skew at
SS was 69.4 ps, over the specification's 60 ps, before any cell was counted.

The remaining register cells serve the request and snoop response inputs, whose minimum input
delay of 0 counts from the mean clock arrival, and bank registers that feed the snoop queue in
the spine. The scan cells serve neighbours on a chain that are clocked apart.

Fix
---

Each SRAM is now hung at the 2nd percentile of its bank's register arrivals, the hazard registers
left out, and only from tree nets whose driver lies within 100 um of its clock pin. In seven banks
one or more of the nets that fit are the leaf that clocks the hazard registers' gate, so those
SRAMs and the hazard registers share the tree down to that net, and the SRAM buffers on it move
the hazard registers about 12 ps later at SS. A bank whose hazard registers still come earlier
than the 99th percentile of its other registers gets a buffer ahead of their gate (bank 2, one
``BUFx6f``). At FF each bank's SRAMs now lie 7 to 16 ps, on average, ahead of its hazard
registers on the routed tree. Trials at the 5th and 95th percentiles, and at the 2nd and 99th
with the late end measured before the SRAMs were hung, came within 220 cells of h1 after the
tree and gave no bank a buffer.

The repair keeps each end's worst path once, puts one cell on a branch that several ends share,
and has the router's repair mend missed ends only. No constraint, margin or derate was changed.

Results
-------

Run h0 is commit 434d11d, h1 has the new SRAM and hazard clocks alone, h2 the repair changes
alone, and h3 both (commit 9390eef). Counts are of the final layout, and the clock figures are
those of the project's clock report on the extracted final database, SRAM clock pins included.

==== ====== ======= ======= ====== ======== ====== ============ =========== ======== ========
Run  data   address enables scan   register total  skew SS / FF insertion   WNS SS   WHS FF
==== ====== ======= ======= ====== ======== ====== ============ =========== ======== ========
h0   6,925  1       16      257    706      7,905  69.4 / 35.3  308.0 ps    +12.8 ps +8.7 ps
h1   3,225  0       7       249    720      4,201  45.6 / 27.0  294.3 ps    +32.0 ps +8.6 ps
h2   3,421  0       4       60     242      3,727  68.3 / 37.1  306.1 ps    +20.4 ps +5.0 ps
h3   1,128  0       0       56     235      1,419  45.9 / 27.2  295.3 ps    +33.5 ps +5.1 ps
==== ====== ======= ======= ====== ======== ====== ============ =========== ======== ========

The SRAMs have no write mask, so that class is empty in every run, and no cell served an output
port. Setup and hold are the ECO round's on its extraction, in both modes. After the tree step,
on placement estimates, the runs read as follows.

==== ================ ============ ======== ======== ===============================
Run  cells after tree skew SS / FF WNS SS   WHS FF   SRAM ends missing hold at FF
==== ================ ============ ======== ======== ===============================
h0   6,401            50.3 / 42.1  +3.9 ps  +5.2 ps  2,387, worst -29.1 ps
h1   2,609            42.0 / 32.0  +8.4 ps  +5.2 ps  826, worst -17.2 ps
h2   3,455            50.3 / 42.1  +5.7 ps  +5.2 ps  2,387, worst -29.1 ps
h3   1,370            42.0 / 32.0  +8.6 ps  +5.0 ps  826, worst -17.2 ps
==== ================ ============ ======== ======== ===============================

The count of h3's final layout:

.. code-block:: text

   class                             cells  delay buffer   pins  per pin
   SRAM data (wd_in)                  1128    948    180   3584     0.31
   SRAM address (addr_in)                0      0      0    192     0.00
   SRAM enables (ce_in, we_in)           0      0      0     48     0.00
   SRAM write mask                   none, the macros have no mask pin
   scan shift                           56     52      4
   register to register                235    233      2
   register to output port               0      0      0
   total                              1419
     SRAM data (wd_in), fakeram7_256x256: 959
     SRAM data (wd_in), fakeram_256x128: 91
     SRAM data (wd_in), fakeram_256x64: 78
   delay cells: PASS, 1419 cells, limit 4000

Sign-off's slack, clocks and electrical checks passed on h3's final layout, with 43.9 ps of
setup slack and 2.9 ps of hold slack. The worst hold paths there are SRAM data inputs, from
``upd_pat_inject`` into bank 5's pattern RAM and from ``tag_word`` into the tag RAMs of banks 4
and 1, which the flow's own extraction reads at 5.1 ps and more. The worst setup path in the flow
is the read of bank 1's queue head into ``cmp_group`` (+33.5 ps), and the worst into an SRAM is
bank 1's sharer ``ce_in`` (+34.3 ps). Most of the cells left are on the tag RAMs' write data,
whose short path is about 12 ps shorter than those of the sharer and pattern RAMs.

Not checked
-----------

The new outline was not tried. Only the slack, clocks and electrical checks of sign-off were run,
on the 1.4 GHz grade, and neither the ECO layout of release 2.1, the 1.2 GHz grade's timing, the
power figures nor the equivalence of the final netlist were rebuilt. The slack at SRAM pins rests
on the macros' typical-only views and is an estimate.
