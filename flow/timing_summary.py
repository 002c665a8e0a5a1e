#!/usr/bin/env python3
"""Worst setup slack by path group and by the unit of the endpoint, from report_checks -format end."""
import re
import sys


def main(path):
    group = None
    groups = {}
    units = {}
    pattern = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)")
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^max_delay/setup group (\S+)", line)
            if found:
                group = found.group(1)
                continue
            match = pattern.match(line) or re.match(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
            if not match or group is None:
                continue
            endpoint, slack = match.group(1), float(match.group(4))
            unit = re.sub(r"\[\d+\]$", "", re.split(r"[./]", endpoint)[0])
            for table, key in ((groups, group), (units, unit)):
                worst, failing = table.get(key, (slack, 0))
                table[key] = (min(worst, slack), failing + (slack < 0))
    print(f"{'path group':24} {'worst ps':>10} {'failing':>8}")
    for key, (worst, failing) in sorted(groups.items(), key=lambda item: item[1][0]):
        print(f"{key:24} {worst:10.1f} {failing:8d}")
    print()
    print(f"{'unit of endpoint':24} {'worst ps':>10} {'failing':>8}")
    for key, (worst, failing) in sorted(units.items(), key=lambda item: item[1][0])[:25]:
        print(f"{key:24} {worst:10.1f} {failing:8d}")


if __name__ == "__main__":
    main(sys.argv[1])
