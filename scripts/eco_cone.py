#!/usr/bin/env python3
"""Random simulation of the squelch's update cone in a gate netlist.

The cone of the squelched registers' data pins is cut at the squelch's
registers and input nets and simulated on random words, many runs at once
as the bits of Python integers, with the cells' functions from Liberty.
"signals" lists the nets that equal a signal of the RTL's update rule, or
its complement, on every run. "ports" finds a net for each input of the
release patch and the pin that its output takes over. "check" compares each
squelched register's next state with a rule and fails on any difference.
"""

import argparse
import random
import re
import sys

CARRIERS = 6
RATE_WIDTH = 12
RATE_OPEN_WIDTH = 15
BURST_WIDTH = 2
JOB_VALID = 15
JOB_CARRIER = 12
JOB_ONTIME = 11


class ConeError(Exception):
    pass


# Liberty

def liberty_expression(function):
    """A Liberty function as a Python expression on integers."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\)\s+\(", ")&(", text)
    text = re.sub(r"(\w)\s+(\w)", r"\1&\2", text)
    return text


def read_liberty(path):
    """Combinational cells: {cell: {output: (inputs, code)}}, and the sequential cells."""
    cells = {}
    sequential = set()
    cell = pin = None
    depth = 0
    cell_depth = pin_depth = None
    pins = {}
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
            if match and depth == 1:
                cell = match.group(1)
                cell_depth = depth
                pins = {}
            elif cell and re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", stripped):
                sequential.add(cell)
            elif cell:
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
                if match and depth == cell_depth + 1:
                    pin = match.group(1)
                    pin_depth = depth
                    pins[pin] = {}
                elif pin and depth == pin_depth + 1:
                    match = re.match(r"(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                    if match:
                        pins[pin][match.group(1)] = match.group(2).strip()
            depth += line.count("{") - line.count("}")
            if pin and depth <= pin_depth:
                pin = None
            if cell and depth <= cell_depth:
                inputs = [name for name, fields in pins.items() if fields.get("direction") == "input"]
                outputs = {}
                for name, fields in pins.items():
                    if fields.get("direction") == "output" and "function" in fields:
                        code = liberty_expression(fields["function"])
                        used = set(re.findall(r"[A-Za-z_]\w*", code))
                        if used - set(inputs):
                            continue
                        outputs[name] = (inputs, compile(code, f"{cell}.{name}", "eval"))
                if outputs and cell not in sequential:
                    cells[cell] = outputs
                cell = None
    return cells, sequential


# netlist

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_netlist(path):
    """Instances {name: (master, {pin: net})} of a flat structural netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = {}
    assigns = {}
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)")
    for item in text.split(";"):
        item = item.strip()
        if not item or item.startswith(("module", "input", "output", "wire", "inout")) or item == "endmodule":
            if item.startswith("endmodule"):
                item = item[len("endmodule"):].strip()
                if not item:
                    continue
            else:
                continue
        if item.startswith("assign"):
            target, source = item[len("assign"):].split("=")
            assigns[net_name(target)] = net_name(source)
            continue
        match = statement.match(item)
        if not match:
            continue
        master, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in pin_pattern.findall(body) if net.strip()}
        instances[net_name(name)] = (master, pins)
    return instances, assigns


# squelch model, as the RTL states it

def carrier_select(carrier):
    return [carrier == c for c in range(CARRIERS)]


def saturate(value, in_width, out_width):
    if value >= 1 << (in_width - 1):
        value -= 1 << in_width
    maximum = (1 << (out_width - 1)) - 1
    minimum = -(1 << (out_width - 1))
    value = max(minimum, min(maximum, value))
    return value & ((1 << out_width) - 1)


# update_length bits of the two parts whose zero the frozen gates form apart
LENGTH_ZERO_PARTS = ((3, 4, 5, 6), (0, 1, 2, 7))
CARRIER_PAIRS = ((0, 1), (2, 3), (4, 5))


