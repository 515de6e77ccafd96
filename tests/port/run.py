#!/usr/bin/env python3
"""Input port checks bound into the cluster testbench

Builds the sign-off testbench with the port monitors of this folder bound
into it and plays every sign-off bench run, first on rtl/ and then on a copy
of rtl/ with each listed fault applied. Every run on rtl/ must pass the bench
and every monitor, and the monitors must have seen a beat to judge. Each fault
must make a monitor report an error in at least one run, which shows that the
monitor can fail.
"""

import argparse
import concurrent.futures
import os
import re
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "bench"))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "survivors"))
import run_bench  # noqa: E402
import run_survivors  # noqa: E402

ROOT = run_bench.ROOT
MONITORS = ["tests/port/stop_drain_check.sv"]

# One-line faults that change what the cluster does at its input port and no
# output beat: file, line, old text, new text, what it does
FAULTS = [
    {
        "name": "stopped_never_set",
        "file": "rtl/packet_sequencer.v",
        "line": 471,
        "old": "stopped <= 1'b1;",
        "new": ";",
        "does": "the sequencer never raises stopped, so after the stop the parser keeps the solve's hold on "
                "every header and MATRIX packets wait at the port until the STATUS beat has gone out",
    },
]

SUMMARY = re.compile(r"^PORT CHECK SUMMARY (\d+) MATRIX beats offered .*, (\d+) refused$")


# Judge one run's log: the bench's own verdict, and the monitors'
def judge_log(path):
    with open(path) as handle:
        output = handle.read()
    lines = [line for line in output.splitlines()
             if line.strip() and not line.startswith(("- ", "WARNING: ")) and "$finish called" not in line]
    port = [line for line in lines if line.startswith("PORT CHECK")]
    bench = [line for line in lines if not line.startswith("PORT CHECK")]
    bench_passed = bool(bench) and bench[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
    errors = [line for line in port if line.startswith("PORT CHECK ERROR")]
    summary_lines = [line for line in port if line.startswith("PORT CHECK SUMMARY")]
    matches = [SUMMARY.match(line) for line in summary_lines]
    unread = [line for line in port if not line.startswith(("PORT CHECK ERROR", "PORT CHECK SUMMARY"))]
    unread += [line for line, match in zip(summary_lines, matches) if match is None]
    result = {"bench_passed": bench_passed, "errors": errors, "unread": unread,
              "summary": None, "offered": 0, "refused": 0}
    if len(matches) == 1 and matches[0] is not None:
        result["summary"] = summary_lines[0]
        result["offered"] = int(matches[0].group(1))
        result["refused"] = int(matches[0].group(2))
    return result


# Build one copy with the monitors and play every run on it
def play(fault, build, timeout, jobs):
    name = "unchanged" if fault is None else fault["name"]
    folder = os.path.join(build, name)
    edit = None if fault is None else dict(fault, instance="", table="tests/port/run.py")
    rtl = run_survivors.apply_edit(edit, folder)
    program, log = run_bench.build(os.path.join(folder, "obj"), rtl=os.path.relpath(rtl, ROOT), extra=MONITORS)
    if program is None:
        raise RuntimeError(f"{name}: build failed, see {log}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        runs = list(pool.map(lambda entry: run_bench.run_one(folder, program, entry, timeout=timeout),
                             run_bench.bench_runs()))
    for run in runs:
        run.update(judge_log(run["log"]))
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--build", default="build/port", help="build folder")
    parser.add_argument("--jobs", type=int, default=3, help="runs played at once")
    parser.add_argument("--timeout", type=int, default=300, help="seconds per run")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    failures = 0
    started = time.time()

    # rtl/: the bench and every monitor pass, and the monitors saw beats to judge
    runs = play(None, arguments.build, arguments.timeout, arguments.jobs)
    offered = 0
    for run in runs:
        good = run["bench_passed"] and not run["errors"] and not run["unread"] and run["summary"]
        offered += run["offered"]
        print(f"{'PASS' if good else 'FAIL'} rtl/ {run['name']}: bench {'passes' if run['bench_passed'] else 'fails'}, "
              f"{run['offered']} MATRIX beats offered after a SOLUTION header, {run['refused']} refused", flush=True)
        if not good:
            failures += 1
            for line in (run["errors"] + run["unread"] + run["problems"])[:3]:
                print(f"    {line}")
            if not run["summary"]:
                print("    no single readable PORT CHECK SUMMARY line")
            print(f"    log {run['log']}")
    if offered == 0:
        failures += 1
        print("FAIL rtl/: no run offered a MATRIX beat between a SOLUTION header and its STATUS beat")

    # Each fault: a monitor reports an error in at least one run
    for fault in FAULTS:
        runs = play(fault, arguments.build, arguments.timeout, arguments.jobs)
        caught = [run for run in runs if run["errors"]]
        bench_caught = [run for run in runs if not run["bench_passed"]]
        verdict = "caught" if caught else "NOT CAUGHT"
        print(f"{'PASS' if caught else 'FAIL'} fault {fault['name']} ({fault['file']}:{fault['line']}, {fault['does']}): "
              f"{verdict} by the monitors in {len(caught)} of {len(runs)} runs; "
              f"the bench alone fails {len(bench_caught)} of {len(runs)} runs", flush=True)
        for run in caught[:3]:
            print(f"    {run['name']}: {run['errors'][0]}")
        if not caught:
            failures += 1

    print(f"port checks: {failures} failures, {time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
