"""Reference-pin delays become plain clock delays with one corner's arrivals, -max late and -min early."""

import os
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
SCRIPT = os.path.join(ROOT, "scripts", "standalone_sdc.py")
CASES = os.path.join(ROOT, "tests", "cases", "standalone_sdc")
SLOW_PIN = "u_core.count[3]$_DFF_PP0_/CLK"
FAST_PIN = "u_core.state[1]$_DFF_PP0_/CLK"
DATA_IN = "-clock [get_clocks {{clk}}] -add_delay {side} [get_ports {{data_in}}]"
DATA_OUT = "-clock [get_clocks {{clk}}] -add_delay {side} [get_ports {{data_out}}]"


def case(name):
    with open(os.path.join(CASES, name)) as handle:
        return handle.read()


def run(tmp_path, corner="slow", held=None, arrivals=None):
    held_path = tmp_path / f"held_{corner}.sdc"
    arrivals_path = tmp_path / f"arrivals_{corner}.tsv"
    held_path.write_text(case(f"held_{corner}.sdc") if held is None else held)
    arrivals_path.write_text(case(f"arrivals_{corner}.tsv") if arrivals is None else arrivals)
    output = tmp_path / f"out_{corner}.sdc"
    result = subprocess.run([sys.executable, SCRIPT, "--held", str(held_path), "--arrivals", str(arrivals_path),
                             "--corner", corner, "--output", str(output), "--level", "block", "--mode", "func",
                             "--run", "route-x", "--layout", "build/block/layout"],
                            capture_output=True, text=True)
    return result, output.read_text() if output.exists() else ""


def delay(command, value, side, port=DATA_IN):
    return f"{command} {value} {port.format(side=side)}"


def awk(script, *inputs):
    result = subprocess.run(["awk", "-f", os.path.join(CASES, script), *map(str, inputs)],
                            capture_output=True, text=True)
    return result


def test_slow_takes_slow_late_and_early(tmp_path):
    result, text = run(tmp_path, "slow")
    assert result.returncode == 0, result.stderr
    assert delay("set_input_delay", "6.508000", "-max") in text
    assert delay("set_input_delay", "1.100000", "-min") in text
    assert delay("set_output_delay", "3.908000", "-max", DATA_OUT) in text
    assert delay("set_output_delay", "-1.100000", "-min", DATA_OUT) in text


def test_fast_takes_fast_late_and_early(tmp_path):
    result, text = run(tmp_path, "fast")
    assert result.returncode == 0, result.stderr
    assert delay("set_input_delay", "5.758000", "-max") in text
    assert delay("set_input_delay", "0.450000", "-min") in text
    assert delay("set_output_delay", "4.658000", "-max", DATA_OUT) in text
    assert delay("set_output_delay", "-0.450000", "-min", DATA_OUT) in text


def test_delay_without_side_gets_both(tmp_path):
    result, text = run(tmp_path, "slow")
    assert "set_input_delay 2.300000 -clock [get_clocks {clk}] -add_delay -max [get_ports {both}]" in text
    assert "set_input_delay 2.100000 -clock [get_clocks {clk}] -add_delay -min [get_ports {both}]" in text


def test_head_and_body(tmp_path):
    result, text = run(tmp_path, "fast")
    lines = text.splitlines()
    assert lines[0].startswith("# block, functional mode, fast corner:")
    assert "stands alone" in lines[1]
    assert "route-x" in lines[2]
    assert "# at the fast corner (fast_1p32V_m40C, parasitics final_fast.spef):" in lines
    assert f"reference register {FAST_PIN}, 0.450 ns early, 0.550 ns late" in text
    assert SLOW_PIN not in text and "slow" not in text
    assert "set_max_delay -ignore_clock_latency -from [get_ports {rst_n}] 8.680000" in lines
    body = "\n".join(line for line in lines if not line.startswith("#"))
    assert "-reference_pin" not in body and "as held at" not in text


def test_arrivals_of_another_corner_fail(tmp_path):
    result, text = run(tmp_path, "slow", arrivals=case("arrivals_fast.tsv"))
    assert result.returncode != 0
    assert "holds the fast corner's arrivals, not the slow corner's" in result.stderr


def test_pin_without_arrival_fails(tmp_path):
    result, text = run(tmp_path, "fast", arrivals=case("arrivals_fast.tsv").replace(FAST_PIN, "u_core.other/CLK"))
    assert result.returncode != 0
    assert f"no clock arrival for the reference pin {FAST_PIN}" in result.stderr


def test_other_clock_fails(tmp_path):
    result, text = run(tmp_path, "slow", arrivals=case("arrivals_slow.tsv").replace(f"{SLOW_PIN}\tclk", f"{SLOW_PIN}\tclk_reg"))
    assert result.returncode != 0
    assert "not clk_reg" in result.stderr


def test_sourced_file_fails(tmp_path):
    result, text = run(tmp_path, "slow", held=case("held_slow.sdc") + "source /opt/signoff/sdc.tcl\n")
    assert result.returncode != 0
    assert "source a file" in result.stderr


def test_fast_arrival_fault(tmp_path):
    # the slow file with the fast corner's arrival: the script cannot tell, the timing check must
    made = awk("fast_arrival.awk", os.path.join(CASES, "arrivals_fast.tsv"), os.path.join(CASES, "arrivals_slow.tsv"))
    assert made.returncode == 0, made.stderr
    assert f"reference\t{SLOW_PIN}\tclk\t0.450000\t0.550000" in made.stdout
    assert made.stdout.startswith("corner\tslow\t")
    result, text = run(tmp_path, "slow", arrivals=made.stdout)
    assert result.returncode == 0, result.stderr
    assert delay("set_input_delay", "5.758000", "-max") in text
    assert delay("set_input_delay", "0.450000", "-min") in text
    made = awk("fast_arrival.awk", os.path.join(CASES, "arrivals_fast.tsv"), os.path.join(CASES, "held_slow.sdc"))
    assert made.returncode != 0 and "no reference arrival replaced" in made.stderr


def test_release_1_1_fault(tmp_path):
    # release 1.1's single file: -max delays of the slow file, -min delays of the fast one
    result, slow = run(tmp_path, "slow")
    result, fast = run(tmp_path, "fast")
    made = awk("release_1_1.awk", tmp_path / "out_fast.sdc", tmp_path / "out_slow.sdc")
    assert made.returncode == 0, made.stderr
    assert delay("set_input_delay", "6.508000", "-max") in made.stdout
    assert delay("set_input_delay", "0.450000", "-min") in made.stdout
    assert delay("set_output_delay", "3.908000", "-max", DATA_OUT) in made.stdout
    assert delay("set_output_delay", "-0.450000", "-min", DATA_OUT) in made.stdout
    assert "set_input_delay 1.450000 -clock [get_clocks {clk}] -add_delay -min [get_ports {both}]" in made.stdout
    assert len(made.stdout.splitlines()) == len(slow.splitlines())
    made = awk("release_1_1.awk", tmp_path / "held_fast.sdc", tmp_path / "out_slow.sdc")
    assert made.returncode != 0 and "no -min delay taken" in made.stderr
