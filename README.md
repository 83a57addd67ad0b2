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

The picture is the routed tile of run T3, drawn from its DEF by
`flow/common/picture.tcl`, with the partitions shown by their abstract.

**Status: not signed off.** The partition `gkr_partition` gives SIGNOFF PASS
(run P6). The tile `gkr_tile` is routed, and its whole sign-off (run T4)
gives SIGNOFF FAIL with 24 checks passed and 7 failed. The figures below come from the runs named
in the table, on the RTL frozen at commit `e3d743b`.

## Targets and results

Each target is given below with its measured figure and the run that gave
it. Run names refer to [runs/index.rst](runs/index.rst); "bench" means the
sign-off bench check of the tile testbench.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Partition setup, func, shift, capture at SS | slack >= 0 | +52.8 ps | P4 | met |
| Partition hold, func, shift, capture at FF | slack >= 0 | +8.5 ps | P4 | met |
| Tile setup, func, SS | slack >= 0 | -13.2 ps, rst_n through the core reset synchronizer's clear | T4 | open |
| Tile removal, core reset synchronizer | slack >= 0 | -25.9 ps SS, -18.0 ps FF | T4 | open |
| Tile hold, all modes | slack >= 0 | met | T4 | met |
| Copy round over full banks | <= 1,060 cycles | 1,047 cycles | bench | met |
| Last bank read to result register | <= 14 cycles | 13 cycles, asserted in every bench run | bench | met |
| Challenge port to lane multipliers | <= 5 cycles | 3 cycles | smoke bench | met |
| Partition cells (plan) | about 27,000 | 36,081 synthesized, 43,210 placed | P1, P4 | off plan |
| Top cells (plan) | about 17,000 | 28,855 synthesized | T3 | off plan |
| Partition utilization at RTL freeze | 53% | 52.9% | P1 | met |
| Tile aspect ratio | about 1.7:1 | 520.5 x 308.9 um, 1.69:1 | T2 | met |
| Channel between partitions | <= 12 um | 10.8 um | T2 | met |
| SLVT share | <= 32% of cells | 3.1% partition, 11.8% tile | P4, T2 | met |
| Static IR drop, partition, sustained workload (peak window) | <= 0.4% | 0.390% VDD, 0.365% VSS (estimate, typical-only SRAM model) | P6 | met |
| Static IR drop, top | <= 2.0% | 3.36% VDD, 3.21% VSS | T4 | open |
| Static IR drop, worst shift slot | 0.4% and 2.0% | not run | | open |
| Partition DRC and LVS | no class beyond a stock block's | pass | P4 | met |
| Scan chains within 10% of each other | 10% | 980 (partition), 977 (top) | P4, T2 | met |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 15 of 20 | function run of the final bench | met |
| Coverage, lines and branches | 90% | 99.7% lines, 99.7% branches | P6 and CI | met |
| Flat timing across the hierarchy | slack >= 0 | setup -78.8 ps, hold -54.6 ps (func, SS) | T4 | open |

## What is closed and what is open

RTL freeze is declared at commit `e3d743b`, the last RTL change (the top's
seventh scan chain). The die and core of the partition that 53% utilization
gives at freeze are 213.1 x 149.0 um (31,758 um2) and 212.0 x 149.0 um
(31,597 um2); the tile is 520.5 x 308.9 um.

Closed: the specification, the reference model and the tile testbench
(twelve runs), the partition's layout and its whole sign-off (SIGNOFF PASS,
run P6), and the partition's own checks (scan shift simulation through all
eight chains, four-state reset simulation, SLVT share, floorplan check).

Open, each listed in `signoff/pending`:

- the tile's sign-off (run T4): setup and removal on the core reset's
  clear path, IR drop at the top (3.36% against 2.0%), gate-level
  simulation (the lane's operation stage registers have no reset, so its
  hazard assertion fires from a random start), two unread AXI address bits,
  and the record; the test-clock constraint faults of that run are fixed
  but not yet re-run;
- the worst shift slot's IR drop at both levels (the sign-off command
  refuses a power window shorter than one 10 ns slot period, so the 400 MHz
  slot window has no figure yet);
- flat timing across the hierarchy (setup -78.8 ps, hold -54.6 ps in func
  at SS);
- the partition is 36,081 cells and the top 28,855 against a plan of 27,000
  and 17,000. Four lanes were kept, since two lanes would halve the tile's
  capacity and give 21 SRAMs instead of 37; the figures are reported, not
  met;
- product gates, which the layer sum cannot express
  ([specification](doc/specification.rst), section 2.4);
- six mutants survive the last mutant run; each was traced to behaviour
  that the interface does not define at the ports (for example STATUS.round
  while idle, or an EVAL spacing that the top never issues), or to the slot
  clocks, which have no scan chains in RTL.

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the partition through placement with its floorplan check, its
proof against the RTL and its early sign-off, the tile's early sign-off on
its synthesized netlist and the four-state reset check, in about 20
minutes. `make signoff` builds both levels from a clean checkout to GDS and
runs the whole sign-off, partition first.

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst). Only SIGNOFF PASS is
signed off.

## Documents

- [Specification](doc/specification.rst): plan, floorplan, clocking, budgets
- [Interface](doc/interface.rst): ports, transfers, registers, resets
- [Microarchitecture](doc/microarchitecture.rst): partition contract, lane
  operations, layer sequence
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
- [Runs](runs/index.rst)
