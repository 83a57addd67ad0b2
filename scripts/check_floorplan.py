#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed partition against floorplan and scan targets
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION        = 0.53
UTILIZATION_SLACK  = 0.01
CHANNEL_WIDTH      = 14.0
CHANNEL_SLACK      = 0.5
BANK_MACRO         = "fakeram_256x128"
BANK_COUNT         = 8
TOP_LAYER          = 6
SCAN_CHAINS        = 8
CHAIN_SPREAD       = 0.10
PIN_LAYERS         = {"M4", "M6"}
SUPPLY_LAYER       = "M6"
TREE_FANOUT        = 64
SLVT_SHARE         = 0.32

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"not a metal layer: {name}")
    return int(match.group(1))


def unescape(name):
    return name.replace("\\", "")


REPEATER = re.compile(r"(BUF|HB|INV|CKINV)")


def inverts(master):
    return "INV" in master

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------


def read_lef(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes.setdefault(macro, (float(words[1]), float(words[3])))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "special_layers": set()}
    section = None
    pin = None
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                design.setdefault("rows", []).append((x, x + count * step))
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = numbers
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                section = None
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                section = words[0]
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                placed = (match.group(1), float(match.group(2)), float(match.group(3)), match.group(4)) if match else None
                design["components"][unescape(words[1])] = (words[2], placed)
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                    design["pins"][pin] = {"use": "POWER" if "POWER" in words or "GROUND" in words else "SIGNAL",
                                           "layers": set(), "place": None, "net": words[words.index("NET") + 1]}
                if "LAYER" in words:
                    design["pins"][pin]["layers"].add(words[words.index("LAYER") + 1])
                match = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    design["pins"][pin]["place"] = (float(match.group(2)), float(match.group(3)))
            elif section == "BLOCKAGES" and "PLACEMENT" in words:
                numbers = [float(n) for n in re.findall(r"-?\d+", line.split("RECT")[1])]
                design["blockages"].append(("SOFT" in words, numbers))
            elif section == "NETS":
                if words[0] == "-":
                    net = unescape(words[1])
                    design["nets"][net] = []
                for instance, term in re.findall(r"\( (\S+) (\S+) \)", line):
                    design["nets"][net].append((unescape(instance), term))
            elif section == "SPECIALNETS":
                for layer in re.findall(r"\b(M\d+)\b", line):
                    design["special_layers"].add(layer)
    return design


