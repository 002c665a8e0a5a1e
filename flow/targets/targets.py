"""Shared parts of the target scripts: inputs, tool sessions, figures and verdicts."""
import csv
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PORTS = [0, 1, 2, 3]
LEVELS = ("temari_port", "temari_d2d")
CORNERS = ("slow", "fast")

# exit status: 0 every target met, 1 a target missed, 2 nothing judged
MISSED = 1
CANNOT = 2


class Unreadable(Exception):
    """An input that is missing, empty or not understood."""


def need_file(path, what):
    if not path:
        raise Unreadable(f"no {what} was given")
    if not os.path.isfile(path):
        raise Unreadable(f"{what} {path} does not exist")
    if os.path.getsize(path) == 0:
        raise Unreadable(f"{what} {path} is empty")
    return path


def need_def(path, what):
    need_file(path, what)
    if not path.endswith(".def"):
        raise Unreadable(f"{what} {path} is not a DEF; OpenROAD reads the layouts of this flow only as DEF")
    return path


def env_words(name):
    value = os.environ.get(name, "").split()
    if not value:
        raise Unreadable(f"{name} is not set; run through make, which exports the kit's paths")
    return value


def kit_lefs():
    return env_words("TECH_LEF") + env_words("SC_LEFS") + env_words("MACRO_LEFS")


def kit_libs(corner):
    if corner not in CORNERS:
        raise Unreadable(f"corner {corner} is neither slow nor fast")
    return env_words(f"{corner.upper()}_LIB_FILES") + env_words("MACRO_LIBS")


def rc_rules():
    platform = env_words("PLATFORM_DIR")[0]
    return need_file(os.path.join(platform, "rcx_patterns.rules"), "the kit's extraction rules")


def run_session(tool, script, values, log, threads):
    """One tool session on a Tcl script of this folder; inputs go by the environment."""
    env = dict(os.environ)
    env.update({name: str(value) for name, value in values.items()})
    command = [tool, "-exit", "-no_splash", "-threads", str(threads), os.path.join(HERE, script)]
    os.makedirs(os.path.dirname(os.path.abspath(log)), exist_ok=True)
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env).returncode
    except FileNotFoundError:
        raise Unreadable(f"the tool {tool} is not installed")
    with open(log) as handle:
        lines = handle.read().splitlines()
    # some sessions end with status 0 after a Tcl error, so the log decides too
    errors = [line for line in lines if line.startswith(("Error:", "[ERROR"))]
    if errors:
        raise Unreadable(f"{script} stopped: {errors[0][:300]} (log {log})")
    if status:
        for line in lines[-10:]:
            print(f"    {line[:200]}")
        raise Unreadable(f"{script} stopped with status {status} (log {log})")
    return lines


def read_json(path, what):
    need_file(path, what)
    try:
        with open(path) as handle:
            return json.load(handle)
    except json.JSONDecodeError as error:
        raise Unreadable(f"{what} {path} is not JSON ({error})")


def read_table(path, what, columns):
    """A tab-separated table with a header row that holds at least these columns."""
    need_file(path, what)
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise Unreadable(f"{what} {path} has no rows")
    missing = [name for name in columns if name not in rows[0]]
    if missing:
        raise Unreadable(f"{what} {path} lacks the columns {missing}")
    return rows


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise Unreadable(f"{what} is {text!r}, not a number")


def read_probe(folder):
    """The figures that probe.tcl wrote for one level at one corner."""
    meta = read_json(os.path.join(folder, "probe.json"), "probe record")
    for key in ("level", "corner", "parasitics", "sources"):
        if key not in meta:
            raise Unreadable(f"probe record in {folder} has no {key}")
    if meta["level"] not in LEVELS or meta["corner"] not in CORNERS:
        raise Unreadable(f"probe record in {folder} names level {meta['level']} at corner {meta['corner']}")
    return meta


def port_of(name, level):
    """Port number of a pin or instance name of the die, None at the top's own logic."""
    if level == "temari_port":
        return 0
    found = re.match(r"u_port(\d)/", name)
    return int(found.group(1)) if found else None


class Verdict:
    """Figures against their targets, printed as they come, and one verdict at the end."""

    def __init__(self, script, level, corner="", parasitics="extracted"):
        self.title = " ".join(part for part in (f"targets {script}", level, corner) if part)
        self.misses = []
        self.gaps = []
        self.estimate = parasitics != "extracted"
        print(self.title)
        if self.estimate:
            print(f"  note: parasitics are {parasitics}, not extracted from routing, so nothing here is judged")

    def figure(self, label, value, limit, sense="max", unit="ps", plan=None):
        """A figure with its limit: sense max means at most the limit, min at least, window a pair."""
        if sense == "max":
            met = value <= limit
            bound = f"at most {limit:g}"
        elif sense == "below":
            met = value < limit
            bound = f"under {limit:g}"
        elif sense == "min":
            met = value >= limit
            bound = f"at least {limit:g}"
        else:
            low, high = limit
            met = low <= value <= high
            bound = f"{low:g} to {high:g}"
        state = "met" if met else "MISSED"
        if plan is not None and met and value > plan:
            state = f"met, above the plan's {plan:g}"
        print(f"  {label:48} {value:10.1f} {unit:3} {bound:18} {state}")
        if not met:
            self.misses.append(f"{label} {value:.1f} {unit} ({bound})")
        return met

    def note(self, text):
        print(f"  note: {text}")

    def gap(self, text):
        """A target that this input can't show; it fails the run like a miss, with its own words."""
        print(f"  NOT MEASURED: {text}")
        self.gaps.append(text)

    def finish(self):
        if self.estimate:
            state, status = "NOT JUDGED (estimated parasitics)", CANNOT
        elif self.gaps:
            state, status = f"FAIL ({len(self.misses)} missed, {len(self.gaps)} not measured)", CANNOT
        elif self.misses:
            state, status = f"FAIL ({len(self.misses)} missed)", MISSED
        else:
            state, status = "PASS", 0
        if self.misses and not self.estimate:
            state += "; " + "; ".join(self.misses[:6]) + (" ..." if len(self.misses) > 6 else "")
        print(f"{self.title}: {state}")
        return status


def main_guard(name, body):
    """Runs a script's body; an input it can't read ends the run with status 2 and a plain message."""
    try:
        sys.exit(body())
    except Unreadable as error:
        print(f"targets {name}: cannot judge: {error}")
        sys.exit(CANNOT)
