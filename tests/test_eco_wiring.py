"""The ECO's wire check fails on a moved untouched net, and the splice keeps held wires."""

import os
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
SCRIPT = os.path.join(ROOT, "scripts", "eco_wiring.py")
FAULT = os.path.join(ROOT, "tests", "def_wire_fault.py")
CASES = os.path.join(ROOT, "tests", "cases", "wires")


def case(name):
    return os.path.join(CASES, name)


def compare(eco, tmp_path):
    report = tmp_path / "wires.rpt"
    result = subprocess.run([sys.executable, SCRIPT, "compare", "--frozen", case("frozen.def"), "--eco", eco,
                             "--touched", case("touched.txt"), "--report", str(report)],
                            capture_output=True, text=True)
    return result, report.read_text() if report.exists() else ""


def test_kept_wires_pass(tmp_path):
    result, report = compare(case("eco_kept.def"), tmp_path)
    assert result.returncode == 0, result.stdout
    assert "1 frozen nets touched, 1 frozen nets with changed wires, 0 of them untouched" in result.stdout
    assert "touched    net_a" in report


def test_moved_untouched_net_fails(tmp_path):
    result, report = compare(case("eco_moved.def"), tmp_path)
    assert result.returncode == 1
    assert "eco: FAIL, untouched frozen nets with changed wires: net_b" in result.stdout
    assert "untouched  net_b  1 paths gone, 1 new" in report


def test_fault_tool_moves_the_net(tmp_path):
    moved = tmp_path / "moved.def"
    subprocess.run([sys.executable, FAULT, "--def", case("eco_kept.def"), "--net", "net_b", "--output", str(moved)],
                   check=True, capture_output=True)
    result, _ = compare(str(moved), tmp_path)
    assert result.returncode == 1
    assert result.stdout.strip().endswith("changed wires: net_b")


def test_unknown_touched_net_is_an_error(tmp_path):
    touched = tmp_path / "touched.txt"
    touched.write_text("net_a\nnet_gone\n")
    result = subprocess.run([sys.executable, SCRIPT, "compare", "--frozen", case("frozen.def"),
                             "--eco", case("eco_kept.def"), "--touched", str(touched),
                             "--report", str(tmp_path / "wires.rpt")], capture_output=True, text=True)
    assert result.returncode == 2
    assert "net_gone" in result.stdout


def splice(routed, tmp_path):
    output = tmp_path / "spliced.def"
    result = subprocess.run([sys.executable, SCRIPT, "splice", "--placed", case("placed.def"), "--routed", routed,
                             "--output", str(output)], capture_output=True, text=True)
    return result, output


def test_splice_takes_routed_nets_and_keeps_held_ones(tmp_path):
    result, output = splice(case("routed.def"), tmp_path)
    assert result.returncode == 0, result.stdout
    assert "wiring of 2 nets spliced" in result.stdout
    text = output.read_text()
    assert "( 1680 1500 ) ( * 4420 )" in text
    assert "+ ROUTED Metal2 ( 5200 1500 ) ( * 6000 )" in text
    compared, _ = compare(str(output), tmp_path)
    assert compared.returncode == 0, compared.stdout


def test_splice_refuses_a_moved_held_net(tmp_path):
    result, _ = splice(case("eco_moved.def"), tmp_path)
    assert result.returncode == 2
    assert "net net_b has other wires" in result.stdout