def update_rule(state, rule, inverted=None):
    """Signals of the J+13 update for one run's register and input words, and
    the release patch's inputs with the nets' polarity in INVERTED."""
    job = state["update_job"]
    select = carrier_select((job >> JOB_CARRIER) & 7)
    threshold = length = run = burst = 0
    squelched = 0
    for c in range(CARRIERS):
        if select[c]:
            threshold |= state["threshold"][c]
            length |= state["length"][c]
            run |= state["run"][c]
            squelched |= state["squelched"][c]
            burst |= (state["context_burst"] >> (BURST_WIDTH * c)) & 3
    rate = saturate(state["rate_open"], RATE_OPEN_WIDTH, RATE_WIDTH)
    sign = rate >> (RATE_WIDTH - 1)
    folded = rate ^ (((1 << RATE_WIDTH) - 1) if sign else 0)
    above = ((folded << 1) | sign) > (threshold << 1)
    above_half = ((folded << 1) | sign) > ((threshold >> 1) << 1)
    update = bool(job >> JOB_VALID & 1) and bool(job >> JOB_ONTIME & 1) and (job & 3) == burst
    run_count = run if run == 255 else run + 1
    if length == 0:
        squelched_next = 0
    elif not above:
        squelched_next = int(squelched and above_half) if rule == "release" else 0
    else:
        squelched_next = int(squelched or run_count >= length)
    signals = {
        "length_nonzero": int(length != 0),
        "update_squelched": squelched,
        "above": int(above),
        "above_half": int(above_half),
        "update": int(update),
        "squelched_next": squelched_next,
        "sign": sign,
    }
    for bit in range(RATE_WIDTH):
        signals[f"rate[{bit}]"] = rate >> bit & 1
        signals[f"folded[{bit}]"] = folded >> bit & 1
        signals[f"update_threshold[{bit}]"] = threshold >> bit & 1
    for c in range(CARRIERS):
        signals[f"update_select[{c}]"] = int(select[c])
    signals["squelched_next_frozen"] = int(length != 0 and above and (squelched or run_count >= length))
    signals["length_and_above"] = int(length != 0 and above)
    signals["frozen_release"] = int(length == 0 or not above)
    for index, bits in enumerate(LENGTH_ZERO_PARTS):
        signals[f"length_zero_part[{index}]"] = int(all(not length >> bit & 1 for bit in bits))
    for index, pair in enumerate(CARRIER_PAIRS):
        signals[f"squelched_pair_clear[{index}]"] = int(not any(select[c] and state["squelched"][c] for c in pair))
        signals[f"threshold_top_pair_clear[{index}]"] = int(not any(
            select[c] and state["threshold"][c] >> (RATE_WIDTH - 1) & 1 for c in pair))
    signals["rate_low"] = rate & 1
    if inverted:
        for bit in range(1, RATE_WIDTH - 1):
            signals[f"folded_net[{bit}]"] = (folded >> bit & 1) ^ (inverted["FOLDED_INVERTED"] >> bit & 1)
            signals[f"threshold_net[{bit}]"] = (threshold >> bit & 1) ^ (inverted["THRESHOLD_INVERTED"] >> bit & 1)
    load = state["load_valid"] and (state["load_carrier"] < CARRIERS)
    for c in range(CARRIERS):
        if load and state["load_carrier"] == c:
            following = 0
        elif update and select[c]:
            following = squelched_next
        else:
            following = state["squelched"][c]
        signals[f"squelched[{c}].next"] = following
    return signals


