# sf_slice: Colmar-SF snoop filter slice

`sf_slice` is one slice of a cluster snoop filter for a 64-core server processor. It tracks which
of a cluster's 16 cores hold each line of its share of the address space, answers every core
request with a grant, sends snoops and back-invalidations, and learns migratory sharing so that a
read soon followed by a write is granted exclusive at once. It has eight banks of 256 sets by 8
ways, each with a tag, a sharer and a pattern SRAM (24 macros placed flat), and is built in ASAP7
for a 1.4 GHz core clock (714.2 ps) at SS, 0.63 V, 100 C, with its APB registers on a 100 MHz
clock. The same layout serves the chip's 1.2 GHz grade.

Release 3.1 (commit 7263819) is release 3.0 with the bank's credit loops closed in four cycles,
laid out again in the same outline (route-9). A bank now completes one op every two cycles for any
mix of ops, as the specification states: one bank offered a ReadShared miss in every cycle takes
0.5 requests a cycle, where release 3.0 took 0.365 (0.333 when every miss snoops). A snoop with no
contention leaves the snoop output one cycle earlier. Die, pins, bumps, budgets and registers are
release 3.0's.

Release 3.0 (commit 192864e) was the first release in the compact outline. The die shrank from
366.498 x 228.960 um (83,914 um2) to 347.328 x 217.080 um (75,398 um2), 8,516 um2 less per slice
and 0.545 mm2 less for the chip's 64 slices. The macros stand in two tiers of ten columns: each
bank pair's tag and sharer RAMs face one of four logic channels, and the pattern RAMs face a
routing channel behind a sharer column. Release 3.0 also counts a surplus snoop response in the
cycle right after the last one due in CNT_DROPPED (design review R8-5, commit 1c7598c). Release 2.1
(commit 57b03fa, a metal-only stepping of release 2.0) and release 2.0 (commit fc153da, route-7)
stay buildable from their commits, as do releases 1.2 (983e014), 1.1 (99139b4) and 1.0 (9d6fa3c).

![Layout of sf_slice release 3.1, 347.3 x 217.1 um: 24 SRAM macros in two tiers of ten columns, with the spare cells marked](doc/sf_slice_layout.png)

Release 3.1 is signed off: the sign-off command's whole run of `sf_slice_compact` on route-9
answered SIGNOFF PASS (signoff-11), with full-load power 115.54 mW within the compact level's
116.53 mW. Release 3.0 was not signed off, since its power missed that goal.

## Targets and results

The release 3.1 column comes from one build of a clean clone of commit 7263819 with an empty
build folder: `make signoff SIGNOFF_FLAGS="--record -j 8"` built the layout (route-9) and ran the
project's scripts on it, and the sign-off command's whole run of `sf_slice_compact` was repeated
on that build at commit cfff6fb, which only takes the met power goal off the pending list
(signoff-11). The release 3.0 column is route-8 and signoff-10. Power ratios are the worst of
three seeds of the simulator's two-state random start.

| Target | Specification at 1.4 GHz | Release 3.0 (route-8) | Release 3.1 (route-9) | Run |
|---|---|---|---|---|
| Die area | at most 75,500 um2 (compact level) | 75,398 um2 | 75,398 um2 (347.328 x 217.080 um) | floorplan check, signoff-11 |
| Throughput, uniformly hashed requests | at least 0.99 per cycle | 0.9943 | 0.9990 | testbench `workload`, signoff-11 |
| One bank alone, a ReadShared miss every cycle | one op every two cycles (the run fails below 0.49 a cycle) | 0.3650, and 0.3333 in four sets | 0.5000, and 0.5000 in four sets | testbench `bank_rate`, `make bank-rate`, signoff-11 |
| Request accepted to grant, no contention | 8 cycles or fewer | 6 | 6 | testbench `latency`, signoff-11 |
| Setup slack, func, SS / FF | not negative | +26.6 / +151.9 ps | +25.2 / +143.1 ps | signoff-11 |
| Hold slack, func and shift, SS / FF | not negative | +4.2 / +0.6 ps | +11.2 / +1.7 ps | signoff-11 |
| Setup slack at 1.2 GHz (833.3 ps), SS / FF, timing checks only | not negative | +98.1 / +211.0 ps | +84.8 / +202.2 ps | timing-1p2g-3, timing-1p2g-4 |
| Clock insertion delay, SS / FF, latest sink | 380 ps or less | 335.0 / 211.3 ps | 320.3 / 207.9 ps | final clock report, `make signoff` |
| Clock skew, SS / FF, SRAM clock pins included | 60 ps or less | 52.8 / 32.6 ps | 55.9 / 33.3 ps | final clock report, `make signoff` |
| Delay and hold cells in the final netlist | at most 4,000 | 1,572 | 1,721 (1,419 on SRAM data, 0 on address and enables) | `make delay-cells`, `make signoff` |
| Full-load power, macros included, sign-off | at most 116.53 mW (compact level) | 116.84 mW, missed | 115.54 mW | signoff-10, signoff-11 |
| Full-load standard-cell power, project's power runs | route-7's 12.772 mW, the reference of the power goal | 13.166 mW | 12.963 mW, 1.5% over route-7 | power runs at 714.2 ps, `make signoff` |
| Idle over full-load standard-cell power | 15% or less | 7.9% | 7.8% | power runs, `make signoff` |
| Quarter-load over full-load standard-cell power | 40% or less | 31.2% | 30.1% | power runs, `make signoff` |
| Flops behind clock gates | at least 95% | 99.90% | 99.90% (spare flops left out) | `make signoff` |
| SLVT share of standard cells | 35% or less | 17.98% | 10.32% (spare cells left out) | `make signoff` |
| SRAM enables: none in idle, otherwise only on a lookup or write-back | as stated | passes | passes, 0 enables in idle | `make sram-enables`, `make signoff` |
| Static IR drop per rail at 1.25 times full load | 3% or less | VDD 1.17%, VSS 1.49% | VDD 1.15%, VSS 1.49% | `make signoff` (7.0, 4.08, 2.33 mW macros) |
| SRAM supply shapes without a via | none | 0 | 0 of every macro | `make macro-straps`, `make signoff` |
| Scan chains | 16, balanced within one flop, shift passes | 16 chains, shift passes | 16 chains, shift passes on the final netlist | `make scan-shift`, `make signoff` |
| Router violations | none | 0 | 0 | route gate, signoff-11 |
| Spare cells, about 1% of standard-cell area, within about 40 um of all logic | as stated | 123 groups, 1.09%, 33.9 um | 120 groups, 1.09%, 35.8 um | `make spare-cells`, `make signoff` |
| Surplus response right behind the last one due, counted in CNT_DROPPED | as the interface states | counted | counted | `make surplus-count` |

