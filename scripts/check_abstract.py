"""Abstract (LEF) of spdm_top against the outline, the notch and the pin sides: check_abstract.py LEF NETLIST."""
import fnmatch
import os
import re
import sys

CONFIG = "flow/config.tcl"

# pin sides, as the specification's floorplan gives them
SIDES = [
    ("notch_corner", ["doe_abort", "doe_busy", "doe_error"]),
    ("notch_vertical", ["doe_req_*"]),
    ("notch_horizontal", ["doe_rsp_*"]),
    ("west", ["sha_*", "key_*", "rng_*"]),
    ("south", ["ring_*", "clk", "rst_n", "scan_*"]),
]
# The inner corner's three pins stand within this distance above the notch's lower edge (um).
CORNER_REACH = 2.0
KNOWN = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO", "FOREIGN", "CLASS", "ORIGIN",
         "SIZE", "SYMMETRY", "SITE", "PIN", "DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "OBS", "END"}

failures = []
shown = {}


def fail(text):
    """Prints the first five failures of a kind (the word before the colon) and counts the rest."""
    failures.append(text)
    kind = text.split(":")[0]
    shown[kind] = shown.get(kind, 0) + 1
    if shown[kind] <= 5:
        print(f"FAIL {text}")


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            try:
                values[match.group(1)] = float(match.group(2))
            except ValueError:
                values[match.group(1)] = match.group(2)
    return values


def read_lef(path):
    """Pins {name: {use, shapes: [(layer, box)]}}, obstructions [(layer, box)] and the size, in nm."""
    pins = {}
    obstructions = []
    size = None
    macros = []
    units = 1000
    pin = None
    section = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword not in KNOWN:
            fail(f"lef: line {number} is of a kind this check does not read: {line.strip()}")
            continue
        if keyword == "DATABASE":
            units = int(words[2])
        elif keyword == "MACRO":
            macros.append(words[1])
        elif keyword == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif keyword == "PIN":
            pin = pins.setdefault(words[1], {"use": "SIGNAL", "shapes": []})
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword in ("PORT", "OBS"):
            section = keyword
            layer = None
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            if section is None or layer is None:
                fail(f"lef: line {number} has a rectangle outside a port or obstruction: {line.strip()}")
                continue
            box = tuple(round(float(value) * units) for value in words[1:5])
            if section == "PORT":
                pin["shapes"].append((layer, box))
            else:
                obstructions.append((layer, box))
        elif keyword == "END":
            if section and len(words) == 1:
                section = None
            elif pin is not None and len(words) == 2 and words[1] in pins:
                pin = None
    return macros, size, units, pins, obstructions


