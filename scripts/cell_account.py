#!/usr/bin/env python3
"""Where a layout's placed cells, cell area and power go, by kind of cell.

    cell_account.py FINAL_DEF STAGE_CELLS LAYOUT_LOGS [POWER_TSV]

STAGE_CELLS holds one list of cells for each stage's database (scripts/stage_cells.tcl), so that
each repair cell is charged to the stage that added it. LAYOUT_LOGS is the layout's result folder,
whose stage logs give what each repair found and did. POWER_TSV is sign-off's table of instance
power on the workload. Prints a table of cells, area and power by kind, then each stage's repair
counts, for the run record.
"""

import collections
import csv
import os
import re
import sys

from check_spares import read_def, read_lef
from count_cells import unit_of

STAGES = ["4_global_place", "6_place", "7_cts", "8_global_route", "10_eco"]
STAGE_NAMES = {
    "synthesis": "synthesis",
    "4_global_place": "timing-driven global placement",
    "6_place": "detailed placement (port buffers)",
    "7_cts": "clock tree stage",
    "8_global_route": "global route stage",
    "10_eco": "routed ECO",
}
PHYSICAL = ("FILLER", "TAPCELL")


def master_areas():
    """Cell areas from the kit's LEF files, in um2."""
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    paths = [os.path.join(platform, name) for name in sorted(os.listdir(platform)) if name.endswith(".lef")]
    return {master: view["size"][0] * view["size"][1] for master, view in read_lef(paths).items()}


def first_stage(stage_dir):
    """The stage whose database first holds each cell; cells of 3_spares come from synthesis."""
    seen = set(line.split()[0] for line in open(os.path.join(stage_dir, "3_spares.txt")))
    stage_of = {}
    for stage in STAGES:
        for line in open(os.path.join(stage_dir, stage + ".txt")):
            name = line.split()[0]
            if name not in seen:
                seen.add(name)
                stage_of[name] = stage
    return stage_of


def hold_kinds(cells, pins):
    """What each hold buffer's chain feeds: a macro input, another functional path, or only scan inputs."""
    driven = {}
    loads = collections.defaultdict(list)
    for net, members in pins.items():
        for inst, pin in members:
            if pin in ("Y", "QN", "GCLK"):
                driven[inst] = net
        for inst, pin in members:
            if pin not in ("Y", "QN", "GCLK"):
                loads[net].append((inst, pin))

    def ends(inst, depth=0):
        found = set()
        for load, pin in loads.get(driven.get(inst), []):
            if load.startswith("hold") and depth < 50:
                found |= ends(load, depth + 1)
            elif pin == "SI":
                found.add("scan link")
            elif cells.get(load, "").startswith("fake"):
                found.add("macro input")
            else:
                found.add("functional path")
        return found

    kinds = {}
    for inst in cells:
        if inst.startswith("hold"):
            found = ends(inst)
            kinds[inst] = next(kind for kind in ("macro input", "functional path", "scan link") if kind in found)
    return kinds


def kind_of(name, master, stage_of, holds):
    if name.startswith("spare_"):
        return "spare cells", ""
    if master.startswith("ICG"):
        return "clock gates", ""
    if name.startswith("clkbuf"):
        return "clock-tree buffers", ""
    if master.startswith(("SDF", "DFF")):
        return "registers", ""
    if name.startswith(("input", "output")) and "." not in name:
        return "port buffers", ""
    if master.startswith("TIE"):
        return "tie cells", ""
    if name.startswith("hold"):
        return "hold buffers", f"{STAGE_NAMES[stage_of.get(name, 'synthesis')]}, {holds[name]}"
    if name in stage_of:
        return "repair cells", STAGE_NAMES[stage_of[name]]
    return "synthesized logic", unit_of(name)


def repair_log(layout_dir):
    """What each repair reported, stage by stage, from the logs."""
    rows = []
    patterns = [
        (r"GPL-0107\] Timing-driven: repair_design delta area: ([\d.]+)", "design-rule repair (um2 added)"),
        (r"RSZ-0034\] Found (\d+) slew violations", "slew violations found"),
        (r"RSZ-0035\] Found (\d+) capacitance violations", "capacitance violations found"),
        (r"RSZ-0036\] Found (\d+) fanout violations", "fanout violations found"),
        (r"RSZ-0038\] Inserted (\d+) buffers in", "design-rule buffers inserted"),
        (r"RSZ-0040\] Inserted (\d+) buffers", "setup buffers inserted"),
        (r"RSZ-0059\] Removed (\d+) buffers", "buffers removed by setup repair"),
        (r"RSZ-0032\] Inserted (\d+) hold buffers", "hold buffers inserted"),
        (r"RSZ-9912\] Tie cells held too many pins or too much wire: added (\d+)", "buffers behind tie cells"),
        (r"CTS-0018\]\s+Created (\d+) clock buffers", "clock buffers created"),
    ]
    for stage in ["global_place", "cts", "global_route", "eco"]:
        path = os.path.join(layout_dir, stage + ".log")
        if not os.path.exists(path):
            raise SystemExit(f"cell_account: {path} is missing")
        totals = collections.Counter()
        for line in open(path):
            for pattern, label in patterns:
                match = re.search(pattern, line)
                if match:
                    totals[label] += float(match.group(1))
        for label, value in totals.items():
            rows.append((stage, label, value))
    return rows


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    components, pins = read_def(sys.argv[1])
    cells = {name: component[0] for name, component in components.items()}
    stage_of = first_stage(sys.argv[2])
    areas = master_areas()
    placed = {n: m for n, m in cells.items() if not m.startswith(PHYSICAL) and not m.startswith("fake")}
    holds = hold_kinds(cells, pins)
    power = {}
    if len(sys.argv) == 5:
        for row in csv.DictReader(open(sys.argv[4]), delimiter="\t"):
            power[row["instance"]] = float(row["total_w"]) * 1e3
        missing = [n for n in placed if n not in power]
        if missing:
            raise SystemExit(f"cell_account: {len(missing)} cells without power, such as {missing[0]}")
    table = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, master in placed.items():
        if master not in areas:
            raise SystemExit(f"cell_account: no area for {master}")
        entry = table[kind_of(name, master, stage_of, holds)]
        entry[0] += 1
        entry[1] += areas[master]
        entry[2] += power.get(name, 0.0)
    macros = sum(p for n, p in power.items() if cells.get(n, "").startswith("fake"))

    print(f"{'kind':24s} {'detail':40s} {'cells':>7s} {'area um2':>9s} {'power mW':>9s}")
    for key in sorted(table, key=lambda k: (k[0], -table[k][0])):
        count, area, watts = table[key]
        print(f"{key[0]:24s} {key[1]:40s} {count:7d} {area:9.1f} {watts:9.3f}")
    count = sum(v[0] for v in table.values())
    area = sum(v[1] for v in table.values())
    watts = sum(v[2] for v in table.values())
    print(f"{'placed cells':24s} {'':40s} {count:7d} {area:9.1f} {watts:9.3f}")
    if power:
        print(f"{'macros (Liberty only)':24s} {'':40s} {9:7d} {'':9s} {macros:9.3f}")
    print()
    for stage, label, value in repair_log(sys.argv[3]):
        print(f"{stage:14s} {label:40s} {value:9.1f}")


if __name__ == "__main__":
    main()
