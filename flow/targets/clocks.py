#!/usr/bin/env python3
"""Clock tree targets of one level at one corner: insertion, skew, transmit match and receive spread."""
import argparse
import os
import re

from targets import PORTS, Unreadable, Verdict, main_guard, number, port_of, read_probe, read_table

# the specification's clock targets, in ps
CORE_INSERTION = 650
CORE_SKEW_DIE = 120
CORE_SKEW_PORT = 60
TRANSMIT_INSERTION = 380
TRANSMIT_MATCH = 20
RECEIVE_INSERTION = 180
RECEIVE_INSERTION_PLAN = 150
RECEIVE_SPREAD = 25

LANE_FLOP = re.compile(r"u_link\.g_lane\[(\d+)\]\.u_launch\.(rise|fall)_q\b")
FCLK_FLOP = re.compile(r"u_link\.u_launch_fclk\.(rise|fall)_q\b")
CAPTURE_FLOP = re.compile(r"u_link\.u_capture\.(rise|fall)_sample\[(\d+)\]")


def latencies(folder):
    """Each sink's late latency from its clock's own pin, by clock."""
    roots = {}
    for row in read_table(os.path.join(folder, "roots.tsv"), "clock roots",
                          ["clock", "edge", "rise_late", "fall_late"]):
        late = row["rise_late"] if row["edge"] == "rise" else row["fall_late"]
        roots[(row["clock"], row["edge"])] = number(late, f"root arrival of {row['clock']}")
    sinks = {}
    for row in read_table(os.path.join(folder, "sinks.tsv"), "clock sinks",
                          ["clock", "edge", "pin", "cell", "late"]):
        key = (row["clock"], row["edge"])
        if key not in roots:
            raise Unreadable(f"no root arrival of {row['clock']} {row['edge']} for {row['pin']}")
        latency = number(row["late"], f"arrival at {row['pin']}") - roots[key]
        sinks.setdefault(row["clock"], []).append((latency, row["pin"], row["edge"]))
    return sinks


def spread(label, entries, verdict, limit, sense="below"):
    latest = max(entries)
    earliest = min(entries)
    verdict.figure(label, latest[0] - earliest[0], limit, sense)
    verdict.note(f"{len(entries)} sinks from {earliest[0]:.1f} ({earliest[1]}) to {latest[0]:.1f} ps ({latest[1]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("probe", help="a folder that probe.py wrote")
    args = parser.parse_args()

    meta = read_probe(args.probe)
    level = meta["level"]
    verdict = Verdict("clocks", level, meta["corner"], meta["parasitics"])
    verdict.note(f"from {', '.join(meta['sources'])}; late arrivals without derates, from each clock's pin")
    sinks = latencies(args.probe)
    ports = PORTS if level == "temari_d2d" else [0]

    def needed(clock):
        if clock not in sinks:
            raise Unreadable(f"{clock} reaches no register in {args.probe}")
        return sinks[clock]

    # core clock
    core = needed("core_clk")
    latest = max(core)
    verdict.figure("core_clk insertion", latest[0], CORE_INSERTION, "below")
    verdict.note(f"latest core_clk sink {latest[1]}")
    if level == "temari_d2d":
        spread("core_clk skew across the hierarchy", core, verdict, CORE_SKEW_DIE)
    else:
        verdict.note("the skew across the hierarchy is the die's figure")
    for port in ports:
        inside = [entry for entry in core if port_of(entry[1], level) == port]
        if not inside:
            raise Unreadable(f"core_clk reaches no register of port {port}")
        spread(f"core_clk skew within port {port}", inside, verdict, CORE_SKEW_PORT)

    # transmit clocks
    for clock in ("tx_clk", "tx_clk90"):
        latest = max(needed(clock))
        verdict.figure(f"{clock} insertion", latest[0], TRANSMIT_INSERTION, "below")
        verdict.note(f"latest {clock} sink {latest[1]}")
    for port in ports:
        lanes = {}
        for latency, pin, _ in needed("tx_clk"):
            found = LANE_FLOP.search(pin)
            if found and port_of(pin, level) == port:
                lanes[(int(found.group(1)), found.group(2))] = latency
        forwarding = {}
        for latency, pin, _ in needed("tx_clk90"):
            found = FCLK_FLOP.search(pin)
            if found and port_of(pin, level) == port:
                forwarding[found.group(1)] = latency
        if len(lanes) != 128 or len(forwarding) != 2:
            raise Unreadable(f"port {port} shows {len(lanes)} lane launch flops and {len(forwarding)} forwarding "
                             f"flops on the transmit clocks, not 128 and 2")
        worst = max((abs(latency - forwarding[edge]), lane, edge) for (lane, edge), latency in lanes.items())
        verdict.figure(f"port {port} launch flops against forwarding", worst[0], TRANSMIT_MATCH, "max")
        verdict.note(f"widest: lane {worst[1]} {worst[2]} flop, forwarding {edge_text(forwarding)}")

    verdict.note("the lane-to-lane spread of the transmit transitions is judged with the interface table")

    # receive clocks
    for port in ports:
        clock = f"rx{port}_fclk" if level == "temari_d2d" else "rx_fclk"
        entries = needed(clock)
        latest = max(entries)
        verdict.figure(f"{clock} insertion", latest[0], RECEIVE_INSERTION, "below", plan=RECEIVE_INSERTION_PLAN)
        spread(f"{clock} spread", entries, verdict, RECEIVE_SPREAD)
        capture = [entry for entry in entries if CAPTURE_FLOP.search(entry[1])]
        if len(capture) != 128:
            raise Unreadable(f"{clock} reaches {len(capture)} lane capture flops, not 128")
        verdict.note(f"{clock} at the 128 capture flops: {min(capture)[0]:.1f} to {max(capture)[0]:.1f} ps")

    return verdict.finish()


def edge_text(forwarding):
    return ", ".join(f"{edge} {latency:.1f} ps" for edge, latency in sorted(forwarding.items()))


if __name__ == "__main__":
    main_guard("clocks", main)
