#!/usr/bin/env python3
"""Per-lane interface table of every port at both corners, from a routed level's netlist and extracted parasitics."""
import argparse
import csv
import os
import re

from targets import (CORNERS, LEVELS, Unreadable, Verdict, kit_lefs, kit_libs, main_guard, need_file, number,
                     read_table, run_session)

# the specification's lane timing: transitions 200 ps from a forwarded clock
# edge within 35 ps at the bumps, and within the 30 ps a side that the
# integration manual leaves the port at its pins
SKEW_PS = 200.0
SKEW_TOLERANCE_PS = {"temari_d2d": 35.0, "temari_port": 30.0}
SPREAD_PS = 40.0

# receive data valid either side of each forwarded clock edge, at the die's
# bumps and at the port's pins, inside the 5 ps a side that the top's lane
# stubs keep
VALID_PS = {"temari_d2d": 130.0, "temari_port": 125.0}

EDGES = ("rise", "fall")
COLUMNS = ["corner", "port", "lane", "tx_rise_skew_min_ps", "tx_rise_skew_max_ps", "tx_fall_skew_min_ps",
           "tx_fall_skew_max_ps", "rx_setup_rise_ps", "rx_hold_rise_ps", "rx_setup_fall_ps", "rx_hold_fall_ps",
           "result", "misses"]


def bounds(row, transitions):
    """Earliest and latest arrival over some transitions of one row of report_arrival."""
    early = [number(row[f"{name}_early"], "arrival") for name in transitions if row[f"{name}_early"] != "---"]
    late = [number(row[f"{name}_late"], "arrival") for name in transitions if row[f"{name}_late"] != "---"]
    if not early or not late:
        raise Unreadable(f"port {row['port']} lane {row['lane']} has no {'/'.join(transitions)} arrival "
                         f"from the {row['edge']} edge of {row['clock']}")
    return min(early), max(late)


def transmit(folder, level, ports):
    """Arrival bounds of each lane's transitions and of the forwarded clock's edge, by launching edge."""
    lanes, clocks = {}, {}
    for row in read_table(os.path.join(folder, "transmit.tsv"), "transmit arrivals",
                          ["port", "lane", "clock", "edge", "rise_early", "rise_late", "fall_early", "fall_late"]):
        key = (int(row["port"]), row["edge"])
        forwarded = f"tx{row['port']}_fclk" if level == "temari_d2d" else "tx_fclk"
        if row["lane"] == "fclk" and row["clock"] in ("tx_clk90", forwarded):
            # the forwarded clock rises on each rising edge of tx_clk90 and falls on each falling one; the
            # constraints make it a clock of its own at the pin, traced from tx_clk90
            clocks[key] = bounds(row, [row["edge"]])
        elif row["lane"] != "fclk" and row["clock"] == "tx_clk":
            lanes[key + (int(row["lane"]),)] = bounds(row, EDGES)
    for port in ports:
        for edge in EDGES:
            if (port, edge) not in clocks:
                raise Unreadable(f"no {edge} edge of the forwarded clock reaches port {port}'s pin")
            missing = [lane for lane in range(64) if (port, edge, lane) not in lanes]
            if missing:
                raise Unreadable(f"port {port} lanes {missing[:8]} have no transition from the {edge} edge of tx_clk")
    return lanes, clocks


