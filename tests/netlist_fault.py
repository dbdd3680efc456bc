#!/usr/bin/env python3
"""Copy of a netlist with one fault, for seeing the netlist checks fail."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) \(")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def read_module(lines, module):
    """Instances of MODULE as (first line, last line, cell, name, pins)."""
    instances = []
    inside = False
    start = None
    for number, line in enumerate(lines):
        if line.startswith("module "):
            inside = line.split()[1].split("(")[0] == module
            continue
        if not inside:
            continue
        if line.startswith("endmodule"):
            return instances
        if start is None:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("wire", "input", "output", "assign"):
                start = number
        if start is not None and line.rstrip().endswith(");"):
            text = "".join(lines[start:number + 1])
            cell, name = INSTANCE.match(lines[start]).groups()
            pins = {pin: net.strip() for pin, net in PIN.findall(text)}
            instances.append((start, number, cell, name.strip(), pins))
            start = None
    sys.exit(f"netlist fault: no module {module}")


def replace_pin(lines, instance, pin, net):
    first, last, _, name, pins = instance
    pattern = re.compile(r"\." + pin + r"\(" + re.escape(pins[pin]) + r"\s*\)")
    # an escaped name ends at a space
    if net.startswith("\\"):
        net += " "
    for number in range(first, last + 1):
        if pattern.search(lines[number]):
            lines[number] = pattern.sub(lambda _: f".{pin}({net})", lines[number], count=1)
            return
    sys.exit(f"netlist fault: pin {pin} of {name} not found")


# flops of one chain, from its scan input through buffers, inverters and
# the delay cells of hold repair
def trace_chain(instances, chain):
    loads = {}
    for instance in instances:
        for pin, net in instance[4].items():
            loads.setdefault(net, []).append((pin, instance))
    repeaters = {"sg13g2_buf_": "X", "sg13g2_inv_": "Y", "sg13g2_dlygate": "X"}
    flops = []
    net = f"scan_in[{chain}]"
    while net is not None:
        front = [net]
        net = None
        while front and net is None:
            reached = front.pop(0)
            for pin, instance in loads.get(reached, []):
                output = next((out for prefix, out in repeaters.items() if instance[2].startswith(prefix)), None)
                if pin == "SCD" and instance not in flops:
                    flops.append(instance)
                    net = instance[4]["Q"]
                    break
                if pin == "A" and output:
                    front.append(instance[4][output])
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["open", "skip", "x-output"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--port", help="output port for x-output")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as text:
        lines = text.readlines()
    instances = read_module(lines, args.module)

    # A flop in the middle of a chain takes a constant on its scan data pin,
    # or the scan data of the flop before it, which leaves the chain one short.
    if args.fault in ("open", "skip"):
        flops = trace_chain(instances, args.chain)
        if len(flops) < 3:
            sys.exit(f"netlist fault: chain {args.chain} of {args.module} traced only {len(flops)} flops")
        middle = len(flops) // 2
        victim = flops[middle]
        net = "1'b0" if args.fault == "open" else flops[middle - 1][4]["SCD"]
        replace_pin(lines, victim, "SCD", net)
        print(f"netlist fault: {args.fault} at flop {middle} of {len(flops)} in chain {args.chain}, "
              f"{victim[3]} SCD now {net}")
    else:
        # The port is driven with x, and its cell drives a dangling wire.
        drivers = [(pin, instance) for instance in instances for pin, net in instance[4].items()
                   if net == args.port and pin in OUTPUT_PINS]
        if len(drivers) != 1:
            sys.exit(f"netlist fault: {len(drivers)} drivers of {args.port} in {args.module}")
        pin, instance = drivers[0]
        replace_pin(lines, instance, pin, "fault_open")
        end = min(number for number, line in enumerate(lines) if line.startswith("endmodule")
                  and number > instance[1])
        lines[end:end] = [f" assign {args.port} = 1'bx;\n"]
        lines[instance[0]:instance[0]] = [" wire fault_open;\n"]
        print(f"netlist fault: {args.port} of {args.module} driven with x in place of {instance[3]}.{pin}")

    with open(args.output, "w") as output:
        output.writelines(lines)


if __name__ == "__main__":
    main()
