"""The floorplan check fails on a partition whose skirt buffer is turned."""

import os
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
TURNED = os.path.join(ROOT, "tests", "cases", "floorplan_macro_turned.def")


def run_check(def_path):
    return subprocess.run([sys.executable, CHECK, "--only", "macros", "--placed", def_path],
                          capture_output=True, text=True)


def test_turned_skirt_buffer_fails():
    result = run_check(TURNED)
    assert result.returncode == 1
    assert "u_skirt_buffer.u_memory is placed E, not R0" in result.stdout


def test_upright_skirt_buffer_passes(tmp_path):
    with open(TURNED) as handle:
        text = handle.read()
    upright = tmp_path / "upright.def"
    upright.write_text(text.replace("( 1102030 509750 ) E ;", "( 1102030 509750 ) N ;"))
    result = run_check(str(upright))
    assert result.returncode == 0, result.stdout
