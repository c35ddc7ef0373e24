#!/usr/bin/env python3
"""Counts the instances that an ECO added, removed, moved, resized or reconnected, against the start layout."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s*(.*?);?\s*$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
NET_START = re.compile(r"^\s*-\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    components = {}
    pins = {}
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            if section == "components":
                match = COMPONENT.match(text)
                if not match:
                    raise SystemExit(f"{path}: unparsed component: {text[:120]}")
                name, master, rest = match.groups()
                placement = PLACEMENT.search(rest)
                components[name] = (master, placement.groups()[1:] if placement else None)
            else:
                match = NET_START.match(text)
                if not match:
                    raise SystemExit(f"{path}: unparsed net: {text[:120]}")
                net = match.group(1)
                routing = text.find("+ ROUTED")
                head = text if routing < 0 else text[:routing]
                for instance, pin in CONNECTION.findall(head):
                    if instance != "PIN":
                        pins.setdefault(instance, {})[pin] = net
    if not components:
        raise SystemExit(f"{path}: no COMPONENTS section")
    return components, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--limit-percent", type=float, default=1.0)
    parser.add_argument("--filler", default="FILLER_", help="name prefix of filler cells, which are not counted")
    arguments = parser.parse_args()

    start, start_pins = read_def(arguments.start)
    final, final_pins = read_def(arguments.final)

    def counted(name):
        return not name.startswith(arguments.filler)

    start_names = {name for name in start if counted(name)}
    final_names = {name for name in final if counted(name)}
    added = sorted(final_names - start_names)
    removed = sorted(start_names - final_names)
    moved = []
    resized = []
    reconnected = []
    for name in sorted(start_names & final_names):
        if start[name][0] != final[name][0]:
            resized.append(name)
        elif start[name][1] != final[name][1]:
            moved.append(name)
        elif start_pins.get(name, {}) != final_pins.get(name, {}):
            reconnected.append(name)

    total = len(start_names)
    changed = len(added) + len(removed) + len(moved) + len(resized) + len(reconnected)
    percent = 100.0 * changed / total
    print(f"Instances in the start layout, filler cells aside: {total}")
    for label, names in (("added", added), ("removed", removed), ("moved", moved),
                         ("resized", resized), ("reconnected", reconnected)):
        print(f"{label}: {len(names)}" + (f" (first: {', '.join(names[:5])})" if names else ""))
    print(f"changed: {changed}, {percent:.3f}% against the limit of {arguments.limit_percent}%")
    if moved or removed:
        print("FAIL: cells of the start layout were moved or removed")
        return 1
    if percent >= arguments.limit_percent:
        print("FAIL: the ECO changed too many instances")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
