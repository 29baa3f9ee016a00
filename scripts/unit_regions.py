#!/usr/bin/env python3
"""Where a placed DEF put the units that spare cells serve: unit_regions.py [DEF]."""

import re
import statistics
import sys

# The key region follows the key register's flip-flops, where its erasure lands.
UNITS = {
    "key": lambda name: name.startswith("u_ctrl.u_keyin.key_value"),
    "drbg": lambda name: name.startswith(("u_ctrl.u_rng_skid.", "u_ctrl.u_draw_range.")),
    "ring": lambda name: name.startswith("u_ring."),
    "assembler": lambda name: name.startswith("u_asm."),
    "control": lambda name: name.startswith("u_ctrl.") and not name.startswith(
        ("u_ctrl.u_keyin.", "u_ctrl.u_rng_skid.", "u_ctrl.u_draw_range.")),
}
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
LOW, HIGH = 0.15, 0.85


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/6_place.def"
    points = {unit: [] for unit in UNITS}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if not match or match.group(2).startswith(("FILLER", "TAPCELL")):
                    continue
                name = match.group(1).replace("\\", "")
                for unit, member in UNITS.items():
                    if member(name):
                        points[unit].append((int(match.group(3)) / 1000, int(match.group(4)) / 1000))
    print(f"unit regions of {path}: the middle {round(100 * (HIGH - LOW))}% of the cells' x and y, um")
    status = 0
    for unit, cells in points.items():
        if not cells:
            print(f"{unit:10s} no cells")
            status = 1
            continue
        xs = sorted(x for x, _ in cells)
        ys = sorted(y for _, y in cells)
        low = int(LOW * (len(cells) - 1))
        high = int(HIGH * (len(cells) - 1))
        print(f"{unit:10s} {len(cells):6d} cells, centroid ({statistics.mean(xs):.1f}, {statistics.mean(ys):.1f}), "
              f"region {{{xs[low]:.1f} {ys[low]:.1f} {xs[high]:.1f} {ys[high]:.1f}}}")
    return status


if __name__ == "__main__":
    sys.exit(main())
