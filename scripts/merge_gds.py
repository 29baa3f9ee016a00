"""GDS of the routed block from its DEF: the kit's cell layouts, the platform's layer map, pins on metal too."""
import os
import sys

import klayout.db as db

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
macros = ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")
layout_def, out_gds = sys.argv[1], sys.argv[2]

# The platform's technology gives the layer map. Its LEF paths are relative to the folder that the
# DEF is read from, which loses the vias without an error, so every LEF is named here in full.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
config.lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
config.read_lef_with_def = False
# The notch's placement blockage is the floorplan's, not a drawn shape.
config.produce_placement_blockages = False
options.lefdef_config = config

layout = db.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# Each cell's abstract from the LEF is replaced by its drawn layout. The SRAM macros have no
# layout in the kit and stay as empty cells, which sign-off treats as black boxes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(os.path.join(platform, "gds", name))
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
missing = [cell.name for cell in layout.each_cell()
           if cell.is_empty() and cell.name not in macros and cell.cell_index() != top.cell_index()]
if missing:
    sys.exit(f"merge_gds: no layout for {', '.join(sorted(missing))}")

# The outline marker is the L: the die without its upper-right quarter, the notch.
outline = layout.layer(235, 0)
die = top.bbox_per_layer(outline)
if die.empty():
    sys.exit("merge_gds: the DEF gave no die outline")
top.shapes(outline).clear()
notch = db.Box(die.center().x, die.center().y, die.right, die.top)
top.shapes(outline).insert((db.Region(die) - db.Region(notch)).merged())

# Pins are streamed on datatype 251, which the DRC deck does not read as metal. Copy them to the
# drawing datatype so that the pin metal is checked and traced with its wires.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawing = layout.layer(info.layer, 0)
    for cell in layout.each_cell():
        shapes = cell.shapes(index)
        if not shapes.is_empty():
            cell.shapes(drawing).insert(shapes)
            copied += shapes.size()

top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [top.name]:
    sys.exit(f"merge_gds: several top cells {top_cells}")
# The writer stamps the library and every cell with the time of writing. Zero times are written
# instead, so that the same DEF always gives the same file and checksum.
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(out_gds, save_options)
print(f"merge_gds: wrote {out_gds}, top cell {top.name}, {copied} pin shapes copied to metal")
