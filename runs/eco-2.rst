Metal-only ECO of release 2.1
=============================

Run eco-2 is the ECO stage of release 2.1 on route-7's final database, from ``make eco-layout``
(``eco/flow/metal.tcl``, four threads). It takes DirtyShared (4'h3) as Dirty and sets ID.REVISION
to 2 with release 2.0's spare cells, and changes only wires and vias on M1 to M3. The stage takes
about 75 s, of which detailed routing of the seven touched nets is 1 s.

.. code-block:: sh

   make eco-layout eco-record
   # build/eco/flow/eco_final.{odb,def,spef,gds}, eco_record.txt, eco_spares.txt

Edits
-----

The script finds the logic by query on route-7's netlist and checks each cell's type before it
edits. Synthesis decodes Dirty once, in an AND4 (``_083623_``) of the response code register's
outputs, whose buffered output reaches every bank's victim buffer. The ID word reaches ``data_reg``
of the register block through one word gate a bit, with a low-active ID select net on bits 11 and
12.

.. code-block:: text

   eco edit: _083623_/B: _011490_ -> _011492_ (Dirty decode ignores bit 0)
   eco edit: spare_g103_inv_0/Y: open -> eco_id_bit12_high (constant high)
   eco edit: _115477_/C2: _060538_ -> eco_id_bit12_high (ID bit 12 cleared)
   eco edit: spare_g103_nand2_0/A: spare_g103_tie -> _060565_ (inverted old data of bit 13)
   eco edit: spare_g103_nand2_0/B: spare_g103_tie -> _060538_ (ID select)
   eco edit: _115481_/Y: _060566_ -> open (replaced by spare_g103_nand2_0)
   eco edit: spare_g103_nand2_0/Y: open -> _060566_ (ID bit 13 set)
   eco spare: spare_g103_inv_0 group 103 INVx2_ASAP7_75t_L at (52.27, 11.47) um, 8.5 um from _115477_
   eco spare: spare_g103_nand2_0 group 103 NAND2x1_ASAP7_75t_L at (52.76, 11.21) um, 10.8 um from u_csr.data_reg[13]$_DFFE_PP_

The Dirty decode's bit 0 input moves to the bit 2 output, which the gate already reads, so it
needs no cell. Bit 12's ID term gets a constant high from a spare inverter whose input stays on its
group's tie-low net. Bit 13 takes the old data or the ID select in a spare NAND2, and the inverter
that drove it keeps its input and loses its output. No cell was added, removed, moved or resized,
and fill stayed.

========================== ==========================================================
Record                     ``build/eco/flow/eco_record.txt``
========================== ==========================================================
spare cells used           2, both of group 103 by the register block
nets reconnected           7: ``_011490_ _011492_ _060538_ _060565_ _060566_
                           spare_g103_tie eco_id_bit12_high``
nets rerouted              the same 7; every other net keeps its wires
layers whose shapes        M1, V1, M2, V2, M3
changed
router violations          0, and no antenna violation
========================== ==========================================================

Masks
-----

A first run let the touched nets route on M2 to M7 and changed eleven layers, M1 to M6 and V1 to
V5. Destroying a net's wires removes its shapes on every layer that it used, so two nets decided
it. The register block's hold net (``net2837``), which the first version of the bit 12 edit
joined, runs on M4, and the ID select net was rerouted up to M6. Routing the touched nets on M2 and
M3 alone took the change to seven layers, with ``net2837`` still losing its M4 and V3 shapes. Bit
12 then took its constant from a spare inverter and no longer touches ``net2837``, which left the
five layers above. A try with the detailed router's own layer bounds rerouted the whole block
(431,916 violations) and was dropped; the bound is set for the incremental global route alone.

Timing of the touched nets
--------------------------

Timed on the ECO layout's extraction read back, with both modes and the tree, at 714.2 ps. The
constant nets have no timed path.

=============== =============================================== ========= ========= ======== ========
Net             worst endpoint                                  setup SS  setup FF  hold SS  hold FF
=============== =============================================== ========= ========= ======== ========
``_011490_``    ``u_snoop_track.response_data[2]`` (scan in)    +593.4    +636.8    +35.6    +11.5
``_011492_``    ``g_bank[7]...dirty[3]``, ``rsp_code[3]`` (SI)  +249.9    +443.0    +46.4    +18.4
``_060538_``    ``u_csr.data_reg[4]``, ``data_reg[13]`` (pclk)  +4838.0   +5138.4   +142.8   +66.0
``_060565_``    ``u_csr.data_reg[13]`` (pclk)                   +4733.0   +5079.4   +107.2   +47.6
``_060566_``    ``u_csr.data_reg[13]`` (pclk)                   +4733.0   +5079.4   +107.2   +47.6
=============== =============================================== ========= ========= ======== ========

The whole layout's worst slack is unchanged from route-7 in the stage's own timing (setup +22.0 /
+159.3 ps, hold +23.3 / +8.6 ps at SS / FF), so no hold repair was needed and none was made.

Checks
------

- Equivalence: the patched synthesis against the patched RTL and the ECO netlist against the
  patched synthesis both passed (``make eco-equiv``). The ECO netlist against release 2.0's
  synthesis was seen to fail once, as it must: NOT-EQUIVALENT, first difference at
  ``apb_prdata[12]``.
- The script was seen to stop on a start database in which the four spare NAND2 cells within
  40 um of ``data_reg[13]`` had their outputs on nets: ``eco: no free spare nand2 within 40 um of
  u_csr.data_reg[13]$_DFFE_PP_ (4 in reach, all used)``. That database was made once by a scratch
  script and is not kept.
- ``make eco-spare-cells`` passed with the two used spares declared, and each of its five fault
  cases failed the check. Every region keeps untouched groups in reach: 49 of 50 in bank 0, 20 of
  21 by the register block, 124 of 125 for the cells that belong to no unit, and all of them in the
  other banks and the spine.
- ``make eco-check-floorplan``: pins, pin order, ports and outline equal release 1.2's table.
- The sign-off command's logic checks of ``sf_slice_eco2`` passed on this layout: frozen (19
  items, with every layer from V3 up kept), equivalence, the RTL check (41 of 55,615 compare
  points, victim-buffer due counts, rest on random cycles), structure and crossings.
- The patched bench passed the sign-off command's bench of ``sf_slice_eco2`` (12 runs). Applied to
  release 2.0's RTL, every run failed at its first register check (``register 000 reads 0000185f
  (pslverr 0), model 0000285f``), and the new cases replayed alone failed at their own steps, for
  example ``dirty_shared_snoops.hex`` at step 29 (``snoop op 0 addr 0000001343 target 0080 id 030
  not expected``).

Not done
--------

The surplus answer in the cycle right after the last one due is not counted in CNT_DROPPED, in
release 2.0 and 2.1 alike (design review R8-5). ``make surplus-count`` fails on it with ``BENCH
FAIL APB read 02c: 00000001 pslverr 0, expected 00000002 pslverr 0`` and is not part of CI.
