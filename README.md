# sf_slice: Colmar-SF snoop filter slice

`sf_slice` is one slice of a cluster snoop filter for a 64-core server processor. It tracks which
of a cluster's 16 cores hold each line of its share of the address space, answers every core
request with a grant, sends snoops and back-invalidations, and learns migratory sharing so that a
read soon followed by a write is granted exclusive at once. It has eight banks of 256 sets by 8
ways, each with a tag, a sharer and a pattern SRAM (24 macros placed flat), and is built in ASAP7
for a 1.2 GHz core clock at SS, 0.63 V, 100 C, with its APB registers on a 100 MHz clock.

Release 1.2 adds MIG_MASK, a per-core mask for migratory grants at 0x034, as an ECO on release
1.1's routed layout, and corrects the testbench's quarter-load run to one request every four
cycles. Release 1.1's RTL, constraints, flow and make rules are unchanged, and make rebuilds its
final layout (route-6) exactly. The RTL and test changes are patches in `eco/` that make applies to
a copy, and the ECO is a script on route-6's final database (`eco/flow/`), with its own sign-off
configuration, `signoff/sf_slice_eco1.toml`. Both layouts, rebuilt from an empty build folder,
passed the sign-off command's whole run (signoff-6 for route-6, signoff-7 for the ECO layout), and
the project's own scripts pass on both. Release 1.1 is commit 99139b4 and release 1.0 commit
9d6fa3c.

