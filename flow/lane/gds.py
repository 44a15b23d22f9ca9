# Lane GDS merge

import os
import re
import sys
from pathlib import Path

import klayout.db as db

platform = Path(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = Path(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
def_path = Path(os.environ["LANE_DEF"]).resolve()
gds_path = Path(os.environ["LANE_GDS"]).resolve()
top_name = "lane"

# Find the kit's memories among the placed masters
text = def_path.read_text()
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
masters = set(re.findall(r"^\s*- \S+ (\S+)", components, re.M))
macros = sorted(master for master in masters if master.startswith("RM_IHPSG13_"))
print(f"gds: memories {' '.join(macros)}", flush=True)

tech_lef = platform / "lef" / "sg13g2_tech.lef"
cell_lef = platform / "lef" / "sg13g2_stdcell.lef"
macro_lefs = [kit / "sg13g2_sram" / "lef" / f"{macro}.lef" for macro in macros]
cell_gds = [kit / "sg13g2_stdcell" / "gds" / "sg13g2_stdcell.gds"]
macro_gds = [kit / "sg13g2_sram" / "gds" / f"{macro}.gds" for macro in macros]
for path in [tech_lef, cell_lef, *macro_lefs, *cell_gds, *macro_gds, def_path]:
    if not path.is_file():
        sys.exit(f"gds: missing input {path}")

# Take the platform's reader options, with every path given in full
# The technology file names its LEFs relative to the DEF's folder, and a DEF read from elsewhere
# then loses its vias with only a warning.
technology = db.Technology()
technology.load(str(platform / "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = str(platform / "sg13g2.map")
config.lef_files = [str(path) for path in [tech_lef, cell_lef, *macro_lefs]]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = [str(path) for path in [*cell_gds, *macro_gds]]
options.lefdef_config = config

# Read the DEF with the cells' layouts in place of their abstracts
print(f"gds: reading {def_path}", flush=True)
layout = db.Layout()
layout.read(str(def_path), options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: {def_path} holds no cell {top_name}")

# Check that every placed master has a layout of its own
missing = sorted(master for master in masters if not layout.has_cell(master) or layout.cell(master).bbox().empty())
if missing:
    sys.exit(f"gds: {len(missing)} masters have no layout, such as {', '.join(missing[:5])}")
print(f"gds: {len(masters)} masters, {top.child_instances()} instances and vias in {top_name}", flush=True)

# Drop the reader's named layers, which have no GDS number
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.layer < 0:
        print(f"gds: dropping layer {info.name}", flush=True)
        layout.delete_layer(index)

# Copy the pin shapes of the ports onto the drawing datatype
# LVS labels must lie on metal, and the DRC deck reads only the drawing purpose.
metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
for name, number in metals.items():
    pins = db.Region(top.shapes(layout.layer(number, 2)))
    if pins.is_empty():
        continue
    drawing = layout.layer(number, 0)
    added = pins - db.Region(top.shapes(drawing))
    top.shapes(drawing).insert(added)
    labels = top.shapes(layout.layer(number, 25)).size()
    print(f"gds: {name} has {pins.count()} pin shapes, {added.count()} added to the drawing, {labels} labels", flush=True)

# Keep the top and what it instantiates
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Write the GDS
gds_path.parent.mkdir(parents=True, exist_ok=True)
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(str(gds_path), save)
print(f"gds: wrote {gds_path}, {gds_path.stat().st_size / 1e6:.1f} MB", flush=True)
