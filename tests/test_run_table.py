"""scripts/run_table.py tabulates runs' figures and fails on a missing
figure or an unreadable report."""

import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "run_table.py"

FIGURES = {
    "setup_slack_ns": 0.404341, "hold_slack_ns": 0.114622, "period_ns": 8.68, "power_mw": 22.93,
    "placed_cells": 34699, "cell_area_um2": 532608.0, "utilisation_pct": 56.93,
    "wire_length_um": 1858735.17, "clock_latency_ns": 1.1889, "clock_skew_ns": 0.1222,
}


def report(tmp_path, name, figures):
    path = tmp_path / f"{name}.json"
    path.write_text(json.dumps({"figures": figures}))
    return path


def run(*runs):
    return subprocess.run([sys.executable, str(SCRIPT)] + [f"--run={r}" for r in runs],
                          capture_output=True, text=True)


def test_table_of_two_runs(tmp_path):
    before = report(tmp_path, "before", FIGURES)
    after = report(tmp_path, "after", dict(FIGURES, setup_slack_ns=0.25, period_ns=7.8125))
    result = run(f"before={before}", f"after={after}")
    assert result.returncode == 0, result.stdout
    assert "     - +0.404\n     - +0.250" in result.stdout
    assert "     - 1,859" in result.stdout


def test_missing_figure_fails(tmp_path):
    figures = dict(FIGURES)
    del figures["clock_skew_ns"]
    result = run(f"before={report(tmp_path, 'before', FIGURES)}", f"after={report(tmp_path, 'after', figures)}")
    assert result.returncode == 1
    assert "after has no figure clock_skew_ns" in result.stdout


def test_unreadable_report_fails(tmp_path):
    result = run(f"before={tmp_path / 'absent.json'}")
    assert result.returncode == 1
    assert "run_table: FAIL" in result.stdout
