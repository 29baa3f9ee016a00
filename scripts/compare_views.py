"""Two hand-off sets of spdm_top side by side: compare_views.py [--by-port] OLD_DIR NEW_DIR."""
import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_abstract import read_lef  # noqa: E402

CORNERS = ["slow", "typical", "fast"]
VIEW_FILES = (["spdm_top.gds", "spdm_top.lef", "spdm_top.v", "spdm_top_func.sdc", "spdm_top_shift.sdc", "pins.rst"]
              + [f"spdm_top_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")])
TABLES = {"cell_rise": "delay", "cell_fall": "delay", "rise_transition": "transition",
          "fall_transition": "transition", "rise_constraint": "constraint", "fall_constraint": "constraint"}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def attribute(self, name, default=None):
        values = self.attributes.get(name)
        return values[0] if values else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def body(group):
        nonlocal position
        while position < len(tokens):
            name = tokens[position]
            position += 1
            if name == "}":
                return group
            if name == ";":
                continue
            following = tokens[position]
            if following == ":":
                end = tokens.index(";", position)
                group.attributes.setdefault(name, []).append(" ".join(unquote(word) for word in tokens[position + 1:end]))
                position = end + 1
            elif following == "(":
                end = tokens.index(")", position)
                arguments = [unquote(word) for word in tokens[position + 1:end] if word != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(body(Group(name, arguments)))
                else:
                    group.attributes.setdefault(name, []).append(arguments)
            else:
                raise ValueError(f"{path}: unexpected '{following}' after '{name}'")
        return group

    top = body(Group("file", []))
    libraries = top.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(entry):
    return [float(value) for value in ",".join(entry).replace(" ", "").split(",") if value]


def read_tables(path):
    """Pin capacitances {pin: fF} and arc tables {(pin, related, type, early, table): (index1, index2, rows)}."""
    library = parse_liberty(path)
    templates = {}
    for template in library.children("lu_table_template"):
        templates[template.arguments[0]] = [numbers(template.attribute(name, [])) for name in ("index_1", "index_2")]
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, not spdm_top alone")
    pins = list(cells[0].children("pin"))
    for bus in cells[0].children("bus"):
        pins += bus.children("pin")
    capacitances = {}
    arcs = {}
    for pin in pins:
        name = pin.arguments[0]
        capacitances[name] = float(pin.attribute("capacitance", "nan"))
        for timing in pin.children("timing"):
            related = timing.attribute("related_pin", "")
            kind = timing.attribute("timing_type", "combinational")
            early = "sdf_cond" in timing.attributes
            for table in timing.groups:
                if table.kind not in TABLES:
                    continue
                index1, index2 = templates.get(table.arguments[0], [[], []])
                if "index_1" in table.attributes:
                    index1 = numbers(table.attribute("index_1"))
                if "index_2" in table.attributes:
                    index2 = numbers(table.attribute("index_2"))
                rows = [numbers([row]) for row in table.attribute("values", [])]
                key = (name, related, kind, early, table.kind)
                if key in arcs:
                    raise ValueError(f"{path}: two tables for {key}")
                arcs[key] = (index1, index2, rows)
    return capacitances, arcs


def interpolate(points, values, x):
    if len(points) < 2:
        return values[0]
    segment = 0
    while segment < len(points) - 2 and x > points[segment + 1]:
        segment += 1
    x0, x1 = points[segment], points[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (x - x0) / (x1 - x0)


def lookup(table, x, y):
    index1, index2, rows = table
    if len(rows) == 1 and len(index2) == 0 and len(rows[0]) == len(index1):
        return interpolate(index1, rows[0], x)
    if len(rows) == 1 and len(rows[0]) == 1:
        return rows[0][0]
    return interpolate(index1, [interpolate(index2, row, y) for row in rows], x)


def table_difference(old, new):
    """Largest change (new less old) over the old table's points, new read between its own points."""
    index1, index2, rows = old
    if new[:2] == (index1, index2) and [len(row) for row in new[2]] == [len(row) for row in rows]:
        changes = [b - a for old_row, new_row in zip(rows, new[2]) for a, b in zip(old_row, new_row)]
        return round(max(changes, key=abs), 6) + 0.0 if changes else None
    worst = None
    for i, row in enumerate(rows):
        for j, value in enumerate(row):
            if len(rows) == 1 and not index2:
                x, y = (index1[j] if index1 else 0.0), 0.0
            else:
                x, y = index1[i] if index1 else 0.0, index2[j] if index2 else 0.0
            change = lookup(new, x, y) - value
            if worst is None or abs(change) > abs(worst):
                worst = change
    return None if worst is None else round(worst, 6) + 0.0


def port_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def compare_files(old_dir, new_dir):
    print(f"{'view':26s} {'state':10s}")
    for name in VIEW_FILES:
        paths = [os.path.join(folder, name) for folder in (old_dir, new_dir)]
        present = [os.path.isfile(path) for path in paths]
        if not all(present):
            state = "missing in " + " and ".join(folder for folder, found in zip((old_dir, new_dir), present) if not found)
        else:
            state = "same" if sha256(paths[0]) == sha256(paths[1]) else "differs"
        print(f"{name:26s} {state}")


def compare_abstracts(old_dir, new_dir):
    old = read_lef(os.path.join(old_dir, "spdm_top.lef"))
    new = read_lef(os.path.join(new_dir, "spdm_top.lef"))
    _, old_size, _, old_pins, old_obstructions = old
    _, new_size, _, new_pins, new_obstructions = new
    moved = sorted(name for name in set(old_pins) & set(new_pins)
                   if sorted(old_pins[name]["shapes"]) != sorted(new_pins[name]["shapes"])
                   or old_pins[name]["use"] != new_pins[name]["use"])
    print("\nabstract")
    print(f"  size: {'same' if old_size == new_size else f'{old_size} against {new_size} (database units)'}")
    print(f"  pins: {len(old_pins)} and {len(new_pins)}, {len(set(new_pins) - set(old_pins))} added, "
          f"{len(set(old_pins) - set(new_pins))} removed, {len(moved)} with other shapes"
          + (f" ({', '.join(moved[:8])}{' ...' if len(moved) > 8 else ''})" if moved else ""))
    layers = sorted({layer for layer, _ in old_obstructions + new_obstructions})
    changed = [layer for layer in layers
               if sorted(box for name, box in old_obstructions if name == layer)
               != sorted(box for name, box in new_obstructions if name == layer)]
    print(f"  obstructions: {len(old_obstructions)} and {len(new_obstructions)} rectangles on {len(layers)} layers, "
          + (f"other rectangles on {', '.join(changed)}" if changed else "the same"))
    old_table, new_table = (os.path.join(folder, "pins.rst") for folder in (old_dir, new_dir))
    if os.path.isfile(old_table) and os.path.isfile(new_table):
        same = open(old_table).read() == open(new_table).read()
        print(f"  pin table: {'the same' if same else 'differs'}")
    else:
        print("  pin table: not in both sets (make handoff writes it)")


def compare_liberty(old_path, new_path, corner, by_port):
    old_caps, old_arcs = read_tables(old_path)
    new_caps, new_arcs = read_tables(new_path)
    rows = {}

    def add(group, arc, change):
        row = rows.setdefault(group, {"arcs": 0, "low": None, "high": None, "worst": None, "only_old": 0, "only_new": 0})
        if change is None:
            return
        row["arcs"] += 1
        if row["low"] is None or change < row["low"]:
            row["low"] = change
        if row["high"] is None or change > row["high"]:
            row["high"] = change
        if change and (row["worst"] is None or abs(change) > abs(row["worst"][1])):
            row["worst"] = (arc, change)

    for key in sorted(set(old_arcs) | set(new_arcs)):
        name, related, kind, early, table = key
        group = f"{kind} {TABLES[table]}{' early' if early else ''}"
        if by_port:
            group = f"{port_of(name):16s} {group}"
        add(group, None, None)
        if key not in new_arcs:
            rows[group]["only_old"] += 1
        elif key not in old_arcs:
            rows[group]["only_new"] += 1
        else:
            arc = f"{related} to {name}" if related else name
            add(group, f"{arc} {table}", table_difference(old_arcs[key], new_arcs[key]))
    for name in sorted(set(old_caps) | set(new_caps)):
        group = f"{port_of(name):16s} pin capacitance" if by_port else "pin capacitance"
        add(group, None, None)
        if name not in new_caps:
            rows[group]["only_old"] += 1
        elif name not in old_caps:
            rows[group]["only_new"] += 1
        else:
            add(group, name, new_caps[name] - old_caps[name])

    print(f"\n{corner}: timing view, largest change of each table, new less old (ps, capacitance in fF)")
    width = max(len(group) for group in rows) if rows else 10
    print(f"  {'arc group':{width}s} {'tables':>6s} {'only old':>8s} {'only new':>8s} {'min':>8s} {'max':>8s}  worst arc")
    for group, row in sorted(rows.items()):
        low = "" if row["low"] is None else f"{row['low']:+.2f}"
        high = "" if row["high"] is None else f"{row['high']:+.2f}"
        worst = "" if row["worst"] is None else row["worst"][0]
        print(f"  {group:{width}s} {row['arcs']:6d} {row['only_old']:8d} {row['only_new']:8d} {low:>8s} {high:>8s}  {worst}")


def main():
    parser = argparse.ArgumentParser(description="Compares two hand-off sets of spdm_top.")
    parser.add_argument("--by-port", action="store_true", help="one row per port and arc group")
    parser.add_argument("old")
    parser.add_argument("new")
    arguments = parser.parse_args()
    needed = ["spdm_top.lef"] + [f"spdm_top_{corner}.lib" for corner in CORNERS]
    missing = [os.path.join(folder, name) for folder in (arguments.old, arguments.new) for name in needed
               if not os.path.isfile(os.path.join(folder, name))]
    if missing:
        print(f"compare_views: missing {', '.join(missing)}")
        return 1

    print(f"hand-off sets: old {arguments.old}, new {arguments.new}\n")
    compare_files(arguments.old, arguments.new)
    compare_abstracts(arguments.old, arguments.new)
    for corner in CORNERS:
        compare_liberty(*(os.path.join(folder, f"spdm_top_{corner}.lib") for folder in (arguments.old, arguments.new)),
                        corner, arguments.by_port)
    return 0


if __name__ == "__main__":
    sys.exit(main())