def receive(folder, ports):
    """Worst slack of each lane by check and capturing edge."""
    margins = {}
    for row in read_table(os.path.join(folder, "receive.tsv"), "receive path ends",
                          ["lane", "endpoint", "check", "clock", "edge", "slack_ps"]):
        found = re.fullmatch(r"rx(\d?)_lane\[(\d+)\]", row["lane"])
        if not found or row["check"] not in ("setup", "hold"):
            raise Unreadable(f"receive row {row} is no lane's setup or hold")
        port = int(found.group(1) or 0)
        if row["clock"] != (f"rx{port}_fclk" if found.group(1) else "rx_fclk"):
            raise Unreadable(f"{row['lane']} is captured by {row['clock']} at {row['endpoint']}")
        key = (port, int(found.group(2)), row["check"], row["edge"])
        slack = number(row["slack_ps"], f"slack at {row['endpoint']}")
        margins[key] = min(slack, margins.get(key, slack))
    for port in ports:
        for lane in range(64):
            for check in ("setup", "hold"):
                for edge in EDGES:
                    if (port, lane, check, edge) not in margins:
                        raise Unreadable(f"port {port} lane {lane} has no {check} path to its {edge} capture flop")
    return margins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--spef", required=True, help="the level's extracted parasitics")
    parser.add_argument("--port-netlist", help="the port's final netlist, for the die")
    parser.add_argument("--port-spef", help="the port's extracted parasitics, for the die")
    parser.add_argument("--sdc", required=True, help="the level's functional constraints")
    parser.add_argument("--out", required=True, help="folder for the sessions, the table and its summary")
    parser.add_argument("--tool", default=os.environ.get("TARGETS_TIMER", "openroad"))
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    die = args.level == "temari_d2d"
    ports = [0, 1, 2, 3] if die else [0]
    valid = VALID_PS[args.level]
    values = {"TARGET_LEVEL": args.level, "TARGET_LEFS": " ".join(kit_lefs()),
              "TARGET_NETLIST": need_file(args.netlist, "netlist"), "TARGET_SPEF": need_file(args.spef, "parasitics"),
              "TARGET_SDC": need_file(args.sdc, "constraints"), "TARGET_VALID_PS": valid}
    if die:
        values["TARGET_PORT_NETLIST"] = need_file(args.port_netlist, "port netlist")
        values["TARGET_PORT_SPEF"] = need_file(args.port_spef, "port parasitics")
    sources = [args.netlist, args.spef] + ([args.port_netlist, args.port_spef] if die else [])
    place = "the die's pins (bump feed points)" if die else "the port's own pins"
    low, high = SKEW_PS - SKEW_TOLERANCE_PS[args.level], SKEW_PS + SKEW_TOLERANCE_PS[args.level]

    # a table or summary of an earlier run must not outlive a run that stops
    table_path = os.path.join(args.out, "interface_lanes.csv")
    summary_path = os.path.join(args.out, "interface_summary.txt")
    for stale in (table_path, summary_path):
        if os.path.exists(stale):
            os.remove(stale)

    verdict = Verdict("interface", args.level)
    verdict.note(f"read {', '.join(sources)}")
    table, summary = [], []
    for corner in CORNERS:
        folder = os.path.join(args.out, corner)
        os.makedirs(folder, exist_ok=True)
        for stale in ("clock_edges.tsv", "transmit.tsv", "receive.tsv"):
            if os.path.exists(os.path.join(folder, stale)):
                os.remove(os.path.join(folder, stale))
        values.update({"TARGET_LIBS": " ".join(kit_libs(corner)), "TARGET_OUT": os.path.abspath(folder)})
        lines = run_session(args.tool, "interface.tcl", values, os.path.join(folder, "interface.log"), args.threads)
        if not any(line.startswith("figure receive_ends ") for line in lines):
            raise Unreadable(f"the {corner} session ended without its receive section")
        lanes, clocks = transmit(folder, args.level, ports)
        margins = receive(folder, ports)

        for port in ports:
            rows = []
            for lane in range(64):
                row = {"corner": corner, "port": port, "lane": lane}
                misses = []
                for edge in EDGES:
                    clock_early, clock_late = clocks[(port, edge)]
                    lane_early, lane_late = lanes[(port, edge, lane)]
                    row[f"tx_{edge}_skew_min_ps"] = clock_early - lane_late
                    row[f"tx_{edge}_skew_max_ps"] = clock_late - lane_early
                    if not low <= clock_early - lane_late <= clock_late - lane_early <= high:
                        misses.append(f"tx {edge} skew")
                    for check in ("setup", "hold"):
                        row[f"rx_{check}_{edge}_ps"] = margins[(port, lane, check, edge)]
                        if margins[(port, lane, check, edge)] < 0:
                            misses.append(f"rx {check} {edge}")
                row["result"] = "miss" if misses else "inside"
                row["misses"] = " ".join(misses)
                rows.append(row)
            table += rows

            spread = max(max(lanes[(port, edge, lane)][1] for lane in range(64))
                         - min(lanes[(port, edge, lane)][0] for lane in range(64)) for edge in EDGES)
            skew_low = min(row[f"tx_{edge}_skew_min_ps"] for row in rows for edge in EDGES)
            skew_high = max(row[f"tx_{edge}_skew_max_ps"] for row in rows for edge in EDGES)
            setup = min(row[f"rx_setup_{edge}_ps"] for row in rows for edge in EDGES)
            hold = min(row[f"rx_hold_{edge}_ps"] for row in rows for edge in EDGES)
            missed = sum(row["result"] == "miss" for row in rows)
            verdict.figure(f"port {port} {corner} transmit skew, least", skew_low, (low, high), "window")
            verdict.figure(f"port {port} {corner} transmit skew, greatest", skew_high, (low, high), "window")
            verdict.figure(f"port {port} {corner} lane-to-lane spread", spread, SPREAD_PS, "below")
            verdict.figure(f"port {port} {corner} receive setup margin", setup, 0.0, "min")
            verdict.figure(f"port {port} {corner} receive hold margin", hold, 0.0, "min")
            verdict.figure(f"port {port} {corner} lanes outside their budget", missed, 0, "max", unit="")
            summary.append(f"{port:>4} {corner:>6} {skew_low:7.1f} to {skew_high:6.1f} {spread:8.1f} "
                           f"{setup:8.1f} {hold:8.1f} {missed:6d}")

    with open(table_path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        for row in table:
            writer.writerow({key: f"{value:.1f}" if isinstance(value, float) else value for key, value in row.items()})
    status = verdict.finish()
    with open(summary_path, "w") as handle:
        handle.write(f"lane timing of {args.level} at {place}, nominal delays on extracted parasitics\n"
                     f"from {', '.join(sources)}\n"
                     f"transmit skew {low:g} to {high:g} ps, lane-to-lane spread under {SPREAD_PS:g} ps, "
                     f"receive data valid {valid:g} ps either side of each rx_fclk edge, margins at least 0\n\n"
                     "port corner  transmit skew   spread    setup     hold  lanes missed\n")
        handle.write("\n".join(summary) + "\n\n")
        handle.write(f"{'PASS' if status == 0 else 'FAIL'}: {verdict.title}, table in {table_path}\n")
    verdict.note(f"table {table_path}, summary {summary_path}")
    return status


if __name__ == "__main__":
    main_guard("interface", main)
