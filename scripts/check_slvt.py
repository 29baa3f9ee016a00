"""SLVT share of the standard cells in a netlist: at most 32%, by the specification's Vt mix."""
import re
import sys
from collections import Counter

LIMIT = 0.32
# physical cells carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_([A-Z]+))\s+\S")


def main(path):
    flavours = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match and not PHYSICAL.match(match.group(1)):
                flavours[match.group(2)] += 1
    total = sum(flavours.values())
    if total == 0:
        print(f"FAIL slvt: no standard cells found in {path}")
        return 1
    share = flavours["SL"] / total
    print(f"info slvt: {flavours['SL']} SLVT of {total} cells ({dict(flavours)})")
    if share > LIMIT:
        print(f"FAIL slvt: {100 * share:.1f}% of cells are SLVT, more than {100 * LIMIT:.0f}%")
        return 1
    print(f"pass slvt: {100 * share:.1f}% of cells are SLVT")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
