"""The hand-off check fails on a view that is missing, empty, changed or unlisted, or on other constraints than
sign-off's."""

import os
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
SCRIPT = os.path.join(ROOT, "scripts", "handoff_manifest.py")
VIEWS = ["str_partition.lef", "str_partition_slow.spef", "str_top_slow.spef"]


def spef(scale):
    return f'*SPEF "ieee 1481-1999"\n*T_UNIT 1 NS\n*C_UNIT {scale} PF\n*R_UNIT 1 OHM\n'


def folder(tmp_path):
    (tmp_path / "str_partition.lef").write_text("MACRO str_partition\nEND str_partition\n")
    (tmp_path / "str_partition_slow.spef").write_text(spef("1.12"))
    (tmp_path / "str_top_slow.spef").write_text(spef("1.12"))
    result = subprocess.run([sys.executable, SCRIPT, "write", "--folder", str(tmp_path), "--commit", "abc1234",
                             "--partition", "build/p/layout", "route-p", "abc1234",
                             "--top", "build/t/layout", "route-t", "abc1234", *VIEWS],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return tmp_path


def check(path, views=VIEWS):
    return subprocess.run([sys.executable, SCRIPT, "check", "--folder", str(path), *views],
                          capture_output=True, text=True)


def test_complete_folder_passes(tmp_path):
    path = folder(tmp_path)
    result = check(path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS, 3 views" in result.stdout
    manifest = (path / "MANIFEST").read_text()
    assert "build/p/layout/str_partition.lef\troute-p\tabc1234" in manifest
    assert "capacitance x1.12" in manifest


def test_empty_and_missing_views_fail(tmp_path):
    path = folder(tmp_path)
    (path / "str_partition.lef").write_text("")
    os.remove(path / "str_top_slow.spef")
    result = check(path)
    assert result.returncode != 0
    assert "str_partition.lef is empty" in result.stdout
    assert "str_top_slow.spef is missing" in result.stdout


def test_changed_view_fails(tmp_path):
    path = folder(tmp_path)
    (path / "str_partition.lef").write_text("MACRO str_partition\nEND str_partitiom\n")
    result = check(path)
    assert result.returncode != 0
    assert "not the file that MANIFEST lists" in result.stdout


def test_unlisted_view_fails(tmp_path):
    path = folder(tmp_path)
    result = check(path, VIEWS + ["str_top.gds"])
    assert result.returncode != 0
    assert "str_top.gds is not listed" in result.stdout


def test_scales_of_the_levels_must_agree(tmp_path):
    path = folder(tmp_path)
    (path / "str_top_slow.spef").write_text(spef("1.0"))
    subprocess.run([sys.executable, SCRIPT, "write", "--folder", str(path), "--commit", "abc1234",
                    "--partition", "build/p/layout", "route-p", "abc1234",
                    "--top", "build/t/layout", "route-t", "abc1234", *VIEWS], check=True, capture_output=True)
    result = check(path)
    assert result.returncode != 0
    assert "differ in capacitance scale" in result.stdout


def test_top_views_are_described(tmp_path):
    views = ["str_top.lef", "str_top_slow.lib", "str_top_fast.lib"]
    for name in views:
        (tmp_path / name).write_text("library (str_top) {\n}\n")
    result = subprocess.run([sys.executable, SCRIPT, "write", "--folder", str(tmp_path), "--commit", "abc1234",
                             "--partition", "build/p/layout", "route-p", "abc1234",
                             "--top", "build/t/layout", "route-t", "abc1234", *views],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    manifest = (tmp_path / "MANIFEST").read_text()
    assert "written by flow/handoff/top_abstract.tcl on final.def\troute-t" in manifest
    assert "top timing view, fast corner, partitions by their fast views" in manifest
    assert check(tmp_path, views).returncode == 0


def sdc(corner):
    return (f"# str_partition, functional mode, {corner} corner: stand-alone constraints of the routed design\n"
            "# Clock arrivals resolved from the routed design, run route-p (build/p/layout),\n"
            f"# at the {corner} corner ({corner}_lib, parasitics final_{corner}.spef):\n"
            "current_design str_partition\n")


def write_views(path, views):
    return subprocess.run([sys.executable, SCRIPT, "write", "--folder", str(path), "--commit", "abc1234",
                           "--partition", "build/p/layout", "route-p", "abc1234",
                           "--top", "build/t/layout", "route-t", "abc1234", *views],
                          capture_output=True, text=True)


def test_corner_sdc_files_are_described(tmp_path):
    views = [f"str_partition_{corner}.func.sdc" for corner in ("slow", "typ", "fast")]
    for name, corner in zip(views, ("slow", "typ", "fast")):
        (tmp_path / name).write_text(sdc(corner))
    result = write_views(tmp_path, views)
    assert result.returncode == 0, result.stderr
    manifest = (tmp_path / "MANIFEST").read_text()
    assert "partition constraints, functional mode, stand-alone, clock arrival and port delays of the typ corner, " \
           "for setup and hold at the typ corner only" in manifest
    assert "on constraints/str_partition.func.sdc at the fast corner\troute-p" in manifest
    result = check(tmp_path, views)
    assert result.returncode == 0, result.stdout + result.stderr


def test_sdc_of_one_file_for_all_corners_is_not_described(tmp_path):
    (tmp_path / "str_top.func.sdc").write_text(sdc("slow"))
    result = write_views(tmp_path, ["str_top.func.sdc"])
    assert result.returncode != 0
    assert "no description of the view str_top.func.sdc" in result.stderr


def test_sdc_of_another_corner_fails(tmp_path):
    views = ["str_partition_slow.func.sdc", "str_top_typ.shift.sdc"]
    (tmp_path / views[0]).write_text(sdc("fast"))
    (tmp_path / views[1]).write_text("current_design str_top\n")
    assert write_views(tmp_path, views).returncode == 0
    result = check(tmp_path, views)
    assert result.returncode != 0
    assert "str_partition_slow.func.sdc holds the clock arrivals of the fast corner, not of the slow corner" \
           in result.stdout
    assert "str_top_typ.shift.sdc holds the clock arrivals of no corner, not of the typ corner" in result.stdout


def test_file_left_in_the_folder_fails(tmp_path):
    path = folder(tmp_path)
    (path / "str_partition.func.sdc").write_text(sdc("slow"))
    result = check(path)
    assert result.returncode != 0
    assert "str_partition.func.sdc is in the folder but not in MANIFEST" in result.stdout


def test_sdc_descriptions_name_the_constraints_given(tmp_path):
    views = ["str_partition_slow.func.sdc", "str_partition_slow.shift.sdc", "str_partition.budgets.sdc"]
    for name in views[:2]:
        (tmp_path / name).write_text(sdc("slow"))
    (tmp_path / views[2]).write_text("set budget_mode func\n")
    result = subprocess.run([sys.executable, SCRIPT, "write", "--folder", str(tmp_path), "--commit", "abc1234",
                             "--partition", "build/p/layout", "route-p", "abc1234",
                             "--top", "build/t/layout", "route-t", "abc1234",
                             "--partition-sdc", "constraints/str_partition_g128.func.sdc",
                             "constraints/str_partition.shift.sdc", *views],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    manifest = (tmp_path / "MANIFEST").read_text()
    assert "on constraints/str_partition_g128.func.sdc at the slow corner" in manifest
    assert "on constraints/str_partition.shift.sdc at the slow corner" in manifest
    assert "scripts/partition_budgets.py on constraints/str_partition_g128.func.sdc and " \
           "constraints/str_partition.shift.sdc" in manifest


def test_released_budget_description_is_kept(tmp_path):
    (tmp_path / "str_partition.budgets.sdc").write_text("set budget_mode func\n")
    assert write_views(tmp_path, ["str_partition.budgets.sdc"]).returncode == 0
    assert "scripts/partition_budgets.py on constraints/str_partition.func.sdc and .shift.sdc\t" \
        in (tmp_path / "MANIFEST").read_text()


def signoff_config(path, name, func, shift):
    lines = ["[[mode]]", 'name = "func"', f'sdc = ["{func}"]', "", "[[mode]]", 'name = "shift"', f'sdc = ["{shift}"]']
    (path / name).write_text("\n".join(lines) + "\n")
    return str(path / name)


def test_constraints_must_be_those_signed_off(tmp_path):
    (tmp_path / "str_partition.lef").write_text("MACRO str_partition\nEND str_partition\n")
    partition = signoff_config(tmp_path, "partition.toml", "constraints/str_partition_g128.func.sdc",
                               "constraints/str_partition.shift.sdc")
    common = signoff_config(tmp_path, "top_common.toml", "constraints/str_top_g128.func.sdc",
                            "constraints/str_top.shift.sdc")
    (tmp_path / "top.toml").write_text(f'include = ["{common}"]\n')
    top = str(tmp_path / "top.toml")
    command = [sys.executable, SCRIPT, "write", "--folder", str(tmp_path), "--commit", "abc1234",
               "--partition", "build/p/layout", "route-p", "abc1234",
               "--top", "build/t/layout", "route-t", "abc1234",
               "--top-sdc", "constraints/str_top_g128.func.sdc", "constraints/str_top.shift.sdc",
               "--signoff", partition, top]
    grade = ["--partition-sdc", "constraints/str_partition_g128.func.sdc", "constraints/str_partition.shift.sdc"]
    result = subprocess.run(command + grade + ["str_partition.lef"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr

    # the released functional constraints for the grade's partition
    os.remove(tmp_path / "MANIFEST")
    result = subprocess.run(command + ["str_partition.lef"], capture_output=True, text=True)
    assert result.returncode != 0
    assert "str_partition func is timed with constraints/str_partition.func.sdc, but " \
           f"{partition} signs off constraints/str_partition_g128.func.sdc" in result.stdout
    assert "FAIL, 1 faults against" in result.stderr
    assert not (tmp_path / "MANIFEST").exists()


def test_missing_signoff_configuration_fails(tmp_path):
    (tmp_path / "str_partition.lef").write_text("MACRO str_partition\nEND str_partition\n")
    result = subprocess.run([sys.executable, SCRIPT, "write", "--folder", str(tmp_path), "--commit", "abc1234",
                             "--partition", "build/p/layout", "route-p", "abc1234",
                             "--top", "build/t/layout", "route-t", "abc1234",
                             "--signoff", str(tmp_path / "none.toml"), str(tmp_path / "none.toml"),
                             "str_partition.lef"], capture_output=True, text=True)
    assert result.returncode != 0
    assert "cannot read the modes of" in result.stdout
