#!/usr/bin/env python3
# ============================================================================
# check_liberty.py : timing view against the layout's port arcs
# ============================================================================

import argparse
import bisect
import gzip
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", required=True, help="timing view of the block")
parser.add_argument("--arcs", required=True, help="port arcs from scripts/liberty_arcs.tcl")
parser.add_argument("--load", type=float, required=True, help="load on the outputs of the arcs, fF")
parser.add_argument("--tolerance-ps", type=float, required=True)
parser.add_argument("--tolerance-percent", type=float, required=True)
arguments = parser.parse_args()

TABLE_OF = {
    ("setup", "rise"): ("setup_rising", "rise_constraint"),
    ("setup", "fall"): ("setup_rising", "fall_constraint"),
    ("hold", "rise"): ("hold_rising", "rise_constraint"),
    ("hold", "fall"): ("hold_rising", "fall_constraint"),
    ("late", "rise"): ("rising_edge", "cell_rise"),
    ("late", "fall"): ("rising_edge", "cell_fall"),
    ("early", "rise"): ("rising_edge", "cell_rise"),
    ("early", "fall"): ("rising_edge", "cell_fall"),
    ("tree_late", "rise"): ("max_clock_tree_path", "cell_rise"),
    ("tree_late", "fall"): ("max_clock_tree_path", "cell_fall"),
    ("tree_early", "rise"): ("min_clock_tree_path", "cell_rise"),
    ("tree_early", "fall"): ("min_clock_tree_path", "cell_fall"),
}
CLOCK_TREE = ("max_clock_tree_path", "min_clock_tree_path")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def block_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    sys.exit(f"{arguments.liberty}: unbalanced group at character {start}")


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    text = opener(path, "rt").read()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*{", text):
        body = text[match.end():block_end(text, match.end() - 1)]
        templates[match[1]] = {
            "variables": re.findall(r"variable_\d\s*:\s*(\w+)", body),
            "indices": [numbers(index) for index in re.findall(r'index_\d\s*\("([^"]*)"\)', body)],
        }
    pins = {}
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*{', text):
        end = block_end(text, match.end() - 1)
        groups = []
        body = text[match.end():end]
        for timing in re.finditer(r"\btiming\(\)\s*{", body):
            group = body[timing.end():block_end(body, timing.end() - 1)]
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\)\s*{\s*values\(([^;]*)\);", group):
                rows = [numbers(row) for row in re.findall(r'"([^"]*)"', table[3])]
                tables[table[1]] = (table[2], rows)
            groups.append({
                "related": related[1] if related else None,
                "type": kind[1] if kind else None,
                "early": "sdf_cond" in group,
                "tables": tables,
            })
        capacitance = re.search(r"^\s*capacitance\s*:\s*([0-9.]+)", body, re.MULTILINE)
        pins[match[1]] = {"capacitance": float(capacitance[1]) if capacitance else 0.0, "groups": groups}
    if not pins:
        sys.exit(f"{path}: no pins")
    return templates, pins


def interpolate(index, values, at):
    if len(index) == 1:
        return values[0]
    slot = min(max(bisect.bisect_right(index, at) - 1, 0), len(index) - 2)
    low, high = index[slot], index[slot + 1]
    return values[slot] + (values[slot + 1] - values[slot]) * (at - low) / (high - low)


# Value of a table at zero transitions and the given total output load
def lookup(templates, template, rows, load):
    if template == "scalar":
        return rows[0][0]
    layout = templates[template]
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0, "total_output_net_capacitance": load}
    for variable, index in zip(layout["variables"], layout["indices"]):
        if variable in ("related_pin_transition", "constrained_pin_transition", "input_net_transition") \
                and index[0] != 0.0:
            sys.exit(f"{arguments.liberty}: {template} starts {variable} at {index[0]}, not 0")
    if len(layout["variables"]) == 1:
        return interpolate(layout["indices"][0], rows[0] if len(rows) == 1 else [row[0] for row in rows],
                           point[layout["variables"][0]])
    first = [interpolate(layout["indices"][1], row, point[layout["variables"][1]]) for row in rows]
    return interpolate(layout["indices"][0], first, point[layout["variables"][0]])


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

templates, pins = read_liberty(arguments.liberty)
failures = 0
compared = 0
total = 0
for number, line in enumerate(open(arguments.arcs), 1):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split()
    if len(fields) != 5 or (fields[1], fields[2]) not in TABLE_OF:
        sys.exit(f"{arguments.arcs}:{number}: unreadable arc: {line.rstrip()}")
    port, check, edge, value, clock = fields[0], fields[1], fields[2], float(fields[3]), fields[4]
    total += 1
    timing_type, table_name = TABLE_OF[(check, edge)]
    if port not in pins:
        print(f"LIBERTY FAIL {port}: no such pin in the view")
        failures += 1
        continue
    # A clock tree path stands in the clock's own pin without a related pin.
    related = None if timing_type in CLOCK_TREE else clock
    if timing_type in CLOCK_TREE and port != clock:
        sys.exit(f"{arguments.arcs}:{number}: clock tree path of {port} related to {clock}")
    groups = [group for group in pins[port]["groups"]
              if group["related"] == related and group["type"] == timing_type
              and (timing_type != "rising_edge" or group["early"] == (check == "early"))
              and table_name in group["tables"]]
    if len(groups) != 1:
        print(f"LIBERTY FAIL {port} {check} {edge}: {len(groups)} arcs from {clock} in the view, not 1")
        failures += 1
        continue
    # An output table's load counts the pin's own capacitance with the load.
    view = lookup(templates, *groups[0]["tables"][table_name], arguments.load + pins[port]["capacitance"])
    limit = max(arguments.tolerance_ps, abs(value) * arguments.tolerance_percent / 100)
    state = "ok" if abs(view - value) <= limit else "FAIL"
    print(f"LIBERTY {state} {port:<20} {check:<10} {edge:<4} view {view:9.2f} ps, layout {value:9.2f} ps,"
          f" difference {view - value:+7.2f} ps (limit {limit:.2f})")
    failures += state == "FAIL"
    compared += 1

if total == 0:
    sys.exit(f"LIBERTY FAIL: no arcs in {arguments.arcs}")
if failures:
    sys.exit(f"LIBERTY FAIL: {failures} of {total} arcs, {arguments.liberty}")
print(f"LIBERTY PASS: {compared} arcs of {arguments.liberty} within the tolerance")
