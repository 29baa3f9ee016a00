"""Release 2.1's metal change on release 2.0's routed database, found by function in its final netlist.

usage: metal_eco_plan.py FINAL.v FINAL.def SPARE_PLAN.csv PLATFORM_DIR CHANGE.csv REPORT.txt

The change: the key register reads zero after a cycle of core reset or of DEBUG_ENTER's key clear,
the key slice's valid flags drop in the clear's cycle, and in the debug state key_valid is masked
before the slice and key_ready is held low. Every gate comes from the spare pool; no cell is added,
removed or moved.
"""
import csv
import gzip
import itertools
import os
import random
import re
import sys
from collections import defaultdict

WIDTH = 16384
MASK = (1 << WIDTH) - 1
SEED = 20261226
# loads that one spare BUFx4 takes from the erase nets, and that one spare AND2 or OR2 takes over from
# a forced net, so that their slews stay inside the 120 ps limit at SS
BUFFER_LOADS = 12
GATE_LOADS = 8

LIBRARY_GROUPS = ("INVBUF_{}_SS_nldm_220122.lib.gz", "SIMPLE_{}_SS_nldm_211120.lib.gz",
                  "AO_{}_SS_nldm_211120.lib.gz", "OA_{}_SS_nldm_211120.lib.gz", "SEQ_{}_SS_nldm_220123.lib")
MACROS = ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")
KEY_REGISTER = "u_ctrl.u_keyin.key_value"
SLICE_FLAGS = ("u_ctrl.u_keyin.u_skid.main_valid", "u_ctrl.u_keyin.u_skid.spare_valid")
# registers of the intake that clear on a core reset or the key clear and on nothing else
INTAKE_CLEARED = ("u_ctrl.u_keyin.in_frame", "u_ctrl.u_keyin.position", "u_ctrl.u_keyin.status",
                  "u_ctrl.u_keyin.judge")
DEBUG_REGISTER = "u_ctrl.debug"
AND2, OR2, BUF = "AND2x2_ASAP7_75t_L", "OR2x2_ASAP7_75t_L", "BUFx4_ASAP7_75t_L"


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


# the erase condition and its complement

def erase_nets(netlist, patterns):
    """The net that is high in a cycle of core reset or key clear: of all nets in the fan-in of the
    intake's cleared registers, the one with most ones under which every such register's next state
    is zero. Its complement is another net of the same fan-in with the inverted pattern."""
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
    best = None
    for net in sorted(candidates):
        value = patterns.of(net)
        ones = bin(value).count("1")
        if ones in (0, WIDTH):
            continue
        if any(value & patterns.of(data_net) for data_net in data_nets):
            continue
        if best is None or ones > best[1]:
            best = (net, ones)
    if best is None:
        fail("no erase condition found")
    erase = best[0]
    inverse = [net for net in sorted(candidates) if patterns.of(net) == MASK & ~patterns.of(erase)]
    return erase, inverse, best[1]


# gating the key register's next state

def sum_of_products(netlist, master, pin):
    """Prime terms of a cell output as lists of (input pin, polarity)."""
    library = netlist.cells[master]["pins"]
    names = library[pin]["compiled"][0]
    rows = []
    for bits in itertools.product((0, 1), repeat=len(names)):
        values = {name: (MASK if bit else 0) for name, bit in zip(names, bits)}
        if evaluate(netlist.cells, master, pin, values):
            rows.append(dict(zip(names, bits)))
    terms = []
    # every implicant that is a conjunction of literals and lies inside the on-set
    for size in range(1, len(names) + 1):
        for chosen in itertools.combinations(names, size):
            for polarity in itertools.product((0, 1), repeat=size):
                literal = dict(zip(chosen, polarity))
                inside = all(
                    evaluate(netlist.cells, master, pin,
                             {name: (MASK if (literal.get(name, bit)) else 0)
                              for name, bit in zip(names, bits)})
                    for bits in itertools.product((0, 1), repeat=len(names)))
                if inside and not any(set(term.items()) <= set(literal.items()) for term in terms):
                    terms.append(literal)
    return terms


