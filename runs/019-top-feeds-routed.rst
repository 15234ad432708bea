=====================================================
019 Clock window: the feeds routed, and the rebalance
=====================================================

Run 018 stopped the feeds' detailed route. This run routed the same global
route (run 016's placement with the feeds of flow/ganymede_mxu/clock_feeds.tcl,
tree at 4 threads, commit 1c509a2), then read the routed extraction with the
probes of run 018, one corner a session. The routed repair was not run on
this build; the whole ``make signoff`` of the same flow is run 020.

1 Detailed route
----------------

=========================  ==============================  ==============================
                           run 016                         feeds (this run)
=========================  ==============================  ==============================
detailed route, 10 threads 55 min, 0 violations            41 min 42 s, 0 violations,
                                                           peak 23.4 GB
before repair, slow        setup -9.4 ps, hold -28.3 ps    setup -14.5 ps (tile 0
(extraction)                                               ``in_feat[127]``), hold -8.3 ps
                                                           (result merge pair 1 scan input)
=========================  ==============================  ==============================

The route ran beside the first hour of run 020 (tile build and the top's
placement), so its time is not a clean figure.

2 Branch arrivals, tree estimate against extraction
---------------------------------------------------

Mean register arrival below each of the 112 branches of the core clock, slow
corner, extraction minus the tree stage's placement estimate (the figure that
run 018 found in error on the tap nets):

================  ==========  ==========
branch            run 016     feeds
================  ==========  ==========
clk_leaf_6_0       +55.9 ps     +9.8 ps
clk_leaf_6_1       +16.5        +7.8
clk_leaf_6_2       +64.2        +4.4
clk_leaf_6_3       +66.6        +8.0
clk_tile_0_n       +29.9       -10.9
clk_tile_2_s       +31.3        +0.5
clk_tile_4_n       +28.4       -19.7
all 112           -15.8 to     -19.7 to
                  +66.6        +13.4
================  ==========  ==========

With each branch's long wire a two-pin net from its feed, the spread of the
estimate's error falls from 82 to 33 ps.

3 Window, nominal, as ``clock-targets`` counts it
-------------------------------------------------

Top ``clk`` registers (4,490) and the tiles' clock pins, with the tile's own
register latencies from its clock report (slow 211.0 to 240.5 ps, fast 122.1
to 147.4 ps) added to the pins:

=========================  ==================  ==================  ========
                           slow                fast                limits
=========================  ==================  ==================  ========
run 016, routed            115.5 ps            96.0 ps             60 / 45
feeds, routed              56.1 ps             46.5 ps
                           (regs 596.0-643.6,  (regs 369.3-412.2,
                           pins 384.9-411.5)   pins 247.9-268.4)
feeds, after the routed    43.0 ps             34.8 ps
rebalance (predicted)      (regs 632.4-651.0,  (regs 388.8-412.2,
                           pins 407.4-420.9)   pins 262.1-271.6)
=========================  ==================  ==================  ========

The rebalance (flow/ganymede_mxu/clock_rebalance.tcl, as the routed repair
calls it) on this database: window 58.9 ps as routed with the SDC's derate,
60 links added to the early branches, 170 flavour swaps, predicted 43.4 ps
(41.3 ps without the derate). Setup before repair -16.5 ps on 6 endpoints,
hold -6.5 ps on 9. The prediction reads the new links on the placement
estimate and the rest on the pre-repair extraction; the routed figures come
from run 020's clock report.

Probes: ``make top-probe-clock PROBE_STAGE=cts|pre|rb`` (branch arrivals and
window, flow/ganymede_mxu/probe_branches.tcl) and ``make top-probe-rebalance``
(flow/ganymede_mxu/probe_rebalance.tcl), each with TOP_WORK_HOME set to the
trial's build. Both are investigation probes, not checks; committed with this
record, they gave the figures of stages pre and rb and of the rebalance
again, equal to the digit (stage cts was not run again).

Layout: 019-top-feeds-routed.png (routed database before repair).
