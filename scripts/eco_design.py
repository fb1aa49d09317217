#!/usr/bin/env python3
# design.json of a patched source copy

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="design.json of a patched source copy")
    parser.add_argument("source", help="design.json of the patched copy")
    parser.add_argument("folder", help="folder of the patched copy")
    parser.add_argument("output")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="period and target of a clock, for a speed grade")
    parser.add_argument("--flow-config", help="layout settings of the grade")
    parser.add_argument("--flow-sdc", help="functional constraints of the grade")
    args = parser.parse_args()
    design = json.load(open(args.source))

    # point the RTL and bench files at the copy; test data stays where it is
    design["files"] = [os.path.join(args.folder, path) for path in design["files"]]
    design["bench"]["files"] = [os.path.join(args.folder, path) for path in design["bench"]["files"]]
    for path in design["files"] + design["bench"]["files"]:
        if not os.path.exists(path):
            print(f"eco_design: FAIL, {path} is missing", file=sys.stderr)
            sys.exit(1)

    # set the grade's clocks and constraints
    for entry in args.clock:
        port, _, period = entry.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not period:
            print(f"eco_design: FAIL, no clock {port} or no period in '{entry}'", file=sys.stderr)
            sys.exit(1)
        clocks[0]["period_ns"] = float(period)
        clocks[0]["target_ns"] = float(period)
    for name, path in (("config", args.flow_config), ("sdc", args.flow_sdc)):
        if path is None:
            continue
        if not os.path.exists(path):
            print(f"eco_design: FAIL, {path} is missing", file=sys.stderr)
            sys.exit(1)
        design["flow"][name] = path if name == "config" else [path]

    with open(args.output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    periods = ", ".join(f"{clock['port']} {clock['period_ns']} ns" for clock in design["clocks"])
    print(f"eco_design: wrote {args.output} with {len(design['files'])} RTL files from {args.folder} ({periods})")


if __name__ == "__main__":
    main()
