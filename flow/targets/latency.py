#!/usr/bin/env python3
"""Transmit latency: the testbench's figure plus the clock insertion and pin path of the lanes after layout."""
import argparse
import os
import re

from targets import CORNERS, LEVELS, Unreadable, Verdict, main_guard, need_file, number, read_table

LATENCY_PS = 11000.0


def bench_figure(path):
    need_file(path, "testbench log")
    with open(path, errors="replace") as handle:
        found = [match.group(1) for match in (re.match(r"FIGURE tx_latency_ps (\S+)\s*$", line) for line in handle)
                 if match]
    if len(found) != 1:
        raise Unreadable(f"{path} holds {len(found)} tx_latency_ps figures, not one")
    return number(found[0], f"tx_latency_ps in {path}")


def pin_path(folder, level):
    """The latest lane transition at the pins after the tx_clk edge that launches it."""
    edges = {}
    for row in read_table(os.path.join(folder, "clock_edges.tsv"), "clock edges", ["clock", "rise_ps", "fall_ps"]):
        edges[row["clock"]] = {"rise": number(row["rise_ps"], "edge"), "fall": number(row["fall_ps"], "edge")}
    if "tx_clk" not in edges:
        raise Unreadable(f"{folder}/clock_edges.tsv has no tx_clk")
    latest = None
    rows = read_table(os.path.join(folder, "transmit.tsv"), "transmit arrivals",
                      ["port", "lane", "clock", "edge", "rise_late", "fall_late"])
    ports = sorted({row["port"] for row in rows})
    if ports != (["0", "1", "2", "3"] if level == "temari_d2d" else ["0"]):
        raise Unreadable(f"{folder}/transmit.tsv holds ports {ports}, which is not the {level}")
    for row in rows:
        if row["lane"] == "fclk" or row["clock"] != "tx_clk":
            continue
        for column in ("rise_late", "fall_late"):
            if row[column] != "---":
                delay = number(row[column], "lane arrival") - edges["tx_clk"][row["edge"]]
                if latest is None or delay > latest[0]:
                    latest = (delay, row["port"], row["lane"], row["edge"])
    if latest is None:
        raise Unreadable(f"{folder}/transmit.tsv has no lane launched by tx_clk")
    return latest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench-log", required=True, help="the testbench's output of its latency run")
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--interface", required=True, help="the level's folder from interface.py")
    args = parser.parse_args()

    simulated = bench_figure(args.bench_log)
    verdict = Verdict("latency", args.level)
    verdict.note(f"testbench {simulated:.0f} ps from {args.bench_log}, RTL with ideal clocks")
    for corner in CORNERS:
        delay, port, lane, edge = pin_path(os.path.join(args.interface, corner), args.level)
        verdict.note(f"{corner}: clock insertion and pin path {delay:.1f} ps, latest at port {port} lane {lane} "
                     f"from the {edge} edge of tx_clk, from {os.path.join(args.interface, corner)}")
        if args.level != "temari_d2d":
            continue
        verdict.figure(f"{corner} latency, acceptance to the first lane transition", simulated + delay, LATENCY_PS,
                       "below")
    if args.level != "temari_d2d":
        raise Unreadable("the port's pins lack the top's tx_clk trunk and lane stubs; the latency is judged at the "
                         "die's pins, from the routed top's interface table")
    verdict.note("the core_clk insertion at the accepting register is not taken off, so the sum is an upper bound")
    return verdict.finish()


if __name__ == "__main__":
    main_guard("latency", main)
