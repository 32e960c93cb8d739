# sf_slice: Colmar-SF snoop filter slice

`sf_slice` is one slice of a cluster snoop filter for a 64-core server processor. It tracks which
of a cluster's 16 cores hold each line of its share of the address space, answers every core
request with a grant, sends snoops and back-invalidations, and learns migratory sharing so that a
read soon followed by a write is granted exclusive at once. It has eight banks of 256 sets by 8
ways, each with a tag, a sharer and a pattern SRAM (24 macros placed flat), and is built in ASAP7
for a 1.2 GHz core clock at SS, 0.63 V, 100 C, with its APB registers on a 100 MHz clock.

Release 1.0 is commit 9d6fa3c. Its layout, rebuilt from a clean clone, passed the whole sign-off
run and the release run with nothing open, and the project's own scripts pass on it.

![Routed sf_slice, 366.5 x 229.0 um](doc/sf_slice_layout.png)

## Targets and results

Every figure comes from the layout that `make signoff` rebuilt from a clean clone of commit
8708271 (route-5) and from the sign-off command's whole run on it (signoff-4, at the same commit).
The project's own scripts wrote the figures that the sign-off command does not measure. The
release run (release-1, at commit 9d6fa3c) judged the same build and compared its figures with
the record. The records are in `runs/`, and the sign-off command's figures in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, uniformly hashed requests | at least 0.99 per cycle | 0.9943 | testbench `workload`, signoff-4 at 8708271 |
| Request accepted to grant, no contention | 8 cycles or fewer | 6 | testbench `latency`, signoff-4 at 8708271 |
| Setup slack at 833.3 ps, func, SS / FF | not negative | +50.3 / +208.2 ps | signoff-4 at 8708271 |
| Hold slack, func and shift, SS / FF | not negative | +17.4 / +7.9 ps | signoff-4 at 8708271 |
| Clock insertion delay, SS / FF, latest sink | 380 ps or less | 300.2 / 185.5 ps | route-5 at 8708271 |
| Clock skew, SS / FF, SRAM clock pins included | 60 ps or less | 51.3 / 35.4 ps | route-5 at 8708271 |
| Idle over full-load standard-cell power | 15% or less | 5.9% | route-5 at 8708271 |
| Quarter-load over full-load standard-cell power | 40% or less | 39.0% | route-5 at 8708271 |
| Flops behind clock gates | at least 95% | 99.89% (synchronizers alone free) | route-5 at 8708271 |
| SLVT share of standard cells | 35% or less | 7.37% | route-5 at 8708271 |
| SRAM enables: none in idle, otherwise only on a lookup or write-back | as stated | 0 enables in idle; every enable a read of an op that needs the macro or its write-back two cycles later, in four runs | route-5 at 8708271, `make sram-enables` |
| Static IR drop per rail at 1.25 times full load | 3% or less | VDD 1.17%, VSS 1.21% | route-5 at 8708271 |
| Static IR drop at full load, sign-off | 2.4% or less | 0.92% | signoff-4 at 8708271 |
| SRAM supply shapes without a via | none | 0 of every macro | route-5 at 8708271, `make macro-straps` |
| Pattern read-modify-write with the forward, one cycle | one cycle | met: the loop meets setup at SS | signoff-4 at 8708271 |
| Die outline, the specification's goal | 83,914 um2 or less | 83,913.4 um2 | signoff-4 at 8708271 |
| Router violations and DRC markers | none | 0 and 0 | signoff-4 at 8708271 |

## Status

The block is signed off at release 1.0. The layout rebuilt from a clean clone of commit 8708271
(route-5) passed the whole sign-off run, which recorded its figures (signoff-4, SIGNOFF PASS, 27
checks), and the release run at commit 9d6fa3c, with the record compared and nothing pending
(release-1). The design files of the two commits are the same, and the later commits touch only a
fault case of the target checks, make dependencies and records. `signoff/pending` is empty.