class Gating:
    """Nets to force under the erase condition so that each flop's next state is zero.

    Each key flop's D cell is a sum of products, and a term dies when one of its literals is forced
    false. The hold term, which holds the flop's own output, dies by forcing its word's enable tree
    to write; the write term then dies by forcing the data to zero. A net is forced at the highest
    point of its buffer and inverter tree, on a new net that takes only those loads of the tree that
    lead to key flops alone, so that the range check and other logic keep the ungated value."""

    def __init__(self, netlist, targets):
        self.netlist = netlist
        self.targets = targets
        self.driver_of = {}
        self.terms = {}
        for name in targets:
            data_net = netlist.instances[name][1]["D"]
            driver, pin = netlist.driver[data_net]
            master = netlist.master(driver)
            self.driver_of[driver] = name
            self.terms[name] = [
                {(driver, input_pin): polarity for input_pin, polarity in term.items()}
                for term in sum_of_products(netlist, master, pin)]
        self.kind = {}
        for name, terms in self.terms.items():
            own = netlist.instances[name][1]["QN"]
            for index, term in enumerate(terms):
                feedback = any(self.root(netlist.instances[cell][1][pin]) == own for cell, pin in term)
                self.kind[(name, index)] = "hold" if feedback else "write"

    def output(self, name):
        master, pins = self.netlist.instances[name]
        return [net for pin, net in pins.items() if self.netlist.cells[master]["pins"][pin]["direction"] == "output"][0]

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

    def leaves(self, net, parity=0):
        """Loads of a net through buffers and inverters, with the inversion on the way."""
        found = []
        for name, pin in self.netlist.loads.get(net, []):
            passing = self.passing(name)
            if passing:
                found.extend(self.leaves(self.output(name), parity ^ passing[1]))
            else:
                found.append(((name, pin), parity))
        return found

    def pure_loads(self, net):
        """Loads of a net whose every leaf is a pin of a key flop's D cell."""
        kept = []
        for name, pin in self.netlist.loads.get(net, []):
            if self.passing(name):
                leaves = self.leaves(self.output(name))
                if leaves and all(cell in self.driver_of for (cell, _), _ in leaves):
                    kept.append((name, pin))
            elif name in self.driver_of:
                kept.append((name, pin))
        return kept

    def killed(self, net, value, loads):
        """Terms that die when these loads of a net see the value."""
        found = set()
        for name, pin in loads:
            if self.passing(name):
                passing = self.passing(name)
                leaves = [(leaf, parity ^ passing[1]) for leaf, parity in self.leaves(self.output(name))]
            else:
                leaves = [((name, pin), 0)]
            for (cell, cell_pin), parity in leaves:
                target = self.driver_of[cell]
                for index, term in enumerate(self.terms[target]):
                    literal = term.get((cell, cell_pin))
                    if literal is not None and literal != value ^ parity:
                        found.add((target, index))
        return found

    def plan(self):
        candidates = set()
        for name, terms in self.terms.items():
            for term in terms:
                for cell, pin in term:
                    net = self.netlist.instances[cell][1][pin]
                    while True:
                        candidates.add(net)
                        if net not in self.netlist.driver:
                            break
                        upper, _ = self.netlist.driver[net]
                        passing = self.passing(upper)
                        if not passing:
                            break
                        net = self.netlist.instances[upper][1][passing[0]]
        options = []
        for net in sorted(candidates):
            loads = self.pure_loads(net)
            if not loads:
                continue
            for value in (0, 1):
                killed = self.killed(net, value, loads)
                if killed:
                    options.append((net, value, loads, killed))
        hold_trees = {self.root(net) for net, value, loads, killed in options
                      if any(self.kind[item] == "hold" for item in killed)}
        chosen = []
        done = set()
        for phase in ("hold", "write"):
            needed = {item for item, kind in self.kind.items() if kind == phase}
            while needed - done:
                best = None
                for net, value, loads, killed in options:
                    if phase == "write" and self.root(net) in hold_trees:
                        continue
                    if any(net == other and value != other_value for other, other_value, _ in chosen):
                        continue
                    gain = (killed & needed) - done
                    if gain and (best is None or len(gain) > len(best[3])):
                        best = (net, value, loads, gain)
                if best is None:
                    fail(f"no forced net kills the remaining {phase} terms of the key register")
                chosen.append((best[0], best[1], best[2]))
                done |= self.killed(best[0], best[1], best[2])
        return chosen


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


