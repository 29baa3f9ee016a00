#!/usr/bin/env python3
"""Routed length of each net that a metal change touches, and where its spares sit.

usage: metal_change_wires.py FINAL.def CHANGE.csv SPARE_PLAN.csv

For each net of the list (old and new), the length of its routed segments in the final DEF; for each
spare that the list uses, its region and the Manhattan distance from the spare to each cell that its
output net reaches.
"""
import csv
import re
import sys
from collections import defaultdict


def rows_of(path):
    with open(path) as handle:
        return list(csv.DictReader(line for line in handle if not line.startswith("#")))


def read_def(path, wanted):
    scale = None
    places = {}
    length = defaultdict(int)
    pins = defaultdict(list)
    section = None
    current = None
    point = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                scale = int(match.group(1))
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
            elif section == "NETS":
                match = re.match(r"\s*-\s+(\S+)(.*)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    current = name if name in wanted else None
                    line = match.group(2)
                    if current:
                        pins[current] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+")[0])
                if current is None:
                    continue
                # a segment is a run of points on one layer, where * repeats a coordinate
                for segment in re.findall(r"(?:ROUTED|NEW)\s+\w+((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\))+)", line):
                    point = None
                    for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", segment):
                        x = point[0] if x == "*" else int(x)
                        y = point[1] if y == "*" else int(y)
                        if point is not None:
                            length[current] += abs(x - point[0]) + abs(y - point[1])
                        point = (x, y)
    if scale is None or not places:
        sys.exit(f"metal_change_wires: no units or components in {path}")
    return scale, places, length, pins


def main():
    final_def, change, plan = sys.argv[1:4]
    rows = rows_of(change)
    regions = {row["name"]: row["region"] for row in rows_of(plan)}
    nets = {row["new_net"] for row in rows} | {row["old_net"] for row in rows if row["old_net"]}
    nets = {net for net in nets if not net.startswith("spare_")}
    scale, places, length, pins = read_def(final_def, nets)
    missing = sorted(net for net in nets if net not in pins)
    if missing:
        sys.exit(f"metal_change_wires: nets of the list not in {final_def}: {', '.join(missing)}")
    for net in sorted(nets):
        print(f"net {net}: {length[net] / scale:.1f} um routed, {len(pins[net])} pins")
    outputs = {row["instance"]: row["new_net"] for row in rows if row["old_net"] == "" and row["instance"] in regions}
    for spare, net in sorted(outputs.items()):
        x, y = places[spare]
        reach = [abs(places[cell][0] - x) + abs(places[cell][1] - y)
                 for cell, _ in pins[net] if cell != spare and cell in places]
        print(f"spare {spare} ({regions[spare]}): drives {net}, loads {min(reach) / scale:.1f} to "
              f"{max(reach) / scale:.1f} um away")


if __name__ == "__main__":
    main()
