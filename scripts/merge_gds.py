# GDS merge

import glob
import os
import sys

import pya

flow_home = os.environ["FLOW_HOME"]
kit = os.environ["FLOW_KIT"]
def_path = os.path.abspath(in_def)
gds_path = os.path.abspath(out_gds)

# Kit views
if kit == "asap7":
    platform = os.path.join(flow_home, "platforms", "asap7")
    technology_file = os.path.join(platform, "KLayout", "asap7.lyt")
    lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L")]
    cell_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in ("R", "L")]
    map_file = ""
elif kit == "ihp":
    platform = os.path.join(flow_home, "platforms", "ihp-sg13g2")
    technology_file = os.path.join(platform, "sg13g2.lyt")
    lef_files = [os.path.join(platform, "lef", name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")]
    cell_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
    map_file = os.path.join(platform, "sg13g2.map")
else:
    sys.exit(f"merge_gds: unknown kit {kit}")

# Read the DEF with absolute LEF paths, since the technology counts its own from the DEF's folder
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
if map_file:
    options.lefdef_config.map_file = map_file
layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell("pmcw_top")
if top is None:
    sys.exit(f"merge_gds: {def_path} has no cell pmcw_top")
print(f"merge_gds: read {def_path}")

# Empty the cell abstracts and read the cells' own layouts in their place
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for cell_file in cell_files:
    layout.read(cell_file)
    print(f"merge_gds: read {cell_file}")

# Copy the top cell and all that it uses into a clean layout
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell("pmcw_top")
merged_top.copy_tree(layout.cell("pmcw_top"))

# Stop on cells that stay empty
empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.cell_index() != merged_top.cell_index()]
if empty:
    sys.exit(f"merge_gds: {len(empty)} cells have no layout, first {empty[:5]}")

# Write the stream
merged.write(gds_path)
print(f"merge_gds: wrote {gds_path} with {merged.cells()} cells")
