#!/usr/bin/env python3
# LEF abstract check

# Usage: python3 scripts/check_lef_abstract.py ABSTRACT.lef FINAL.def FINAL.v DESIGN
# The abstract must name the design's macro, give the die outline, every port of the netlist as a pin with the
# shapes, layer and edge that the final DEF gives it, the supplies on TopMetal1 alone, obstructions over the core
# on Metal1 to TopMetal1, and no shape on TopMetal2, which belongs to the chip.

import re
import sys
from collections import defaultdict

OBSTRUCTION_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
TOLERANCE_UM = 0.0005

failures = []


def fail_now(message):
    print(f"check_lef_abstract: {message}")
    print("FAIL")
    sys.exit(1)


def check(condition, message):
    if condition:
        print(f"ok:   {message}")
    else:
        print(f"FAIL: {message}")
        failures.append(message)


def same(first, second):
    return abs(first - second) <= TOLERANCE_UM


# Read the macro, its pins and its obstructions
def read_lef(path):
    macro = {"name": None, "size": None, "origin": (0.0, 0.0), "class": None, "pins": {}, "obstructions": []}
    with open(path) as handle:
        statements = []
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if line:
                statements.append((number, line))
    pin = None
    section = "library"
    layer = None
    for number, line in statements:
        words = line.rstrip(";").split()
        keyword = words[0]
        if section == "library":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if keyword == "UNITS":
                section = "units"
                continue
            if keyword == "MACRO":
                macro["name"] = words[1]
                section = "macro"
                continue
            if keyword == "END" and words[1:] == ["LIBRARY"]:
                continue
        elif section == "units":
            if keyword == "DATABASE":
                continue
            if words == ["END", "UNITS"]:
                section = "library"
                continue
        elif section == "macro":
            if keyword in ("FOREIGN", "SYMMETRY", "SITE"):
                continue
            if keyword == "CLASS":
                macro["class"] = " ".join(words[1:])
                continue
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
                continue
            if keyword == "ORIGIN" and len(words) == 3:
                macro["origin"] = (float(words[1]), float(words[2]))
                continue
            if keyword == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                pin_name = words[1]
                section = "pin"
                continue
            if keyword == "OBS":
                section = "obstruction"
                continue
            if words == ["END", macro["name"]]:
                section = "library"
                continue
        elif section == "pin":
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
                continue
            if keyword == "USE":
                pin["use"] = words[1]
                continue
            if keyword in ("SHAPE",) or keyword.startswith("ANTENNA"):
                continue
            if keyword == "PORT":
                section = "port"
                continue
            if words == ["END", pin_name]:
                section = "macro"
                continue
        elif section in ("port", "obstruction"):
            if keyword == "LAYER":
                layer = words[1]
                continue
            if keyword == "RECT" and len(words) == 5 and layer:
                x0, y0, x1, y1 = (float(word) for word in words[1:])
                shape = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                (pin["shapes"] if section == "port" else macro["obstructions"]).append(shape)
                continue
            if words == ["END"]:
                section = "pin" if section == "port" else "macro"
                layer = None
                continue
        fail_now(f"{path}:{number}: unexpected '{line}' in {section}")
    if section != "library" or macro["name"] is None:
        fail_now(f"{path}: the macro or one of its groups is not closed")
    return macro


# Place a DEF pin shape by its position and orientation
def orient(x, y, orientation):
    turns = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    if orientation not in turns:
        fail_now(f"unknown DEF orientation {orientation}")
    return turns[orientation]


