#!/usr/bin/env python3
# Scan chain order by place and clock arrival

import argparse
import math
import sys

import numpy as np


def say(message):
    print(f"scan order: {message}", flush=True)


def read_units(path):
    """Units of the table: a flip-flop, or a synchronizer's stages, in shift order."""
    units = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                sys.exit(f"scan order: {path}:{number}: expected 8 fields, found {len(fields)}")
            clock, names, x, y, arrival, last_arrival, clear_free, branches = fields
            stages = [[point.split(":") for point in stage.split(",")] for stage in branches.split(" ")]
            units.append({"clock": clock, "names": names.split(" "), "x": float(x), "y": float(y),
                          "arrival": float(arrival), "last_arrival": float(last_arrival),
                          "clear_free": clear_free == "1",
                          "branches": [[int(net) for net, _ in stage] for stage in stages],
                          "branch_arrivals": [[float(time) for _, time in stage] for stage in stages]})
    return units


def read_chains(path):
    chains = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"scan order: {path}:{number}: expected 6 fields, found {len(fields)}")
            chain, clock, in_x, in_y, out_x, out_y = fields
            chains.append({"chain": int(chain), "clock": clock, "start": (float(in_x), float(in_y)),
                           "end": (float(out_x), float(out_y))})
    return chains


class Path:
    """Open path from a fixed start to a fixed end. A step costs its Manhattan length, plus a
    penalty for each nanosecond of hold skew beyond the allowance: the capturing register's late
    clock arrival less the launching register's early one, less the pessimism that the branch they
    share removes. Arrivals are the early ones of the hold corner; the late ones are taken as the
    early ones times the ratio of the late to the early derate."""

    def __init__(self, start, end, units, allowance, penalty, derate_ratio, reference, port_margin):
        self.units = units
        self.allowance = allowance
        self.penalty = penalty
        self.ratio = derate_ratio
        count = len(units)
        self.x = np.array([start[0]] + [unit["x"] for unit in units] + [end[0]])
        self.y = np.array([start[1]] + [unit["y"] for unit in units] + [end[1]])
        # A unit launches from its last stage and captures at its first. The scan-in port launches
        # at the port budgets' reference less the margin, so that a chain starts on an early
        # register; the scan-out port takes no penalty.
        self.capture = np.array([0.0] + [unit["arrival"] for unit in units] + [0.0])
        self.launch = np.array([reference - port_margin] + [unit["last_arrival"] for unit in units] + [0.0])
        # Clock nets and their early arrivals from the root down to each unit's first and last
        # stage, padded with -1; the ports hang on no branch
        depth = max(len(stage) for unit in units for stage in unit["branches"])
        self.capture_path = np.full((count + 2, depth), -1, dtype=np.int64)
        self.launch_path = np.full((count + 2, depth), -2, dtype=np.int64)
        self.capture_times = np.zeros((count + 2, depth))
        for index, unit in enumerate(units, 1):
            first = unit["branches"][0][::-1]
            self.capture_path[index, :len(first)] = first
            self.capture_times[index, :len(first)] = unit["branch_arrivals"][0][::-1]
            last = unit["branches"][-1][::-1]
            self.launch_path[index, :len(last)] = last
        self.order = np.arange(count + 2)
        self.end = count + 1

    def skew(self, source, target):
        """Hold skew of the steps from nodes source to nodes target, ns."""
        shared = np.cumprod((self.launch_path[source] == self.capture_path[target])
                            & (self.capture_path[target] >= 0), axis=1).sum(axis=1)
        common = np.where(shared > 0, self.capture_times[target, np.maximum(shared - 1, 0)], 0.0)
        skew = self.ratio * self.capture[target] - self.launch[source] - (self.ratio - 1.0) * common
        return np.where(target == self.end, 0.0, skew)

    def step(self, source, target):
        """Cost of the steps from nodes source to nodes target (arrays of node numbers)."""
        length = np.abs(self.x[source] - self.x[target]) + np.abs(self.y[source] - self.y[target])
        excess = self.skew(source, target) - self.allowance
        return length + self.penalty * np.maximum(excess, 0.0)

    def length(self):
        nodes = self.order
        return float(np.sum(np.abs(np.diff(self.x[nodes])) + np.abs(np.diff(self.y[nodes]))))

    def cost(self):
        return float(np.sum(self.step(self.order[:-1], self.order[1:])))

    def nearest_neighbour(self):
        count = len(self.order) - 2
        alive = np.ones(count + 2, dtype=bool)
        alive[0] = alive[count + 1] = False
        order = [0]
        current = 0
        for _ in range(count):
            candidates = np.flatnonzero(alive)
            cost = self.step(np.full(len(candidates), current), candidates)
            current = int(candidates[int(np.argmin(cost))])
            alive[current] = False
            order.append(current)
        order.append(count + 1)
        self.order = np.array(order)

    def two_opt(self, passes):
        """Reverse a stretch where that shortens the path; a reversed stretch runs the other way,
        so its own steps are priced again."""
        nodes = len(self.order)
        for _ in range(passes):
            improved = False
            changed = True
            for i in range(1, nodes - 2):
                order = self.order
                if changed:
                    forward = self.step(order[:-1], order[1:])
                    backward = self.step(order[1:], order[:-1])
                    forward_sum = np.concatenate(([0.0], np.cumsum(forward)))
                    backward_sum = np.concatenate(([0.0], np.cumsum(backward)))
                    changed = False
                ends = np.arange(i + 1, nodes - 1)
                before = order[i - 1]
                first = order[i]
                delta = (self.step(np.full(len(ends), before), order[ends])
                         + self.step(np.full(len(ends), first), order[ends + 1])
                         - forward[i - 1] - forward[ends]
                         + (backward_sum[ends] - backward_sum[i]) - (forward_sum[ends] - forward_sum[i]))
                best = int(np.argmin(delta))
                if delta[best] < -1e-6:
                    end = ends[best]
                    self.order[i:end + 1] = order[i:end + 1][::-1].copy()
                    improved = True
                    changed = True
            if not improved:
                return

    def or_opt(self, passes, longest=3):
        """Move a short stretch, either way round, to the place where it costs least."""
        for _ in range(passes):
            improved = False
            for length in range(1, longest + 1):
                position = 1
                while position + length < len(self.order):
                    order = self.order
                    first = order[position]
                    last = order[position + length - 1]
                    before = order[position - 1]
                    after = order[position + length]
                    inner = order[position:position + length]
                    inner_forward = float(np.sum(self.step(inner[:-1], inner[1:]))) if length > 1 else 0.0
                    inner_backward = float(np.sum(self.step(inner[1:], inner[:-1]))) if length > 1 else 0.0
                    removed = (float(self.step(np.array([before]), np.array([first]))[0])
                               + float(self.step(np.array([last]), np.array([after]))[0])
                               - float(self.step(np.array([before]), np.array([after]))[0]))
                    rest = np.concatenate((order[:position], order[position + length:]))
                    heads = rest[:-1]
                    tails = rest[1:]
                    base = self.step(heads, tails)
                    straight = (self.step(heads, np.full(len(heads), first))
                                + self.step(np.full(len(tails), last), tails) - base)
                    turned = (self.step(heads, np.full(len(heads), last))
                              + self.step(np.full(len(tails), first), tails) - base
                              + inner_backward - inner_forward)
                    # The stretch's own gap is no move
                    straight[position - 1] = np.inf
                    turned[position - 1] = np.inf
                    best_straight = int(np.argmin(straight))
                    best_turned = int(np.argmin(turned))
                    if min(straight[best_straight], turned[best_turned]) - removed < -1e-6:
                        if straight[best_straight] <= turned[best_turned]:
                            gap, stretch = best_straight, inner
                        else:
                            gap, stretch = best_turned, inner[::-1]
                        self.order = np.concatenate((rest[:gap + 1], stretch, rest[gap + 1:]))
                        improved = True
                    else:
                        position += 1
            if not improved:
                return

    def end_without_clear(self):
        """Move the unit whose move costs least among those without a clear to the end, unless
        the last unit has none."""
        order = self.order
        last = order[-2]
        if self.units[last - 1]["clear_free"] and len(self.units[last - 1]["names"]) == 1:
            return
        end = order[-1]
        best = None
        for position in range(1, len(order) - 1):
            node = order[position]
            unit = self.units[node - 1]
            if not unit["clear_free"] or len(unit["names"]) != 1:
                continue
            saved = (self.step(np.array([order[position - 1]]), np.array([node]))[0]
                     + self.step(np.array([node]), np.array([order[position + 1]]))[0]
                     - self.step(np.array([order[position - 1]]), np.array([order[position + 1]]))[0])
            added = (self.step(np.array([last]), np.array([node]))[0] + self.step(np.array([node]), np.array([end]))[0]
                     - self.step(np.array([last]), np.array([end]))[0])
            if best is None or added - saved < best[0]:
                best = (added - saved, position)
        if best is None:
            sys.exit("scan order: a chain has no register without a clear to end on")
        node = order[best[1]]
        rest = np.concatenate((order[:best[1]], order[best[1] + 1:]))
        self.order = np.concatenate((rest[:-1], [node], rest[-1:]))

    def skews(self, limit):
        order = self.order
        return int(np.sum(self.skew(order[:-1], order[1:]) > limit))


