"""Functional change between two syntheses of spdm_top, as edits for the routed database.

usage: eco_netlist.py OLD.v NEW.v ROUTED.v CHANGE.txt REPORT.txt

Synthesis renames most combinational cells and nets between runs, so the netlists are matched by
function. Every register output, primary input and macro output gets one random pattern in all three,
the cells are evaluated with their Liberty functions, and a register whose D pattern differs is
changed. Where the new D is the routed one gated by a condition, one gate on the routed D net does;
otherwise the new D cone is copied, and the copy stops at every net that equals a routed net or its
complement. Patterns only propose: every cut, condition and unchanged bit of a changed bus is proved
with the SMT solver before it is used.
"""
import gzip
import itertools
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 32768
MASK = (1 << WIDTH) - 1
CHECK_WIDTH = 8192
PROOF_TIMEOUT_MS = 20000
# Patterns with fewer ones or zeros than this are too close to a constant to be told apart, so no
# cut is taken on them.
NEAR_CONSTANT = 8
SEED = 20261226
# a net shared by the cones of this many changed registers can serve as their condition
SHARED = 4

LIBRARY_GROUPS = ("INVBUF_{}_SS_nldm_220122.lib.gz", "SIMPLE_{}_SS_nldm_211120.lib.gz",
                  "AO_{}_SS_nldm_211120.lib.gz", "OA_{}_SS_nldm_211120.lib.gz", "SEQ_{}_SS_nldm_220123.lib")
MACROS = ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")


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
    """A Liberty function as a Python expression over pattern integers."""
    code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"\b0\b", "0", code)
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


