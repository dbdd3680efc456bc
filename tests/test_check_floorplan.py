"""The floorplan check fails on a turned skirt buffer and on bank pins away from their banks."""

import importlib.util
import os
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
TURNED = os.path.join(ROOT, "tests", "cases", "floorplan_macro_turned.def")
DIE_PLAN = os.path.join(ROOT, "flow", "common", "die_plan.tcl")

spec = importlib.util.spec_from_file_location("check_floorplan", CHECK)
check_floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check_floorplan)

# a partition outline, and two pins of each group in the spine's order
DIE = (0.0, 0.0, 1685.76, 842.94)
GROUPS = [
    ["sym_valid", "sym_ready"],
    ["rr_valid", "rr_write"],
    ["ct_valid", "ct_carrier[0]"],
    ["sn_valid", "sn_start"],
    ["bk0_rd_addr[0]", "bk0_rd_en"],
    ["clk", "rst_n"],
    ["bk1_rd_addr[0]", "bk1_rd_en"],
    ["skirt_lo_in_valid", "skirt_hi_out_valid"],
]


def run_check(def_path, check):
    return subprocess.run([sys.executable, CHECK, "--only", check, "--placed", def_path],
                          capture_output=True, text=True)


def write_pins(path, xs):
    """A DEF of the outline with the pins of GROUPS at xs on the south edge."""
    names = [name for group in GROUPS for name in group]
    lines = ["VERSION 5.8 ;", "DESIGN str_partition ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( %d %d ) ;" % (DIE[2] * 1000, DIE[3] * 1000),
             "ROW ROW_0 CoreSite 11520 11340 N DO 3416 BY 1 STEP 480 0 ;",
             "PINS %d ;" % len(names)]
    for index, (name, x) in enumerate(zip(names, xs)):
        layer = "Metal2" if index % 2 == 0 else "Metal4"
        lines.append("    - %s + NET %s + DIRECTION INPUT + USE SIGNAL\n"
                     "      + PORT + LAYER %s ( -100 -360 ) ( 100 360 ) + PLACED ( %d 360 ) N ;"
                     % (name, name, layer, round(x * 1000)))
    lines += ["END PINS", "END DESIGN", ""]
    path.write_text("\n".join(lines))
    return str(path)


def bank_centres():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lef = check_floorplan.Lef([os.path.join(kit, "sg13g2_sram", "lef", check_floorplan.SKIRT_BUFFER + ".lef")])
    return check_floorplan.bank_centres(DIE, check_floorplan.read_settings(DIE_PLAN), lef)


def test_turned_skirt_buffer_fails():
    result = run_check(TURNED, "macros")
    assert result.returncode == 1
    assert "u_skirt_buffer.u_memory is placed E, not R0" in result.stdout


def test_upright_skirt_buffer_passes(tmp_path):
    with open(TURNED) as handle:
        text = handle.read()
    upright = tmp_path / "upright.def"
    upright.write_text(text.replace("( 1102030 509750 ) E ;", "( 1102030 509750 ) N ;"))
    result = run_check(str(upright), "macros")
    assert result.returncode == 0, result.stdout


def test_bank_pins_over_their_banks_pass(tmp_path):
    bank0, bank1 = bank_centres()
    xs = [20.16, 21.12, 100.32, 101.28, 300.0, 300.96, 500.16, 501.12,
          bank0 - 0.48, bank0 + 0.48, 990.24, 991.2, bank1 - 0.48, bank1 + 0.48, 1600.8, 1601.76]
    result = run_check(write_pins(tmp_path / "over.def", xs), "pins")
    assert result.returncode == 0, result.stdout


def test_bank_pins_packed_from_the_west_fail(tmp_path):
    xs = [11.52 + 2.4 * index for index in range(16)]
    result = run_check(write_pins(tmp_path / "packed.def", xs), "pins")
    assert result.returncode == 1
    assert "bank 0 reads centred at" in result.stdout
    assert "not over bank 1" in result.stdout


def write_eco_layout(path, squelch_cells):
    """A DEF of the partition's outline with both macros in place and the given ECO cells."""
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lef = check_floorplan.Lef([
        os.path.join(kit, "sg13g2_sram", "lef", check_floorplan.RESPONSE_TABLE + ".lef"),
        os.path.join(kit, "sg13g2_sram", "lef", check_floorplan.SKIRT_BUFFER + ".lef")])
    table_w, table_h = lef.size[check_floorplan.RESPONSE_TABLE]
    buffer_w, buffer_h = lef.size[check_floorplan.SKIRT_BUFFER]
    core = (11.52, 11.34, 1674.24, 831.6)
    table = (core[0], core[3] - table_h)
    buffer = (core[2] - buffer_w, table[1] - 40.0 - buffer_h)
    components = [("u_table", check_floorplan.RESPONSE_TABLE, table, "FIXED"),
                  ("u_buffer", check_floorplan.SKIRT_BUFFER, buffer, "FIXED")]
    components += [(name, "sg13g2_inv_1", place, "PLACED") for name, place in squelch_cells]
    lines = ["VERSION 5.8 ;", "DESIGN str_partition ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( %d %d ) ;" % (DIE[2] * 1000, DIE[3] * 1000),
             "ROW ROW_0 CoreSite 11520 11340 N DO 3464 BY 1 STEP 480 0 ;",
             "ROW ROW_1 CoreSite 11520 827820 FS DO 3464 BY 1 STEP 480 0 ;",
             "COMPONENTS %d ;" % len(components)]
    for name, cell, (x, y), status in components:
        lines.append("    - %s %s + %s ( %d %d ) N ;" % (name, cell, status, round(x * 1000), round(y * 1000)))
    lines += ["END COMPONENTS", "END DESIGN", ""]
    path.write_text("\n".join(lines))
    return str(path)


def run_eco_check(def_path):
    return subprocess.run([sys.executable, CHECK, "--only", "macros", "--placed", def_path,
                           "--eco-cells", "u_squelch."], capture_output=True, text=True)


def test_eco_cell_outside_region_fails(tmp_path):
    inside = write_eco_layout(tmp_path / "inside.def", [("u_squelch.cell_a", (1200.0, 780.0))])
    result = run_eco_check(inside)
    assert "ECO region" in result.stdout
    assert "outside" not in result.stdout, result.stdout

    outside = write_eco_layout(tmp_path / "outside.def", [("u_squelch.cell_a", (1200.0, 780.0)),
                                                         ("u_squelch.cell_b", (1200.0, 300.0))])
    result = run_eco_check(outside)
    assert result.returncode != 0
    assert "ECO region: 1 cells named u_squelch.* lie outside it, such as u_squelch.cell_b" in result.stdout
