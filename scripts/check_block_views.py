#!/usr/bin/env python3
"""A block's abstract LEF and Liberty against its netlist: every port, supply pins on the supply layer."""

import argparse
import re
import sys


def netlist_ports(path, module):
    """{bit name: direction} of the module's ports, buses taken bit by bit."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    match = re.search(rf"\bmodule\s+{re.escape(module)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"{path} has no module {module}")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", match.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            if high:
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ValueError(f"module {module} in {path} declares no ports")
    return ports


TOKEN = re.compile(r"/\*.*?\*/"
                   r"|(?P<group>\w+)\s*\(\s*(?P<arguments>[^(){}]*?)\s*\)\s*\{"
                   r"|(?P<close>\})"
                   r"|(?P<attribute>\w+)\s*:\s*(?P<value>[^;{}]*?)\s*;", re.S)


def liberty_groups(path):
    """The file as nested groups: {kind, name, attributes, children}."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    root = {"kind": "", "name": "", "attributes": {}, "children": []}
    stack = [root]
    for token in TOKEN.finditer(text):
        if token.group("group"):
            group = {"kind": token.group("group"), "name": token.group("arguments").strip('"'),
                     "attributes": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif token.group("close"):
            if len(stack) == 1:
                raise ValueError(f"{path}: unbalanced closing brace at offset {token.start()}")
            stack.pop()
        elif token.group("attribute"):
            stack[-1]["attributes"][token.group("attribute")] = token.group("value").strip('"')
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups are not closed")
    return root


def liberty_cell(path, cell):
    """The library group, and {bit name: direction} and the count of timing groups of the cell."""
    root = liberty_groups(path)
    libraries = [group for group in root["children"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path} holds {len(libraries)} libraries, not one")
    library = libraries[0]
    cells = [group for group in library["children"] if group["kind"] == "cell" and group["name"] == cell]
    if len(cells) != 1:
        names = [group["name"] for group in library["children"] if group["kind"] == "cell"]
        raise ValueError(f"{path} has no cell {cell} (cells: {' '.join(names) or 'none'})")
    types = {group["name"]: group["attributes"] for group in library["children"] if group["kind"] == "type"}
    pins = {}
    timing = 0

    def count_timing(group):
        return sum(1 for child in group["children"] if child["kind"] == "timing")

    for group in cells[0]["children"]:
        if group["kind"] == "pin":
            pins[group["name"]] = group["attributes"].get("direction", "")
            timing += count_timing(group)
        elif group["kind"] == "bus":
            direction = group["attributes"].get("direction", "")
            bits = [child for child in group["children"] if child["kind"] == "pin"]
            timing += count_timing(group)
            for child in bits:
                pins[child["name"]] = child["attributes"].get("direction", direction)
                timing += count_timing(child)
            if not bits:
                bus_type = types.get(group["attributes"].get("bus_type", ""))
                if not bus_type:
                    raise ValueError(f"{path}: bus {group['name']} has no pins and no type")
                high, low = int(bus_type["bit_from"]), int(bus_type["bit_to"])
                step = 1 if low <= high else -1
                for bit in range(low, high + step, step):
                    pins[f"{group['name']}[{bit}]"] = direction
    return library, pins, timing


def lef_macro(path, macro):
    """SIZE, {pin: {direction, use, layers}} and the OBS layers of the macro."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    match = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.S | re.M)
    if not match:
        names = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
        raise ValueError(f"{path} has no macro {macro} (macros: {' '.join(names) or 'none'})")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", pin, re.M)
        layers = set()
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.S | re.M):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] in (["RECT"], ["POLYGON"]) and layer:
                    layers.add(layer)
        pins[name] = {"direction": direction.group(1) if direction else "",
                      "use": use.group(1) if use else "SIGNAL", "layers": layers}
    obstructions = set()
    for block in re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M):
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] in (["RECT"], ["POLYGON"]) and layer:
                obstructions.add(layer)
    return (tuple(float(value) for value in size.groups()) if size else None), pins, obstructions


def die_size(path):
    """Width and height in microns from a DEF's UNITS and DIEAREA."""
    units = None
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{path} gives no UNITS and rectangular DIEAREA before its components")


def names(items, limit=8):
    items = sorted(items)
    return " ".join(items[:limit]) + (f" and {len(items) - limit} more" if len(items) > limit else "")


def compare_ports(label, expected, found):
    faults = []
    missing = set(expected) - set(found)
    extra = set(found) - set(expected)
    if missing:
        faults.append(f"{label} lacks {len(missing)} ports: {names(missing)}")
    if extra:
        faults.append(f"{label} has {len(extra)} pins that the netlist has not: {names(extra)}")
    wrong = [name for name in set(expected) & set(found) if found[name].lower() != expected[name]]
    if wrong:
        faults.append(f"{label} gives {len(wrong)} ports another direction: {names(wrong)}")
    return faults


def check_lef(arguments, ports):
    faults = []
    size, pins, obstructions = lef_macro(arguments.lef, arguments.cell)
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    signals = {name: pin["direction"] for name, pin in pins.items() if name not in supplies}
    faults += compare_ports(f"LEF macro {arguments.cell}", ports, signals)
    shapeless = [name for name in signals if not pins[name]["layers"]]
    if shapeless:
        faults.append(f"LEF macro {arguments.cell} has {len(shapeless)} pins without a shape: {names(shapeless)}")
    for use in ("POWER", "GROUND"):
        on_layer = [name for name, pin in supplies.items()
                    if pin["use"] == use and arguments.supply_layer in pin["layers"]]
        if not on_layer:
            faults.append(f"LEF macro {arguments.cell} has no {use.lower()} pin on {arguments.supply_layer}")
    if not obstructions:
        faults.append(f"LEF macro {arguments.cell} has no obstruction")
    if arguments.def_file:
        die = die_size(arguments.def_file)
        if size is None or any(abs(a - b) > 0.0005 for a, b in zip(size, die)):
            faults.append(f"LEF macro {arguments.cell} is {size} um, the layout's die {die} um")
    summary = (f"{arguments.lef}: {len(signals)} signal pins, supplies {' '.join(sorted(supplies))}, "
               f"obstructions on {' '.join(sorted(obstructions))}")
    return faults, summary


def check_liberty(arguments, path, ports, reference):
    faults = []
    library, pins, timing = liberty_cell(path, arguments.cell)
    faults += compare_ports(f"{path} cell {arguments.cell}", ports, pins)
    if timing == 0:
        faults.append(f"{path} cell {arguments.cell} has no timing groups")
    if reference:
        other = liberty_groups(reference)["children"]
        other = other[0]["attributes"] if other else {}
        for attribute in ("nom_voltage", "nom_temperature"):
            mine, theirs = library["attributes"].get(attribute), other.get(attribute)
            if mine is None or theirs is None or float(mine) != float(theirs):
                faults.append(f"{path} {attribute} {mine} differs from {reference} ({theirs})")
    summary = (f"{path}: {len(pins)} pins, {timing} timing groups, "
               f"{library['attributes'].get('nom_voltage')} V, {library['attributes'].get('nom_temperature')} C")
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--netlist", required=True, help="Verilog netlist that declares the cell's ports")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--def", dest="def_file", help="layout whose die the macro's SIZE must equal")
    parser.add_argument("--liberty", nargs="+", required=True,
                        help="LIB or LIB=REFERENCE, where REFERENCE is a view of the same corner")
    arguments = parser.parse_args()

    faults = []
    lines = []
    try:
        ports = netlist_ports(arguments.netlist, arguments.cell)
        found, summary = check_lef(arguments, ports)
        faults += found
        lines.append(summary)
        for item in arguments.liberty:
            path, _, reference = item.partition("=")
            found, summary = check_liberty(arguments, path, ports, reference)
            faults += found
            lines.append(summary)
    except (OSError, ValueError, KeyError) as error:
        faults.append(f"cannot check: {error}")
    for line in lines:
        print(f"block_views: {line}")
    for fault in faults:
        print(f"block_views: {fault}")
    if faults:
        sys.exit(f"block_views: FAIL, {len(faults)} faults in the views of {arguments.cell}")
    print(f"block_views: PASS, {arguments.cell} with {len(ports)} ports in the LEF and "
          f"{len(arguments.liberty)} Liberty files")


if __name__ == "__main__":
    main()
