#!/usr/bin/env python3
# Bench build time

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

OPTIONS = ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
           "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc", "--main", "--exe", "--prefix", "Vbench",
           "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
           "--output-groups", "4", "--output-split-cfuncs", "1000"]

# the patches of release 1.1, in the order that eco/eco.mk applies them
ECO_PATCHES = ["eco/release_1_1.patch", "eco/release_1_1_bench.patch"]


def fail(message):
    print(f"bench_build_time: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def export(repo, commit, folder):
    os.makedirs(folder)
    if commit == "work":
        for name in ("design.json", "rtl", "tb", "eco"):
            source = os.path.join(repo, name)
            if os.path.isdir(source):
                shutil.copytree(source, os.path.join(folder, name))
            else:
                shutil.copy(source, folder)
        return
    archive = subprocess.run(["git", "-C", repo, "archive", commit, "design.json", "rtl", "tb", "eco"],
                             capture_output=True)
    if archive.returncode:
        fail(f"git archive {commit}: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", folder], input=archive.stdout, check=True)


# Cut a bench of the single-dispatcher form (before the test processes) down to one test, or to one
# call of the dispatcher.
def make_variant(bench, variant):
    text = open(bench).read()
    start = text.find("  task automatic run_test();")
    end = text.find("endtask", start)
    if start < 0 or "case (test_name)" not in text[start:end]:
        fail(f"{bench} has no run_test dispatcher to cut")
    block = text[start:end]
    items = re.findall(r'^      "(\w+)": (.*);$', block, re.M)
    if variant.startswith("only="):
        keep = variant[5:]
        if keep not in [name for name, _ in items] and keep != "none":
            fail(f"no test {keep} in run_test")
        for name, call in items:
            if name != keep:
                block = block.replace(f'      "{name}": {call};', f'      "{name}": ;')
        return text[:start] + block + text[end:]
    if variant == "called-once":
        first = text.index('    run_test();\n    if ($value$plusargs("then=%s", next_tests)) begin')
        last = text.index('    core_wait(SETTLE_CYCLES);\n    if (!failed) begin')
        loop = (
            '    if (!$value$plusargs("then=%s", next_tests)) next_tests = "";\n'
            '    name_start = 0;\n'
            '    for (int index = -1; index <= next_tests.len(); index++) begin\n'
            '      if (index >= 0 && next_tests.len() == 0) break;\n'
            '      if (index < 0 || index == next_tests.len() || next_tests[index] == ",") begin\n'
            '        if (index >= 0) begin\n'
            '          core_wait(SETTLE_CYCLES);\n'
            '          test_name = next_tests.substr(name_start, index - 1);\n'
            '          clear_bench();\n'
            '          name_start = index + 1;\n'
            '        end\n'
            '        run_test();\n'
            '      end\n'
            '    end\n')
        return text[:first] + loop + text[last:]
    fail(f"unknown variant {variant}")


