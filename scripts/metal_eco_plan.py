"""Release 4.1's metal change on release 4.0's routed database, found by function in its final netlist.

usage: metal_eco_plan.py FINAL.v FINAL.def SPARE_PLAN.csv PLATFORM_DIR CHANGE.csv REPORT.txt

The change: the control's field-memory write register fm_wdata reads zero after a cycle of core reset
or of DEBUG_ENTER's key clear. Every gate comes from the spare pool; no cell is added, removed or moved.
"""
import csv
import gzip
import os
import random
import re
import sys
from collections import defaultdict

WIDTH = 16384
MASK = (1 << WIDTH) - 1
SEED = 20261226

LIBRARY_GROUPS = ("INVBUF_{}_SS_nldm_220122.lib.gz", "SIMPLE_{}_SS_nldm_211120.lib.gz",
                  "AO_{}_SS_nldm_211120.lib.gz", "OA_{}_SS_nldm_211120.lib.gz", "SEQ_{}_SS_nldm_220123.lib")
MACROS = ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")
TARGET_REGISTER = "u_ctrl.fm_wdata"
TARGET_BITS = 64
# registers of the key intake that clear on a core reset or the key clear and on nothing else
INTAKE_CLEARED = ("u_ctrl.u_keyin.in_frame", "u_ctrl.u_keyin.position", "u_ctrl.u_keyin.status",
                  "u_ctrl.u_keyin.judge")
AND2, OR2, NOR2 = "AND2x2_ASAP7_75t_L", "OR2x2_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L"


def fail(message):
    sys.exit(f"metal_eco_plan: {message}")


# Liberty: pin directions and functions

def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    cell = pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
            if match:
                cell = cells.setdefault(match.group(1), {"pins": {}, "sequential": False})
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)
            if match:
                pin = cell["pins"].setdefault(match.group(2), {"direction": None, "function": None})
                continue
            if re.match(r"(ff|latch|statetable)\s*\(", text) or text.startswith("clock_gating_integrated_cell"):
                cell["sequential"] = True
                continue
            match = re.match(r"direction\s*:\s*(\w+)", text)
            if match and pin is not None:
                pin["direction"] = match.group(1)
                continue
            match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
            if match and pin is not None:
                pin["function"] = match.group(1)


def compile_function(expression):
    code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"\b1\b", "MASK", code)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", code)) - {"MASK"})
    return names, compile(code, expression, "eval")


def load_library(platform):
    cells = {}
    folder = os.path.join(platform, "lib", "NLDM")
    for flavour in ("LVT", "SLVT"):
        for group in LIBRARY_GROUPS:
            read_liberty(os.path.join(folder, "asap7sc7p5t_" + group.format(flavour)), cells)
    for macro in MACROS:
        read_liberty(os.path.join(folder, macro + ".lib"), cells)
        cells[macro]["sequential"] = True
    for cell in cells.values():
        for pin in cell["pins"].values():
            if pin["direction"] == "output" and pin["function"]:
                if re.search(r"\bIQN?\b", pin["function"]):
                    cell["sequential"] = True
                else:
                    pin["compiled"] = compile_function(pin["function"])
    return cells


def evaluate(cells, master, pin, values):
    names, code = cells[master]["pins"][pin]["compiled"]
    scope = {name: values[name] for name in names}
    scope["MASK"] = MASK
    return eval(code, {}, scope) & MASK


