#!/usr/bin/env python3
"""Clock arrivals of one level at one corner."""
import argparse
import json
import os
import re
import time

from targets import (HERE, LEVELS, CORNERS, Unreadable, kit_lefs, kit_libs, main_guard, need_file, read_json,
                     run_session)


def extracted(folder, what):
    record = read_json(os.path.join(folder, "extract.json"), f"extraction record of the {what}")
    for key in ("spef", "netlist", "def", "def_mtime", "parasitics", "lefs"):
        if key not in record:
            raise Unreadable(f"extraction record in {folder} has no {key}")
    need_file(record["spef"], f"parasitics of the {what}")
    need_file(record["netlist"], f"netlist of the {what}")
    need_file(record["def"], f"layout of the {what}")
    if os.path.getmtime(record["def"]) != record["def_mtime"]:
        raise Unreadable(f"{record['def']} changed after its extraction in {folder}")
    return record


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--corner", required=True, choices=CORNERS)
    parser.add_argument("--extracted", required=True, help="the level's folder from extract.py")
    parser.add_argument("--port-extracted", help="the port's folder from extract.py, for the die")
    parser.add_argument("--sdc", required=True, help="the level's functional constraints")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tool", default=os.environ.get("TARGETS_TIMER", "openroad"),
                        help="the program that runs the timing session")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    level = extracted(args.extracted, args.level)
    sources = [level]
    values = {
        "TARGET_LEFS": " ".join(kit_lefs() + level["lefs"]),
        "TARGET_LIBS": " ".join(kit_libs(args.corner)),
        "TARGET_LEVEL": args.level,
        "TARGET_NETLIST": level["netlist"],
        "TARGET_SPEF": level["spef"],
        "TARGET_SDC": need_file(args.sdc, "constraints"),
        "TARGET_OUT": os.path.abspath(args.out),
    }
    if args.level == "temari_d2d":
        if not args.port_extracted:
            raise Unreadable("the die is read flat and needs the port's extraction (--port-extracted)")
        port = extracted(args.port_extracted, "port")
        sources.append(port)
        values.update({"TARGET_PORT_NETLIST": port["netlist"], "TARGET_PORT_SPEF": port["spef"]})

    os.makedirs(args.out, exist_ok=True)
    record = os.path.join(args.out, "probe.json")

    # a probe newer than all its inputs is kept
    inputs = [os.path.join(args.extracted, "extract.json"), args.sdc] + \
        [os.path.join(HERE, name) for name in ("probe.py", "probe.tcl", "load.tcl", "targets.py")]
    if args.port_extracted:
        inputs.append(os.path.join(args.port_extracted, "extract.json"))
    if os.path.isfile(record) and all(os.path.getmtime(record) > os.path.getmtime(path) for path in inputs):
        earlier = read_json(record, "probe record")
        if (earlier.get("level"), earlier.get("corner"), earlier.get("tool")) == (args.level, args.corner, args.tool):
            print(f"probe {args.level} {args.corner}: {args.out} is newer than its inputs")
            return 0
    if os.path.exists(record):
        os.remove(record)
    start = time.time()
    lines = run_session(args.tool, "probe.tcl", values, os.path.join(args.out, "probe.log"), args.threads)
    figures = {}
    for line in lines:
        found = re.match(r"figure (\w+) (\d+)$", line)
        if found:
            figures[found.group(1)] = int(found.group(2))
    for name in ("sinks", "loaded_unannotated"):
        if name not in figures:
            raise Unreadable(f"the probe log has no {name} figure")
    kinds = {source["parasitics"] for source in sources}
    parasitics = "extracted" if kinds == {"extracted"} else "estimated from placement"
    print(f"probe {args.level} {args.corner}: {figures['sinks']} clock sinks, parasitics {parasitics}, "
          f"in {time.time() - start:.0f} s")
    with open(record, "w") as handle:
        json.dump({"level": args.level, "corner": args.corner, "parasitics": parasitics,
                   "sources": [source["def"] for source in sources], "sdc": args.sdc, "tool": args.tool,
                   **figures}, handle, indent=1)
    return 0


if __name__ == "__main__":
    main_guard("probe", main)
