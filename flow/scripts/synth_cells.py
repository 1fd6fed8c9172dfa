#!/usr/bin/env python3
"""Cell count and area of the synthesized netlist, buffers and ties aside."""
import re
import sys
from collections import Counter

stat_report, out_path = sys.argv[1], sys.argv[2]
text = open(stat_report).read()
hierarchy = text[text.rindex("design hierarchy"):]
hierarchy = hierarchy[hierarchy.index(" cells\n"):hierarchy.index(" submodules\n")]

counts = Counter()
areas = Counter()
for count, area, name in re.findall(r"^[ \t]+(\d+)[ \t]+([\d.]+(?:E[+-]?\d+)?)[ \t]+(\S+)[ \t]*$", hierarchy, re.M):
    if "$" in name or name == "submodules":
        continue
    counts[name] += int(count)
    areas[name] += float(area)


def kind(cell):
    if cell.startswith("fake"):
        return "macro"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith("TIE"):
        return "tie"
    if cell.startswith(("DFF", "SDF", "ASYNC")):
        return "flop"
    if cell.startswith("ICG"):
        return "clock_gate"
    if cell.startswith("INV"):
        return "inverter"
    return "logic"


totals = Counter()
total_areas = Counter()
for cell, count in counts.items():
    totals[kind(cell)] += count
    total_areas[kind(cell)] += areas[cell]

cells = sum(count for k, count in totals.items() if k not in ("buffer", "tie", "macro"))
area = sum(a for k, a in total_areas.items() if k not in ("buffer", "tie", "macro"))
with open(out_path, "w") as out:
    out.write(f"cells {cells}\n")
    out.write(f"cell_area_um2 {area:.1f}\n")
    out.write(f"macros {totals['macro']}\n")
    out.write(f"macro_area_um2 {total_areas['macro']:.1f}\n")
    for k in ("flop", "clock_gate", "inverter", "logic", "buffer", "tie"):
        out.write(f"{k}s {totals[k]} {total_areas[k]:.1f}\n")
print(open(out_path).read(), end="")
