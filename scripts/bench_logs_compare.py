#!/usr/bin/env python3
# Bench run logs compared

import argparse
import os
import sys


def bench_lines(path):
    # drop the simulator's own lines (its $finish place, times and memory), which start with "- "
    with open(path, errors="replace") as stream:
        return [line.rstrip("\n") for line in stream if not line.startswith("- ") and line.strip()]


def main():
    parser = argparse.ArgumentParser(description="compare the run logs of two sign-off bench folders")
    parser.add_argument("before", help="bench folder of one sign-off run")
    parser.add_argument("after", help="bench folder of another")
    args = parser.parse_args()

    names = sorted(name for name in os.listdir(args.before) if name.startswith("run.") and name.endswith(".log"))
    if not names:
        print(f"bench_logs_compare: FAIL, no run logs in {args.before}")
        sys.exit(1)
    failed = False
    for name in names:
        other = os.path.join(args.after, name)
        if not os.path.exists(other):
            print(f"bench_logs_compare: {name}: missing in {args.after}")
            failed = True
            continue
        before, after = bench_lines(os.path.join(args.before, name)), bench_lines(other)
        if "BENCH PASS" not in before or any(line.startswith("BENCH FAIL") for line in before):
            print(f"bench_logs_compare: {name}: the first log has no BENCH PASS")
            failed = True
            continue
        if before != after:
            line = next((index for index, pair in enumerate(zip(before, after)) if pair[0] != pair[1]),
                        min(len(before), len(after)))
            print(f"bench_logs_compare: {name}: differs at bench line {line + 1} "
                  f"({len(before)} and {len(after)} lines)")
            failed = True
            continue
        print(f"bench_logs_compare: {name}: {len(before)} lines equal")
    extra = sorted(set(name for name in os.listdir(args.after) if name.startswith("run.") and name.endswith(".log"))
                   - set(names))
    for name in extra:
        print(f"bench_logs_compare: {name}: only in {args.after}")
        failed = True
    print(f"bench_logs_compare: {'FAIL' if failed else 'PASS'}, {len(names)} runs")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
