=================================
006 Top placement and RTL changes
=================================

1 Run
-----

The top was synthesized against the routed tile's views (build/views/mxu_tile),
floorplanned with the tile array and SRAM bay, scan-stitched and placed with
``make top-place``, five times. Each placement was timed at the slow corner in
``func`` with ideal clocks, 5% derates and the setup uncertainty, from the
placed database with placement parasitics. The worst endpoints were grouped
by register to find the causes.

2 Findings and fixes
--------------------

The first placement failed in detailed placement (``DPL-0036``, 545 cells).
The rank regions were inclusive groups, which the detailed placer keeps other
cells out of, and port buffers had been put at the north pins, 60 um from any
row. The regions were replaced by hard blockages over the tile bands.

The second placement read -771.2 ps, all of it from ``scan_en`` to the SE pins
of 3,800 flops. Sign-off holds ``scan_en`` at 0 in ``func``, so the flow's own
SDC (flow/ganymede_mxu/flow.sdc) bounds it at the shift period. Past it, the
checker held the worst paths::

    -443.5    64 u_checker.entry_taps[*]             replay_buffer to the byte select
    -205.1    32 u_checker.spare_lane.product[*][*]   entry select ahead of the multipliers
    -136.2    32 u_checker.capture_weights[*]         sample_number to the 16-way weight select
     -54.3    19 res_data[*]                          output rank left between the pair ranks

The checker was changed (commit 10a3204): registered tap positions for each
buffer with the two buffers' bytes ORed, an ordered step buffer whose head
feeds the spare lane, and a rotating one-hot tile select for the weight
capture. The output rank and its inverter and buffers are now moved beside
their pins after global placement, and each clk chain ends at the east edge
(``scan_out[0]`` had -390.0 ps). Rank A keeps a separate reset copy for the
spine's units, and the tiles' copy drives only the 16 tiles.

A first clock tree then showed the pair ranks' clock gates failing their
gating check by -219.7 ps, because their enable is the OR of eight tiles'
valids. The pair ranks now load every cycle without a gate.

3 Results
---------

The last placement gives these figures (slow corner, ``func``, ideal clocks;
SI pins bounded at the shift period as in the flow after the tree)::

    PLACED -42.31 ps worst, -443.5 ps total
    -42.3    14 hrdata[*]
    -37.6     4 u_checker.head_taps[*]
    -28.9     3 u_tile[*].u_tile/rst_n
    -10.4    23 u_tile[*].u_tile/in_feat[*]

===========  ==========  ==========  ===========  ============
Placement    WNS (ps)    TNS (ps)    Instances    Utilization
===========  ==========  ==========  ===========  ============
2            -771.2      -1443362    31358        55.3%
3            -443.5      -31034
4            -390.0
6            -42.3       -443.5      32963        55.4%
===========  ==========  ==========  ===========  ============

The figure of placement 2 includes the scan enable, and that of placement 4
the scan outputs and the output rank. Utilization counts the spine's cells
and the macros over the core.

.. image:: 006-top-placed.png

The sequencer, with rank A, was placed at the west end beside the port rank
and not in the middle of the spine as the plan draws it, and the control block
near the checker rather than under its north pins. Both still meet the placed
bound here, but the broadcast to column 7 (-10.4 ps) and ``hrdata`` (-42.3 ps)
are the paths that this leaves short.

4 Not checked
-------------

Hold was not judged before the tree. The fast corner was not timed at this
stage.
