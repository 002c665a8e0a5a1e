#!/usr/bin/env python3
"""Negative slack of a level's last stage that signoff/pending does not list."""
import fnmatch
import sys


def figures(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            name, value = line.split()
            values[name] = float(value)
    return values


# a miss is listed as LEVEL:slack, or LEVEL:slack: with its item
def listed(level, kind, pending):
    for key in pending:
        if key in (f"{level}:slack", f"{level}:*"):
            return True
        if fnmatch.fnmatchcase(f"{level}:slack:{kind}/x", key) or key.startswith(f"{level}:slack:{kind}"):
            return True
    return False


def main(level, path, pending_path):
    values = figures(path)
    pending = []
    try:
        with open(pending_path) as handle:
            pending = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    except FileNotFoundError:
        pass
    failed = False
    for kind, name in (("setup", "setup_wns_ps"), ("hold", "hold_wns_ps")):
        slack = values[name]
        if slack >= 0:
            print(f"{level}: {kind} slack {slack:.1f} ps")
        elif listed(level, kind, pending):
            print(f"{level}: {kind} slack {slack:.1f} ps, listed in {pending_path}")
        else:
            print(f"{level}: {kind} slack {slack:.1f} ps is negative and not listed in {pending_path}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:4]))
