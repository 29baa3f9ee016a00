"""Cells of a flat netlist by unit, from the instance paths that synthesis keeps in the names."""
import re
import sys
from collections import Counter

UNITS = [
    "u_pmul.u_mul", "u_pmul.u_addsub", "u_pmul.u_seq", "u_pmul", "u_asm", "u_mbox",
    "u_transcript", "u_cert", "u_ctrl", "u_ring", "u_core_rst_sync", "u_ring_rst_sync",
]
MACROS = re.compile(r"^(fakeram|fakeregfile)")
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+\\?(\S+)\s*\($")


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return "top"


def main(path):
    cells = Counter()
    registers = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire"):
                continue
            cell, name = match.groups()
            if MACROS.match(cell):
                continue
            unit = unit_of(name)
            cells[unit] += 1
            if cell.startswith(("DFF", "SDF")):
                registers[unit] += 1
    print(f"{'unit':<18} {'cells':>8} {'registers':>10}")
    for unit in UNITS + ["top"]:
        print(f"{unit:<18} {cells[unit]:>8} {registers[unit]:>10}")
    print(f"{'total':<18} {sum(cells.values()):>8} {sum(registers.values()):>10}")
    return 0 if cells else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
