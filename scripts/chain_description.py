#!/usr/bin/env python3
# ============================================================================
# chain_description.py : tile scan chains for the chip's test controller
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--partition", required=True, help="partition chain file")
parser.add_argument("--top", required=True, help="top chain file")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

ROW = re.compile(r"^(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s*$")

# Slot timing of the Interface, section 7: a 2.5 ns test_clk, four slots
# a 10 ns frame, each slot high for half a test_clk period.
TEST_PERIOD_NS = 2.5
SLOTS = 4
FRAME_NS = SLOTS * TEST_PERIOD_NS


def read_chains(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or line.startswith("chain") or not line.strip():
            continue
        match = ROW.match(line)
        if not match:
            sys.exit(f"{path}:{number}: unreadable chain row: {line.rstrip()}")
        chains.append((int(match[1]), int(match[5]), int(match[6])))
    if not chains:
        sys.exit(f"{path}: no chains")
    return chains


partition = read_chains(arguments.partition)
top = read_chains(arguments.top)
if len(partition) != 8 or len(top) != 9:
    sys.exit(f"expected 8 partition chains and 9 top chains, found {len(partition)} and {len(top)}")

# ----------------------------------------------------------------------------
# Tile chains
# ----------------------------------------------------------------------------

rows = []
for instance in range(4):
    for chain, length, inversions in partition:
        rows.append((8 * instance + chain, f"u_part{instance}", instance, length, inversions))
first_top = min(number for number, _, _ in top)
for chain, length, inversions in top:
    rows.append((32 + chain - first_top, "top", 0, length, inversions))

# ----------------------------------------------------------------------------
# Frame times of a slot
# ----------------------------------------------------------------------------

# The frame starts at the rising test_clk edge R + 2, on which slot 0 first
# pulses after test_rst_n is sampled high at R. The tester changes a slot's
# scan inputs on the falling edge that ends its pulse, and samples its scan
# outputs on the rising edge one test_clk period before its next pulse,
# which for slots 1 to 3 lies in the next frame.
def slot_times(slot):
    rise = slot * TEST_PERIOD_NS
    fall = rise + TEST_PERIOD_NS / 2
    return rise, fall, fall, (rise + FRAME_NS - TEST_PERIOD_NS) % FRAME_NS


scan_en_edge = slot_times(SLOTS - 1)[1]

with open(arguments.out, "w") as out:
    out.write("# Scan chains of gkr_tile, written by scripts/chain_description.py from the\n")
    out.write("# chain files of the partition and the top.\n")
    out.write(f"# test_clk period {TEST_PERIOD_NS} ns; frame {FRAME_NS} ns from the rising test_clk edge R + 2,\n")
    out.write("# where R is the first rising edge that samples test_rst_n high. Each slot\n")
    out.write("# pulses once a frame, from rise to fall. The tester changes scan_in of a\n")
    out.write("# slot's chains at scan_in_ns and samples their scan_out at scan_out_ns of\n")
    out.write("# every frame. Times are in ns within the frame; a scan_out_ns below rise_ns\n")
    out.write("# lies in the frame after the pulse that it follows.\n")
    out.write(f"# scan_en changes at {scan_en_edge} ns, on the falling edge that ends slot 3's pulse:\n")
    out.write("# it falls in the frame of the last shift pulse and rises in the frame of\n")
    out.write("# the capture pulse.\n")
    out.write("# Inversions count the inverting scan registers between scan_in and scan_out.\n")
    out.write(f"{'chain':<6} {'scan_in':<14} {'scan_out':<14} {'registers':<10} {'clock':<12} {'length':>7}"
              f" {'inversions':>11} {'rise_ns':>8} {'fall_ns':>8} {'scan_in_ns':>11} {'scan_out_ns':>12}\n")
    for port, owner, slot, length, inversions in rows:
        rise, fall, change, sample = slot_times(slot)
        out.write(f"{port:<6} {f'scan_in[{port}]':<14} {f'scan_out[{port}]':<14} {owner:<10}"
                  f" {f'shift_clk_{slot}':<12} {length:>7} {inversions:>11} {rise:>8.2f} {fall:>8.2f}"
                  f" {change:>11.2f} {sample:>12.2f}\n")
