"""scripts/signoff_group.py with a stand-in for the sign-off command."""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "signoff_group.py"
STUB = ROOT / "tests" / "cases" / "signoff_group" / "signoff_stub.sh"


def run_group(tmp_path, names, jobs=2, open_allowed=""):
    env = dict(os.environ, STUB_DIR=str(tmp_path))
    command = [sys.executable, str(SCRIPT), "--jobs", str(jobs), "--threads", "3",
               "--log-dir", str(tmp_path / "logs"), "--command", str(STUB),
               "--open-allowed", open_allowed] + names
    return subprocess.run(command, env=env, capture_output=True, text=True, timeout=60)


def counts(tmp_path):
    return [int(line) for line in (tmp_path / "counts").read_text().split()]


def test_passes_and_never_runs_more_than_jobs(tmp_path):
    result = run_group(tmp_path, ["pass_a", "pass_b", "pass_c", "pass_d", "pass_e"], jobs=2)
    assert result.returncode == 0, result.stdout
    assert result.stdout.count("SIGNOFF PASS") == 5
    assert max(counts(tmp_path)) <= 2
    assert len(counts(tmp_path)) == 5
    assert set((tmp_path / "threads").read_text().split("\n")) <= {"threads 3", ""}


def test_runs_side_by_side_up_to_jobs(tmp_path):
    result = run_group(tmp_path, ["pass_a", "pass_b", "pass_c"], jobs=3)
    assert result.returncode == 0, result.stdout
    assert max(counts(tmp_path)) == 3


def test_open_is_allowed_only_where_listed(tmp_path):
    assert run_group(tmp_path, ["pass_a", "open_b"], open_allowed="open_b").returncode == 0
    result = run_group(tmp_path, ["pass_a", "open_b"])
    assert result.returncode == 1
    assert "signoff_group: FAIL, open_b" in result.stdout


def test_a_failed_run_fails_the_group(tmp_path):
    result = run_group(tmp_path, ["pass_a", "fail_b", "pass_c"])
    assert result.returncode == 1
    assert "signoff_group: FAIL, fail_b" in result.stdout


def test_a_killed_run_without_a_verdict_fails_the_group(tmp_path):
    result = run_group(tmp_path, ["pass_a", "killed_b"], open_allowed="killed_b")
    assert result.returncode == 1
    assert "killed_b: no verdict, last line PASS  drc" in result.stdout
    assert "signoff_group: FAIL, killed_b" in result.stdout
