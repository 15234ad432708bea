# =============================================================================
# test_check_floorplan.py  Floorplan check on small good and bad layouts
# =============================================================================

import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
CHECK = ROOT / "scripts" / "check_floorplan.py"

SITE_WIDTH = 54
ROW_HEIGHT = 270
SCAN_FLOP = ("SDFHx1_ASAP7_75t_R", 1350)


def layout_def(rows, sites, margin, cells, pins, connections=None):
    """A small mxu_tile DEF in database units (1000 per um). A pin may carry a
    direction as a fifth item, and connections maps a net to its cell pins."""
    connections = connections or {}
    width = 2 * margin + sites * SITE_WIDTH
    height = 2 * margin + rows * ROW_HEIGHT
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN mxu_tile ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {width} {height} ) ;",
    ]
    for row in range(rows):
        orient = "FS" if row % 2 else "N"
        y = margin + row * ROW_HEIGHT
        lines.append(f"ROW ROW_{row} asap7sc7p5t {margin} {y} {orient} DO {sites} BY 1 STEP {SITE_WIDTH} 0 ;")
    lines.append(f"COMPONENTS {len(cells)} ;")
    for name, master, x, y in cells:
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for name, layer, x, y, *direction in pins:
        orient = "FS" if y else "N"
        lines.append(f"    - {name} + NET {name} + DIRECTION {(direction or ['INPUT'])[0]} + USE SIGNAL")
        lines.append(f"      + LAYER {layer} ( -12 0 ) ( 12 48 ) + PLACED ( {x} {y} ) {orient} ;")
    lines.append("END PINS")
    pin_names = [name for name, *_ in pins]
    nets = pin_names + [net for net in connections if net not in pin_names]
    lines.append(f"NETS {len(nets)} ;")
    for net in nets:
        ends = [f"( PIN {net} )"] if net in pin_names else []
        ends += [f"( {cell} {pin} )" for cell, pin in connections.get(net, [])]
        lines.append(f"    - {net} {' '.join(ends)} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def scan_layout(flops, chains, faults=()):
    """A tile whose flops form chains from scan_in[k] to scan_out[k]. Faults:
    'broken' leaves chain 0 open ahead of its eleventh flop, 'ends_on_stage1'
    names the last flop of chain 1 as a synchronizer first stage, and
    'inverted_clock' clocks one flop of chain 1 through an inverter."""
    rows, sites, margin = 20, 160, 540
    master, width = SCAN_FLOP
    per_row = sites * SITE_WIDTH // width
    names = [f"flop_{index}" for index in range(flops)]
    if "ends_on_stage1" in faults:
        names[-1] = "u_sync_stage1_q"
    cells = [(name, master, margin + width * (index % per_row), margin + ROW_HEIGHT * (index // per_row))
             for index, name in enumerate(names)]
    pins = [("in_valid", "M5", 2000, 0), ("out_valid", "M5", 6000, 0, "OUTPUT"), ("clk", "M5", 4000, 0)]
    connections = {"clk": []}
    share = flops // chains
    for chain in range(chains):
        members = names[chain * share:(chain + 1) * share if chain < chains - 1 else flops]
        pins.append((f"scan_in[{chain}]", "M5", 7000 + 400 * chain, 0))
        pins.append((f"scan_out[{chain}]", "M5", 1000 + 400 * chain, 0, "OUTPUT"))
        previous = f"scan_in[{chain}]"
        for position, name in enumerate(members):
            if not ("broken" in faults and chain == 0 and position == 10):
                connections.setdefault(previous, []).append((name, "SI"))
            nxt = f"scan_out[{chain}]" if position == len(members) - 1 else f"chain_{chain}_{position}"
            connections.setdefault(nxt, []).append((name, "QN"))
            previous = nxt
    for index, name in enumerate(names):
        if "inverted_clock" in faults and index == flops - 2:
            cells.append(("clock_inverter", "INVx1_ASAP7_75t_R", margin, margin + ROW_HEIGHT * 19))
            connections["clk"].append(("clock_inverter", "A"))
            connections["clk_inverted"] = [("clock_inverter", "Y"), (name, "CLK")]
        else:
            connections["clk"].append((name, "CLK"))
    return layout_def(rows, sites, margin, cells, pins, connections)


def good_layout():
    # 20 rows of 160 sites give a 1.5:1 die, and 69 scan flops fill 53.9% of
    # the core, in two chains.
    return scan_layout(69, 2)


def run_check(layout, config):
    openroad = shutil.which("openroad")
    if openroad is None:
        pytest.fail("openroad is not installed")
    result = subprocess.run(
        [openroad, "-python", "-exit", "-no_init", "-no_splash", str(CHECK), "mxu_tile", str(layout), str(config)],
        capture_output=True, text=True, timeout=300, cwd=ROOT,
    )
    return result.returncode, result.stdout


def write_config(path, top_layer="M6"):
    path.write_text(f"export DESIGN_NAME = mxu_tile\nexport MAX_ROUTING_LAYER = {top_layer}\n")
    return path


# =============================================================================
# Tests
# =============================================================================

def test_good_layout_passes(tmp_path):
    layout = tmp_path / "good.def"
    layout.write_text(good_layout())
    status, output = run_check(layout, write_config(tmp_path / "config.mk"))
    assert status == 0, output
    assert "PASS" in output


def test_bad_layout_fails_every_target():
    status, output = run_check(CASES / "floorplan_bad.def", CASES / "floorplan_bad.mk")
    assert status == 1, output
    for expected in (
        "utilization 21.50% is outside 54.0 +- 2.0",
        "die aspect 1.000 is outside 1.5 +- 0.05",
        "port out_valid lies on north, not on the south edge",
        "MAX_ROUTING_LAYER is M7, above M6",
        "port scan_en has a pin on M7",
        "SLVT share 66.67% is above 25.0%",
        "the design holds no scan flip-flop",
    ):
        assert f"FAIL  {expected}" in output, output
    assert "PASS" not in output


def test_broken_chains_fail():
    status, output = run_check(CASES / "floorplan_chains_bad.def", CASES / "floorplan_chains_bad.mk")
    assert status == 1, output
    for expected in (
        "scan flop flop_10 has no scan input",
        "chain 0 is broken after flop_9",
        "23 scan flops are on no chain from a scan_in port, first flop_11",
        "chain 1 ends on synchronizer first stage u_sync_stage1_q",
        "chain 1 mixes clock domains: clk (flop_34), clk~ (flop_67)",
    ):
        assert f"FAIL  {expected}" in output, output
    assert "PASS" not in output


def test_missing_chain_fails(tmp_path):
    layout = tmp_path / "one_chain.def"
    layout.write_text(scan_layout(69, 1))
    status, output = run_check(layout, write_config(tmp_path / "config.mk"))
    assert status == 1, output
    assert "FAIL  1 scan_in ports, expected 2 chains" in output


def test_unparsed_setting_fails(tmp_path):
    layout = tmp_path / "good.def"
    layout.write_text(good_layout())
    status, output = run_check(layout, CASES / "floorplan_unparsed.mk")
    assert status == 1, output
    assert "line not understood: ifeq ($(PLATFORM),asap7)" in output


def test_missing_layout_fails(tmp_path):
    status, output = run_check(tmp_path / "missing.odb", write_config(tmp_path / "config.mk"))
    assert status == 1, output
    assert "no such layout file" in output


def test_crash_is_not_a_pass(tmp_path):
    layout = tmp_path / "broken.def"
    layout.write_text("DESIGN mxu_tile ;\nCOMPONENTS 1 ;\n")
    status, output = run_check(layout, write_config(tmp_path / "config.mk"))
    assert status != 0, output
    assert "PASS" not in output


def test_bad_case_matches_its_generator():
    rows, sites, margin = 20, 100, 540
    cells = [(f"flop_{index}", "DFFHQNx1_ASAP7_75t_SL", margin + 1080 * (index % 5), margin + ROW_HEIGHT * (index // 5))
             for index in range(20)]
    cells += [(f"inverter_{index}", "INVx1_ASAP7_75t_R", margin + 162 * index, margin + ROW_HEIGHT * 6)
              for index in range(10)]
    pins = [("in_valid", "M5", 1000, 0), ("out_valid", "M5", 3000, 6480), ("scan_en", "M7", 5000, 0)]
    expected = layout_def(rows, sites, margin, cells, pins)
    committed = (CASES / "floorplan_bad.def").read_text()
    assert committed.split("\n", 4)[4] == expected, "regenerate tests/cases/floorplan_bad.def"


def test_chains_case_matches_its_generator():
    expected = scan_layout(69, 2, faults=("broken", "ends_on_stage1", "inverted_clock"))
    committed = (CASES / "floorplan_chains_bad.def").read_text()
    assert committed.split("\n", 4)[4] == expected, "regenerate tests/cases/floorplan_chains_bad.def"
