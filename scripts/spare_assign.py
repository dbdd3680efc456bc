#!/usr/bin/env python3
"""Map the gates of an ECO patch onto free spare cells.

The problem file (JSON, written by the metal-only ECO stage) holds the
patch's gates with their cell, output net, input nets and level, the free
spares that can be wired, the frozen nets that the patch reads with their
pins and slow-corner timing, and the load pin of the patch output.

The rule: gates from the output back to the inputs, ties in name order,
each take the free spare of their cell with the least sum of manhattan
distances to the pins that they connect to and that are placed: the
nearest pin of each frozen input net, counted frozen_weight times, the load
pin, and the spares of gates mapped before. Ties go to the first spare by
name.

The timing improvement then moves gates between spares of their cell, to
free ones or by swapping two gates, by annealing with a fixed seed, so the
result repeats. It maximizes the worst slack of a model at the slow corner
and, at equal slack, shortens the new wire: a gate adds gate_delay and
wire_delay for each micron of its output net's box; a frozen net arrives
later by its cost (ns a micron, measured by the timer) for each micron of
new wire, from its nearest old pin to the box of its new pins and across
that box, and every frozen path through it loses as much. A frozen net may
take new wire up to its room, the wire that brings its driver's slew to
the target, since the frozen drivers are small and the kit limits their
slew; the annealing pays for each micron over it, and a mapping with any
is not written. The
mapping is written only if every gate lies within reach, that is at most
reach microns outside the box of the pins it is nearest to.
"""

import argparse
import json
import math
import random
import sys


