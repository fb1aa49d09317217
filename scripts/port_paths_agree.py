#!/usr/bin/env python3
"""Hold the port-paths session's slacks of one release to the sign-off run's, corner by corner.

Reads the SUMMARY lines that `make port-paths` collects (worst core_clk setup, worst hold, worst
hold from the AXI inputs) and the sign-off run's own timing output of the same layout in func mode:
the worst core_clk path of its setup report and the worst hold of its per-endpoint table, overall
and from the s_axi_* inputs. Fails when any figure differs by more than the tolerance, and when a
file, corner, section or line cannot be read.
"""
import argparse
import os
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
HOLD_CHECKS = {("min", "hold"), ("min", "output hold"), ("min", "removal")}


def fail(message):
    print(f"port paths agree: FAIL, {message}")
    sys.exit(1)


def read_summary(path, release):
    figures = {}
    pattern = re.compile(r"^port paths: SUMMARY release (\S+) corner (\S+) core_clk_setup (\S+) hold (\S+) "
                         r"s_axi_hold (\S+)$")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        match = pattern.match(line)
        if not match:
            fail(f"cannot read the line '{line}' of {path}")
        if match.group(1) != release:
            continue
        try:
            figures[match.group(2)] = [float(match.group(i)) for i in (3, 4, 5)]
        except ValueError:
            fail(f"cannot read the figures of '{line}'")
    return figures


def worst_core_setup(path):
    worst = None
    group = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        if line.startswith("Path Group:"):
            group = line.split(":", 1)[1].strip()
        match = re.match(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if match and group == "core_clk":
            slack = float(match.group(1))
            worst = slack if worst is None else min(worst, slack)
    if worst is None:
        fail(f"no core_clk path in {path}")
    return worst


def worst_holds(path):
    overall = None
    axi = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            fail(f"cannot read the slack line '{line[:120]}' of {path}")
        if (fields[1], fields[2]) not in HOLD_CHECKS:
            continue
        try:
            slack = float(fields[4])
        except ValueError:
            fail(f"cannot read the slack line '{line[:120]}' of {path}")
        overall = slack if overall is None else min(overall, slack)
        if fields[6].startswith("s_axi_"):
            axi = slack if axi is None else min(axi, slack)
    if overall is None or axi is None:
        fail(f"no hold slack{' from s_axi_* inputs' if overall is not None else ''} in {path}")
    return overall, axi


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--summary", required=True, help="summary.txt of make port-paths")
    parser.add_argument("--release", required=True, help="the release label of the layout")
    parser.add_argument("--signoff", required=True, help="the sign-off run's output folder of the same layout")
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns")
    args = parser.parse_args()

    session = read_summary(args.summary, args.release)
    failed = []
    print(f"{'corner':6} {'figure':16} {'session':>8} {'sign-off':>8} {'diff':>7}")
    for corner, folder in CORNERS.items():
        if corner not in session:
            fail(f"no SUMMARY line of release {args.release} at the {corner} corner in {args.summary}")
        timing = os.path.join(args.signoff, "timing", "func", folder)
        setup = worst_core_setup(os.path.join(timing, "setup.rpt"))
        hold, axi = worst_holds(os.path.join(timing, "sta.tsv"))
        for name, ours, theirs in zip(("core_clk setup", "hold", "s_axi hold"), session[corner], (setup, hold, axi)):
            difference = ours - theirs
            mark = "" if abs(difference) <= args.tolerance + 1e-9 else "  over"
            if mark:
                failed.append(f"{corner} {name} {difference:+.4f} ns")
            print(f"{corner:6} {name:16} {ours:8.4f} {theirs:8.4f} {difference:+7.4f}{mark}")
    if failed:
        fail(f"differences over {args.tolerance} ns: {', '.join(failed)}")
    print(f"port paths agree: PASS, release {args.release} within {args.tolerance} ns of sign-off at every corner")


if __name__ == "__main__":
    main()
