# sf_slice: Colmar-SF snoop filter slice

`sf_slice` is one slice of a cluster snoop filter for a 64-core server processor. It tracks which
of a cluster's 16 cores hold each line of its share of the address space, answers every core
request with a grant, sends snoops and back-invalidations, and learns migratory sharing so that a
read soon followed by a write is granted exclusive at once. It has eight banks of 256 sets by 8
ways, each with a tag, a sharer and a pattern SRAM (24 macros placed flat), and is built in ASAP7
for a 1.4 GHz core clock (714.2 ps) at SS, 0.63 V, 100 C, with its APB registers on a 100 MHz
clock. The same layout serves the chip's 1.2 GHz grade.

Release 3.0 (commit 192864e) is a new base-layer release of the 1.4 GHz slice in a compact
outline. The die shrinks from 366.498 x 228.960 um (83,914 um2) to 347.328 x 217.080 um (75,398
um2), 8,516 um2 less per slice and 0.545 mm2 less for the chip's 64 slices. The three-high macro
columns of release 2.x no longer fit, so the macros stand in two tiers of ten columns: each bank
pair's tag and sharer RAMs face one of four logic channels, and the pattern RAMs face a routing
channel behind a sharer column. A surplus snoop response in the cycle right after the last one due
is now dropped and counted in CNT_DROPPED (design review R8-5, commit 1c7598c); every other unit is
proved equal to release 2.1's. The SRAMs are clocked at the early end of their bank's register
arrivals, which took the delay and hold cells from 7,869 to 1,572. Release 2.1 (commit 57b03fa,
a metal-only stepping of release 2.0) and release 2.0 (commit fc153da, route-7) stay buildable from
their commits, as do releases 1.2 (983e014), 1.1 (99139b4) and 1.0 (9d6fa3c).

![Layout of sf_slice release 3.0, 347.3 x 217.1 um: 24 SRAM macros in two tiers of ten columns, with the spare cells marked](doc/sf_slice_layout.png)

Release 3.0 is not signed off: its full-load power is 0.27% over the compact level's goal, which
stands in the bench's pending list, so the sign-off command answers SIGNOFF OPEN. Release 2.1
stays the signed-off release.

## Targets and results

The release 3.0 column comes from one build of a clean clone of commit 192864e with an empty
build folder: `make signoff SIGNOFF_FLAGS="--record -j 8"` built the layout (route-8), ran the
project's scripts on it and the sign-off command's whole run of `sf_slice_compact` (signoff-10).
The release 2.1 column is signoff-9 on release 2.1's ECO layout and route-7. Power ratios are the
worst of three seeds of the simulator's two-state random start.

| Target | Specification at 1.4 GHz | Release 2.1 (signoff-9) | Release 3.0 (route-8) | Run |
|---|---|---|---|---|
| Die area | at most 75,500 um2 (compact level) | 83,914 um2 | 75,398 um2 (347.328 x 217.080 um) | floorplan check, signoff-10 |
| Throughput, uniformly hashed requests | at least 0.99 per cycle | 0.9943 | 0.9943 | testbench `workload`, signoff-10 |
| Request accepted to grant, no contention | 8 cycles or fewer | 6 | 6 | testbench `latency`, signoff-10 |
| Setup slack, func, SS / FF | not negative | +29.1 / +163.7 ps | +26.6 / +151.9 ps | signoff-10 |
| Hold slack, func and shift, SS / FF | not negative | +23.3 / +8.5 ps | +4.2 / +0.6 ps | signoff-10 |
| Setup slack at 1.2 GHz (833.3 ps), SS / FF, timing checks only | not negative | +104.5 / +222.8 ps | +98.1 / +211.0 ps | timing-1p2g-2, timing-1p2g-3 |
| Clock insertion delay, SS / FF, latest sink | 380 ps or less | 314.5 / 197.1 ps | 335.0 / 211.3 ps | final clock report, `make signoff` |
| Clock skew, SS / FF, SRAM clock pins included | 60 ps or less | 56.3 / 31.3 ps | 52.8 / 32.6 ps | final clock report, `make signoff` |
| Delay and hold cells in the final netlist | at most 4,000 | 7,869 | 1,572 (1,147 on SRAM data, 0 on address and enables) | `make delay-cells`, `make signoff` |
| Full-load standard-cell power | at most 12.772 mW | 12.772 mW | 13.166 mW, missed | power runs at 714.2 ps, `make signoff` |
| Full-load power, macros included, sign-off | at most 116.53 mW (compact level) | 116.5 mW | 116.84 mW, missed and pending | signoff-10 |
| Idle over full-load standard-cell power | 15% or less | 6.7% | 7.9% | power runs, `make signoff` |
| Quarter-load over full-load standard-cell power | 40% or less | 29.9% | 31.2% | power runs, `make signoff` |
| Flops behind clock gates | at least 95% | 99.90% | 99.90% (spare flops left out) | `make signoff` |
| SLVT share of standard cells | 35% or less | 8.08% | 17.98% (spare cells left out) | `make signoff` |
| SRAM enables: none in idle, otherwise only on a lookup or write-back | as stated | passes | passes, 0 enables in idle | `make sram-enables`, `make signoff` |
| Static IR drop per rail at 1.25 times full load | 3% or less | VDD 1.09%, VSS 1.42% | VDD 1.17%, VSS 1.49% | `make signoff` (7.0, 4.08, 2.33 mW macros) |
| SRAM supply shapes without a via | none | 0 | 0 of every macro | `make macro-straps`, `make signoff` |
| Scan chains | 16, balanced within one flop, shift passes | 16 chains, shift passes | 16 chains, shift passes on the final netlist | `make scan-shift`, `make signoff` |
| Router violations | none | 0 | 0 | route gate, signoff-10 |
| Spare cells, about 1% of standard-cell area, within about 40 um of all logic | as stated | 125 groups, 1.14%, 38.2 um | 123 groups, 1.09%, 33.9 um | `make spare-cells`, `make signoff` |
| Surplus response right behind the last one due, counted in CNT_DROPPED | as the interface states | missed (R8-5) | counted | `make surplus-count` |

