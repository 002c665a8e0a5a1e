#!/usr/bin/env python3
"""Transmit latency: the testbench's figure plus the clock insertion and pin path of the lanes after layout."""
import argparse
import os
import re

from targets import Unreadable, Verdict, main_guard, need_file, number, read_probe, read_table

LATENCY = 11000.0


def bench_figure(path):
    need_file(path, "testbench log")
    with open(path, errors="replace") as handle:
        found = [match.group(1) for match in (re.match(r"FIGURE tx_latency_ps (\S+)\s*$", line) for line in handle)
                 if match]
    if len(found) != 1:
        raise Unreadable(f"{path} holds {len(found)} tx_latency_ps figures, not one")
    return number(found[0], f"tx_latency_ps in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench-log", required=True, help="log of the testbench's latency run")
    parser.add_argument("--probe", required=True, help="the die's folder from probe.py at one corner")
    args = parser.parse_args()

    simulated = bench_figure(args.bench_log)
    meta = read_probe(args.probe)
    if meta["level"] != "temari_d2d":
        raise Unreadable(f"{args.probe} holds the {meta['level']}; the lane pins at the bumps are the die's")

    edges = {}
    for row in read_table(os.path.join(args.probe, "clocks.tsv"), "clocks", ["clock", "rise_ps", "fall_ps"]):
        edges[row["clock"]] = {"rise": number(row["rise_ps"], "edge"), "fall": number(row["fall_ps"], "edge")}
    if "tx_clk" not in edges:
        raise Unreadable(f"{args.probe} has no tx_clk")

    # latest lane transition after the tx_clk edge that launches it, at the die's pins
    latest = None
    for row in read_table(os.path.join(args.probe, "lanes.tsv"), "lane arrivals",
                          ["port", "lane", "clock", "edge", "rise_late", "fall_late"]):
        if row["lane"] == "fclk" or row["clock"] != "tx_clk":
            continue
        for column in ("rise_late", "fall_late"):
            if row[column] == "---":
                continue
            delay = number(row[column], "lane arrival") - edges["tx_clk"][row["edge"]]
            if latest is None or delay > latest[0]:
                latest = (delay, row["port"], row["lane"], row["edge"])
    if latest is None:
        raise Unreadable(f"{args.probe} has no lane launched by tx_clk")

    verdict = Verdict("latency", "temari_d2d", meta["corner"], meta["parasitics"])
    verdict.note(f"testbench {simulated:.0f} ps from {args.bench_log}, in RTL simulation with ideal clocks")
    verdict.note(f"insertion and pin path {latest[0]:.1f} ps, latest at port {latest[1]} lane {latest[2]} "
                 f"from the {latest[3]} edge, from {', '.join(meta['sources'])}")
    verdict.note("the core_clk insertion at the accepting register is not taken off, so the sum is an upper bound")
    verdict.figure("latency, acceptance to the first lane transition", simulated + latest[0], LATENCY, "below")
    return verdict.finish()


if __name__ == "__main__":
    main_guard("latency", main)
