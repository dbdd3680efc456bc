"""The spare comparison passes on equal lists only and names every spare that changed."""

import os
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
SCRIPT = os.path.join(ROOT, "scripts", "spare_compare.py")

BEFORE = "spare_r0c0_inv0\tsg13g2_inv_1\nspare_r0c0_mux20\tsg13g2_mux2_1\nspare_r1c2_xor21\tsg13g2_xor2_1\n"


def compare(tmp_path, before, after):
    paths = []
    for name, text in (("before.tsv", before), ("after.tsv", after)):
        if text is not None:
            (tmp_path / name).write_text(text)
        paths.append(str(tmp_path / name))
    return subprocess.run([sys.executable, SCRIPT, "--before", paths[0], "--after", paths[1]],
                          capture_output=True, text=True)


def test_same_lists_pass(tmp_path):
    result = compare(tmp_path, BEFORE, BEFORE)
    assert result.returncode == 0, result.stdout
    assert result.stdout.strip() == "spares: PASS, 3 free spares still free"


def test_taken_spare_fails_by_name(tmp_path):
    after = "spare_r0c0_inv0\tsg13g2_inv_1\nspare_r1c2_xor21\tsg13g2_xor2_1\nspare_r2c0_nand20\tsg13g2_nand2_1\n"
    result = compare(tmp_path, BEFORE, after)
    assert result.returncode == 1
    assert result.stdout.splitlines() == [
        "spares: FAIL, 1 of 3 free spares no longer free: spare_r0c0_mux20",
        "spares: FAIL, 1 spares newly free: spare_r2c0_nand20",
    ]


def test_empty_before_fails(tmp_path):
    result = compare(tmp_path, "", "")
    assert result.returncode == 1
    assert result.stdout.startswith("spares: FAIL, the before list")


def test_missing_before_fails(tmp_path):
    result = compare(tmp_path, None, BEFORE)
    assert result.returncode == 1
    assert result.stdout.startswith("spares: FAIL, cannot read the before list")


def test_unparsed_line_fails(tmp_path):
    result = compare(tmp_path, BEFORE, BEFORE + "spare_r3c3_buf0 sg13g2_buf_2\n")
    assert result.returncode == 1
    assert "after.tsv:4 is not" in result.stdout
