#!/usr/bin/env python3
# Top metal check

# Usage: $PYTHON_EXE scripts/check_topmetal2.py FINAL.gds [LAYER_MAP]
# TopMetal2 belongs to the chip, so the block draws nothing on it in any datatype. Wide top-metal lines follow
# the kit's TM2.bR rule: where one line is wider than 5 um and two lines run side by side for more than 50 um,
# they stay at least 5 um apart. The rule is applied to TopMetal1 too, since the power straps there are wide.

import os
import sys

import klayout.db as db

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
CHIP_LAYER = "TopMetal2"
RULE_LAYERS = ["TopMetal1", "TopMetal2"]
GRID_LAYER = "TopMetal1"


def fail(message):
    print(f"check_topmetal2: {message}")
    print("FAIL")
    sys.exit(1)


# Read the layer numbers by name from the kit's map
def read_layer_map(path):
    layers = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 4 or fields[0].startswith("#") or fields[0] == "NAME":
                continue
            if fields[2].isdigit() and fields[3].isdigit():
                layers.setdefault(fields[0], set()).add((int(fields[2]), int(fields[3])))
    return layers


if len(sys.argv) not in (2, 3):
    fail("usage: check_topmetal2.py FINAL.gds [LAYER_MAP]")
gds_path = sys.argv[1]
default_map = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "sg13g2.map")
map_path = sys.argv[2] if len(sys.argv) == 3 else default_map
if not os.path.isfile(gds_path):
    fail(f"no layout at {gds_path}")
if not os.path.isfile(map_path):
    fail(f"no layer map at {map_path}")

layer_map = read_layer_map(map_path)
for name in RULE_LAYERS:
    if name not in layer_map:
        fail(f"{name} is not in {map_path}")
gds_numbers = {name: sorted({number for number, _ in layer_map[name]}) for name in RULE_LAYERS}
print(f"check_topmetal2: layer numbers {gds_numbers} from {map_path}")

# Load the layout
layout = db.Layout()
layout.read(gds_path)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds_path} has {len(tops)} top cells, expected one")
top = tops[0]
dbu = layout.dbu
print(f"check_topmetal2: read {gds_path}, top cell {top.name}, dbu {dbu} um")


def collect(numbers, drawing_only):
    region = db.Region()
    count = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        if drawing_only and info.datatype != 0:
            continue
        shapes = db.Region(top.begin_shapes_rec(index))
        count += shapes.count()
        region += shapes
    return region, count


failures = 0

# Nothing on TopMetal2, in any datatype and any cell
chip_shapes, chip_count = collect(gds_numbers[CHIP_LAYER], False)
if chip_count:
    box = chip_shapes.bbox()
    print(f"check_topmetal2: {chip_count} shapes on {CHIP_LAYER}, within "
          f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")
    failures += 1
else:
    print(f"check_topmetal2: no shape on {CHIP_LAYER}")

# Spacing of wide, long-running lines, as in the kit's deck
half_wide = int(round(WIDE_UM / 2.0 / dbu)) + 1
space = int(round(SPACE_UM / dbu))
run = int(round(RUN_UM / dbu)) + 1
for name in RULE_LAYERS:
    drawn, count = collect(gds_numbers[name], True)
    drawn.merge()
    wide = drawn.sized(-half_wide).sized(half_wide)
    pairs = drawn.separation_check(wide, space, False, db.Metrics.Euclidian, None, run, None, False)
    print(f"check_topmetal2: {name}: {count} shapes, {wide.count()} wider than {WIDE_UM} um, "
          f"{pairs.count()} side-by-side runs over {RUN_UM} um closer than {SPACE_UM} um")
    for index, pair in enumerate(pairs.each()):
        if index >= 10:
            print("  ...")
            break
        box = pair.bbox()
        print(f"  {name} spacing {pair.distance() * dbu:.3f} um at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
              f"to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")
    if pairs.count():
        failures += 1

    # Require the grid's straps, so that an empty layer cannot pass the rule unseen
    if name == GRID_LAYER and wide.is_empty():
        print(f"check_topmetal2: {name} has no line wider than {WIDE_UM} um, so the power straps are missing")
        failures += 1

if failures:
    print("FAIL")
    sys.exit(1)
print("PASS")