def random_state(draw):
    """One run's register and input words, with zero lengths, in-range rates and
    thresholds near the rate drawn often enough to matter."""
    def word(width, zero=0.0):
        return 0 if draw.random() < zero else draw.getrandbits(width)
    state = {
        "threshold": [word(RATE_WIDTH, 0.05) for _ in range(CARRIERS)],
        "length": [word(8, 0.3) for _ in range(CARRIERS)],
        "run": [255 if draw.random() < 0.1 else word(8, 0.1) for _ in range(CARRIERS)],
        "squelched": [draw.getrandbits(1) for _ in range(CARRIERS)],
        "update_job": draw.getrandbits(16),
        "context_burst": draw.getrandbits(BURST_WIDTH * CARRIERS),
        "load_valid": draw.getrandbits(1) if draw.random() < 0.3 else 0,
        "load_carrier": draw.getrandbits(3),
        "rate_open": draw.getrandbits(RATE_OPEN_WIDTH),
    }
    if draw.random() < 0.6:
        magnitude = draw.getrandbits(draw.randint(0, 11))
        rate = -magnitude if draw.getrandbits(1) else magnitude
        state["rate_open"] = rate & ((1 << RATE_OPEN_WIDTH) - 1)
    carrier = (state["update_job"] >> JOB_CARRIER) & 7
    if carrier < CARRIERS and draw.random() < 0.5:
        # a valid on-time job of the carrier's own burst
        burst = (state["context_burst"] >> (BURST_WIDTH * carrier)) & 3
        state["update_job"] |= (1 << JOB_VALID) | (1 << JOB_ONTIME)
        state["update_job"] = (state["update_job"] & ~3) | burst
    if carrier < CARRIERS and draw.random() < 0.5:
            # threshold about the rate's magnitude or twice it
            rate = saturate(state["rate_open"], RATE_OPEN_WIDTH, RATE_WIDTH)
            magnitude = abs(rate - (1 << RATE_WIDTH) if rate >> (RATE_WIDTH - 1) else rate)
            scale = draw.choice([1, 2])
            state["threshold"][carrier] = max(0, min(4095, magnitude * scale + draw.randint(-2, 2)))
    return state


# simulation

class Cone:
    def __init__(self, instances, assigns, cells, sequential, prefix):
        self.instances = instances
        self.assigns = assigns
        self.cells = cells
        self.sequential = sequential
        self.prefix = prefix
        self.drivers = {}
        for name, (master, pins) in instances.items():
            outputs = cells.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or (master in sequential and pin in ("Q", "Q_N")):
                    self.drivers[net] = (name, pin)
        self.sources = {}
        register = re.compile(re.escape(prefix) + r"(threshold|length|run|squelched)\[(\d+)\](?:\[(\d+)\])?")
        for name, (master, pins) in instances.items():
            if master not in sequential:
                continue
            match = register.match(name)
            if not match:
                continue
            word, carrier, bit = match.group(1), int(match.group(2)), int(match.group(3) or 0)
            for pin in ("Q", "Q_N"):
                if pin in pins:
                    self.sources[pins[pin]] = (word, carrier, bit, pin == "Q_N")
        port = re.compile(re.escape(prefix) + r"(update_job|rate_open|context_burst|load_valid|load_carrier)(?:\[(\d+)\])?$")
        for net in list(self.drivers) + list(assigns):
            match = port.match(net)
            if match:
                self.sources[net] = (match.group(1), None, int(match.group(2) or 0), False)

    def cone(self, targets):
        """Cells between the sources and the target nets, in evaluation order."""
        order = []
        seen = set()
        stack = [(net, False) for net in targets]
        while stack:
            net, expanded = stack.pop()
            if net in self.sources or net in seen and not expanded:
                continue
            if net in self.assigns:
                if expanded:
                    order.append(("assign", net))
                    seen.add(net)
                else:
                    seen.add(net)
                    stack.append((net, True))
                    stack.append((self.assigns[net], False))
                continue
            if net not in self.drivers:
                raise ConeError(f"net {net} has no driver and is no squelch source")
            name, pin = self.drivers[net]
            master, pins = self.instances[name]
            if master in self.sequential:
                raise ConeError(f"net {net} comes from register {name}, which is no squelch register")
            if expanded:
                order.append(("cell", net))
                continue
            seen.add(net)
            stack.append((net, True))
            inputs = self.cells[master][pin][0]
            for input_pin in inputs:
                if input_pin not in pins:
                    raise ConeError(f"pin {name}/{input_pin} is open")
                stack.append((pins[input_pin], False))
        return order

    def simulate(self, order, states):
        count = len(states)
        mask = (1 << count) - 1
        values = {}
        for net, (word, carrier, bit, inverted) in self.sources.items():
            value = 0
            for index, state in enumerate(states):
                item = state[word] if carrier is None else state[word][carrier]
                value |= (int(item) >> bit & 1) << index
            values[net] = value ^ mask if inverted else value
        for kind, net in order:
            if kind == "assign":
                values[net] = values[self.assigns[net]]
                continue
            name, pin = self.drivers[net]
            master, pins = self.instances[name]
            inputs, code = self.cells[master][pin]
            scope = {input_pin: values[pins[input_pin]] for input_pin in inputs}
            values[net] = eval(code, {}, scope) & mask
        return values


