#!/usr/bin/env python3
"""Setup and hold of the die read flat: the top's netlist with every port copy's netlist and parasitics."""
import argparse
import os
import re
import time

from targets import (CORNERS, Unreadable, Verdict, kit_lefs, kit_libs, main_guard, need_file, number, port_of,
                     read_table, run_session)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True, help="name of the mode, such as func or shift")
    parser.add_argument("--sdc", required=True, help="the die's constraints of that mode")
    parser.add_argument("--corner", required=True, choices=CORNERS)
    parser.add_argument("--netlist", required=True, help="the top's final netlist")
    parser.add_argument("--spef", required=True, help="the top's extracted parasitics")
    parser.add_argument("--port-netlist", required=True, help="the port's final netlist")
    parser.add_argument("--port-spef", required=True, help="the port's extracted parasitics, read for every copy")
    parser.add_argument("--estimated", action="store_true",
                        help="the top's parasitics are estimated from placement, so nothing is judged")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tool", default=os.environ.get("TARGETS_TIMER", "openroad"),
                        help="the program that runs the timing session")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    values = {
        "TARGET_LEFS": " ".join(kit_lefs()),
        "TARGET_LIBS": " ".join(kit_libs(args.corner)),
        "TARGET_LEVEL": "temari_d2d",
        "TARGET_NETLIST": need_file(args.netlist, "top netlist"),
        "TARGET_SPEF": need_file(args.spef, "top parasitics"),
        "TARGET_PORT_NETLIST": need_file(args.port_netlist, "port netlist"),
        "TARGET_PORT_SPEF": need_file(args.port_spef, "port parasitics"),
        "TARGET_SDC": need_file(args.sdc, "constraints"),
        "TARGET_OUT": os.path.abspath(args.out),
    }
    os.makedirs(args.out, exist_ok=True)
    for stale in os.listdir(args.out):
        os.remove(os.path.join(args.out, stale))
    start = time.time()
    lines = run_session(args.tool, "timing.tcl", values, os.path.join(args.out, "timing.log"), args.threads)
    figures = {}
    for line in lines:
        found = re.match(r"figure (\w+) (\S+)$", line)
        if found:
            figures[found.group(1)] = number(found.group(2), found.group(1))
    unmatched = [line for line in lines if "STA-3440" in line]

    parasitics = "estimated from placement at the top" if args.estimated else "extracted"
    verdict = Verdict("flat", f"temari_d2d {args.mode}", args.corner, parasitics)
    verdict.note(f"read {args.netlist} and {args.spef}, and {args.port_netlist} and {args.port_spef} under "
                 f"u_port0 to u_port3, in {time.time() - start:.0f} s")
    for check in ("setup", "hold"):
        for name in ("worst_ps", "tns_ps", "failing"):
            if f"{check}_{name}" not in figures:
                raise Unreadable(f"the timing log has no {check} {name} figure")
        verdict.figure(f"{check} worst slack", figures[f"{check}_worst_ps"], 0.0, "min")
        verdict.note(f"{check}: {figures[f'{check}_tns_ps']:.1f} ps total over "
                     f"{figures[f'{check}_failing']:.0f} failing endpoints")

        # where the failing endpoints lie: the top's own logic or a port copy
        rows = read_table(os.path.join(args.out, f"{check}_failing.tsv"), f"failing {check} endpoints",
                          ["endpoint", "slack_ps"]) if figures[f"{check}_failing"] else []
        places = {}
        for row in rows:
            port_number = port_of(row["endpoint"], "temari_d2d")
            place = "top" if port_number is None else f"u_port{port_number}"
            slack = number(row["slack_ps"], f"slack at {row['endpoint']}")
            worst, count = places.get(place, (slack, 0))
            places[place] = (min(worst, slack), count + 1)
        for place, (worst, count) in sorted(places.items()):
            verdict.note(f"{check} in {place}: {count} endpoints, worst {worst:.1f} ps")
    if unmatched:
        verdict.note(f"{len(unmatched)} constraints name port pins that no path ends at when the die is read flat "
                     f"(see {os.path.join(args.out, 'timing.log')})")
    verdict.note(f"worst paths in {args.out}/setup_paths.txt and hold_paths.txt")
    return verdict.finish()


if __name__ == "__main__":
    main_guard("flat", main)
