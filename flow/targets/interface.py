#!/usr/bin/env python3
"""The per-lane interface table of every port at both corners: transmit skew and receive margins."""
import argparse
import csv
import os
import re
import textwrap

from targets import PORTS, Unreadable, Verdict, main_guard, number, read_probe, read_table

# transmit: each lane transition lies this far ahead of the next forwarded-clock edge
WINDOW = {"temari_d2d": (165.0, 235.0), "temari_port": (170.0, 230.0)}
LANE_SPREAD = 40.0
# receive data window about each forwarded-clock edge, which probe.tcl applies
VALID = {"temari_d2d": 130, "temari_port": 135}
WIRES = {"extracted": "parasitics extracted from the routing with the kit's rules",
         "estimated from placement": "wire parasitics estimated from placement, which no budget is judged on"}
PLACE = {"temari_d2d": "the bump feed points (the die's pins)", "temari_port": "the port's pins"}

COLUMNS = ["corner", "port", "lane", "tx_rise_min_ps", "tx_rise_max_ps", "tx_fall_min_ps", "tx_fall_max_ps",
           "rx_setup_rise_ps", "rx_hold_rise_ps", "rx_setup_fall_ps", "rx_hold_fall_ps", "inside"]


def bounds(row, transitions):
    """Earliest and latest arrival over the given transitions of one entry."""
    early, late = [], []
    for transition in transitions:
        if row[f"{transition}_early"] != "---":
            early.append(number(row[f"{transition}_early"], "lane arrival"))
            late.append(number(row[f"{transition}_late"], "lane arrival"))
    if not early:
        raise Unreadable(f"no {'/'.join(transitions)} arrival at port {row['port']} lane {row['lane']}")
    return min(early), max(late)


def transmit(folder, level):
    """Skew bounds of each lane against its forwarded clock, and each lane's own bounds, by launching edge."""
    rows = read_table(os.path.join(folder, "lanes.tsv"), "lane arrivals",
                      ["port", "lane", "clock", "edge", "rise_early", "rise_late", "fall_early", "fall_late"])
    clocks, lanes = {}, {}
    for row in rows:
        port = int(row["port"])
        forwarded = f"tx{port}_fclk" if level == "temari_d2d" else "tx_fclk"
        if row["lane"] == "fclk" and row["clock"] == forwarded:
            # the forwarded clock rises on the rising edge and falls on the falling one
            clocks[(port, row["edge"])] = bounds(row, ["rise" if row["edge"] == "rise" else "fall"])
        elif row["lane"] != "fclk" and row["clock"] == "tx_clk":
            lanes[(port, int(row["lane"]), row["edge"])] = bounds(row, ["rise", "fall"])
    skews = {}
    for (port, lane, edge), (early, late) in lanes.items():
        if (port, edge) not in clocks:
            raise Unreadable(f"no {edge} edge of port {port}'s forwarded clock at its pin")
        clock_early, clock_late = clocks[(port, edge)]
        skews[(port, lane, edge)] = (clock_early - late, clock_late - early)
    return skews, lanes


