#!/usr/bin/env python3
# Wrong RTL versions against the testbench, in Poppy

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

HEADER = re.compile(r"^Fault for release (1\.0|1\.1), runs? (.+?), expect: (.+)$")
RELEASE_PATCHES = {"1.0": [], "1.1": ["eco/release_1_1.patch", "eco/release_1_1_bench.patch"]}
WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
            "-Wno-ZERODLY"]


def read_header(path):
    with open(path) as stream:
        first = stream.readline().rstrip("\n")
    match = HEADER.match(first)
    if not match:
        return None
    release, runs, expect = match.groups()
    return release, [run.strip() for run in runs.split(" | ")], expect.strip()


def log_tail(path, count=5):
    if not os.path.exists(path):
        return ""
    with open(path, errors="replace") as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip()]
    return " / ".join(lines[-count:])


# Copy the sources, apply the release patches and the fault, build the bench and run the named runs.
def try_fault(patch, args):
    name = os.path.splitext(os.path.basename(patch))[0]
    header = read_header(patch)
    if header is None:
        return name, "ERROR", "first line is not 'Fault for release R, run ARGS, expect: TEXT'"
    release, runs, expect = header
    work = os.path.join(args.work, name)
    source = os.path.join(work, "src")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(source)
    for item in ("design.json", "rtl", "tb"):
        if os.path.isdir(item):
            shutil.copytree(item, os.path.join(source, item))
        else:
            shutil.copy(item, source)

    # release patches, a replacement bench if one is given, then the fault
    for step in RELEASE_PATCHES[release]:
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", source, "-i", os.path.abspath(step)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            return name, "ERROR", f"{step} does not apply: {result.stdout.strip()} {result.stderr.strip()}"
    bench_override = args.bench_1_0 if release == "1.0" else args.bench_1_1
    if bench_override:
        shutil.copy(bench_override, os.path.join(source, "tb", "madrone_tcd_tb.sv"))
    result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", source, "-i", os.path.abspath(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        return name, "ERROR", f"does not apply: {result.stdout.strip()} {result.stderr.strip()}"

    # build
    design = json.load(open(os.path.join(source, "design.json")))
    files = [os.path.join(source, path) for path in design["files"]]
    bench_files = [os.path.join(source, path) for path in design["bench"]["files"]]
    period = design["clocks"][0]["period_ns"]
    build_log = os.path.join(work, "build.log")
    command = [args.simulator, "verilate", "--binary", "--timing", "--timescale", "1ns/1ps", *WARNINGS,
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique", "--threads", "1",
               "-j", "1", "--Mdir", os.path.join(work, "obj"), "--top-module", design["bench"]["top"], "-o", "bench"]
    for library in args.library:
        command += ["-v", library]
    command += files + bench_files
    with open(build_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    binary = os.path.join(work, "obj", "bench")
    if result.returncode != 0 or not os.path.exists(binary):
        return name, "ERROR", f"build failed (exit {result.returncode}): {log_tail(build_log, 3)}"

    # Each run must fail, and its failure line must hold the expected text.
    lines = []
    caught = True
    for number, run in enumerate(runs):
        run_log = os.path.join(work, f"run{number}.log")
        with open(run_log, "w") as log:
            try:
                subprocess.run([binary, "+verilator+seed+1", *run.split(), f"+period_ns={period}"], stdout=log,
                               stderr=subprocess.STDOUT, timeout=args.timeout)
                timed_out = False
            except subprocess.TimeoutExpired:
                timed_out = True
        text = open(run_log, errors="replace").read().splitlines()
        failures = [line for line in text if "BENCH FAIL" in line or "%Error" in line]
        passed = any(line.strip() == "BENCH PASS" for line in text)
        if timed_out:
            caught = False
            lines.append(f"{run}: timed out after {args.timeout} s")
        elif failures and expect in failures[0] and not passed:
            lines.append(f"{run}: {failures[0].strip()}")
        else:
            caught = False
            seen = failures[0].strip() if failures else ("BENCH PASS" if passed else log_tail(run_log, 1))
            lines.append(f"{run}: expected '{expect}', got: {seen}")
    return name, "caught" if caught else "NOT caught", "; ".join(lines)


def main():
    parser = argparse.ArgumentParser(description="run each wrong RTL version against the testbench")
    parser.add_argument("patches", nargs="+", help="fault patches, each with its header line")
    parser.add_argument("--simulator", default="poppy")
    parser.add_argument("--library", action="append", default=[], help="model file read with -v")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", default="build/bench_faults")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    parser.add_argument("--bench-1-0", help="testbench to use in place of the release 1.0 one")
    parser.add_argument("--bench-1-1", help="testbench to use in place of the patched release 1.1 one")
    args = parser.parse_args()
    for path in args.patches + args.library + [p for p in (args.bench_1_0, args.bench_1_1) if p]:
        if not os.path.exists(path):
            print(f"bench_faults: FAIL, {path} is missing")
            sys.exit(1)
    os.makedirs(args.work, exist_ok=True)

    print(f"bench_faults: {len(args.patches)} faults, {args.jobs} at a time, work in {args.work}", flush=True)
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(try_fault, patch, args) for patch in args.patches]
        for future in concurrent.futures.as_completed(futures):
            name, verdict, detail = future.result()
            if verdict != "caught":
                failed += 1
            detail = " / ".join(part.strip() for part in detail.splitlines() if part.strip())
            print(f"{verdict:<11} {name}: {detail}", flush=True)
    print(f"bench_faults: {len(args.patches) - failed} of {len(args.patches)} caught")
    if failed:
        print("bench_faults: FAIL")
        sys.exit(1)
    print("bench_faults: PASS")


if __name__ == "__main__":
    main()
