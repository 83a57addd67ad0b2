#!/usr/bin/env python3
# ============================================================================
# shift_slot_ir.py : IR drop bound of the worst shift slot
# ============================================================================
"""Bounds the static IR drop of the worst shift slot from a sign-off power
and IR run over one whole slot period.

The requirement's worst shift slot is slot 0 (u_part0 and the top's flops)
toggling at 400 MHz, one pulse in each 2.5 ns quarter of the 10 ns slot
period. The sign-off power check takes only windows that hold a whole cycle
of the mode's clock, so the run averages one whole slot period, in which
slot 0 pulses once. Static drop is linear in the currents, so four times
that drop bounds the drop of slot 0's quarter from above: it counts the
other slots, leakage and the SRAMs' standby power four times as well.

At the top, the sign-off run must count the partitions at no power
(--unpowered-block NAME checks its note for that), and their share comes
from the grid estimate of the top (scripts/ir_estimate.tcl), run with each
partition at its own bound for the quarter: --add-log NET=LOG adds that
run's worst drop on NET, and is needed for every net.

Usage: shift_slot_ir.py REPORT_JSON LIMIT_PCT [--scale 4] [--volts 0.7]
                        [--unpowered-block NAME ...] [--add-log NET=LOG ...]
Exits 1 if a bound is over the limit, and 2 if the report lacks the power
run in shift mode or a drop item, or a line cannot be read.
"""

import argparse
import json
import re
import sys


def fail(message, code=2):
    print(f"shift-slot IR: {message}")
    sys.exit(code)


def estimate_drop(log, volts):
    """Worst drop of an estimate run, in percent of the supply."""
    try:
        with open(log) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {log}: {error}")
    match = re.search(r"^Worstcase IR drop:\s*([0-9.eE+-]+) V", text, re.MULTILINE)
    if not match:
        fail(f"{log} has no worst-case drop line")
    drop = 100.0 * float(match.group(1)) / volts
    print(f"shift-slot IR: {log}: worst drop {drop:.4f} %")
    return drop


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("limit", type=float)
    parser.add_argument("--scale", type=float, default=4.0)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--add-log", action="append", default=[])
    parser.add_argument("--unpowered-block", action="append", default=[])
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.report}: {error}")

    checks = report.get("checks", {})
    for name in ("power", "ir"):
        if name not in checks:
            fail(f"the report has no {name} check")
        if checks[name].get("status") not in ("pass", "fail"):
            fail(f"the {name} check did not run to a result: {checks[name].get('status')}")

    # The power run must be the shift mode's, over one whole slot period.
    total = [item["text"] for item in checks["power"]["items"] if item["name"] == "total"]
    if not total or not re.search(r"mode shift\b", total[0]):
        fail("the power run is not in shift mode: " + (total[0] if total else "no total item"))
    print(f"shift-slot IR: power over one slot period: {total[0]}")

    drops = {}
    for item in checks["ir"]["items"]:
        match = re.match(r"drop/(\S+)$", item["name"])
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+) % \(at most ([0-9.]+)\)", item["text"])
        if not value:
            fail(f"cannot read the drop item {item['name']}: {item['text']}")
        drops[match.group(1)] = float(value.group(1))
    if not drops:
        fail("the ir check has no drop items")

    # A block that counted with the power of a functional run would be
    # counted four times over; the estimate adds the blocks instead.
    notes = checks["power"].get("notes", [])
    for name in args.unpowered_block:
        powered = [note for note in notes if re.match(rf"each {re.escape(name)} counts with", note)]
        unpowered = [note for note in notes
                     if re.match(rf"the power of (.*, )?{re.escape(name)}(,| is)", note) and "only what Liberty" in note]
        if powered or not unpowered:
            fail(f"block {name} did not count at no power: " + "; ".join(powered or ["no note on it"]))
        print(f"shift-slot IR: {name} counted at no power in the sign-off run")

    added = {}
    for entry in args.add_log:
        net, _, log = entry.partition("=")
        added[net] = estimate_drop(log, args.volts)
    if added and set(added) != set(drops):
        fail(f"estimates given for {sorted(added)}, but the report has {sorted(drops)}")

    over = False
    for net, drop in sorted(drops.items()):
        bound = args.scale * drop
        text = f"{drop:.4f} % over the period, times {args.scale:g}"
        if net in added:
            bound += added[net]
            text += f", plus {added[net]:.4f} % for the partitions by estimate"
        state = "over" if bound > args.limit else "within"
        over |= bound > args.limit
        print(f"shift-slot IR: {net}: {text}: bound {bound:.4f} % "
              f"for slot 0's quarter, {state} the limit of {args.limit} %")
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