def groups_of(items, size, point):
    """Items in groups of at most size, each grown from the item farthest from the rest."""
    remaining = list(items)
    groups = []
    while remaining:
        centre = (sum(point(item)[0] for item in remaining) / len(remaining),
                  sum(point(item)[1] for item in remaining) / len(remaining))
        far = max(remaining, key=lambda item: abs(point(item)[0] - centre[0]) + abs(point(item)[1] - centre[1]))
        remaining.sort(key=lambda item: abs(point(item)[0] - point(far)[0]) + abs(point(item)[1] - point(far)[1]))
        groups.append(remaining[:size])
        remaining = remaining[size:]
    return groups


def spread(change, master, source, gates, stem, role, root_point):
    """New loads of one net, in groups of at most BUFFER_LOADS on spare buffers near them. With more
    than one group, a buffer beside the net's driver feeds the others, so that the driver sees one
    short load."""
    groups = groups_of(gates, BUFFER_LOADS, lambda item: item[2])
    if len(groups) > 1:
        source, _, _ = change.gate(master, [source], [], stem, role, near=root_point)
    for group in groups:
        point = (sum(item[2][0] for item in group) / len(group), sum(item[2][1] for item in group) / len(group))
        buffer_net, _, _ = change.gate(master, [source], [], stem, role, near=point)
        for spare_name, pin, _ in group:
            change.retarget(spare_name, pin, buffer_net)


def retarget(self, name, pin, net):
    for index, row in enumerate(self.rows):
        if row[0] == name and row[1] == pin:
            self.rows[index] = (row[0], row[1], row[2], net, row[4])
            return
    fail(f"no row for {name}/{pin}")


Change.retarget = retarget


