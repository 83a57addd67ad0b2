# GKR sumcheck prover tile

This repository holds the implementation of a GKR sumcheck prover tile in
ASAP7 at 1.125 GHz. The tile runs the prover's side of every sumcheck round
of one data-parallel GKR layer over GF(2^64): it holds up to 8,192 per-copy
gate values in 16 lanes, returns each round's three evaluations on a 256-bit
result port and takes each challenge from the neighboring transcript engine
on a 64-bit challenge port. It is built in two levels: the partition
`gkr_partition` (four lanes, eight 256x128 SRAMs) is hardened once and
placed four times, and the top `gkr_tile` holds the round sequencer, the
wiring predicate unit with five SRAMs, the reductions, the ports and an
AXI4-Lite register file.

![Routed tile: four partitions around the top's spine](doc/images/tile.png)

The picture is the routed tile of flow run 33 (sign-off runs T6 and T7;
release run R3 rebuilt the same layout), drawn from its DEF by
`flow/common/picture.tcl`, with the partitions shown by their abstract.

**Status: signed off at both levels.** `make signoff` in a clean clone
at commit `15f8dd0` (release run R3) gives SIGNOFF PASS for the partition
`gkr_partition` and for the tile `gkr_tile`, and the project's own checks
pass. The tile's worst-shift-slot bound was stopped in R3, because its
run counted the partitions at their functional power; commit `9b5a6d8`
fixed its configuration, and `make shift-slot-ir-tile` then passed in
R3's clone and build.
R3's layouts were rebuilt from an empty build folder (run R1) and equal
those of the earlier runs P8 and T7 (flow run 33) file for file. The
worst shift slot's IR drop stays open as a tool row, with the project's
own bound in its place (see below). The figures below come from the runs
named in the table; later commits change documents only.
The runs are recorded in [runs/index.rst](runs/index.rst), with excerpts
of the sign-off logs in runs/excerpts/.

## Targets and results

Each target is given below with its measured figure and the run that gave
it. "bench" means the sign-off bench check of the tile testbench.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Partition setup, func, shift, capture at SS | slack >= 0 | +52.8 ps | R3 (P8) | met |
| Partition hold, all modes, all corners | slack >= 0 | +8.5 ps (func, FF) | R3 (P8) | met |
| Tile setup, all modes at SS | slack >= 0 | +37.8 ps (func, SS, u_cross_reduce to the predicate unit's multiplier); output setup +38.3 ps on rst_n to challenge_ready | R3 (T7) | met |
| Tile hold, recovery and removal, all modes and corners | slack >= 0 | hold +9.6 ps (FF), removal +18.2 ps (FF), recovery +412.6 ps (SS) | R3 (T7) | met |
| Port-register skew | 5% of the period | 21.3 ps of 44.4 (clk, SS) | R3 (T7) | met |
| Copy round over full banks | <= 1,060 cycles | 1,047 cycles | bench | met |
| Last bank read to result register | <= 14 cycles | 13 cycles, asserted in every bench run | bench | met |
| Challenge port to lane multipliers | <= 5 cycles | 3 cycles | smoke bench | met |
| Partition cells (plan) | about 27,000 | 36,073 synthesized, 43,210 placed | P8 | off plan |
| Top cells (plan) | about 17,000 | 28,846 synthesized, 45,826 placed with fill and taps | T7 | off plan |
| Partition utilization at RTL freeze | 53% | 52.9% | P1 | met |
| Tile aspect ratio | about 1.7:1 | 520.5 x 308.9 um, 1.69:1 | T7 | met |
| Channel between partitions | <= 12 um | 10.8 um | T2 | met |
| SLVT share | <= 32% of cells | 3.05% partition, 4.24% tile with its partitions (final netlists) | own check in R3 | met |
| Static IR drop, partition, sustained workload (peak window) | <= 0.4% | 0.390% VDD, 0.365% VSS (estimate, typical-only SRAM model) | R3 (P8) | met |
| Static IR drop, top, sustained workload | <= 2.0% | 1.25% VDD, 1.26% VSS (worst in the spine; the partitions at 0.17% and 0.20%) | R3 (T7) | met |
| Static IR drop, worst shift slot, partition | <= 0.4% | bound 0.302% VDD, 0.213% VSS (own bound from a whole slot period; the command refuses the slot's quarter) | own check in R3 | met by own bound; tool row open |
| Static IR drop, worst shift slot, top | <= 2.0% | bound 1.44% VDD, 1.79% VSS (own bound: the top's cells from a whole slot period in sign-off, the partitions from the tile grid estimate) | `make shift-slot-ir-tile` at `9b5a6d8` in R3's clone and build | met by own bound, estimate; tool row open |
| DRC and LVS, both levels | no class beyond a stock block's | pass, 258 rules; LVS pass (ASAP7 has no LVS deck: metal traced to the cells' pins) | R3 (P8, T7) | met |
| Scan chains within 10% of each other | 10% | 980 (partition), 977 to 978 (top) | P4, T7 | met |
| Scan shift through every chain | every bit in order | 8 partition chains, 7 top chains pass (final netlists) | own check in R3 | met |
| Gate-level simulation, both netlists, random and all-ones starts | pass | 24 of 24 items at each level: 12 runs on both netlists, three random starts and all ones | R3 (P8, T7) | met |
| Mutants caught | 85% of all, 70% of control | partition 30 of 30, 19 of 20 (with the partition bench at its own ports); tile 29 of 30, 15 of 20 | R3 (P9, T7) | met |
| Coverage, lines and branches | 90% | partition 100%, 100%; tile 99.7% of 1,320 lines, 99.7% of 596 branches | R3 (P8, T7) | met |
| Flat timing across the hierarchy, paths between registers and macros | slack >= 0 | setup +23.5 ps, hold +0.6 ps | own check in R3 | met |

## What is closed and what is open

RTL freeze is declared at commit `e3d743b`. Two later RTL changes, each
asked for by a failing sign-off line, touch only simulation-only checks,
which synthesis does not read (both synthesized netlists stayed byte for
byte the same): `3456887` (run T4's gatesim) and `4b6e268` (run T5's
gatesim). The die and core of the partition that 53% utilization gives at
freeze are 213.1 x 149.0 um (31,758 um2) and 212.0 x 149.0 um
(31,597 um2); the tile is 520.5 x 308.9 um (160,774 um2).

Closed:

- the partition: layout, and whole sign-off SIGNOFF PASS (runs P8 and
  R3; R3 adds the partition bench, run P9);
- the tile: layout (flow run 33: routed with no router violation, GDS
  merged with the partition's), and whole sign-off SIGNOFF PASS (runs T7
  and R3): setup +37.8 ps, hold +9.6 ps, IR drop 1.25% VDD and 1.26% VSS
  against 2.0%, DRC, LVS, gate-level simulation, equivalence, crossings,
  clocks, mutants and coverage;
- the release: `make signoff` from a clean clone rebuilds both layouts
  file for file (run R1) and runs both sign-offs and the project's own
  checks (run R3, records in runs/r1_release.rst). R1 and R2 found two
  views that the target did not build, which it now does;
- the project's own checks, each seen to fail once on a bad input, all
  run by `make signoff` on the final layouts: scan shift simulation
  through every chain at both levels, four-state reset simulation, the
  partition bench with its bank probe, SLVT share, the formal proof of
  the reset synchronizer's release (`make reset-release-proof`, which
  also runs on a broken copy and must fail there), flat timing across the
  hierarchy (`make tile-flat-timing`: paths between registers and macros
  in every scene, setup +23.5 ps and hold +0.6 ps; it failed with
  -6.7 ps on run 25's layout), and the worst-shift-slot bounds
  (`make shift-slot-ir-partition shift-slot-ir-tile`, with
  `make shift-slot-ir-selftest` on bad inputs). The floorplan and channel
  checks run in CI.

Open (the first is the row of `signoff/pending`; the others are reported
here):

- the worst shift slot's IR drop through the sign-off command: it refuses
  a power window shorter than a whole cycle of the mode's clock, so slot
  0's 2.5 ns quarter (400 MHz) cannot be run (tried again with version
  1.6d on run P8's layout, runs/excerpts/shift_slot_window_retry.txt).
  The project's own bound stands in: four times the drop over one whole
  10 ns slot period, since static drop is linear in the currents and the
  quarter holds at most the period's energy. Partition: 0.302% VDD and
  0.213% VSS against 0.4%. Tile: 1.44% VDD and 1.79% VSS against 2.0%,
  as four times the top's own cells' drop over the period (the sign-off
  run counts the partitions at no power) plus the partitions' share by
  the project's grid estimate of the top, with u_part0 at four times its
  period power and the quiet partitions at their period power, which
  bounds their leakage and standby. The two parts come from different
  analyses, so the tile's figure is an estimate.
- the cell counts are off the plan: the partition is 36,073 cells and the
  top 28,846 against 27,000 and 17,000. Four lanes were kept, since two
  lanes would halve the tile's capacity and give 21 SRAMs instead of 37;
  the figures are reported, not met;
- product gates, which the layer sum cannot express
  ([specification](doc/specification.rst), section 2.4);
- mutants that survive (runs/p9_partition_bench.rst). In the partition,
  one control mutant of 20: a lost reset of a lane's write-valid, which
  lets a bank write that a core reset interrupts complete. Neither the
  interface nor the partition contract defines that word, and the tile
  reloads the banks after a core reset, so no test checks it. In the
  tile, one of 30 and five of 20 control mutants: the slot-1 clock gate
  stuck on (seen only in test mode, where the RTL has no chains), the
  lane late start in u_part2 (never used by the tile's sequencer), the
  sequencer's round index reset value (seen only in STATUS fields that
  the interface leaves undefined while idle), and three that change a
  register only while nothing reads it. The totals pass the limits.

Weaknesses found along the way and not closed:

- The partition's IR drop (0.390% against 0.4%) has little margin. The
  worst nodes sit on short row pieces beside the banks' east edges and
  along the top edge in the bank channels, fed by one M5 strap 3 to 4 um
  away, where clock leaf buffers cluster (2.7 mV, against 1.2 to 2.2 mV
  in the logic rows). No grid change was tried.
- The tile never uses the lanes' late EVAL start, odd EVAL counts or
  split BIND pairs, which the partition contract allows; only the
  partition bench drives that logic.
- No bench run asserts the core reset while a lane's BIND write is
  pending (the case of the surviving partition mutant). A test of 24
  such resets, run outside the project, passed on the RTL.
- The top-level IR figure depends on how the partition's abstract gives
  its supply pins. The sign-off analysis takes a block's current in at
  the centre of each supply pin shape; with each M6 strap as one shape,
  95% of a partition's current entered in a 10 um line down its centre
  and VSS read 2.76% (run T5). The abstract now gives each strap as
  abutting pieces, one per M5 crossing of the partition's own grid
  (runs/t5_tile_closure.rst); run T7's partitions then read 0.2%.
- The router's own timer reads the resets' port-to-port paths about
  70 ps worse than sign-off, because the port budget's reference register
  differs between the two sessions: the flow launches rst_n at a clock
  arrival of 579 ps and captures challenge_ready against one of 510 ps.
  The flow's reports therefore show a miss of -28.6 ps on rst_n to
  challenge_ready that sign-off meets with +38 ps.
- The IR and power figures rest on the SRAMs' typical-only Liberty and
  the requirement's power estimates for them.
- The hold ECO into u_part0 (`flow/tile/part0_hold_pins.txt`) is a list
  written from one run's flat timing; a layout that moves must have it
  written again (`make tile-part0-hold-pins`).

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the partition through placement with its floorplan check, its
proof against the RTL and its early sign-off, the tile's early sign-off on
its synthesized netlist, the four-state reset check, the reset release
proof, the shift-slot bound's self-test and the partition bench, in 20 to
25 minutes.
`make signoff` builds both levels from a clean checkout to GDS, runs
the whole sign-off, partition first, and then the project's own checks
on the final layouts (`make own-checks`); it fails if any of them fails.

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
