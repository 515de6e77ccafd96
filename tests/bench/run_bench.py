#!/usr/bin/env python3
"""Cluster bench runs"""

import argparse
import glob
import json
import os
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
PERIOD_NS = "1.111"


# Runs as the sign-off configuration lists them
def bench_runs():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)["bench"]["plusargs"]


def sources(rtl, extra=()):
    files = ["tb/bcg_cluster_tb.sv"]
    files += sorted(glob.glob(os.path.join(ROOT, rtl, "*.v")))
    files += sorted(glob.glob(os.path.join(ROOT, "tests", "models", "*.v")))
    files += [os.path.join(ROOT, path) for path in extra]
    return [os.path.relpath(path, ROOT) for path in files]


# Build the bench with the sign-off tool's initial-value settings, with any
# extra sources (monitors bound into the bench) after the others
def build(folder, rtl="rtl", icarus=False, extra=()):
    os.makedirs(folder, exist_ok=True)
    if icarus:
        binary = os.path.join(folder, "bench.vvp")
        command = ["iverilog", "-g2012", "-s", "bcg_cluster_tb", "-o", binary] + sources(rtl, extra)
        program = ["vvp", "-n", binary]
    else:
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
                   "--x-initial", "unique", "--x-assign", "unique",
                   "--top-module", "bcg_cluster_tb", "--Mdir", folder, "-o", "bench"] + sources(rtl, extra)
        program = [os.path.join(folder, "bench")]
    log = os.path.join(folder, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        return None, log
    return program, log


# Run one entry and judge it as sign-off does
def run_one(folder, program, entry, prefix=(), cases=None, timeout=600, icarus=False):
    plusargs = list(prefix) + entry.split()
    if icarus:
        plusargs = [word for word in plusargs if not word.startswith("+verilator")]
    if cases:
        plusargs.append(f"+cases={cases}")
    plusargs.append(f"+period_ns={PERIOD_NS}")
    name = ",".join(word.lstrip("+") for word in entry.split())
    log = os.path.join(folder, name.replace("=", "_").replace(",", "_").replace("+", "_") + ".log")
    started = time.time()
    try:
        result = subprocess.run(program + plusargs, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
        output = result.stdout + result.stderr
        if result.returncode != 0:
            output += f"\nexit code {result.returncode}\n"
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\ntimed out\n"
    seconds = time.time() - started
    with open(log, "w") as handle:
        handle.write(output)

    # Leave out the simulators' own closing and file warnings
    lines = [line for line in output.splitlines()
             if line.strip() and not line.startswith(("- ", "WARNING: ")) and "$finish called" not in line]
    passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
    problems = [line for line in lines if line.startswith(("ERROR", "MISMATCH", "%Error"))
                or "timed out" in line or line.startswith("exit code")]
    figures = [line for line in lines if line.startswith("FIGURE")]
    return {"name": name, "passed": passed, "seconds": seconds, "log": log,
            "problems": problems, "figures": figures}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", help="run only the runs whose plusargs contain this text")
    parser.add_argument("--cases", help="case folder, passed as +cases=")
    parser.add_argument("--icarus", action="store_true", help="simulate in four states with Icarus")
    parser.add_argument("--build", default="build/bench", help="build folder")
    parser.add_argument("--timeout", type=int, default=600, help="seconds per run")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    # Build the bench
    folder = os.path.join(arguments.build, "icarus" if arguments.icarus else "verilator")
    print(f"building in {folder}", flush=True)
    started = time.time()
    program, log = build(folder, icarus=arguments.icarus)
    if program is None:
        print(f"build failed, see {log}")
        return 1
    print(f"built in {time.time() - started:.0f} s", flush=True)

    # Run each entry
    failed = 0
    total = 0.0
    for entry in bench_runs():
        if arguments.only and arguments.only not in entry:
            continue
        result = run_one(folder, program, entry, cases=arguments.cases, timeout=arguments.timeout,
                         icarus=arguments.icarus)
        total += result["seconds"]
        verdict = "PASS" if result["passed"] else "FAIL"
        print(f"{verdict} {result['name']} in {result['seconds']:.1f} s {' '.join(result['figures'])}", flush=True)
        if not result["passed"]:
            failed += 1
            for line in result["problems"][:3]:
                print(f"    {line}")
            print(f"    log {result['log']}")
    print(f"{failed} runs failed, {total:.1f} s of runs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
