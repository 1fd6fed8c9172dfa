#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or DEF."""
import re
import sys

LIMIT = 0.25

counts = {}
for path in sys.argv[1:]:
    text = open(path).read()
    for cell, flavour in re.findall(r"\b(\w+)_ASAP7_75t_(SL|L|R|SRAM)\b", text):
        # Fill, tap and decap cells carry no logic and are left out of the count
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        counts[flavour] = counts.get(flavour, 0) + 1

total = sum(counts.values())
if total == 0:
    sys.exit("slvt_share: no ASAP7 cells found in " + " ".join(sys.argv[1:]))
share = counts.get("SL", 0) / total
print(f"slvt_share: {counts.get('SL', 0)} SLVT of {total} cells ({100 * share:.1f}%), limit {100 * LIMIT:.0f}%")
if share > LIMIT:
    sys.exit("slvt_share: FAIL")
