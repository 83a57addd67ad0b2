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

![Routed tile: four partitions around the top's spine](doc/images/tile.png)

The picture is the routed tile of run T9, drawn from its DEF by
`flow/common/picture.tcl`, with the partitions shown by their abstract.
The [plan of the tile](doc/images/tile_plan.png) colours the top's
registers by unit around the five spine SRAMs, and the
[plan of the partition](doc/images/partition_plan.png) shows its banks,
lane regions and port bands (both from `make doc-pictures`, on T9's and
R7's layouts).

**Status: second revision, not yet signed off as a whole.** The tile now
proves layers with product gates (MUL), which the first revision could
not. That change reopened the RTL freeze of commit `e3d743b`; the second
revision's RTL freeze is declared at commit `1408bae`. No `make signoff`
from a clean clone has yet run to its end on it: the four release runs R4
to R7 each stopped on a fault of the tile's flow, which the commits after
them fix (runs/r4_release.rst). The figures below come from run R7's
partition (layout built from an empty folder at `a8a94ef`, whole
sign-off ended in SIGNOFF FAIL on gatesim and record only) and run T9, the tile's layout from R7's
partition with the flow of commit `823418f` (whole sign-off
not finished at landing; every check that had reported passed but power and IR, which could not read the partition run), and the project's own checks on T9's layouts. The
first revision was signed off at both levels in release run R3
(commit `15f8dd0`).

## Targets and results

Each target is given below with its measured figure and the run that gave
it. "bench" means the sign-off bench check of the tile testbench.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Partition setup, func, shift, capture at SS | slack >= 0 | +60.8 ps | R7 | met |
| Partition hold, all modes, all corners | slack >= 0 | +9.9 ps | R7 | met |
| Tile setup, all modes at SS | slack >= 0 | +38.0 ps (func, SS, rst_n to challenge_ready); shift and capture +301.6 ps | T9 | met |
| Tile hold, all modes and corners | slack >= 0 | +2.8 ps (func, FF, load_data[14] to the load port); shift and capture +13.4 ps | T9 | met |
| Copy round over full banks (every input feeding one gate, half MUL) | <= 1,060 cycles | 1,045 cycles | bench (R7) | met |
| Copy round, constant-width half-MUL layer | reported | 1,813 cycles | bench (R7) | no limit |
| Last bank read to result register | <= 14 cycles | 12 cycles with a PRODUCT last, asserted in every bench run | bench | met |
| Challenge port to lane multipliers | <= 5 cycles | 3 cycles | smoke bench | met |
| Partition cells (requirement's estimate) | about 27,000 | 37,356 synthesized | R7 | off plan |
| Top cells (requirement's estimate) | about 17,000 | 36,026 synthesized | R7 | off plan |
| Partition utilization at RTL freeze | 53% | 52.7% (core 212.0 x 151.2 um) | R7 | met |
| Tile aspect ratio | about 1.7:1 | 530.5 x 313.2 um, 1.69:1 | T9 | met |
| Channel between partitions | <= 12 um | 10.8 um | T9 | met |
| SLVT share | <= 32% of cells | 2.94% partition, 5.28% tile with its partitions (final netlists) | own check on T9 | met |
| Static IR drop, partition, sustained workload | <= 0.4% | 0.231% VDD, 0.233% VSS (estimate, typical-only SRAM model) | R7 | met |
| Static IR drop, top, sustained workload | <= 2.0% | not measured: the sign-off run could not read the partition run (see below) | T9 | open |
| Static IR drop, worst shift slot | <= 0.4% partition, 2.0% top | partition bound 0.095% VDD, 0.114% VSS (own bound from a whole slot period); top not finished at landing | own check on T9 | partition met by own bound; tool row open |
| DRC and LVS, both levels | no class beyond a stock block's | partition pass (R7); tile LVS pass, DRC not finished at landing (T9) | R7, T9 | partition met; tile open |
| Scan chains within 10% of each other | 10% | 997 to 998 (partition), 958 to 959 (top) | R7, T9 | met |
| Scan shift through every chain | every bit in order | 8 partition chains, 9 top chains pass (final netlists) | own check on T9 | met |
| Gate-level simulation | pass | partition: 0 of 24 in R7, on an assertion of the top's RTL that judged before the reset (fixed in `cc84c2a`, simulation only); tile 24 of 24 | R7, T9 | tile met; partition open |
| Mutants caught | 85% of all, 70% of control | partition 30 of 30, 19 of 20; tile 27 of 30, 19 of 20 | R7; CI at `3eda434` | met |
| Coverage, lines and branches | 90% | partition 100%, 100%; tile pass (at least 90%) | R7, T9 | met |
| Flat timing across the hierarchy, paths between registers and macros | slack >= 0 | setup met; hold -1.2 ps in shift and capture on 213 scan paths inside the partitions (one register's output straight into the next one's scan input), which the partition's own sign-off meets | own check on T9 | missed |

## What is closed and what is open

RTL freeze of the second revision is declared at commit `1408bae`. It
reopened the first revision's freeze of `e3d743b`, because the tile could
not prove layers with product gates (design review, case C2 and finding
R11). One later RTL change touches only simulation-only checks, which
synthesis does not read: `cc84c2a` (the predicate unit's schedule checks
wait for a core reset, as run R7's gate-level runs asked). At the freeze,
53% utilization gives the partition a die of 213.084 x 151.20 um
(32,218 um2) and a core of 212.004 x 151.20 um (32,055 um2), at 52.7%
(run R7). The tile is 530.496 x 313.2 um (166,151 um2, run T9).

Closed:

- the second revision's function: specification (Interface, sections 1
  to 3; Specification, sections 2, 4 and 8; Microarchitecture, sections 3
  and 4), reference model from the multilinear extensions, RTL, and the
  testbench with the verifier's checks of every round, every gate kind
  and mix, chained layers with two claims, corrupted beats that must be
  rejected, and resets in every new phase and during BIND writes; the
  sign-off bench passes its 12 runs (R7), with copy_round_cycles 1,045;
- the partition's layout and sign-off at the second revision (R7, built
  from an empty folder): setup +60.8 ps, hold +9.9 ps, IR drop 0.231% and
  0.233% against 0.4% with the new grid (M5 straps every 2.7 um, run P10),
  DRC, LVS, equivalence, mutants and coverage pass. Its whole run ended
  in SIGNOFF FAIL on two checks only: gatesim (0 of 24, on the top RTL assertion that `cc84c2a` fixes) and record (the recorded figures were the first revision's); a second whole run with `--record` at `cc84c2a` had passed every check that had reported when this commit landed;
- the flow: u_part0's shift hold pins are found on the layout being built
  (no committed list), the partition grid at the drop's hot spots, the
  spine widened to 100 um for the larger top, and `make handoff` with a
  check for each view;
- the project's own checks on T9's layouts: scan shift through all 8
  partition and 9 top chains, SLVT share, four-state reset, slot clocks
  in test mode (which also catches the tile's slot-1 clock gate stuck on,
  the surviving mutant 7), the partition bench (two seeds), the reset
  release proof and the partition's worst-shift-slot bound (0.095% VDD, 0.114% VSS against 0.4%).

Open (the rows of `signoff/pending` and the items below):

- no `make signoff` from a clean clone has run to its end on the second
  revision (runs R4 to R7 in runs/r4_release.rst), so neither level is
  signed off at this commit; the next release run is the first;
- the tile's whole sign-off on T9's layout (run at `823418f` against R7's
  partition run) had passed lock, rebuilt, placement, size, structure,
  design, grid, crossings, equivalence, parasitics, electrical, slack
  (setup +38.0 ps, hold +2.8 ps), corners, LVS, bench, macros, rtl,
  coverage, routing and gate-level simulation (24 of 24) when this
  commit landed. Power and IR stopped with "there is no file
  build/signoff/gkr_partition/report.json", because the partition's run
  was linked into T9's build folder rather than run there; mutants, DRC
  and levels had not reported.
  The tile's IR drop of the second revision is therefore not measured;
- flat timing across the hierarchy: hold -1.2 ps in shift and capture
  on 213 scan paths inside the partitions, where one register's output
  feeds the next one's scan input directly. The partition's own sign-off
  meets them; read flat with the top's clock tree they lose a little more
  than the partition's hold margin holds. The partition needs more hold
  margin on its scan paths, which needs its layout and sign-off again;
- the worst shift slot's IR drop through the sign-off command (tool row):
  it refuses a power window shorter than a whole cycle of the slot clock,
  so the project's own bound stands in (partition 0.095% VDD and 0.114% VSS on T9's layouts; the tile's bound had not finished at landing, and its last figures, 1.44% and 1.79%, are the first revision's (R3));
- the cell counts are off the requirements' estimate: 37,356 a partition
  and 36,026 at the top, 185,450 in all against 125,000 (Specification,
  section 1, with the cells of every unit);
- mutants that survive: partition 102 (a lane's write address load
  inverted, which no legal BIND pair can show, since the cycle before has
  loaded the same address); tile 2 (ROUND_CYCLES bit 0 stuck at 1, which
  both measured figures, 1,045 and 1,813, leave unchanged because they
  are odd), 7 (caught by `make slot-clocks`, which the sign-off mutant
  runs do not run), 23 (a doubling table's base address bit 7 stuck at 0;
  not analysed yet) and 93 (a lane's a0 m register loaded by other
  operations too, which the spacing rules make harmless; not proved);
- the router's own timer reads the resets' port-to-port paths about
  70 ps below sign-off (rst_n to challenge_ready -34.2 ps in T9's flow).
  A change that counted the outputs from the reference register's late
  arrival was tried and taken back (runs/t8_ports_hold_pins.rst,
  section 3): the repair stages read that arrival before their clock
  wires had parasitics.

Weaknesses found along the way and not closed:

- The IR and power figures rest on the SRAMs' typical-only Liberty and
  the requirement's power estimates for them.
- The top's memory roles differ from the plan's in three places
  (Specification, section 4): F is built once, the MUL gates are
  compacted, and the suffix tables sit in u_gate_gather.
- A layer with no MUL gate still runs the 16 passes of the K* formation.
- The bench cannot see bank reads; the 14-cycle result bound is an RTL
  assertion in every run. Its reset aims in K* formation and in BIND
  writes are set by cycle counts.
- The tile Liberty of the hand-off covers functional mode only.
- The partition grid's doubled M2 to M5 stacks raised the markers of the
  rules that stock blocks break too from 25,361 to 39,069 (not judged).

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
partition through placement with its floorplan check, its proof against
the RTL and its early sign-off, the tile's early sign-off on its
synthesized netlist, the four-state reset check, the slot clock check, the
reset release proof, the shift-slot bound's self-test, the partition bench
and coverage. Its last runs took 28 and 50 minutes on a machine shared with
sign-off runs, against an aim of about 20; the tile bench's build alone
takes about 16.
`make signoff` builds both levels from a clean checkout to GDS, runs
the whole sign-off, partition first, and then the project's own checks
on the final layouts (`make own-checks`); it fails if any of them fails.
`make handoff` builds the views for chip integration into build/handoff
with their checks (`make handoff-selftest` feeds each check a bad input);
the [integration notes](doc/integration.rst) list them.

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst), with sby and z3
for the proof. Only SIGNOFF PASS is signed off.

## Documents

- [Specification](doc/specification.rst): plan, floorplan, clocking, budgets
- [Interface](doc/interface.rst): ports, transfers, registers, resets
- [Microarchitecture](doc/microarchitecture.rst): partition contract, lane
  operations, layer sequence
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
- [Runs](runs/index.rst)
