#!/usr/bin/env python3
"""Registers that can hold a bit derived from the private key, a nonce, its inverse, the
ephemeral key or the shared secret, traced through the RTL.

    secret_registers.py FILE_LIST OUT.txt [OUT.rst]

OUT.rst is the same list as a table for the interface document.

Data is followed from the key-vault and DRBG data inputs and from the field memory's read
ports, through moves, the data inputs of multiplexers, arithmetic and bitwise logic, register
data inputs and the field memory itself. It is not followed through one-bit decisions
(comparisons and reductions), through selects and enables, or into the units named in STOPS,
whose reasons are printed with the list. The transcript store's message slice, which carries
the pass messages to the SHA link, is followed.
"""
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

MACROS = ["fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64", "ICGx1_ASAP7_75t_L"]
FIELD_MEMORY = "fakeregfile_64x64"

# registers whose values are not followed further, with the reason
STOPS = [
    ("u_asm.tr_", "transcript appends: the request and response bytes, all public"),
    ("u_asm.word_", "words handed to the control: fields of the request"),
    ("u_asm.u_pack.", "response words on their way to the mailbox: r, s and the public key"),
    ("u_asm.u_decode.", "request decoder: reads only the receive buffer"),
    ("u_transcript.", "transcript log; its message slice to the SHA link is followed"),
    ("u_mbox.", "mailbox: holds the response, which is public"),
    ("u_ring.", "register ring: reads of the field memory exist only in the debug state"),
    ("u_ctrl.reg_rdata", "register read data: the field memory is readable only in the debug state"),
]
FOLLOWED = ("u_transcript.u_msg_slice.",)

WORD_CELLS_PER_BIT = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$mux"}
WORD_CELLS_CARRY = {"$add", "$sub", "$mul", "$neg"}
WORD_CELLS_SPREAD = {"$shl", "$shr", "$sshl", "$sshr", "$shiftx", "$shift", "$bmux", "$bwmux", "$demux"}
DECISIONS = {"$eq", "$ne", "$lt", "$le", "$gt", "$ge", "$reduce_and", "$reduce_or", "$reduce_bool",
             "$reduce_xor", "$logic_and", "$logic_or", "$logic_not", "$eqx", "$nex"}
REGISTERS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$dlatch", "$aldff", "$aldffe"}


def stub_macros(root, folder):
    text = []
    for name in MACROS:
        source = open(os.path.join(root, "sim", name + ".sv")).read()
        header = re.search(r"module\s+" + name + r"\s*\(.*?\);", source, re.S)
        if not header:
            sys.exit(f"secret_registers: no module header in sim/{name}.sv")
        text.append(header.group(0) + "\nendmodule\n")
    path = os.path.join(folder, "macros.sv")
    open(path, "w").write("\n".join(text))
    return path


