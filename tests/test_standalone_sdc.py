"""Reference-pin delays become plain clock delays with the register's arrival folded in."""

import os
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
SCRIPT = os.path.join(ROOT, "scripts", "standalone_sdc.py")
PIN = "u_core.count[3]$_DFF_PP0_/CLK"
HELD = f"""# header of the dump
current_design block
create_clock -name clk -period 8.680000 [get_ports {{clk}}]
set_input_delay 5.208000 -clock [get_clocks {{clk}}] -max -add_delay -reference_pin [get_pins {{{PIN}}}] [get_ports {{data_in}}]
set_input_delay 0.000000 -clock [get_clocks {{clk}}] -min -add_delay -reference_pin [get_pins {{{PIN}}}] [get_ports {{data_in}}]
set_output_delay 5.208000 -clock [get_clocks {{clk}}] -max -add_delay -reference_pin [get_pins {{{PIN}}}] [get_ports {{data_out}}]
set_output_delay 0.000000 -clock [get_clocks {{clk}}] -min -add_delay -reference_pin [get_pins {{{PIN}}}] [get_ports {{data_out}}]
set_input_delay 1.000000 -clock [get_clocks {{clk}}] -add_delay -reference_pin [get_pins {{{PIN}}}] [get_ports {{both}}]
set_max_delay -ignore_clock_latency\\
    -from [get_ports {{rst_n}}] 8.680000
"""
ARRIVALS = f"""corner\tslow\tslow_1p08V_125C\tfinal_slow.spef
mean\tclk\t1.200000
reference\t{PIN}\tclk\t1.100000\t1.300000
port\tdata_in\tinput
"""


def run(tmp_path, held=HELD, arrivals=ARRIVALS):
    (tmp_path / "held.sdc").write_text(held)
    (tmp_path / "arrivals.tsv").write_text(arrivals)
    output = tmp_path / "out.sdc"
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "held.sdc"), str(tmp_path / "arrivals.tsv"),
                             "--output", str(output), "--level", "block", "--mode", "func",
                             "--run", "route-x", "--layout", "build/block/layout"],
                            capture_output=True, text=True)
    return result, output.read_text() if output.exists() else ""


def test_delays_take_the_register_arrival(tmp_path):
    result, text = run(tmp_path)
    assert result.returncode == 0, result.stderr
    assert "set_input_delay 6.508000 -clock [get_clocks {clk}] -add_delay -max [get_ports {data_in}]" in text
    assert "set_input_delay 1.100000 -clock [get_clocks {clk}] -add_delay -min [get_ports {data_in}]" in text
    assert "set_output_delay 3.908000 -clock [get_clocks {clk}] -add_delay -max [get_ports {data_out}]" in text
    assert "set_output_delay -1.100000 -clock [get_clocks {clk}] -add_delay -min [get_ports {data_out}]" in text


def test_delay_without_side_gets_both(tmp_path):
    result, text = run(tmp_path)
    assert "set_input_delay 2.300000 -clock [get_clocks {clk}] -add_delay -max [get_ports {both}]" in text
    assert "set_input_delay 2.100000 -clock [get_clocks {clk}] -add_delay -min [get_ports {both}]" in text


def test_head_and_body(tmp_path):
    result, text = run(tmp_path)
    lines = text.splitlines()
    assert "stands alone" in lines[1]
    assert "slow corner" in lines[2] and "route-x" in lines[3]
    assert "set_max_delay -ignore_clock_latency -from [get_ports {rst_n}] 8.680000" in lines
    body = "\n".join(line for line in lines if not line.startswith("#"))
    assert "-reference_pin" not in body and "header of the dump" not in text


def test_pin_without_arrival_fails(tmp_path):
    result, text = run(tmp_path, arrivals=ARRIVALS.replace(PIN, "u_core.other/CLK"))
    assert result.returncode != 0
    assert "no clock arrival for the reference pin" in result.stderr


def test_other_clock_fails(tmp_path):
    result, text = run(tmp_path, arrivals=ARRIVALS.replace(f"{PIN}\tclk", f"{PIN}\tclk_reg"))
    assert result.returncode != 0
    assert "not clk_reg" in result.stderr


def test_sourced_file_fails(tmp_path):
    result, text = run(tmp_path, held=HELD + "source /opt/signoff/sdc.tcl\n")
    assert result.returncode != 0
    assert "source a file" in result.stderr
