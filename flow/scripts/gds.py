"""Stream the final DEF to GDS with the cells' layouts merged in (klayout -zz -r, -rd in_def, out_gds)."""
import glob
import os
import re
import sys

import pya

top_name = "pfe"
empty_allowed = re.compile(r"fake.*")  # the platform has no layout for either macro
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")

# VIEWS
# LEF paths are given whole, because relative ones would count from the DEF's
# folder and the vias would be lost with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout/asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "lef/asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_[LS]*_1x_220121a.lef"))) + [
    os.path.join(platform, "lef/fakeram7_256x32.lef"), os.path.join(platform, "lef/fakeregfile_128x64.lef")]
cell_layouts = sorted(glob.glob(os.path.join(platform, "gds/asap7sc7p5t_28_[LS]*_220121a.gds")))

# DEF AND CELLS
layout = pya.Layout()
layout.read(in_def, options)  # noqa: F821
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_layouts:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

# CHECKS
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != top_name:
        if empty_allowed.match(cell.name):
            print(f"Empty cell allowed: {cell.name}")
        else:
            print(f"ERROR no layout for {cell.name}")
            errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1

merged.write(out_gds)  # noqa: F821
print(f"Wrote {out_gds} with {merged.cells()} cells")  # noqa: F821
sys.exit(1 if errors else 0)
