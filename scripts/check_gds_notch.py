"""Shapes of a GDS of spdm_top that reach into the notch, layer by layer: there must be none."""
import os
import re
import sys

import klayout.db as db

CONFIG = "flow/config.tcl"


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(-?[0-9.]+)\s*$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def main(gds_path, config_path=CONFIG):
    for path in (gds_path, config_path):
        if not os.path.isfile(path):
            print(f"FAIL input: {path} does not exist")
            return 1
    config = settings(config_path)
    layout = db.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        print(f"FAIL gds: top cells {tops}, not one")
        return 1
    top = layout.top_cell()

    # the notch of the frozen outline, in database units
    width = 2 * config["frozen_half_sites"] * config["site_width"]
    height = 2 * config["frozen_half_rows"] * config["row_height"]
    notch = db.Box(round(width / 2 / layout.dbu), round(height / 2 / layout.dbu),
                   round(width / layout.dbu), round(height / layout.dbu))
    if top.bbox().right != notch.right or top.bbox().top != notch.top:
        print(f"FAIL gds: {top.name} spans {top.dbbox()}, the floorplan's die is {width:.3f} x {height:.3f} um")
        return 1
    notch_region = db.Region(notch)

    # Each shape of the hierarchy whose box overlaps the notch is tested for a common area with it.
    # A label counts where its point lies inside.
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = 0
        shapes = top.begin_shapes_rec_overlapping(index, notch)
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_text():
                point = shapes.trans() * shape.text.trans.disp
                count += notch.contains(point) and point.x not in (notch.left, notch.right) \
                    and point.y not in (notch.bottom, notch.top)
            elif shape.is_box() or shape.is_polygon() or shape.is_path():
                count += not (db.Region(shape.polygon.transformed(shapes.trans())) & notch_region).is_empty()
            shapes.next()
        counts[(info.layer, info.datatype)] = count
    if not counts:
        print(f"FAIL gds: {gds_path} has no layers")
        return 1

    notch_um = notch.to_dtype(layout.dbu)
    print(f"info gds: {top.name}, notch ({notch_um.left:.3f}, {notch_um.bottom:.3f}) to "
          f"({notch_um.right:.3f}, {notch_um.top:.3f}) um")
    for (layer, datatype), count in sorted(counts.items()):
        print(f"{'FAIL' if count else 'pass'} notch {layer}/{datatype}: {count} shapes")
    drawn = sum(1 for count in counts.values() if count)
    if drawn:
        print(f"gds notch check: {drawn} of {len(counts)} layers draw in the notch")
        return 1
    print(f"gds notch check: all {len(counts)} layers clear of the notch")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
