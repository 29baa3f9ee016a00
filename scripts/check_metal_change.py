"""Connections of a metal change against its committed list.

usage: check_metal_change.py BEFORE.def AFTER.def CHANGE.csv

Every pin whose net differs between the two DEFs must be a row of the list, on the row's old net before
and its new net after, and every row must be made. Ports keep their nets. The nets whose wiring differs
are counted and named against the nets that the list changes.
"""
import csv
import re
import sys


def read_def(path):
    """Pin to net, port to net, and each net's wiring text, from the NETS and PINS sections."""
    pins = {}
    ports = {}
    wiring = {}
    section = None
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("PINS "):
                section = "pins"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END PINS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "pins":
                match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", line)
                if match:
                    ports[match.group(1)] = match.group(2)
                continue
            if section != "nets":
                continue
            match = re.match(r"\s*-\s+(\S+)(.*)", line)
            if match:
                current = match.group(1).replace("\\", "")
                text = []
                wiring[current] = text
                line = match.group(2)
            if current is None:
                raise SystemExit(f"check_metal_change: unparsed line in {path}: {line.strip()}")
            wired = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)", line)
            head = line[:wired.start()] if wired else line
            if not text:
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if instance == "PIN":
                        continue
                    key = (instance.replace("\\", ""), pin)
                    if key in pins:
                        raise SystemExit(f"check_metal_change: {key} on two nets in {path}")
                    pins[key] = current
            if wired or text:
                text.append(line[wired.start():] if wired and not text else line)
            if line.rstrip().endswith(";"):
                wiring[current] = "".join(text).strip()
                current = None
    if not pins or not ports:
        raise SystemExit(f"check_metal_change: no nets or pins read from {path}")
    return pins, ports, wiring


def main():
    before_path, after_path, change_path = sys.argv[1:4]
    before, before_ports, before_wiring = read_def(before_path)
    after, after_ports, after_wiring = read_def(after_path)
    with open(change_path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not rows:
        raise SystemExit(f"check_metal_change: no rows in {change_path}")

    faults = []
    listed = {}
    for row in rows:
        key = (row["instance"], row["pin"])
        if key in listed:
            faults.append(f"{key[0]}/{key[1]} is listed twice")
        listed[key] = row
        old = before.get(key, "")
        new = after.get(key, "")
        if old != row["old_net"]:
            faults.append(f"{key[0]}/{key[1]} was on '{old}' before, the list says '{row['old_net']}'")
        if new != row["new_net"]:
            faults.append(f"listed but not made: {key[0]}/{key[1]} is on '{new}', the list says '{row['new_net']}'")
    for key in sorted(set(before) | set(after)):
        if before.get(key, "") != after.get(key, "") and key not in listed:
            faults.append(f"made but not listed: {key[0]}/{key[1]} from '{before.get(key, '')}' "
                          f"to '{after.get(key, '')}'")
    if before_ports != after_ports:
        for port in sorted(set(before_ports) | set(after_ports)):
            if before_ports.get(port) != after_ports.get(port):
                faults.append(f"port {port} from '{before_ports.get(port)}' to '{after_ports.get(port)}'")

    changed_nets = {row["old_net"] for row in rows if row["old_net"]} | {row["new_net"] for row in rows}
    rewired = {net for net in set(before_wiring) | set(after_wiring)
               if before_wiring.get(net) != after_wiring.get(net)}
    print(f"check_metal_change: {len(rows)} rows, {len(changed_nets)} nets changed by the list; "
          f"{sum(1 for key in after if before.get(key, '') != after[key])} pins on another net")
    print(f"check_metal_change: {len(rewired)} nets with other wiring, "
          f"{len(rewired - changed_nets)} of them not changed by the list")
    for net in sorted(rewired - changed_nets)[:20]:
        print(f"  wiring changed: {net}")
    for fault in faults[:50]:
        print(f"  {fault}")
    if faults:
        print(f"check_metal_change: FAIL, {len(faults)} connections differ from the list")
        sys.exit(1)
    print("check_metal_change: PASS, every connection that differs is a row of the list, and every row is made")


if __name__ == "__main__":
    main()
