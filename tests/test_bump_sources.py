# =============================================================================
# test_bump_sources.py  Bump feed points on small strapped layouts
# =============================================================================

import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "bump_sources.py"


def strapped_def(width_um, height_um, pitch_um):
    """A die with vertical M9 straps of VDD and VSS, alternating at half the pitch."""
    width, height = int(width_um * 1000), int(height_um * 1000)
    pitch, strap = int(pitch_um * 1000), 1600
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN ganymede_mxu ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {width} {height} ) ;",
        "SPECIALNETS 2 ;",
    ]
    for net, offset in (("VDD", 2000), ("VSS", 2000 + pitch // 2)):
        lines.append(f"    - {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}")
        x = offset + strap // 2
        routes = []
        while x + strap // 2 <= width:
            routes.append(f"M9 {strap} + SHAPE STRIPE ( {x} 0 ) ( * {height} )")
            x += pitch
        lines.append("      + ROUTED " + "\n      NEW ".join(routes) + " ;")
    lines.append("END SPECIALNETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def run_script(layout, output):
    openroad = shutil.which("openroad")
    if openroad is None:
        pytest.fail("openroad is not installed")
    result = subprocess.run(
        [openroad, "-python", "-exit", "-no_init", "-no_splash", str(SCRIPT), str(layout), str(output)],
        capture_output=True, text=True, timeout=300, cwd=ROOT,
    )
    return result.returncode, result.stdout + result.stderr


def test_dense_straps_give_points(tmp_path):
    layout = tmp_path / "dense.def"
    layout.write_text(strapped_def(200.0, 80.0, 10.8))
    output = tmp_path / "bumps.toml"
    status, text = run_script(layout, output)
    assert status == 0, text
    assert "bump grid 4 x 2" in text
    sources = output.read_text()
    assert "sources.VDD" in sources and "sources.VSS" in sources
    assert sources.count('["M9"') >= 8 * 6


def test_sparse_straps_fail():
    status, text = run_script(CASES / "bumps_sparse.def", "/dev/null")
    assert status == 1, text
    assert "covers 1 M9 straps of its net, at least 2 are needed" in text
    assert "PASS" not in text


def test_missing_layout_fails(tmp_path):
    status, text = run_script(tmp_path / "missing.odb", tmp_path / "bumps.toml")
    assert status == 1, text
    assert "no such layout file" in text


def test_sparse_case_matches_its_generator():
    committed = (CASES / "bumps_sparse.def").read_text()
    assert committed.split("\n", 3)[3] == strapped_def(200.0, 80.0, 30.0)
