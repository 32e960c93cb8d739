# sf_slice: Colmar-SF snoop filter slice

`sf_slice` is one slice of a cluster snoop filter for a 64-core server processor. It tracks which
of a cluster's 16 cores hold each line of its share of the address space, answers every core
request with a grant, sends snoops and back-invalidations, and learns migratory sharing so that a
read soon followed by a write is granted exclusive at once. It has eight banks of 256 sets by 8
ways, each with a tag, a sharer and a pattern SRAM (24 macros placed flat), and is built in ASAP7
for a 1.4 GHz core clock (714.2 ps) at SS, 0.63 V, 100 C, with its APB registers on a 100 MHz
clock. The same layout serves the chip's 1.2 GHz grade.

Release 2.0 (commit fc153da) is a new implementation for the 1.4 GHz grade. It holds release 1.2's function in the
RTL, with MIG_MASK at 0x034 and ID 0x0000185F, and keeps release 1.2's outline, ports, pin placement
and pin order, so the block drops into the chip's floorplan unchanged. Two paths were retimed for
the faster clock (the migratory permission and the victim buffer's entry state), hold delay was
moved off the SRAM write-data pins, and 125 spare-cell groups were placed for later metal-only
changes. Earlier releases stay buildable from their own commits with the lock that they were signed
off under: release 1.2 is commit 983e014 (release run at 1eb094e), release 1.1 commit 99139b4 and
release 1.0 commit 9d6fa3c.

![Layout of sf_slice release 2.0, 366.5 x 229.0 um, spare cells in green](doc/sf_slice_layout.png)

## Targets and results

The release 2.0 column comes from one build that began with an empty build folder: the flow's
final layout (route-7, `runs/route-7.rst`), the project's scripts on its final database, and the
sign-off command's whole run on it (signoff-8). The 1.2 GHz figures of the same layout are the
sign-off command's timing checks with release 1.2's constraints and budgets (`make
slow-grade-timing`, timing-1p2g), which are no sign-off. Power ratios are the worst of three
seeds of the simulator's two-state random start.

| Target | Specification at 1.4 GHz | Release 1.2 (ECO layout, 1.2 GHz) | Release 2.0 (route-7) | Release 2.0 at 1.2 GHz | Run |
|---|---|---|---|---|---|
| Throughput, uniformly hashed requests | at least 0.99 per cycle | 0.9943 | 0.9943 | | testbench `workload`, signoff-8 |
| Request accepted to grant, no contention | 8 cycles or fewer | 6 | 6 | | testbench `latency`, signoff-8 |
| Setup slack, func, SS / FF | not negative | +4.1 / +199.7 ps at 833.3 ps | +29.1 / +163.7 ps at 714.2 ps | +104.5 / +222.8 ps at 833.3 ps | signoff-8, timing-1p2g |
| Hold slack, func and shift, SS / FF | not negative | +21.1 / +7.2 ps | +23.3 / +8.5 ps | +23.3 / +8.5 ps | signoff-8, timing-1p2g |
| Clock insertion delay, SS / FF, latest sink | 380 ps or less | 295.0 / 182.4 ps | 314.5 / 197.1 ps | | final clock report, `make signoff` |
| Clock skew, SS / FF, SRAM clock pins included | 60 ps or less | 52.5 / 31.2 ps | 56.3 / 31.3 ps | | final clock report, `make signoff` |
| Idle over full-load standard-cell power | 15% or less | 6.6% | 6.7% | | power runs at 714.2 ps, `make signoff` |
| Quarter-load over full-load standard-cell power, one request in four cycles | 40% or less | 29.9% | 29.9% | | power runs at 714.2 ps, `make signoff` |
| Quarter-load and full-load standard-cell power | no limit | 3.248 and 10.852 mW | 3.825 and 12.772 mW | | power runs at 714.2 ps, `make signoff` |
| Flops behind clock gates | at least 95% | 99.90% | 99.90% (spare flops left out; 99.88% with them) | | `make signoff` |
| SLVT share of standard cells | 35% or less | 10.15% | 8.08% (spare cells left out) | | `make signoff` |
| SRAM enables: none in idle, otherwise only on a lookup or write-back | as stated | passes, 0 enables in idle | passes, 0 enables in idle | | `make sram-enables`, `make signoff` |
| Static IR drop per rail at 1.25 times full load | 3% or less | VDD 0.96%, VSS 1.21% (1.2 GHz macro power) | VDD 1.09%, VSS 1.42% (7.0, 4.08, 2.33 mW macros) | | `make signoff` |
| Static IR drop at full load, sign-off | 2.4% or less | 0.90% | 1.15% (VSS), 0.92% (VDD) | | signoff-8 |
| SRAM supply shapes without a via | none | 0 of every macro | 0 of every macro | | `make macro-straps`, `make signoff` |
| Scan chains | 16, balanced within one flop, shift passes | 16 chains of 1,072 or 1,073 flops; shift passes | 16 chains of 1,074 or 1,075 flops; shift passes | | `make scan-shift`, `make signoff` |
| Pattern read-modify-write with the forward | one cycle | met | met: the loop meets setup at SS | | signoff-8 |
| Die outline, the specification's goal | 83,914 um2 or less | 83,913.4 um2 | 83,913.4 um2, pins and order those of release 1.2 | | signoff-8, `make check-floorplan` |
| Router violations and DRC markers | none | 0 and 0 | 0 and 0 | | signoff-8, release-4 |
| Spare cells, about 1% of standard-cell area, within about 40 um of all logic | as stated | none | 125 groups, 1.14%, 38.2 um | | `make spare-cells` |

## Status

Release 2.0 is signed off at 1.4 GHz. Route-7, built from an empty build folder, gave SIGNOFF PASS
in the sign-off command's whole run with the record (signoff-8), and the release run at fc153da
passed with nothing pending and the record compared (release-4). `make handoff` made the hand-off
package from the same clean commit. The build began as a clean clone of 4ac265c and was brought
to fc153da in the same folder, through commits that rebuilt no layout stage, as release-4 records.
The same layout meets release 1.2's constraints and budgets at 1.2 GHz in the sign-off command's
timing checks (timing-1p2g).

Release 1.2's layout, timed at 714.2 ps, missed on 1,333 endpoints, and three changes closed it,
all recorded in `runs/speed-1.rst`. The migratory permission MIG_EN AND MIG_MASK[c] is taken at
the CMP to UPD edge with copies of THRESHOLD and the inject bits, so that no UPD path starts at the
register block 400 um away (placement from -98.6 ns to -0.3 ns of total negative slack). The
victim buffer's entry state no longer waits for the fill decision. Hold delay into the SRAMs goes
on the short branches and not at the write-data pins, which took those pins from 0 to 50 ps of
setup slack back to 75 to 150 ps. The flow now times its routed stages on their SPEF read back,
as sign-off does, and its ECO round mends hold on that SPEF before it repairs.

Open, none of them a failed check of the sign-off command:

- The skew at SS is 56.3 ps against the specification's 60 ps, with the SRAM clock pins and the
  spare flops counted; route-6 had 43.5 ps.
- Mutants of the sign-off command's draw survived signoff-8 (13 and 109) and the release run (13,
  101 and 109): a results gate's test enable inverted or its enable held at 1, and an entry-state
  gate held open. Each leaves a clock gate open and changes no output, which `make mutant-proof`
  proves for every bank.
