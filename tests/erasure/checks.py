#!/usr/bin/env python3
"""Writes the bench's register checks of the erasure run from the list of secret registers.

    checks.py SECRET_REGISTERS.txt OUT.svh
"""
import re
import sys

KEY_REGISTER = "u_ctrl.u_keyin.key_value"

# The wipe's zero operands leave fixed values in some registers of these units (sign and
# quotient constants), so they are held to what they read after the erasure that follows
# power-on, before any key, nonce or request has entered the block.
WIPED_UNITS = ("u_pmul.u_mul.", "u_pmul.u_addsub.")

# Combinational nets that the trace names in place of the register bits they copy. They
# hold constant or inverted bits beside the copies, so the register is checked instead.
COPIES = [
    (r"(.*\.u_pe)\.negs_a", r"\1.st2_neg_copy[0]", "sign bits of st2_neg_copy"),
    (r"(.*\.u_pe)\.negs_b", r"\1.st3_neg_copy[0]", "sign bits of st3_neg_copy"),
    (r"(.*\.u_pe)\.negs_c", r"\1.st4_neg_copy[0]", "sign bits of st4_neg_copy beside a constant"),
    (r"(.*\.u_mul)\.n_rows", r"\1.stq1_value_copy[0]", "shifted and inverted rows of stq1_value_copy"),
]

LINE = re.compile(r"^(u_[A-Za-z0-9_.\[\]]+) (\d+) (\d+) (\d+)$")
ELEMENT = re.compile(r"^(.*)\[(\d+)\]$")
GENERATE = re.compile(r"\.g_[A-Za-z0-9_]+(\[\d+\])?$")


def read(path):
    entries = []
    for number, text in enumerate(open(path), 1):
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        match = LINE.match(text)
        if not match:
            sys.exit(f"checks: {path} line {number} unreadable: {text}")
        name, bits, low, high = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
        if bits < 1 or high < low or bits > high - low + 1:
            sys.exit(f"checks: {path} line {number}: {bits} bits do not fit in {low} to {high}")
        entries.append((name, bits, low, high))
    if not entries:
        sys.exit(f"checks: {path} lists no register")
    return entries


# the register's own instance, with a generate block that only wraps it left out
def group_of(name):
    group = name.rsplit(".", 1)[0] if "." in name else "top"
    return GENERATE.sub("", group)


def snapshot_lines(name):
    path = f"dut.{name}"
    element = ELEMENT.match(name)
    if element:
        array = f"dut.{element.group(1)}"
        return [f"    foreach ({array}[i]) begin",
                f"      erasure_reference[$sformatf(\"{element.group(1)}[%0d]\", i)] = 512'({array}[i]);",
                "    end"]
    return [f"    erasure_reference[\"{name}\"] = 512'({path});"]


def check_lines(name, low, high):
    path = f"dut.{name}"
    element = ELEMENT.match(name)
    if name.startswith(WIPED_UNITS):
        if element:
            array = f"dut.{element.group(1)}"
            return [f"    foreach ({array}[i]) begin",
                    f"      if (512'({array}[i]) !== erasure_reference[$sformatf(\"{element.group(1)}[%0d]\", i)]) begin",
                    f"        found = {{found, $sformatf(\" {element.group(1)}[%0d]=%0h\", i, {array}[i])}};",
                    "      end",
                    "    end"]
        width = high - low + 1
        return [f"    if (((512'({path}) ^ erasure_reference[\"{name}\"]) >> {low}) & {{{width}{{1'b1}}}}) begin",
                f"      found = {{found, $sformatf(\" {name}=%0h\", {path})}};",
                "    end"]
    if name == KEY_REGISTER:
        return [f"    if ({path} !== key) begin",
                f"      found = {{found, $sformatf(\" {name}=%0h, loaded %0h\", {path}, key)}};",
                "    end"]
    if element:
        array = f"dut.{element.group(1)}"
        return [f"    foreach ({array}[i]) begin",
                f"      if ({array}[i] !== '0) begin",
                f"        found = {{found, $sformatf(\" {element.group(1)}[%0d]=%0h\", i, {array}[i])}};",
                "      end",
                "    end"]
    width = high - low + 1
    value = f"(({path} >> {low}) & {{{width}{{1'b1}}}})"
    return [f"    if ({value} !== '0) begin",
            f"      found = {{found, $sformatf(\" {name}=%0h\", {path})}};",
            "    end"]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    entries = read(sys.argv[1])
    listed = {name for name, _, _, _ in entries}
    if KEY_REGISTER not in listed:
        sys.exit(f"checks: {KEY_REGISTER} is not listed, so the list is not the trace of this design")

    groups = {}
    notes = []
    for name, bits, low, high in entries:
        copy = [(re.sub(pattern, register, name), reason) for pattern, register, reason in COPIES
                if re.fullmatch(pattern, name)]
        if copy:
            register, reason = copy[0]
            if register not in listed:
                sys.exit(f"checks: {name} stands for {register}, which is not listed")
            notes.append(f"  // {name} ({bits} bits): {reason}, checked as {register}")
            continue
        groups.setdefault(group_of(name), []).append((name, low, high))

    lines = [f"// Generated by tests/erasure/checks.py from {sys.argv[1]}; do not edit",
             "",
             "  // listed nets that are not registers"]
    lines += notes
    wiped = [name for group in sorted(groups) for name, _, _ in groups[group] if name.startswith(WIPED_UNITS)]
    lines += ["",
              "  logic [511:0] erasure_reference [string];",
              "",
              "  task automatic erasure_snapshot();"]
    for name in wiped:
        lines += snapshot_lines(name)
    lines += ["  endtask"]
    lines += ["",
              "  task automatic erasure_registers(input string ending, input logic [383:0] key);",
              "    string found;"]
    for group in sorted(groups):
        lines += ["", f"    // {group}", "    found = \"\";"]
        for name, low, high in groups[group]:
            lines += check_lines(name, low, high)
        lines.append(f"    erasure_group(ending, \"{group}\", found);")
    lines += ["  endtask", ""]
    open(sys.argv[2], "w").write("\n".join(lines))
    print(f"checks: {len(entries) - len(notes)} registers in {len(groups)} groups, {len(notes)} nets checked "
          f"through their registers")


if __name__ == "__main__":
    main()
