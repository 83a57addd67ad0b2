#!/usr/bin/env python3
# ============================================================================
# check_chains.py : chain description against the scan shift simulations
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--description", required=True)
parser.add_argument("--partition-log", required=True, help="scan shift of the partition's final netlist")
parser.add_argument("--tile-log", required=True, help="scan shift of the tile's final netlist")
parser.add_argument("--slot-log", required=True, help="slot clock simulation")
arguments = parser.parse_args()

TEST_PERIOD_NS = 2.5
FRAME_NS = 10.0
TILE_CHAINS = 41

MEASURED = re.compile(r"^SCAN chain (\d+) \(scan_in\[\d+\] to scan_out\[\d+\], (\S+)\): length (\d+), inversion (\d)")
QUARTER = re.compile(r"^slots: shift, slot (\d) pulsed \d+ times, each in quarter (\d)")

findings = []


def read_log(path, pass_prefix):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"CHAINS FAIL: {error}")
    if not any(line.startswith(pass_prefix) for line in lines):
        findings.append(f"{path}: no line starting '{pass_prefix}'")
    return lines


def measured_chains(path):
    chains = {}
    for line in read_log(path, "SCAN PASS"):
        match = MEASURED.match(line)
        if match:
            chains[int(match[1])] = (match[2], int(match[3]), int(match[4]))
    if not chains:
        findings.append(f"{path}: no measured chain")
    return chains


partition = measured_chains(arguments.partition_log)
top = measured_chains(arguments.tile_log)
quarters = {}
for line in read_log(arguments.slot_log, "SLOTS PASS"):
    match = QUARTER.match(line)
    if match:
        quarters[int(match[1])] = int(match[2])

# ----------------------------------------------------------------------------
# Description
# ----------------------------------------------------------------------------

rows = []
for number, line in enumerate(open(arguments.description), 1):
    if line.startswith("#") or line.startswith("chain") or not line.strip():
        continue
    fields = line.split()
    if len(fields) != 11:
        sys.exit(f"CHAINS FAIL {arguments.description}:{number}: unreadable row: {line.rstrip()}")
    rows.append(fields)

ports = sorted(int(fields[0]) for fields in rows)
if ports != list(range(TILE_CHAINS)):
    findings.append(f"chains {ports}, not 0 to {TILE_CHAINS - 1} once each")

for fields in rows:
    port = int(fields[0])
    owner, clock = fields[3], fields[4]
    length, inversions = int(fields[5]), int(fields[6])
    rise, fall, change, sample = (float(value) for value in fields[7:11])
    name = f"chain {port}"
    if fields[1] != f"scan_in[{port}]" or fields[2] != f"scan_out[{port}]":
        findings.append(f"{name}: ports {fields[1]} and {fields[2]}")

    # Length and inversion against the shift of the final netlists
    if owner == "top":
        slot = 0
        measured = top.get(port)
        if measured and measured[0] != clock:
            findings.append(f"{name}: clock {clock}, shifted on {measured[0]}")
    elif re.fullmatch(r"u_part[0-3]", owner):
        slot = int(owner[-1])
        measured = partition.get(port - 8 * slot)
        if not 8 * slot <= port < 8 * slot + 8:
            findings.append(f"{name}: not one of {owner}'s chains")
    else:
        findings.append(f"{name}: unknown registers {owner}")
        continue
    if measured is None:
        findings.append(f"{name}: not measured by the shift simulation")
    else:
        if measured[1] != length:
            findings.append(f"{name}: length {length}, shifted {measured[1]}")
        if measured[2] != inversions % 2:
            findings.append(f"{name}: {inversions} inversions, shifted with inversion {measured[2]}")

    # Slot and its times in the frame against the slot clock simulation
    if clock != f"shift_clk_{slot}":
        findings.append(f"{name}: clock {clock}, the registers of {owner} are on shift_clk_{slot}")
    if quarters.get(slot) != slot:
        findings.append(f"{name}: the slot simulation shows no pulse of slot {slot} in quarter {slot}")
    expected = (slot * TEST_PERIOD_NS, slot * TEST_PERIOD_NS + TEST_PERIOD_NS / 2,
                slot * TEST_PERIOD_NS + TEST_PERIOD_NS / 2,
                (slot * TEST_PERIOD_NS + FRAME_NS - TEST_PERIOD_NS) % FRAME_NS)
    if any(abs(have - want) > 1e-6 for have, want in zip((rise, fall, change, sample), expected)):
        findings.append(f"{name}: times {rise} {fall} {change} {sample} ns, slot {slot} gives"
                        f" {' '.join(str(value) for value in expected)}")

for finding in findings[:40]:
    print(f"CHAINS FAIL {finding}")
if findings:
    sys.exit(f"CHAINS FAIL: {len(findings)} findings in {arguments.description}")
print(f"CHAINS PASS: {len(rows)} chains of {arguments.description} as shifted and slotted")