# gate-level netlist

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            text = handle.read()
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
            sys.exit(f"eco_netlist: {path} has assignments, which are not read")
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in pattern.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            if master not in cells:
                sys.exit(f"eco_netlist: no Liberty for {master}")
            name = net_name(name)
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                bits = split_bits(connection)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            self.instances[name] = (master, pins)
            library = cells[master]["pins"]
            for pin, net in pins.items():
                base = pin.split("[")[0]
                direction = library.get(pin, library.get(base, {})).get("direction")
                if direction == "output":
                    if net in self.driver:
                        sys.exit(f"eco_netlist: {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                else:
                    sys.exit(f"eco_netlist: no direction for {master}/{pin}")


def register_key(name):
    """A register's name without the suffix that synthesis gives its flop type."""
    return name.split("$")[0]


# patterns

def biased_word(generator, bits, probability):
    """Random bits, each 1 with probability 1/16, 1/4, 1/2, 3/4 or 15/16."""
    rounds = {0.0625: 4, 0.25: 2, 0.5: 1, 0.75: 2, 0.9375: 4}[probability]
    word = generator.getrandbits(bits)
    for _ in range(rounds - 1):
        more = generator.getrandbits(bits)
        word = word & more if probability < 0.5 else word | more
    return word


class Evaluation:
    def __init__(self, netlist, cells, sources, seed=SEED, width=None):
        self.netlist = netlist
        self.cells = cells
        self.sources = sources
        self.value = {}
        self.seed = seed
        self.width = width or WIDTH
        self.mask = (1 << self.width) - 1

    def source_key(self, net):
        netlist = self.netlist
        if net in netlist.ports and netlist.ports[net] == "input":
            return ("port", net)
        if net not in netlist.driver:
            return ("undriven", net)
        name, pin = netlist.driver[net]
        master = netlist.instances[name][0]
        if self.cells[master]["sequential"]:
            return ("state", register_key(name), pin)
        return None

    def pattern(self, key):
        """Half the bits are fair coins, the rest come in blocks of a bias drawn for each source, so
        that wide decodes and all-zero or all-one words are met too."""
        if key not in self.sources:
            generator = random.Random(repr(key) + str(self.seed))
            block = self.width // 4
            word = 0
            for index in range(4):
                probability = 0.5 if index < 2 else generator.choice((0.0625, 0.25, 0.75, 0.9375))
                word |= biased_word(generator, block, probability) << (index * block)
            self.sources[key] = word
        return self.sources[key]

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                self.value[current] = self.pattern(key)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[name]
            names, code = self.cells[master]["pins"][pin]["compiled"]
            missing = [pins[input_pin] for input_pin in names if pins[input_pin] not in self.value]
            if missing:
                stack.extend(missing)
                continue
            scope = {input_pin: self.value[pins[input_pin]] for input_pin in names}
            scope["MASK"] = self.mask
            self.value[current] = eval(code, {}, scope) & self.mask
            stack.pop()
        return self.value[net]


def endpoints(netlist, cells):
    """Register and macro inputs and output ports: name, pin and net, clocks aside."""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if not cells[master]["sequential"]:
            continue
        for pin, net in pins.items():
            if pin in ("CLK", "clk") or net in netlist.driver and netlist.driver[net] == (name, pin):
                continue
            found[(register_key(name), pin)] = (name, net)
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[("port", port)] = (None, port)
    return found


# proofs

def smt_function(expression, inputs):
    """A Liberty function as an SMT-LIB term, the pins replaced by their symbols."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^'01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            term = f"(not {primary()})"
        elif token == "(":
            term = disjunction()
            take()
        elif token == "0":
            term = "false"
        elif token == "1":
            term = "true"
        else:
            term = inputs[token]
        while peek() == "'":
            take()
            term = f"(not {term})"
        return term

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "^") or (peek() not in (None, "+", ")")):
            operator = take() if peek() in ("*", "^") else "*"
            term = primary()
            terms = [f"(xor {terms[-1]} {term})"] if operator == "^" else terms + [term]
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def disjunction():
        terms = [conjunction()]
        while peek() == "+":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    return disjunction()


class Prover:
    """Each decision taken on patterns is proved with the SMT solver before it is used."""

    def __init__(self, cells):
        self.cells = cells
        self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.symbols = {}
        self.sources = {}
        self.proved = 0
        self.refuted = 0
        self.send(f"(set-option :timeout {PROOF_TIMEOUT_MS})")

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def symbol(self, evaluation, net):
        todo = [net]
        while todo:
            current = todo[-1]
            if (id(evaluation), current) in self.symbols:
                todo.pop()
                continue
            key = evaluation.source_key(current)
            if key is not None:
                if key not in self.sources:
                    self.sources[key] = f"s{len(self.sources)}"
                    self.send(f"(declare-const {self.sources[key]} Bool)")
                self.symbols[(id(evaluation), current)] = self.sources[key]
                todo.pop()
                continue
            name, pin = evaluation.netlist.driver[current]
            master, pins = evaluation.netlist.instances[name]
            function = self.cells[master]["pins"][pin]["function"]
            names = evaluation.cells[master]["pins"][pin]["compiled"][0]
            missing = [pins[input_pin] for input_pin in names if (id(evaluation), pins[input_pin]) not in self.symbols]
            if missing:
                todo.extend(missing)
                continue
            inputs = {input_pin: self.symbols[(id(evaluation), pins[input_pin])] for input_pin in names}
            symbol = f"n{len(self.symbols)}"
            self.send(f"(define-fun {symbol} () Bool {smt_function(function, inputs)})")
            self.symbols[(id(evaluation), current)] = symbol
            todo.pop()
        return self.symbols[(id(evaluation), net)]

    def holds(self, claim):
        """True only if the claim is proved within the time-out."""
        self.send("(push 1)")
        self.send(f"(assert (not {claim}))")
        self.send("(check-sat)")
        self.send("(pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer == "unsat":
            self.proved += 1
            return True
        if answer not in ("sat", "unknown"):
            sys.exit(f"eco_netlist: the solver answered {answer!r}")
        self.refuted += 1
        return False


def main():
    old_path, new_path, routed_path, change_path, report_path = sys.argv[1:6]
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    cells = load_library(platform)
    old = Netlist(old_path, cells)
    new = Netlist(new_path, cells)
    routed = Netlist(routed_path, cells)

    # Every decision taken on the first pattern set is confirmed on a second one, drawn apart, so
    # that a match found among many candidates is not a chance one.
    sources = {}
    checks = {}
    old_values = Evaluation(old, cells, sources)
    new_values = Evaluation(new, cells, sources)
    routed_values = Evaluation(routed, cells, sources)
    new_check = Evaluation(new, cells, checks, SEED + 1, CHECK_WIDTH)
    routed_check = Evaluation(routed, cells, checks, SEED + 1, CHECK_WIDTH)
    check_mask = new_check.mask
    old_ends = endpoints(old, cells)
    new_ends = endpoints(new, cells)
    routed_ends = endpoints(routed, cells)
    report = []
    if set(old_ends) != set(new_ends) or not set(new_ends) <= set(routed_ends):
        only_old = sorted(set(old_ends) - set(new_ends))
        only_new = sorted(set(new_ends) - set(old_ends))
        missing = sorted(set(new_ends) - set(routed_ends))
        sys.exit(f"eco_netlist: endpoints differ: old only {only_old[:10]}, new only {only_new[:10]}, "
                 f"not routed {missing[:10]}")
    compared = [key for key in sorted(new_ends) if not (key[0] == "port" and key[1].startswith("scan_out"))]

    # the routed netlist against its own synthesis
    drift = [key for key in compared
             if old_values.of(old_ends[key][1]) != routed_values.of(routed_ends[key][1])]
    report.append(f"# endpoints where the routed netlist differs from its synthesis: {len(drift)}")
    for key in drift[:20]:
        report.append(f"#   {key[0]} {key[1]}")

    # changed endpoints
    changed = []
    for key in compared:
        old_net = old_ends[key][1]
        new_net = new_ends[key][1]
        routed_net = routed_ends[key][1]
        if (old_values.of(old_net) != new_values.of(new_net)
                or routed_values.of(routed_net) != new_values.of(new_net)
                or routed_check.of(routed_net) != new_check.of(new_net)):
            changed.append(key)
    prover = Prover(cells)

    def term(operand):
        symbol = prover.symbol(new_values, operand[0])
        return f"(not {symbol})" if operand[1] else symbol

    # The other bits of a changed bus are proved unchanged, or taken as changed too.
    def bus(key):
        return re.sub(r"\[\d+\]$", "", key[0]), key[1]

    changed_buses = {bus(key) for key in changed}
    for key in compared:
        if key in changed or key[0] == "port" or bus(key) not in changed_buses:
            continue
        routed_term = prover.symbol(routed_values, routed_ends[key][1])
        if not prover.holds(f"(= {routed_term} {prover.symbol(new_values, new_ends[key][1])})"):
            changed.append(key)
    changed.sort()

    groups = defaultdict(int)
    for key in changed:
        groups[(re.sub(r"\[\d+\]$", "", key[0]), key[1])] += 1
    report.append(f"# changed endpoints: {len(changed)} bits in {len(groups)} groups")
    for (name, pin), count in sorted(groups.items()):
        report.append(f"{name} {pin} {count}")

    # Nets of the routed database by pattern. Synthesis names are kept in the database, but repair
    # can turn a kept cell's output round behind a pair of inverters, so every net is taken from
    # the routed netlist itself. Register outputs come first, then synthesized cells.
    def rank(name):
        if cells[routed.instances[name][0]]["sequential"]:
            return 0
        return 1 if name in old.instances else 2

    reusable = {}
    for net, (name, pin) in routed.driver.items():
        value = routed_values.of(net)
        ones = bin(value).count("1")
        if ones < NEAR_CONSTANT or WIDTH - ones < NEAR_CONSTANT:
            continue
        if value not in reusable or rank(name) < rank(reusable[value][0]):
            reusable[value] = (name, pin)
    for port, direction in routed.ports.items():
        if direction == "input" and routed_values.of(port) not in reusable:
            reusable[routed_values.of(port)] = ("port", port)

    def routed_net(place):
        name, pin = place
        return pin if name == "port" else routed.instances[name][1][pin]

    refuted = set()

    def confirmed(net, place, complement):
        expected = routed_check.of(routed_net(place))
        if complement:
            expected ^= check_mask
        if new_check.of(net) != expected:
            refuted.add(net)
            return False
        place_term = prover.symbol(routed_values, routed_net(place))
        if complement:
            place_term = f"(not {place_term})"
        if not prover.holds(f"(= {prover.symbol(new_values, net)} {place_term})"):
            refuted.add(net)
            return False
        return True

    def usable(net):
        """The routed net that a new net equals, or its complement: (place, complement) or None."""
        if net in refuted:
            return None
        value = new_values.of(net)
        if value in reusable and confirmed(net, reusable[value], False):
            return reusable[value], False
        if value ^ MASK in reusable and confirmed(net, reusable[value ^ MASK], True):
            return reusable[value ^ MASK], True
        return None

    # cones of the changed endpoints, cut at reusable nets
    routed_by_key = defaultdict(list)
    for name in routed.instances:
        routed_by_key[register_key(name)].append(name)
    copied = {}
    new_nets = {}
    reused = {}
    inverted = {}

    def reference(net):
        match = usable(net)
        if match is not None and not match[1]:
            reused[net] = match[0]
            return "old " + " ".join(match[0])
        if match is not None:
            if net not in new_nets:
                new_nets[net] = f"eco_net_{len(new_nets)}"
                name = f"eco_{len(copied) + len(inverters)}_inv"
                inverters.append(name)
                cell_lines.append(f"cell {name} INVx1_ASAP7_75t_L complement")
                cell_lines.append(f"pin {name} A old {' '.join(match[0])}")
                cell_lines.append(f"pin {name} Y new {new_nets[net]}")
                driven.add(cell_lines[-1])
                reused[net] = match[0]
            return "new " + new_nets[net]
        key = new_values.source_key(net)
        if key is not None:
            if key[0] == "state":
                matches = routed_by_key.get(key[1], [])
                if len(matches) != 1:
                    sys.exit(f"eco_netlist: no single routed register or macro {key[1]}")
                return f"old {matches[0]} {key[2]}"
            if key[0] == "port":
                return f"old port {key[1]}"
            sys.exit(f"eco_netlist: {net} reaches {key} with no routed net of its pattern")
        if net not in new_nets:
            new_nets[net] = f"eco_net_{len(new_nets)}"
            stack.append(new.driver[net][0])
        return "new " + new_nets[net]

    stack = []
    changes = []
    inverters = []
    cell_lines = []
    driven = set()

    def drain():
        while stack:
            name = stack.pop()
            if name in copied:
                continue
            copied[name] = f"eco_{len(copied) + len(inverters)}"
            master, pins = new.instances[name]
            cell_lines.append(f"cell {copied[name]} {master} {name}")
            for pin, net in sorted(pins.items()):
                if cells[master]["pins"][pin]["direction"] == "output":
                    if net not in new_nets:
                        new_nets[net] = f"eco_net_{len(new_nets)}"
                    cell_lines.append(f"pin {copied[name]} {pin} new {new_nets[net]}")
                    driven.add(cell_lines[-1])
                else:
                    cell_lines.append(f"pin {copied[name]} {pin} {reference(net)}")

    def cone_cost(net, limit):
        """New cells that a copy of the net's cone would add, up to the limit."""
        seen = set()
        todo = [net]
        while todo and len(seen) <= limit:
            current = todo.pop()
            value = new_values.of(current)
            if current in new_nets or new_values.source_key(current) is not None:
                continue
            if current not in refuted and value in reusable:
                continue
            if current not in refuted and value ^ MASK in reusable:
                seen.add(("inverter", current))
                continue
            name = new.driver[current][0]
            if name in seen:
                continue
            seen.add(name)
            master, pins = new.instances[name]
            todo.extend(pin_net for pin, pin_net in pins.items()
                        if cells[master]["pins"][pin]["direction"] == "input")
        return len(seen)

    def cone_nets(net, count):
        found = []
        todo = [net]
        while todo and len(found) < count:
            current = todo.pop(0)
            if current in found:
                continue
            found.append(current)
            if new_values.source_key(current) is not None:
                continue
            master, pins = new.instances[new.driver[current][0]]
            todo.extend(pin_net for pin, pin_net in sorted(pins.items())
                        if cells[master]["pins"][pin]["direction"] == "input")
        return found

    def relation_proved(form, operands, old_net, new_net):
        every = term(operands[0]) if len(operands) == 1 else "(and " + " ".join(map(term, operands)) + ")"
        old_term = prover.symbol(routed_values, old_net)
        result = f"(and {old_term} (not {every}))" if form.startswith("AND") else f"(or {old_term} {every})"
        return prover.holds(f"(= {prover.symbol(new_values, new_net)} {result})")

    # A condition of two nets of the new cone, each taken either way: the register keeps its old
    # next state unless both hold (AND with a NAND), or takes 1 when both hold (OR with an AND).
    conditions = []
    gated = 0

    def paired_condition(old_value, new_value, old_net, new_net, checked):
        for form, operands in conditions:
            if (combine(form, old_value, operands) == new_value and holds(form, operands, checked)
                    and relation_proved(form, operands, old_net, new_net)):
                return form, operands
        candidates = [net for net in cone_nets(new_net, 300) if sharing[net] >= SHARED]
        candidates = [net for net in candidates if cone_cost(net, 24) <= 24]
        for size, limit in ((2, 80), (3, 30)):
            for nets in itertools.combinations(candidates[:limit], size):
                for inversions in itertools.product((False, True), repeat=size):
                    operands = tuple(zip(nets, inversions))
                    for form in ("AND2x2_ASAP7_75t_L", "OR2x2_ASAP7_75t_L"):
                        if (combine(form, old_value, operands) == new_value and holds(form, operands, checked)
                                and relation_proved(form, operands, old_net, new_net)):
                            conditions.append((form, operands))
                            return form, operands
        return None

    def combine(form, old_value, operands, values=None, mask=MASK):
        every = mask
        for operand in operands:
            every &= polarity(operand, values, mask)
        return old_value & (every ^ mask) if form.startswith("AND") else old_value | every

    def polarity(operand, values=None, mask=MASK):
        value = (values or new_values).of(operand[0])
        return value ^ mask if operand[1] else value

    def holds(form, operands, checked):
        """The relation on the second pattern set: checked is (old D, new D) there."""
        return combine(form, checked[0], operands, new_check, check_mask) == checked[1]

    def inverted_net(net):
        operand = reference(net)
        drain()
        if net not in inverted:
            name = f"eco_{len(copied) + len(inverters)}_inv"
            inverters.append(name)
            inverted[net] = f"eco_net_{len(new_nets) + len(inverted)}_n"
            cell_lines.append(f"cell {name} INVx1_ASAP7_75t_L condition")
            cell_lines.append(f"pin {name} A {operand}")
            cell_lines.append(f"pin {name} Y new {inverted[net]}")
            driven.add(cell_lines[-1])
        return "new " + inverted[net]

    pair_nets = {}

    def condition_net(form, operands):
        key = (form, operands)
        if key not in pair_nets:
            inputs = []
            for net, invert in operands:
                if invert:
                    inputs.append(inverted_net(net))
                else:
                    inputs.append(reference(net))
                    drain()
            name = f"eco_{len(copied) + len(inverters)}_cond"
            inverters.append(name)
            pair_nets[key] = f"eco_net_{len(new_nets) + len(inverted)}_c{len(pair_nets)}"
            size = len(operands)
            master = f"NAND{size}x1_ASAP7_75t_L" if form.startswith("AND") else {2: "AND2x2_ASAP7_75t_L", 3: "AND3x1_ASAP7_75t_L"}[size]
            cell_lines.append(f"cell {name} {master} condition")
            for pin, operand in zip("ABC", inputs):
                cell_lines.append(f"pin {name} {pin} {operand}")
            cell_lines.append(f"pin {name} Y new {pair_nets[key]}")
            driven.add(cell_lines[-1])
        return pair_nets[key]

    def emit_gate(form, old_net, operand, key, old_name):
        nonlocal gated
        name = f"eco_{len(copied) + len(inverters)}_gate"
        inverters.append(name)
        output = f"eco_net_{len(new_nets) + len(inverted)}_g{gated}"
        gated += 1
        driver_name, driver_pin = routed.driver[old_net]
        cell_lines.append(f"cell {name} {form} gate")
        cell_lines.append(f"pin {name} A old {driver_name} {driver_pin}")
        cell_lines.append(f"pin {name} B {operand}")
        cell_lines.append(f"pin {name} Y new {output}")
        driven.add(cell_lines[-1])
        changes.append(f"move {old_name} {key[1]} new {output}")

    # A changed next state is often the old one gated by one condition (a clear, say). Such a
    # register gets a single gate on its old D net, and the condition's cone, taken from nets that
    # the cones of several changed registers share, serves its whole bus.
    sharing = defaultdict(int)
    for key in changed:
        for net in cone_nets(new_ends[key][1], 300):
            sharing[net] += 1

    for key in changed:
        if key[0] == "port":
            sys.exit(f"eco_netlist: output port {key[1]} changed, which this script does not patch")
        old_name, old_net = routed_ends[key]
        _, new_net = new_ends[key]
        old_value = routed_values.of(old_net)
        new_value = new_values.of(new_net)
        checked = (routed_check.of(old_net), new_check.of(new_net))
        full = cone_cost(new_net, 10 ** 6)
        gateable = old_net in routed.driver
        best = None
        if gateable:
            found = []
            for candidate in cone_nets(new_net, 300):
                value = new_values.of(candidate)
                for form, invert in (("AND2x2_ASAP7_75t_L", False), ("AND2x2_ASAP7_75t_L", True),
                                     ("OR2x2_ASAP7_75t_L", False), ("OR2x2_ASAP7_75t_L", True)):
                    operands = ((candidate, invert),)
                    if form.startswith("AND"):
                        operands = ((candidate, not invert),)
                    if combine(form, old_value, operands) != new_value or not holds(form, operands, checked):
                        continue
                    cost = cone_cost(candidate, full) + 1 + (invert and candidate not in inverted)
                    found.append((cost, len(found), candidate, form, invert, operands))
            for cost, _, candidate, form, invert, operands in sorted(found):
                if cost >= full:
                    break
                if relation_proved(form, operands, old_net, new_net):
                    best = (cost, candidate, form, invert)
                    break
        if gateable and (best is None or best[0] >= full):
            condition = paired_condition(old_value, new_value, old_net, new_net, checked)
            if condition is not None:
                form, operands = condition
                operand = condition_net(form, operands)
                emit_gate(form, old_net, "new " + operand, key, old_name)
                continue
        if best is None or best[0] >= full:
            changes.append(f"move {old_name} {key[1]} {reference(new_net)}")
            drain()
            continue
        cost, candidate, form, invert = best
        if invert:
            operand = inverted_net(candidate)
        else:
            operand = reference(candidate)
            drain()
        emit_gate(form, old_net, operand, key, old_name)

    # outputs of copied cells that nothing reads stay unconnected
    read = set()
    for line in cell_lines + changes:
        fields = line.split()
        if fields[0] == "move" or fields[0] == "pin" and line not in driven:
            if fields[-2] == "new":
                read.add(fields[-1])
    with open(change_path, "w") as handle:
        handle.write("# generated by scripts/eco_netlist.py from the two syntheses and the routed netlist\n")
        for line in cell_lines + changes:
            if line in driven and line.split()[-1] not in read:
                continue
            handle.write(line + "\n")
    masters = defaultdict(int)
    for name in copied:
        masters[new.instances[name][0]] += 1
    report.append(f"# registers gated on their old D net: {gated}")
    report.append(f"# decisions proved: {prover.proved}, refuted or undecided: {prover.refuted}")
    report.append(f"# cells copied: {len(copied)}, gates and inverters added: {len(inverters)}, "
                  f"nets reused: {len(set(reused.values()))}")
    for master, count in sorted(masters.items()):
        report.append(f"#   {master} {count}")
    with open(report_path, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