## Status

Release 3.0 is built and checked but not signed off. One build of a clean clone of 192864e ran
`make signoff` with the record: the sign-off command's whole run of `sf_slice_compact` passed
every check but the power goal, which the pending list names, so it answers SIGNOFF OPEN
(signoff-10). Every target that the project's scripts measure passed there, but the target check's
clock-gate fault case stopped on an escaped net name, which commit 0d1deb3 mends. A fresh clone of
3ed4005, which holds that fix and the record, rebuilt route-8 byte for byte, passed every project
script, ran the release run of `sf_slice_compact` and made the hand-off package (release-6). The
release run passed 29 checks and compared the record 23 of 23, and failed only the power goal,
since a release run takes no open row. Release 2.1 (57b03fa) stays the signed-off release; its
records are `runs/signoff-9.rst` and `runs/release-5.rst`.

The sign-off lock holds release 2.1's testbench and cases, the 1.2 GHz limits and the compact
level's limits. The bench pending list keeps its locked row, which lets any item be listed, and
adds the power goal. `signoff lock` passes.

Open:

- Full-load power: 116.84 mW in sign-off against the compact level's 116.53 mW, and 13.166 mW of
  standard-cell power in the project's runs against route-7's 12.772 mW. Against a rebuild of
  route-7 with the same power runs, the clock trunk and the buffers below the bank gates and the
  request distribution's buffers cost more in the compact outline, since both run from the south
  strip to two macro tiers. Power recovery on the global routes and ahead of hold repair, a denser
  placement and larger leaf clusters were tried (runs compact-3 and compact-4); the best variant
  reached 12.895 mW, and the repeat of its settings with the spare-cell fix gave 13.166 mW, so the
  result also moves by about 0.3 mW between builds of near settings.
- The requirements ask for 62% starting utilization. The compact die cannot hold it: at the
  synthesized area it needs an 82,700 um2 core, and the outline starts at 69.1% (design review
  R9-10).
- Hold slack is thin: +0.6 ps at FF from `scan_in[10]` in the functional mode and +1.3 ps into bank
  7's sharer SRAM, since the SRAMs are now clocked at the early end of their bank's window.
- The SRAM views are typical only, so slack into and out of the SRAMs, power and IR drop are
  estimates.
- Mutants that change no output survive (the entry-state gate held open, results-gate enables);
  `make mutant-proof` proves them for every bank.
- The direct equivalence proof from the RTL to a layout netlist does not finish; the layout
  netlist is proved against the synthesized one, which is proved against the RTL.
- The two-way bank pipeline model does not finish within five minutes, so `make model` checks one
  way.

## Building and testing

The test command is `make ci`, which `.ci/run` runs on every landing. Its 21 steps run in three
lanes side by side and each reports its own verdict and time: the flow lane (synthesis, placement,
scan stitching, the tree, routing and the ECO round at full size, with a gate on router violations
and negative slack), the function lane (the sign-off command's lock, design, testbench, coverage
and mutant checks on `sf_slice_compact`, the proofs of every unchanged unit against release 2.1,
and the victim buffer's fill rule with its mutant), and the check lane, which follows the flow
(the quarter run's refusal at its former spacing, the SRAM enable check, the surplus-count case,
equivalence of the synthesized and routed netlists with the RTL, the four-state reset check, the
early constraint check, the floorplan check against the compact pin table, the sign-off feed
points, the strap check of every SRAM supply pin, the scan shift through every chain, the
spare-cell check and the delay-cell count). A clean clone took 8 min 20 s with `make signoff`
running beside it (ci-1). The whole sign-off run, the power and drop figures and the hand-off
package are outside CI, and `make signoff` and `make handoff` make them.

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
| `make delay-cells` | delay and hold cells of the final layout by the SRAM input or end they serve, against 4,000 |
| `make check-floorplan` | the floorplan and the placed pins against the compact pin table, with fault cases |
| `make check-power-sources`, `make power-sources` | the sign-off feed points against the grid's bumps, and their rewrite |
| `make quarter-refusal` | the testbench's `quarter` run at its former spacing of three cycles, which must fail on its rate |
| `make surplus-count` | the surplus answer right behind the last one due, counted in CNT_DROPPED |
| `make released-equiv` | proofs that every unit but the tracker and top equals release 2.1's |
| `make mutant-proof` | proofs that two mutants change no output (needs Yosys and ABC) |
| `make model` | the two Murphi models (needs Debian's `rumur`) |
| `make fill-rule fill-rule-mutant` | the victim buffer's fill rule asserted in five runs, and its mutant caught |
| `make signoff` | the final layout, the project's scripts on it and the whole sign-off run of `sf_slice_compact` |
| `make slow-grade-timing` | the sign-off command's timing checks of `sf_slice` (1.2 GHz) on the same layout |
| `make handoff` | the hand-off package in `build/handoff/` with its manifest |
| `make readme-picture`, `make ir-pictures` | the README picture and the drop maps, committed with these rules |

`make signoff SIGNOFF_FLAGS="--record -j 8"` renews `runs/signoff.csv`, and
`signoff run signoff/sf_slice_compact.toml --release` then judges the release. A stage is rebuilt
when the content of its inputs changes. `build/` holds every result and is never committed.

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
