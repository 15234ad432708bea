============================================================
024 Counter reads on growth: CHECKS and SKIPPED
============================================================

The interface's row for a counter read on the edge on which the counter grows
was reached for MISMATCHES only, whose growth the rise of ``fault`` marks at
the port (run 022). The top bench's ``bus_races`` run now also reads CHECKS
and SKIPPED back to back across the edge on which each grows. No port shows
those edges, so each trial is judged against the event timing of Interface,
section 9.2 (counted on ``hclk`` edge h + 2), with idle cycles placing each
event at least 100 ps from an ``hclk`` edge. The run fails when either
counter has no judged trial. Two deliberate faults return the new value on
the edge of growth, one for each counter.

The sign-off command ran the function checks on the bench of commit e8dbc8c
with the netlists of release 1.2 (run 023)::

    signoff run signoff/ganymede_mxu.toml --only design,bench,gatesim,coverage,mutants,faults \
        -D results=.../rel6/ganymede_mxu/results/asap7/ganymede_mxu/base -D views=.../rel6/views/mxu_tile -j 4

    PASS  design       14 of 14 items passed, 35 s
    PASS  coverage     3 of 3 items passed, 283 s
    PASS  bench        16 of 16 items passed, 285 s
    PASS  gatesim      24 of 24 items passed, 356 s
    PASS  mutants      2 of 2 items passed, 666 s
    PASS  faults       16 of 16 items passed, 583 s

The new faults were caught by their own run::

    counter_read_on_growth_checks   caught by bench:run/test=bus_races,seed=11: BENCH FAIL CHECKS read ending on hclk edge 1515, growth due on 1515, ...
    counter_read_on_growth_skipped  caught by bench:run/test=bus_races,seed=11: BENCH FAIL SKIPPED read ending on hclk edge 1692, growth due on 1692, ...

The table compares the cases of ``bus_races`` with run 022.

==============================  =======  =======
Case                            022      024
==============================  =======  =======
read_after_apply                2        2
apply_in_reset_window           4        4
command_after_hresetn           5        5
inject_across_core_reset        8        8
inject_across_fabric_reset      11       11
counter_read_on_growth          4        8
==============================  =======  =======

The cases of ``checker_races`` were reached as in run 022. The bench's twelve
runs took 2.8 s of simulation together. Coverage stayed at 100% of 492 lines
and 202 branches, and mutants at 30 of 30 and 20 of 20.

Not run here: the layout checks, which this change cannot reach, since no
file of rtl/, constraints/ or flow/ changed.
