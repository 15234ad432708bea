============================================================
020 Make signoff with the clock feeds: the window met
============================================================

``make signoff`` ran in a clean checkout of 88133b7, with an empty build
folder, from 15:16:59. The tile, the top's placement, tree, global route and
detailed route ran as the chain gives them. The routed repair then stopped on
its first repair command, and the chain was continued by hand from that stage
at 9a965eb, which changes only the routed repair (section 2), at 17:30:06
(``make top-eco top-final top-views``, then ``make -k signoff-checks``). The
top's build is therefore not one uninterrupted ``make signoff`` of one
commit. A clean run of 9a965eb was started at 17:30 beside it and had not
ended when this record was written.

1 Stages
--------

The stages ran as follows.

=====================  ============  ==================================================
Stage                  Time          Result
=====================  ============  ==================================================
tile to views          about 30 min  SIGNOFF PASS (28 passed), figures as run 017
top global placement   22 min        as run 016
top tree               8 min         112 feeds at 8 taps, balance target 639.3 ps, 700
                                     chain buffers, 5,837 hold buffers
top global route       22 min        20.02% usage, no overflow; setup +1.4 ps, hold
                                     +9.4 ps after repair, 165 hold buffers
top detailed route     39 min        0 violations (13,649, 1,648, 927, 14, 1, 1, 0);
                                     the routed database equals run 019's byte for byte
routed repair (88133b7) stopped      ``[ERROR EST-0104] inconsistent parasitics state``
                                     at repair_design, after the rebalance
routed repair (9a965eb) 46 min       section 2; its route from guides 0 violations
                                     (14,420, 1,658, 885, 13, 0)
flavour swaps          1 min         1 flip-flop to RVT for hold
finish and views       15 min        58,580 cells, 91,600 um2
top sign-off and       75 min        SIGNOFF PASS, 30 checks passed (record 17 of 17);
project checks                       every project check PASS (section 3)
=====================  ============  ==================================================

The times from the tile to the detailed route overlap the route of run 019
and the first hour of the clean run, so they are not clean figures.

The routed top (flow/layout_image.py on its 6_final database):

.. image:: 020-top-routed.png

2 Routed repair
---------------

The rebalance changes the database with direct edits (new links, flavour
swaps), which the parasitics estimator sees as invalid nets. The repair that
follows opens an incremental parasitics session and stops on them::

    clock_rebalance: 170 links swapped, window 43.4 ps (649.4 to 692.7), 41.3 ps without the SDC's derate
    eco: rebalanced slew 1 capacitance 0
    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 170 EST-0104

Runs 018 and 019 had tried the rebalance only up to its own figures, without
the repair, so this was not seen before the chain ran. eco.tcl now makes the
placement estimate and reads the extraction again after the rebalance, as it
does at its start. The continued repair::

    eco: before max -14.53 ps at u_tile[0].u_tile/in_feat[127]
    eco: before min -8.32 ps at u_result_merge.g_pair[1].data_q[147]$_DFF_P_/SI
    eco: rebalanced max -15.28 ps at u_tile[0].u_tile/in_feat[127]
    eco: rebalanced min -6.49 ps at u_sequencer.tile_wgt[463]$_DFF_P_/SI
    eco: repaired max 6.68 ps at u_checker.head_taps[3]$_DFF_P_/D
    eco: repaired min 10.05 ps at u_checker.report_sample[17]$_DFF_P_/SI
    eco: 890 cells new or resized, flavour swaps not counted
    eco: 1482 nets with new guides
    eco_vt: 1 cells slowed for hold
    eco_vt: after max 10.06 ps at u_tile[0].u_tile/in_feat[127]
    eco_vt: after min 6.43 ps at u_sequencer.tile_wgt[368]$_DFF_P_/SI

The repair added 213 slew buffers, 21 setup buffers, 15 hold buffers and 432
delay buffers at endpoints behind changed nets. Every mode and corner of the
repair's own checks met.

3 Clock and sign-off
--------------------

The project's clock report on the final database gives the following
(``make clock-report-tile clock-report-top clock-targets``)::

    figure                                value    limit  result  from
    mean clk insertion delay, slow        641.0    700.0  PASS    4490 ganymede_mxu registers
    clk register window, slow              43.0     60.0  PASS    618.2 to 661.2 ps (top 629.4 to 652.6, tiles 618.2 to 661.2)
    clk register window, fast              36.8     45.0  PASS    384.0 to 420.8 ps (top 388.6 to 409.5, tiles 384.0 to 420.8)
    clock_targets: PASS 3 targets met

The slow figure equals run 019's prediction (43.0 ps), and the fast one is
2.0 ps wider than predicted (34.8 ps).

=============================  ==================  ==================
Figure                         run 017             run 020
=============================  ==================  ==================
clk window, slow               115.5 ps            43.0 ps
clk window, fast               96.0 ps             36.8 ps
mean clk insertion, slow       629.3 ps            641.0 ps
top registers, slow            596.9 to 696.3 ps   629.4 to 652.6 ps
tile clock pins, slow          spread 75.4 ps      407.2 to 420.7 ps
port-register skew (sign-off)  19.2 ps             14.5 ps
clock slew (sign-off)          25.9 ps             23.9 ps
setup, func SS (sign-off)      +11.3 ps            +10.1 ps
hold, FF (sign-off)            +6.2 ps             +6.4 ps
power, workload                239.3 mW            240.0 mW
clock power                    12.6 mW             13.5 mW
static IR drop                 1.44%               2.05%
cells                          59,321              58,580
hold buffers                   7,297               6,449
DRC (sign-off)                 pass, 2,496 s       pass, 2,747 s
=============================  ==================  ==================

The hold-buffer count is 5,837 after the tree, 165 at global route, and 447
in the routed repair (15 hold and 432 delay buffers).

Every project check passed: scan shift (10 chains, 31,660 flip-flops, 4,626
cycles, both clock orders), four-state, flat timing in both modes at both
corners (func setup +11.0 ps slow, hold +6.4 ps fast, none unclocked),
port-to-tap, the clock reports and targets, and the final SLVT, tile, top and
supply checks. ``signoff: top build (from eco) exit 0, checks exit 0``.

runs/signoff.csv holds the top's figures of this run, written by ``signoff
run --record`` on the same build with ``--only`` the checks that give them
(design, bench, size, slack, power, routing, exceptions, constrained, sdc,
corners, then placement and structure). The tile's rows are unchanged.

4 Open
------

- The top's build was continued by hand from the routed repair, so the
  figures above come from two commits (88133b7 to the detailed route, 9a965eb
  from the routed repair). A whole ``make signoff`` of 9a965eb was started
  at 17:30 and had not ended.
- Static IR drop rose from 1.44% to 2.05% (limit 2.5%). The worst point of
  both nets is at column 7's tap, among the delay-chain links that now stand
  together at the tap (``clk_delay_1_409_2`` at 699.3, 118.5 um). This was
  read from the sign-off run's voltage map; no change was tried.
- The rebalance is tuned at the slow corner only (review row 69); the fast
  window met with 8.2 ps to spare.
