#!/usr/bin/env python3
"""Cluster bench runs"""

import argparse
import glob
import os
import subprocess
import sys
import time

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
PERIOD_NS = "1.111"

# One entry per run, as the sign-off configuration lists them
RUNS = [
    "+test=workload",
    "+test=conflicts +seed=1",
    "+test=stops_early +seed=2",
    "+test=stops_late +seed=3",
    "+test=two_solves +seed=4",
    "+test=packet_errors +seed=5",
    "+test=reset_traffic +seed=6",
    "+test=reset_burst +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
    "+test=reset_burst +seed=8 +verilator+rand+reset+1",
    "+test=control +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
    "+test=fp_edges +seed=9",
]


def sources():
    files = ["tb/bcg_cluster_tb.sv"]
    files += sorted(glob.glob(os.path.join(ROOT, "rtl", "*.v")))
    files += sorted(glob.glob(os.path.join(ROOT, "tests", "models", "*.v")))
    return [os.path.relpath(path, ROOT) for path in files]


def build_verilator(folder):
    binary = os.path.join(folder, "bench")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
               "--top-module", "bcg_cluster_tb", "--Mdir", folder, "-o", "bench"] + sources()
    return command, binary, []


def build_icarus(folder):
    binary = os.path.join(folder, "bench.vvp")
    command = ["iverilog", "-g2012", "-s", "bcg_cluster_tb", "-o", binary] + sources()
    return command, "vvp", ["-n", binary]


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
    os.makedirs(folder, exist_ok=True)
    builder = build_icarus if arguments.icarus else build_verilator
    command, program, prefix = builder(folder)
    print(f"building in {folder}", flush=True)
    started = time.time()
    log = os.path.join(folder, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"build failed, see {log}")
        return 1
    print(f"built in {time.time() - started:.0f} s", flush=True)

    # Run each entry
    failed = 0
    total = 0.0
    for entry in RUNS:
        if arguments.only and arguments.only not in entry:
            continue
        plusargs = entry.split()
        if arguments.icarus:
            plusargs = [word for word in plusargs if not word.startswith("+verilator")]
        if arguments.cases:
            plusargs.append(f"+cases={arguments.cases}")
        plusargs.append(f"+period_ns={PERIOD_NS}")
        name = ",".join(word.lstrip("+") for word in entry.split())
        log = os.path.join(folder, name.replace("=", "_").replace(",", "_").replace("+", "_") + ".log")
        started = time.time()
        try:
            result = subprocess.run([program] + prefix + plusargs, capture_output=True, text=True,
                                    timeout=arguments.timeout)
            output = result.stdout + result.stderr
        except subprocess.TimeoutExpired as expired:
            output = (expired.stdout or b"").decode() + "\ntimed out\n"
        seconds = time.time() - started
        total += seconds
        with open(log, "w") as handle:
            handle.write(output)

        # Judge the run as sign-off does
        # Leave out the simulators' own closing and file warnings
        lines = [line for line in output.splitlines()
                 if line.strip() and not line.startswith(("- ", "WARNING: ")) and "$finish called" not in line]
        passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
        figures = [line for line in lines if line.startswith("FIGURE")]
        verdict = "PASS" if passed else "FAIL"
        print(f"{verdict} {name} in {seconds:.1f} s {' '.join(figures)}", flush=True)
        if not passed:
            failed += 1
            for line in [line for line in lines if line.startswith(("ERROR", "MISMATCH"))][:3]:
                print(f"    {line}")
            print(f"    log {log}")
    print(f"{failed} runs failed, {total:.1f} s of runs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
