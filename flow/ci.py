#!/usr/bin/env python3
"""Continuous integration: the checks of each level in turn, then one summary."""
import os
import subprocess
import sys
import time

LEVELS = ["temari_port", "temari_d2d"]
STEPS = [
    ("bench", "sign-off lock, design and bench"),
    ("flow", "flow at full size, as far as it goes"),
    ("early", "sign-off early checks on the placed DEF"),
    ("check", "floorplan and scan check"),
    ("equiv", "equivalence of the last netlist to the RTL"),
    ("gate", "negative slack against signoff/pending"),
]

# the top reads the port's views, and the checks of a level read its layout
NEEDS = {
    ("temari_d2d", "flow"): [("temari_port", "flow")],
}
for level in LEVELS:
    for step in ("early", "check", "equiv", "gate"):
        NEEDS.setdefault((level, step), []).append((level, "flow"))


def minutes(seconds):
    return f"{seconds / 60:5.1f} min"


def main(cores):
    folder = os.path.join("build", "ci")
    os.makedirs(folder, exist_ok=True)
    results = {}
    rows = []
    start = time.time()
    jobs = [("project", "tests", "reference model tests", [sys.executable, "-m", "pytest", "-q", "tests"])]
    for level in LEVELS:
        for step, text in STEPS:
            jobs.append((level, step, text, ["make", f"LEVEL={level}", f"NUM_CORES={cores}", step]))
    for level, step, text, command in jobs:
        missing = [f"{need_level} {need_step}" for need_level, need_step in NEEDS.get((level, step), [])
                   if results.get((need_level, need_step)) != "PASS"]
        if missing:
            results[(level, step)] = "FAIL"
            rows.append((level, step, "FAIL", 0.0, f"not run, since {', '.join(missing)} failed"))
            print(f"ci: {level} {step}: not run, since {', '.join(missing)} failed", flush=True)
            continue
        log = os.path.join(folder, f"{level}.{step}.log")
        print(f"ci: {level} {step}: {text} (log {log})", flush=True)
        began = time.time()
        with open(log, "w") as handle:
            status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
        spent = time.time() - began
        verdict = "PASS" if status == 0 else "FAIL"
        results[(level, step)] = verdict
        rows.append((level, step, verdict, spent, "" if status == 0 else f"exit {status}"))
        with open(log) as handle:
            lines = handle.read().splitlines()
        verdicts = ("SIGNOFF", "check_floorplan", f"{level}: setup", f"{level}: hold")
        shown = lines[-30:] if status else [line for line in lines if line.startswith(verdicts)
                                            or "Verdict:" in line or " passed in " in line]
        for line in shown:
            print(f"    {line[:200]}")
        print(f"ci: {level} {step}: {verdict} in {minutes(spent)}", flush=True)

    print()
    print(f"{'level':12} {'step':6} {'result':6} {'wall':>9}  note")
    for level, step, verdict, spent, note in rows:
        print(f"{level:12} {step:6} {verdict:6} {minutes(spent)}  {note}")
    failed = [f"{level} {step}" for level, step, verdict, _, _ in rows if verdict != "PASS"]
    total = minutes(time.time() - start).strip()
    if failed:
        print(f"CI FAIL: {len(failed)} of {len(rows)} steps failed in {total} ({', '.join(failed)})")
    else:
        print(f"CI PASS: {len(rows)} of {len(rows)} steps passed in {total}")
    print(f"steps: {len(rows) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else "8"))
