#!/usr/bin/env python3
# =============================================================================
# checker_races_model.py  Expected checker events of the checker_races run
# =============================================================================

import copy
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import mxu_model as mxu  # noqa: E402

OUTPUT = ROOT / "tests" / "cases" / "checker_races.mem"

CAPTURE = 1
SKIP = 2
COMPARE = 3
END = 15

# where a compare falls against the arming of the trial's INJECT
BEFORE = 0
ON = 1
AFTER = 2
ORDERS = (BEFORE, ON, AFTER)

SECOND_INJECT = 1
INJECT_ON_COMPARE = 2
SKIP_KEEPS_PAIR = 3
OPPORTUNITY_ON_COMPARE = 4

# trial schedule, in the order that test_checker_races runs it
SECOND_INJECT_HELD = (True, False)
INJECT_EARLIER = (False, True)
INJECT_OFFSETS = (-1, 0, 1)
SKIP_COUNTS = (1, 2)
OPPORTUNITY_OFFSETS = (-2, -1, 0, 1, 2)

# INJECT_BIT of each arming, distinct where two armings meet
SECOND_INJECT_BITS = ((3, 7), (12, 25))
EARLIER_BIT = 3
AIMED_BITS = (7, 18, 31)


# =============================================================================
# Event recorder
# =============================================================================

class Run:
    """A checker driven in the run's event order, one row for each event."""

    def __init__(self):
        self.checker = mxu.Checker(interval=1)
        self.rows = []
        self.case = 0

    def row(self, kind, number, mask=0):
        tile, lane = self.checker.rotation(number)
        self.rows.append([kind, self.case, number, tile, lane,
                          self.checker.skipped, mask, mask, mask])

    def loop(self):
        sample = self.checker.start_loop()
        if sample is None:
            self.row(SKIP, self.checker.number)
        else:
            self.row(CAPTURE, sample.number)
        return sample

    def inject(self, bit=0):
        self.checker.inject(bit)

    def compare(self, sample):
        # an empty record takes the replayed result, which is the inversion itself
        self.checker.clear()
        matched = self.checker.compare(sample, 0, 0)
        self.row(COMPARE, sample.number, 0 if matched else self.checker.first_fault[4])


def branches(run, trial):
    """Runs trial(copy, order) for each order; the rows may differ only in inversion."""
    start = len(run.rows)
    results = []
    for order in ORDERS:
        branch = copy.deepcopy(run)
        trial(branch, order)
        results.append(branch)

    first = results[0]
    for branch in results[1:]:
        assert len(branch.rows) == len(first.rows)
        assert branch.checker.number == first.checker.number
        assert branch.checker.skipped == first.checker.skipped
        assert branch.checker.busy == first.checker.busy
        assert branch.checker.armed == first.checker.armed
        for ours, theirs in zip(first.rows[start:], branch.rows[start:]):
            assert ours[:6] == theirs[:6]

    for index in range(start, len(first.rows)):
        for order, branch in zip(ORDERS, results):
            first.rows[index][6 + order] = branch.rows[index][6 + order]
    run.checker = first.checker
    run.rows = first.rows


# =============================================================================
# Cases
# =============================================================================

def second_inject(run):
    run.case = SECOND_INJECT
    for held, (first_bit, second_bit) in zip(SECOND_INJECT_HELD, SECOND_INJECT_BITS):
        if not held:
            run.inject(first_bit)
            run.inject(second_bit)
        first = run.loop()
        if held:
            run.inject(first_bit)
            run.inject(second_bit)
        run.compare(first)
        run.compare(run.loop())


def inject_on_compare(run):
    run.case = INJECT_ON_COMPARE

    def trial(branch, order, earlier, bit):
        if earlier:
            branch.inject(EARLIER_BIT)
        first = branch.loop()

        # a compare on the arming edge uses the arming in force before it,
        # and the arming then brings its own bit to the next compare
        if order == AFTER:
            branch.inject(bit)
            branch.compare(first)
        else:
            branch.compare(first)
            branch.inject(bit)
        branch.compare(branch.loop())

    for earlier in INJECT_EARLIER:
        for _, bit in zip(INJECT_OFFSETS, AIMED_BITS):
            branches(run, lambda branch, order: trial(branch, order, earlier, bit))


def skip_keeps_pair(run):
    run.case = SKIP_KEEPS_PAIR
    for skips in SKIP_COUNTS:
        first = run.loop()
        second = run.loop()
        for _ in range(skips):
            assert run.loop() is None
        run.compare(first)
        run.compare(second)
        run.inject()
        run.compare(run.loop())


def opportunity_on_compare(run):
    run.case = OPPORTUNITY_ON_COMPARE
    for offset in OPPORTUNITY_OFFSETS:
        first = run.loop()
        second = run.loop()

        # an opportunity on the compare edge still sees the buffer busy
        if offset <= 0:
            third = run.loop()
            run.compare(first)
        else:
            run.compare(first)
            third = run.loop()
        run.compare(second)
        if third is not None:
            run.compare(third)

    # the sample numbers left after the sweep
    run.inject()
    run.compare(run.loop())


# =============================================================================
# Output
# =============================================================================

def render():
    run = Run()
    second_inject(run)
    inject_on_compare(run)
    skip_keeps_pair(run)
    opportunity_on_compare(run)

    lines = [
        "// generated by tests/checker_races_model.py from model/mxu_model.py, do not edit",
        "// kind case sample tile lane skipped, inverted bits of a compare before, on and after the arming",
    ]
    for row in run.rows:
        lines.append("{:x} {:x} {:02x} {:x} {:x} {:02x} {:x} {:x} {:x}".format(*row))
    lines.append("{:x} 0 00 0 0 00 0 0 0".format(END))
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    OUTPUT.write_text(render())
