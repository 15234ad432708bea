=====================================================
013 Whole make signoff with the new clock-pin drivers
=====================================================

1 Run
-----

``make signoff`` in a clean clone of commit e76247e with an empty build
folder, started 15:14. The clone was moved forward twice while it ran, each
time to commits that change nothing that had already run: to a26c2f8 at 15:25
(during the tile's detailed route; only flow/ganymede_mxu/clock_leaves.tcl,
first read at the top's tree) and to 613b3c8 at 16:22 (during the top's global
route; the top's view script and config, the shared view edit, which writes
the tile's views byte for byte as before, docs, the clock target check and
runs). The top's flow and its routed repair ran at 10 threads.

The tile's flow to views took 24 minutes. Its netlist is identical to run
009's (same checksum), and its views are those written from run 009's
database by the new view script. The tile's sign-off run beside the top's flow
ended SIGNOFF PASS (28 passed), and so did a run with ``--record`` and then a
run with ``--release`` on the same build.

The top's routed repair (``top-eco``) did not converge and was stopped, so the
``make`` target did not finish. The top was then finished from its detailed
route without the repair (``make top-final top-views``), and its sign-off run
(``--record``) and the project's checks ran by hand on that build. These
figures are therefore not those of a finished ``make signoff``.

=====================  ==========  =====================================================
Stage                  Time        Result
=====================  ==========  =====================================================
tile to views          24 min      netlist as run 009, views at 60 ps input transition
top global placement   18 min      4,146 buffers on 3,684 tile-input slew misses,
                                   89,889 um2
top tree               5 min 11 s  setup +0.1 ps after repair, 6,337 hold buffers,
                                   674 chain buffers; 474 leaf nets, 18 parts split
                                   off, 93 drivers moved
top global route       33 min 10   17.27% usage, no overflow, 287 slew buffers; setup
                       s           -63.3 ps on 13 endpoints (clock-gate enables,
                                   global-route estimate); 1,065 hold buffers
top detailed route     39 min 58   0 violations, 1,397,498 um, 468,736 vias, peak
                       s           24.0 GB
top routed repair      110 min,    stopped, see section 3
                       stopped
top finish and views   16 min      53,013 cells, 90,773 um2
=====================  ==========  =====================================================

The routed top (flow/layout_image.py on its 6_final.def):

.. image:: 013-top-routed.png

2 Results
---------

The flow's final report on the detailed route::

    wns max -52.87        (u_tile[15].u_tile/in_feat[245])
    tns max -2595.06
    hold ws -10.71 ps, 20 violations; max slew 483 pins over
    IR drop 15.0 mV VDD (2.14%), 12.0 mV VSS (1.72%), from the bump map

The clock report (``make clock-report-top``) against run 011 follows.

=================================  ==================  ==================
Figure                             Run 011             Run 013
=================================  ==================  ==================
``clk`` registers, slow            573.2 to 619.0 ps   581.8 to 654.7 ps
mean insertion delay, slow         594.1 ps            616.3 ps
tile pins, slow                    366.8 to 391.8 ps   379.0 to 423.1 ps
window of both levels, slow        59.1 ps             81.8 ps
window of both levels, fast        50.2 ps             65.9 ps
clock-pin slew, TT (sign-off)      115.6 ps, 34 over   within 60 ps
hold buffers (tree, route)         8,191               7,402
=================================  ==================  ==================

Every clock pin now meets the slew limit, but the top's own registers spread
72.9 ps at the slow corner (45.8 ps in run 011). The balance evens out the
branches at the taps only. Splitting a leaf net and moving its driver change
that leaf's latency after the tree builder balanced the leaves among
themselves, and the buffers beside the tiles' pins sit at the end of 57 um of
tap wire, which spread the tiles' pins over 44.1 ps. The next step balances
at the leaves, after the split.

Flat timing (both routed netlists, each SPEF) now agrees with the top's own
run: func slow -52.7 ps on 241 endpoints (tile 15's input line register, fed
from rank A), hold -9.8 ps at the fast corner on 16 endpoints, against -52.9
and -9.8 ps in the flow's report. In run 011 the two read -118.5 ps and
-6.7 ps on the tile reset input. Scan shift PASS at both levels (2 and 10
chains, 30,610 flip-flops), four-state PASS, port-to-tap PASS, the final
SLVT, tile, top and supply checks PASS.

3 Routed repair
---------------

The repair on the routed extraction found 483 slew misses (the tiles' inputs
against the new 60 ps limit, which the global-route estimate had read as
met), setup -59.7 ps on 330 endpoints and hold -9.8 ps. It inserted 893
buffers for slew and 848 hold buffers, and changed 7,415 cells in all, so
13,283 nets were routed again. The router's passes::

    attempt 1: 39,078 violations, then 2,975; DRT-1231 on
               u_checker.capture_line[79]$_DFF_P_/SE in the third pass
    attempt 2: 41,435, 5,329, 4,681, 2,880, 2,708, 2,604, 2,570, 2,555,
               2,474, 2,474, 2,453, 2,440 (twelfth pass)

It was stopped at the twelfth pass of the second attempt, after 110 minutes.
On run 009's database the same stage changed about 1,400 cells and converged.
The repair has to be small for the router to converge, so the tile inputs'
slew must be met before the detailed route on estimates that read as the
extraction does (flow/ganymede_mxu/wire_rc.tcl matches long nets within 3%),
not left to the repair.

4 Sign-off
----------

``signoff run signoff/ganymede_mxu.toml --record -j 9`` on the finished top,
at 613b3c8, took 62 minutes (drc 2,117 s) and ended SIGNOFF FAIL: 26 checks
passed, slack and electrical are open on their pending rows, and clocks failed
only because its pending row had nothing left to cover::

    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row ganymede_mxu:clocks:*: remove the row
    slack  setup/func/SS  -0.052873 ns, u_sequencer.tile_feat[245]$_DFF_P_/QN to u_tile[15].u_tile/in_feat[245]; 168 of 13130 endpoints miss
    slack  hold/func/FF   -0.009793 ns, u_sequencer.tile_wgt[17]$_DFF_P_/QN to u_sequencer.tile_wgt[193]$_DFF_P_/SI; 16 of 13107 endpoints miss
    electrical slew/func/SS  483 pins over; worst u_tile[1].u_tile/in_feat[160] 0.6633 ns (at most 0.06)
    PASS  ir  drc  lvs  equiv  rtl  macros  routing  goals  gatesim

The row was removed after the run. The run's figures are in runs/signoff.csv
(setup -52.9 ps, hold -9.8 ps, 231.6 mW, 26,866 timed endpoints). The tile's
``--record`` and ``--release`` runs passed. The top's ``--release`` run was
not made, since the top is not signed off and a release run compares with the
record, which takes a run of its own.

5 Not run or open
-----------------

- ``make signoff`` did not finish, because the routed repair was stopped.
- The top's clock window (81.8 ps slow, 65.9 ps fast) is worse than run
  011's, see section 2.
- The top's setup and hold misses and the tile input slew are those of the
  detailed route without repair.
