#!/usr/bin/env python3
"""Hold the partition's floorplan, placement and scan chains to their targets."""

import argparse
import os
import re
import sys
import tomllib

# targets of the specification's floorplan
UTILIZATION = 0.52
UTILIZATION_FLOOR = 0.51
ASPECT_RATIO = 2.0
ECO_DENSITY = 0.35
CHANNEL = 40.0
SCAN_CHAINS = 4
PIN_LAYERS = {"Metal2", "Metal4"}
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
RESPONSE_TABLE = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SKIRT_BUFFER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SRAM_SUPPLIES = {"VDD": {"VDD!", "VDDARRAY!"}, "VSS": {"VSS!"}}

# pin groups along the south edge, west to east, and the bank each reads
PIN_GROUPS = [
    ("symbols", r"sym_", None),
    ("register relay", r"rr_", None),
    ("coarse-timing load", r"ct_", None),
    ("sample notify", r"sn_", None),
    ("bank 0 reads", r"bk0_", 0),
    ("clock, reset and test", r"(clk|rst_n|test_mode|scan_en|scan_in|scan_out)\b", None),
    ("bank 1 reads", r"bk1_", 1),
    ("skirts", r"skirt_", None),
]
# A bank group's centre may miss its bank's by the rounding to the site grid.
BANK_CENTRE_TOLERANCE = 0.48

SCAN_FLOP = re.compile(r"sg13g2_sdf")
CLOCK_GATE = re.compile(r"sg13g2_slgcp")
PASS_CELL = re.compile(r"sg13g2_(buf|inv|dlygate)")


class Lef:
    """Sizes and pin directions of the cells."""

    def __init__(self, paths):
        self.size = {}
        self.direction = {}
        self.site = {}
        for path in paths:
            macro = pin = site = None
            definitions = False
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "PROPERTYDEFINITIONS":
                        definitions = True
                    elif definitions:
                        definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    elif words[0] == "SITE" and macro is None:
                        site = words[1]
                    elif site and words[0] == "SIZE":
                        self.site[site] = (float(words[1]), float(words[3]))
                        site = None
                    elif words[0] == "MACRO":
                        macro = words[1]
                        self.direction[macro] = {}
                    elif macro and words[0] == "SIZE":
                        self.size[macro] = (float(words[1]), float(words[3]))
                    elif macro and words[0] == "PIN":
                        pin = words[1]
                    elif macro and pin and words[0] == "DIRECTION":
                        self.direction[macro][pin] = words[1]
                    elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                        macro = pin = None


