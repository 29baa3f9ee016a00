#!/usr/bin/env python3
"""Deliberate test fault on a final netlist: spare_on_chain.py NETLIST.

The first spare flip-flop is put into a scan chain: it takes the SI net of the first flop whose
SI is another flop's QN, and its own QN feeds that flop's SI instead.
"""

import re
import sys

SPARE = "spare_background_00_flop"
NET = "spare_fault_link"


def main():
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()

    # nets driven by a flop's QN, and the first SI pin on one of them
    driven = set(re.findall(r"\.QN\(([^()]+)\)", text))
    victim = None
    for match in re.finditer(r"\.SI\(([^()]+)\)", text):
        if match.group(1) in driven:
            victim = match
            break
    spare = re.search(rf"SDFHx1_ASAP7_75t_L {SPARE} \((.*?)\);", text, re.S)
    if victim is None or spare is None:
        print(f"spare_on_chain: nothing to damage in {path}")
        return 1
    link = victim.group(1)

    pins = re.sub(r"\.SI\([^()]+\)", lambda _: f".SI({link})", spare.group(1))
    pins += f",\n    .QN({NET})"
    start, end = victim.span()
    if start < spare.start():
        text = (text[:start] + f".SI({NET})" + text[end:spare.start()]
                + f"SDFHx1_ASAP7_75t_L {SPARE} ({pins});" + text[spare.end():])
    else:
        text = (text[:spare.start()] + f"SDFHx1_ASAP7_75t_L {SPARE} ({pins});" + text[spare.end():start]
                + f".SI({NET})" + text[end:])
    text = re.sub(r"(module spdm_top \(.*?\);)", lambda header: f"{header.group(1)}\n wire {NET};", text, count=1,
                  flags=re.S)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"spare_on_chain: {SPARE} put on the link from net {link}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
