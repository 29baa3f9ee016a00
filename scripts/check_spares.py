#!/usr/bin/env python3
"""Spare cells of a layout against the committed plan: check_spares.py DEF PLAN [CHANGE].

With a metal change's connection list, the spares that it uses are left out of the tie and load check,
which the connection check covers, and the pool left is counted by region."""

import collections
import csv
import math
import os
import re
import sys

ORIENTS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
UNITS = {
    "control": lambda name: name.startswith("u_ctrl.") and not name.startswith(
        ("u_ctrl.u_keyin.", "u_ctrl.u_rng_skid.", "u_ctrl.u_draw_range.")),
    "key": lambda name: name.startswith("u_ctrl.u_keyin."),
    "drbg": lambda name: name.startswith(("u_ctrl.u_rng_skid.", "u_ctrl.u_draw_range.")),
    "assembler": lambda name: name.startswith("u_asm."),
    "ring": lambda name: name.startswith("u_ring."),
}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL)")


class Unread(Exception):
    pass


def read_plan(path):
    cells = {}
    with open(path) as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    if not lines or lines[0].strip() != "name,master,region,x_nm,y_nm,orient":
        raise Unread(f"{path}: no header line")
    for number, row in enumerate(csv.reader(lines[1:]), start=2):
        if len(row) != 6 or not row[0].startswith("spare_") or row[5] not in ORIENTS:
            raise Unread(f"{path}: can't read line {number}: {','.join(row)}")
        name, master, region, x, y, orient = row
        cells[name] = (master, region, int(x), int(y), ORIENTS[orient])
    return cells


