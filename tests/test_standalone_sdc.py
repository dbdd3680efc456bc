"""Reference-pin delays become plain clock delays, -max with the slow corner's arrival and -min with the fast one's."""

import os
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
SCRIPT = os.path.join(ROOT, "scripts", "standalone_sdc.py")
CASES = os.path.join(ROOT, "tests", "cases", "standalone_sdc")
SLOW_PIN = "u_core.count[3]$_DFF_PP0_/CLK"
FAST_PIN = "u_core.state[1]$_DFF_PP0_/CLK"


def case(name):
    with open(os.path.join(CASES, name)) as handle:
        return handle.read()


def run(tmp_path, slow_held=None, slow_arrivals=None, fast_held=None, fast_arrivals=None):
    inputs = {
        "held_slow.sdc": slow_held, "arrivals_slow.tsv": slow_arrivals,
        "held_fast.sdc": fast_held, "arrivals_fast.tsv": fast_arrivals,
    }
    for name, text in inputs.items():
        (tmp_path / name).write_text(case(name) if text is None else text)
    output = tmp_path / "out.sdc"
    result = subprocess.run([sys.executable, SCRIPT,
                             "--max", str(tmp_path / "held_slow.sdc"), str(tmp_path / "arrivals_slow.tsv"),
                             "--min", str(tmp_path / "held_fast.sdc"), str(tmp_path / "arrivals_fast.tsv"),
                             "--output", str(output), "--level", "block", "--mode", "func",
                             "--run", "route-x", "--layout", "build/block/layout"],
                            capture_output=True, text=True)
    return result, output.read_text() if output.exists() else ""


def test_max_takes_slow_late_and_min_fast_early(tmp_path):
    result, text = run(tmp_path)
    assert result.returncode == 0, result.stderr
    assert "set_input_delay 6.508000 -clock [get_clocks {clk}] -add_delay -max [get_ports {data_in}]" in text
    assert "set_input_delay 0.450000 -clock [get_clocks {clk}] -add_delay -min [get_ports {data_in}]" in text
    assert "set_output_delay 3.908000 -clock [get_clocks {clk}] -add_delay -max [get_ports {data_out}]" in text
    assert "set_output_delay -0.450000 -clock [get_clocks {clk}] -add_delay -min [get_ports {data_out}]" in text


def test_delay_without_side_gets_both(tmp_path):
    result, text = run(tmp_path)
    assert "set_input_delay 2.300000 -clock [get_clocks {clk}] -add_delay -max [get_ports {both}]" in text
    assert "set_input_delay 1.450000 -clock [get_clocks {clk}] -add_delay -min [get_ports {both}]" in text


def test_one_corner_for_both_sides(tmp_path):
    # the slow corner's files on both sides give the delays of release 1.0
    result, text = run(tmp_path, fast_held=case("held_slow.sdc"), fast_arrivals=case("arrivals_slow.tsv"))
    assert result.returncode == 0, result.stderr
    assert "set_input_delay 1.100000 -clock [get_clocks {clk}] -add_delay -min [get_ports {data_in}]" in text
    assert "set_output_delay -1.100000 -clock [get_clocks {clk}] -add_delay -min [get_ports {data_out}]" in text


def test_head_and_body(tmp_path):
    result, text = run(tmp_path)
    lines = text.splitlines()
    assert "stands alone" in lines[1]
    assert "route-x" in lines[2]
    assert "-max delays, at the slow corner" in text and "-min delays, at the fast corner" in text
    assert f"reference register {SLOW_PIN}, 1.100 ns early, 1.300 ns late" in text
    assert f"reference register {FAST_PIN}, 0.450 ns early, 0.550 ns late" in text
    assert "set_max_delay -ignore_clock_latency -from [get_ports {rst_n}] 8.680000" in lines
    body = "\n".join(line for line in lines if not line.startswith("#"))
    assert "-reference_pin" not in body and "as held at" not in text


def test_corners_that_differ_fail(tmp_path):
    result, text = run(tmp_path, fast_held=case("held_fast.sdc").replace("0.000000 -clock", "0.100000 -clock", 1))
    assert result.returncode != 0
    assert "the two corners' constraints differ" in result.stderr
    result, text = run(tmp_path, fast_held=case("held_fast.sdc") + "set_load 0.010 [get_ports {data_out}]\n")
    assert result.returncode != 0
    assert "hold 8 and 9 commands" in result.stderr


def test_pin_without_arrival_fails(tmp_path):
    result, text = run(tmp_path, fast_arrivals=case("arrivals_fast.tsv").replace(FAST_PIN, "u_core.other/CLK"))
    assert result.returncode != 0
    assert f"no clock arrival for the reference pin {FAST_PIN}" in result.stderr


def test_other_clock_fails(tmp_path):
    result, text = run(tmp_path, slow_arrivals=case("arrivals_slow.tsv").replace(f"{SLOW_PIN}\tclk", f"{SLOW_PIN}\tclk_reg"))
    assert result.returncode != 0
    assert "not clk_reg" in result.stderr


def test_sourced_file_fails(tmp_path):
    source = "source /opt/signoff/sdc.tcl\n"
    result, text = run(tmp_path, slow_held=case("held_slow.sdc") + source, fast_held=case("held_fast.sdc") + source)
    assert result.returncode != 0
    assert "source a file" in result.stderr
