"""Abstract of spdm_top whose obstructions cover the L alone: rewrites the OBS of a box-bloated LEF."""
import re
import sys

CONFIG = "flow/config.tcl"


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(-?[0-9.]+)\s*$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def dbu(value, units):
    return round(float(value) * units)


def micron(value, units):
    text = f"{value / units:.3f}".rstrip("0").rstrip(".")
    return text if text else "0"


def blocked_rectangles(area, holes):
    """Rectangles that tile the union of area less the union of holes, both lists of (x0, y0, x1, y1)."""
    xs = sorted({x for box in area + holes for x in (box[0], box[2])})
    ys = sorted({y for box in area + holes for y in (box[1], box[3])})

    def inside(boxes, x, y):
        return any(box[0] < x < box[2] and box[1] < y < box[3] for box in boxes)

    # one band of y at a time, runs of blocked columns, then runs joined upward while they repeat
    open_runs = {}
    done = []
    for y0, y1 in zip(ys, ys[1:]):
        ym = (y0 + y1) / 2
        runs = []
        start = None
        for x0, x1 in zip(xs, xs[1:]):
            xm = (x0 + x1) / 2
            blocked = inside(area, xm, ym) and not inside(holes, xm, ym)
            if blocked and start is None:
                start = x0
            if not blocked and start is not None:
                runs.append((start, x0))
                start = None
        if start is not None:
            runs.append((start, xs[-1]))
        next_open = {}
        for run in runs:
            next_open[run] = open_runs.pop(run, y0)
        for (x0, x1), bottom in open_runs.items():
            done.append((x0, bottom, x1, y0))
        open_runs = next_open
    for (x0, x1), bottom in open_runs.items():
        done.append((x0, bottom, x1, ys[-1]))
    return sorted(done, key=lambda box: (box[1], box[0]))


def main(source, target, config_path=CONFIG):
    config = settings(config_path)
    lines = open(source).read().splitlines()
    units = 1000
    for line in lines:
        match = re.match(r"\s*DATABASE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))

    # die and notch from the frozen outline
    width = round(2 * config["frozen_half_sites"] * config["site_width"] * units)
    height = round(2 * config["frozen_half_rows"] * config["row_height"] * units)
    clearance = round(config["notch_pin_gap"] * units)
    outline = [(0, 0, width, height // 2), (0, height // 2, width // 2, height)]

    size = [line.split() for line in lines if line.split()[:1] == ["SIZE"]]
    if len(size) != 1 or (dbu(size[0][1], units), dbu(size[0][3], units)) != (width, height):
        sys.exit(f"abstract_lef: {source} has SIZE {size}, the outline is {width / units} x {height / units} um")

    # pin shapes by layer, each kept clear by the pin gap of the notch
    holes = {}
    layer = None
    in_port = False
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["PORT"]:
            in_port = True
        elif words[:1] == ["END"] and in_port and len(words) == 1:
            in_port = False
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and in_port:
            x0, y0, x1, y1 = (dbu(value, units) for value in words[1:5])
            holes.setdefault(layer, []).append((x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance))

    # the occupied layers, each of them obstructed over the whole box
    start = lines.index("  OBS")
    end = lines.index("  END", start)
    layers = []
    for line in lines[start + 1:end]:
        words = line.replace(";", " ").split()
        if words[0] == "LAYER":
            layers.append(words[1])
        elif words[0] != "RECT" or [dbu(value, units) for value in words[1:5]] != [0, 0, width, height]:
            sys.exit(f"abstract_lef: {source}: an obstruction other than the whole box: {line.strip()}")

    obstructions = ["  OBS"]
    count = 0
    for name in layers:
        obstructions.append(f"    LAYER {name} ;")
        for box in blocked_rectangles(outline, holes.get(name, [])):
            obstructions.append("     RECT  " + " ".join(micron(value, units) for value in box) + " ;")
            count += 1
    with open(target, "w") as out:
        out.write("\n".join(lines[:start] + obstructions + lines[end:]) + "\n")
    print(f"abstract_lef: {target}, {count} obstruction rectangles on {len(layers)} layers, over the L only")


if __name__ == "__main__":
    main(*sys.argv[1:])
