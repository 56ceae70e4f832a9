"""GDS of the routed block: the DEF's wiring with the standard cells' own layouts."""
import os
import sys

import klayout.db as db

definition, output = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Layer map and reader settings
# The platform's technology file gives the LEF and DEF layer map. Its LEF paths count from the DEF's folder,
# so every LEF is named here with its full path, or the vias of the signal routes would be lost.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x128.lef",
)]

# Cell layouts
# Standard cells come from the kit's GDS. The SRAM has no layout in the platform, so it keeps its LEF view.
cell_layouts = []
for vt in ("L", "SL", "R"):
    layout = db.Layout()
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    cell_layouts.append(layout)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 0
options.lefdef_config = config

layout = db.Layout()
layout.read(definition, options)
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"expected one top cell in {definition}, found {len(top)}")
top = top[0]

# Completeness
# Every cell that the design uses must have a layout; only the SRAM may be its LEF outline.
children = [layout.cell(index) for index in top.each_child_cell()]
empty = [cell.name for cell in children if cell.is_empty() and not cell.name.startswith("fakeram")]
if empty:
    sys.exit(f"cells without a layout: {', '.join(sorted(empty)[:20])}")

# Via layers V2 to V6 of the platform's layer map, which only the routes use
vias = 0
for number in (25, 35, 45, 55, 65):
    index = layout.find_layer(number, 0)
    if index is not None:
        vias += sum(1 for _ in top.begin_shapes_rec(index))
if vias == 0:
    sys.exit("the routes have no vias on V2 to V6")

layout.write(output)
print(f"wrote {output}: top {top.name}, {len(children)} cell masters, {vias} via shapes on V2 to V6")
