# sf_slice: Colmar-SF snoop filter slice

`sf_slice` is one slice of a cluster snoop filter for a 64-core server processor. It tracks which
of a cluster's 16 cores hold each line of its share of the address space, answers every core
request with a grant, sends snoops and back-invalidations, and learns migratory sharing so that a
read soon followed by a write is granted exclusive at once. It has eight banks of 256 sets by 8
ways, each with a tag, a sharer and a pattern SRAM (24 macros placed flat), and is built in ASAP7
for a 1.4 GHz core clock (714.2 ps) at SS, 0.63 V, 100 C, with its APB registers on a 100 MHz
clock. The same layout serves the chip's 1.2 GHz grade.

Release 3.0 (commit @COMMIT@) is a new base-layer release of the 1.4 GHz slice in a compact
outline. The die shrinks from 366.498 x 228.960 um (83,914 um2) to 347.328 x 217.080 um (75,398
um2), 8,516 um2 less per slice and 0.545 mm2 less for the chip's 64 slices. The three-high macro
columns of release 2.x no longer fit, so the macros stand in two tiers of ten columns: each bank
pair's tag and sharer RAMs face one of four logic channels, and the pattern RAMs face a routing
channel behind a sharer column. A surplus snoop response in the cycle right after the last one due
is now dropped and counted in CNT_DROPPED (design review R8-5, commit 1c7598c); every other unit is
proved equal to release 2.1's. The SRAMs are clocked at the early end of their bank's register
arrivals, which took the delay and hold cells from 7,869 to @DELAY@. Release 2.1 (commit 57b03fa,
a metal-only stepping of release 2.0) and release 2.0 (commit fc153da, route-7) stay buildable from
their commits, as do releases 1.2 (983e014), 1.1 (99139b4) and 1.0 (9d6fa3c).

![Layout of sf_slice release 3.0, 347.3 x 217.1 um: 24 SRAM macros in two tiers of ten columns, with the spare cells marked](doc/sf_slice_layout.png)

@STATUS_LINE@

## Targets and results

The release 3.0 column comes from one build of a clean clone of commit @CLONE@ with an empty
build folder: `make signoff SIGNOFF_FLAGS="--record -j 8"` built the layout (route-8), ran the
project's scripts on it and the sign-off command's whole run of `sf_slice_compact` (signoff-10).
The release 2.1 column is signoff-9 on release 2.1's ECO layout and route-7. Power ratios are the
worst of three seeds of the simulator's two-state random start.

@TABLE@

## Status

@STATUS@

Open:

@OPEN@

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
