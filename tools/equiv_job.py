#!/usr/bin/env python3
"""Job file for eqcheck: the RTL reference against the level's last netlist."""
import os
import re
import sys

env = os.environ
libs = env["SYNTH_LIB_FILES"].split()
clocks = env["EQUIV_CLOCKS"].split()
top = env["DESIGN_NAME"]
folder = sys.argv[1]

# an x of the reference may take any value only where the RTL leaves one open
with open(f"{folder}/in/reference.findings") as handle:
    kinds = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

# the hints name the keys that synthesis made the job need, such as clock
# gates that stand for enables
needed = []
with open(f"{folder}/in/hints/hints.lec") as handle:
    for line in handle:
        found = re.match(r"# the job needs (\w+): (\w+)", line)
        if found:
            needed.append(f"{found.group(1)}: {found.group(2)}")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


lines = [
    "input_paths:",
    "  - ['in/reference.v', 'in/reference.v.boxes']",
    "  - ['in/netlist.v', 'in/reference.v.boxes']",
    f"verilog_design1_top: '{top}'",
    f"verilog_design2_top: '{top}'",
    f"liberty_files: {quoted(libs)}",
    "mode: replace",
    f"golden_x: {golden_x}",
    "coarse_cells: true",
    f"clock: {quoted(clocks)}",
    "control_rule: off",
    "constants: {scan_en: 0}",
    "hints: ['in/hints']",
    f"threads: {env.get('NUM_CORES', '8')}",
    f"budget_wall_s: {env.get('EQUIV_BUDGET_S', '2400')}",
    "report_json: report.json",
] + needed
sys.stdout.write("\n".join(lines) + "\n")
