#!/usr/bin/env python3
"""Hand-applied mutant survivors"""

import argparse
import concurrent.futures
import glob
import os
import shutil
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "bench"))
import run_bench  # noqa: E402

ROOT = run_bench.ROOT
TABLES = os.path.join(ROOT, "tests", "survivors", "*.tsv")
COLUMNS = ["name", "level", "draw", "file", "line", "old", "new", "description", "expect", "instance"]
REQUIRED = 8
FLAG = "hand_mutant_here"

# The mutants check starts every run from all ones, seeded, before the run's own plusargs
MUTANT_PREFIX = ("+verilator+seed+1", "+verilator+rand+reset+1")


# Read every table row
def read_rows():
    rows = []
    for path in sorted(glob.glob(TABLES)):
        with open(path) as handle:
            for number, text in enumerate(handle, 1):
                text = text.rstrip("\n")
                if not text.strip() or text.startswith("#"):
                    continue
                fields = text.split("\t")
                if not REQUIRED <= len(fields) <= len(COLUMNS):
                    raise SystemExit(f"{path}:{number}: {len(fields)} fields, expected {REQUIRED} to {len(COLUMNS)}")
                fields += ["caught", ""][len(fields) - REQUIRED:]
                row = dict(zip(COLUMNS, fields))
                row["line"] = int(row["line"])
                if row["expect"] not in ("caught", "listed"):
                    raise SystemExit(f"{path}:{number}: expect is '{row['expect']}', not caught or listed")
                if row["instance"] and FLAG not in row["new"]:
                    raise SystemExit(f"{path}:{number}: an edit for one instance must test {FLAG}")
                row["table"] = f"{os.path.relpath(path, ROOT)}:{number}"
                rows.append(row)
    names = [row["name"] for row in rows]
    for name in set(names):
        if names.count(name) > 1:
            raise SystemExit(f"survivor {name} appears {names.count(name)} times")
    return rows


# Copy the RTL and apply one edit on its line
def apply_edit(row, folder):
    rtl = os.path.join(folder, "rtl")
    if os.path.isdir(rtl):
        shutil.rmtree(rtl)
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    if row is None:
        return rtl
    path = os.path.join(rtl, os.path.basename(row["file"]))
    with open(path) as handle:
        lines = handle.readlines()
    index = row["line"] - 1
    if index >= len(lines) or lines[index].count(row["old"]) != 1:
        raise ValueError(f"{row['table']}: '{row['old']}' is not on {row['file']}:{row['line']} exactly once")
    lines[index] = lines[index].replace(row["old"], row["new"])

    # Limit the edit to one instance through a flag set from the instance's own path
    if row["instance"]:
        header = next((number for number in range(index, -1, -1) if lines[number].startswith("module ")), None)
        close = next((number for number in range(header or 0, index) if lines[number].rstrip().endswith(");")), None)
        if header is None or close is None:
            raise ValueError(f"{row['table']}: no module header above {row['file']}:{row['line']}")
        lines[close + 1:close + 1] = [
            "\n",
            f"  reg {FLAG};\n",
            f"  initial {FLAG} = $sformatf(\"%m\") == \"bcg_cluster_tb.dut.{row['instance']}\";\n",
            f"  initial if ({FLAG}) $display(\"hand mutant {row['name']} applied at %m\");\n",
        ]
    with open(path, "w") as handle:
        handle.writelines(lines)
    return rtl


# Build one copy and play every run on it
def judge(row, build, timeout):
    name = "unchanged" if row is None else row["name"]
    folder = os.path.join(build, name)
    started = time.time()
    try:
        rtl = apply_edit(row, folder)
    except ValueError as problem:
        return {"name": name, "error": str(problem), "runs": [], "seconds": 0.0}
    program, log = run_bench.build(os.path.join(folder, "obj"), rtl=os.path.relpath(rtl, ROOT))
    if program is None:
        return {"name": name, "error": f"build failed, see {log}", "runs": [], "seconds": 0.0}
    runs = [run_bench.run_one(folder, program, entry, prefix=MUTANT_PREFIX, timeout=timeout)
            for entry in run_bench.bench_runs()]

    # Confirm that an edit for one instance found it
    error = None
    if row is not None and row["instance"]:
        with open(runs[0]["log"]) as handle:
            if f"hand mutant {name} applied" not in handle.read():
                error = f"no instance {row['instance']} took the edit"
    return {"name": name, "error": error, "runs": runs, "seconds": time.time() - started}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", help="comma-separated survivor names")
    parser.add_argument("--build", default="build/survivors", help="build folder")
    parser.add_argument("--jobs", type=int, default=2, help="copies built and run at once")
    parser.add_argument("--timeout", type=int, default=120, help="seconds per run")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    rows = read_rows()
    if arguments.only:
        wanted = arguments.only.split(",")
        unknown = [name for name in wanted if name not in [row["name"] for row in rows]]
        if unknown:
            raise SystemExit(f"unknown survivors: {', '.join(unknown)}")
        rows = [row for row in rows if row["name"] in wanted]
    print(f"{len(rows)} survivors from {os.path.relpath(TABLES, ROOT)}", flush=True)

    # Check the unchanged RTL first, since every run must pass there
    baseline = judge(None, arguments.build, arguments.timeout)
    failures = 0
    if baseline["error"] or not all(run["passed"] for run in baseline["runs"]):
        print(f"FAIL unchanged RTL: {baseline['error'] or 'a run fails'}")
        for run in baseline["runs"]:
            if not run["passed"]:
                print(f"    {run['name']}: {run['problems'][:1]}")
        return 1
    bench_seconds = sum(run["seconds"] for run in baseline["runs"])
    print(f"unchanged RTL: every run passes, {bench_seconds:.1f} s of runs", flush=True)

    # Judge the survivors side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda row: judge(row, arguments.build, arguments.timeout), rows))

    # Report each survivor with the runs that caught it
    lines = []
    for row, result in zip(rows, results):
        caught = [run for run in result["runs"] if not run["passed"]]
        if result["error"]:
            verdict = "ERROR"
        else:
            verdict = "caught" if caught else "not caught"
        agrees = verdict == row["expect"] or (verdict == "not caught" and row["expect"] == "listed")
        if not agrees:
            failures += 1
        label = "ok" if agrees else "FAIL"
        lines.append(f"{label} {row['name']} ({row['level']}, {row['draw']}, {row['file']}:{row['line']}): "
                     f"{verdict}, expected {row['expect']}")
        if result["error"]:
            lines.append(f"    {result['error']}")
        for run in caught:
            first = run["problems"][0] if run["problems"] else "no BENCH PASS"
            lines.append(f"    {run['name']}: {first}")
    print("\n".join(lines))
    os.makedirs(arguments.build, exist_ok=True)
    with open(os.path.join(arguments.build, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(rows) - failures} of {len(rows)} survivors as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
