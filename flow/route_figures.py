#!/usr/bin/env python3
"""A stage's figures from its corner reports: worst slack by mode, corner and
path group, and over all of them. route_figures.py REPORTS STAGE"""
import os
import re
import sys

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
KINDS = ("setup", "hold")


def groups(path):
    worst = {}
    group = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^(?:max|min)_delay/(?:setup|hold) group (\S+)", line)
            if found:
                group = found.group(1)
                continue
            found = re.match(r"^(\S+)(?: \(\S+\))?\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)", line)
            if found and group:
                worst[group] = min(worst.get(group, float("inf")), float(found.group(2)))
    return worst


def main(folder, stage):
    table = {}
    for corner in CORNERS:
        for mode in MODES:
            for kind in KINDS:
                path = os.path.join(folder, f"{stage}_{corner}_{mode}_{kind}_ends.txt")
                if not os.path.exists(path):
                    sys.exit(f"missing {path}")
                for group, slack in groups(path).items():
                    table[(kind, mode, corner, group)] = slack
    if not table:
        sys.exit(f"no paths in the reports of {stage}")

    figures = []
    for kind in KINDS:
        every = [slack for (k, _, _, _), slack in table.items() if k == kind]
        other = [slack for (k, _, _, group), slack in table.items() if k == kind and group != "tx_fclk"]
        figures.append((f"{kind}_wns_ps", min(every)))
        figures.append((f"{kind}_wns_other_ps", min(other)))
    with open(os.path.join(folder, f"{stage}.figures"), "w") as handle:
        for name, value in figures:
            handle.write(f"{name} {value:.1f}\n")

    with open(os.path.join(folder, f"{stage}_groups.txt"), "w") as handle:
        handle.write(f"{'check':6} {'mode':6} {'corner':6} {'group':12} {'worst ps':>9}\n")
        for (kind, mode, corner, group), slack in sorted(table.items()):
            handle.write(f"{kind:6} {mode:6} {corner:6} {group:12} {slack:9.1f}\n")
    for name, value in figures:
        print(f"{name} {value:.1f}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
