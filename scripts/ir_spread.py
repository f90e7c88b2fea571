#!/usr/bin/env python3
# =============================================================================
# ir_spread.py
# Top static drop with each lane's current along its straps
# =============================================================================
"""Solves the top supply network that scripts/ir_spread.tcl writes.

Cell currents enter at the solver's own node for each cell. A lane's current
is spread evenly over every node of its M5 supply straps, where the lane's
own grid takes it in, rather than at one node on the lane's centre row. The
feed points are held at the supply. Prints one line a net and a verdict.
"""

import argparse
import json
import re
import sys

import numpy

VOLTS = 0.7


def read_network(path):
    names = {}
    first, second, conductance = [], [], []

    def node(name):
        if name not in names:
            names[name] = len(names)
        return names[name]

    sinks_seen = False
    with open(path) as deck:
        for line in deck:
            if line.startswith("R"):
                fields = line.split()
                first.append(node(fields[1]))
                second.append(node(fields[2]))
                conductance.append(1.0 / float(fields[3][2:]))
            elif line.startswith("* Sinks"):
                sinks_seen = True
    if not conductance or not sinks_seen:
        sys.exit(f"ir_spread: {path} holds no complete resistor network")
    return names, numpy.array(first), numpy.array(second), numpy.array(conductance)


def node_places(names):
    places = {}
    for name, index in names.items():
        match = re.match(r"(Node|ITermNode)_(M\d+)_(\d+)_(\d+)$", name)
        if match:
            places[index] = (match.group(1), match.group(2), int(match.group(3)), int(match.group(4)))
    return places


def solve(count, first, second, conductance, current, fixed, tolerance, limit):
    diagonal = numpy.bincount(first, conductance, count) + numpy.bincount(second, conductance, count)

    def apply(vector):
        result = diagonal * vector
        result -= numpy.bincount(first, conductance * vector[second], count)
        result -= numpy.bincount(second, conductance * vector[first], count)
        result[fixed] = 0.0
        return result

    drop = numpy.zeros(count)
    residual = current.copy()
    residual[fixed] = 0.0
    scale = numpy.where(fixed, 0.0, 1.0 / diagonal)
    step = scale * residual
    direction = step.copy()
    product = residual @ step
    target = tolerance * numpy.linalg.norm(residual)
    for iteration in range(limit):
        image = apply(direction)
        alpha = product / (direction @ image)
        drop += alpha * direction
        residual -= alpha * image
        if numpy.linalg.norm(residual) <= target:
            return drop, iteration + 1, True
        step = scale * residual
        following = residual @ step
        direction = step + (following / product) * direction
        product = following
    return drop, limit, False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--power", required=True, help="power/instances.tsv of the top's sign-off run")
    parser.add_argument("--lane-report", required=True, help="report.json of the lane's sign-off run")
    parser.add_argument("--limit", type=float, required=True, help="drop limit in percent")
    parser.add_argument("--nets", default="VDD VSS")
    parser.add_argument("--tolerance", type=float, default=1e-5)
    parser.add_argument("--iterations", type=int, default=60000)
    options = parser.parse_args()

    with open(options.lane_report) as stream:
        lane_report = json.load(stream)
    lane_watts = float(lane_report["figures"]["power_mw"]) / 1000.0

    watts = {}
    with open(options.power) as stream:
        next(stream)
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            watts[fields[0]] = float(fields[5])

    lanes = []
    with open(f"{options.work}/lanes.txt") as stream:
        for line in stream:
            name, west, south, east, north = line.split()
            lanes.append((name, int(west), int(south), int(east), int(north)))
    if len(lanes) != 4:
        sys.exit(f"ir_spread: {len(lanes)} lanes in the database, 4 expected")

    failed = False
    for net in options.nets.split():
        names, first, second, conductance = read_network(f"{options.work}/{net}.sp")
        places = node_places(names)
        count = len(names)

        # Cell currents at the solver's own nodes
        current = numpy.zeros(count)
        missing = 0
        with open(f"{options.work}/{net}.voltage.csv") as stream:
            next(stream)
            for line in stream:
                instance, _, layer, x, y, _ = line.strip().split(",")
                key = f"ITermNode_{layer}_{round(float(x) * 1000)}_{round(float(y) * 1000)}"
                if key not in names:
                    missing += 1
                    continue
                current[names[key]] += watts.get(instance.replace("\\", ""), 0.0) / VOLTS
        if missing:
            sys.exit(f"ir_spread: {missing} instances of {net} without a node in the network")

        # Lane currents along their straps
        spread = []
        for name, west, south, east, north in lanes:
            members = [index for index, (kind, layer, x, y) in places.items()
                       if kind == "Node" and layer == "M5" and west <= x <= east and south <= y <= north]
            if not members:
                sys.exit(f"ir_spread: no M5 strap node inside {name}")
            current[members] += lane_watts / VOLTS / len(members)
            spread.append(len(members))

        # Feed points
        fixed = numpy.zeros(count, dtype=bool)
        with open(f"{options.work}/{net}.feeds.txt") as stream:
            feeds = [line.split() for line in stream]
        for index, (kind, layer, x, y) in places.items():
            for feed_layer, feed_x, feed_y, half in feeds:
                if layer == feed_layer and abs(x - int(feed_x)) <= int(half) and abs(y - int(feed_y)) <= int(half):
                    fixed[index] = True
                    break
        if not fixed.any():
            sys.exit(f"ir_spread: no node of {net} at a feed point")

        drop, iterations, converged = solve(count, first, second, conductance, current, fixed,
                                            options.tolerance, options.iterations)
        worst = int(numpy.argmax(drop))
        worst_name = next(name for name, index in names.items() if index == worst)
        percent = 100.0 * drop[worst] / VOLTS
        passed = converged and percent <= options.limit
        failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'} {net:4s} {percent:6.3f} % (limit {options.limit}), "
              f"{1000.0 * drop[worst]:.2f} mV at {worst_name}, {current.sum() * 1000.0:.1f} mA, "
              f"{fixed.sum()} fed nodes, lanes over {min(spread)} to {max(spread)} strap nodes, "
              f"{iterations} iterations{'' if converged else ' (not converged)'}")
    print(f"IR SPREAD {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