## Status

Release 3.1 is signed off. A clean clone of 7263819 built route-9 with an empty build folder and
ran `make signoff` with the record (route-9). Every project script passed. The sign-off command's
run then passed every check but the power goal's pending row, which was no longer needed: the goal
passed with 115.54 mW, and the command asked for the row to go. Commit cfff6fb took it off, and
the whole run with the record, repeated on the same build at that commit, answered SIGNOFF PASS
with 29 checks passed (signoff-11). CI passed 22 of 22 steps from a clean clone of c566efd
(ci-2). The 1.2 GHz grade's timing checks pass on the same layout (timing-1p2g-4).

The sign-off lock holds release 2.1's testbench and cases, the 1.2 GHz limits and the compact
level's limits. The bench pending list holds only its locked row, which lets any item be listed,
and `signoff lock` passes.

Open:

- The hand-off package and the release run of release 3.1 have not been made. The integration
  notes give route-8's port-register clock arrivals until the views of route-9 are written.
- Full-load standard-cell power in the project's power runs is 12.963 mW, 0.19 mW over route-7's
  12.772 mW. The sign-off goal, which counts the macros too, is met with 115.54 mW.
- The requirements ask for 62% starting utilization. The compact die cannot hold it: at the
  synthesized area it needs an 82,700 um2 core, and the outline starts at 69.1% (design review
  R9-10).
- Hold slack is thin at FF: +1.7 ps in sign-off, since the SRAMs are clocked at the early end of
  their bank's window.
- The SRAM views are typical only, so slack into and out of the SRAMs, power and IR drop are
  estimates.
- Mutants that change no output survive: the results gate held open (mutants 13 and 101 of
  signoff-11) and the victim buffer's entry-state gate held open (mutant 109). `make mutant-proof`
  proves the entry-state gate and the lost event reset harmless in every bank. The results-gate
  proof now gives the bank a credit only for a grant or snoop that it has sent, because its gate
  stays open while a credit is out; it ended undecided after 30 minutes for banks 0 to 3, so that
  target fails.
- The bench's reference model, locked with release 2.1's bench, assigns banks at `NUM_BANKS` = 4
  by the four-bit fold, while the RTL and the interface fold two-bit groups, so the bench fails at
  four banks before any rate is judged (run bank-rate-1).
- The direct equivalence proof from the RTL to a layout netlist does not finish; the layout
  netlist is proved against the synthesized one, which is proved against the RTL.
- The two-way bank pipeline model does not finish within five minutes, so `make model` checks one
  way.

## Building and testing

The test command is `make ci`, which `.ci/run` runs on every landing. Its 22 steps run in three
lanes side by side and each reports its own verdict and time: the flow lane (synthesis, placement,
scan stitching, the tree, routing and the ECO round at full size, with a gate on router violations
and negative slack), the function lane (the sign-off command's lock, design, testbench, coverage
and mutant checks on `sf_slice_compact`, the proofs of every unchanged unit against release 2.1,
and the victim buffer's fill rule with its mutant), and the check lane, which follows the flow
(the quarter run's refusal at its former spacing, the SRAM enable check, the surplus-count case, the one-bank rate run,
equivalence of the synthesized and routed netlists with the RTL, the four-state reset check, the
early constraint check, the floorplan check against the compact pin table, the sign-off feed
points, the strap check of every SRAM supply pin, the scan shift through every chain, the
spare-cell check and the delay-cell count). A clean clone of c566efd took 27 min 6 s with a whole
sign-off run and the mutant proofs beside it (ci-2). The whole sign-off run, the power and drop figures and the hand-off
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
| `make bank-rate` | the testbench's `bank_rate` run, one bank alone at a ReadShared miss every cycle, which must take 0.49 a cycle |
| `make released-equiv` | proofs that every unit but the tracker, the top, the bank and the grant and snoop outputs equals release 2.1's |
| `make mutant-proof` | proofs that three mutants change no output in every bank (needs Yosys and ABC; the results-gate proof is undecided) |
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
