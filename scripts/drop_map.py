"""Map of the static drop on VDD and VSS from a sign-off IR run folder and the DEF it read."""
import argparse
import json
import os
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.patches as patches
import matplotlib.pyplot as plt
import numpy as np
import pandas as pd

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
macros = ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")
macro_labels = {
    "u_pmul.u_fram0.u_macro": "field 0", "u_pmul.u_fram1.u_macro": "field 1",
    "u_transcript.u_ram0.u_macro": "transcript 0", "u_transcript.u_ram1.u_macro": "transcript 1",
    "u_cert.u_ram0.u_macro": "cert 0", "u_cert.u_ram1.u_macro": "cert 1", "u_cert.u_ram2.u_macro": "cert 2",
    "u_mbox.u_rx_ram.u_macro": "rx buffer", "u_mbox.u_tx_ram.u_macro": "tx buffer",
}
supply_volts = 0.7
limit_mv = 0.03 * supply_volts * 1000
bin_um = 1.08

parser = argparse.ArgumentParser()
parser.add_argument("run_dir", help="sign-off output folder of a run with the ir check")
parser.add_argument("layout_def", help="the final DEF that the run read")
parser.add_argument("picture")
parser.add_argument("--title", default="")
arguments = parser.parse_args()

for net in ("VDD", "VSS"):
    for kind in ("voltage", "current"):
        path = f"{arguments.run_dir}/ir/{net}.{kind}.csv"
        if not os.path.isfile(path):
            sys.exit(f"drop_map: {path} is missing; the run folder must hold a finished ir check")

# macro sizes
sizes = {}
for macro in macros:
    for line in open(f"{platform}/lef/{macro}.lef"):
        words = line.split()
        if words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))

# die, macros and supply pins
text = open(arguments.layout_def).read()
units_per_um = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units_per_um for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                         text).groups()]
width, height = die[2], die[3]

components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
placement = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
placed_macros = []
for match in placement.finditer(components):
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        continue
    macro_width, macro_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        macro_width, macro_height = macro_height, macro_width
    placed_macros.append((name, int(x) / units_per_um, int(y) / units_per_um, macro_width, macro_height))
if not placed_macros:
    sys.exit(f"drop_map: no macro of {', '.join(macros)} is placed in {arguments.layout_def}")