def receive(folder, level):
    rows = read_table(os.path.join(folder, "receive.tsv"), "receive path ends",
                      ["input", "endpoint", "check", "edge", "slack_ps"])
    margins = {}
    for row in rows:
        found = re.fullmatch(r"rx(\d?)_lane\[(\d+)\]", row["input"])
        if not found:
            raise Unreadable(f"receive path from {row['input']}, which is no receive lane")
        port = int(found.group(1) or 0)
        key = (port, int(found.group(2)), row["check"], row["edge"])
        slack = number(row["slack_ps"], f"slack into {row['endpoint']}")
        margins[key] = min(slack, margins.get(key, slack))
    return margins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="probe folder of the slow corner")
    parser.add_argument("--fast", required=True, help="probe folder of the fast corner")
    parser.add_argument("--csv", required=True, help="the table, one row a lane and corner")
    parser.add_argument("--rst", required=True, help="the table's page")
    args = parser.parse_args()

    metas = {corner: read_probe(folder) for corner, folder in (("slow", args.slow), ("fast", args.fast))}
    for corner, meta in metas.items():
        if meta["corner"] != corner:
            raise Unreadable(f"the {corner} folder holds the {meta['corner']} corner")
    level = metas["slow"]["level"]
    if metas["fast"]["level"] != level or metas["fast"]["sources"] != metas["slow"]["sources"]:
        raise Unreadable("the two corners come from different layouts")
    parasitics = "extracted" if all(meta["parasitics"] == "extracted" for meta in metas.values()) \
        else "estimated from placement"
    verdict = Verdict("interface", level, "", parasitics)
    low, high = WINDOW[level]
    ports = PORTS if level == "temari_d2d" else [0]

    table = []
    summary = []
    for corner, folder in (("slow", args.slow), ("fast", args.fast)):
        skews, lanes = transmit(folder, level)
        margins = receive(folder, level)
        for port in ports:
            rows = []
            for lane in range(64):
                row = {"corner": corner, "port": port, "lane": lane}
                for edge in ("rise", "fall"):
                    if (port, lane, edge) not in skews:
                        raise Unreadable(f"port {port} lane {lane} has no transition from the {edge} edge at {corner}")
                    row[f"tx_{edge}_min_ps"], row[f"tx_{edge}_max_ps"] = skews[(port, lane, edge)]
                    for check in ("setup", "hold"):
                        key = (port, lane, check, edge)
                        if key not in margins:
                            raise Unreadable(f"port {port} lane {lane} has no {check} path to its {edge} capture flop "
                                             f"at {corner}")
                        row[f"rx_{check}_{edge}_ps"] = margins[key]
                tx = [row[f"tx_{edge}_{bound}_ps"] for edge in ("rise", "fall") for bound in ("min", "max")]
                rx = [row[f"rx_{check}_{edge}_ps"] for check in ("setup", "hold") for edge in ("rise", "fall")]
                row["inside"] = "yes" if low <= min(tx) and max(tx) <= high and min(rx) >= 0 else "no"
                rows.append(row)
            table += rows

            # lane-to-lane spread: every transition that one edge launches, over the port's lanes
            spread = max(max(lanes[(port, lane, edge)][1] for lane in range(64))
                         - min(lanes[(port, lane, edge)][0] for lane in range(64)) for edge in ("rise", "fall"))
            tx_low = min(min(row["tx_rise_min_ps"], row["tx_fall_min_ps"]) for row in rows)
            tx_high = max(max(row["tx_rise_max_ps"], row["tx_fall_max_ps"]) for row in rows)
            setup = min(min(row["rx_setup_rise_ps"], row["rx_setup_fall_ps"]) for row in rows)
            hold = min(min(row["rx_hold_rise_ps"], row["rx_hold_fall_ps"]) for row in rows)
            outside = sum(row["inside"] == "no" for row in rows)
            verdict.figure(f"port {port} {corner} transmit skew, earliest", tx_low, (low, high), "window")
            verdict.figure(f"port {port} {corner} transmit skew, latest", tx_high, (low, high), "window")
            verdict.figure(f"port {port} {corner} lane-to-lane spread", spread, LANE_SPREAD, "below")
            verdict.figure(f"port {port} {corner} receive setup margin", setup, 0.0, "min")
            verdict.figure(f"port {port} {corner} receive hold margin", hold, 0.0, "min")
            summary.append((port, corner, tx_low, tx_high, spread, setup, hold, outside))

    os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        for row in table:
            writer.writerow({key: f"{value:.1f}" if isinstance(value, float) else value for key, value in row.items()})
    write_page(args, level, metas, parasitics, summary, (low, high))
    verdict.note(f"table in {args.csv} and {args.rst}")
    return verdict.finish()


def write_page(args, level, metas, parasitics, summary, window):
    low, high = window
    title = "Lane timing of the die" if level == "temari_d2d" else "Lane timing of the port"
    source = ", ".join(os.path.relpath(path) for path in metas["slow"]["sources"])
    lines = [
        f".. written by flow/targets/interface.py from {source}",
        "",
        title,
        "=" * len(title),
        "",
        textwrap.fill(f"Every figure is taken at {PLACE[level]}, from {WIRES[parasitics]}, at the slow "
        "(SS) and the fast (FF) corner, without derates or clock uncertainty. A transmit skew is the time from a lane "
        "transition to the next forwarded-clock edge. Its least and greatest values bound every transition "
        "of the lane that one edge launches, rising or falling, against that edge of the forwarded clock. "
        f"The budget is {low:g} to {high:g} ps. The receive margins are the slack of each lane's capture flops "
        f"for data valid from {VALID[level]} ps before to {VALID[level]} ps after each edge of the forwarded clock, "
        "on the rising and the falling edge, and the budget is zero or more. The lane-to-lane spread is the range of all transitions that one edge launches in a "
        f"port, and must stay under {LANE_SPREAD:g} ps. The sign-off timing applies the derates and "
        "uncertainty to the same paths.", 79),
        "",
        ".. list-table:: Worst lanes of each port",
        "   :header-rows: 1",
        "",
        "   * - Port",
        "     - Corner",
        "     - Transmit skew (ps)",
        "     - Spread (ps)",
        "     - Setup margin (ps)",
        "     - Hold margin (ps)",
        "     - Lanes outside",
    ]
    for port, corner, tx_low, tx_high, spread, setup, hold, outside in summary:
        lines += [f"   * - {port}", f"     - {corner}", f"     - {tx_low:.1f} to {tx_high:.1f}", f"     - {spread:.1f}",
                  f"     - {setup:.1f}", f"     - {hold:.1f}", f"     - {outside}"]
    csv_path = os.path.relpath(os.path.abspath(args.csv), os.path.dirname(os.path.abspath(args.rst)))
    lines += [
        "",
        textwrap.fill("The full table holds one row for each lane and corner. In it ``rise`` and ``fall`` name the "
                      "edge of the forwarded clock.", 79),
        "",
        ".. csv-table:: Every lane",
        f"   :file: {csv_path}",
        "   :header-rows: 1",
        "",
    ]
    with open(args.rst, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main_guard("interface", main)
