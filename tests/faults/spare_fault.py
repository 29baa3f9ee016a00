#!/usr/bin/env python3
"""Deliberate test fault on a layout's spare cells: spare_fault.py move|load DEF.

move shifts the first spare cell one site to the right; load connects the first spare AND2's
output to a net of the design, beside its driver.
"""

import re
import sys

SITE_NM = 54


def main():
    mode, path = sys.argv[1:]
    with open(path) as handle:
        lines = handle.readlines()
    done = False
    section = None
    for number, line in enumerate(lines):
        if line.startswith(("COMPONENTS", "NETS")):
            section = line.split()[0]
            continue
        if mode == "move" and section == "COMPONENTS":
            match = re.match(r"(\s*- spare_\S+ \S+ \+ FIXED \( )(\d+) (\d+)( \).*)", line, re.S)
            if match:
                x = int(match.group(2)) + SITE_NM
                lines[number] = f"{match.group(1)}{x} {match.group(3)}{match.group(4)}"
                print(f"spare_fault: moved {line.split()[1]} to x = {x} nm")
                done = True
                break
        if mode == "load" and section == "NETS":
            match = re.match(r"(\s*- (?!spare_)\S+ \( (?!PIN)\S+ \S+ \))(.*)", line, re.S)
            if match:
                lines[number] = f"{match.group(1)} ( spare_key_00_and2_0 Y ){match.group(2)}"
                print(f"spare_fault: spare_key_00_and2_0/Y loaded by net {line.split()[1]}")
                done = True
                break
    if not done:
        print(f"spare_fault: nothing to damage in {path}")
        return 1
    with open(path, "w") as handle:
        handle.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
