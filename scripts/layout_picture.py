"""Picture of the placed layout from its DEF (doc/layout.png): cells coloured by unit, macros and the notch."""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
macros = ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")
layout_def = sys.argv[1] if len(sys.argv) > 1 else "build/flow/6_place.def"
picture = sys.argv[2] if len(sys.argv) > 2 else "doc/layout.png"

# unit colours, most specific prefix first
units = [
    ("u_pmul.u_mul.", 0xd04040), ("u_pmul.u_addsub.", 0xe08030), ("u_pmul.u_seq.", 0xe0c030),
    ("u_pmul.", 0xc07070), ("u_asm.", 0x4080d0), ("u_mbox.", 0x40b0b0), ("u_transcript.", 0x60b040),
    ("u_cert.", 0x8060c0), ("u_ctrl.", 0x3050a0), ("u_ring.", 0xa040a0), ("", 0x909090),
]

# cell sizes from the LEF files
sizes = {}
lefs = [f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef", f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
lefs += [f"{platform}/lef/{macro}.lef" for macro in macros]
for lef in lefs:
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))

# die and placed components
text = open(layout_def).read()
units_per_um = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
placement = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")

drawing = db.Layout()
drawing.dbu = 1.0 / units_per_um
canvas = drawing.create_cell("spdm_top")
unit_layers = [drawing.layer(index + 1, 0) for index in range(len(units))]
macro_layer = drawing.layer(20, 0)
outline_layer = drawing.layer(21, 0)
notch_layer = drawing.layer(22, 0)

for match in placement.finditer(components):
    name, master, x, y, orient = match.groups()
    if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + round(width * units_per_um), int(y) + round(height * units_per_um))
    if master in macros:
        canvas.shapes(macro_layer).insert(box)
        continue
    name = name.replace("\\", "")
    for index, (prefix, _) in enumerate(units):
        if name.startswith(prefix):
            canvas.shapes(unit_layers[index]).insert(box)
            break

canvas.shapes(outline_layer).insert(db.Box(*die))
canvas.shapes(notch_layer).insert(db.Box((die[0] + die[2]) // 2, (die[1] + die[3]) // 2, die[2], die[3]))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(True)
view.active_cellview().layout().assign(drawing)
view.active_cellview().cell = view.active_cellview().layout().top_cell()


def show(layer, colour, pattern):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)


for index, (_, colour) in enumerate(units):
    show(index + 1, colour, 0)
show(20, 0x303030, 0)
show(21, 0x000000, 1)
show(22, 0x808080, 7)
view.max_hier()
view.zoom_fit()
os.makedirs(os.path.dirname(picture) or ".", exist_ok=True)
view.save_image(picture, 640, 416)
print(f"wrote {picture}")
