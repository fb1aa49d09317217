#!/usr/bin/env python3
# Timing arcs that moved between two Liberty views of the block

import argparse
import re
import sys


def say(message):
    print(f"compare_liberty: {message}", flush=True)


def groups(text, start):
    """Yield (head, body) of each brace group directly inside text[start:]."""
    position = start
    pattern = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    while True:
        match = pattern.search(text, position)
        if match is None:
            return
        depth = 1
        index = match.end()
        while depth:
            brace = text.find("{", index), text.find("}", index)
            if brace[1] < 0:
                raise ValueError("unbalanced braces")
            if 0 <= brace[0] < brace[1]:
                depth += 1
                index = brace[0] + 1
            else:
                depth -= 1
                index = brace[1] + 1
        yield match.group(1), match.group(2).strip().strip('"'), text[match.end():index - 1]
        position = index


def arcs(path):
    text = open(path).read()
    cell = next(body for kind, name, body in groups(text, text.index("{") + 1) if kind == "cell")
    found = {}
    pins = []
    for kind, name, body in groups(cell, 0):
        if kind == "pin":
            pins.append((name, body))
        elif kind == "bus":
            pins.extend((inner_name, inner) for inner_kind, inner_name, inner in groups(body, 0) if inner_kind == "pin")
    for pin, body in pins:
        for index, (inner, _, timing) in enumerate(group for group in groups(body, 0) if group[0] == "timing"):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            kind_of = re.search(r"timing_type\s*:\s*(\w+)", timing)
            key = (pin, related.group(1) if related else "", kind_of.group(1) if kind_of else "combinational")
            for table, _, values in groups(timing, 0):
                if table not in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    continue
                numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                                                                 " ".join(re.findall(r'"([^"]*)"', values)))]
                found.setdefault(key, {}).setdefault(table, []).append(numbers)
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the timing arcs of two Liberty views of one block.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--threshold-ns", type=float, default=0.001, help="smallest change reported")
    arguments = parser.parse_args()
    before = arcs(arguments.before)
    after = arcs(arguments.after)
    say(f"{arguments.before}: {len(before)} arcs; {arguments.after}: {len(after)} arcs")
    problems = 0
    for key in sorted(set(before) ^ set(after)):
        print(f"only in {'before' if key in before else 'after'}: {key[0]} from {key[1]} ({key[2]})")
        problems += 1
    moved = []
    for key in sorted(set(before) & set(after)):
        largest = 0.0
        for table in set(before[key]) | set(after[key]):
            old = before[key].get(table, [])
            new = after[key].get(table, [])
            if [len(values) for values in old] != [len(values) for values in new]:
                print(f"table shape changed: {key[0]} from {key[1]} ({key[2]}) {table}")
                problems += 1
                continue
            for old_values, new_values in zip(old, new):
                for a, b in zip(old_values, new_values):
                    if abs(b - a) > abs(largest):
                        largest = b - a
        if abs(largest) >= arguments.threshold_ns:
            moved.append((key, largest))
    print(f"{'pin':<24} {'related':<10} {'type':<16} {'largest change ns':>18}")
    for (pin, related, kind), change in moved:
        print(f"{pin:<24} {related:<10} {kind:<16} {change:>+18.4f}")
    say(f"{len(moved)} of {len(set(before) & set(after))} arcs moved by {arguments.threshold_ns} ns or more, "
        f"{problems} arcs added, removed or reshaped")


if __name__ == "__main__":
    main()
