# sf_slice: Colmar-SF snoop filter slice

`sf_slice` is one slice of a cluster snoop filter for a 64-core server processor. It tracks which
of a cluster's 16 cores hold each line of its share of the address space, answers every core
request with a grant, sends snoops and back-invalidations, and learns migratory sharing so that a
read soon followed by a write is granted exclusive at once. It has eight banks of 256 sets by 8
ways, each with a tag, a sharer and a pattern SRAM (24 macros placed flat), and is built in ASAP7
for a 1.4 GHz core clock (714.2 ps) at SS, 0.63 V, 100 C, with its APB registers on a 100 MHz
clock. The same layout serves the chip's 1.2 GHz grade.

Release 2.1 (commit 57b03fa) is a metal-only stepping of release 2.0. A snoop response of 4'h3,
DirtyShared, now counts as Dirty (promotion, the entry's dirty flag, CNT_PROMOTE), and ID reads
0x0000285F (REVISION 2). Both changes are made on route-7, release 2.0's final layout, with two of
its spare cells (an inverter and a NAND2 of group 103, by the register block) and one rewired input
of the Dirty decode. No cell was added, removed, moved or resized, fill stayed, and seven nets were
rerouted on M2 and M3. The stepping needs new M1, V1, M2, V2 and M3 masks; every base layer and
every mask from V3 up are release 2.0's. The RTL and bench changes are kept as patches
(`eco/rtl.patch`, `eco/tb.patch`) on release 2.0's locked sources, which `make` applies to a copy,
so release 2.0 (commit fc153da, route-7) stays buildable from main. Earlier releases stay buildable
from their own commits: release 1.2 is commit 983e014, release 1.1 commit 99139b4 and release 1.0
commit 9d6fa3c.

![Layout of sf_slice release 2.1, 366.5 x 229.0 um, routed M1 to M3, with the cells that the ECO used marked](doc/sf_slice_eco2_layout.png)

## Targets and results

The release 2.1 column comes from one build that began with an empty build folder at commit
177ebd0: `make signoff` rebuilt route-7 exactly, ran the ECO stage on it (eco-2,
`runs/eco-2.rst`), the project's scripts on both final databases and the sign-off command's whole
runs of `sf_slice_eco2` and `sf_slice_1p4g` (signoff-9). The release 2.0 column is route-7 in
signoff-8 and agrees with its repeat in signoff-9. The 1.2 GHz figures are the sign-off command's
timing checks with release 1.2's constraints and budgets (timing-1p2g, timing-1p2g-2), which are
no sign-off. Power ratios are the worst of three seeds of the simulator's two-state random start.

| Target | Specification at 1.4 GHz | Release 2.0 (route-7) | Release 2.1 (ECO layout) | Release 2.1 at 1.2 GHz | Run |
|---|---|---|---|---|---|
| Throughput, uniformly hashed requests | at least 0.99 per cycle | 0.9943 | 0.9943 | | testbench `workload`, signoff-9 |
| Request accepted to grant, no contention | 8 cycles or fewer | 6 | 6 | | testbench `latency`, signoff-9 |
| Setup slack, func, SS / FF | not negative | +29.1 / +163.7 ps | +29.1 / +163.7 ps at 714.2 ps | +104.5 / +222.8 ps at 833.3 ps | signoff-9, timing-1p2g-2 |
| Hold slack, func and shift, SS / FF | not negative | +23.3 / +8.5 ps | +23.3 / +8.5 ps | +23.3 / +8.5 ps | signoff-9, timing-1p2g-2 |
| Clock insertion delay, SS / FF, latest sink | 380 ps or less | 314.5 / 197.1 ps | 314.5 / 197.1 ps, tree unchanged | | final clock reports, `make signoff` |
| Clock skew, SS / FF, SRAM clock pins included | 60 ps or less | 56.3 / 31.3 ps | 56.3 / 31.3 ps | | final clock reports, `make signoff` |
| Idle over full-load standard-cell power | 15% or less | 6.7% | 6.7% | | power runs at 714.2 ps, `make signoff` |
| Quarter-load over full-load standard-cell power, one request in four cycles | 40% or less | 29.9% | 29.9% | | power runs at 714.2 ps, `make signoff` |
| Quarter-load and full-load standard-cell power | no limit | 3.825 and 12.772 mW | 3.825 and 12.772 mW | | power runs at 714.2 ps, `make signoff` |
| Flops behind clock gates | at least 95% | 99.90% (spare flops left out) | 99.90% (spare flops left out) | | `make signoff` |
| SLVT share of standard cells | 35% or less | 8.08% (spare cells left out) | 8.08% (unused spare cells left out, the two used ones counted) | | `make signoff` |
| SRAM enables: none in idle, otherwise only on a lookup or write-back | as stated | passes, 0 enables in idle | passes, 0 enables in idle | | `make sram-enables`, `make signoff` |
| Static IR drop per rail at 1.25 times full load | 3% or less | VDD 1.09%, VSS 1.42% | VDD 1.09%, VSS 1.42% | | `make signoff` (7.0, 4.08, 2.33 mW macros) |
| Static IR drop at full load, sign-off | 2.4% or less | 1.15% | 1.15% | | signoff-9 |
| SRAM supply shapes without a via | none | 0 of every macro | 0 of every macro | | `make macro-straps`, `make signoff` |
| Scan chains | 16, balanced within one flop, shift passes | 16 chains of 1,074 or 1,075 flops; shift passes | the same chains; shift passes on the ECO netlist | | `make scan-shift`, `make signoff` |
| Die outline, pins and pin order | release 1.2's | equal to release 1.2's table | equal to release 1.2's table; frozen against route-7 | | `make eco-check-floorplan`, signoff-9 |
| Router violations and DRC markers | none | 0 and 0 | 0 and 0 | | signoff-9 |
| Cells added, removed, moved or resized by the stepping | none | | 0, 0, 0 and 0 | | goals of `sf_slice_eco2`, signoff-9 |
| Masks changed by the stepping | as few as the change needs | | M1, V1, M2, V2, M3 (V3 to M9 frozen) | | eco-2, frozen check of signoff-9 |
| Spare cells, about 1% of standard-cell area, within about 40 um of all logic | as stated | 125 groups, 1.14%, 38.2 um | 2 cells of group 103 used; every region keeps 20 or more untouched groups in reach | | `make eco-spare-cells` |

## Status

Release 2.1 is signed off at 1.4 GHz. One build of a clean clone of 177ebd0 rebuilt route-7 byte
for byte, made the ECO layout and gave SIGNOFF PASS in the sign-off command's whole runs of
`sf_slice_eco2` (29 checks, frozen and the four cell-count goals among them) and of
`sf_slice_1p4g` on route-7 (29 checks), both with the record (signoff-9). The release run of
`sf_slice_eco2` at 57b03fa and the hand-off package from `make eco-handoff` are in release-5. The
ECO layout meets release 1.2's constraints and budgets at 1.2 GHz in the sign-off command's timing
checks (timing-1p2g-2). Release 2.0's figures and history are in `runs/route-7.rst`,
`runs/signoff-8.rst` and `runs/release-4.rst`.

The sign-off lock holds release 2.0's RTL, constraints, stage scripts, flow make files and
synthesis script, the 1.2 GHz and 1.4 GHz limits, and release 1.2's testbench with a bench pending
list whose one row lets any item be listed. `signoff lock` passes.

Open:

- A surplus snoop response in the cycle right after the last one due is ignored but not counted in
  CNT_DROPPED, which the interface asks for. Release 2.0's RTL does the same, and a metal-only
  change cannot add the check for each of the 64 entries (design review R8-5). The case stays as a
  listed miss: `make surplus-count` fails on it, outside CI. A surplus two or more cycles later is
  counted, and no surplus promotes.
- The skew at SS is 56.3 ps against the specification's 60 ps, with the SRAM clock pins and the
  spare flops counted. The stepping leaves the tree as it is.
- Known area and power: route-7 carries 7,869 delay and hold cells for the SRAMs' 50 ps hold in
  their typical views (7,471 HB delay cells and 398 hold buffers), 582.1 um2 or 4.3% of the
  standard-cell area (fill, taps, decap and spares left out) and 10.9% of the 72,447 synthesized
  cells. They take 0.116 mW, 0.9%, of the 12.772 mW of standard-cell power at full load (seed 1 of
  route-7's power runs in signoff-8's build). The logs
  of route-7 give 6,515 from the tree stage's hold repair (5,848 of them delay cells on the SRAMs'
  short branches), 8 from routing and 915 from the ECO round. A metal-only change cannot recover
  them.
