#!/usr/bin/env python3
"""Parasitics of one level's layout, with the kit's extraction rules, and its netlist."""
import argparse
import json
import os
import re
import time

from targets import (Unreadable, kit_lefs, kit_libs, main_guard, need_def, need_file, rc_rules, read_json,
                     run_session)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="the level's final or latest DEF")
    parser.add_argument("--lef", action="append", default=[], help="a block's abstract, for a level that holds one")
    parser.add_argument("--out", required=True, help="folder for the SPEF, netlist and record")
    parser.add_argument("--estimate", action="store_true",
                        help="guess wire parasitics from placement, for development on an unrouted DEF")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    need_def(args.layout, "layout")
    for lef in args.lef:
        need_file(lef, "abstract")
    os.makedirs(args.out, exist_ok=True)
    spef = os.path.join(args.out, "parasitics.spef")
    netlist = os.path.join(args.out, "netlist.v")
    record = os.path.join(args.out, "extract.json")
    kind = "estimated from placement" if args.estimate else "extracted"
    lefs = [os.path.abspath(lef) for lef in args.lef]

    # an extraction of the same layout is kept
    if os.path.isfile(record) and os.path.isfile(spef) and os.path.isfile(netlist):
        earlier = read_json(record, "extraction record")
        if (earlier.get("def"), earlier.get("def_mtime"), earlier.get("lefs"), earlier.get("parasitics")) == \
                (os.path.abspath(args.layout), os.path.getmtime(args.layout), lefs, kind):
            print(f"extract: {args.layout} is unchanged since its extraction into {args.out}")
            return 0

    for stale in (spef, netlist, record):
        if os.path.exists(stale):
            os.remove(stale)

    # OpenROAD's own extraction (OpenRCX); the kit has one set of rules, so
    # both corners read the same parasitics
    values = {
        "TARGET_LEFS": " ".join(kit_lefs() + args.lef),
        "TARGET_LIBS": " ".join(kit_libs("slow")),
        "TARGET_DEF": args.layout,
        "TARGET_RULES": rc_rules(),
        "TARGET_SPEF": spef,
        "TARGET_NETLIST": netlist,
        "TARGET_ESTIMATE": "1" if args.estimate else "0",
    }
    start = time.time()
    lines = run_session("openroad", "extract.tcl", values, os.path.join(args.out, "extract.log"), args.threads)
    figures = {}
    for line in lines:
        found = re.match(r"figure (\w+) (\d+)$", line)
        if found:
            figures[found.group(1)] = int(found.group(2))
    if "routed_nets" not in figures:
        raise Unreadable("the extraction log has no count of routed nets")

    need_file(spef, "parasitics")
    need_file(netlist, "netlist")
    with open(spef) as handle:
        annotated = sum(1 for line in handle if line.startswith("*D_NET"))
    print(f"extract: {args.layout}: {figures['routed_nets']} routed and {figures['open_nets']} unrouted signal nets, "
          f"{annotated} nets in {spef} ({kind}) in {time.time() - start:.0f} s")
    if not args.estimate and annotated < figures["routed_nets"]:
        raise Unreadable(f"{spef} holds {annotated} nets of the {figures['routed_nets']} routed")

    with open(record, "w") as handle:
        json.dump({"def": os.path.abspath(args.layout), "def_mtime": os.path.getmtime(args.layout),
                   "lefs": lefs, "parasitics": kind, "spef": os.path.abspath(spef),
                   "netlist": os.path.abspath(netlist), **figures, "spef_nets": annotated}, handle, indent=1)
    return 0


if __name__ == "__main__":
    main_guard("extract", main)
