# GKR sumcheck prover tile

This repository holds the implementation of a GKR sumcheck prover tile in
ASAP7 at 1.125 GHz. The tile runs the prover's side of every sumcheck round
of one data-parallel GKR layer over GF(2^64), with output gates of the kinds
NONE, PASS, ADD and MUL: it holds up to 8,192 per-copy gate values in 16
lanes, returns each round's three evaluations on a 256-bit result port and
takes each challenge from the neighboring transcript engine on a 64-bit
challenge port. It is built in two levels: the partition `gkr_partition`
(four lanes, eight 256x128 SRAMs) is hardened once and placed four times,
and the top `gkr_tile` holds the round sequencer, the wiring predicate unit
with five SRAMs, the reductions, the ports and an AXI4-Lite register file.

<img src="doc/images/tile.png" alt="Routed tile: four partitions around the top's spine" width="480">

The routed tile of release run R14, drawn from its DEF by
`flow/common/picture.tcl`, with the partitions by their abstract. The
[plan of the tile](doc/images/tile_plan.png) colours the top's registers
by unit around the five spine SRAMs, and the
[plan of the partition](doc/images/partition_plan.png) shows its banks,
lane regions and port bands (`make doc-pictures` on R14's layouts).

## Targets and results

Every figure comes from release run R14: `make THREADS=8 signoff
SIGNOFF_FLAGS=--record` from a clean clone at commit `a93a3cd`
([record](runs/r14_hold.rst), section 7; verdict lines in
[runs/excerpts](runs/excerpts)). "Sign-off" is the installed `signoff`
command, "own" one of the project's own checks in `make own-checks`, and
"bench" the sign-off command's run of the tile testbench. A row that
names another run gives that run.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Partition setup, func, shift, capture at SS | slack >= 0 | +67.1 ps (func); +4,699 ps (shift, capture) | sign-off | met |
| Partition hold, all modes and corners | slack >= 0 | +9.2 ps (FF) | sign-off | met |
| Tile setup, all modes at SS | slack >= 0 | +23.7 ps (func); +333.9 ps (shift, capture) | sign-off | met |
| Tile hold, all modes and corners | slack >= 0 | +8.9 ps (FF) | sign-off | met |
| Skew at port registers | sign-off's bar (44.4 ps at the tile) | 5.4 ps partition, 16.4 ps tile | sign-off | met |
| Copy round over full banks (every input feeding one gate, half MUL) | <= 1,060 cycles | 1,045 cycles | bench | met |
| Copy round, constant-width half-MUL layer | reported | 1,813 cycles | bench | no limit |
| Last bank read to result register | <= 14 cycles | 12 cycles, the result budget's longest count in the workload run; asserted in every bench run, and `make result-bound-check` sees it fire with three more stages | bench, own | met |
| Challenge port to lane multipliers | <= 5 cycles | 3 cycles to every lane's r register, the multiplier's challenge operand, asserted in every bench run (3 cycles to the partitions' ch port and 2 inside; `make challenge-bound-check` sees each part fire) | bench, own | met |
| Partition cells (requirement's estimate) | about 27,000 | 37,348 synthesized, 43,523 placed | sign-off | off plan |
| Top cells (requirement's estimate) | about 17,000 | 36,003 synthesized, 53,573 placed | sign-off | off plan |
| Cells of the tile, all levels | about 125,000 | 185,348 synthesized, 227,665 placed | sign-off | off plan |
| Partition outline (RTL freeze) | <= 32,218.5 um2 | 213.084 x 151.20 um, 32,218.3 um2 | sign-off, goals | met |
| Tile outline (RTL freeze) | <= 166,152 um2 | 530.496 x 313.2 um, 166,151.3 um2, 1.69:1 | sign-off, goals | met |
| SRAMs | 37 | 37 (32 in the partitions, 5 at the top) | sign-off, macros | met |
| Partition utilization at RTL freeze | 53% | 52.7% of a 212.0 x 151.2 um core with the synthesized cells; 56.8% placed and routed | flow, sign-off | met |
| Channel between partitions | <= 12 um | 10.8 um west and east | own (`make tile-check`) | met |
| SLVT share | <= 32% of cells | 3.07% partition, 4.36% tile with its partitions (final netlists) | own | met |
| Static IR drop, partition, sustained workload | <= 0.4% | 0.24% VDD, 0.24% VSS (estimate: SRAMs at their typical Liberty power, above the requirement's figures, so on the safe side) | sign-off | met |
| Static IR drop, top, sustained workload | <= 2.0% | 1.21% VDD, 0.87% VSS (estimate, as above) | sign-off | met |
| Static IR drop, worst shift slot | <= 0.4% partition, 2.0% top | partition bound 0.097% VDD, 0.113% VSS; top bound 1.48% VDD, 1.27% VSS | own bound (sign-off refuses the window) | met by own bound; tool row open |
| DRC and LVS, both levels | no violation | 0 violations, LVS pass at both levels | sign-off | met |
| Scan chains within 10% of each other | 10% | 997 to 998 (partition), 960 to 961 (top) | flow | met |
| Scan shift through every chain | every bit in order | 8 partition chains, 9 top chains pass on the final netlists | own | met |
| Gate-level simulation | pass | 24 of 24 at each level | sign-off | met |
| Mutants caught | 85% of all, 70% of control | partition 30 of 30, 19 of 20; tile 28 of 30, 19 of 20 | sign-off | met |
| Coverage, lines and branches | 90% | partition 100%, 100%; tile 99.9%, 99.9% | sign-off | met |
| Flat timing across the hierarchy, every path and port | slack >= 0 | paths between registers and macros: setup +32.0 ps, hold +9.4 ps; port paths: setup +21.1 ps, hold +12.2 ps (six mode and corner sessions; `make flat-timing-selftest` sees the port check fail) | own | met |
| Tile and partition Liberty against the layout's timing | within 3 ps or 1% | tile: 120 functional arcs, 144 shift and 204 capture arcs at three corners, none more than 1.39 ps off; partition: 60 arcs, none more than 0.41 ps off | own (`make handoff`) | met |

## Release 1.2

Release 1.2 is commit `a93a3cd`. It keeps the function, the netlists from
synthesis and the outline of release 1.1, and takes out the hold repair
that no path needed. Each partition carried 8,886 hold buffers in R13; the
classes of [the hold record](runs/r14_hold.rst) (sections 1 to 5) traced
them to a 20 ps margin that answered a reading long since explained, to
bank clocks that the search could not bring ahead of the registers (lane
3's banks were clocked 84 ps late), and to input hold budgets that
assumed the top launches its data at the partition's clock edge. The
changes:

- the partition repairs hold to 10 ps (the partition alone and the tile's
  flat timing read the same worst hold inside it), the top to 5 ps before
  routing and 8 ps in the routed ECO (its final hold read 1.2 ps above
  sign-off): the scan shift buffers went from 5,253 to 986 a partition
  and from 1,782 to 1,306 at the top;
- the bank clocks may be fed from any net of the free tree, and are aimed
  80 ps ahead of the registers' mean, which the root net brings them to
  within 18 to 50 ps: the bank input buffers went from 1,466 to 42;
- the partition's data inputs take 30 ps of the top's launch and wires
  for hold (the top delivers 48 ps and more in functional mode in flat
  timing), and the top delays u_part0's inputs in the test modes, where
  only u_part0 shares the top's slot clock: the input buffers went from
  1,959 to 696 a partition, and the top's buffers into the partitions
  from 517 to 1,811. The three changes were tried together (trial T11),
  so these gains are split by class, not by trial;
- findings of the review of release 1.1 (design review, L1 to L5): the
  own flat timing times the port paths as sign-off does and judges them;
  the challenge bound is an RTL assertion in every bench run; each
  functional scene of the layout stages cuts its output budgets by its
  own clock gap; the hand-off carries timing views of shift and capture;
  partition mutant 102 is proved equivalent (`make
  lane-write-address-proof`).

The following table compares release 1.1 (R13) and release 1.2 (R14) at
each level. Power is sign-off's figure on the sustained workload at the
typical corner; the tile's includes its partitions.

| Figure | Partition R13 | Partition R14 | Top R13 | Top R14 |
|---|---|---|---|---|
| Hold buffers | 8,886 | 1,728 | 6,198 | 6,179 |
| of which scan shift paths | 5,253 | 986 | 1,782 | 1,306 |
| of which inputs from ports | 1,959 | 696 | 1,158 | 1,240 |
| of which bank or SRAM inputs | 1,466 | 42 | 76 | 115 |
| of which partition outputs | n/a | n/a | 2,398 | 1,412 |
| of which inputs of the partitions | n/a | n/a | 517 | 1,811 |
| Placed cells | 50,705 | 43,523 | 53,702 | 53,573 |
| Standard-cell area | 7,385.2 um2 | 6,829.3 um2 | 7,622.9 um2 | 7,624.1 um2 |
| Power (leakage) | 51.20 mW (1.084) | 50.81 mW (1.083) | 239.03 mW (0.738) | 237.51 mW (0.754) |
| Setup, func SS | +58.7 ps | +67.1 ps | +26.3 ps | +23.7 ps |
| Hold, FF | +14.7 ps | +9.2 ps | +13.8 ps | +8.9 ps |
| IR drop, VDD and VSS | 0.23%, 0.23% | 0.24%, 0.24% | 1.41%, 0.90% | 1.21%, 0.87% |

The tile with its four partitions went from 41,742 hold buffers to 13,091
and from 256,522 placed cells to 227,665; its standard cells from 37,164
to 34,941 um2. The top's own count barely moved: its inputs from the chip
keep the interface's budget of -min 0, the partitions' outputs reach top
registers clocked about 55 ps after the partitions' own at the fast
corner, and the top now carries u_part0's test-mode input delay, which
the four partition copies carried before (hold record, section 5).

From a clean clone at `a93a3cd` with an empty build folder (run R14):

- `make THREADS=8 signoff SIGNOFF_FLAGS=--record` gave **SIGNOFF PASS
  gkr_partition** (28 checks passed, the outline goal among them) and
  **SIGNOFF PASS gkr_tile** (30 passed, the goals on the outline and the
  copy round among them), and the own checks all passed: scan shift
  through the 8 partition and 9 top chains, SLVT share, flat timing with
  the port paths judged and its self-test, the four-state reset check, the
  slot clocks, the partition bench (two seeds), the challenge budget's
  self-test, the four proofs and the worst shift slot's bounds at both
  levels ([excerpt](runs/excerpts/r14_own_checks.txt));
- `make THREADS=8 handoff` built every view, the test modes' views among
  them, and every check passed; `make handoff-selftest` saw each check
  fail on its corrupted input ([excerpt](runs/excerpts/r14_handoff.txt));
- `signoff run --release` at each level in the same clone, once the
  figures were recorded: **SIGNOFF PASS gkr_partition** (29 passed, the
  record check among them) and **SIGNOFF PASS gkr_tile** (31 passed), with
  the tool row below still in `signoff/pending`, whose key is the
  project's own ([partition](runs/excerpts/r14_partition_release.txt),
  [tile](runs/excerpts/r14_tile_release.txt)).

The layouts of R14 equal those of trial T11 in the working build, file
for file. Release 1.1 stays buildable from its commit `ad5a6f4` (run R13,
runs/r13_release.rst), and release 1.0 from `b535931` (run R12).

To rebuild, clone the repository, link or make an empty `build/`, and run
`make THREADS=8 signoff` and then `make THREADS=8 handoff` (R14 took
just under two hours for the first, on 15 cores shared with other runs). The
sign-off command's records land in build/signoff, the views in
build/handoff.

Open, in `signoff/pending` or here:

- the worst shift slot's IR drop through the sign-off command (tool row):
  it refuses a power window that holds no whole cycle of the 10 ns shift
  clock, and so slot 0's 2.5 ns quarter ('the workload's window, 1216.24
  to 1218.74 ns, holds no whole cycle', again with version 1.6d on
  release 1.2's partition layout on 2026-12-27). The own bound stands in,
  four times the drop over one whole slot period (figures in the table
  above);
- the cell counts are off the requirement's estimate: 37,348 a partition
  and 36,003 at the top, 185,348 in all against about 125,000
  (Specification, section 1, gives the cells of every unit). Nothing was
  taken out of the design to meet the count;
- mutants that survive the sign-off mutant runs, each with its proof or
  check: partition 102 (a lane's write address load inverted; equivalent
  under the BIND pair rule and the load spacing, `make
  lane-write-address-proof`); tile 7 (the slot-1 clock gate's enable stuck
  at 1, caught by `make slot-clocks` in the own checks, which the
  sign-off mutant runs do not run), 23 (a doubling table's base address
  bit 7 stuck at 0, equivalent: `make source-base-proof`) and 93 (a lane's
  a0 m register loaded by other operations too, equivalent under the
  operation spacing rules: `make lane-a0m-proof`).
  The partition's release run, which does not count the partition bench,
  also leaves mutant 90 (lane 1's write_valid kept through reset) among
  the control mutants, 18 of 20 in R13 and R14; the normal sign-off run,
  which counts that bench, catches it (19 of 20).

Weaknesses found along the way and not closed:

- The IR and power figures rest on the SRAMs' typical-only Liberty, which
  sign-off uses with no power set per macro. It gives each SRAM more than
  the requirement's estimates (3.17 mW a bank on the workload against
  3.0 mW), so the drops are on the safe side of them.
- The partition's input hold budget of 30 ps is not what the top delivers
  at every pin: at u_part0 in the test modes the load inputs get 5.4 ps
  (flat timing of T11, the layout of R14). The flat timing still meets
  hold there, and judges it in every release, but the budget and the
  top's delivery disagree on those pins.
- The partition's input registers sit on the free clock tree about 29 ps
  after the lanes' gated trees, where the input budgets count from, and
  the repairs before and after routing each add a whole buffer; the
  partition's 696 input buffers and 986 scan shift buffers mostly serve
  paths that would meet hold at zero margin without them.
- The top's classes that stay (hold record, section 5): the chip's inputs
  at -min 0, the partitions' outputs captured about 55 ps late at the
  fast corner, and u_part0's test-mode inputs. Clocking the partitions
  later was not tried.
- The challenge bound is checked in two parts at the partition boundary,
  and the partition's 2 cycles have no slack, so a register added inside
  the partition fails the check while the whole path would still be 4
  cycles. The multiplier's operand register takes the challenge from r at
  the round's first BIND, 6 cycles after the transfer.
- The own flat timing's port figures differ from sign-off's by up to 35 ps
  on single ports from the extraction, by up to 28 ps where a partition's
  netlist stands in for its timing view, and by 31.2 ps on the test
  modes' falling-edge input launches, whose cause is not known
  (runs/flat_ports.rst).
- The test views relate every arc to test_clk and cannot carry the slot
  clocks' phases; the LEF gives the supply as strap ends, not as bump
  pads (Integration notes, section 9).
- The constant-width copy round reads 1,813 cycles in the sign-off bench
  and 1,621 under the project's simulator with the same seed (the bench's
  workload run at commit `8b91619`, on 2026-12-27): the layer's random
  stream differs between the two simulators, while the full-bank figure,
  1,045, is the same under both.
- The c = 5 round length in the Interface comes from a bench probe that
  was taken out (the sign-off design check refuses a bench that reaches
  inside the design); the round-length formula of Microarchitecture,
  section 4.6, gives 1,044 cycles against the measured 1,045.
- The top's memory roles differ from the plan's in three places
  (Specification, section 4), and a layer with no MUL gate still runs the
  16 passes of the K* formation.
- The bench cannot see bank reads: the 14-cycle result bound and the
  challenge bound are RTL assertions in every bench run, and the reset
  aims in K* formation and in BIND writes are set by cycle counts.
- The partition grid's doubled M2 to M5 stacks raised the DRC markers of
  the rules that stock blocks break too, which sign-off does not judge,
  from 25,361 to 40,244 (R14).
- Layout runs repeat exactly only at the thread count that their stamps
  hold, since the stamps hold the router's command with its thread count.

## Use

The test command, which CI runs, is

    make ci

It runs three parts side by side: the sign-off command's lock, design,
bench and mutant checks (`ci-function`); the partition through placement
with its floorplan check, its proof against the RTL and its early
sign-off, the tile's early sign-off on its synthesized netlist, the
four-state reset check, the slot clock check, the four proofs (reset
release, the lane's a0 m load, the lane's held write address, the
doubling source base), the challenge budget's self-test, the shift-slot
bound's self-test and the partition bench (`ci-layout`); and coverage
(`ci-coverage`). `.ci/run` installs what it uses and calls it. Its last
run, from a clean clone at commit `e81d835` in a shell with only PATH and
an empty HOME, passed all three parts in 906 s; the commits after it
change documents, run records, the recorded figures and the tools'
README only.

`make signoff` builds both levels from a clean checkout to GDS, runs the
whole sign-off, partition first, and then the project's own checks on the
final layouts (`make own-checks`); it fails if any of them fails.
`make handoff` builds the views for chip integration into build/handoff
with their checks (`make handoff-selftest` feeds each check a bad input);
the [integration notes](doc/integration.rst) list them.

The project needs the installed `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), and the synthesis, layout, simulation
and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), with sby and z3 for the proofs.
Layout runs take `THREADS=8`: the stages' stamps hold the thread count, so
a build folder is reused only at the count that built it.

## Documents

- [Specification](doc/specification.rst): plan, floorplan, clocking, budgets
- [Interface](doc/interface.rst): ports, transfers, registers, resets
- [Microarchitecture](doc/microarchitecture.rst): partition contract, lane
  operations, layer sequence
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
- [Runs](runs/index.rst)
