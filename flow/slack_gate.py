#!/usr/bin/env python3
"""Negative slack of a level's last stage, item by item, against the misses
that signoff/pending lists. slack_gate.py LEVEL REPORTS STAGE PENDING"""
import math
import os
import sys

LEVELS = ("temari_port", "temari_d2d")
CORNERS = ("slow", "fast")
MODES = ("func", "shift")
KINDS = ("setup", "hold")


class Unreadable(Exception):
    pass


# worst slack by check, mode, corner and path group, as route_figures.py
# writes it
def groups(path):
    table = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != ["check", "mode", "corner", "group", "worst", "ps"]:
        raise Unreadable(f"{path} has no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 5 or fields[0] not in KINDS or fields[1] not in MODES or fields[2] not in CORNERS:
            raise Unreadable(f"{path}:{number}: unread line '{line}'")
        kind, mode, corner, group, value = fields
        if (kind, mode, corner, group) in table:
            raise Unreadable(f"{path}:{number}: {kind} {mode} {corner} {group} stands twice")
        try:
            table[(kind, mode, corner, group)] = float(value)
        except ValueError:
            raise Unreadable(f"{path}:{number}: unread slack '{value}'") from None
        if not math.isfinite(table[(kind, mode, corner, group)]):
            raise Unreadable(f"{path}:{number}: unread slack '{value}'")
    return table


# the timer's own worst slack of one corner and mode
def worst(path, mode):
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                name, value = fields
                values[name] = float(value)
            except ValueError:
                raise Unreadable(f"{path}:{number}: unread line '{line.rstrip()}'") from None
    missing = [f"{mode}_{kind}_wns_ps" for kind in KINDS if f"{mode}_{kind}_wns_ps" not in values]
    if missing:
        raise Unreadable(f"{path} has no {', '.join(missing)}")
    return {kind: values[f"{mode}_{kind}_wns_ps"] for kind in KINDS}


# listed misses: slack/LEVEL/MODE/CORNER/GROUP/CHECK, the worst slack in ps
# and a reason; the other rows are sign-off's or the project's own
def listed(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("slack/"):
                continue
            fields = line.split(None, 2)
            parts = fields[0].split("/")
            if len(parts) != 6 or parts[1] not in LEVELS or parts[2] not in MODES or parts[3] not in CORNERS \
                    or parts[5] not in KINDS:
                raise Unreadable(f"{path}:{number}: '{fields[0]}' is no slack/LEVEL/MODE/CORNER/GROUP/CHECK")
            try:
                figure = float(fields[1])
            except (IndexError, ValueError):
                raise Unreadable(f"{path}:{number}: {fields[0]} has no figure in ps") from None
            if not -math.inf < figure < 0 or len(fields) < 3:
                raise Unreadable(f"{path}:{number}: {fields[0]} needs a negative figure and a reason")
            _, level, mode, corner, group, kind = parts
            if (level, kind, mode, corner, group) in rows:
                raise Unreadable(f"{path}:{number}: {fields[0]} stands twice")
            rows[(level, kind, mode, corner, group)] = figure
    return rows


def main(level, reports, stage, pending_path):
    table = groups(os.path.join(reports, f"{stage}_groups.txt"))
    pending = listed(pending_path)

    # every corner and mode must have its paths, and their worst must be the
    # timer's own, so that no report line can go unread
    for corner in CORNERS:
        for mode in MODES:
            timer = worst(os.path.join(reports, f"{stage}_{corner}_{mode}.figures"), mode)
            for kind in KINDS:
                found = [slack for (k, m, c, _), slack in table.items() if (k, m, c) == (kind, mode, corner)]
                if not found:
                    raise Unreadable(f"no {kind} paths in {mode} at the {corner} corner")
                # the table rounds the report's two decimals to one, so the two
                # may differ by one step of 0.1 ps
                if abs(min(found) - timer[kind]) > 0.11:
                    raise Unreadable(f"{kind} in {mode} at the {corner} corner: worst group {min(found):.1f} ps, "
                                     f"the timer {timer[kind]:.1f} ps")

    failed = []
    for (kind, mode, corner, group), slack in sorted(table.items()):
        key = (level, kind, mode, corner, group)
        name = f"{level}: {kind} {mode} {corner} {group}"
        if slack >= 0:
            if key in pending:
                print(f"{name} {slack:.1f} ps meets, listed at {pending[key]:.1f} ps: remove the row")
                failed.append(key)
            continue
        if key not in pending:
            print(f"{name} {slack:.1f} ps is negative and not listed in {pending_path}")
            failed.append(key)
        elif round(slack, 1) < round(pending[key], 1):
            print(f"{name} {slack:.1f} ps is worse than listed ({pending[key]:.1f} ps)")
            failed.append(key)
        else:
            print(f"{name} {slack:.1f} ps, listed at {pending[key]:.1f} ps")
    for key in sorted(pending):
        if key[0] == level and key[1:] not in table:
            print(f"{level}: {' '.join(key[1:])} has no paths, listed at {pending[key]:.1f} ps: remove the row")
            failed.append(key)

    misses = sum(slack < 0 for slack in table.values())
    if not failed:
        print(f"{level}: setup and hold of {len(table)} items read, {misses} negative, each within its listed figure")
        return 0
    print(f"{level}: {len(failed)} slack items fail the gate; their rows as the figures stand, each to take a reason:")
    for key in failed:
        slack = table.get(key[1:])
        if slack is not None and slack < 0:
            _, kind, mode, corner, group = key
            print(f"  slack/{level}/{mode}/{corner}/{group}/{kind}  {slack:.1f}")
    return 1


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    try:
        sys.exit(main(*sys.argv[1:]))
    except (OSError, Unreadable) as error:
        print(f"slack gate: {error}")
        sys.exit(1)
