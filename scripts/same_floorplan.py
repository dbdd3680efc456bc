#!/usr/bin/env python3
"""Hold a grade's floorplan to the released one.

Both DEF files are floorplans of the same level. The die, the rows, the
pins (name, layer, shape, place and orientation), the macros (name,
master, place and orientation), the placement blockages and the power
grid's wires must be the same; the cells, nets and everything placed
later may differ. Prints what differs and exits 1 if anything does.
"""

import argparse
import hashlib
import re
import sys

MACRO_MASTER = re.compile(r"^RM_IHPSG13_|^str_partition$")


def sections(path):
    """The DEF's statements by section: header lines and each section's lines."""
    found = {"header": []}
    current = "header"
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            words = text.split()
            if words[0] in ("PINS", "COMPONENTS", "SPECIALNETS", "NETS", "BLOCKAGES", "VIAS",
                            "REGIONS", "GROUPS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS"):
                current = words[0]
                found.setdefault(current, [])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = "header"
                continue
            found.setdefault(current, []).append(text)
    return found


def statements(lines):
    """Lines joined into statements that start with '-' and end with ';'."""
    joined = []
    for line in lines:
        if line.startswith("-") or not joined:
            joined.append(line)
        else:
            joined[-1] += " " + line
    return joined


def floorplan(path):
    parts = sections(path)
    plan = {}
    header = parts["header"]
    plan["die"] = [line for line in header if line.startswith("DIEAREA")]
    if not plan["die"]:
        raise ValueError(f"{path}: no DIEAREA")
    plan["rows"] = sorted(line for line in header if line.startswith("ROW "))
    plan["tracks"] = sorted(line for line in header if line.startswith("TRACKS "))
    plan["units"] = [line for line in header if line.startswith("UNITS ")]
    pins = {}
    for statement in statements(parts.get("PINS", [])):
        name = statement.split()[1]
        pins[name] = " ".join(statement.split())
    plan["pins"] = pins
    macros = {}
    for statement in statements(parts.get("COMPONENTS", [])):
        words = statement.split()
        if len(words) > 2 and MACRO_MASTER.search(words[2]):
            macros[words[1]] = " ".join(words)
    plan["macros"] = macros
    plan["blockages"] = sorted(" ".join(s.split()) for s in statements(parts.get("BLOCKAGES", [])))
    # the grid's wires, without the connection list, which names cells
    wires = {}
    for statement in statements(parts.get("SPECIALNETS", [])):
        words = statement.split()
        name = words[1]
        text = " ".join(words)
        digest = re.search(r"\+ SHA256 ([0-9a-f]{64})", text)
        if digest:
            wires[name] = "sha256:" + digest.group(1)
            continue
        start = text.find("+ ROUTED")
        wires[name] = re.sub(r"\s+", " ", text[start:]) if start >= 0 else ""
    plan["grid"] = wires
    return plan


def wire_digest(text):
    if text.startswith("sha256:"):
        return text
    return "sha256:" + hashlib.sha256(text.encode()).hexdigest()


def same_wires(one, other):
    """Wires compared as text, or by digest where a reference holds one."""
    if one.startswith("sha256:") or other.startswith("sha256:"):
        return wire_digest(one) == wire_digest(other)
    return one == other


def write_reference(path, source):
    """The parts of a floorplan that compare() reads, as a short DEF."""
    parts = sections(source)
    header = [line for line in parts["header"]
              if line.split()[0] in ("VERSION", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS")]
    plan = floorplan(source)
    with open(path, "w") as handle:
        handle.write("# Written by scripts/same_floorplan.py --write-reference: the die, rows, tracks,\n"
                     "# macros, pins, blockages and grid digests of a floorplan\n")
        handle.write("\n".join(header) + "\n")
        handle.write(f"COMPONENTS {len(plan['macros'])} ;\n")
        handle.writelines(f"    {text}\n" for text in plan["macros"].values())
        handle.write("END COMPONENTS\n")
        handle.write(f"PINS {len(plan['pins'])} ;\n")
        handle.writelines(f"    {text}\n" for text in plan["pins"].values())
        handle.write("END PINS\n")
        handle.write(f"BLOCKAGES {len(plan['blockages'])} ;\n")
        handle.writelines(f"    {text}\n" for text in plan["blockages"])
        handle.write("END BLOCKAGES\n")
        handle.write(f"SPECIALNETS {len(plan['grid'])} ;\n")
        # the grid's wires are long, so the reference keeps their digest
        handle.writelines(f"    - {name} + SHA256 {wire_digest(text)[7:]} ;\n" for name, text in plan["grid"].items())
        handle.write("END SPECIALNETS\n")


def compare(released, grade):
    faults = []
    for key in ("units", "die", "rows", "tracks", "blockages"):
        if released[key] != grade[key]:
            faults.append(f"{key}: {len(released[key])} released, {len(grade[key])} in the grade, or their values differ")
    for key, what in (("pins", "pin"), ("macros", "macro"), ("grid", "supply net")):
        for name in sorted(set(released[key]) | set(grade[key])):
            if name not in grade[key]:
                faults.append(f"{what} {name}: missing from the grade")
            elif name not in released[key]:
                faults.append(f"{what} {name}: not in the released floorplan")
            elif key == "grid" and not same_wires(released[key][name], grade[key][name]):
                faults.append(f"{what} {name}: differs")
            elif key != "grid" and released[key][name] != grade[key][name]:
                faults.append(f"{what} {name}: differs")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True, help="the released floorplan DEF")
    parser.add_argument("--grade", help="the grade's floorplan DEF")
    parser.add_argument("--write-reference", metavar="OUT",
                        help="write the released floorplan's compared parts to OUT and stop")
    args = parser.parse_args()
    if args.write_reference:
        write_reference(args.write_reference, args.released)
        return 0
    if not args.grade:
        parser.error("--grade is needed unless --write-reference is given")
    try:
        released = floorplan(args.released)
        grade = floorplan(args.grade)
    except (OSError, ValueError) as error:
        print(f"same_floorplan: FAIL, {error}")
        return 1
    if not released["pins"] or not released["macros"] or not released["grid"]:
        print("same_floorplan: FAIL, the released floorplan has no pins, macros or grid to compare")
        return 1
    faults = compare(released, grade)
    for fault in faults[:20]:
        print(f"same_floorplan: {fault}")
    if faults:
        print(f"same_floorplan: FAIL, {len(faults)} differences")
        return 1
    print(f"same_floorplan: PASS, die, {len(grade['rows'])} rows, {len(grade['pins'])} pins, "
          f"{len(grade['macros'])} macros, {len(grade['blockages'])} blockages and the grid as released")
    return 0


if __name__ == "__main__":
    sys.exit(main())