class Problem:
    def __init__(self, data):
        self.data = data
        self.settings = data["settings"]
        self.gates = {gate["name"]: gate for gate in data["gates"]}
        self.frozen = data["frozen"]
        self.load = data["load"]
        self.output = data["output"]
        self.spares = {}
        for spare in data["spares"]:
            self.spares.setdefault(spare["cell"], []).append((spare["name"], spare["x"], spare["y"]))
        for cell in self.spares:
            self.spares[cell].sort(key=lambda item: item[0])
        self.place = {name: (x, y) for cell in self.spares.values() for name, x, y in cell}
        self.readers = {}
        for gate in data["gates"]:
            for net in gate["inputs"]:
                self.readers.setdefault(net, []).append(gate["name"])
        self.rule_order = [gate["name"] for gate in sorted(
            data["gates"], key=lambda gate: (-gate["level"], gate["name"]))]
        self.timing_order = list(reversed(self.rule_order))

    def nearest(self, pins, x, y):
        return min(abs(x - px) + abs(y - py) for px, py in pins)

    # the rule

    def pin_sets(self, name, mapping):
        """Places of the pins that gate NAME connects to, each a list of
        which the nearest counts."""
        gate = self.gates[name]
        sets = []
        for net in gate["inputs"] + [gate["output"]]:
            if net in self.frozen:
                sets.extend([self.frozen[net]["pins"]] * self.settings["frozen_weight"])
            if net == self.output:
                sets.append([self.load["place"]])
            for other in self.readers.get(net, []) + [g for g in self.gates if self.gates[g]["output"] == net]:
                if other != name and other in mapping:
                    sets.append([self.place[mapping[other]]])
        return sets

    def rule(self):
        mapping = {}
        taken = set()
        missing = []
        for name in self.rule_order:
            cell = self.gates[name]["cell"]
            sets = self.pin_sets(name, mapping)
            best = None
            for spare, x, y in self.spares.get(cell, []):
                if spare in taken:
                    continue
                cost = sum(self.nearest(places, x, y) for places in sets)
                if best is None or cost < best[0]:
                    best = (cost, spare)
            if best is None:
                missing.append(f"{name} ({cell})")
                continue
            mapping[name] = best[1]
            taken.add(best[1])
        return mapping, missing

    def outside(self, name, mapping):
        x, y = self.place[mapping[name]]
        points = []
        for places in self.pin_sets(name, mapping):
            points.append(min(places, key=lambda place: abs(x - place[0]) + abs(y - place[1])))
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return max(0, min(xs) - x, x - max(xs)) + max(0, min(ys) - y, y - max(ys))

    # the timing model

    def extension(self, frozen, net, mapping):
        """New wire on a frozen net: from its nearest pin to the box of the
        patch pins that read it, and across that box."""
        places = [self.place[mapping[reader]] for reader in self.readers.get(net, [])]
        if not places:
            return 0
        x0 = min(x for x, _ in places)
        x1 = max(x for x, _ in places)
        y0 = min(y for _, y in places)
        y1 = max(y for _, y in places)
        reach = min(max(0, x0 - px, px - x1) + max(0, y0 - py, py - y1) for px, py in frozen["pins"])
        return reach + (x1 - x0) + (y1 - y0)

    def model(self, mapping):
        unit = self.settings["dbu"]
        gate_delay = self.settings["gate_delay"]
        wire_delay = self.settings["wire_delay"]
        arrival = {}
        worst = math.inf
        wire = 0.0
        over = 0.0
        for net, frozen in self.frozen.items():
            extension = self.extension(frozen, net, mapping)
            late = frozen["cost"] * extension / unit
            arrival[net] = frozen["arrival"] + late
            worst = min(worst, frozen["slack"] - late)
            wire += extension / unit
            over += max(0.0, extension / unit - frozen["room"])
        for name in self.timing_order:
            gate = self.gates[name]
            x, y = self.place[mapping[name]]
            xs = [x]
            ys = [y]
            for reader in self.readers.get(gate["output"], []):
                rx, ry = self.place[mapping[reader]]
                xs.append(rx)
                ys.append(ry)
            if gate["output"] == self.output:
                xs.append(self.load["place"][0])
                ys.append(self.load["place"][1])
            length = (max(xs) - min(xs) + max(ys) - min(ys)) / unit
            wire += length
            latest = max([arrival[net] for net in gate["inputs"] if net in arrival] + [0.0])
            arrival[gate["output"]] = latest + gate_delay + wire_delay * length
        worst = min(worst, self.load["required"] - arrival[self.output])
        return worst, wire, over

    def improve(self, mapping):
        draw = random.Random(self.settings["seed"])
        names = sorted(self.gates)
        holder = {spare: name for name, spare in mapping.items()}
        current = self.model(mapping)
        best = (current, dict(mapping))

        def score(result):
            return result[0] - 1e-5 * result[1] - 0.05 * result[2]

        temperature = self.settings["temperature"]
        steps = self.settings["steps"]
        cooling = (0.001 / temperature) ** (1.0 / steps)
        for _ in range(steps):
            name = draw.choice(names)
            spare, _, _ = draw.choice(self.spares[self.gates[name]["cell"]])
            if spare == mapping[name]:
                continue
            trial = dict(mapping)
            trial[name] = spare
            other = holder.get(spare)
            if other is not None:
                trial[other] = mapping[name]
            result = self.model(trial)
            change = score(result) - score(current)
            if change >= 0 or draw.random() < math.exp(change / temperature):
                if other is not None:
                    holder[mapping[name]] = other
                else:
                    del holder[mapping[name]]
                holder[spare] = name
                mapping = trial
                current = result
                if score(current) > score(best[0]):
                    best = (current, dict(mapping))
            temperature *= cooling
        return best[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--problem", required=True)
    parser.add_argument("--mapping", required=True, help="gate and spare, one pair a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    with open(args.problem) as handle:
        problem = Problem(json.load(handle))

    mapping, missing = problem.rule()
    if missing:
        print(f"spares: FAIL, {len(missing)} of {len(problem.gates)} gates have no free spare of their cell: "
              f"{', '.join(missing)}")
        return 1
    by_rule = problem.model(mapping)
    mapping = problem.improve(mapping)
    improved = problem.model(mapping)
    print(f"spares: by the rule, model slack {by_rule[0]:.3f} ns, {by_rule[1]:.0f} um of new wire and "
          f"{by_rule[2]:.0f} um over the frozen drivers' limit; after the timing improvement "
          f"{improved[0]:.3f} ns, {improved[1]:.0f} um and {improved[2]:.0f} um")

    unit = problem.settings["dbu"]
    reach = problem.settings["reach"] * unit
    far = []
    lines = [f"{'gate':46s} {'cell':16s} {'spare':22s} {'x_um':>9s} {'y_um':>9s} {'outside_um':>10s}"]
    for name in problem.rule_order:
        spare = mapping[name]
        x, y = problem.place[spare]
        outside = problem.outside(name, mapping)
        lines.append(f"{name:46s} {problem.gates[name]['cell']:16s} {spare:22s} "
                     f"{x / unit:9.2f} {y / unit:9.2f} {outside / unit:10.1f}")
        if outside > reach:
            far.append(f"{name} ({problem.gates[name]['cell']} on {spare}, {outside / unit:.0f} um outside its pins)")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if improved[2] > 0:
        long_nets = []
        for net, frozen in problem.frozen.items():
            extension = problem.extension(frozen, net, mapping) / unit
            limit = frozen["room"]
            if extension > limit:
                long_nets.append(f"{net} ({extension:.0f} um, at most {limit:.0f})")
        print(f"spares: FAIL, {len(long_nets)} frozen nets get more new wire than their drivers allow: "
              f"{', '.join(long_nets)}")
        return 1
    if far:
        print(f"spares: FAIL, {len(far)} gates have no free spare within {problem.settings['reach']} um: "
              f"{', '.join(far)}")
        return 1
    with open(args.mapping, "w") as handle:
        for name in problem.rule_order:
            handle.write(f"{name}\t{mapping[name]}\n")
    print(f"spares: {len(mapping)} gates mapped, written to {args.mapping}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