![ECO layout of sf_slice, 366.5 x 229.0 um, the ECO's cells in green](doc/sf_slice_eco1_layout.png)

## Targets and results

The ECO layout column is release 1.2. The figures come from the build of this release, which began
with an empty build folder: route-6 as make rebuilt it, the ECO layout that `make eco-layout` made
on it (eco-1), the project's scripts on each final database, and the sign-off command's whole run
on each (signoff-6 and signoff-7). The records are in `runs/`, and the sign-off command's figures
in `runs/signoff.csv`. Power ratios are the worst of three seeds of the simulator's two-state
random start.

| Target | Specification | route-6 (release 1.1) | ECO layout (release 1.2) | Run |
|---|---|---|---|---|
| Throughput, uniformly hashed requests | at least 0.99 per cycle | 0.9943 | 0.9943 | testbench `workload`, signoff-6, signoff-7 |
| Request accepted to grant, no contention | 8 cycles or fewer | 6 | 6 | testbench `latency`, signoff-6, signoff-7 |
| Setup slack at 833.3 ps, func, SS / FF | not negative | +46.6 / +199.4 ps | +4.1 / +199.7 ps | signoff-6, signoff-7 |
| Hold slack, func and shift, SS / FF | not negative | +20.3 / +5.8 ps | +21.1 / +7.2 ps | signoff-6, signoff-7 |
| Clock insertion delay, SS / FF, latest sink | 380 ps or less | 294.8 / 182.3 ps | 295.0 / 182.4 ps | final clock report, `make signoff` |
| Clock skew, SS / FF, SRAM clock pins included | 60 ps or less | 43.5 / 31.1 ps | 52.5 / 31.2 ps | final clock report, `make signoff` |
| Idle over full-load standard-cell power | 15% or less | 6.5% | 6.6% | power runs, `make signoff` |
| Quarter-load over full-load standard-cell power, one request in four cycles | 40% or less | 29.8% (38.2% on the former run at one request in three) | 29.9% | power runs, `make signoff`; `runs/power-4.rst` |
| Quarter-load and full-load standard-cell power | no limit | 3.204 and 10.752 mW (former run: 4.110 mW) | 3.248 and 10.852 mW | power runs, `make signoff` |
| Flops behind clock gates | at least 95% | 99.89% (synchronizers alone free) | 99.90% | `make signoff` |
| SLVT share of standard cells | 35% or less | 8.20% | 10.15% | `make signoff` |
| SRAM enables: none in idle, otherwise only on a lookup or write-back | as stated | passes in four runs from a drawn start, 0 enables in idle | passes, 0 enables in idle | `make sram-enables`, `make signoff` |
| Static IR drop per rail at 1.25 times full load | 3% or less | VDD 0.96%, VSS 1.21% | VDD 0.96%, VSS 1.21% | `make signoff` |
| Static IR drop at full load, sign-off | 2.4% or less | 0.90% | 0.90% | signoff-6, signoff-7 |
| SRAM supply shapes without a via | none | 0 of every macro | 0 of every macro | `make macro-straps`, `make signoff` |
| Scan chains | 16, balanced within one flop, shift passes | 16 chains of 1,069 or 1,070 flops; shift passes | 16 chains of 1,072 or 1,073 flops; shift passes | `make scan-shift`, `make signoff` |
| Pattern read-modify-write with the forward | one cycle | met: the loop meets setup at SS | met | signoff-6, signoff-7 |
| Die outline, the specification's goal | 83,914 um2 or less | 83,913.4 um2 | 83,913.4 um2, ports, pins and outline frozen | signoff-6, signoff-7 |
| Router violations and DRC markers | none | 0 and 0 | 0 and 0 | signoff-6, signoff-7 |
| ECO: cells added, start cells moved | at most 700, none (the ECO's own goals) | | 679, 0 | signoff-7 |

## Status

Release 1.2 is signed off on both layouts. Route-6, rebuilt from an empty build folder on the
corrected testbench, gave SIGNOFF PASS with every figure of release 1.1's record unchanged and the
quarter run's accepted rate of 0.25 a cycle added (signoff-6). The ECO layout gave SIGNOFF PASS in
its own configuration (signoff-7), which includes the locked limits, proves the ECO netlist against
the patched synthesis, and finds ports, pins, pin order, outline, placement and the clock tree
unchanged from route-6 but for the 90 swept cells and the 48 new sinks that it lists. The release
run of that configuration then passed with nothing pending and the record compared (release-3),
and `make eco-handoff` made the ECO layout's hand-off package from the same clean commit.

The ECO adds 347 cells and 48 flops from the netlist patch and 284 buffers from placement and
repair, sweeps 90 cells of the former decision, swaps 1,360 start cells in place (SLVT twins and
nine hold buffers one size down) and moves none. Its setup at SS needed three attempts and a last
stage on the routed database, all recorded in `runs/eco-1.rst`: the mask bits travel about 400 um
from the register block to the far banks and then through a 16-to-1 select, on a decision that had
110.7 ps in route-6.

Open, none of them a failed check of the sign-off command:

- Two mutants of the sign-off command's draw survived signoff-6 and signoff-7, and one the release
  run: the results clock gate of one bank held open, through its enable (bank 2) or its test
  enable (bank 5).
  `make mutant-proof` proves, bank by bank, that the enable held at 1 changes no output. On a
  loaded machine the command's own proof of these mutants runs out of time.
- The ECO keeps 4.1 ps of setup at SS at sign-off, on bank 7's tag SRAM write data, and 1,360
  start cells carry another master than route-6. A later change on this decision has no slack to
  spend.
- The SRAM views are typical only, so slack into and out of the SRAMs, power and IR drop are
  estimates.
- The direct equivalence proof from the RTL to a layout netlist does not finish; the layout
  netlist is proved against the synthesized one, which is proved against the RTL. For the ECO the
  chain is the patched RTL, the patched synthesis, the patched netlist and the ECO layout.
- The two-way bank pipeline model does not finish within five minutes, so `make model` checks one
  way.

The sign-off lock holds release 1.1's RTL and constraints beside the limits, and no longer the
testbench. Release 1.1's design files are those of route-6 above, which this release rebuilt.
Release 1.0 (commit 9d6fa3c) has other RTL, so its lock check fails against today's lock.

## Building and testing

The test command is `make ci`, which `.ci/run` runs on every landing. It runs the sign-off
command's function checks (lock, design, testbench, coverage, mutants) on release 1.1's design and
on the patched copy of release 1.2, the flow at full size through detailed routing with a gate on
router violations and negative slack, equivalence of the synthesized and routed netlists with the
RTL, of the changed units with their released versions and of the patched synthesis with the
patched RTL, the floorplan check, the strap check of every SRAM supply pin on the placed design,
the early constraint check, the four-state reset check, the scan shift through every chain, the
SRAM enable check and the quarter run's refusal at its former spacing.

The ECO layout, its project scripts and both whole sign-off runs are outside CI: they need
route-6's final database, which CI does not build, and `make signoff` runs them.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place picture` | floorplan, grid, scan swap and placement in `build/flow/` |
| `make stitch cts route eco final` | scan chains, clock tree, routing, ECO round, final DEF and GDS of route-6, and with `eco` the ECO layout too |
| `make views` | LEF, Liberty at SS, FF and TT, netlist, SPEF, SDC and port clock arrivals in `build/views/` |
| `make targets` | power ratios of three seeds a load, gated flops, SLVT share and scaled IR drop in `build/reports/` |
| `make power-groups` | power of the three loads by group of cells |
| `make ir-map` | drop maps of both rails at 1.25 times full load, with their worst points |
| `make macro-straps` | supply shapes of every SRAM without a via, per macro |
| `make sram-enables` | SRAM enables against the ops of their bank in four testbench runs |
| `make quarter-refusal` | the testbench's `quarter` run at its former spacing of three cycles, which must fail on its rate |
| `make released-equiv` | proofs that the units changed for release 1.1 equal their released versions |
| `make mutant-proof` | proofs that two mutants change no output (needs Yosys and ABC) |
| `make model` | the two Murphi models (needs Debian's `rumur`) |
| `make eco-source eco-synth` | the copy of the release's files with `eco/rtl.patch` and `eco/tb.patch` applied, in `build/eco/src/`, and its synthesis |
| `make eco-function` | the sign-off command's function checks of `sf_slice_eco1` on the patched copy |
| `make eco-equiv-synth eco-equiv-patch eco-equiv` | proofs of the patched synthesis against the patched RTL, and of the patched netlist and the ECO layout against the patched synthesis |
| `make eco-layout` | the ECO layout in `build/eco/flow/`, from route-6's final database, with its picture |
| `make eco-final-checks` | the project's scripts on the ECO layout in `build/eco/reports/`, and the fault cases of the netlist patch and the layout stages |
| `make signoff` | route-6 and the ECO layout, the project's scripts on each and the whole sign-off run of `sf_slice` and of `sf_slice_eco1` |
| `make handoff`, `make eco-handoff` | the hand-off package of route-6 in `build/handoff/`, of the ECO layout in `build/eco/handoff/` |

`make signoff SIGNOFF_FLAGS="--record -j 8"` renews `runs/signoff.csv` for both configurations, and
`signoff run signoff/sf_slice_eco1.toml --release -D flow=build/eco/flow -D start=build/flow` then
judges the release. A stage is rebuilt when the content of its inputs changes. `build/` holds
every result and is never committed.

## Tools

The project needs the installed sign-off command `signoff`, which judges every result, and the
synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` lists with
their versions and the steps they run. Everything that names those tools lives in `tools/`. The
open tools used are OpenROAD (pictures), KLayout (GDS merge), Verilator (inside sign-off), Yosys
and ABC (mutant proofs), rumur (Murphi models) and GNU patch (the ECO's copy). The kit is the
ASAP7 platform of the installed flow, read in place.

## Documents

- `doc/specification.rst`: the plan, with units, pipeline, floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and every outcome seen at them
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them
- `doc/integration.rst`: the reference for chip integration
- `doc/eco_plan.rst`: the plan of release 1.2's change and its ECO
- `eco/`: the RTL and test patches, the netlist patch and the ECO's layout scripts
- `runs/`: the table of runs and a record of each run that decided something
