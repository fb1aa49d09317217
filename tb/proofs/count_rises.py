#!/usr/bin/env python3
# Rises of half_end in a simulation of the half_end proof unit

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Count rises of half_end and compare it with the mutant's form.")
    parser.add_argument("vcd")
    parser.add_argument("--at-least", type=int, default=12, help="rises of half_end needed")
    options = parser.parse_args()

    names = {}
    values = {}
    rises = 0
    differences = 0
    with open(options.vcd) as vcd:
        for line in vcd:
            parts = line.split()
            if parts[:1] == ["$var"] and parts[4] in ("half_end", "other_half_end"):
                names[parts[3]] = parts[4]
            elif line.startswith("#"):
                if values.get("half_end") != values.get("other_half_end"):
                    differences += 1
            elif len(parts) == 2 and parts[1] in names:
                name = names[parts[1]]
                value = parts[0].lstrip("b")
                if name == "half_end" and value == "1" and values.get(name) != "1":
                    rises += 1
                values[name] = value
            elif line[:1] in "01xz" and line[1:].strip() in names:
                name = names[line[1:].strip()]
                if name == "half_end" and line[0] == "1" and values.get(name) != "1":
                    rises += 1
                values[name] = line[0]

    if len(names) != 2:
        print(f"count_rises: FAIL, half_end or other_half_end missing from {options.vcd}")
        return 1
    print(f"count_rises: half_end rose {rises} times, and differed from the mutant's form in {differences} steps")
    if rises < options.at_least or differences:
        print("count_rises: FAIL")
        return 1
    print("count_rises: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