The RTL was frozen at commit 913edf0 and changed after it to cut quarter-load power and to add
pattern parity injection. Each change and its reason are in `runs/rtl-after-freeze.rst`, and both
reviews of it are in `doc/design_review.rst` (R3 and R4). The outline is that of the freeze: die
366.498 x 228.960 um, core 364.338 x 226.800 um, 70,611 synthesized cells.

Closed in this release: the VSS drop (2.61% before, 1.21% now, at 1.25 times full load), every
SRAM supply shape strapped, the SRAM enable target checked in four runs, pattern parity exercised
through the SRAM model and `PAT_INJECT`, no free flop outside the synchronizers, and the die held
to the freeze's outline.

Open, none of them a failed check:

- Quarter-load power is 39.0% of full load, 1.0 point inside the limit rather than the 3 points
  aimed at. The clock root and trunk and the pipelines' gates, open for several cycles around an
  isolated request, limit it (`runs/power-2.rst`).
- Two mutants of the sign-off command's draw survive: the results gate held open through its
  enable (bank 2) and through its test enable (bank 5). `make mutant-proof` proves, bank by bank,
  that the enable held at 1 changes no output, and the test-enable mutant holds the same gate
  open in functional mode. The same command proves that the lost reset of the pattern-parity
  event changes no output, and refutes a control mutation.
- The SRAM views are typical only, so slack into and out of the SRAMs, power and IR drop are
  estimates.
- The direct equivalence proof from the RTL to a layout netlist does not finish; the layout netlist
  is proved against the synthesized one, which is proved against the RTL.
- The two-way bank pipeline model does not finish within five minutes, so `make model` checks one
  way.

## Building and testing

The test command is `make ci`, which `.ci/run` runs on every landing. It runs the sign-off
command's function checks (lock, design, testbench, coverage, mutants), the flow at full size
through detailed routing with a gate on router violations and negative slack, equivalence of the
synthesized and routed netlists with the RTL, the floorplan check, the strap check of every SRAM
supply pin on the placed design, the early constraint check, the four-state reset check, the scan
shift through every chain and the SRAM enable check.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place picture` | floorplan, grid, scan swap and placement in `build/flow/` |
| `make stitch cts route eco final` | scan chains, clock tree, routing, ECO round, final DEF and GDS |
| `make views` | LEF, Liberty at SS, FF and TT, netlist, SPEF, SDC and port clock arrivals in `build/views/` |
| `make targets` | power ratios, gated flops, SLVT share and scaled IR drop in `build/reports/` |
| `make power-groups` | power of the three loads by group of cells |
| `make ir-map` | drop maps of both rails at 1.25 times full load, with their worst points |
| `make macro-straps` | supply shapes of every SRAM without a via, per macro |
| `make sram-enables` | SRAM enables against the ops of their bank in four testbench runs |
| `make mutant-proof` | proofs that two mutants change no output (needs Yosys and ABC) |
| `make model` | the two Murphi models (needs Debian's `rumur`) |
| `make signoff` | the final layout, the project's scripts on it and the whole sign-off run |
| `make handoff` | the hand-off package in `build/handoff/`, with its manifest |

`make signoff SIGNOFF_FLAGS="--record -j 12"` renews `runs/signoff.csv`, and
`signoff run signoff/sf_slice.toml --release` then judges the release. A stage is rebuilt when
the content of its inputs changes. `build/` holds every result and is never committed.

## Tools

The project needs the installed sign-off command `signoff`, which judges every result, and the
synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` lists with
their versions and the steps they run. Everything that names those tools lives in `tools/`. The
open tools used are OpenROAD (pictures), KLayout (GDS merge), Verilator (inside sign-off), Yosys
and ABC (mutant proofs) and rumur (Murphi models). The kit is the ASAP7 platform of the installed
flow, read in place.

## Documents

- `doc/specification.rst`: the plan, with units, pipeline, floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and every outcome seen at them
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them
- `doc/integration.rst`: the reference for chip integration
- `runs/`: the table of runs and a record of each run that decided something