def read_lef(paths):
    """Each master's size and its signal pins' directions."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {"size": (0.0, 0.0), "pins": {}}
                elif master and words[0] == "SIZE":
                    masters[master]["size"] = (float(words[1]), float(words[3]))
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    masters[master]["pins"][pin] = words[1]
                elif master and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    masters[master]["pins"].pop(pin, None)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def statements(handle, section):
    """The statements of one DEF section, each as one line of text."""
    inside = False
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith(section + " "):
            inside = True
            continue
        if stripped.startswith("END " + section):
            return
        if not inside:
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise Unread(f"no end of {section}")


COMPONENT = re.compile(r"^- (\S+) (\S+)( \+ SOURCE \S+)?(?: \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+))?")


def read_def(path):
    components = {}
    nets = {}
    with open(path) as handle:
        for statement in statements(handle, "COMPONENTS"):
            match = COMPONENT.match(statement)
            if not match:
                raise Unread(f"can't read component: {statement[:100]}")
            name, master, _, status, x, y, orient = match.groups()
            name = name.replace("\\", "")
            place = (int(x), int(y), orient) if status else None
            components[name] = (master, status, place)
        for statement in statements(handle, "NETS"):
            if not statement.startswith("- "):
                raise Unread(f"can't read net: {statement[:100]}")
            head = statement.split(" + ")[0]
            name = head.split()[1].replace("\\", "")
            nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    if not components or not nets:
        raise Unread(f"{path}: no components or no nets")
    return components, nets


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: check_spares.py DEF PLAN [CHANGE]")
        return 2
    def_path, plan_path = sys.argv[1:3]
    used = set()
    if len(sys.argv) == 4:
        try:
            with open(sys.argv[3]) as handle:
                used = {row["instance"] for row in csv.DictReader(line for line in handle if not line.startswith("#"))
                        if row["instance"].startswith("spare_")}
        except (OSError, KeyError) as error:
            print(f"spares: FAIL, can't read the change list: {error}")
            print("0 passed, 1 failed")
            return 1
        if not used:
            print(f"spares: FAIL, the change list {sys.argv[3]} uses no spare")
            print("0 passed, 1 failed")
            return 1
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = [f"{flow_home}/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
            f"{flow_home}/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
    problems = []
    try:
        plan = read_plan(plan_path)
        masters = read_lef(lefs)
        components, nets = read_def(def_path)
    except (OSError, Unread, ValueError) as error:
        print(f"spares: FAIL, {error}")
        print("0 passed, 1 failed")
        return 1

    # each planned cell, where the plan put it
    for name, (master, region, x, y, orient) in plan.items():
        if master not in masters:
            problems.append(f"{name}: master {master} is in no LEF")
        found = components.get(name)
        if found is None:
            problems.append(f"{name} is missing")
            continue
        if found[0] != master:
            problems.append(f"{name} is {found[0]}, not {master}")
        if found[1] != "FIXED":
            problems.append(f"{name} is {found[1] or 'unplaced'}, not FIXED")
        if found[2] != (x, y, orient):
            problems.append(f"{name} is not at its planned place: {found[2]} against {(x, y, orient)}")
    extra = sorted(name for name in components if name.startswith("spare_") and name not in plan)
    if extra:
        problems.append(f"{len(extra)} spare cells are not in the plan, such as {' '.join(extra[:3])}")

    # inputs on a spare tie cell, outputs unloaded
    pin_nets = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_nets[(inst, pin)] = net
    for name, (master, region, x, y, orient) in plan.items():
        if name not in components or master not in masters or name in used:
            continue
        tie = master.startswith("TIE")
        for pin, direction in masters[master]["pins"].items():
            net = pin_nets.get((name, pin))
            others = [(inst, other) for inst, other in nets.get(net, []) if (inst, other) != (name, pin)]
            if direction == "INPUT":
                drivers = [(inst, other) for inst, other in others
                           if inst in plan and plan[inst][0].startswith("TIE")
                           and masters[plan[inst][0]]["pins"].get(other) == "OUTPUT"]
                if net is None or len(drivers) != 1:
                    problems.append(f"{name}/{pin} is not tied to a spare tie cell (net {net or 'none'})")
                if any(inst == "PIN" for inst, _ in others):
                    problems.append(f"{name}/{pin} is on a port's net {net}")
            elif direction == "OUTPUT" and net is not None:
                loads = [(inst, other) for inst, other in others if not (tie and inst in plan)]
                if loads:
                    problems.append(f"{name}/{pin} output is loaded: net {net} reaches {loads[0][0]}/{loads[0][1]}")

    # counts by region and master, the plan's against the layout's
    planned = collections.Counter((region, master) for master, region, *_ in plan.values())
    placed = collections.Counter((region, components[name][0]) for name, (master, region, *_) in plan.items()
                                 if name in components and components[name][2] == plan[name][2:])
    print(f"{'region':12s} {'master':22s} {'plan':>5s} {'layout':>6s}")
    for key in sorted(planned):
        print(f"{key[0]:12s} {key[1]:22s} {planned[key]:5d} {placed[key]:6d}")
        if planned[key] != placed[key] or planned[key] == 0:
            problems.append(f"{key[0]} {key[1]}: {placed[key]} in place against {planned[key]} planned")
    if not planned:
        problems.append("the plan holds no cell")

    if used:
        unknown = sorted(used - set(plan))
        if unknown:
            problems.append(f"the change uses {len(unknown)} cells that are not planned spares, such as {unknown[0]}")
        left = collections.Counter((region, master) for name, (master, region, *_) in plan.items()
                                   if name not in used and not master.startswith("TIE"))
        taken = collections.Counter((region, master) for name, (master, region, *_) in plan.items() if name in used)
        print(f"spares used by the change: {len(used)}")
        print(f"{'region':12s} {'master':22s} {'used':>5s} {'left':>5s}")
        for key in sorted(left | taken):
            print(f"{key[0]:12s} {key[1]:22s} {taken[key]:5d} {left[key]:5d}")

    logic = [name for name, (master, status, place) in components.items()
             if not PHYSICAL.match(master) and not name.startswith("spare_") and masters.get(master) is not None]
    spares = sum(1 for name in components if name.startswith("spare_"))
    total = len(logic) + spares
    print(f"placed cells: {total}, of which {spares} spares ({100.0 * spares / max(total, 1):.2f}%), "
          f"fill, taps and macros apart")

    # reach: from each unit's cells to the nearest spare of each master, centre to centre, in microns
    kinds = sorted({master for master, *_ in plan.values() if not master.startswith("TIE")})
    spare_points = collections.defaultdict(list)
    for name, (master, region, x, y, orient) in plan.items():
        width, height = masters.get(master, {"size": (0, 0)})["size"]
        spare_points[master].append((x / 1000 + width / 2, y / 1000 + height / 2))
    print("reach to the nearest spare, median and largest over the unit's cells, um")
    print(f"{'unit':10s} {'cells':>6s} " + " ".join(f"{kind.split('_')[0]:>11s}" for kind in kinds))
    for unit, member in UNITS.items():
        points = []
        for name in logic:
            if member(name):
                master, status, place = components[name]
                width, height = masters[master]["size"]
                points.append((place[0] / 1000 + width / 2, place[1] / 1000 + height / 2))
        if not points:
            problems.append(f"unit {unit} has no cells in the layout")
            continue
        columns = []
        for kind in kinds:
            reach = sorted(min(math.hypot(px - sx, py - sy) for sx, sy in spare_points[kind]) for px, py in points)
            columns.append(f"{reach[len(reach) // 2]:5.1f} {reach[-1]:5.1f}")
        print(f"{unit:10s} {len(points):6d} " + " ".join(columns))

    for problem in problems[:20]:
        print(f"FAIL  {problem}")
    if len(problems) > 20:
        print(f"FAIL  and {len(problems) - 20} more")
    if problems:
        print(f"spares: FAIL, {len(problems)} problems in {def_path}")
        print("0 passed, 1 failed")
        return 1
    if used:
        print(f"spares: pass, {len(plan)} cells where {plan_path} puts them, and the {len(plan) - len(used)} "
              f"that the change does not use with inputs tied and outputs free")
    else:
        print(f"spares: pass, {len(plan)} cells where {plan_path} puts them, inputs tied, outputs free")
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
