"""Per-macro power behind the IR figure, from sign-off's instance power table."""
import argparse
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("instances", nargs="?", default="build/signoff/pfe/power/instances.tsv")
parser.add_argument("--limits", default="signoff/pfe.limits.toml")
args = parser.parse_args()

with open(args.limits, "rb") as handle:
    added_mw = tomllib.load(handle)["power"]["macro_mw"]

try:
    with open(args.instances) as handle:
        lines = handle.read().splitlines()
except OSError as error:
    sys.exit(f"no instance power table: {error}")

header = lines[0].split("\t")
column = {name: index for index, name in enumerate(header)}
macros = []
block_mw = 0.0
for line in lines[1:]:
    fields = line.split("\t")
    total_mw = float(fields[column["total_w"]]) * 1e3
    block_mw += total_mw
    if fields[column["cell"]] in added_mw:
        macros.append((fields[column["instance"]], fields[column["cell"]], total_mw))

if len(macros) != 12:
    sys.exit(f"expected 12 macros in {args.instances}, found {len(macros)}")

# MACROS
print(f"{'instance':44} {'cell':20} {'liberty_mw':>10} {'added_mw':>9} {'total_mw':>9}")
stacks = {}
for name, cell, liberty_mw in sorted(macros):
    total_mw = liberty_mw + added_mw[cell]
    print(f"{name:44} {cell:20} {liberty_mw:10.3f} {added_mw[cell]:9.3f} {total_mw:9.3f}")
    column_match = re.search(r"g_column\[(\d+)\]", name)
    slice_match = re.search(r"g_slice\[(\d+)\]", name)
    stack = int(column_match[1]) // 2 if column_match else int(slice_match[1])
    stacks[stack] = stacks.get(stack, 0.0) + total_mw

# STACKS
print()
print(f"{'stack':8} {'total_mw':>9}")
for stack in sorted(stacks):
    print(f"{stack:<8} {stacks[stack]:9.3f}")

macro_total = sum(liberty_mw + added_mw[cell] for _, cell, liberty_mw in macros)
added_total = sum(added_mw[cell] for _, cell, _ in macros)
print()
print(f"macros_mw {macro_total:.3f}")
print(f"block_mw {block_mw + added_total:.3f} (Liberty {block_mw:.3f} plus {added_total:.3f} added to the macros)")