pins_section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
supply_pins = {"VDD": [], "VSS": []}
for entry in re.split(r"\n\s*- ", pins_section)[1:]:
    net = re.search(r"\+ NET (\S+)", entry)
    origin = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
    if not net or net.group(1) not in supply_pins or not origin:
        continue
    x0, y0 = (int(value) / units_per_um for value in origin.groups())
    for shape in re.finditer(r"LAYER M9 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
        left, bottom, right, top = (int(value) / units_per_um for value in shape.groups())
        supply_pins[net.group(1)].append((x0 + (left + right) / 2, y0 + bottom, y0 + top))

figure, axes = plt.subplots(2, 1, figsize=(10, 11.6), layout="constrained")
colours = plt.get_cmap("turbo")
scale = matplotlib.colors.Normalize(vmin=0, vmax=limit_mv)
columns = int(np.ceil(width / bin_um))
rows = int(np.ceil(height / bin_um))

for axis, net in zip(axes, ("VDD", "VSS")):
    nodes = pd.read_csv(f"{arguments.run_dir}/ir/{net}.voltage.csv")
    nodes.columns = ["instance", "terminal", "layer", "x", "y", "volts"]
    nodes["drop_mv"] = ((supply_volts - nodes.volts) if net == "VDD" else nodes.volts) * 1000
    is_macro = nodes.instance.isin([name for name, *_ in placed_macros])
    macro_drop = dict(zip(nodes.instance[is_macro], nodes.drop_mv[is_macro]))
    cells = nodes[~is_macro]

    # worst cell pin in each bin
    grid = np.full((rows, columns), np.nan)
    column = np.clip((cells.x / bin_um).astype(int), 0, columns - 1).to_numpy()
    row = np.clip((cells.y / bin_um).astype(int), 0, rows - 1).to_numpy()
    worst_by_bin = pd.Series(cells.drop_mv.to_numpy()).groupby(row * columns + column).max()
    grid.flat[worst_by_bin.index.to_numpy()] = worst_by_bin.to_numpy()
    axis.imshow(grid, origin="lower", extent=(0, columns * bin_um, 0, rows * bin_um), cmap=colours, norm=scale,
                interpolation="nearest")

    # macros, filled with the drop at their own supply node
    for name, x, y, macro_width, macro_height in placed_macros:
        drop = macro_drop.get(name, np.nan)
        axis.add_patch(patches.Rectangle((x, y), macro_width, macro_height, facecolor=colours(scale(drop)),
                                         edgecolor="black", lw=1.0))
        light = drop > 0.75 * limit_mv or drop < 0.2 * limit_mv
        axis.text(x + macro_width / 2, y + macro_height / 2, f"{macro_labels.get(name, name)}\n{drop:.1f} mV",
                  ha="center", va="center", fontsize=6.5, rotation=90, color="white" if light else "black")

    # notch
    axis.add_patch(patches.Rectangle((width / 2, height / 2), width / 2, height / 2, facecolor="white",
                                     edgecolor="grey", hatch="//", lw=0.8))

    # M9 pins, and the M5-to-M8 stacks that feed the mesh rows
    for x, bottom, top in supply_pins[net]:
        axis.plot([x, x], [bottom, top], color="black", lw=0.6, ls=(0, (4, 3)))
    currents = pd.read_csv(f"{arguments.run_dir}/ir/{net}.current.csv", usecols=[0, 1, 2, 3])
    currents.columns = ["layer", "x", "y", "other_layer"]
    stacks = currents[(currents.layer == "M7") & (currents.other_layer == "M8")]
    axis.scatter(stacks.x, stacks.y, s=3, marker="s", color="black", lw=0)

    # worst node
    worst = nodes.loc[nodes.drop_mv.idxmax()]
    axis.plot(worst.x, worst.y, marker="o", ms=11, mfc="none", mec="magenta", mew=2)
    offset = (-16 if worst.x > 0.75 * width else 16, 10 if worst.y < height / 2 else -18)
    axis.annotate(f"worst {worst.drop_mv:.1f} mV ({worst.drop_mv / supply_volts / 10:.2f}%)", (worst.x, worst.y),
                  xytext=offset, textcoords="offset points", ha="right" if offset[0] < 0 else "left",
                  color="magenta", fontsize=9, weight="bold",
                  bbox={"facecolor": "white", "edgecolor": "none", "alpha": 0.7, "pad": 1})

    axis.set_xlim(0, width)
    axis.set_ylim(0, height)
    axis.set_aspect("equal")
    axis.set_title(f"{net}: static drop, worst {worst.drop_mv:.1f} mV of {limit_mv:.0f} mV allowed", fontsize=11)
    axis.set_xlabel("x (µm)")
    axis.set_ylabel("y (µm)")

colour_bar = figure.colorbar(matplotlib.cm.ScalarMappable(norm=scale, cmap=colours), ax=axes, shrink=0.5)
colour_bar.set_label(f"drop (mV), worst cell pin in each {bin_um} µm square; limit 3% = {limit_mv:.0f} mV")
power = json.load(open(f"{arguments.run_dir}/report.json")).get("figures", {}).get("power_mw")
if power is None:
    sys.exit(f"drop_map: {arguments.run_dir}/report.json has no power figure")
figure.suptitle(f"{arguments.title}{': ' if arguments.title else ''}{power:.2f} mW on the workload", fontsize=11)
figure.supxlabel("macros filled with the drop at their own supply node; dashed: M9 supply pins of the rail; "
                 "black squares: M5-to-M8 via stacks onto the M8 mesh; hatched: notch", fontsize=8)
figure.savefig(arguments.picture, dpi=140)
print(f"drop_map: {arguments.picture}")