# gate-level netlist

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        self.cells = cells
        self.ports = {}
        for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                     text, re.M):
            for name in names.split(","):
                name = name.strip()
                if msb:
                    for bit in range(int(lsb), int(msb) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        if re.search(r"^\s*assign\b", text, re.M):
            fail(f"{path} has assignments, which are not read")
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in pattern.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            if master not in cells:
                fail(f"no Liberty for {master}")
            name = net_name(name)
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                connection = connection.strip()
                if connection.startswith("{"):
                    bits = [net_name(part) for part in connection[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = net_name(connection)
            self.instances[name] = (master, pins)
            library = cells[master]["pins"]
            for pin, net in pins.items():
                direction = library.get(pin, library.get(pin.split("[")[0], {})).get("direction")
                if direction == "output":
                    if net in self.driver:
                        fail(f"{net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                else:
                    fail(f"no direction for {master}/{pin}")

    def master(self, name):
        return self.instances[name][0]

    def sequential(self, name):
        return self.cells[self.master(name)]["sequential"]

    def registers(self, prefix):
        """Flops of one register, by bit: the name up to synthesis's suffix must be the prefix or
        the prefix with a bit index."""
        found = {}
        for name in self.instances:
            base = name.split("$")[0]
            match = re.fullmatch(re.escape(prefix) + r"(?:\[(\d+)\])?", base)
            if match and self.sequential(name):
                found[int(match.group(1) or 0)] = name
        return found

    def single_input(self, name):
        """The input pin and inversion of a buffer or inverter, or None for any other cell."""
        master, pins = self.instances[name]
        library = self.cells[master]["pins"]
        inputs = [pin for pin in pins if library[pin]["direction"] == "input"]
        outputs = [pin for pin in pins if library[pin]["direction"] == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or "compiled" not in library[outputs[0]]:
            return None
        function = library[outputs[0]]["function"].replace(" ", "")
        if function == inputs[0]:
            return inputs[0], 0
        if function in (f"!{inputs[0]}", f"!({inputs[0]})"):
            return inputs[0], 1
        return None


# random patterns on every register output, port and macro output

class Patterns:
    def __init__(self, netlist):
        self.netlist = netlist
        self.value = {}

    def source(self, net):
        netlist = self.netlist
        if net in netlist.ports and netlist.ports[net] == "input":
            return True
        if net not in netlist.driver:
            return True
        return netlist.sequential(netlist.driver[net][0])

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if self.source(current):
                generator = random.Random(current + str(SEED))
                word = generator.getrandbits(WIDTH)
                # a quarter of the bits biased, so that wide decodes are met too
                bias = generator.getrandbits(WIDTH) | generator.getrandbits(WIDTH)
                quarter = (1 << (WIDTH // 4)) - 1
                word = (word & ~quarter) | (bias & quarter)
                self.value[current] = word & MASK
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[name]
            names = self.netlist.cells[master]["pins"][pin]["compiled"][0]
            missing = [pins[input_pin] for input_pin in names if pins[input_pin] not in self.value]
            if missing:
                stack.extend(missing)
                continue
            self.value[current] = evaluate(self.netlist.cells, master, pin,
                                           {input_pin: self.value[pins[input_pin]] for input_pin in names})
            stack.pop()
        return self.value[net]


def cone(netlist, net, depth):
    """Nets in the combinational fan-in of a net, up to a depth in cells."""
    found = {net}
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            if current not in netlist.driver:
                continue
            name, _ = netlist.driver[current]
            if netlist.sequential(name):
                continue
            master, pins = netlist.instances[name]
            for pin, input_net in pins.items():
                if netlist.cells[master]["pins"][pin]["direction"] == "input" and input_net not in found:
                    found.add(input_net)
                    following.append(input_net)
        frontier = following
    return found


# the erase condition: a core reset or the key clear

def erase_inputs(netlist, patterns):
    """The nets that are high in a cycle of core reset and in a cycle of DEBUG_ENTER's key clear.

    Both clear the intake's registers and nothing else does, so among the nets in the fan-in of those
    registers under which every such register's next state is zero, the reset is the one with most
    ones, and the key clear the one with most ones where the reset is low."""
    data_nets = []
    for prefix in INTAKE_CLEARED:
        flops = netlist.registers(prefix)
        if not flops:
            fail(f"no flops of {prefix}")
        for name in flops.values():
            data_nets.append(netlist.instances[name][1]["D"])
    candidates = set()
    for net in data_nets:
        candidates |= cone(netlist, net, 6)
    clearing = []
    for net in sorted(candidates):
        value = patterns.of(net)
        if bin(value).count("1") in (0, WIDTH):
            continue
        if any(value & patterns.of(data_net) for data_net in data_nets):
            continue
        clearing.append((net, value))
    if not clearing:
        fail("no net clears the key intake")
    reset, reset_value = max(clearing, key=lambda item: (bin(item[1]).count("1"), item[0]))
    driver = netlist.driver.get(reset)
    if driver is None or not netlist.sequential(driver[0]) or not driver[0].startswith("u_core_rst_sync."):
        fail(f"the widest clearing net {reset} is not driven by the core reset's synchronizer")
    clear, clear_value = max(clearing, key=lambda item: (bin(item[1] & ~reset_value & MASK).count("1"), item[0]))
    beyond = bin(clear_value & ~reset_value & MASK).count("1")
    if beyond == 0:
        fail("no net clears the key intake outside the core reset")
    return reset, bin(reset_value).count("1"), clear, beyond


# buffer and inverter trees

class Trees:
    """A net's loads through buffers and inverters, with the inversion on the way."""

    def __init__(self, netlist):
        self.netlist = netlist

    def output(self, name):
        master, pins = self.netlist.instances[name]
        return [net for pin, net in pins.items()
                if self.netlist.cells[master]["pins"][pin]["direction"] == "output"][0]

    def passing(self, name):
        return not self.netlist.sequential(name) and self.netlist.single_input(name)

    def root(self, net):
        while net in self.netlist.driver:
            upper, _ = self.netlist.driver[net]
            passing = self.passing(upper)
            if not passing:
                break
            net = self.netlist.instances[upper][1][passing[0]]
        return net

    def nearest_copy(self, net, point, places):
        """The net of the same polarity in the buffer tree below a net whose driver is nearest a point."""
        copies = [net]
        frontier = [(net, 0)]
        while frontier:
            current, parity = frontier.pop()
            for name, _ in self.netlist.loads.get(current, []):
                passing = self.passing(name)
                if passing:
                    output = self.output(name)
                    if parity ^ passing[1] == 0:
                        copies.append(output)
                    frontier.append((output, parity ^ passing[1]))

        def reach(copy):
            x, y = places[self.netlist.driver[copy][0]]
            return abs(x - point[0]) + abs(y - point[1])
        return min(copies, key=lambda copy: (reach(copy), copy))

    def leaves(self, net, parity=0):
        found = []
        for name, pin in self.netlist.loads.get(net, []):
            passing = self.passing(name)
            if passing:
                found.extend(self.leaves(self.output(name), parity ^ passing[1]))
            else:
                found.append(((name, pin), parity))
        return found


def placements(path):
    """Cell origins from a DEF's COMPONENTS, in nm, by the netlist's names."""
    found = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    found[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    if not found:
        fail(f"no placed components in {path}")
    return found


def read_spares(path, netlist):
    spares = []
    with open(path) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in rows:
            name = row["name"]
            if name not in netlist.instances:
                fail(f"spare {name} of the plan is not in the netlist")
            master, pins = netlist.instances[name]
            if master != row["master"]:
                fail(f"spare {name} is {master}, the plan says {row['master']}")
            spares.append({"name": name, "master": master, "region": row["region"],
                           "x": int(row["x_nm"]), "y": int(row["y_nm"]), "pins": pins})
    return spares


class Change:
    """The connections, row by row: instance, pin, old net, new net and what the row is for."""

    def __init__(self, netlist, spares, places):
        self.netlist = netlist
        self.free = {spare["name"]: spare for spare in spares}
        self.places = places
        self.rows = []
        self.used = []
        self.count = 0

    def place(self, pins):
        points = [self.places[name] for name, _ in pins if name in self.places]
        if not points:
            fail(f"no placed cell among {pins[:3]}")
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def take(self, master, point):
        candidates = [spare for spare in self.free.values() if spare["master"] == master]
        if not candidates:
            fail(f"no spare {master} left")
        spare = min(candidates, key=lambda item: (abs(item["x"] - point[0]) + abs(item["y"] - point[1]), item["name"]))
        del self.free[spare["name"]]
        self.used.append(spare)
        return spare

    def new_net(self, stem):
        self.count += 1
        return f"eco_{stem}_{self.count}"

    def gate(self, master, inputs, loads, stem, role, near=None):
        """A spare of this master on the input nets, driving a new net that takes over the loads.
        Returns the new net and the spare's distance from the centre of its pins."""
        netlist = self.netlist
        # The first input carries the data; the erase or debug net comes to the gate wherever it is.
        pins = [netlist.driver[net] for net in inputs[:1] if net in netlist.driver] + list(loads)
        point = near or self.place(pins)
        spare = self.take(master, point)
        output = self.new_net(stem)
        library = netlist.cells[master]["pins"]
        input_pins = sorted(pin for pin in library if library[pin]["direction"] == "input")
        output_pins = [pin for pin in library if library[pin]["direction"] == "output"]
        if any(pin not in spare["pins"] for pin in input_pins) or any(pin in spare["pins"] for pin in output_pins):
            fail(f"spare {spare['name']} is not tied and open as planned")
        if len(input_pins) != len(inputs) or len(output_pins) != 1:
            fail(f"{master} does not take {len(inputs)} inputs")
        for pin, net in zip(input_pins, inputs):
            self.rows.append((spare["name"], pin, spare["pins"][pin], net, role))
        self.rows.append((spare["name"], output_pins[0], "", output, role))
        for name, pin in loads:
            self.rows.append((name, pin, netlist.instances[name][1][pin], output, role))
        distance = abs(spare["x"] - point[0]) + abs(spare["y"] - point[1])
        return output, spare, distance


def enable_tree(netlist, trees, patterns, target):
    """The buffer and inverter tree that selects between the flops' hold and load terms.

    Its root feeds every target flop's D cell, and with every leaf of the tree at 1, in whichever
    polarity it arrives, each D cell gives 0 in every pattern. Each load of the root must lead to
    leaves of one polarity only, so that one gate forces it."""
    cells_of = {}
    for bit, flop in target.items():
        data_net = netlist.instances[flop][1]["D"]
        cell, _ = netlist.driver[data_net]
        if len(netlist.loads[data_net]) != 1 or trees.passing(cell):
            fail(f"{flop} has no D cell of its own")
        cells_of[cell] = bit
    roots = None
    for cell in cells_of:
        master, pins = netlist.instances[cell]
        found = {trees.root(net) for pin, net in pins.items()
                 if netlist.cells[master]["pins"][pin]["direction"] == "input"}
        roots = found if roots is None else roots & found
    for root in sorted(roots):
        leaves = trees.leaves(root)
        if not leaves or any(cell not in cells_of for (cell, _), _ in leaves):
            continue
        forced = {leaf: 1 for leaf, _ in leaves}
        zero = True
        for cell in cells_of:
            master, pins = netlist.instances[cell]
            output = trees.output(cell)
            pin = [name for name, net in pins.items() if net == output][0]
            names = netlist.cells[master]["pins"][pin]["compiled"][0]
            values = {name: MASK if (cell, name) in forced else patterns.of(pins[name]) for name in names}
            if evaluate(netlist.cells, master, pin, values):
                zero = False
                break
        if not zero:
            continue
        groups = {0: [], 1: []}
        for name, pin in netlist.loads[root]:
            passing = trees.passing(name)
            if not passing:
                fail(f"{root} drives {name} directly")
            parities = {parity ^ passing[1] for _, parity in trees.leaves(trees.output(name))}
            if len(parities) != 1:
                fail(f"{root}'s load {name} leads to leaves of both polarities")
            groups[parities.pop()].append((name, pin))
        return root, groups, len(leaves)
    fail("no tree feeds every D cell of the register with leaves that clear it")


def main():
    final_v, final_def, spare_plan, platform, change_path, report_path = sys.argv[1:7]
    cells = load_library(platform)
    netlist = Netlist(final_v, cells)
    patterns = Patterns(netlist)
    trees = Trees(netlist)
    places = placements(final_def)
    change = Change(netlist, read_spares(spare_plan, netlist), places)
    report = [f"release 4.0's netlist {final_v}: {len(netlist.instances)} cells"]

    reset, reset_ones, clear, clear_ones = erase_inputs(netlist, patterns)
    report.append(f"core reset: {reset}, high in {reset_ones} of {WIDTH} patterns")
    report.append(f"key clear: {clear}, high in {clear_ones} of {WIDTH} patterns with the reset low")

    target = netlist.registers(TARGET_REGISTER)
    if sorted(target) != list(range(TARGET_BITS)):
        fail(f"{TARGET_REGISTER} has {len(target)} flops, not {TARGET_BITS}")
    root, groups, leaf_count = enable_tree(netlist, trees, patterns, target)
    report.append(f"{TARGET_REGISTER}: enable tree {root}, driven by {netlist.driver[root][0]}, with {leaf_count} "
                  f"leaves on the {TARGET_BITS} D cells; with every leaf at 1 each D cell gives 0 "
                  f"in {WIDTH} random patterns")

    # The erase condition and its complement come from spares beside the tree's driver. Under the
    # erase condition the tree's loads that keep its polarity see 1, and the loads that invert it see
    # 0, so that every leaf is 1 and every flop loads zero.
    near = places[netlist.driver[root][0]]
    # The synchronizer's own output is far away and already loaded, so the gates take the copy of the
    # reset in its buffer tree whose driver is nearest.
    reset = trees.nearest_copy(reset, near, places)
    report.append(f"core reset taken from {reset}, driven by {netlist.driver[reset][0]}")
    erase, _, _ = change.gate(OR2, [reset, clear], [], "erase", "core reset or key clear", near=near)
    keep, _, _ = change.gate(NOR2, [reset, clear], [], "keep", "neither core reset nor key clear", near=near)
    for parity, master, enable, value in ((0, OR2, erase, 1), (1, AND2, keep, 0)):
        loads = groups[parity]
        if not loads:
            continue
        role = f"{TARGET_REGISTER} enable tree {root} forced to {value} for the loads that " + \
            ("keep" if parity == 0 else "invert") + " its polarity"
        _, spare, distance = change.gate(master, [root, enable], loads, "fm", role)
        report.append(f"  {len(loads)} loads of {root} that " + ("keep" if parity == 0 else "invert") +
                      f" its polarity on {master}, {distance / 1000:.1f} um from the centre of its pins")

    # the change, as a file
    used = defaultdict(int)
    for spare in change.used:
        used[spare["master"]] += 1
    report.append("spares used: " + ", ".join(f"{count} {master}" for master, count in sorted(used.items())))
    regions = defaultdict(int)
    for spare in change.used:
        regions[spare["region"]] += 1
    report.append("by region: " + ", ".join(f"{region} {count}" for region, count in sorted(regions.items())))
    left = defaultdict(int)
    for spare in change.free.values():
        if spare["region"] == "control":
            left[spare["master"]] += 1
    report.append("left in the control region: " +
                  ", ".join(f"{count} {master}" for master, count in sorted(left.items())))
    moved = [row for row in change.rows if not row[0].startswith("spare_")]
    nets = {row[2] for row in change.rows if row[2]} | {row[3] for row in change.rows}
    report.append(f"rows: {len(change.rows)}, of which {len(moved)} existing pins moved; nets changed: {len(nets)}")
    with open(change_path, "w", newline="") as handle:
        handle.write("# Release 4.1's metal change on release 4.0's routed database, generated by\n"
                     "# scripts/metal_eco_plan.py from release 4.0's final netlist (make metal-change).\n"
                     "# The core reset and the key clear are found by function, as the nets that clear the\n"
                     "# key intake's registers, and fm_wdata's enable tree as the tree whose leaves clear\n"
                     "# every bit. old_net is empty for a spare output that was open.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(("instance", "pin", "old_net", "new_net", "role"))
        writer.writerows(change.rows)
    with open(report_path, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