- The stepping leaves two cells without a function: response code bit 0's register now feeds only
  its scan neighbour, and the inverter that drove `data_reg[13]` has its output open.
- Mutants of the sign-off command's draw that change no output survive (the entry-state gate held
  open, and results-gate enables); `make mutant-proof` proves them for every bank.
- The SRAM views are typical only, so slack into and out of the SRAMs, power and IR drop are
  estimates.
- The direct equivalence proof from the RTL to a layout netlist does not finish; the layout
  netlist is proved against the synthesized one, which is proved against the RTL. The RTL check of
  sign-off rests 41 of 55,615 compare points (victim-buffer due counts) on random cycles.
- The two-way bank pipeline model does not finish within five minutes, so `make model` checks one
  way.

## Building and testing

The test command is `make ci`, which `.ci/run` runs on every landing. Its steps run in three
lanes side by side and each reports its own verdict and time. They are the sign-off command's
function checks (lock, design, testbench, coverage, mutants) on `sf_slice_1p4g` and on
`sf_slice_eco2`, the flow at full size through detailed routing and its ECO round with a gate on
router violations and negative slack, release 2.1's ECO stage with the same gate, equivalence of
the synthesized and routed netlists with the RTL, of the ECO netlist with the patched RTL and of two
units with their released versions, the floorplan check of both layouts against release 1.2's pin
table, the spare-cell check of both, the strap check of every SRAM supply pin, the early constraint
check, the four-state reset check, the scan shift through every chain, the SRAM enable check, the
victim buffer's fill rule and its mutant, and the quarter run's refusal at its former spacing. The
whole sign-off runs, the power and drop figures and the hand-off packages are outside CI, and
`make signoff`, `make handoff` and `make eco-handoff` make them. `make surplus-count` is outside
CI too, because it fails on a listed miss.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place picture` | floorplan, grid, scan swap and placement in `build/flow/` |
| `make spare stitch cts route eco final` | spare cells, scan chains, clock tree, routing, ECO round, final DEF and GDS |
| `make views` | LEF, Liberty at SS, FF and TT, netlist, SPEF, SDC and port clock arrivals in `build/views/` |
| `make targets` | power ratios of three seeds a load, gated flops, SLVT share and scaled IR drop in `build/reports/` |
| `make power-groups` | power of the three loads by group of cells |
| `make ir-map` | drop maps of both rails at 1.25 times full load, with their worst points |
| `make macro-straps` | supply shapes of every SRAM without a via, per macro |
| `make sram-enables` | SRAM enables against the ops of their bank in four testbench runs |
| `make spare-cells` | the spare-cell groups, their ties, clocks and reach, and the check's fault cases |
| `make check-floorplan` | the floorplan and the placed pins against release 1.2's pin table, with fault cases |
| `make quarter-refusal` | the testbench's `quarter` run at its former spacing of three cycles, which must fail on its rate |
| `make released-equiv` | proofs that `sf_intake` and `sf_grant_out` equal their release 1.0 versions |
| `make mutant-proof` | proofs that two mutants change no output (needs Yosys and ABC) |
| `make model` | the two Murphi models (needs Debian's `rumur`) |
| `make eco-source eco-synth` | release 2.1's patched copy of the RTL and bench in `build/eco/src/`, and its synthesis |
| `make eco-layout eco-record` | release 2.1's metal-only ECO on route-7 in `build/eco/flow/`, with the cells, nets and layers that it changed |
| `make eco-equiv` | the ECO netlist proved against the patched synthesis, after that against the patched RTL |
| `make eco-spare-cells eco-check-floorplan` | the spare-cell and floorplan checks of the ECO layout |
| `make fill-rule fill-rule-mutant` | the victim buffer's fill rule asserted in five runs, and its mutant caught |
| `make surplus-count` | the surplus-answer case that the RTL misses (fails, a listed miss) |
| `make signoff` | both final layouts, the project's scripts on each and the whole sign-off runs of `sf_slice_eco2` and `sf_slice_1p4g` |
| `make eco-signoff` | the whole sign-off run of `sf_slice_eco2` alone |
| `make slow-grade-timing`, `make eco-slow-grade-timing` | the sign-off command's timing checks of `sf_slice` (1.2 GHz) on route-7 and on the ECO layout |
| `make handoff`, `make eco-handoff` | the hand-off package of release 2.0 in `build/handoff/`, and of release 2.1 in `build/eco/handoff/`, each with its manifest |

`make signoff SIGNOFF_FLAGS="--record -j 8"` renews `runs/signoff.csv`, and
`signoff run signoff/sf_slice_eco2.toml --release` then judges release 2.1. A stage is rebuilt
when the content of its inputs changes. `build/` holds every result and is never committed.

The register unit `sf_csr` left the released-unit proofs with release 1.2, whose MIG_MASK register
changed its function on purpose, so `make released-equiv` proves `sf_intake` and `sf_grant_out`
equal to release 1.0, and `tools/README.rst` gives the reason.

## Tools

The project needs the installed sign-off command `signoff`, which judges every result, and the
synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` lists with
their versions and the steps they run. Everything that names those tools lives in `tools/`. The
open tools used are OpenROAD (pictures), KLayout (GDS merge), Verilator (inside sign-off), Yosys
and ABC (mutant proofs) and rumur (Murphi models). The kit is the ASAP7 platform of the installed
flow, read in place.

## Documents

- `doc/specification.rst`: the plan, with units, pipeline, floorplan, clocking, speed grades and budgets
- `doc/interface.rst`: ports, registers and every outcome seen at them
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them
- `doc/integration.rst`: the reference for chip integration
- `runs/`: the table of runs and a record of each run that decided something
