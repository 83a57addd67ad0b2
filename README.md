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

The routed tile of release run R13, drawn from its DEF by
`flow/common/picture.tcl`, with the partitions by their abstract. The
[plan of the tile](doc/images/tile_plan.png) colours the top's registers
by unit around the five spine SRAMs, and the
[plan of the partition](doc/images/partition_plan.png) shows its banks,
lane regions and port bands (`make doc-pictures` on R13's layouts).

## Targets and results

Every figure comes from release run R13: `make THREADS=8 signoff
SIGNOFF_FLAGS=--record` from a clean clone at commit `ad5a6f4`
([record](runs/r13_release.rst), section 4; verdict lines in
[runs/excerpts](runs/excerpts)). "Sign-off" is the installed `signoff`
command, "own" one of the project's own checks in `make own-checks`, and
"bench" the sign-off command's run of the tile testbench. A row that
names another run gives that run.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Partition setup, func, shift, capture at SS | slack >= 0 | +58.7 ps (func); +4,614 ps (shift, capture) | sign-off | met |
| Partition hold, all modes and corners | slack >= 0 | +14.7 ps (FF) | sign-off | met |
| Tile setup, all modes at SS | slack >= 0 | +26.3 ps (func); +328.8 ps (shift, capture) | sign-off | met |
| Tile hold, all modes and corners | slack >= 0 | +13.8 ps (FF) | sign-off | met |
| Skew at port registers | sign-off's bar (44.4 ps at the tile) | 28.8 ps partition, 17.4 ps tile | sign-off | met |
| Copy round over full banks (every input feeding one gate, half MUL) | <= 1,060 cycles | 1,045 cycles | bench | met |
| Copy round, constant-width half-MUL layer | reported | 1,813 cycles | bench | no limit |
| Last bank read to result register | <= 14 cycles | 12 cycles with a PRODUCT last, asserted in every bench run | bench | met |
| Challenge port to lane multipliers | <= 5 cycles | 3 cycles: three registers from the port to each lane's r register (Specification, section 8.4); no bench assertion | design | met |
| Partition cells (requirement's estimate) | about 27,000 | 37,348 synthesized, 50,705 placed | sign-off | off plan |
| Top cells (requirement's estimate) | about 17,000 | 36,003 synthesized, 53,702 placed | sign-off | off plan |
| Cells of the tile, all levels | about 125,000 | 185,348 synthesized | sign-off | off plan |
| SRAMs | 37 | 37 (32 in the partitions, 5 at the top) | sign-off, macros | met |
| Partition utilization at RTL freeze | 53% | 52.7% of a 212.0 x 151.2 um core with the synthesized cells; 58.5% placed and routed | flow, sign-off | met |
| Tile aspect ratio | about 1.7:1 | 530.496 x 313.2 um, 1.69:1 | sign-off | met |
| Channel between partitions | <= 12 um | 10.8 um west and east | own (`make tile-check`) | met |
| SLVT share | <= 32% of cells | 2.68% partition, 3.55% tile with its partitions (final netlists) | own | met |
| Static IR drop, partition, sustained workload | <= 0.4% | 0.23% VDD, 0.23% VSS (estimate: SRAMs by the requirement's power figures) | sign-off | met |
| Static IR drop, top, sustained workload | <= 2.0% | 1.41% VDD, 0.90% VSS (estimate, as above) | sign-off | met |
| Static IR drop, worst shift slot | <= 0.4% partition, 2.0% top | partition bound 0.141% VDD, 0.114% VSS; top bound 1.46% VDD, 1.41% VSS | own bound (sign-off refuses the window) | met by own bound; tool row open |
| DRC and LVS, both levels | no violation | 0 violations, LVS pass at both levels | sign-off | met |
| Scan chains within 10% of each other | 10% | 997 to 998 (partition), 960 to 961 (top) | flow | met |
| Scan shift through every chain | every bit in order | 8 partition chains, 9 top chains pass on the final netlists | own | met |
| Gate-level simulation | pass | 24 of 24 at each level | sign-off | met |
| Mutants caught | 85% of all, 70% of control | partition 30 of 30, 19 of 20; tile 28 of 30, 19 of 20 | sign-off | met |
| Coverage, lines and branches | 90% | partition 100%, 100%; tile 99.9%, 99.9% | sign-off | met |
| Flat timing across the hierarchy, paths between registers and macros | slack >= 0 | setup +20.6 ps, hold +14.7 ps | own | met |
| Tile Liberty against the layout's timing | within 3 ps or 1% | 120 of 120 arcs, none more than 1.14 ps off | own (`make handoff`) | met |

## Release 1.1

Release 1.1 is commit `ad5a6f4`, the second revision of the design with
product gates. Its RTL freeze is declared at commit `1408bae`, which
reopened the first revision's freeze of `e3d743b` (design review, case C2
and finding R11); the one RTL change since, `cc84c2a`, touches only
simulation checks that synthesis does not read.

Release 1.1 changes only the tile's layout flow from release 1.0
(`b535931`, run R12; runs/r10_release.rst, section 6). Every output's net
now carries its port alone, so the chip's load on an output no longer
reaches the tile's own paths (that dependence had made the slow view's
result_ready setup 4.4 ps pessimistic, and failed the hand-off's Liberty
check), and the layout's stages read an output's setup as sign-off does,
against the reference register's late clock arrival (the flow's final
timing had read the reset port paths about 70 ps below sign-off). The
RTL, the netlists from synthesis and the partition's layout are those of
release 1.0, file for file (runs/r13_release.rst). The one change to the build
since `ad5a6f4`, in `3838efd`, gives the flow's installation folder a
default for a bare shell and changes no result.

From a clean clone at `ad5a6f4` with an empty build folder (run R13):

- `make THREADS=8 signoff SIGNOFF_FLAGS=--record` gave
  **SIGNOFF PASS gkr_partition** (27 checks passed, the rest not
  applicable) and **SIGNOFF PASS gkr_tile** (30 passed), and the own
  checks all passed: scan shift through the 8 partition and 9 top
  chains, SLVT share, flat timing, the four-state reset check, the slot
  clocks, the partition bench (two seeds), the three proofs and the worst
  shift slot's bounds at both levels;
- `signoff run --release` in the same clone, once the figures were
  recorded: **SIGNOFF PASS gkr_partition** (28 passed, the record check
  among them) and **SIGNOFF PASS gkr_tile** (31 passed). Both pass with
  the tool row below still in `signoff/pending`, whose key is the
  project's own;
- `make THREADS=8 handoff` built every view, and every check passed: the
  LEF of both levels, the pin order, the chain description, the
  constraints, and the Liberty of both levels at every corner (120 arcs
  of the tile and 60 of the partition, none more than 1.14 ps from the
  layout's timing); `make handoff-selftest` saw each check fail on its
  corrupted input.

The signed-off outline at 53% partition utilization: the partition's die
is 213.084 x 151.20 um (32,218 um2) with a core of 212.004 x 151.20 um
(32,055 um2); the tile's die and core are 530.496 x 313.2 um
(166,151 um2).

To rebuild, clone the repository, link or make an empty `build/`, and run
`make THREADS=8 signoff` and then `make THREADS=8 handoff` (R13 took
two and a half hours for the first, on 15 cores shared with other runs). The
sign-off command's records land in build/signoff, the views in
build/handoff.

Open, in `signoff/pending` or here:

- the worst shift slot's IR drop through the sign-off command (tool row):
  it refuses a power window that holds no whole cycle of the 10 ns shift
  clock, and so slot 0's 2.5 ns quarter ('the workload's window, 1216.24
  to 1218.74 ns, holds no whole cycle', again with version 1.6d on R12's
  layout on 2026-12-27). The own bound stands in, four times the drop
  over one whole slot period: partition 0.141% VDD, 0.114% VSS against
  0.4%; top 1.46% VDD, 1.41% VSS against 2.0%, of which 0.37% and 0.54% are
  the partitions' share by the grid estimate (own checks of R13);
- the cell counts are off the requirement's estimate: 37,348 a partition
  and 36,003 at the top, 185,348 in all against about 125,000
  (Specification, section 1, gives the cells of every unit). Nothing was
  taken out of the design to meet the count;
- mutants that survive: partition 102 (a lane's write address load
  inverted, which no legal BIND pair can show, since the cycle before has
  loaded the same address; a written reason, no proof); tile 7 (the
  slot-1 clock gate's enable stuck at 1, caught by `make slot-clocks` in
  the own checks, which the sign-off mutant runs do not run), 23 (a
  doubling table's base address bit 7 stuck at 0, equivalent: `make
  source-base-proof` proves the bit is 0 for every legal c) and 93 (a
  lane's a0 m register loaded by other operations too, equivalent under
  the operation spacing rules: `make lane-a0m-proof`).

Weaknesses found along the way and not closed:

- The IR and power figures rest on the SRAMs' typical-only Liberty and
  the requirement's power estimates for them.
- The partition's 20 ps hold margin took 8,878 hold buffers in its clock
  tree and global route stages, against 4,483 with 10 ps, and its cell
  area from 18,444 to 18,768 um2 (runs/r10_release.rst, section 1).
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
- The bench cannot see bank reads: the 14-cycle result bound is an RTL
  assertion in every bench run, and the reset aims in K* formation and in
  BIND writes are set by cycle counts.
- The partition grid's doubled M2 to M5 stacks raised the DRC markers of
  the rules that stock blocks break too, which sign-off does not judge,
  from 25,361 to 40,536 (R12).
- The tile's Liberty covers functional mode only; the LEF gives the
  supply as strap ends, not as bump pads (Integration notes, section 9).
- The layout's stages cut each output's setup budget by the gap read at
  the slow scene (75 ps for clk on R12's layout), and apply it in every
  functional scene, so at the fast corner, where the gap is about half
  as large, they read output setup on the optimistic side of sign-off;
  sign-off's fast-corner output setup has +112 ps (R13). Their output hold
  keeps the early capture, on the safe side.
- The own flat timing still captures outputs at the reference's early
  arrival; it judges only paths between registers and macros, and its
  table with the port paths (setup -38.5 ps at slow on R13) is not judged.

## Use

The test command, which CI runs, is

    make ci

It runs three parts side by side: the sign-off command's lock, design,
bench and mutant checks (`ci-function`); the partition through placement
with its floorplan check, its proof against the RTL and its early
sign-off, the tile's early sign-off on its synthesized netlist, the
four-state reset check, the slot clock check, the three proofs (reset
release, the lane's a0 m load, the doubling source base), the shift-slot
bound's self-test and the partition bench (`ci-layout`); and coverage
(`ci-coverage`). `.ci/run` installs what it uses and calls it. Its last run, from a clean
clone at commit `3838efd` in a shell with only PATH and an empty HOME,
passed all three parts in 1,095 s; the commits after it change documents
and run records only.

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
