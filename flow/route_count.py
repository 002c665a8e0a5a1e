#!/usr/bin/env python3
"""Markers in the router's violation report, by rule and layer; fails where
there are any: route_count.py REPORT"""
import collections
import re
import sys


def main(path):
    counts = collections.Counter()
    rule = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*violation type:\s*(.+?)\s*$", line)
            if found:
                rule = found.group(1)
                continue
            found = re.search(r"bbox = .* on Layer (\S+)", line)
            if found and rule:
                counts[(rule, found.group(1))] += 1
                rule = None
    print(f"router_violations {sum(counts.values())}")
    for (rule, layer), count in sorted(counts.items()):
        print(f"violations_{rule.replace(' ', '_')}_{layer} {count}")
    return 1 if counts else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
