# ============================================================================
# layout_pins.py : pins of a DEF and of a LEF macro, in microns
# ============================================================================

import re
import sys

# (x, y) -> (x, y) of each DEF orientation
ORIENTATION = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def normal(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_def_pins(path):
    """Die box and {pin: {"direction", "use", "shapes": [(layer, box)]}}"""
    units = None
    die = None
    text = []
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [float(value) for value in re.findall(r"-?\d+", line)]
                die = points
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                text.append(line)
    if units is None or die is None or not inside:
        sys.exit(f"{path}: no units, die area or PINS section")
    xs, ys = die[0::2], die[1::2]
    die_box = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
    pins = {}
    for statement in " ".join(text).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens or tokens[0] != "-":
            continue
        name = tokens[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        local = []
        position = 2
        while position < len(tokens):
            token = tokens[position]
            if token == "DIRECTION":
                pin["direction"] = tokens[position + 1]
            elif token == "USE":
                pin["use"] = tokens[position + 1]
            elif token == "LAYER":
                layer = tokens[position + 1]
                numbers = []
                cursor = position + 2
                while len(numbers) < 4:
                    if re.fullmatch(r"-?\d+", tokens[cursor]):
                        numbers.append(float(tokens[cursor]) / units)
                    cursor += 1
                local.append((layer, numbers))
                position = cursor
                continue
            elif token in ("PLACED", "FIXED", "COVER"):
                x, y = float(tokens[position + 2]) / units, float(tokens[position + 3]) / units
                turn = ORIENTATION[tokens[position + 5]]
                for layer, (x0, y0, x1, y1) in local:
                    a, b = turn(x0, y0)
                    c, d = turn(x1, y1)
                    pin["shapes"].append((layer, normal(a + x, b + y, c + x, d + y)))
                local = []
                position += 6
                continue
            position += 1
        pins[name] = pin
    if not pins:
        sys.exit(f"{path}: no pins")
    return die_box, pins


def read_lef_macro(path, macro):
    """Size and {pin: {"direction", "use", "shapes": [(layer, box)]}} of one macro"""
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif words[0] == "OBS":
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["shapes"].append((layer, normal(*[float(value) for value in words[1:5]])))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
    if size is None or not pins:
        sys.exit(f"{path}: no macro {macro} with a size and pins")
    return size, pins
