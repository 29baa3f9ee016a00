"""Picture of the placed layout from its DEF (doc/layout.png): cells coloured by unit, macros, the notch and a legend."""
import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
macros = ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")

parser = argparse.ArgumentParser()
parser.add_argument("layout_def", nargs="?", default="build/flow/6_place.def")
parser.add_argument("picture", nargs="?", default="doc/layout.png")
parser.add_argument("--mark", action="append", default=[], metavar="PATTERN",
                    help="cells to draw on top, by instance name (shell pattern, may repeat)")
parser.add_argument("--mark-list", metavar="FILE", help="cells to draw on top, one instance name a line")
parser.add_argument("--mark-label", default="marked cells", help="legend entry of the marked cells")
arguments = parser.parse_args()

# unit colours, most specific prefix first
units = [
    ("u_pmul.u_mul.", 0xd04040, "multiplier"), ("u_pmul.u_addsub.", 0xe08030, "add/subtract"),
    ("u_pmul.u_seq.", 0xe0c030, "sequencer"), ("u_pmul.", 0xc07070, "point multiplier"),
    ("u_asm.", 0x4080d0, "assembler"), ("u_mbox.", 0x40b0b0, "mailbox"), ("u_transcript.", 0x60b040, "transcript"),
    ("u_cert.", 0x8060c0, "certificate store"), ("u_ctrl.", 0x3050a0, "control"), ("u_ring.", 0xa040a0, "ring"),
    ("", 0x909090, "top-level cells"),
]
macro_colour = 0x303030
mark_colour = 0xff00ff

# marked cells
marked_names = set()
if arguments.mark_list:
    for line in open(arguments.mark_list):
        if line.strip() and not line.startswith("#"):
            marked_names.add(line.split()[0].replace("\\", ""))
marking = bool(arguments.mark or marked_names)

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
text = open(arguments.layout_def).read()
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
mark_layer = drawing.layer(23, 0)
label_layer = drawing.layer(24, 0)

# A new cell is often a single site wide, so a marked cell is drawn at least this size to show at
# the picture's scale.
mark_size = round(1.5 * units_per_um)
marks = 0
found_names = set()
for match in placement.finditer(components):
    name, master, x, y, orient = match.groups()
    if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + round(width * units_per_um), int(y) + round(height * units_per_um))
    name = name.replace("\\", "")
    if master in macros:
        canvas.shapes(macro_layer).insert(box)
    else:
        for index, (prefix, _, _) in enumerate(units):
            if name.startswith(prefix):
                canvas.shapes(unit_layers[index]).insert(box)
                break
    if name in marked_names or any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.mark):
        found_names.add(name)
        grow_x = max(0, mark_size - box.width()) // 2
        grow_y = max(0, mark_size - box.height()) // 2
        canvas.shapes(mark_layer).insert(box.enlarged(grow_x, grow_y))
        marks += 1

# A mark that finds nothing is an error, so that a misspelt name is not taken for a clean picture.
unknown = sorted(marked_names - found_names)
if unknown:
    sys.exit(f"layout picture: {len(unknown)} listed cells are not among the drawn cells of {arguments.layout_def}, "
             f"first {unknown[0]}")
for pattern in arguments.mark:
    if not any(fnmatch.fnmatchcase(name, pattern) for name in found_names):
        sys.exit(f"layout picture: no drawn cell of {arguments.layout_def} matches {pattern}")

canvas.shapes(outline_layer).insert(db.Box(*die))
canvas.shapes(notch_layer).insert(db.Box((die[0] + die[2]) // 2, (die[1] + die[3]) // 2, die[2], die[3]))

# legend, right of the die
entries = [(index + 1, colour, label) for index, (_, colour, label) in enumerate(units)]
entries += [(20, macro_colour, "SRAM macros"), (22, 0x808080, "notch")]
if marking:
    entries.append((23, mark_colour, f"{arguments.mark_label} ({marks})"))
font = db.TextGenerator.default_generator()
row = (die[3] - die[1]) // 16
swatch = row * 6 // 10
letters = row * 45 // 100
left = die[2] + row
top = die[3] - row // 2
for number, (layer, _, label) in enumerate(entries):
    bottom = top - (number + 1) * row
    swatch_box = db.Box(left, bottom, left + swatch, bottom + swatch)
    canvas.shapes(drawing.layer(layer, 0)).insert(swatch_box)
    if layer == 22:
        canvas.shapes(outline_layer).insert(swatch_box)
    words = font.text(label, drawing.dbu, letters * drawing.dbu / font.dheight())
    canvas.shapes(label_layer).insert(words.moved(left + swatch + row // 3, bottom + (swatch - letters) // 2))
legend_right = canvas.bbox_per_layer(label_layer).right + row // 2

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(True)
view.active_cellview().layout().assign(drawing)
view.active_cellview().cell = view.active_cellview().layout().top_cell()


def show(layer, colour, pattern, frame=None):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = colour
    node.frame_color = colour if frame is None else frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)


for index, (_, colour, _) in enumerate(units):
    show(index + 1, colour, 0)
show(20, macro_colour, 0)
show(21, 0x000000, 1)
show(22, 0x808080, 7)
show(23, mark_colour, 0, 0x800080)
show(24, 0x000000, 0)
view.max_hier()

# the die at the scale of the picture without a legend, and the legend beside it
margin = (die[3] - die[1]) // 40
extent = db.DBox(die[0] - margin, die[1] - margin, legend_right + margin, die[3] + margin) * drawing.dbu
height = 416
width = round(height * extent.width() / extent.height())
os.makedirs(os.path.dirname(arguments.picture) or ".", exist_ok=True)
view.save_image_with_options(arguments.picture, width, height, 0, 1, 0, extent, False)
print(f"wrote {arguments.picture}, {width} x {height}" + (f", {marks} cells marked" if marking else ""))