def main():
    parser = argparse.ArgumentParser(
        description="time the sign-off bench build of one commit; prints commit, configuration, wall, conversion "
        "and CPU seconds, threads, C++ megabytes and files, the two largest files, elapsed seconds and, with "
        "--compile, the seconds of the C++ build")
    parser.add_argument("--repo", default=".")
    parser.add_argument("--commit", required=True, help="a commit, or 'work' for the work tree")
    parser.add_argument("--config", choices=["1.0", "1.1"], required=True)
    parser.add_argument("--models", required=True, help="models.sv of a sign-off design check")
    parser.add_argument("--probe", required=True, help="probe.sv of a sign-off design check")
    parser.add_argument("--work", required=True, help="folder to build in; emptied first")
    parser.add_argument("--source", help="a bench file to use instead of the commit's tb/madrone_tcd_tb.sv "
                        "(release 1.1 patches it as usual)")
    parser.add_argument("--variant", help="only=TEST (one test left in run_test, or none) or called-once "
                        "(run_test called once for all tests of a run), on the commit's own bench")
    parser.add_argument("--extra", default="", help="more Verilator options, for a statistics run")
    parser.add_argument("--keep", action="store_true", help="keep the generated C++")
    parser.add_argument("--compile", action="store_true",
                        help="also compile the C++ as the bench check does (four jobs, -O1) and time it")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    src = os.path.join(work, "src")
    export(args.repo, args.commit, src)
    bench = os.path.join(src, "tb", "madrone_tcd_tb.sv")
    if args.source:
        shutil.copy(args.source, bench)
    if args.config == "1.1":
        for patch in ECO_PATCHES:
            path = os.path.join(src, patch)
            if not os.path.exists(path):
                continue
            with open(path) as stream:
                applied = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", src],
                                         stdin=stream, capture_output=True, text=True)
            if applied.returncode:
                fail(f"{patch} does not apply at {args.commit}: {applied.stdout.strip()}")
    if args.variant:
        text = make_variant(bench, args.variant)
        with open(bench, "w") as stream:
            stream.write(text)
    design = json.load(open(os.path.join(src, "design.json")))
    files = [os.path.join(src, path) for path in design["files"] + design["bench"]["files"]]
    head, tail = OPTIONS[:12], OPTIONS[12:]
    at = tail.index("-o")
    command = (["verilator"] + head + ["--Mdir", os.path.join(work, "obj")] + tail[:at]
               + ["--top-module", design["bench"]["top"]] + tail[at:])
    command += args.extra.split()
    command += [f"-I{src}/tb", f"-I{src}/rtl", f"-I{src}", os.path.abspath(args.models)]
    command += files + [os.path.abspath(args.probe)]
    with open(os.path.join(work, "build.log.cmd"), "w") as stream:
        stream.write(" ".join(command) + "\n")
    start = time.monotonic()
    with open(os.path.join(work, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=src, stdout=log, stderr=subprocess.STDOUT)
    elapsed = time.monotonic() - start
    text = open(os.path.join(work, "build.log")).read()
    if result.returncode:
        fail(f"Verilator exited {result.returncode} at {args.commit} (see {work}/build.log)")
    report = re.search(r"Walltime ([\d.]+) s \(elab=([\d.]+), cvt=([\d.]+), bld=[\d.]+\); "
                       r"cpu ([\d.]+) s on (\d+) threads", text)
    built = re.search(r"into ([\d.]+) MB in (\d+) C\+\+ files", text)
    if not report or not built:
        fail(f"no Verilator report line in {work}/build.log")
    obj = os.path.join(work, "obj")
    compile_time = ""
    if args.compile:
        start = time.monotonic()
        with open(os.path.join(work, "compile.log"), "w") as log:
            built_ok = subprocess.run(["make", "-s", "-C", obj, "-f", "Vbench.mk", "-j", "4", "OPT_FAST=-O1",
                                       "OPT_GLOBAL=-O1", "OBJCACHE="], stdout=log, stderr=subprocess.STDOUT)
        if built_ok.returncode:
            fail(f"the C++ build exited {built_ok.returncode} (see {work}/compile.log)")
        compile_time = f",{time.monotonic() - start:.1f}"
    sizes = sorted(((os.path.getsize(os.path.join(obj, name)), name) for name in os.listdir(obj)
                    if name.endswith(".cpp")), reverse=True)
    largest = " ".join(f"{name}:{size / 1e6:.1f}MB" for size, name in sizes[:2])
    if not args.keep:
        for name in os.listdir(obj):
            if name.endswith((".o", ".a")) or name == "bench":
                os.remove(os.path.join(obj, name))
                continue
            if name.endswith((".cpp", ".h")) and not name.endswith("__stats.txt"):
                os.remove(os.path.join(obj, name))
    print(f"{args.commit},{args.config},{float(report.group(1)):.1f},{float(report.group(3)):.1f},"
          f"{float(report.group(4)):.1f},{report.group(5)},{built.group(1)},{built.group(2)},{largest},"
          f"{elapsed:.1f}{compile_time}")


if __name__ == "__main__":
    main()
