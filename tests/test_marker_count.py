"""The marker count fails on a marker and on a report that a deck did not finish."""

import os
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
SCRIPT = os.path.join(ROOT, "scripts", "marker_count.py")
CASES = os.path.join(ROOT, "tests", "cases", "markers")


def run(name):
    return subprocess.run([sys.executable, SCRIPT, os.path.join(CASES, name), "--label", "antenna"],
                          capture_output=True, text=True)


def test_clean_report_passes():
    result = run("clean.lyrdb")
    assert result.returncode == 0, result.stderr
    assert "antenna: 0 markers over 2 rules" in result.stdout


def test_marker_fails():
    result = run("one_marker.lyrdb")
    assert result.returncode == 1
    assert "antenna: 1 markers of Ant.b_Metal2" in result.stdout


def test_unfinished_report_fails():
    result = run("unfinished.lyrdb")
    assert result.returncode != 0
    assert "did not finish" in result.stderr


def test_missing_report_fails():
    result = run("absent.lyrdb")
    assert result.returncode != 0
    assert "cannot read" in result.stderr
