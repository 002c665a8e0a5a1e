#!/usr/bin/env python3
"""Scan shift test of a placed netlist: scan_shift.py prepare ... | check FOLDER"""
import argparse
import os
import random
import re
import sys

VT_SUFFIXES = ["R", "L", "SL"]
MODEL_FILES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]


def fail(text):
    sys.exit(f"scan shift: {text}")


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def write_cell_models(platform, folder):
    """The kit models the RVT cells only; the other flavours have the same logic
    under their own names, so each is a renamed copy made for the run."""
    source = os.path.join(platform, "verilog", "stdcell")
    names = sorted(os.listdir(source)) if os.path.isdir(source) else []
    picked = [name for kind in MODEL_FILES for name in names if name.startswith(f"asap7sc7p5t_{kind}_RVT_")]
    if len(picked) != len(MODEL_FILES) or "empty.v" not in names:
        fail(f"the kit's cell models are not all in {source}")
    paths = []
    for suffix in VT_SUFFIXES:
        text = "".join(read(os.path.join(source, name)) for name in picked + ["empty.v"])
        path = os.path.join(folder, f"cells_{suffix}.v")
        with open(path, "w") as handle:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
        paths.append(path)
    return paths


def parse_modules(paths):
    """Ports of each module, and its scan flops and instances of other modules."""
    modules = {}
    for path in paths:
        text = read(path)
        for found in re.finditer(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.S | re.M):
            name, body = found.group(1), found.group(2)
            ports = []
            for port in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
                width = abs(int(port.group(2)) - int(port.group(3))) + 1 if port.group(2) else 1
                ports.append((port.group(1), port.group(4), width))
            cells = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", body, re.M)
            modules[name] = {"ports": ports, "cells": cells}
    return modules


def scan_flops(modules, name):
    total = 0
    for cell in modules[name]["cells"]:
        if cell.startswith("SDF"):
            total += 1
        elif cell in modules:
            total += scan_flops(modules, cell)
    return total


def read_chains(path):
    chains = {}
    for line in read(path).splitlines():
        if not line.strip():
            continue
        found = re.fullmatch(r"scan_in\[(\d+)\] scan_out\[(\d+)\] (.*)", line)
        fields = found.group(3).split() if found else []
        if not found or found.group(1) != found.group(2) or len(fields) % 2:
            fail(f"unread line in {path}: {line}")
        values = dict(zip(fields[0::2], fields[1::2]))
        try:
            chains[int(found.group(1))] = (int(values["flops"]), int(values["cycles"]), int(values["inverted"]))
        except (KeyError, ValueError):
            fail(f"unread line in {path}: {line}")
    return chains


def prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    cells = write_cell_models(arguments.platform, arguments.out)
    modules = parse_modules(arguments.netlist)
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
    ports = {name: (direction, width) for direction, name, width in modules[arguments.top]["ports"]}
    for name in ["scan_en", "scan_in", "scan_out"] + arguments.clocks:
        if name not in ports:
            fail(f"{arguments.top} has no port {name}")
    width = ports["scan_in"][1]
    if ports["scan_out"][1] != width:
        fail("scan_in and scan_out differ in width")

    chains = read_chains(arguments.chains)
    if sorted(chains) != list(range(width)):
        fail(f"{arguments.chains} lists chains {sorted(chains)}, the RTL has {width} scan ports")
    flops = scan_flops(modules, arguments.top)
    listed = sum(entry[0] for entry in chains.values())
    if listed != flops:
        fail(f"the chains hold {listed} flops, the netlist {flops}")
    for chain, (count, cycles, _) in chains.items():
        if count < 1 or cycles < 1 or cycles > count:
            fail(f"chain {chain} lists {count} flops and {cycles} cycles")

    # one tester clock at every root, every other input held low
    generator = random.Random(arguments.seed)
    bits = arguments.bits
    longest = max(entry[1] for entry in chains.values())
    patterns = ["".join(generator.choice("01") for _ in range(bits)) for _ in range(width)]
    connections = []
    for direction, name, size in modules[arguments.top]["ports"]:
        if name in arguments.clocks:
            value = "test_clock"
        elif name == "scan_en":
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = f"{size}'b0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {width};",
        f"  localparam int BITS = {bits};",
        f"  localparam int CYCLES = {longest + bits};",
        f"  int length [CHAINS] = '{{{', '.join(str(chains[chain][1]) for chain in range(width))}}};",
        f"  bit inverted [CHAINS] = '{{{', '.join(str(chains[chain][2]) for chain in range(width))}}};",
        f"  bit [BITS-1:0] pattern [CHAINS] = '{{{', '.join(f'{bits}' + chr(39) + 'b' + text[::-1] for text in patterns)}}};",
        "  logic test_clock = 1'b0;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire [CHAINS-1:0] scan_out;",
        "  logic [CYCLES-1:0] seen [CHAINS];",
        "  logic [CYCLES-1:0] known [CHAINS];",
        "",
        f"  {arguments.top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  always #5 test_clock = ~test_clock;",
        "",
        "  // scan_out is read and scan_in set late in each cycle, after the falling edge",
        "  initial begin",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge test_clock);",
        "      #2.5;",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        seen[chain][cycle] = scan_out[chain] === 1'b1;",
        "        known[chain][cycle] = scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1;",
        "        scan_in[chain] = cycle < BITS ? pattern[chain][cycle] : 1'b0;",
        "      end",
        "    end",
        "    judge();",
        "    $finish;",
        "  end",
        "",
        "  function automatic bit comes_out(int chain, int delay, bit flip);",
        "    for (int index = 0; index < BITS; index++) begin",
        "      if (delay + index >= CYCLES || !known[chain][delay + index]",
        "          || seen[chain][delay + index] != (pattern[chain][index] ^ flip)) begin",
        "        return 0;",
        "      end",
        "    end",
        "    return 1;",
        "  endfunction",
        "",
        "  task automatic judge();",
        "    int passed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (comes_out(chain, length[chain], inverted[chain])) begin",
        "        passed++;",
        "        $display(\"scan shift: chain %0d passed, %0d cycles, inverted %0d\", chain, length[chain], inverted[chain]);",
        "      end else begin",
        "        int found = -1;",
        "        bit flip = 0;",
        "        for (int delay = 0; delay + BITS <= CYCLES && found < 0; delay++) begin",
        "          for (int polarity = 0; polarity < 2; polarity++) begin",
        "            if (found < 0 && comes_out(chain, delay, polarity[0])) begin",
        "              found = delay;",
        "              flip = polarity[0];",
        "            end",
        "          end",
        "        end",
        "        if (found < 0) begin",
        "          $error(\"scan shift: chain %0d FAILED, the pattern does not come out (expected after %0d cycles)\", chain, length[chain]);",
        "        end else begin",
        "          $error(\"scan shift: chain %0d FAILED, the pattern comes out after %0d cycles, inverted %0d (expected %0d, %0d)\",",
        "                 chain, found, flip, length[chain], inverted[chain]);",
        "        end",
        "      end",
        "    end",
        "    $display(\"scan shift: %0d of %0d chains passed\", passed, CHAINS);",
        "  endtask",
        "",
        "endmodule",
    ]
    bench = os.path.join(arguments.out, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for path in arguments.model + arguments.netlist:
        read(path)
    with open(os.path.join(arguments.out, "chains"), "w") as handle:
        handle.write(f"{width}\n")
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("\n".join(cells + arguments.model + arguments.netlist + [bench]) + "\n")
    print(f"scan shift: {width} chains, {flops} flops, longest {longest} cycles, {bits} bits a chain")


def check(arguments):
    log = os.path.join(arguments.folder, "shift.log")
    text = read(log)
    chains = int(read(os.path.join(arguments.folder, "chains")))
    passed = re.findall(r"^scan shift: chain (\d+) passed", text, re.M)
    summary = re.findall(r"^scan shift: (\d+) of (\d+) chains passed", text, re.M)
    failed = re.findall(r"^.*scan shift: chain \d+ FAILED.*$", text, re.M)
    for line in failed:
        print(line)
    if failed or summary != [(str(chains), str(chains))] \
            or sorted(set(int(chain) for chain in passed)) != list(range(chains)):
        fail(f"FAIL ({len(set(passed))} of {chains} chains passed), see {log}")
    print(f"scan shift: PASS, {chains} of {chains} chains")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--top", required=True)
    setup.add_argument("--netlist", action="append", required=True)
    setup.add_argument("--model", action="append", default=[])
    setup.add_argument("--chains", required=True)
    setup.add_argument("--clocks", nargs="+", required=True)
    setup.add_argument("--platform", required=True)
    setup.add_argument("--out", required=True)
    setup.add_argument("--bits", type=int, default=200)
    setup.add_argument("--seed", type=int, default=1)
    verdict = commands.add_parser("check")
    verdict.add_argument("folder")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