def read_netlist_masters(path):
    masters = []
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
    keywords = {"module", "input", "output", "wire", "assign", "inout"}
    with open(path) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                masters.append(match.group(1))
    return masters

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--chains", required=True, help="chain description")
    parser.add_argument("--utilization", type=float, required=True, help="the flow's setting")
    parser.add_argument("--channel", type=float, required=True, help="the flow's setting, um")
    parser.add_argument("--routing-layers", required=True, help="the flow's setting, as M2-M6")
    parser.add_argument("--scan-chains", type=int, required=True, help="the flow's setting")
    args = parser.parse_args()

    sizes = read_lef(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = [value / dbu for value in design["die"]]
    core_x0 = min(row[0] for row in design["rows"]) / dbu
    core_x1 = max(row[1] for row in design["rows"]) / dbu
    core_area = (core_x1 - core_x0) * (die_y1 - die_y0)
    components = design["components"]

    # Settings
    check(abs(args.utilization - UTILIZATION) < 1e-6, f"flow utilization {args.utilization} is the target {UTILIZATION}")
    check(abs(args.channel - CHANNEL_WIDTH) <= CHANNEL_SLACK, f"flow channel {args.channel} um is within {CHANNEL_SLACK} of {CHANNEL_WIDTH}")
    low, high = [layer_number(name) for name in args.routing_layers.split("-")]
    check(high <= TOP_LAYER, f"flow routing layers {args.routing_layers} end at or below M{TOP_LAYER}")
    check(args.scan_chains == SCAN_CHAINS, f"flow scan chains {args.scan_chains} are the target {SCAN_CHAINS}")

    # Utilization of the synthesized netlist
    masters = read_netlist_masters(args.netlist)
    unknown = sorted({master for master in masters if master not in sizes})
    check(not unknown, f"every netlist cell has a LEF size (missing: {unknown[:3]})")
    netlist_area = sum(sizes[m][0] * sizes[m][1] for m in masters if m in sizes)
    utilization = netlist_area / core_area
    check(abs(utilization - UTILIZATION) <= UTILIZATION_SLACK,
          f"utilization {100 * utilization:.1f}% of a {core_x1 - core_x0:.2f} x {die_y1 - die_y0:.2f} um core "
          f"is within {100 * UTILIZATION_SLACK:.0f} points of {100 * UTILIZATION:.0f}%")

    unplaced = [name for name, (_, placed) in components.items() if placed is None]
    check(components and not unplaced, f"all {len(components)} components are placed (unplaced: {unplaced[:3]})")

    # Bank macros
    banks = {}
    for name, (master, placed) in components.items():
        if master == BANK_MACRO:
            match = re.search(r"lane[^0-9]*(\d+).*bank[^0-9]*(\d+)", name)
            check(match is not None and placed is not None and placed[0] == "FIXED", f"{name} is a fixed lane bank")
            if match and placed:
                width, height = sizes[master]
                x, y = placed[1] / dbu, placed[2] / dbu
                banks[(int(match.group(1)), int(match.group(2)))] = (name, x, y, x + width, y + height, placed[3])
    check(len(banks) == BANK_COUNT, f"{len(banks)} bank macros of {BANK_COUNT}")
    for (lane, bank), (name, x0, y0, x1, y1, orient) in sorted(banks.items()):
        check(abs(y1 - die_y1) < 1e-3, f"lane {lane} bank {bank} is flush with the north edge")
        wanted = "FN" if bank == 0 else "N"
        check(orient == wanted, f"lane {lane} bank {bank} is {orient}, pins facing the channel ({wanted})")
    for lane in range(4):
        if (lane, 0) in banks and (lane, 1) in banks:
            channel = banks[(lane, 1)][1] - banks[(lane, 0)][3]
            check(abs(channel - CHANNEL_WIDTH) <= CHANNEL_SLACK,
                  f"lane {lane} pin channel {channel:.2f} um is within {CHANNEL_SLACK} of {CHANNEL_WIDTH}")
            soft = any(is_soft and abs(box[0] / dbu - banks[(lane, 0)][3]) < 1e-3 and abs(box[2] / dbu - banks[(lane, 1)][1]) < 1e-3
                       for is_soft, box in design["blockages"])
            check(soft, f"lane {lane} pin channel has a soft placement blockage")
        if lane > 0 and (lane, 0) in banks and (lane - 1, 0) in banks:
            check(banks[(lane, 0)][1] < banks[(lane - 1, 0)][1], f"lane {lane} lies west of lane {lane - 1}")
    west = min((entry[1] for entry in banks.values()), default=None)
    check(west is not None and abs(west - core_x0) < 1e-3, "the bank row is flush with the west core edge")

    # Lane logic under its pair, lane 0 reaching into the port strip
    lane_x = defaultdict(list)
    for name, (master, placed) in components.items():
        match = re.match(r"lanes\[(\d+)\]", name)
        if match and placed and master != BANK_MACRO:
            lane_x[int(match.group(1))].append(placed[1] / dbu)
    for lane in range(4):
        if (lane, 0) in banks and (lane, 1) in banks and lane_x[lane]:
            centre = sum(lane_x[lane]) / len(lane_x[lane])
            west_edge = banks[(lane, 0)][1]
            east_edge = core_x1 if lane == 0 else banks[(lane, 1)][3]
            check(west_edge <= centre <= east_edge,
                  f"lane {lane} cells centre at x {centre:.1f} um, under its pair ({west_edge:.1f} to {east_edge:.1f})")
        else:
            check(False, f"lane {lane} has banks and named cells")

    # Keep-outs: no placed standard cell overlaps a bank
    intruders = 0
    for name, (master, placed) in components.items():
        if master == BANK_MACRO or placed is None or master not in sizes:
            continue
        x, y = placed[1] / dbu, placed[2] / dbu
        width, height = sizes[master]
        for _, x0, y0, x1, y1, _ in banks.values():
            if x < x1 and x + width > x0 and y < y1 and y + height > y0:
                intruders += 1
    check(intruders == 0, f"{intruders} standard cells overlap a bank")

    # Vt share of the placed cells
    logic = [master for master, _ in components.values() if master in sizes and not master.startswith("TAPCELL")
             and master != BANK_MACRO]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    check(logic and slvt <= SLVT_SHARE * len(logic),
          f"{slvt} of {len(logic)} placed cells are SLVT ({100 * slvt / max(len(logic), 1):.1f}%), within {100 * SLVT_SHARE:.0f}%")

    # Pins
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    off_edge = [name for name, pin in signal_pins.items() if pin["place"] is None or abs(pin["place"][0] / dbu - die_x1) > 0.1]
    check(not off_edge, f"all {len(signal_pins)} signal pins are on the east edge (off: {off_edge[:3]})")
    bad_layers = [name for name, pin in signal_pins.items() if not pin["layers"] <= PIN_LAYERS]
    check(not bad_layers, f"signal pins use {sorted(PIN_LAYERS)} only (others: {bad_layers[:3]})")
    supplies = [pin for pin in design["pins"].values() if pin["use"] == "POWER"]
    check(supplies and all(pin["layers"] == {SUPPLY_LAYER} for pin in supplies), f"supply pins are on {SUPPLY_LAYER}")
    top = max((layer_number(layer) for layer in design["special_layers"]), default=0)
    check(top <= TOP_LAYER, f"the power grid ends on M{top}, at or below M{TOP_LAYER}")

    # Scan chains
    owner = {}
    for net, terms in design["nets"].items():
        for term in terms:
            owner[term] = net

    def through_buffers(net, target, depth=0):
        """Inversion count from net to the (instance, pin) target across buffers and inverters, or None."""
        if (target[0], target[1]) in design["nets"].get(net, []):
            return 0
        if depth > 16:
            return None
        for instance, term in design["nets"].get(net, []):
            master = components.get(instance, ("", None))[0]
            if term == "A" and REPEATER.match(master):
                found = through_buffers(owner.get((instance, "Y")), target, depth + 1)
                if found is not None:
                    return found + inverts(master)
        return None

    rows = []
    with open(args.chains) as text:
        for line in text:
            if line.startswith("#") or line.startswith("chain"):
                continue
            rows.append(line.split())
    orders = defaultdict(list)
    with open(args.chains + ".order") as text:
        for line in text:
            if not line.startswith("#"):
                chain, position, instance, _ = line.split()
                orders[int(chain)].append(unescape(instance))
    check(len(rows) == SCAN_CHAINS, f"{len(rows)} chains described of {SCAN_CHAINS}")
    lengths = [int(row[4]) for row in rows]
    if lengths:
        check(max(lengths) - min(lengths) <= CHAIN_SPREAD * max(lengths),
              f"chain lengths {min(lengths)} to {max(lengths)} are within {100 * CHAIN_SPREAD:.0f}%")
    scan_flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
    chained = [flop for chain in orders.values() for flop in chain]
    check(len(chained) == len(set(chained)) and set(chained) == scan_flops,
          f"{len(set(chained))} chained flops, each once, of {len(scan_flops)} scan flops")
    broken = []
    for row in rows:
        chain = int(row[0])
        flops = orders[chain]
        if len(flops) != int(row[4]):
            broken.append(f"chain {chain} length")
            continue
        source = owner.get(("PIN", row[1]))
        for flop in flops:
            inversions = through_buffers(source, (flop, "SI"))
            if inversions is None or inversions % 2:
                broken.append(f"{flop}/SI")
                break
            source = owner.get((flop, "QN"))
        if flops and through_buffers(source, ("PIN", row[2])) is None:
            broken.append(f"chain {chain} end at {row[2]}")
    check(not broken, f"every chain runs from its scan_in through its flops to its scan_out ({broken[:3]})")

    # Scan enable tree, walked through buffers and inverters
    reached = {}
    worst = 0
    pending = [(owner.get(("PIN", "scan_en")), 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        loads = [(i, t) for i, t in design["nets"][net] if i != "PIN" and t not in ("Y", "QN")]
        worst = max(worst, len(loads))
        for instance, term in loads:
            master = components.get(instance, ("", None))[0]
            if term == "SE":
                reached[instance] = inversions
            elif term == "A" and REPEATER.match(master):
                pending.append((owner.get((instance, "Y")), inversions + inverts(master)))
    missing = [flop for flop in scan_flops if reached.get(flop, 1) % 2]
    check(not missing, f"every scan flop's SE follows scan_en ({len(missing)} do not)")
    check(worst <= TREE_FANOUT, f"the scan_en tree has at most {worst} loads a net, within {TREE_FANOUT}")

    print(f"{len(failures)} failed" if failures else "floorplan check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
