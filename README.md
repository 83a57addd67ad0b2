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

The routed tile of release run R15, drawn from its DEF by
`flow/common/picture.tcl`, with the partitions by their abstract. The
[plan of the tile](doc/images/tile_plan.png) colours the top's registers
by unit around the five spine SRAMs, and the
[plan of the partition](doc/images/partition_plan.png) shows its banks,
lane regions and port bands (`make doc-pictures` on R15's layouts).

## Targets and results

Every figure comes from release run R16: `make THREADS=8 signoff
SIGNOFF_FLAGS=--record` from a clean clone at commit `792b9b0`
([record](runs/r16_release.rst); verdict lines in
[runs/excerpts](runs/excerpts)). Each figure equals release run R15's at
commit `6b506e3`, since release 1.4 changed a bench only. "Sign-off" is the installed `signoff`
command, "own" one of the project's own checks in `make own-checks`, and
"bench" the sign-off command's run of the tile testbench. A row that
names another run gives that run.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Partition setup, func, shift, capture at SS | slack >= 0 | +67.1 ps (func); +4,699 ps (shift, capture) | sign-off | met |
| Partition hold, all modes and corners | slack >= 0 | +9.2 ps (FF) | sign-off | met |
| Tile setup, all modes at SS | slack >= 0 | +22.4 ps (func); +314.3 ps (shift, capture) | sign-off | met |
| Tile hold, all modes and corners | slack >= 0 | +10.0 ps (FF) | sign-off | met |
| Skew at port registers | sign-off's bar (44.4 ps at the tile) | 5.4 ps partition, 18.4 ps tile | sign-off | met |
| Copy round over full banks (every input feeding one gate, half MUL) | <= 1,060 cycles | 1,045 cycles (each challenge two edges after its beat) | bench | met |
| Copy round, constant-width half-MUL layer | reported | 1,813 cycles | bench | no limit |
| Last bank read to result register | <= 14 cycles | 12 cycles, the result budget's longest count in the workload run; asserted in every bench run, and `make result-bound-check` sees it fire with three more stages | bench, own | met |
| Challenge port to lane multipliers | <= 5 cycles | 3 cycles to every lane's r register, the multiplier's challenge operand, asserted in every bench run (3 cycles to the partitions' ch port and 2 inside; `make challenge-bound-check` sees each part fire) | bench, own | met |
| Partition cells (requirement's estimate) | about 27,000 | 37,348 synthesized, 43,523 placed | sign-off | off plan |
| Top cells (requirement's estimate) | about 17,000 | 36,468 synthesized, 53,422 placed | sign-off | off plan |
| Cells of the tile, all levels | about 125,000 | 185,813 synthesized, 227,514 placed | sign-off | off plan |
| Partition outline (RTL freeze) | <= 32,218.5 um2 | 213.084 x 151.20 um, 32,218.3 um2 | sign-off, goals | met |
| Tile outline (RTL freeze) | <= 166,152 um2 | 530.496 x 313.2 um, 166,151.3 um2, 1.69:1 | sign-off, goals | met |
| SRAMs | 37 | 37 (32 in the partitions, 5 at the top) | sign-off, macros | met |
| Partition utilization at RTL freeze | 53% | 52.7% of a 212.0 x 151.2 um core with the synthesized cells; 56.8% placed and routed | flow, sign-off | met |
| Channel between partitions | <= 12 um | 10.8 um west and east | own (`make tile-check`) | met |
| SLVT share | <= 32% of cells | 3.07% partition, 4.04% tile with its partitions (final netlists) | own | met |
| Static IR drop, partition, sustained workload | <= 0.4% | 0.24% VDD, 0.24% VSS (estimate: SRAMs at their typical Liberty power, above the requirement's figures, so on the safe side) | sign-off | met |
| Static IR drop, top, sustained workload | <= 2.0% | 1.48% VDD, 1.17% VSS (estimate, as above) | sign-off | met |
| Static IR drop, worst shift slot | <= 0.4% partition, 2.0% top | partition bound 0.097% VDD, 0.113% VSS; top bound 1.41% VDD, 1.33% VSS | own bound (sign-off refuses the window) | met by own bound; tool row open |
| DRC and LVS, both levels | no violation | 0 violations, LVS pass at both levels | sign-off | met |
| Scan chains within 10% of each other | 10% | 997 to 998 (partition), 960 to 961 (top) | flow | met |
| Scan shift through every chain | every bit in order | all 41 chains through the tile's ports on the final netlists, one run a slot (slot 0: u_part0 and the top's 9 chains; slots 1 to 3: u_part1 to u_part3), each register's bit and clock checked; the partition's 8 chains also alone | own | met |
| Gate-level simulation | pass | 24 of 24 at each level | sign-off | met |
| Mutants caught | 85% of all, 70% of control | partition 30 of 30, 19 of 20; tile 28 of 30, 19 of 20 | sign-off | met |
| Coverage, lines and branches | 90% | partition 100%, 100%; tile 99.9%, 99.9% | sign-off | met |
| Flat timing across the hierarchy, every path and port | slack >= 0 | paths between registers and macros: setup +24.0 ps, hold +9.4 ps; port paths: setup +18.4 ps, hold +13.4 ps (six mode and corner sessions; `make flat-timing-selftest` sees the port check fail) | own | met |
| Tile and partition Liberty against the layout's timing | within 3 ps or 1% | tile: 120 functional arcs, 144 shift and 204 capture arcs at three corners, none more than 1.43 ps off; partition: 60 arcs, none more than 0.41 ps off | own (`make handoff`) | met |

## Release 1.4

Release 1.4 is commit `792b9b0`. It changes the partition bench and its
make target only: the RTL, constraints and layout scripts are release
1.3's, and run R16 built both layouts again from an empty folder with
release 1.3's figures at every row of the table above.

- A copy of the lane whose DOT reads lose address bit 7 passed the
  partition bench: its DOT passes read words 0 to 31 only, its SCALE
  passes words 0 to 127, and its full load gave lanes 0 and 1, and lanes
  2 and 3, the same words, so a DOT of all four lanes summed to zero
  whatever it read. The bench now loads a random element of its own into
  each half of each lane's word, sweeps DOT and SCALE over every word of
  the full bank, and fails unless each kind's bank reads set and clear
  every address bit. `make partition-bench` (own checks and CI) sees the
  faulty lane fail at the sums and a run without the sweep fail the read
  address check. The read mux's SCALE and second-word term, narrowed the
  same way, had passed the old bench too and fails the new one (seed 1,
  outside the make target; [run record](runs/r16_release.rst)).

From a clean clone at `792b9b0` with an empty build folder (run R16):

- `make THREADS=8 signoff SIGNOFF_FLAGS=--record` gave **SIGNOFF PASS
  gkr_partition** (28 checks passed; mutants 30 of 30, control 19 of 20,
  lines and branches 100%) and **SIGNOFF PASS gkr_tile** (30 passed),
  each check's verdict and figures as in R15, and recorded no figure
  that differs from the committed ones
  ([partition](runs/excerpts/r16_partition_signoff.txt),
  [tile](runs/excerpts/r16_tile_signoff.txt)). The own checks all
  passed, with R15's figures; only the partition bench's lines changed
  ([excerpt](runs/excerpts/r16_own_checks.txt),
  [partition bench](runs/excerpts/r16_partition_bench.txt));
- `make THREADS=8 handoff` and `make handoff-selftest` passed, every
  verdict line and self-test line equal to R15's
  ([excerpt](runs/excerpts/r16_handoff.txt));
- `signoff run --release -j 4` at each level in the same clone, each with
  its own `--out`, started at 16:39 once the partition's sign-off record
  was written: **SIGNOFF PASS gkr_partition** (29 passed, the record
  check among them; control mutant 90 survives as in R13 to R15)
  ([excerpt](runs/excerpts/r16_partition_release.txt)). The tile's had
  passed 26 checks (2 not applicable, none failed) and was still running
  when these records landed, so it is not counted: the tile's release bar
  is open for release 1.4 ([lines so far](runs/excerpts/r16_tile_release.txt));
- `.ci/run` from a clean clone at `792b9b0` with only PATH and an empty
  HOME: 3 passed, 0 failed, 1,707 s.

## Release 1.3

Release 1.3 is commit `6b506e3`. It repairs the RTL and the own checks in
three places, and its tile was laid out anew with the repaired RTL. The
partition's RTL is unchanged, and its layout equals release 1.2's file for
file.

- A CTRL write of ENABLE and START that met the end of a core reset could
  open the load port with no layer (STATUS 00000002 with rst_n released
  4 cycles after the write). The sequencer made its start event while the
  core was in reset, and load_start, which had no reset, passed it to the
  load port. The sequencer's register-file events now wait for the end of
  the reset and load_start has a reset, so such a write acts whole or is
  lost whole (Interface, section 6). The locked testbench's reset_core
  test sweeps the write across the release of rst_n and sees both.
- The result budget counted a PRODUCT's last read one edge late, so it
  would have passed a result 15 cycles after the read. Its PRODUCT
  latency is now the lane's 5 edges, and `make result-bound-check` sees it
  fire with three register stages added on the result path (and fails on
  the old count).
- The own checks shifted the partitions' 32 chains only on a partition
  netlist alone, never through the tile. `make scan-sim-tile` now shifts
  all 41 chains through the tile's scan ports, slot clock gates and clock
  muxes on the final netlists, one simulation a slot, from the hand-off's
  chain description, and `make handoff-chains` rests on these runs.
  `make scan-sim-tile-selftest` sees them fail on a swapped order, on a
  description with the wrong slot clocks and on a netlist with them.

The documents close open outcomes and correct statements that the design
did not bear out (Interface, sections 2 to 6; Microarchitecture, sections
2, 3.3, 4.5 and 4.6; Integration notes, section 4.3).

The following table compares the top of release 1.2 (R14) and release 1.3
(R15). Power is sign-off's figure on the sustained workload at the
typical corner, with the partitions.

| Figure | Top R14 | Top R15 |
|---|---|---|
| Synthesized cells | 36,003 | 36,468 |
| Placed cells | 53,573 | 53,422 |
| Hold buffers | 6,179 | 6,173 |
| Standard-cell area | 7,624.1 um2 | 7,633.4 um2 |
| Power (leakage) | 237.51 mW (0.754) | 237.41 mW (0.747) |
| Setup, func SS | +23.7 ps | +22.4 ps |
| Hold, FF | +8.9 ps | +10.0 ps |
| Port skew | 16.4 ps | 18.4 ps |
| IR drop, VDD and VSS | 1.21%, 0.87% | 1.48%, 1.17% |

The gate-level change is small, but synthesis mapped the top afresh (465
more cells), and the layout followed. The top's worst drop moved to a
clock buffer near the spine's centre (256.3, 207.1 um).

From a clean clone at `6b506e3` with an empty build folder (run R15):

- `make THREADS=8 signoff SIGNOFF_FLAGS=--record` gave **SIGNOFF PASS
  gkr_partition** (28 checks passed) and **SIGNOFF PASS gkr_tile** (30
  passed), and the own checks all passed: scan shift through the
  partition's 8 chains alone and through all 41 chains of the tile in the
  four slot runs with their self-test, SLVT share, flat timing with the
  port paths judged and its self-test, the four-state reset check, the
  slot clocks, the partition bench (two seeds), the challenge and result
  budgets' self-tests, the four proofs and the worst shift slot's bounds
  at both levels
  ([excerpt](runs/excerpts/r15_own_checks.txt));
- `make THREADS=8 handoff` built every view and every check passed, the
  chain check on the four slot runs among them; `make handoff-selftest`
  saw each check fail on its corrupted input
  ([excerpt](runs/excerpts/r15_handoff.txt));
- `signoff run --release -j 4` at each level in the same clone (each with
  its own `--out`), once the figures were recorded: **SIGNOFF PASS
  gkr_partition** (29 passed, the record check among them), with the tool
  row below still in `signoff/pending`, whose key is the project's own
  ([excerpt](runs/excerpts/r15_partition_release.txt)). The tile's release
  run had passed 18 checks (2 more not applicable) and was still running
  when these records landed, so it is not counted: the tile's release bar
  is open for release 1.3 ([lines so far](runs/excerpts/r15_tile_release.txt)).

The layouts of R15 equal those of the working build at the same commit,
file for file. Release 1.2 stays buildable from its commit `a93a3cd` (run
R14, runs/r14_hold.rst), release 1.1 from `ad5a6f4` (R13) and release 1.0
from `b535931` (R12). No ECO patch or metal change was written for
release 1.3: the tile ran through its normal stages, its scripted ECO
stage among them.

## Rebuilding, open items and weaknesses

To rebuild, clone the repository, link or make an empty `build/`, and run
`make THREADS=8 signoff` and then `make THREADS=8 handoff` (R16 took
4 h 19 min for the first, on 15 cores shared with both release runs, the
hand-off, CI and a retry of the tool row below). The sign-off
command's records land in build/signoff, the views in build/handoff.

Open, in `signoff/pending` or here:

- the tile's `signoff run --release` for release 1.4: started in run R16
  and not finished when these records landed, as the tile's for release
  1.3 in R15 (the tile's release bar stays open until such a run passes;
  release 1.2's passed, R14; the partition's for release 1.4 passed, R16);
- the worst shift slot's IR drop through the sign-off command (tool row):
  it refuses a power window that holds no whole cycle of the 10 ns shift
  clock, and so slot 0's 2.5 ns quarter ('the workload's window, 1216.24
  to 1218.74 ns, holds no whole cycle', again with version 1.6d on
  release 1.3's and release 1.4's partition layouts on 2026-12-28). The own bound stands in,
  four times the drop over one whole slot period (figures in the table
  above);
- the cell counts are off the requirement's estimate: 37,348 a partition
  and 36,468 at the top, 185,813 in all against about 125,000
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
  the control mutants, 18 of 20 in R13 to R16; the normal sign-off run,
  which counts that bench, catches it (19 of 20).

Weaknesses found along the way and not closed:

- The IR and power figures rest on the SRAMs' typical-only Liberty, which
  sign-off uses with no power set per macro. It gives each SRAM more than
  the requirement's estimates (3.17 mW a bank on the workload against
  3.0 mW), so the drops are on the safe side of them.
- The scan shift runs have no delays: they check connection, order,
  inversion and the clock edge of every register, not setup or hold, and
  stop at the end of shift, so the capture frame is not simulated. Every
  register's clock pin is checked in the last 32 frames of a run, and only
  each chain's first and last register in every frame.
- The partition's input hold budget of 30 ps is not what the top delivers
  at every pin: at u_part0 in the test modes the load inputs got 5.4 ps
  (flat timing of trial T11, release 1.2's layout; not measured again on
  R15's top). The flat timing still meets hold there, and judges it in
  every release, but the budget and the top's delivery disagree on those
  pins.
- The partition's input registers sit on the free clock tree about 29 ps
  after the lanes' gated trees, where the input budgets count from, and
  the repairs before and after routing each add a whole buffer; the
  partition's 696 input buffers and 986 scan shift buffers mostly serve
  paths that would meet hold at zero margin without them.
- The top's hold classes that stay (hold record of R14, section 5; R15's
  classes in runs/excerpts/r15_tile_hold_classes.txt): the chip's inputs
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
  (runs/flat_ports.rst, on R13's layout).
- The test views relate every arc to test_clk and cannot carry the slot
  clocks' phases; the LEF gives the supply as strap ends, not as bump
  pads (Integration notes, section 9).
- The constant-width copy round reads 1,813 cycles in the sign-off bench
  and 1,621 under the project's simulator with the same seed (the bench's
  workload run at commit `8b91619`, on 2026-12-27): the layer's random
  stream differs between the two simulators, while the full-bank figure,
  1,045, is the same under both.
- Some figures in the documents rest on probes outside the committed
  checks: the c = 5 round length (8 cycles over the inner round's row) and
  the 1,044-cycle copy round with each challenge on the edge after its
  beat (Microarchitecture, section 4.6), both from copies of the bench.
  The lane rounds' formula of Microarchitecture, section 4.5, gives 680
  cycles on the workload where the table and the design give 684, and the
  workload layer took 10,027 cycles from START to its final beat in such
  a probe against the 10,026 that the document gives. The Interface gives
  no edge at which challenge_ready rises for rho.
- The top's memory roles differ from the plan's in three places
  (Specification, section 4), and a layer with no MUL gate still spends
  1,088 cycles, 68 a lane, in the K* formation.
- The bench cannot see bank reads: the 14-cycle result bound and the
  challenge bound are RTL assertions in every bench run, and the reset
  aims in K* formation and in BIND writes are set by cycle counts.
- The partition grid's doubled M2 to M5 stacks raised the DRC markers of
  the rules that stock blocks break too, which sign-off does not judge,
  from 25,361 to 40,244 (partition, R14 and R15).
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
doubling source base), the challenge and result budgets' self-tests, the
shift-slot bound's self-test and the partition bench with its two
self-tests (a copy of the lane whose DOT reads lose address bit 7 must
fail at the sums, and a run without the bench's sweep of DOT and SCALE
over a full bank must fail its read address check) (`ci-layout`); and
coverage (`ci-coverage`). `.ci/run` installs what it uses and calls it.
Its last run, from a clean clone at commit `792b9b0` in a shell with only
PATH and an empty HOME, passed all three parts in 1,707 s, on a machine
that was building release run R16's layouts at the time; the commits after
it change documents, run records, excerpts and the recorded figures only.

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
