============================================================
022 Bench runs for the requests that meet
============================================================

Fourteen rows of the outcome table (ganymede-mxu Interface, section 9.1)
named no run of the top's testbench. Two new runs now reach every one of
them at the ports. ``bus_races`` holds the six cases on the bus and the
resets, and ``checker_races`` the eight cases of the checker, INJECT, CLEAR
and the first-fault record. The sign-off command allows twelve runs, so the
cases share two runs rather than one each.

A case needs two requests on one edge inside the block, which the ports do
not show. The cycle on which each event acts is therefore stated in the
interface (section 9.2, event timing). The runs log every ``clk`` and
``hclk`` edge that they drive, compute from that table the edge of each
event, aim one request at the other by whole cycles, and sweep the distance
over a few cycles either side. Each trial prints the order that it met and
is judged by it. Where a port shows the edge (``fault`` rising with
MISMATCHES, the reads either side of a CLEAR), the run holds the table to it.
A case whose trials never met as it states fails its run, and a trial whose
two edges lie within 50 ps is counted apart and not judged.

1 What ran
----------

``signoff run signoff/ganymede_mxu.toml --only
design,bench,gatesim,coverage,mutants,faults`` on commit 59277b8, with the
synthesized and final netlists of run 021 (the RTL is unchanged since
release 1.1). Every check passed.

::

    PASS  design       14 of 14 items passed, 16 s
    PASS  bench        16 of 16 items passed, 71 s
    PASS  coverage     3 of 3 items passed, 71 s
    PASS  gatesim      24 of 24 items passed, 129 s
    PASS  mutants      2 of 2 items passed, 247 s
    PASS  faults       14 of 14 items passed, 194 s

The table compares the bench with release 1.1's.

==============================  =====================  ========================
Item                            Release 1.1 (run 021)  Run 022
==============================  =====================  ========================
Runs                            10                     12
Rows of section 9.1 with a run  24 of 38               38 of 38
Simulated time of the RTL runs  2.1 s                  2.1 s
Coverage, lines and branches    100%, 100%             100% of 492, 100% of 202
Mutants, all and control        30 of 30, 20 of 20     30 of 30, 20 of 20
Deliberate faults               none                   14, all caught
==============================  =====================  ========================

2 Cases
-------

Each case counts the trials that reached it, as the runs print them.

==========================  ==============  =======  ==========================================
Case                        Run             Reached  Trials
==========================  ==============  =======  ==========================================
read_after_apply            bus_races       2        STATUS back to back and one cycle apart
apply_in_reset_window       bus_races       4        APPLY from ``h - 1`` to ``h + 3``
command_after_hresetn       bus_races       5        APPLY and INJECT in ``H`` and ``H + 1``
inject_across_core_reset    bus_races       8        armed from ``R - 2`` to ``R + 6``
inject_across_fabric_reset  bus_races       11       ``hresetn`` 1 to 6 reads after INJECT
counter_read_on_growth      bus_races       4        growth aimed at reads 2, 4, 6 and 8
second_inject               checker_races   2        during a held replay and before a loop
inject_on_compare           checker_races   2        compare 1 before, on, 1 after the arming
skip_keeps_pair             checker_races   3        after one and after two skips
opportunity_on_compare      checker_races   1        opportunity from 2 before to 2 after
clear_on_count              checker_races   3        CLEAR from 2 before to 4 after the count
clear_one_apart             checker_races   6        CLEAR 1 before and 1 after
mismatch_record_full        checker_races   3        no CLEAR between two mismatches
mismatch_report_crossing    checker_races   4        second compare 3 inside to 2 outside
==========================  ==============  =======  ==========================================

Two of the sweeps, as ``checker_races`` printed them::

    opportunity_on_compare: offset  idle  first beat  opportunity  compare   order  expected  SKIPPED
    opportunity_on_compare:     -1  2674        2677         2679     2680  before   skipped        1
    opportunity_on_compare:      0  2804        2808         2810     2810      on   skipped        1
    opportunity_on_compare:      1  2936        2941         2943     2942   after  captured        0

    trial distance lead compare count armed valid_fall ack_fall  free compare2  second compare     fault record after
        1       -1    3    6540  2472  6546       6549     2476  6560     6559  inside, 1 before   1     empty
        2        0    7    6716  2539  6723       6726     2542  6735     6735  outside, 0 after   1     sample 26

``checker_races`` also compares every capture, skip and compare with the
reference model, driven through the same event order by
tests/checker_races_model.py into tests/cases/checker_races.mem. A pytest
makes the file again and fails when the committed one differs.

3 Deliberate faults
-------------------

Each case has an RTL patch in tests/cases/faults/ that changes only its
outcome, and a ``[[fault]]`` of the top's configuration. Planted one at a
time, each fails its run and no other (run in copies of the project with
the other eleven runs, before the faults check). The faults check caught
every one, for example::

    counter_read_on_growth  caught by bench:run/test=bus_races,seed=11: BENCH FAIL MISMATCHES read
                            ending on hclk edge 1435, fault rising on 1435, returned 1, expected 0
    opportunity_on_compare  caught by bench:run/test=checker_races,seed=12: BENCH FAIL
                            opportunity_on_compare: SKIPPED grew by 0, expected 1

4 Open and unchecked
--------------------

- The compare, the arming and the opportunity are not seen at the ports.
  The runs check them against each other and against the table, so a change
  that moved two of them by the same number of edges would pass.
- Simulation takes every synchronizer input on the first edge, so the count
  and the report of one mismatch always arrive together, and a CLEAR between
  them is not reached (section 9.3). The path for ambiguous trials ran once
  (one trial of ``mismatch_report_crossing`` at 30 ps).
- ``counter_read_on_growth`` covers MISMATCHES only, the only counter with a
  port that marks its edge.
- The ``inject_across_fabric_reset`` fault is caught only by the trials whose
  reset comes while the core's acknowledge is still high.
- The ``second_inject`` fault also trips one ``inject_on_compare`` trial,
  which is itself a second arming before a compare.
- The gate-level runs used run 021's netlists, which the unchanged RTL
  gives again. The whole sign-off of the release commit is run 023.