def reference(states, rule, inverted=None):
    signals = {}
    for index, state in enumerate(states):
        for name, value in update_rule(state, rule, inverted).items():
            signals[name] = signals.get(name, 0) | (value << index)
    return signals


def squelched_data_nets(cone):
    nets = {}
    for name, (master, pins) in cone.instances.items():
        match = re.match(re.escape(cone.prefix) + r"squelched\[(\d+)\]", name)
        if match and master in cone.sequential:
            nets[int(match.group(1))] = pins["D"]
    if len(nets) != CARRIERS:
        raise ConeError(f"{len(nets)} squelched registers found, {CARRIERS} expected")
    return nets


def load(args):
    cells, sequential = read_liberty(args.liberty)
    instances, assigns = read_netlist(args.netlist)
    cone = Cone(instances, assigns, cells, sequential, args.prefix)
    data = squelched_data_nets(cone)
    order = cone.cone(list(data.values()))
    draw = random.Random(args.seed)
    states = [random_state(draw) for _ in range(args.runs)]
    return cone, data, order, cone.simulate(order, states), states


def signals(args):
    cone, data, order, values, states = load(args)
    wanted = reference(states, args.rule)
    mask = (1 << len(states)) - 1
    by_value = {}
    for net, value in values.items():
        by_value.setdefault(value, []).append(net)
    lines = [f"cone of {len(data)} squelched data pins: {len(order)} cells and nets, "
             f"{len(cone.sources)} sources, {len(states)} runs, seed {args.seed}"]
    missing = []
    for name, value in wanted.items():
        if value in (0, mask):
            lines.append(f"{name:24s} constant on every run, not matched")
            continue
        equal = sorted(by_value.get(value, []))
        inverse = sorted(by_value.get(value ^ mask, []))
        if not equal and not inverse:
            missing.append(name)
        lines.append(f"{name:24s} equal: {' '.join(equal) or '-'}   inverted: {' '.join(inverse) or '-'}")
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    print(f"cone: {len(wanted) - len(missing)} of {len(wanted)} signals found as nets, missing: {' '.join(missing) or 'none'}")
    return 0


