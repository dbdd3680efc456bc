"""Budgets by port group come from the held constraints, and the document's table must match them."""

import os
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
SCRIPT = os.path.join(ROOT, "scripts", "partition_budgets.py")
REFERENCE = "-reference_pin [get_pins {u_core.r$_DFF_PP0_/CLK}]"


def held(period, budget, reset, test):
    lines = [
        "current_design str_partition",
        f"create_clock -name clk -period {period} [get_ports {{clk}}]",
        "set_propagated_clock [get_clocks {clk}]",
        f"set_case_analysis {test} [get_ports {{scan_en}}]",
        f"set_case_analysis {test} [get_ports {{test_mode}}]",
        "set_load -pin_load 0.010000 [get_ports {sym_valid}]",
    ]
    for command, port in (("set_input_delay", "sym_ready"), ("set_output_delay", "sym_valid"),
                          ("set_output_delay", "sym_soft[0]"), ("set_output_delay", "sym_soft[1]")):
        lines.append(f"{command} {budget} -clock [get_clocks {{clk}}] -max -add_delay {REFERENCE} [get_ports {{{port}}}]")
        lines.append(f"{command} 0.000000 -clock [get_clocks {{clk}}] -min -add_delay {REFERENCE} [get_ports {{{port}}}]")
    return "\n".join(lines + reset) + "\n"


FUNC = held("8.680000", "5.208000", [
    f"set_input_delay 5.208000 -clock [get_clocks {{clk}}] -max -add_delay {REFERENCE} [get_ports {{rst_n}}]",
    f"set_input_delay 0.000000 -clock [get_clocks {{clk}}] -min -add_delay {REFERENCE} [get_ports {{rst_n}}]"], 0)
SHIFT = held("40.000000", "16.000000", [
    "set_max_delay -ignore_clock_latency\\\n    -from [get_ports {rst_n}] 16.000000",
    "set_false_path -hold\\\n    -from [get_ports {rst_n}]"], 1)
PORTS = {"clk": "input", "rst_n": "input", "scan_en": "input", "test_mode": "input", "sym_ready": "input",
         "sym_valid": "output", "sym_soft[0]": "output", "sym_soft[1]": "output", "VDD": "power"}


def arrivals(ports):
    return "corner\tslow\tslow_1p08V_125C\tfinal_slow.spef\nmean\tclk\t1.221000\n" + \
        "".join(f"port\t{name}\t{direction}\n" for name, direction in ports.items())


def run(tmp_path, func=FUNC, shift=SHIFT, ports=PORTS, doc=None, section=None):
    for name, text in (("func.sdc", func), ("shift.sdc", shift), ("ports.tsv", arrivals(ports))):
        (tmp_path / name).write_text(text)
    command = [sys.executable, SCRIPT, "--held", str(tmp_path / "func.sdc"), str(tmp_path / "shift.sdc"),
               "--arrivals", str(tmp_path / "ports.tsv"), str(tmp_path / "ports.tsv"), "--run", "route-x",
               "--output", str(tmp_path / "budgets.sdc"), "--table", str(tmp_path / "table.rst")]
    if doc is not None:
        (tmp_path / "doc.rst").write_text(doc)
        command += ["--doc", str(tmp_path / "doc.rst")]
    if section is not None:
        command += ["--section", section]
    return subprocess.run(command, capture_output=True, text=True)


def test_rows_by_group_and_budget(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    table = (tmp_path / "table.rst").read_text()
    assert "   * - symbols\n     - ``sym_soft[1:0]``, ``sym_valid``\n     - output\n     - 5.208 / 0\n     - 16 / 0" in table
    assert "``rst_n``\n     - input\n     - 5.208 / 0\n     - 16 at most, no hold check" in table
    assert "``scan_en``, ``test_mode``\n     - input\n     - held at 0\n     - held at 1" in table
    budgets = (tmp_path / "budgets.sdc").read_text()
    assert "set_output_delay 5.208 -clock clk -max [get_ports {sym_soft[*] sym_valid}]" in budgets
    assert "set_max_delay -ignore_clock_latency -from [get_ports {rst_n}] 16" in budgets


def test_document_must_match(tmp_path):
    result = run(tmp_path)
    table = (tmp_path / "table.rst").read_text()
    doc = "Partition budgets\n=================\n\nSome words.\n\n" + table + "\nMore words.\n"
    assert run(tmp_path, doc=doc).returncode == 0
    result = run(tmp_path, doc=doc.replace("16 / 0", "15 / 0", 1))
    assert result.returncode != 0
    assert "differs from the constraints" in result.stderr


def test_port_outside_the_groups_fails(tmp_path):
    result = run(tmp_path, ports={**PORTS, "squelch_level": "input"})
    assert result.returncode != 0
    assert "squelch_level is in no port group" in result.stderr


def test_unknown_constraint_fails(tmp_path):
    result = run(tmp_path, func=FUNC + "set_multicycle_path 2 -from [get_ports {sym_ready}]\n")
    assert result.returncode != 0
    assert "no budget can be made" in result.stderr


GRADE_FUNC = held("7.812500", "4.687500", [
    f"set_input_delay 4.687500 -clock [get_clocks {{clk}}] -max -add_delay {REFERENCE} [get_ports {{rst_n}}]",
    f"set_input_delay 0.000000 -clock [get_clocks {{clk}}] -min -add_delay {REFERENCE} [get_ports {{rst_n}}]"], 0)


def test_budgets_keep_the_held_figures(tmp_path):
    result = run(tmp_path, func=GRADE_FUNC)
    assert result.returncode == 0, result.stderr
    table = (tmp_path / "table.rst").read_text()
    assert "``clk``\n     - input\n     - clock, 7.8125 ns\n     - clock, 40 ns" in table
    assert "     - 4.6875 / 0\n     - 16 / 0" in table
    assert "create_clock -name clk -period 7.8125 [get_ports {clk}]" in (tmp_path / "budgets.sdc").read_text()


def test_each_release_is_held_to_its_own_section(tmp_path):
    run(tmp_path)
    released = (tmp_path / "table.rst").read_text()
    run(tmp_path, func=GRADE_FUNC)
    grade = (tmp_path / "table.rst").read_text()
    doc = ("Partition budgets\n=================\n\nWords.\n\n" + released +
           "\nPartition budgets, 128 MHz grade\n================================\n\nWords.\n\n" + grade)
    assert run(tmp_path, doc=doc).returncode == 0
    assert run(tmp_path, func=GRADE_FUNC, doc=doc, section="Partition budgets, 128 MHz grade").returncode == 0
    result = run(tmp_path, func=GRADE_FUNC, doc=doc)
    assert result.returncode != 0
    assert "Partition budgets, differs from the constraints" in result.stderr
    result = run(tmp_path, doc=doc, section="Partition budgets, 128 MHz grade")
    assert result.returncode != 0


def test_table_of_a_later_section_is_not_taken(tmp_path):
    run(tmp_path)
    table = (tmp_path / "table.rst").read_text()
    doc = "Budgets\n=======\n\nTo come.\n\nDetails\n-------\n\nNone.\n\nOther\n=====\n\n" + table
    result = run(tmp_path, doc=doc, section="Budgets")
    assert result.returncode != 0
    assert "the section Budgets holds no table" in result.stderr
    doc = doc.replace("None.", table)
    assert run(tmp_path, doc=doc, section="Budgets").returncode == 0


def test_missing_section_fails(tmp_path):
    result = run(tmp_path, doc="Partition budgets\n=================\n", section="Partition budgets, 128 MHz grade")
    assert result.returncode != 0
    assert "has no section Partition budgets, 128 MHz grade" in result.stderr
