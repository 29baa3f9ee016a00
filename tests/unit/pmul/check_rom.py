#!/usr/bin/env python3
"""Checks that the sequencer's ROM table is the listing of the microprogram document."""

import re
import sys
from pathlib import Path

import golden as g

RTL = g.ROOT / "rtl" / "spdm_ladder_seq.sv"

FLAGS = {
    "F_VALID_SET": "V=",
    "F_VALID_AND": "V&",
    "F_VALID_ZERO": "VZ",
    "F_R_ZERO": "RZ",
    "F_S_ZERO": "SZ",
    "F_EXP_BIT": "E",
}
KINDS = {"LOOP_PLAIN": None, "LOOP_LADDER": "LADDER", "LOOP_EXP": "EXP"}

ROM_RE = re.compile(r"^\s*8'd(\d+):\s*rom_word\s*=\s*(\w+)\((.*)\);\s*$")
LABEL_RE = re.compile(r"^\s*localparam logic \[7:0\] L_(\w+) = 8'd(\d+);\s*$")
ENTRY_RE = re.compile(r"^\s*4'd(\d+):\s*entry\s*=\s*L_(\w+);\s*$")


def from_rtl(function, args):
    """The listing form of one ROM line."""
    if function in ("mul", "add", "sub", "fix", "unfix"):
        modulus = {"MOD_P": "p", "MOD_N": "n"}[args[3]]
        flag = FLAGS[args[4]] if len(args) > 4 else "-"
        return function.upper(), [args[0], args[1], args[2], modulus], flag
    if function == "cmp":
        return "CMP", [args[0], args[1]], FLAGS[args[2]]
    if function == "clr":
        return "CLR", [args[0]], "-"
    if function == "loop_block":
        count = str(int(args[0].split("'d")[1]))
        length = str(int(args[1].split("'d")[1]))
        kind = KINDS[args[2]]
        return "LOOP", [count, length] + ([kind] if kind else []), "-"
    if function == "call":
        base = "-" if args[1] == "NONE" else args[1]
        return "CALL", [args[0][2:], base], "-"
    if function == "ret":
        return "RET", [], "-"
    if function == "stop":
        return "END", [], "-"
    raise ValueError("unknown ROM function %s" % function)


def main():
    code, labels = g.parse_listing()
    rom = {}
    rtl_labels = {}
    entries = {}
    for number, line in enumerate(RTL.read_text().splitlines(), 1):
        match = ROM_RE.match(line)
        if match:
            address = int(match.group(1))
            args = [a.strip() for a in match.group(3).split(",") if a.strip()]
            if address in rom:
                print("ROM address %d twice (line %d)" % (address, number))
                return 1
            rom[address] = from_rtl(match.group(2), args)
        match = LABEL_RE.match(line)
        if match:
            rtl_labels[match.group(1)] = int(match.group(2))
        match = ENTRY_RE.match(line)
        if match:
            entries[int(match.group(1))] = match.group(2)

    errors = 0
    if sorted(rom) != list(range(len(code))):
        print("ROM addresses %d..%d do not match the listing's %d lines" % (min(rom), max(rom), len(code)))
        errors += 1
    for instr in code:
        listed = (instr["op"], instr["operands"], instr["flag"])
        if rom.get(instr["addr"]) != listed:
            print("address %03d: listing %s, ROM %s" % (instr["addr"], listed, rom.get(instr["addr"])))
            errors += 1
    if rtl_labels != labels:
        print("labels differ: listing %s, ROM %s" % (labels, rtl_labels))
        errors += 1
    for number, name in g.PROGRAMS.items():
        if entries.get(number) != name:
            print("program %d: listing %s, ROM entry %s" % (number, name, entries.get(number)))
            errors += 1
    if errors:
        print("ROM and listing differ in %d places" % errors)
        return 1
    print("ROM matches the listing: %d instructions, %d labels" % (len(code), len(labels)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