def sectors(units, count, apex):
    """Units cut into sectors of equal flip-flop count but for one, by angle from the east as seen
    from the apex. The units of one clock leaf go together, by the angle of the leaf's centre; a
    synchronizer at a cut trades places with the next single flip-flop."""
    def branch(unit):
        return unit["branches"][0][0]

    def angle(x, y):
        return math.atan2(y - apex[1], x - apex[0])

    points = {}
    for unit in units:
        points.setdefault(branch(unit), []).append((unit["x"], unit["y"]))
    centre = {key: (sum(x for x, _ in value) / len(value), sum(y for _, y in value) / len(value))
              for key, value in points.items()}
    keyed = sorted(units, key=lambda unit: (angle(*centre[branch(unit)]), angle(unit["x"], unit["y"]),
                                            unit["x"], unit["y"]))
    total = sum(len(unit["names"]) for unit in keyed)
    parts = []
    position = 0
    taken = 0
    for sector in range(count):
        goal = (sector + 1) * total // count
        members = []
        while taken < goal and position < len(keyed):
            size = len(keyed[position]["names"])
            if taken + size > goal:
                swap = position
                while swap < len(keyed) and len(keyed[swap]["names"]) != 1:
                    swap += 1
                if swap == len(keyed):
                    sys.exit("scan order: no single flip-flop left to trade with a synchronizer at a cut")
                keyed[position], keyed[swap] = keyed[swap], keyed[position]
                continue
            members.append(keyed[position])
            taken += size
            position += 1
        parts.append(members)
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--units", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--allowance", type=float, required=True, help="hold skew allowed per shift step, ns")
    parser.add_argument("--penalty", type=float, required=True, help="um of path per ns of skew beyond the allowance")
    parser.add_argument("--derate-ratio", type=float, required=True, help="late derate over early derate")
    parser.add_argument("--port-margin", type=float, required=True,
                        help="clock lead of a chain's first register on the port budgets' reference, ns")
    parser.add_argument("--passes", type=int, default=30)
    args = parser.parse_args()

    units = read_units(args.units)
    chains = read_chains(args.chains)
    lines = []
    for clock in dict.fromkeys(chain["clock"] for chain in chains):
        members = [unit for unit in units if unit["clock"] == clock]
        clock_chains = [chain for chain in chains if chain["clock"] == clock]
        if sum(len(unit["names"]) for unit in members) < len(clock_chains):
            sys.exit(f"scan order: {clock} has fewer flip-flops than chains")
        port_x = sorted(x for chain in clock_chains for x in (chain["start"][0], chain["end"][0]))
        apex = (port_x[len(port_x) // 2], clock_chains[0]["start"][1])
        # The chains whose ports lie furthest east take the eastern sectors
        clock_chains.sort(key=lambda chain: -(chain["start"][0] + chain["end"][0]))
        reference = float(np.mean([unit["arrival"] for unit in members]))
        for chain, part in zip(clock_chains, sectors(members, len(clock_chains), apex)):
            path = Path(chain["start"], chain["end"], part, args.allowance, args.penalty, args.derate_ratio, reference,
                        args.port_margin)
            path.nearest_neighbour()
            plain = Path(chain["start"], chain["end"], part, args.allowance, 0.0, args.derate_ratio, reference,
                         args.port_margin)
            plain.order = path.order
            plain.two_opt(args.passes)
            path.order = plain.order
            for _ in range(args.passes):
                before = path.cost()
                path.two_opt(args.passes)
                path.or_opt(args.passes)
                if path.cost() > before - 1e-6:
                    break
            path.end_without_clear()
            names = [name for node in path.order[1:-1] for name in part[node - 1]["names"]]
            say(f"chain {chain['chain']} on {clock}: {len(names)} flip-flops, {path.length():.0f} um, "
                f"{path.skews(args.allowance)} steps of over {args.allowance} ns hold skew")
            lines.append(f"{chain['chain']}\t{clock}\t{' '.join(names)}")
    with open(args.out, "w") as out:
        out.write("\n".join(sorted(lines, key=lambda line: int(line.split()[0]))) + "\n")


if __name__ == "__main__":
    main()
