# sf_slice: Colmar-SF snoop filter slice

`sf_slice` is one slice of a cluster snoop filter for a 64-core server processor. It tracks which
of a cluster's 16 cores hold each line of its share of the address space, answers every core
request with a grant, sends snoops and back-invalidations, and learns migratory sharing so that a
read soon followed by a write is granted exclusive at once. It has eight banks of 256 sets by 8
ways, each with a tag, a sharer and a pattern SRAM (24 macros placed flat), and is built in ASAP7
for a 1.2 GHz core clock at SS, 0.63 V, 100 C, with its APB registers on a 100 MHz clock.

Release 1.1 is commit 99139b4. Its layout, rebuilt from a clean clone, passed the whole sign-off
run and the release run with nothing open, and the project's own scripts pass on it. Release 1.1
measures power from a known start state and cuts quarter-load power. Release 1.0 is commit
9d6fa3c and still builds from it with `make signoff`.

![Routed sf_slice, 366.5 x 229.0 um](doc/sf_slice_layout.png)

## Targets and results

Every figure comes from the layout that `make signoff` rebuilt from a clean clone of commit
4d8893b (route-6) and from the sign-off command's whole run on it (signoff-5, at the same commit).
The project's own scripts wrote the figures that the sign-off command does not measure. The
release run (release-2, at commit 99139b4) judged the same build and compared its figures with
the record. The records are in `runs/`, and the sign-off command's figures in `runs/signoff.csv`.
Power ratios are the worst of three seeds of the simulator's two-state random start.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, uniformly hashed requests | at least 0.99 per cycle | 0.9943 | testbench `workload`, signoff-5 at 4d8893b |
| Request accepted to grant, no contention | 8 cycles or fewer | 6 | testbench `latency`, signoff-5 at 4d8893b |
| Setup slack at 833.3 ps, func, SS / FF | not negative | +46.6 / +199.4 ps | signoff-5 at 4d8893b |
| Hold slack, func and shift, SS / FF | not negative | +20.3 / +5.8 ps | signoff-5 at 4d8893b |
| Clock insertion delay, SS / FF, latest sink | 380 ps or less | 294.8 / 182.3 ps | route-6 at 4d8893b |
| Clock skew, SS / FF, SRAM clock pins included | 60 ps or less | 43.5 / 31.1 ps | route-6 at 4d8893b |
| Idle over full-load standard-cell power | 15% or less | 6.5% (release 1.0: 5.9% on the old measurement, 6.1% on the corrected one) | route-6 at 4d8893b |
| Quarter-load over full-load standard-cell power | 40% or less | 38.2% (release 1.0: 39.0% old, 39.1% corrected) | route-6 at 4d8893b |
| Quarter-load standard-cell power | no limit; release 1.1 aims below release 1.0 | 4.110 mW (release 1.0: 4.424 mW old, 4.470 mW corrected) | route-6 at 4d8893b |
| Full-load standard-cell power | no limit | 10.752 mW (release 1.0: 11.346 mW old, 11.433 mW corrected) | route-6 at 4d8893b |
| Flops behind clock gates | at least 95% | 99.89% (synchronizers alone free) | route-6 at 4d8893b |
| SLVT share of standard cells | 35% or less | 8.20% | route-6 at 4d8893b |
| SRAM enables: none in idle, otherwise only on a lookup or write-back | as stated | 0 enables in idle; every enable a read of an op that needs the macro or its write-back two cycles later, in four runs from a drawn start | route-6 at 4d8893b, `make sram-enables` |
| Static IR drop per rail at 1.25 times full load | 3% or less | VDD 0.96%, VSS 1.21% | route-6 at 4d8893b |
| Static IR drop at full load, sign-off | 2.4% or less | 0.90% | signoff-5 at 4d8893b |
| SRAM supply shapes without a via | none | 0 of every macro | route-6 at 4d8893b, `make macro-straps` |
| Scan chains | 16, balanced within one flop, shift passes | 16 chains of 1,069 or 1,070 flops; shift simulation passes | route-6 at 4d8893b, `make scan-shift` |
| Pattern read-modify-write with the forward, one cycle | one cycle | met: the loop meets setup at SS | signoff-5 at 4d8893b |
| Die outline, the specification's goal | 83,914 um2 or less | 83,913.4 um2 | signoff-5 at 4d8893b |
| Router violations and DRC markers | none | 0 and 0 | signoff-5 at 4d8893b |

