"""The block view check fails on a missing port, a supply off its layer, a wrong die, cell or corner, and a cut file."""

import os
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
SCRIPT = os.path.join(ROOT, "scripts", "check_block_views.py")
CASES = os.path.join(ROOT, "tests", "cases", "block_views")


def run(lef="good.lef", liberty=("slow.lib",), layout="block.def"):
    case = lambda name: os.path.join(CASES, name)
    libraries = ["=".join(case(part) for part in item.split("=")) for item in liberty]
    return subprocess.run([sys.executable, SCRIPT, "--cell", "blk", "--netlist", case("block.v"),
                           "--lef", case(lef), "--supply-layer", "TopMetal2", "--def", case(layout),
                           "--liberty", *libraries], capture_output=True, text=True)


def test_good_views_pass():
    result = run(liberty=("slow.lib", "fast.lib", "bus_type.lib=slow.lib"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "good.lef: 4 signal pins, supplies VDD VSS, obstructions on Metal1 TopMetal2" in result.stdout
    assert "slow.lib: 4 pins, 1 timing groups, 1.08 V, 125.0 C" in result.stdout
    assert "PASS, blk with 4 ports in the LEF and 3 Liberty files" in result.stdout


def test_supply_off_its_layer_fails():
    result = run(lef="supply_topmetal1.lef")
    assert result.returncode == 1
    assert "no power pin on TopMetal2" in result.stdout
    assert "no ground pin on TopMetal2" in result.stdout


def test_missing_lef_pin_fails():
    result = run(lef="missing_pin.lef")
    assert result.returncode == 1
    assert "LEF macro blk lacks 1 ports: d[1]" in result.stdout


def test_other_die_fails():
    result = run(layout="turned.def")
    assert result.returncode == 1
    assert "is (100.0, 50.0) um, the layout's die (50.0, 100.0) um" in result.stdout


def test_missing_liberty_port_fails():
    result = run(liberty=("missing_port.lib",))
    assert result.returncode == 1
    assert "lacks 1 ports: q" in result.stdout
    assert "has 1 pins that the netlist has not: r" in result.stdout


def test_other_cell_fails():
    result = run(liberty=("other_cell.lib",))
    assert result.returncode == 1
    assert "has no cell blk (cells: other)" in result.stdout


def test_model_without_arcs_fails():
    result = run(liberty=("no_timing.lib",))
    assert result.returncode == 1
    assert "cell blk has no timing groups" in result.stdout


def test_other_corner_fails():
    result = run(liberty=("fast.lib=slow.lib",))
    assert result.returncode == 1
    assert "nom_voltage 1.32 differs" in result.stdout
    assert "nom_temperature -40.0 differs" in result.stdout


def test_cut_file_fails():
    result = run(liberty=("unclosed.lib",))
    assert result.returncode == 1
    assert "cannot check" in result.stdout
    assert "groups are not closed" in result.stdout