def read_patch(path):
    """Input port bits, the output port and the inversion masks of the patch module."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    inputs = []
    outputs = []
    for direction, high, low, name in re.findall(
            r"\b(input|output)\s+logic\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)", text):
        bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        (inputs if direction == "input" else outputs).extend(bits)
    inverted = {}
    for low, name, value in re.findall(
            r"localparam\s+logic\s+\[\d+:(\d+)\]\s+(\w+)\s*=\s*\d+'b([01_]+)", text):
        inverted[name] = int(value.replace("_", ""), 2) << int(low)
    if len(outputs) != 1:
        raise ConeError(f"{path}: {len(outputs)} outputs, one expected")
    return inputs, outputs[0], inverted


def ports(args):
    inputs, output, inverted = read_patch(args.patch)
    missing = {"FOLDED_INVERTED", "THRESHOLD_INVERTED"} - set(inverted)
    if missing:
        raise ConeError(f"{args.patch}: no {' '.join(sorted(missing))}")
    cone, data, order, values, states = load(args)
    wanted = reference(states, "squelch", inverted)
    by_value = {}
    for net, value in values.items():
        by_value.setdefault(value, []).append(net)

    # Each new pin must leave the net within the fanout limit: the patch
    # netlist tells how many pins each input takes. Without one, each input
    # takes one pin, the buffer that an all-layer ECO reads it through.
    loads = {}
    for name, (master, pins) in cone.instances.items():
        cell_inputs = cone.cells[master][next(iter(cone.cells[master]))][0] if master in cone.cells else None
        for pin, net in pins.items():
            if (cell_inputs is not None and pin in cell_inputs) or (master in cone.sequential and pin not in ("Q", "Q_N")):
                loads[net] = loads.get(net, 0) + 1
    if args.patch_netlist:
        reads = {}
        patch_instances, _ = read_netlist(args.patch_netlist)
        for master, pins in patch_instances.values():
            for pin, net in pins.items():
                if master in cone.cells and pin not in cone.cells[master]:
                    reads[net] = reads.get(net, 0) + 1
    else:
        reads = {port: 1 for port in inputs}

    def preferred(nets, port):
        room = [net for net in nets if loads.get(net, 0) + reads.get(port, 0) <= args.fanout_limit]
        return sorted(room, key=lambda net: (not net.startswith(cone.prefix), net))

    # The patch output takes over the frozen next state's hold term: the pin
    # of the cell that drives squelched_next whose net is length_and_above.
    frozen = by_value.get(wanted["squelched_next_frozen"], [])
    if len(frozen) != 1:
        raise ConeError(f"{len(frozen)} nets carry the frozen next state, one expected: {' '.join(frozen)}")
    name, _ = cone.drivers[frozen[0]]
    master, pins = cone.instances[name]
    hold_pins = [pin for pin in cone.cells[master][cone.drivers[frozen[0]][1]][0]
                 if values.get(pins[pin]) == wanted["length_and_above"]]
    if len(hold_pins) != 1:
        raise ConeError(f"{name} ({master}) has {len(hold_pins)} pins on length_and_above, one expected")
    # The input that carries the load pin's own signal takes the load pin's
    # net, which loses that pin as it gains the patch's, so its driver keeps
    # its load.
    chosen = {port: pins[hold_pins[0]] for port in inputs if port == "length_and_above"}

    missing = []
    for port in inputs:
        if port in chosen:
            continue
        if port not in wanted:
            raise ConeError(f"{args.patch}: input {port} is no signal that this script defines")
        nets = preferred(by_value.get(wanted[port], []), port)
        if not nets:
            missing.append(f"{port} ({len(by_value.get(wanted[port], []))} nets carry it, none with room "
                           f"for {reads.get(port, 0)} more pins)")
            continue
        chosen[port] = nets[0]
    if missing:
        raise ConeError(f"no net carries {', '.join(missing)}")

    with open(args.output, "w") as handle:
        handle.write(f"load\t{name}\t{hold_pins[0]}\t{pins[hold_pins[0]]}\n")
        handle.write(f"output\t{output}\n")
        for port in inputs:
            handle.write(f"input\t{port}\t{chosen[port]}\n")
    print(f"cone: frozen next state on {frozen[0]}, driven by {name} ({master}); "
          f"the patch output takes {name}/{hold_pins[0]}")
    for port in inputs:
        print(f"cone: {port:28s} {chosen[port]}")
    print(f"cone: {len(inputs)} inputs of {args.patch} found on {len(states)} runs, written to {args.output}")
    return 0


def check(args):
    cone, data, order, values, states = load(args)
    wanted = reference(states, args.rule)
    failed = []
    for carrier, net in sorted(data.items()):
        differ = bin(values[net] ^ wanted[f"squelched[{carrier}].next"]).count("1")
        print(f"cone: squelched[{carrier}] data pin {net}: {differ} of {len(states)} runs differ from the {args.rule} rule")
        if differ:
            failed.append(f"squelched[{carrier}]")
    if failed:
        print(f"cone: FAIL, next state differs from the {args.rule} rule: {' '.join(failed)}")
        return 1
    print(f"cone: PASS, all {len(data)} squelched registers follow the {args.rule} rule on {len(states)} runs")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["signals", "ports", "check"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--prefix", default="u_squelch.")
    parser.add_argument("--rule", choices=["squelch", "release"], default="release",
                        help="squelch: released at the threshold; release: released at half of it")
    parser.add_argument("--runs", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--report")
    parser.add_argument("--patch", help="the patch module (ports)")
    parser.add_argument("--output", help="the port map to write (ports)")
    parser.add_argument("--patch-netlist", help="the synthesized patch, for its pins on each input (ports); one pin each without it")
    parser.add_argument("--fanout-limit", type=int, default=8, help="the library's fanout limit (ports)")
    args = parser.parse_args()
    try:
        return {"signals": signals, "ports": ports, "check": check}[args.command](args)
    except (ConeError, OSError, KeyError) as error:
        print(f"cone: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
