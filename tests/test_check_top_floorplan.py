"""The top's floorplan check fails on a wide channel, a turned partition and an empty spine."""

import os
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
SCRIPT = os.path.join(ROOT, "scripts", "check_top_floorplan.py")
CASES = os.path.join(ROOT, "tests", "cases", "top_floorplan")
BANK_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                        "RM_IHPSG13_2P_512x32_c2_bm_bist.lef")


def run(name):
    lef = os.path.join(CASES, "cells.lef")
    design = os.path.join(CASES, name)
    return subprocess.run([sys.executable, SCRIPT, "--partition-lef", lef, "--lef", lef, "--lef", BANK_LEF,
                           "--floorplan", design, "--placed", design], capture_output=True, text=True)


def test_plan_passes():
    result = run("good.def")
    assert result.returncode == 0, result.stdout
    assert "spine utilization 52.6%" in result.stdout
    assert "channel between u_part0 and u_part1 30.00 um" in result.stdout


def test_wide_channel_fails():
    result = run("wide_channel.def")
    assert result.returncode == 1
    assert "FAIL channels: 40.00 um between u_part3 and u_part2" in result.stdout


def test_turned_partition_fails():
    result = run("turned.def")
    assert result.returncode == 1
    assert "FAIL partitions: u_part1 is placed N, not FN" in result.stdout


def test_empty_spine_fails():
    result = run("empty_spine.def")
    assert result.returncode == 1
    assert "FAIL utilization: 35.78% over the spine" in result.stdout