- The SRAM views are typical only, so slack into and out of the SRAMs, power and IR drop are
  estimates.
- The direct equivalence proof from the RTL to a layout netlist does not finish; the layout
  netlist is proved against the synthesized one, which is proved against the RTL.
- The two-way bank pipeline model does not finish within five minutes, so `make model` checks one
  way.
- The func constraints time the idle scan ports at half the core cycle. At 714.2 ps the routed
  stage leaves one of them a few picoseconds short on some placements, and the ECO round mends it.

The sign-off lock now holds the 1.2 GHz and 1.4 GHz limits, release 1.2's testbench and its cases,
and a bench pending list whose one row lets any item be listed; release 2.0 lists none
(`signoff/pending` does not exist). RTL and constraints are no longer locked.

## Building and testing

The test command is `make ci`, which `.ci/run` runs on every landing. It runs the sign-off
command's function checks (lock, design, testbench, coverage, mutants) on `sf_slice_1p4g`, the
flow at full size through detailed routing and its ECO round with a gate on router violations and
negative slack, equivalence of the synthesized and routed netlists with the RTL and of two units
with their released versions, the floorplan check against release 1.2's pin table, the spare-cell
check, the strap check of every SRAM supply pin, the early constraint check, the four-state reset
check, the scan shift through every chain, the SRAM enable check and the quarter run's refusal
at its former spacing. The whole sign-off run, the power and drop figures and the hand-off package
are outside CI, and `make signoff` and `make handoff` make them.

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
| `make signoff` | the final layout, the project's scripts on it and the whole sign-off run of `sf_slice_1p4g` |
| `make slow-grade-timing` | the sign-off command's timing checks of `sf_slice` (1.2 GHz) on the same layout |
| `make handoff` | the hand-off package in `build/handoff/` with its manifest |

`make signoff SIGNOFF_FLAGS="--record -j 8"` renews `runs/signoff.csv`, and
`signoff run signoff/sf_slice_1p4g.toml --release` then judges the release. A stage is rebuilt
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
