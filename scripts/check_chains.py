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
parser.add_argument("--tile-slot-log", required=True, action="append",
                    help="scan shift of one slot on the tile's final netlist, once for each slot")
parser.add_argument("--slot-log", required=True, help="slot clock simulation")
arguments = parser.parse_args()

TEST_PERIOD_NS = 2.5
FRAME_NS = 10.0
SLOTS = 4
TILE_CHAINS = 41
PARTITION_CHAINS = 8

MEASURED = re.compile(r"^SCAN chain (\d+) \(scan_in\[(\d+)\] to scan_out\[(\d+)\], (\S+)\): length (\d+), inversion (\d)")
TIMING = re.compile(r"^SCAN chain (\d+) timing: clock high (\S+) to (\S+) ns at all (\d+) registers,"
                    r" scan_in at (\S+) ns, scan_out at (\S+) ns of the frame$")
OWNER = re.compile(r"^SCAN chain (\d+): registers of (\S+)$")
VERDICT = re.compile(r"^SCAN (PASS: \d+ chains of|FAIL: \d+ findings in) (slot (\d) of )?(\S+)")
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


# Chains by number, each with what the run measured of it
def measured_chains(path):
    chains = {}
    slot = None
    for line in read_log(path, "SCAN PASS"):
        if match := MEASURED.match(line):
            chains.setdefault(int(match[1]), {}).update(
                ports=(int(match[2]), int(match[3])), clock=match[4], length=int(match[5]),
                inversion=int(match[6]))
        elif match := TIMING.match(line):
            chains.setdefault(int(match[1]), {}).update(
                times=tuple(float(match[index]) for index in (2, 3, 5, 6)), probed=int(match[4]))
        elif match := OWNER.match(line):
            chains.setdefault(int(match[1]), {}).update(owner=match[2])
        elif match := VERDICT.match(line):
            slot = None if match[3] is None else int(match[3])
    if not chains:
        findings.append(f"{path}: no measured chain")
    return slot, chains


partition = measured_chains(arguments.partition_log)[1]
tile_slots = {}
for path in arguments.tile_slot_log:
    slot, chains = measured_chains(path)
    if slot is None:
        findings.append(f"{path}: no slot in its verdict line")
    elif slot in tile_slots:
        findings.append(f"{path}: a second log of slot {slot}")
    else:
        tile_slots[slot] = (path, chains)
for slot in range(SLOTS):
    if slot not in tile_slots:
        findings.append(f"no tile log of slot {slot}")

quarters = {}
for line in read_log(arguments.slot_log, "SLOTS PASS"):
    if match := QUARTER.match(line):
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
    times = tuple(float(value) for value in fields[7:11])
    name = f"chain {port}"
    if fields[1] != f"scan_in[{port}]" or fields[2] != f"scan_out[{port}]":
        findings.append(f"{name}: ports {fields[1]} and {fields[2]}")

    if owner == "top":
        slot = 0
    elif re.fullmatch(r"u_part[0-3]", owner):
        slot = int(owner[-1])
        if not PARTITION_CHAINS * slot <= port < PARTITION_CHAINS * (slot + 1):
            findings.append(f"{name}: not one of {owner}'s chains")
    else:
        findings.append(f"{name}: unknown registers {owner}")
        continue

    # Length, inversion and the clock at the registers, from the tile's run
    # of the registers' slot
    path, chains = tile_slots.get(slot, ("", {}))
    measured = chains.get(port, {})
    if "length" not in measured:
        findings.append(f"{name}: not measured by the tile's run of slot {slot}")
    else:
        if measured["ports"] != (port, port):
            findings.append(f"{name}: shifted from scan_in[{measured['ports'][0]}] to scan_out[{measured['ports'][1]}]")
        if measured["clock"] != clock:
            findings.append(f"{name}: clock {clock}, shifted in {path} as {measured['clock']}")
        if measured["length"] != length:
            findings.append(f"{name}: length {length}, shifted {measured['length']}")
        if measured["inversion"] != inversions % 2:
            findings.append(f"{name}: {inversions} inversions, shifted with inversion {measured['inversion']}")
    if measured.get("owner") != owner:
        findings.append(f"{name}: registers of {owner}, the run of slot {slot} probed {measured.get('owner')}")
    if "times" not in measured:
        findings.append(f"{name}: no clock seen at its registers in the tile's run of slot {slot}")
    else:
        if measured["probed"] != length:
            findings.append(f"{name}: clock seen at {measured['probed']} registers, length {length}")
        if any(abs(have - want) > 1e-6 for have, want in zip(measured["times"], times)):
            findings.append(f"{name}: times {' '.join(fields[7:11])} ns, the tile's run had the clock high"
                            f" {measured['times'][0]:.2f} to {measured['times'][1]:.2f} ns and drove scan_in at"
                            f" {measured['times'][2]:.2f} ns and read scan_out at {measured['times'][3]:.2f} ns")

    # The partition's own netlist alone, against its instance in the tile
    if owner != "top":
        alone = partition.get(port - PARTITION_CHAINS * slot, {})
        if "length" not in alone:
            findings.append(f"{name}: not measured in the partition netlist alone")
        elif (alone["length"], alone["inversion"]) != (measured.get("length"), measured.get("inversion")):
            findings.append(f"{name}: length {alone['length']} and inversion {alone['inversion']} in the partition"
                            f" netlist alone, {measured.get('length')} and {measured.get('inversion')} in the tile")

    # Slot and its times in the frame against the slot clock simulation
    if clock != f"shift_clk_{slot}":
        findings.append(f"{name}: clock {clock}, the registers of {owner} are on shift_clk_{slot}")
    if quarters.get(slot) != slot:
        findings.append(f"{name}: the slot simulation shows no pulse of slot {slot} in quarter {slot}")
    expected = (slot * TEST_PERIOD_NS, slot * TEST_PERIOD_NS + TEST_PERIOD_NS / 2,
                slot * TEST_PERIOD_NS + TEST_PERIOD_NS / 2,
                (slot * TEST_PERIOD_NS + FRAME_NS - TEST_PERIOD_NS) % FRAME_NS)
    if any(abs(have - want) > 1e-6 for have, want in zip(times, expected)):
        findings.append(f"{name}: times {' '.join(fields[7:11])} ns, slot {slot} gives"
                        f" {' '.join(str(value) for value in expected)}")

for finding in findings[:40]:
    print(f"CHAINS FAIL {finding}")
if findings:
    sys.exit(f"CHAINS FAIL: {len(findings)} findings in {arguments.description}")
print(f"CHAINS PASS: {len(rows)} chains of {arguments.description} as shifted through the tile in their slots")