Release 1.0's power figures are those of route-5 (commit 8708271, rebuilt at 12c0d44), on the
four-state measurement that it was released with and on the corrected one (`runs/power-3.rst`).

## Status

The block is signed off at release 1.1. The layout rebuilt from a clean clone of commit 4d8893b
(route-6) passed the whole sign-off run, which recorded its figures (signoff-5, SIGNOFF PASS, 28
checks), and the release run at commit 99139b4, with the record compared and nothing pending from
the sign-off command (release-2). The design files of the two commits are the same.

Release 1.1 changed the power measurement and the clock gating. The gate-level power runs start
from a seeded two-state random state, three seeds a load, and fail on any net left unknown; the
four-state runs of release 1.0 left up to 77,956 nets unknown. The drawn start showed that the
first edge of reset could read and write SRAMs, and each SRAM enable now takes the reset. Each
counter half, the intake's wide registers and the grant output's clearing cycle have gates of
their own. The units changed are proved equal to their released versions at every output
(`make released-equiv`). Every change and its reason are in `runs/rtl-after-freeze.rst`, the
review of the gates in `doc/design_review.rst` (R5), and every attempt with its figures in
`runs/power-3.rst`. The outline is that of the freeze: die 366.498 x 228.960 um, core 364.338 x
226.800 um, 70,299 synthesized cells.

Open, none of them a failed check of the sign-off command; `tb/pending` lists the first:

- The testbench's `quarter` run now accepts one request every four cycles, and fails outside
  0.24 to 0.26 a cycle. The quarter-load figures above were measured on its former version, which
  accepted one request every three cycles, and have not been measured again on the new run.
- Quarter-load power is 38.2% of full load, inside the 40% limit but above the 37% aimed at.
  With a third of the full load's requests and 6.5% idle power, a design whose power followed the
  request rate exactly would read 37.8%. The attempts that were tried and rejected are recorded
  (a split of the bank gate, and moving the tree's delay buffers below the gates, which broke the
  skew limit).
- One mutant of the sign-off command's draw survives: the results gate held open through its
  enable. `make mutant-proof` proves, bank by bank, that the enable held at 1 changes no output.
- The SRAM views are typical only, so slack into and out of the SRAMs, power and IR drop are
  estimates.
- The direct equivalence proof from the RTL to a layout netlist does not finish; the layout
  netlist is proved against the synthesized one, which is proved against the RTL.
- The two-way bank pipeline model does not finish within five minutes, so `make model` checks one
  way.

Release 1.0 (commit 9d6fa3c) rebuilds with `make signoff` from its own commit. The sign-off lock
now also holds the testbench and its pending list, which that commit predates, so its lock check
no longer passes against today's lock.

## Building and testing

The test command is `make ci`, which `.ci/run` runs on every landing. It runs the sign-off
command's function checks (lock, design, testbench, coverage, mutants), the flow at full size
through detailed routing with a gate on router violations and negative slack, equivalence of the
synthesized and routed netlists with the RTL and of the changed units with their released
versions, the floorplan check, the strap check of every SRAM supply pin on the placed design, the
early constraint check, the four-state reset check, the scan shift through every chain and the
SRAM enable check. `.ci/run` passed all 11 steps from a clean clone of commit 4d8893b, the design
files of release 1.1.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place picture` | floorplan, grid, scan swap and placement in `build/flow/` |
| `make stitch cts route eco final` | scan chains, clock tree, routing, ECO round, final DEF and GDS |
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