def elaborate(file_list, folder):
    root = os.getcwd()
    files = [line.strip() for line in open(file_list) if line.strip() and not line.startswith("#")]
    stubs = stub_macros(root, folder)
    netlist = os.path.join(folder, "design.json")
    script = (f"read_verilog -sv -lib {stubs}; "
              f"read_slang --allow-use-before-declare --ignore-assertions {' '.join(files)} --top spdm_top; "
              "hierarchy -top spdm_top; proc; flatten; opt_expr; opt_clean; memory -nordff; opt_clean; "
              f"write_json {netlist}")
    log = os.path.join(folder, "yosys.log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if status.returncode != 0:
        # the folder goes with the script, so the log's end is printed here
        sys.stderr.write("".join(open(log).readlines()[-15:]))
        sys.exit("secret_registers: elaboration failed")
    return json.load(open(netlist))["modules"]["spdm_top"]


def trace(top):
    names = {}
    for name, net in top["netnames"].items():
        if name.startswith("$"):
            continue
        for index, bit in enumerate(net["bits"]):
            # the deepest name of a net is the register's own, not a port that it drives
            rank = (-name.count("."), name)
            if isinstance(bit, int) and (bit not in names or rank < names[bit][2]):
                names[bit] = (name, index + net.get("offset", 0), rank)

    edges = collections.defaultdict(set)
    registers = []
    sources = set()
    for port in ("key_data", "rng_data"):
        sources.update(top["ports"][port]["bits"])

    def link(inputs, outputs, mode):
        for position, bit in enumerate(inputs):
            if mode == "bit" and len(inputs) == len(outputs):
                targets = [outputs[position]]
            elif mode == "carry":
                targets = outputs[position:]
            else:
                targets = outputs
            edges[bit].update(targets)

    unknown = set()
    for cell_name, cell in top["cells"].items():
        kind = cell["type"]
        pins = cell["connections"]
        if kind in REGISTERS:
            link(pins["D"], pins["Q"], "bit")
            registers.append((cell_name, cell))
        elif kind in WORD_CELLS_PER_BIT:
            for pin in ("A", "B"):
                if pin in pins:
                    link(pins[pin], pins["Y"], "bit")
        elif kind == "$pmux":
            width = len(pins["Y"])
            link(pins["A"], pins["Y"], "bit")
            for position, bit in enumerate(pins["B"]):
                edges[bit].add(pins["Y"][position % width])
        elif kind in WORD_CELLS_CARRY:
            for pin in ("A", "B"):
                if pin in pins:
                    link(pins[pin], pins["Y"], "carry")
        elif kind in WORD_CELLS_SPREAD:
            link(pins["A"], pins["Y"], "all")
        elif kind in DECISIONS:
            pass
        elif kind in MACROS:
            directions = cell["port_directions"]
            outputs = [bit for pin, bits in pins.items() if directions[pin] == "output" for bit in bits]
            if kind == FIELD_MEMORY and cell_name.startswith("u_pmul."):
                sources.update(outputs)
        else:
            unknown.add(kind)
    if unknown:
        sys.exit(f"secret_registers: no rule for cells {sorted(unknown)}")

    # A register's own name is that of its driver cell. Registers that the memory pass made
    # from a ROM's output register are named by their output net.
    def register_bit(cell_name, position, bit):
        if cell_name.startswith("$driver$"):
            return cell_name[len("$driver$"):], position
        if bit in names:
            return names[bit][0], names[bit][1]
        sys.exit(f"secret_registers: register {cell_name} has no name")

    stopped = set()
    for cell_name, cell in registers:
        for position, bit in enumerate(cell["connections"]["Q"]):
            name = register_bit(cell_name, position, bit)[0]
            if any(name.startswith(prefix) for prefix, _ in STOPS) and not name.startswith(FOLLOWED):
                stopped.add(bit)

    reached = set(bit for bit in sources if isinstance(bit, int))
    work = list(reached)
    while work:
        bit = work.pop()
        if bit in stopped:
            continue
        for target in edges.get(bit, ()):
            if isinstance(target, int) and target not in reached:
                reached.add(target)
                work.append(target)

    found = collections.defaultdict(set)
    for cell_name, cell in registers:
        for position, (data, bit) in enumerate(zip(cell["connections"]["D"], cell["connections"]["Q"])):
            if data in reached and bit not in stopped:
                name, index = register_bit(cell_name, position, bit)
                found[name].add(index)
    outputs = sorted(port for port, value in top["ports"].items()
                     if value["direction"] == "output" and any(bit in reached for bit in value["bits"]))
    return found, outputs


# what a register holds once a request has ended, where it is not zero
WIPE_VALUE = "the fixed value that WIPE leaves, the same after every request"
HELD = {
    "u_pmul.u_addsub.op_less": WIPE_VALUE,
    "u_pmul.u_mul.g_element[e].u_pe.g_drop.st6_drop_carry": WIPE_VALUE,
    "u_pmul.u_mul.g_element[e].u_pe.st3_sum": WIPE_VALUE,
    "u_pmul.u_mul.g_element[e].u_pe.st4_sum": WIPE_VALUE,
    "u_pmul.u_mul.g_element[e].u_pe.st5_carry": WIPE_VALUE,
    "u_pmul.u_mul.g_element[e].u_pe.st5_sum": WIPE_VALUE,
    "u_pmul.u_mul.g_element[e].u_pe.st6_carry": WIPE_VALUE,
    "u_pmul.u_mul.g_element[e].u_pe.st6_sum": WIPE_VALUE,
    "u_pmul.u_mul.stq1_value_copy[0]": WIPE_VALUE,
    "u_pmul.u_mul.stq2_carry": WIPE_VALUE,
    "u_pmul.u_mul.stq2_sum": WIPE_VALUE,
    "u_pmul.u_mul.write_word": WIPE_VALUE,
    "u_ctrl.u_keyin.key_value": "the signing key d, from intake until the next key frame, a core reset or DEBUG_ENTER",
    "u_ctrl.u_rng_skid.main_data": "zero, or a DRBG beat taken ahead for the next draw",
    "u_ctrl.u_rng_skid.spare_data": "zero, or a DRBG beat taken ahead for the next draw",
    "u_ctrl.u_keyin.u_skid.main_data": "zero, or a beat of a key frame not yet taken in",
    "u_ctrl.u_keyin.u_skid.spare_data": "zero, or a beat of a key frame not yet taken in",
}


def write_table(found, path):
    """The list as a table of the interface document, with the copies of each element and
    operand word on one row."""
    groups = collections.defaultdict(lambda: [0, 0])
    for name, bits in found.items():
        key = re.sub(r"g_element\[\d+\]", "g_element[e]", name)
        key = re.sub(r"g_b_word\[\d+\]", "g_b_word[w]", key)
        groups[key][0] += 1
        groups[key][1] += len(bits)
    rows = [("register", "copies", "bits", "after a request has ended")]
    for key in sorted(groups):
        copies, bits = groups[key]
        rows.append((f"``{key}``", str(copies), f"{bits:,}", HELD.get(key, "zero")))
    widths = [max(len(row[i]) for row in rows) for i in range(4)]
    rule = "  ".join("=" * width for width in widths)
    text = [".. Generated by scripts/secret_registers.py from the RTL in rtl/. Do not edit.", "",
            rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    total = sum(len(bits) for bits in found.values())
    text += ["", f"In all {len(found)} registers with {total:,} bits."]
    open(path, "w").write("\n".join(text) + "\n")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    with tempfile.TemporaryDirectory() as folder:
        top = elaborate(sys.argv[1], folder)
    found, outputs = trace(top)
    if not found:
        sys.exit("secret_registers: nothing traced, so the rules or the sources are wrong")
    lines = ["# generated by scripts/secret_registers.py from the RTL; do not edit",
             "# register bits"]
    for name in sorted(found):
        bits = sorted(found[name])
        lines.append(f"{name} {len(bits)} {bits[0]} {bits[-1]}")
    lines.append("# stopped at")
    for prefix, reason in STOPS:
        lines.append(f"# {prefix} {reason}")
    lines.append("# outputs reached: " + " ".join(outputs))
    open(sys.argv[2], "w").write("\n".join(lines) + "\n")
    if len(sys.argv) == 4:
        write_table(found, sys.argv[3])
    total = sum(len(bits) for bits in found.values())
    print(f"secret_registers: {len(found)} registers, {total} bits, outputs reached: {' '.join(outputs)}")


if __name__ == "__main__":
    main()
