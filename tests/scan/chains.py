#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced from scan_out back to scan_in, for the shift bench."""

import re
import sys

# Cells that may stand in a chain, by name prefix: what passes through and how.
SCAN_FLOP = re.compile(r"^SDFH(x\d+)_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
ANY_FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


def statements(text):
    statement = []
    for word in tokens(text):
        if word == ";":
            yield statement
            statement = []
        else:
            statement.append(word)
    if statement:
        yield statement


def net_name(words):
    """A pin's connection as one net name; None for a constant, a list or nothing."""
    if not words or words[0] == "{" or "'" in words[0]:
        return None
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return f"{words[0]}[{words[2]}]"
    if len(words) == 1:
        return words[0]
    raise ValueError(f"cannot read connection {' '.join(words)}")


def parse(path):
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+\\?(\S+?)\s*[(;#]", text, flags=re.M)
    if len(modules) != 1:
        raise ValueError(f"expected one flat module, found {len(modules)}: {' '.join(modules[:5])}")

    ports = {}
    instances = {}
    assigns = {}
    for statement in statements(text):
        head = statement[0] if statement else ""
        if head in ("input", "output", "inout"):
            if statement[1] == "[":
                width = abs(int(statement[2]) - int(statement[4])) + 1
                names = [word for word in statement[6:] if word != ","]
            else:
                width = 1
                names = [word for word in statement[1:] if word != ","]
            for name in names:
                ports[name] = (head, width)
        elif head == "assign":
            equal = statement.index("=")
            target = net_name(statement[1:equal])
            source = net_name(statement[equal + 1:])
            if target is not None:
                assigns[target] = source
        elif head in ("module", "endmodule", "wire", "supply0", "supply1", "") or len(statement) < 3:
            continue
        elif statement[2] == "(":
            cell, name = statement[0], statement[1]
            pins = {}
            depth = 0
            position = 3
            while position < len(statement) - 1:
                if statement[position] == "." and depth == 0:
                    pin = statement[position + 1]
                    start = position + 3
                    end = start
                    level = 0
                    while not (statement[end] == ")" and level == 0):
                        level += {"(": 1, "{": 1, ")": -1, "}": -1}.get(statement[end], 0)
                        end += 1
                    pins[pin] = statement[start:end]
                    position = end + 1
                else:
                    position += 1
            instances[name] = (cell, pins)
    return ports, instances, assigns


def trace(ports, instances, assigns, chain):
    """Flops of one chain from scan_in to scan_out, the chain's inversion, and for each flop
    whether its state reaches scan_out inverted."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, words in pins.items():
            if pin in OUTPUT_PINS:
                net = net_name(words)
                if net is not None:
                    drivers[net] = name

    start = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    flops = []
    flop_inversions = []
    inverted = False
    visited = set()
    while net != start:
        if net in visited or len(visited) > 1_000_000:
            raise ValueError(f"chain {chain} loops at {net}")
        visited.add(net)
        if net in assigns:
            net = assigns[net]
            if net is None:
                raise ValueError(f"chain {chain} is tied to a constant")
            continue
        if net in drivers:
            name = drivers[net]
            cell, pins = instances[name]
            if SCAN_FLOP.match(cell):
                flops.append(name)
                inverted = not inverted
                flop_inversions.append(inverted)
                net = net_name(pins.get("SI", []))
            elif BUFFER.match(cell):
                net = net_name(pins.get("A", []))
            elif INVERTER.match(cell):
                inverted = not inverted
                net = net_name(pins.get("A", []))
            else:
                raise ValueError(f"chain {chain} passes through {cell} {name}")
            if net is None:
                raise ValueError(f"chain {chain} has an unconnected or constant input at {name}")
            continue
        if net in ports or net.split("[")[0] in ports:
            raise ValueError(f"chain {chain} starts at port {net}, not {start}")
        raise ValueError(f"chain {chain} has no driver for {net}")
    flops.reverse()
    flop_inversions.reverse()
    return flops, inverted, flop_inversions


def main():
    if len(sys.argv) != 3:
        print("usage: chains.py NETLIST PACKAGE_OUT")
        return 2
    netlist, package = sys.argv[1], sys.argv[2]
    try:
        ports, instances, assigns = parse(netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL  netlist {netlist}: {error}")
        return 1

    problems = []
    if ports.get("scan_in", ("", 0))[1] != ports.get("scan_out", ("", 0))[1] or "scan_in" not in ports:
        print(f"FAIL  netlist {netlist}: scan_in and scan_out are missing or differ in width")
        return 1
    chain_count = ports["scan_out"][1]

    lengths = []
    inversions = []
    on_chains = set()
    for chain in range(chain_count):
        try:
            flops, inverted, _ = trace(ports, instances, assigns, chain)
        except ValueError as error:
            problems.append(str(error))
            lengths.append(0)
            inversions.append(False)
            continue
        if not flops:
            problems.append(f"chain {chain} holds no flop")
        lengths.append(len(flops))
        inversions.append(inverted)
        on_chains.update(flops)
        ends = f", from {flops[0]} to {flops[-1]}" if flops else ""
        print(f"chain {chain}: {len(flops)} flops, {'inverting' if inverted else 'not inverting'}{ends}")

    # Spare flops stand unclocked and off the chains until a metal change takes them.
    flops = [name for name, (cell, _) in instances.items() if ANY_FLOP.match(cell)]
    spares = [name for name in flops if name.startswith("spare_")]
    missing = [name for name in flops if name not in on_chains and name not in spares]
    chained_spares = [name for name in spares if name in on_chains]
    print(f"{len(flops)} flops in the netlist, {len(on_chains)} on the chains, {len(spares)} of them spares")
    if missing:
        problems.append(f"{len(missing)} flops on no chain, such as {' '.join(missing[:5])}")
    if chained_spares:
        problems.append(f"{len(chained_spares)} spare flops on a chain, such as {' '.join(chained_spares[:5])}")

    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        return 1

    with open(package, "w") as handle:
        handle.write(f"// Generated by tests/scan/chains.py from {netlist}\n")
        handle.write("package scan_chains;\n")
        handle.write(f"  localparam int CHAINS = {chain_count};\n")
        handle.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(n) for n in lengths)}}};\n")
        handle.write(f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(str(int(i)) for i in inversions)}}};\n")
        handle.write("endpackage\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
