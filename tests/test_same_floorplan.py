"""scripts/same_floorplan.py passes a floorplan equal to the released one
and fails one whose pin, macro, row, die or grid differs."""

import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "same_floorplan.py"

RELEASED = """VERSION 5.8 ;
DESIGN str_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1685760 842940 ) ;
ROW ROW_0 CoreSite 11520 11340 N DO 3464 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 11520 15120 FS DO 3464 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_skirt_buffer.u_memory RM_IHPSG13_2P_512x32_c2_bm_bist + FIRM ( 988750 401440 ) N ;
    - _100_ sg13g2_inv_1 ;
    - _101_ sg13g2_sdfrbpq_1 ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1000080 360 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1001040 360 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + PARTIAL 35.000000 RECT ( 806000 712820 ) ( 1674240 831600 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( _100_ VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 994895 657170 ) ( 1668095 657170 )
      NEW Metal5 2000 + SHAPE STRIPE ( 994895 626930 ) ( 1668095 626930 ) ;
END SPECIALNETS
END DESIGN
"""

# the same floorplan with other cells and another cell on the grid
GRADE = (RELEASED.replace("_100_ sg13g2_inv_1", "_900_ sg13g2_nand2_1")
         .replace("( _100_ VDD )", "( _900_ VDD )"))

FAULTS = {
    "pin moved": ("PLACED ( 1001040 360 )", "PLACED ( 1001520 360 )"),
    "pin layer": ("LAYER Metal4 ( -100", "LAYER Metal2 ( -100"),
    "macro moved": ("FIRM ( 988750 401440 )", "FIRM ( 988750 405220 )"),
    "die": ("( 1685760 842940 )", "( 1685760 846720 )"),
    "row": ("ROW ROW_1 CoreSite 11520 15120 FS DO 3464", "ROW ROW_1 CoreSite 11520 15120 FS DO 3463"),
    "grid": ("( 994895 626930 ) ( 1668095 626930 )", "( 994895 626930 ) ( 1668000 626930 )"),
    "blockage": ("PARTIAL 35.000000", "PARTIAL 40.000000"),
}


def run(tmp_path, grade):
    (tmp_path / "released.def").write_text(RELEASED)
    (tmp_path / "grade.def").write_text(grade)
    return subprocess.run([sys.executable, str(SCRIPT), "--released", str(tmp_path / "released.def"),
                           "--grade", str(tmp_path / "grade.def")], capture_output=True, text=True)


def test_same_floorplan_passes(tmp_path):
    result = run(tmp_path, GRADE)
    assert result.returncode == 0, result.stdout
    assert "same_floorplan: PASS" in result.stdout


@pytest.mark.parametrize("fault", sorted(FAULTS))
def test_changed_floorplan_fails(tmp_path, fault):
    old, new = FAULTS[fault]
    assert old in GRADE
    result = run(tmp_path, GRADE.replace(old, new))
    assert result.returncode == 1, fault
    assert "same_floorplan: FAIL" in result.stdout


def test_missing_file_fails(tmp_path):
    (tmp_path / "released.def").write_text(RELEASED)
    result = subprocess.run([sys.executable, str(SCRIPT), "--released", str(tmp_path / "released.def"),
                             "--grade", str(tmp_path / "absent.def")], capture_output=True, text=True)
    assert result.returncode == 1


def write_reference(tmp_path):
    (tmp_path / "released.def").write_text(RELEASED)
    subprocess.run([sys.executable, str(SCRIPT), "--released", str(tmp_path / "released.def"),
                    "--write-reference", str(tmp_path / "reference.def")], check=True)
    return tmp_path / "reference.def"


def run_reference(tmp_path, grade):
    reference = write_reference(tmp_path)
    (tmp_path / "grade.def").write_text(grade)
    return subprocess.run([sys.executable, str(SCRIPT), "--released", str(reference),
                           "--grade", str(tmp_path / "grade.def")], capture_output=True, text=True)


def test_reference_keeps_no_cells_and_digests_the_grid(tmp_path):
    text = write_reference(tmp_path).read_text()
    assert "_100_" not in text and "SHAPE STRIPE" not in text
    assert "+ SHA256 " in text


def test_reference_passes_the_same_floorplan(tmp_path):
    result = run_reference(tmp_path, GRADE)
    assert result.returncode == 0, result.stdout


@pytest.mark.parametrize("fault", sorted(FAULTS))
def test_reference_fails_a_changed_floorplan(tmp_path, fault):
    old, new = FAULTS[fault]
    result = run_reference(tmp_path, GRADE.replace(old, new))
    assert result.returncode == 1, fault
    assert "same_floorplan: FAIL" in result.stdout
