#!/usr/bin/env python3
"""Deliberate test fault on a metal change's final layout: metal_connection.py DEF.

Connects the output of a spare AND2 that the change does not use to a net of the design, as one
connection more than the committed list.
"""

import csv
import re
import sys


def main():
    path = sys.argv[1]
    with open("eco/metal_change.csv") as handle:
        used = {row["instance"] for row in csv.DictReader(line for line in handle if not line.startswith("#"))}
    with open(path) as handle:
        lines = handle.readlines()
    spare = None
    section = None
    for number, line in enumerate(lines):
        if line.startswith(("COMPONENTS", "NETS")):
            section = line.split()[0]
            continue
        if section == "COMPONENTS" and spare is None:
            match = re.match(r"\s*- (spare_\S+_and2_\d) ", line)
            if match and match.group(1) not in used:
                spare = match.group(1)
        if section == "NETS" and spare is not None:
            match = re.match(r"(\s*- (?!spare_|eco_)\S+ \( (?!PIN)\S+ \S+ \))(.*)", line, re.S)
            if match:
                lines[number] = f"{match.group(1)} ( {spare} Y ){match.group(2)}"
                print(f"metal_connection: {spare}/Y put on net {line.split()[1]}")
                with open(path, "w") as handle:
                    handle.writelines(lines)
                return
    print(f"metal_connection: nothing to damage in {path}")
    sys.exit(1)


if __name__ == "__main__":
    main()