class Def:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        self.dbu = int(units.group(1)) if units else 1000
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) / self.dbu for v in die.groups()) if die else None
        self.rows = [
            (m.group(1), int(m.group(2)) / self.dbu, int(m.group(3)) / self.dbu, int(m.group(4)), int(m.group(5)) / self.dbu)
            for m in re.finditer(r"^\s*ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)
        ]
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            status = place.group(1) if place else "UNPLACED"
            x, y = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu) if place else (None, None)
            orient = place.group(4) if place else None
            self.components[words[1]] = {"cell": words[2], "status": status, "x": x, "y": y, "orient": orient}
        self.pins = {}
        for statement in self.section(text, "PINS"):
            name = statement.split()[1]
            net = re.search(r"\+ NET (\S+)", statement)
            shapes = re.findall(r"\+ LAYER (\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            place = re.search(r"\+ (PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            rects = []
            if place:
                px, py = int(place.group(2)), int(place.group(3))
                for layer, x0, y0, x1, y1 in shapes:
                    rects.append((layer, (px + int(x0)) / self.dbu, (py + int(y0)) / self.dbu,
                                  (px + int(x1)) / self.dbu, (py + int(y1)) / self.dbu))
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            self.pins[name] = {"net": net.group(1) if net else name, "special": "+ SPECIAL" in statement,
                               "direction": direction.group(1) if direction else None, "rects": rects}
        self.blockages = [
            (float(m.group(1)), tuple(int(v) / self.dbu for v in m.group(2, 3, 4, 5)))
            for m in re.finditer(r"- PLACEMENT \+ PARTIAL (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        ]
        self.special = {}
        for statement in self.section(text, "SPECIALNETS"):
            name = statement.split()[1]
            self.special[name] = {
                "pins": set(re.findall(r"\(\s*\*\s+(\S+)\s*\)", statement)),
                # a zero width marks a via's place, not a wire
                "wires": [(layer, width) for layer, width
                          in re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+ SHAPE", statement) if width != "0"],
                "vias": [(v, int(x) / self.dbu, int(y) / self.dbu)
                         for x, y, v in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(via\w+)", statement)],
            }
        self.nets = {}
        self.routed_layers = set()
        for statement in self.section(text, "NETS"):
            name = statement.split()[1]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            self.routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
        self.has = {key: re.search(r"^%s\b" % key, text, re.M) is not None
                    for key in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES")}

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            return []
        return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]

    def core(self, lef):
        """The rows' outline, which is the core less what the rows lose to rounding."""
        x0 = min(r[1] for r in self.rows)
        y0 = min(r[2] for r in self.rows)
        x1 = max(r[1] + r[3] * r[4] for r in self.rows)
        y1 = max(r[2] + lef.site[r[0]][1] for r in self.rows)
        return x0, y0, x1, y1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) (.+)$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def box(component, lef):
    width, height = lef.size[component["cell"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def inside(a, b, tolerance):
    return (a[0] >= b[0] - tolerance and a[1] >= b[1] - tolerance
            and a[2] <= b[2] + tolerance and a[3] <= b[3] + tolerance)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def bank_centres(die, plan, lef):
    """Centres of banks 0 and 1 in the partition's frame, from the top's die plan.

    Partition 0 sits at the die's west end in R0. Bank 1's east edge lies half
    the crossing gap west of the die's centre line, which lies half a channel
    east of the partition, and bank 0 lies west of bank 1.
    """
    width = lef.size[plan["bank_cell"]][0]
    centre_line = die[2] + float(plan["partition_channel"]) / 2
    bank1 = centre_line - float(plan["crossing_gap"]) / 2 - width / 2
    bank0 = bank1 - width - float(plan["bank_spacing"])
    return bank0, bank1


class Checker:
    def __init__(self, lef, settings, limits, plan):
        self.lef = lef
        self.settings = settings
        self.limits = limits
        self.plan = plan
        self.failures = []
        self.notes = []
        self.eco_prefix = None
        self.utilization_max = UTILIZATION

    def fail(self, message):
        self.failures.append(message)

    def require(self, design, *sections):
        missing = [s for s in sections if not design.has[s]]
        if design.die is None:
            missing.append("DIEAREA")
        if not design.rows or any(r[0] not in self.lef.site for r in design.rows):
            missing.append("ROW of a known site")
        for section in missing:
            self.fail("%s: no %s, so the check cannot run" % (design.path, section))
        return not missing

    def macros(self, design):
        found = {n: c for n, c in design.components.items() if c["cell"] in (RESPONSE_TABLE, SKIRT_BUFFER)}
        return {c["cell"]: (n, c) for n, c in found.items()}, len(found)

    # settings against the targets
    def check_settings(self):
        expected = {"utilization": UTILIZATION, "aspect_ratio": ASPECT_RATIO, "scan_chains": SCAN_CHAINS,
                    "eco_max_density": ECO_DENSITY * 100, "macro_channel": CHANNEL}
        for key, value in expected.items():
            if key not in self.settings or abs(float(self.settings[key]) - value) > 1e-9:
                self.fail("settings: %s is %s, the target is %g" % (key, self.settings.get(key), value))
        if float(self.settings.get("macro_halo", "0")) <= 0:
            self.fail("settings: the macros have no halo")
        layers = set(self.settings.get("pin_layers", "").strip("{}").split())
        if layers != PIN_LAYERS:
            self.fail("settings: pin_layers are %s, not %s" % (sorted(layers), sorted(PIN_LAYERS)))
        top = self.limits["routing"]["top_layer"]
        allowed = SIGNAL_LAYERS[:SIGNAL_LAYERS.index(top) + 1]
        low, _, high = self.settings.get("signal_layers", "").partition("-")
        if low not in allowed or high not in allowed:
            self.fail("settings: signal_layers %s leave %s to %s" % (self.settings.get("signal_layers"), allowed[0], top))

    # outline and starting utilization, from the floorplan
    def check_outline(self, design):
        if not self.require(design, "COMPONENTS"):
            return
        x0, y0, x1, y1 = design.die
        ratio = (x1 - x0) / (y1 - y0)
        if abs(ratio - ASPECT_RATIO) > 0.005 * ASPECT_RATIO:
            self.fail("outline: %.2f x %.2f um is %.3f:1, not 2:1" % (x1 - x0, y1 - y0, ratio))
        cx0, cy0, cx1, cy1 = design.core(self.lef)
        core_area = (cx1 - cx0) * (cy1 - cy0)
        area = 0.0
        for component in design.components.values():
            width, height = self.lef.size[component["cell"]]
            area += width * height
        utilization = area / core_area
        self.notes.append("starting utilization %.1f%% (%s)" % (100 * utilization, os.path.basename(design.path)))
        if not UTILIZATION_FLOOR <= utilization <= self.utilization_max + 1e-6:
            self.fail("utilization: %.2f%% at the floorplan, target %.0f%% (not under %.0f%% nor over %.1f%%)"
                      % (100 * utilization, 100 * UTILIZATION, 100 * UTILIZATION_FLOOR, 100 * self.utilization_max))

    # macros: count, orientation, places, halos, channel, ECO region
    def check_macros(self, design):
        if not self.require(design, "COMPONENTS"):
            return
        macros, count = self.macros(design)
        if count != 2 or set(macros) != {RESPONSE_TABLE, SKIRT_BUFFER}:
            self.fail("macros: expected one %s and one %s, found %d" % (RESPONSE_TABLE, SKIRT_BUFFER, count))
            return
        for cell, (name, component) in macros.items():
            if component["orient"] != "N":
                self.fail("macros: %s is placed %s, not R0 (N)" % (name, component["orient"]))
            if component["status"] != "FIXED":
                self.fail("macros: %s is %s, not fixed" % (name, component["status"]))
        halo = float(self.settings.get("macro_halo", "0"))
        channel = float(self.settings.get("macro_channel", "0"))
        cx0, cy0, cx1, cy1 = design.core(self.lef)
        row_height = max(size[1] for size in self.lef.site.values())
        table = box(macros[RESPONSE_TABLE][1], self.lef)
        buffer = box(macros[SKIRT_BUFFER][1], self.lef)
        tolerance = 0.01
        if abs(table[0] - cx0) > tolerance or table[3] > cy1 + tolerance or cy1 - table[3] > row_height:
            self.fail("macros: the response table is not in the core's north-west corner (%.2f, %.2f)" % table[:2])
        if abs(buffer[2] - cx1) > tolerance or buffer[0] < (design.die[0] + design.die[2]) / 2:
            self.fail("macros: the skirt buffer is not flush east in the east half (%.2f, %.2f)" % buffer[:2])
        if table[1] - buffer[3] < channel - tolerance:
            self.fail("macros: %.2f um between the table and the buffer, at least %.0f um needed"
                      % (table[1] - buffer[3], channel))
        if overlap(table, buffer) > 0:
            self.fail("macros: the response table and the skirt buffer overlap")
        for outline in (table, buffer):
            if outline[0] < cx0 - tolerance or outline[2] > cx1 + tolerance or outline[1] < cy0 - tolerance:
                self.fail("macros: a macro at (%.2f, %.2f) leaves the core" % outline[:2])

        # halos
        keepouts = [(t[0] - halo, t[1] - halo, t[2] + halo, t[3] + halo) for t in (table, buffer)]
        intruders = []
        for name, component in design.components.items():
            if component["cell"] in (RESPONSE_TABLE, SKIRT_BUFFER) or component["x"] is None:
                continue
            outline = box(component, self.lef)
            if any(overlap(outline, keepout) > 1e-6 for keepout in keepouts):
                intruders.append(name)
        if intruders:
            self.fail("halos: %d cells within %.0f um of a macro, such as %s" % (len(intruders), halo, intruders[0]))

        # region beside the table
        region = (table[2] + halo, table[1], cx1, cy1)
        blocked = [b for density, b in design.blockages if density <= 100 * ECO_DENSITY
                   and b[0] <= region[0] + tolerance and b[1] <= region[1] + tolerance
                   and b[2] >= region[2] - tolerance and b[3] >= region[3] - tolerance]
        # After the ECO the region holds the ECO's own cells, and nothing of
        # them may lie outside it.
        if self.eco_prefix:
            cells = {n: c for n, c in design.components.items() if n.startswith(self.eco_prefix)}
            outside = [n for n, c in cells.items()
                       if c["x"] is None or not inside(box(c, self.lef), region, tolerance)]
            self.notes.append("ECO region %.0f x %.0f um holds %d of %d cells named %s*"
                              % (region[2] - region[0], region[3] - region[1],
                                 len(cells) - len(outside), len(cells), self.eco_prefix))
            if not cells:
                self.fail("ECO region: no cell is named %s*" % self.eco_prefix)
            if outside:
                self.fail("ECO region: %d cells named %s* lie outside it, such as %s"
                          % (len(outside), self.eco_prefix, outside[0]))
            return
        if not blocked:
            self.fail("ECO region: no blockage of %.0f%% or less over (%.2f %.2f) (%.2f %.2f)"
                      % (100 * ECO_DENSITY, *region))
        used = sum(overlap(box(c, self.lef), region) for c in design.components.values()
                   if c["x"] is not None and c["cell"] not in (RESPONSE_TABLE, SKIRT_BUFFER))
        density = used / ((region[2] - region[0]) * (region[3] - region[1]))
        self.notes.append("ECO region %.0f x %.0f um at %.1f%%" % (region[2] - region[0], region[3] - region[1], 100 * density))
        if density >= ECO_DENSITY:
            self.fail("ECO region: %.1f%% used, the limit is %.0f%%" % (100 * density, 100 * ECO_DENSITY))

    # partition pins on the south edge, in the spine's order
    def check_pins(self, design):
        if not self.require(design, "PINS"):
            return
        spans = [[] for _ in PIN_GROUPS]
        for name, pin in design.pins.items():
            if pin["special"]:
                layers = {r[0] for r in pin["rects"]}
                if layers != {self.limits["routing"]["top_supply_layer"]}:
                    self.fail("pins: supply pin %s on %s" % (name, sorted(layers)))
                continue
            if len(pin["rects"]) != 1:
                self.fail("pins: %s has %d shapes, not one placed shape" % (name, len(pin["rects"])))
                continue
            layer, x0, y0, x1, y1 = pin["rects"][0]
            if abs(y0 - design.die[1]) > 1e-6:
                self.fail("pins: %s is not on the south edge (%.2f, %.2f)" % (name, x0, y0))
            if layer not in PIN_LAYERS:
                self.fail("pins: %s is on %s" % (name, layer))
            groups = [i for i, (_, pattern, _) in enumerate(PIN_GROUPS) if re.match(pattern, name)]
            if len(groups) != 1:
                self.fail("pins: %s belongs to no group of the spine's order" % name)
                continue
            spans[groups[0]].append((x0 + x1) / 2)
        previous = None
        for (label, _, _), xs in zip(PIN_GROUPS, spans):
            if not xs:
                self.fail("pins: no %s pins" % label)
                continue
            if previous and min(xs) <= previous[1]:
                self.fail("pins: %s start at %.2f um, west of the end of %s at %.2f um"
                          % (label, min(xs), previous[0], previous[1]))
            previous = (label, max(xs))

        # bank read groups over their banks
        missing = [key for key in ("partition_channel", "crossing_gap", "bank_spacing", "bank_cell")
                   if key not in self.plan]
        if missing or self.plan["bank_cell"] not in self.lef.size:
            self.fail("pins: the die plan lacks %s, so the bank groups cannot be checked"
                      % (", ".join(missing) or "a known bank cell"))
            return
        centres = bank_centres(design.die, self.plan, self.lef)
        for (label, _, bank), xs in zip(PIN_GROUPS, spans):
            if bank is None or not xs:
                continue
            centre = (min(xs) + max(xs)) / 2
            self.notes.append("%s centred at %.2f um, bank %d at %.2f um" % (label, centre, bank, centres[bank]))
            if abs(centre - centres[bank]) > BANK_CENTRE_TOLERANCE:
                self.fail("pins: %s centred at %.2f um, not over bank %d at %.2f um"
                          % (label, centre, bank, centres[bank]))

    # scan chains, traced through the placed netlist
    def check_scan(self, design):
        if not self.require(design, "COMPONENTS", "NETS"):
            return
        pin_net = {}
        loads = {}
        drivers = {}
        for net, terminals in design.nets.items():
            for inst, pin in terminals:
                if inst == "PIN":
                    pin_net[("PIN", pin)] = net
                    if design.pins.get(pin, {}).get("direction") == "INPUT":
                        drivers[net] = ("PIN", pin)
                    else:
                        loads.setdefault(net, []).append(("PIN", pin))
                    continue
                pin_net[(inst, pin)] = net
                cell = design.components[inst]["cell"] if inst in design.components else None
                if self.lef.direction.get(cell, {}).get(pin) == "OUTPUT":
                    drivers[net] = (inst, pin)
                else:
                    loads.setdefault(net, []).append((inst, pin))

        flops = {n for n, c in design.components.items() if SCAN_FLOP.match(c["cell"])}
        if not flops:
            self.fail("scan: no scan flops in %s" % design.path)
            return

        def outputs(inst):
            cell = design.components[inst]["cell"]
            return [p for p, d in self.lef.direction[cell].items() if d == "OUTPUT"]

        def reach(net):
            """Scan data pins and ports that a net reaches through buffers and inverters."""
            found = []
            for inst, pin in loads.get(net, []):
                if inst == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SCD" and inst in flops:
                    found.append((inst, "SCD"))
                elif PASS_CELL.match(design.components[inst]["cell"]):
                    for out in outputs(inst):
                        if (inst, out) in pin_net:
                            found.extend(reach(pin_net[(inst, out)]))
            return found

        def source(net):
            """The port or cell output that a net comes from, through buffers, inverters and clock gates."""
            for _ in range(1000):
                driver = drivers.get(net)
                if driver is None or driver[0] == "PIN":
                    return driver
                inst, _ = driver
                cell = design.components[inst]["cell"]
                through = "CLK" if CLOCK_GATE.match(cell) else "A" if PASS_CELL.match(cell) else None
                if through is None or (inst, through) not in pin_net:
                    return driver
                net = pin_net[(inst, through)]
            return None

        chained = set()
        lengths = []
        for chain in range(SCAN_CHAINS):
            start = pin_net.get(("PIN", "scan_in[%d]" % chain))
            if start is None:
                self.fail("scan: scan_in[%d] drives nothing" % chain)
                continue
            net, order = start, []
            while True:
                found = reach(net)
                data = [f for f in found if f[1] == "SCD"]
                ports = [f[1] for f in found if f[0] == "PIN"]
                if len(data) > 1:
                    self.fail("scan: chain %d splits after %d flops" % (chain, len(order)))
                    break
                if not data:
                    if "scan_out[%d]" % chain not in ports:
                        self.fail("scan: chain %d ends at %s, not scan_out[%d]" % (chain, ports or "no port", chain))
                    break
                flop = data[0][0]
                if flop in chained:
                    self.fail("scan: %s is on a chain twice" % flop)
                    break
                chained.add(flop)
                order.append(flop)
                net = pin_net.get((flop, "Q"))
                if net is None:
                    self.fail("scan: %s has no output net" % flop)
                    break
            lengths.append(len(order))
            if order:
                last = order[-1]
                functional = []
                for inst, pin in loads.get(pin_net[(last, "Q")], []):
                    if pin == "SCD" or inst == "PIN":
                        continue
                    if PASS_CELL.match(design.components[inst]["cell"]):
                        out = pin_net.get((inst, outputs(inst)[0]))
                        if any(f[0] == "PIN" for f in reach(out)):
                            continue
                    functional.append((inst, pin))
                if len(functional) == 1 and functional[0][1] == "D" and functional[0][0] in flops:
                    self.fail("scan: chain %d ends on %s, which feeds one flop alone (a synchronizer's first stage?)"
                              % (chain, last))
        missing = flops - chained
        if missing:
            self.fail("scan: %d scan flops on no chain, such as %s" % (len(missing), sorted(missing)[0]))
        if lengths and max(lengths) - min(lengths) > 1:
            self.fail("scan: chain lengths %s are not balanced" % lengths)
        self.notes.append("scan chains of %s flops" % lengths)

        # one clock and one scan enable for every scan flop
        for flop in sorted(flops):
            clock = source(pin_net.get((flop, "CLK")))
            if clock != ("PIN", "clk"):
                self.fail("scan: %s is clocked from %s, not the port clk" % (flop, clock))
                break
            enable = source(pin_net.get((flop, "SCE")))
            if enable != ("PIN", "scan_en"):
                self.fail("scan: the scan enable of %s comes from %s, not scan_en" % (flop, enable))
                break

    # routing and grid layers
    def check_layers(self, design):
        if not self.require(design, "SPECIALNETS"):
            return
        top = self.limits["routing"]["top_layer"]
        allowed = set(SIGNAL_LAYERS[:SIGNAL_LAYERS.index(top) + 1])
        if design.routed_layers - allowed:
            self.fail("routing: signal wires on %s" % sorted(design.routed_layers - allowed))
        for net, special in design.special.items():
            layers = {layer for layer, _ in special["wires"]}
            if layers - GRID_LAYERS:
                self.fail("grid: %s has wires on %s" % (net, sorted(layers - GRID_LAYERS)))
            if not GRID_LAYERS <= layers:
                self.fail("grid: %s has no wires on %s" % (net, sorted(GRID_LAYERS - layers)))
        macros, _ = self.macros(design)
        for net, pins in SRAM_SUPPLIES.items():
            special = design.special.get(net)
            if special is None or not pins <= special["pins"]:
                self.fail("grid: %s does not take the SRAM pins %s" % (net, sorted(pins)))
                continue
            for name, component in macros.values():
                outline = box(component, self.lef)
                vias = [v for v in special["vias"] if v[0].startswith("via4_5")
                        and outline[0] <= v[1] <= outline[2] and outline[1] <= v[2] <= outline[3]]
                if not vias:
                    self.fail("grid: no Metal4 to Metal5 via of %s over %s" % (net, name))


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    root = os.path.dirname(here)
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", help="DEF after the floorplan, for the starting utilization")
    parser.add_argument("--placed", help="DEF after placement")
    parser.add_argument("--settings", default=os.path.join(root, "flow", "str_partition", "settings.tcl"))
    parser.add_argument("--limits", default=os.path.join(root, "signoff", "str_partition.limits.toml"))
    parser.add_argument("--die-plan", default=os.path.join(root, "flow", "common", "die_plan.tcl"))
    parser.add_argument("--lef", action="append", default=[
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", RESPONSE_TABLE + ".lef"),
        os.path.join(kit, "sg13g2_sram", "lef", SKIRT_BUFFER + ".lef"),
    ])
    parser.add_argument("--eco-cells", metavar="PREFIX",
                        help="the layout is after the ECO: cells named PREFIX* must lie in the ECO region")
    parser.add_argument("--utilization-max", type=float, default=UTILIZATION,
                        help="highest starting utilization, for a grade that keeps the released outline "
                             "with more cells (default: the target)")
    parser.add_argument("--only", action="append",
                        choices=["settings", "outline", "macros", "pins", "scan", "layers"],
                        help="run only these checks")
    args = parser.parse_args()

    only = set(args.only or ["settings", "outline", "macros", "pins", "scan", "layers"])
    try:
        lef = Lef(args.lef)
        settings = read_settings(args.settings)
        plan = read_settings(args.die_plan)
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        print("check_floorplan: FAIL, cannot read %s" % error.filename)
        return 1
    checker = Checker(lef, settings, limits, plan)
    checker.eco_prefix = args.eco_cells
    checker.utilization_max = args.utilization_max
    if "settings" in only:
        checker.check_settings()
    if "outline" in only:
        if args.floorplan:
            checker.check_outline(Def(args.floorplan))
        else:
            checker.fail("outline: no floorplan DEF given")
    if only & {"macros", "pins", "scan", "layers"}:
        if not args.placed:
            checker.fail("no placed DEF given")
        else:
            placed = Def(args.placed)
            for name in ("macros", "pins", "scan", "layers"):
                if name in only:
                    getattr(checker, "check_" + name)(placed)

    for note in checker.notes:
        print("check_floorplan: " + note)
    for failure in checker.failures:
        print("check_floorplan: FAIL " + failure)
    print("check_floorplan: %s, %d failures" % ("PASS" if not checker.failures else "FAIL", len(checker.failures)))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
