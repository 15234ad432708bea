# =============================================================================
# test_checker_races_model.py  Committed checker_races events match the model
# =============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import checker_races_model  # noqa: E402


def test_committed_events_match_the_model():
    committed = checker_races_model.OUTPUT.read_text()
    assert committed == checker_races_model.render(), \
        "tests/cases/checker_races.mem is stale: run tests/checker_races_model.py"


def test_skipped_pair_is_taken_by_the_next_capture():
    rows = [line.split() for line in checker_races_model.render().splitlines()
            if not line.startswith("//")]
    for index, row in enumerate(rows):
        if int(row[0], 16) != checker_races_model.SKIP:
            continue
        following = next(later for later in rows[index + 1:]
                         if int(later[0], 16) == checker_races_model.CAPTURE)
        assert following[2:5] == row[2:5]


def test_arming_on_a_compare_brings_its_own_bit():
    rows = [[int(word, 16) for word in line.split()]
            for line in checker_races_model.render().splitlines() if not line.startswith("//")]
    compares = [row for row in rows if row[0] == checker_races_model.COMPARE
                and row[1] == checker_races_model.INJECT_ON_COMPARE]
    earlier = compares[2 * len(checker_races_model.AIMED_BITS):]
    for index, bit in enumerate(checker_races_model.AIMED_BITS):
        first, following = earlier[2 * index], earlier[2 * index + 1]
        held = 1 << checker_races_model.EARLIER_BIT
        assert first[6:] == [held, held, held]
        assert following[6:] == [1 << bit, 1 << bit, 0]
