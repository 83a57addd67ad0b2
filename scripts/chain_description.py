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

# Tile chains
rows = []
for instance in range(4):
    for chain, length, inversions in partition:
        port = 8 * instance + chain
        rows.append((port, f"u_part{instance}", f"shift_clk_{instance}", length, inversions))
for chain, length, inversions in top:
    port = 32 + chain - min(number for number, _, _ in top)
    rows.append((port, "top", "shift_clk_0", length, inversions))

with open(arguments.out, "w") as out:
    out.write("# Scan chains of gkr_tile, written by scripts/chain_description.py from the\n")
    out.write("# chain files of the partition and the top. Slot k pulses at test_clk\n")
    out.write("# rising edges R + 2 + k + 4n after test_rst_n is first sampled high at R.\n")
    out.write("# Inversions count the inverting scan registers between scan_in and scan_out.\n")
    out.write(f"{'chain':<6} {'scan_in':<14} {'scan_out':<14} {'registers':<10} {'clock':<12} {'length':>7} {'inversions':>11}\n")
    for port, owner, clock, length, inversions in rows:
        out.write(f"{port:<6} {f'scan_in[{port}]':<14} {f'scan_out[{port}]':<14} {owner:<10} {clock:<12} {length:>7} {inversions:>11}\n")