def main():
    final_v, final_def, spare_plan, platform, change_path, report_path = sys.argv[1:7]
    cells = load_library(platform)
    netlist = Netlist(final_v, cells)
    patterns = Patterns(netlist)
    places = placements(final_def)
    change = Change(netlist, read_spares(spare_plan, netlist), places)
    report = [f"release 2.0's netlist {final_v}: {len(netlist.instances)} cells"]

    erase, inverse, ones = erase_nets(netlist, patterns)
    if len(inverse) != 1:
        fail(f"the erase condition {erase} has {len(inverse)} complement nets")
    keep = inverse[0]
    report.append(f"erase condition: {erase}, high in {ones} of {WIDTH} patterns; its complement: {keep}")

    # The key link's and the slice's gates take their spares first, since their paths start at an
    # input port with most of the cycle gone.
    erase_loads = {erase: [], keep: []}
    distances = []
    key = netlist.registers(KEY_REGISTER)
    if sorted(key) != list(range(384)):
        fail(f"{KEY_REGISTER} has {len(key)} flops, not 384")
    gating = Gating(netlist, [key[bit] for bit in range(384)])
    # the key slice's valid flags drop under the erase condition
    for prefix in SLICE_FLAGS:
        flops = netlist.registers(prefix)
        if len(flops) != 1:
            fail(f"{prefix} has {len(flops)} flops")
        flop = flops[0]
        data_net = netlist.instances[flop][1]["D"]
        output, spare, distance = change.gate(AND2, [data_net, keep], [(flop, "D")], "slice",
                                              f"{prefix} cleared under the erase condition")
        distances.append((spare["name"], distance, 1))
        erase_loads[keep].append((spare["name"], sorted(spare["pins"])[1], (spare["x"], spare["y"])))

    # the key link in the debug state
    debug = netlist.registers(DEBUG_REGISTER)
    if len(debug) != 1:
        fail(f"{DEBUG_REGISTER} has {len(debug)} flops")
    debug_low = netlist.instances[debug[0]][1]["QN"]
    report.append(f"debug register {debug[0]}, low output {debug_low}")
    # The debug register stands in the control, far from the key link's pins, so a spare buffer beside
    # it drives the long wire.
    debug_low, _, _ = change.gate(BUF, [debug_low], [], "debug", "debug register's low output to the key link",
                                  near=places[debug[0]])
    loads = netlist.loads["key_valid"]
    if len(loads) != 1 or not gating.passing(loads[0][0]) or gating.passing(loads[0][0])[1]:
        fail("key_valid does not enter through one input buffer")
    valid_net = gating.output(loads[0][0])
    output, spare, distance = change.gate(AND2, [valid_net, debug_low], list(netlist.loads[valid_net]), "link",
                                          "key_valid masked in the debug state")
    distances.append((spare["name"], distance, len(netlist.loads[valid_net])))
    if "key_ready" not in netlist.driver:
        fail("key_ready has no driver")
    port_buffer, _ = netlist.driver["key_ready"]
    passing = gating.passing(port_buffer)
    if not passing or passing[1]:
        fail("key_ready does not leave through one output buffer")
    ready_net = netlist.instances[port_buffer][1][passing[0]]
    output, spare, distance = change.gate(AND2, [ready_net, debug_low], [(port_buffer, passing[0])], "link",
                                          "key_ready held low in the debug state")
    distances.append((spare["name"], distance, 1))

    # the key register's next state
    plan = gating.plan()
    kinds = defaultdict(lambda: defaultdict(int))
    for net, value, loads in plan:
        master, enable = (AND2, keep) if value == 0 else (OR2, erase)
        kind = "hold" if any(gating.kind[item] == "hold" for item in gating.killed(net, value, loads)) else "write"
        role = f"key register {'enable' if kind == 'hold' else 'data'} {net} forced to {value}"
        kinds[kind]["nets"] += 1
        for part in groups_of(loads, GATE_LOADS, lambda load: places[load[0]]):
            kinds[kind][master] += 1
            output, spare, distance = change.gate(master, [net, enable], part, "key", role)
            distances.append((spare["name"], distance, len(part)))
            erase_loads[enable].append((spare["name"], sorted(spare["pins"])[1], (spare["x"], spare["y"])))
    report.append(f"key register: {len(plan)} nets forced under the erase condition")
    for kind, label in (("hold", "enable trees forced to write"), ("write", "data nets forced to zero")):
        report.append(f"  {label}: {kinds[kind].pop('nets')} nets on " +
                      ", ".join(f"{count} {master}" for master, count in sorted(kinds[kind].items())))

    # proof by patterns: with the erase condition high each key flop's D is zero
    forced = {}
    for net, value, loads in plan:
        for name, pin in loads:
            if gating.passing(name):
                passing = gating.passing(name)
                for (cell, cell_pin), parity in gating.leaves(gating.output(name)):
                    forced[(cell, cell_pin)] = value ^ passing[1] ^ parity
            else:
                forced[(name, pin)] = value
    for bit in range(384):
        data_net = netlist.instances[key[bit]][1]["D"]
        driver, pin = netlist.driver[data_net]
        master, pins = netlist.instances[driver]
        names = netlist.cells[master]["pins"][pin]["compiled"][0]
        values = {name: (MASK if forced[(driver, name)] else 0) if (driver, name) in forced
                  else patterns.of(pins[name]) for name in names}
        if evaluate(netlist.cells, master, pin, values):
            fail(f"key bit {bit} is not forced to zero")

    # the erase nets reach their new loads through spare buffers
    for net, gates in erase_loads.items():
        if len(gates) > BUFFER_LOADS:
            spread(change, BUF, net, gates, "erase", f"{net} buffered to the gates that it forces",
                   places[netlist.driver[net][0]])
            groups = (len(gates) + BUFFER_LOADS - 1) // BUFFER_LOADS
            report.append(f"{net}: {len(gates)} new loads on {groups + (groups > 1)} spare buffers")
        else:
            report.append(f"{net}: {len(gates)} new loads")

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
        if spare["region"] == "key":
            left[spare["master"]] += 1
    report.append("left in the key region: " + ", ".join(f"{count} {master}" for master, count in sorted(left.items())))
    ordered = sorted(distance for _, distance, _ in distances)
    report.append(f"gate to the centre of its pins: median {ordered[len(ordered) // 2] / 1000:.1f} um, "
                  f"largest {ordered[-1] / 1000:.1f} um")
    moved = [row for row in change.rows if not row[0].startswith("spare_")]
    nets = {row[2] for row in change.rows if row[2]} | {row[3] for row in change.rows}
    report.append(f"rows: {len(change.rows)}, of which {len(moved)} existing pins moved; nets changed: {len(nets)}")
    with open(change_path, "w", newline="") as handle:
        handle.write("# Release 2.1's metal change on release 2.0's routed database, generated by\n"
                     "# scripts/metal_eco_plan.py from release 2.0's final netlist (make metal-change).\n"
                     "# The nets are found by function: the erase condition, the key register's enable\n"
                     "# trees and data nets, the key slice's valid flags and the key link's ports.\n"
                     "# old_net is empty for a spare output that was open.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(("instance", "pin", "old_net", "new_net", "role"))
        writer.writerows(change.rows)
    with open(report_path, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