# Read the die, the rows and the pins of the final DEF
def read_def(path):
    layout = {"design": None, "units": None, "die": None, "rows": [], "pins": {}}
    pin_text = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if in_pins:
                if stripped.startswith("END PINS"):
                    break
                pin_text.append(stripped)
            elif stripped.split()[:1] == ["DESIGN"]:
                layout["design"] = stripped.split()[1]
            elif stripped.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                points = [float(value) for value in re.findall(r"-?\d+", stripped)]
                if len(points) != 4:
                    fail_now(f"{path}: the die is not a rectangle: {stripped}")
                layout["die"] = points
            elif stripped.startswith("ROW "):
                words = stripped.split()
                layout["rows"].append((float(words[3]), float(words[4]), int(words[7]), int(words[9]),
                                       float(words[11]), float(words[12])))
            elif stripped.startswith("PINS "):
                in_pins = True
    if layout["units"] is None or layout["die"] is None or not in_pins:
        fail_now(f"{path}: no units, die or PINS section")
    scale = layout["units"]
    layout["die"] = [value / scale for value in layout["die"]]

    # One entry a pin, from '-' to ';'
    for entry in " ".join(pin_text).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"- (\S+) \+ NET (\S+)", entry)
        if not match:
            fail_now(f"{path}: unparsed pin entry '{entry[:80]}'")
        name = match.group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                fail_now(f"{path}: pin {name} has a port without a position")
            px, py = float(place.group(1)), float(place.group(2))
            for layer, *corners in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x0, y0, x1, y1 = (float(value) for value in corners)
                ax, ay = orient(x0, y0, place.group(3))
                bx, by = orient(x1, y1, place.group(3))
                shapes.append((layer, (px + min(ax, bx)) / scale, (py + min(ay, by)) / scale,
                               (px + max(ax, bx)) / scale, (py + max(ay, by)) / scale))
        layout["pins"][name] = {"direction": direction.group(1) if direction else None,
                                "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return layout


# Read the ports of one module, bit by bit
def read_ports(path, module):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail_now(f"{path}: no module {module}")
    ports = {}
    pattern = r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);"
    for kind, high, low, names in re.findall(pattern, match.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            if high:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = kind.upper()
            else:
                ports[name] = kind.upper()
    if not ports:
        fail_now(f"{path}: module {module} has no ports")
    return ports


# Union area of rectangles clipped to a box
def covered_area(rects, box):
    bx0, by0, bx1, by1 = box
    clipped = [(max(x0, bx0), max(y0, by0), min(x1, bx1), min(y1, by1)) for x0, y0, x1, y1 in rects]
    clipped = [rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]]
    xs = sorted({value for rect in clipped for value in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in clipped if rect[0] <= left and rect[2] >= right)
        top = None
        height = 0.0
        for low, high in spans:
            if top is None or low > top:
                height += high - low
                top = high
            elif high > top:
                height += high - top
                top = high
        area += height * (right - left)
    return area


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    edges = [name for name, touches in (("west", same(x0, 0.0)), ("east", same(x1, width)),
                                        ("south", same(y0, 0.0)), ("north", same(y1, height))) if touches]
    return edges[0] if len(edges) == 1 else None


if len(sys.argv) != 5:
    fail_now("usage: check_lef_abstract.py ABSTRACT.lef FINAL.def FINAL.v DESIGN")
lef_path, def_path, netlist_path, design = sys.argv[1:]
for path in (lef_path, def_path, netlist_path):
    try:
        open(path).close()
    except OSError as error:
        fail_now(f"cannot read {path}: {error.strerror}")
macro = read_lef(lef_path)
layout = read_def(def_path)
ports = read_ports(netlist_path, design)
print(f"check_lef_abstract: {lef_path}: macro {macro['name']}, {len(macro['pins'])} pins, "
      f"{len(macro['obstructions'])} obstruction shapes")
print(f"check_lef_abstract: {def_path}: {len(layout['pins'])} pins; {netlist_path}: {len(ports)} port bits")

# Names
check(macro["name"] == design, f"macro named {design} (found {macro['name']})")
check(layout["design"] == design, f"final DEF of {design} (found {layout['design']})")

# Outline
die_x0, die_y0, die_x1, die_y1 = layout["die"]
width, height = die_x1 - die_x0, die_y1 - die_y0
check(macro["class"] == "BLOCK", f"class BLOCK (found {macro['class']})")
check(macro["size"] is not None and same(macro["size"][0], width) and same(macro["size"][1], height),
      f"size {macro['size']} equals the die, {width:.3f} by {height:.3f} um")
check(same(macro["origin"][0], 0.0) and same(macro["origin"][1], 0.0) and same(die_x0, 0.0) and same(die_y0, 0.0),
      "origin and the die's lower left corner at 0 0")

# Pins against the netlist and the DEF
supplies = {name for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")}
expected = set(ports) | supplies
missing = sorted(expected - set(macro["pins"]))
extra = sorted(set(macro["pins"]) - expected)
check(not missing, f"every port and supply has a pin (missing: {missing[:8]}{' ...' if len(missing) > 8 else ''})")
check(not extra, f"no pin without a port (extra: {extra[:8]})")

by_edge = defaultdict(list)
wrong_direction = []
wrong_shape = []
off_edge = []
for name in sorted(set(ports) & set(macro["pins"])):
    pin = macro["pins"][name]
    if pin["direction"] != ports[name]:
        wrong_direction.append(f"{name} {pin['direction']} for {ports[name]}")
    placed = layout["pins"].get(name)
    ours = sorted(pin["shapes"])
    theirs = sorted(placed["shapes"]) if placed else []
    if len(ours) != len(theirs) or any(a[0] != b[0] or not all(same(p, q) for p, q in zip(a[1:], b[1:]))
                                       for a, b in zip(ours, theirs)):
        wrong_shape.append(name)
    layers = {shape[0] for shape in ours}
    edges = {edge_of(shape, width, height) for shape in ours}
    if len(layers) != 1 or len(edges) != 1 or None in edges:
        off_edge.append(name)
        continue
    shape = ours[0]
    along = (shape[2] + shape[4]) / 2 if edges == {"west"} or edges == {"east"} else (shape[1] + shape[3]) / 2
    by_edge[(edges.pop(), layers.pop())].append((along, name))
check(not wrong_direction, f"pin directions follow the netlist ({wrong_direction[:4]})")
check(not wrong_shape, f"pin shapes and layers equal the final DEF's ({wrong_shape[:8]})")
check(not off_edge, f"every signal pin lies on one die edge on one layer ({off_edge[:8]})")

# Supplies
for name in sorted(supplies):
    pin = macro["pins"].get(name)
    if pin is None:
        continue
    layers = sorted({shape[0] for shape in pin["shapes"]})
    check(pin["use"] in ("POWER", "GROUND") and layers == [SUPPLY_LAYER],
          f"supply {name} is USE {pin['use']} with {len(pin['shapes'])} shapes on {layers}")

# Obstructions over the core, and nothing on the chip's layer
rows = layout["rows"]
if not rows:
    fail_now(f"{def_path}: no rows")
scale = layout["units"]
row_ys = sorted({row[1] for row in rows})
row_height = min((b - a for a, b in zip(row_ys, row_ys[1:])), default=0.0)
core = (min(row[0] for row in rows) / scale, row_ys[0] / scale,
        max(row[0] + row[2] * row[4] for row in rows) / scale, (row_ys[-1] + row_height) / scale)
print(f"check_lef_abstract: core rows from {core[0]:.2f} {core[1]:.2f} to {core[2]:.2f} {core[3]:.2f} um")
obstruction_layers = sorted({shape[0] for shape in macro["obstructions"]})
check(set(obstruction_layers) == set(OBSTRUCTION_LAYERS),
      f"obstructions on exactly {', '.join(OBSTRUCTION_LAYERS)} (found {', '.join(obstruction_layers)})")
core_area = (core[2] - core[0]) * (core[3] - core[1])
for layer in OBSTRUCTION_LAYERS:
    rects = [shape[1:] for shape in macro["obstructions"] if shape[0] == layer]
    share = covered_area(rects, core) / core_area if rects and core_area > 0 else 0.0
    check(share > 0.9999, f"{layer} obstruction covers {share:.2%} of the core rows")
chip_shapes = [name for name, pin in macro["pins"].items() for shape in pin["shapes"] if shape[0] == CHIP_LAYER]
chip_shapes += ["OBS" for shape in macro["obstructions"] if shape[0] == CHIP_LAYER]
check(not chip_shapes, f"no shape on {CHIP_LAYER} ({sorted(set(chip_shapes))[:8]})")

# Pins by edge and layer
for (edge, layer), entries in sorted(by_edge.items()):
    entries.sort()
    print(f"check_lef_abstract: {edge:5s} {layer:9s} {len(entries):4d} pins from {entries[0][0]:8.2f} "
          f"to {entries[-1][0]:8.2f} um along the edge")

if failures:
    print(f"check_lef_abstract: {len(failures)} checks failed")
    print("FAIL")
    sys.exit(1)
print("PASS")
