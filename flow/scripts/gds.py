import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
definition = os.environ["DEF"]
output = os.environ["GDS"]
macros = ["fakeram7_128x64", "fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64"]

# READ THE LAYOUT
# The platform's technology file gives the layer map. Its LEF paths count
# from the DEF's folder, so they are given here in full.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")
] + [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()

# CELL LAYOUTS
cells = db.Layout()
for vt in ("L", "R", "SL"):
    cells.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# MERGE
# Each standard cell takes its drawn layout in place of the abstract. The
# SRAM macros have no layout in the kit and stay black boxes with their
# outline and pins.
replaced = 0
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or re.match(r"via\d", cell.name):
        continue
    if not cells.has_cell(cell.name):
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(cells.cell(cells.cell_by_name(cell.name)))
    replaced += 1

unknown = [name for name in missing if name not in macros and not name.startswith(("VIA", "via"))]
print(f"gds: {replaced} cells merged, black boxes {sorted(set(missing) & set(macros))}")
if unknown:
    print(f"gds: no layout for {sorted(unknown)}")
    sys.exit(1)

layout.write(output)
