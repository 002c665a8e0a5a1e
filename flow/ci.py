#!/usr/bin/env python3
"""Continuous integration: the checks of both levels, side by side where they
are independent, within one budget of cores, then one summary."""
import os
import subprocess
import sys
import time

LEVELS = ["temari_port", "temari_d2d"]

# step, text, share of the cores (a fraction of the budget, at least 1)
STEPS = [
    ("bench", "sign-off lock, design, bench, mutants and coverage", 0.15),
    ("flow", "flow at full size, as far as it goes", 0.6),
    ("early", "sign-off early checks on the placed DEF", 0.3),
    ("check", "floorplan and scan check", 0.1),
    ("equiv", "equivalence of the last netlist to the RTL", 0.1),
    ("gate", "negative slack against signoff/pending", 0.1),
    ("scan-shift", "scan shift through every chain of the placed netlist", 0.1),
    ("reset-x", "four-state run of the RTL from reset", 0.1),
]

# the top reads the port's views, and the checks of a level read its layout
NEEDS = {
    ("temari_d2d", "flow"): [("temari_port", "flow")],
}
for level in LEVELS:
    for step in ("early", "check", "equiv", "gate", "scan-shift"):
        NEEDS.setdefault((level, step), []).append((level, "flow"))


def minutes(seconds):
    return f"{seconds / 60:5.1f} min"


def report(level, step, verdict, spent, log, status):
    with open(log) as handle:
        lines = handle.read().splitlines()
    verdicts = ("SIGNOFF", "check_floorplan", f"{level}: setup", f"{level}: hold")
    shown = lines[-30:] if status else [line for line in lines if line.startswith(verdicts)
                                        or "Verdict:" in line or " passed in " in line]
    for line in shown:
        print(f"    {line[:200]}")
    print(f"ci: {level} {step}: {verdict} in {minutes(spent)}", flush=True)


def main(budget):
    folder = os.path.join("build", "ci")
    os.makedirs(folder, exist_ok=True)
    jobs = [("project", "tests", "reference model tests", 1,
             [sys.executable, "-m", "pytest", "-q", "tests"])]
    for level in LEVELS:
        for step, text, share in STEPS:
            cores = max(1, round(budget * share))
            jobs.append((level, step, text, cores,
                         ["make", f"LEVEL={level}", f"NUM_CORES={cores}", step]))

    results = {}
    rows = []
    running = {}
    waiting = list(jobs)
    start = time.time()
    while waiting or running:
        # drop jobs whose inputs failed, start those that fit
        for job in list(waiting):
            level, step, text, cores, command = job
            needs = NEEDS.get((level, step), [])
            missing = [f"{need_level} {need_step}" for need_level, need_step in needs
                       if results.get((need_level, need_step), "PASS") != "PASS"]
            if missing:
                waiting.remove(job)
                results[(level, step)] = "FAIL"
                rows.append((level, step, "FAIL", 0.0, f"not run, since {', '.join(missing)} failed"))
                print(f"ci: {level} {step}: not run, since {', '.join(missing)} failed", flush=True)
                continue
            if any((need_level, need_step) not in results for need_level, need_step in needs):
                continue
            used = sum(entry[1] for entry in running.values())
            if running and used + cores > budget:
                continue
            log = os.path.join(folder, f"{level}.{step}.log")
            print(f"ci: {level} {step}: {text}, {cores} cores (log {log})", flush=True)
            handle = open(log, "w")
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT)
            running[process.pid] = (process, cores, job, log, handle, time.time())
            waiting.remove(job)
        if not running:
            continue
        pid, status = os.wait()
        if pid not in running:
            continue
        process, cores, job, log, handle, began = running.pop(pid)
        handle.close()
        level, step = job[0], job[1]
        status = os.waitstatus_to_exitcode(status)
        spent = time.time() - began
        verdict = "PASS" if status == 0 else "FAIL"
        results[(level, step)] = verdict
        rows.append((level, step, verdict, spent, "" if status == 0 else f"exit {status}"))
        report(level, step, verdict, spent, log, status)

    print()
    print(f"{'level':12} {'step':10} {'result':6} {'wall':>9}  note")
    for level, step, verdict, spent, note in rows:
        print(f"{level:12} {step:10} {verdict:6} {minutes(spent)}  {note}")
    failed = [f"{level} {step}" for level, step, verdict, _, _ in rows if verdict != "PASS"]
    total = minutes(time.time() - start).strip()
    if failed:
        print(f"CI FAIL: {len(failed)} of {len(rows)} steps failed in {total} ({', '.join(failed)})")
    else:
        print(f"CI PASS: {len(rows)} of {len(rows)} steps passed in {total}")
    print(f"steps: {len(rows) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(int(sys.argv[1]) if len(sys.argv) > 1 else 8))
