# Tracker GDS merge

import os
import re
import sys
from pathlib import Path

import klayout.db as db

platform = Path(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
def_path = Path(os.environ["TRACKER_DEF"]).resolve()
gds_path = Path(os.environ["TRACKER_GDS"]).resolve()
lane_gds = Path(os.environ["TRACKER_LANE_GDS"]).resolve()
lane_lef = Path(os.environ["TRACKER_LANE_VIEWS"], "lane.lef").resolve()
top_name = "tracker"
lane_name = "lane"

tech_lef = platform / "lef" / "sg13g2_tech.lef"
cell_lef = platform / "lef" / "sg13g2_stdcell.lef"
cell_gds = Path(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
for path in [tech_lef, cell_lef, lane_lef, cell_gds, lane_gds, def_path]:
    if not path.is_file():
        sys.exit(f"gds: missing input {path}")

# Find the placed masters
text = def_path.read_text()
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
masters = set(re.findall(r"^\s*- \S+ (\S+)", components, re.M))
lanes = re.findall(rf"^\s*- (\S+) {lane_name} ", components, re.M)
print(f"gds: {len(masters)} masters, lanes {' '.join(lanes)}", flush=True)

# Take the platform's reader options, with every path given in full
# The technology file names its LEFs relative to the DEF's folder, and a DEF read from elsewhere
# then loses its vias with only a warning.
technology = db.Technology()
technology.load(str(platform / "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = str(platform / "sg13g2.map")
config.lef_files = [str(path) for path in [tech_lef, cell_lef, lane_lef]]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = [str(cell_gds)]
options.lefdef_config = config

# Read the DEF with the cells' layouts in place of their abstracts
print(f"gds: reading {def_path}", flush=True)
layout = db.Layout()
layout.read(str(def_path), options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: {def_path} holds no cell {top_name}")

# Drop the reader's named layers, which have no GDS number
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.layer < 0:
        print(f"gds: dropping layer {info.name}", flush=True)
        layout.delete_layer(index)

# Replace the lane's abstract with the lane's own layout
# The lane's GDS holds the same kit cells as the tracker. Its copies of those are pointed back at the
# tracker's and dropped, and everything else, the SRAMs and the lane's vias, is copied in, under a
# new name where a cell of the tracker has the same one.
lane_layout = db.Layout()
lane_layout.read(str(lane_gds))
lane_source = lane_layout.cell(lane_name)
if lane_source is None:
    sys.exit(f"gds: {lane_gds} holds no cell {lane_name}")
lane_cell = layout.cell(lane_name)
if lane_cell is None:
    sys.exit(f"gds: {def_path} places no {lane_name}")
kit_cells = {cell.name: cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("sg13g2_")}
lane_cell.clear()
mapping = db.CellMapping()
new_cells = mapping.for_single_cell_full(layout, lane_cell.cell_index(), lane_layout, lane_source.cell_index())
lane_cell.copy_tree_shapes(lane_source, mapping)
copies = {}
for source_index, target_index in mapping.table().items():
    name = lane_layout.cell(source_index).name
    if name in kit_cells and target_index != kit_cells[name]:
        copies[target_index] = kit_cells[name]
for instance in lane_cell.each_inst():
    if instance.cell_index in copies:
        instance.cell_index = copies[instance.cell_index]
for index in copies:
    layout.prune_cell(index, -1)
print(f"gds: lane from {lane_gds}, {lane_cell.child_instances()} instances and vias, "
      f"{len(copies)} kit cells shared with the tracker, {len(new_cells) - len(copies)} cells added", flush=True)

# Check that every placed master has a layout of its own
missing = sorted(master for master in masters if not layout.has_cell(master) or layout.cell(master).bbox().empty())
if missing:
    sys.exit(f"gds: {len(missing)} masters have no layout, such as {', '.join(missing[:5])}")
print(f"gds: {top.child_instances()} instances and vias in {top_name}", flush=True)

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
