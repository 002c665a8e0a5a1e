#!/usr/bin/env python3
"""Four-state run of a level's RTL from reset: reset_x.py prepare ... | check FOLDER"""
import argparse
import fnmatch
import os
import re
import sys

# cycles of the core clock
RESET_CYCLES = 32
FIRST_CHECK = 24
RUN_CYCLES = 400


def fail(text):
    sys.exit(f"reset x: {text}")


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def top_ports(files, top):
    for path in files:
        text = read(path)
        found = re.search(rf"^\s*module\s+{top}\b(.*?)\);", text, re.S | re.M)
        if not found:
            continue
        header = re.sub(r"//[^\n]*|/\*.*?\*/", "", found.group(1), flags=re.S)
        ports = re.findall(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)", header)
        if not ports:
            fail(f"no ports read in the header of {top} in {path}")
        return ports
    fail(f"no module {top} in the design files")


def prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    for path in arguments.model:
        read(path)
    ports = top_ports(arguments.file, arguments.top)
    inputs = [name for direction, name in ports if direction == "input"]
    outputs = [name for direction, name in ports if direction == "output"]

    clocks = {}
    for entry in arguments.clock:
        found = re.fullmatch(r"(\w+)=(\d+)(?:@(\d+))?", entry)
        if not found or found.group(1) not in inputs:
            fail(f"unread clock {entry}")
        clocks[found.group(1)] = (int(found.group(2)), int(found.group(3) or 0))
    if arguments.core not in clocks:
        fail(f"no period for {arguments.core}")
    resets = [name for name in inputs if re.fullmatch(r"\w*rst_n", name)]
    if not resets:
        fail("no reset input")

    signals = []
    for pattern in arguments.output:
        matched = [name for name in outputs if fnmatch.fnmatchcase(name, pattern)]
        if not matched:
            fail(f"no output matches {pattern}")
        signals += [name for name in matched if name not in signals]
    signals += arguments.probe

    connections = []
    for direction, name in ports:
        if name in clocks:
            value = name
        elif name in resets:
            value = "reset_n"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    parameters = ", ".join(f".{name}({value})" for name, value in
                           (pair.split("=", 1) for pair in arguments.param))
    period = clocks[arguments.core][0]
    lines = [
        "`timescale 1ps/1ps",
        "module reset_x_tb;",
        f"  localparam int SIGNALS = {len(signals)};",
        "  logic reset_n = 1'b0;",
        "  longint unknown_at [SIGNALS];",
        "  int unknown_count [SIGNALS];",
    ]
    for name in clocks:
        lines.append(f"  logic {name} = 1'b0;")
    lines.append("")
    lines.append(f"  {arguments.top} {'#(' + parameters + ') ' if parameters else ''}dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    for name, (clock_period, phase) in clocks.items():
        lines.append(f"  initial begin #{phase + clock_period // 2}; forever #{clock_period // 2} {name} = ~{name}; end")
    lines += [
        "",
        "  // every reset held low, then released together; every other input low",
        "  initial begin",
        "    for (int index = 0; index < SIGNALS; index++) begin",
        "      unknown_at[index] = -1;",
        "      unknown_count[index] = 0;",
        "    end",
        f"    repeat ({RESET_CYCLES}) @(posedge {arguments.core});",
        "    reset_n = 1'b1;",
        f"    repeat ({RUN_CYCLES}) @(posedge {arguments.core});",
        "    judge();",
        "    $finish;",
        "  end",
        "",
        f"  // from a few cycles into reset, when every reset synchronizer has its value",
        "  int cycle = 0;",
        f"  always @(negedge {arguments.core}) begin",
        "    cycle++;",
        f"    if (cycle >= {FIRST_CHECK}) begin",
    ]
    for index, name in enumerate(signals):
        lines += [
            f"      if ($isunknown(dut.{name})) begin",
            f"        if (unknown_at[{index}] < 0) unknown_at[{index}] = $time;",
            f"        unknown_count[{index}]++;",
            "      end",
        ]
    lines += [
        "    end",
        "  end",
        "",
        "  task automatic judge();",
        "    int known = 0;",
    ]
    for index, name in enumerate(signals):
        lines += [
            f"    if (unknown_count[{index}] == 0) begin",
            "      known++;",
            f"      $display(\"reset x: {name} known\");",
            "    end else begin",
            f"      $error(\"reset x: {name} UNKNOWN in %0d checks, first at %0d ps\", unknown_count[{index}], unknown_at[{index}]);",
            "    end",
        ]
    lines += [
        f"    $display(\"reset x: %0d of %0d signals known over %0d core cycles from reset\", known, SIGNALS, cycle);",
        "  endtask",
        "",
        "endmodule",
    ]
    bench = os.path.join(arguments.out, "reset_x_tb.sv")
    with open(bench, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        for folder in arguments.inc:
            handle.write(f"-I {folder}\n")
        handle.write("\n".join(arguments.model + arguments.file + [bench]) + "\n")
    with open(os.path.join(arguments.out, "signals"), "w") as handle:
        handle.write("\n".join(signals) + "\n")
    print(f"reset x: {len(signals)} signals of {arguments.top}, resets {' '.join(resets)}, {period} ps core period")


def check(arguments):
    log = os.path.join(arguments.folder, "reset_x.log")
    text = read(log)
    signals = read(os.path.join(arguments.folder, "signals")).split()
    known = set(re.findall(r"^reset x: (\S+) known$", text, re.M))
    unknown = re.findall(r"^.*reset x: \S+ UNKNOWN.*$", text, re.M)
    summary = re.findall(r"^reset x: (\d+) of (\d+) signals known", text, re.M)
    for line in unknown:
        print(line)
    if unknown or known != set(signals) or summary != [(str(len(signals)), str(len(signals)))]:
        fail(f"FAIL ({len(known)} of {len(signals)} signals known), see {log}")
    print(f"reset x: PASS, {len(signals)} of {len(signals)} signals known")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--top", required=True)
    setup.add_argument("--file", nargs="+", required=True)
    setup.add_argument("--inc", nargs="*", default=[])
    setup.add_argument("--model", nargs="*", default=[])
    setup.add_argument("--param", nargs="*", default=[])
    setup.add_argument("--clock", nargs="+", required=True)
    setup.add_argument("--core", default="core_clk")
    setup.add_argument("--output", nargs="+", required=True)
    setup.add_argument("--probe", nargs="*", default=[])
    setup.add_argument("--out", required=True)
    verdict = commands.add_parser("check")
    verdict.add_argument("folder")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
