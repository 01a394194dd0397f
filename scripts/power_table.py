#!/usr/bin/env python3
"""Power by group of cells from sign-off's power report.

Reads the per-instance table that sign-off's power check writes (power/instances.tsv in a sign-off output
folder: instance, cell, internal, switching, leakage and total power in watts) and prints the breakdown by
group as a reStructuredText table, the same for every run:

- SRAMs: the memory macros (cells RM_*);
- registers: flip-flops and latches (sg13g2_*df*, sg13g2_*dl*r*);
- clock-tree buffers: instances named clk* or *_clk*, which the clock-tree stage gives every buffer and pad that
  it inserts (the cell counts are given by cell);
- clock gates: sg13g2_slgcp_1 and sg13g2_lgcp_1;
- other logic, repeaters and inverters: everything else, fillers and taps included.

Usage: power_table.py INSTANCES_TSV [TITLE]
"""
import csv
import fnmatch
import re
import sys
from collections import Counter, OrderedDict

GROUPS = ["SRAMs", "Registers", "Clock-tree buffers", "Clock gates", "Other logic, repeaters and inverters"]


def group_of(instance, cell):
    if cell.startswith("RM_"):
        return "SRAMs"
    if cell in ("sg13g2_slgcp_1", "sg13g2_lgcp_1"):
        return "Clock gates"
    if fnmatch.fnmatch(instance, "clk*") or fnmatch.fnmatch(instance, "*_clk*"):
        return "Clock-tree buffers"
    if re.fullmatch(r"sg13g2_\w*df\w*", cell) or re.fullmatch(r"sg13g2_dl\w*r\w*", cell):
        return "Registers"
    return "Other logic, repeaters and inverters"


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    title = sys.argv[2] if len(sys.argv) > 2 else path
    sums = OrderedDict((g, [0, 0.0, 0.0, 0.0]) for g in GROUPS)
    clock_cells = Counter()
    rows = 0
    try:
        table = open(path, newline="")
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    with table:
        reader = csv.DictReader(table, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not reader.fieldnames or not expected <= set(reader.fieldnames):
            sys.exit(f"{path}: columns {reader.fieldnames}, expected {sorted(expected)}")
        for row in reader:
            try:
                internal = float(row["internal_w"])
                switching = float(row["switching_w"])
                total = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"{path}: unparsed line {reader.line_num}")
            group = group_of(row["instance"], row["cell"])
            entry = sums[group]
            entry[0] += 1
            entry[1] += internal * 1e3
            entry[2] += switching * 1e3
            entry[3] += total * 1e3
            if group == "Clock-tree buffers":
                clock_cells[row["cell"].replace("sg13g2_", "")] += 1
            rows += 1
    if rows == 0:
        sys.exit(f"{path}: no instances")
    print(title)
    print()
    print("=====================================  =========  =============  ==============  ==========")
    print("Group                                  Instances  Internal (mW)  Switching (mW)  Total (mW)")
    print("=====================================  =========  =============  ==============  ==========")
    for group, (count, internal, switching, total) in sums.items():
        print(f"{group:<37}  {count:>9,}  {internal:>13.1f}  {switching:>14.1f}  {total:>10.1f}")
    totals = [sum(v[i] for v in sums.values()) for i in range(4)]
    print(f"{'Total':<37}  {totals[0]:>9,}  {totals[1]:>13.1f}  {totals[2]:>14.1f}  {totals[3]:>10.1f}")
    print("=====================================  =========  =============  ==============  ==========")
    print()
    print("Clock-tree buffers by cell: " + ", ".join(f"{n:,} {c}" for c, n in sorted(clock_cells.items())))


if __name__ == "__main__":
    main()