def read_ports(path):
    """Port bits of spdm_top in a netlist."""
    bits = set()
    inside = False
    for line in open(path):
        if re.match(r"\s*module\s+spdm_top\b", line):
            inside = True
        elif re.match(r"\s*endmodule\b", line):
            inside = False
        match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", line)
        if inside and match:
            if match.group(2) is None:
                bits.add(match.group(4))
            else:
                high, low = sorted((int(match.group(2)), int(match.group(3))), reverse=True)
                bits.update(f"{match.group(4)}[{bit}]" for bit in range(low, high + 1))
    return bits


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def uncovered(region, covers):
    """Area left of the union of region's boxes once the union of covers is taken away."""
    xs = sorted({x for box in region + covers for x in (box[0], box[2])})
    ys = sorted({y for box in region + covers for y in (box[1], box[3])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            xm, ym = (x0 + x1) / 2, (y0 + y1) / 2
            if any(b[0] < xm < b[2] and b[1] < ym < b[3] for b in region) and \
                    not any(b[0] < xm < b[2] and b[1] < ym < b[3] for b in covers):
                area += (x1 - x0) * (y1 - y0)
    return area


def side_of(name):
    for side, patterns in SIDES:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return side
    return None


def main(lef_path, netlist_path, config_path=CONFIG):
    for path in (lef_path, netlist_path, config_path):
        if not os.path.isfile(path):
            fail(f"input: {path} does not exist")
    if failures:
        return 1
    config = settings(config_path)
    macros, size, units, pins, obstructions = read_lef(lef_path)
    if macros != ["spdm_top"]:
        fail(f"lef: macros {macros}, not spdm_top alone")
        return 1

    # outline and notch of the frozen floorplan, in nm
    width = round(2 * config["frozen_half_sites"] * config["site_width"] * units)
    height = round(2 * config["frozen_half_rows"] * config["row_height"] * units)
    notch_x, notch_y = width // 2, height // 2
    notch = (notch_x, notch_y, width, height)
    outline = [(0, 0, width, notch_y), (0, notch_y, notch_x, height)]
    margin = round(config["notch_pin_gap"] * units)
    if size != (width, height):
        fail(f"outline: SIZE {size} nm, the floorplan's die is {width} x {height} nm")
    else:
        print(f"pass outline: {width / units:.3f} x {height / units:.3f} um, notch from ({notch_x / units:.3f}, "
              f"{notch_y / units:.3f})")

    # obstructions: inside the die, none in the notch, every metal up to the supply pins' layer over the L
    in_notch = [(layer, box) for layer, box in obstructions if overlap(box, notch)]
    outside = [(layer, box) for layer, box in obstructions
               if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height]
    for layer, box in in_notch:
        fail(f"notch: obstruction on {layer} at {[value / units for value in box]} um")
    for layer, box in outside:
        fail(f"outline: obstruction on {layer} at {[value / units for value in box]} um leaves the die")
    top = int(config["supply_pin_layer"].lstrip("M"))
    for number in range(1, top + 1):
        layer = f"M{number}"
        boxes = [box for name, box in obstructions if name == layer]
        if not boxes:
            fail(f"obstructions: none on {layer}")
            continue
        clear = [tuple(value + sign * margin for value, sign in zip(box, (-1, -1, 1, 1)))
                 for pin in pins.values() for name, box in pin["shapes"] if name == layer]
        open_area = uncovered(outline, boxes + clear)
        if open_area:
            fail(f"obstructions: {open_area / units / units:.3f} um2 of the L open on {layer}, "
                 f"farther than {margin / units} um from its pins")
    if not in_notch and not outside:
        print(f"pass notch: no obstruction in it, {len(obstructions)} rectangles on "
              f"{len({layer for layer, _ in obstructions})} layers")

    # pins: every port bit, on its side and layer, clear of the notch and of every obstruction on its layer
    ports = read_ports(netlist_path)
    if not ports:
        fail(f"netlist: no ports of spdm_top in {netlist_path}")
    signal_pins = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    misplaced = 0
    for name in sorted(ports - signal_pins):
        fail(f"pins: port {name} has no pin in the abstract")
        misplaced += 1
    for name in sorted(signal_pins - ports):
        fail(f"pins: pin {name} is no port of the netlist")
        misplaced += 1
    for name, pin in sorted(pins.items()):
        if not pin["shapes"]:
            fail(f"pins: {name} has no shape")
            misplaced += 1
            continue
        for layer, box in pin["shapes"]:
            where = f"{name} on {layer} at {[value / units for value in box]} um"
            if overlap(box, notch):
                fail(f"notch: pin {where}")
                misplaced += 1
            blocked = [obstruction for other, obstruction in obstructions if other == layer and overlap(box, obstruction)]
            if blocked:
                fail(f"pins: {where} is covered by an obstruction")
                misplaced += 1
            if pin["use"] in ("POWER", "GROUND"):
                if layer != config["supply_pin_layer"]:
                    fail(f"pins: supply {where}, not on {config['supply_pin_layer']}")
                    misplaced += 1
                continue
            side = side_of(name)
            x0, y0, x1, y1 = box
            near_vertical = notch_x - margin - 1 <= x1 <= notch_x and y0 >= notch_y
            checks = {
                "west": (x0 == 0, config["horizontal_pin_layer"]),
                "south": (y0 == 0, config["vertical_pin_layer"]),
                "notch_vertical": (near_vertical, config["horizontal_pin_layer"]),
                "notch_corner": (near_vertical and y1 - notch_y <= CORNER_REACH * units, config["horizontal_pin_layer"]),
                "notch_horizontal": (notch_y - margin - 1 <= y1 <= notch_y and x0 >= notch_x, config["vertical_pin_layer"]),
            }
            if side is None:
                fail(f"pins: {name} has no side in the floorplan")
                misplaced += 1
            elif not checks[side][0]:
                fail(f"pins: {where} is off the {side.replace('_', ' ')} edge")
                misplaced += 1
            elif layer != checks[side][1]:
                fail(f"pins: {where}, the {side.replace('_', ' ')} edge takes {checks[side][1]}")
                misplaced += 1
    if not misplaced:
        print(f"pass pins: {len(signal_pins)} signal pins, one for each port bit of the netlist, each on its edge and "
              f"clear of the notch and the obstructions; supply pins on {config['supply_pin_layer']}")

    print(f"info abstract: {os.path.getsize(lef_path)} bytes, {len(pins)} pins")
    for kind, count in shown.items():
        if count > 5:
            print(f"FAIL {kind}: {count - 5} more of this kind")
    if failures:
        print(f"abstract check: {len(failures)} failed")
        return 1
    print("abstract check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
