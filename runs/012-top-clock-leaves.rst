=================================================
012 Clock pins on short wires, tile input limit
=================================================

1 Causes
--------

Run 011's sign-off run left 34 clock pins over the 60 ps limit at TT. Timing
the sign-off's own SPEF again (OpenSTA, TT) showed three kinds of net, each a
strong driver at the end of a long resistive wire::

    clk_tile_7_out          BUFx24 at the tap, two tile pins 57 um away     79.8 ps, 77.6 ps
    clknet_3_6_0_..._7_1    BUFx24 43 um from its 9 registers                83.2 ps
    clknet_3_2_0_..._7_4    BUFx24 50 um from 6 registers and an SRAM       115.6 ps (SRAM 94.7 ps)

The tree builder had left the last buffer of a cluster across an SRAM from its
registers, and the SRAM's 25 fF clock pin had been hung on that leaf after the
tree. The same SPEF gave 3,712 of the 4,848 tile input pins more than 150 ps
of slew at the slow corner (1.2 ns on the broadcast, 1.8 ns on the scan hops
between tiles). The tile's views carry scalar setup and hold times taken with
no input transition, which is why flat timing read -118.5 ps on a tile reset
input whose input buffer took 287 ps, while the top's own run passed it.

2 Fixes
-------

- A buffer beside each tile's clock pin in place of one at the tap for two
  tiles (flow/ganymede_mxu/clock_trunk.tcl).
- A driver of its own for each SRAM, the same BUFx24 on the same feed as the
  nearest register leaf's last driver (post_cts.tcl).
- Last-level clock nets split where their pins spread over 40 um, and their
  drivers moved to the load-weighted centre of their pins when more than
  10 um away, before the balance (clock_leaves.tcl).
- The tile's views written at a 60 ps input transition, with
  ``max_transition`` 60 ps on every input but ``clk`` (flow/mxu_tile/abstract.tcl).
  ``rst_n`` setup in the slow view went from 141.7 to 163.3 ps.

3 Trials on run 011's floorplan
-------------------------------

Each trial restarted from a stage of run 011's database (worktree build, 4 to
8 threads) and was judged by the tree's estimate (placement parasitics,
``set_wire_rc -clock -layer M5``) at each corner in a session of its own.

==================================  ==================================================
Trial                               Result
==================================  ==================================================
a: tree on run 011's placement,     65 leaf drivers moved (up to 66.4 um); clock pins
tile and SRAM drivers, moves        over 60 ps at SS 0 (run 011's tree by the same
                                    probe: 38, worst 127.4 ps); worst 57.8 ps
a2: tile depth taken as the middle  withdrawn: run 011's routed report had the tiles'
of the view's span (193 ps)         registers 8 to 13 ps after the top's already, and
                                    the view's shortest latency counts clock gates
b: global route of trial a with     repair of the tile input nets took 35 min for
the limited views                   12,000 of 36,000 nets (2,510 buffers) and was
                                    stopped: the limit must be met at placement
c: placement from run 011's         4,129 buffers on 3,658 slew misses, 89,877 um2;
floorplan with the limited views    tree: 10 clock pins over 60 ps at SS, worst 113 ps
                                    (a leaf cluster 88 um wide, and an inverter dummy
                                    load not taken for one)
d: tree of c with the split and     worst clock pin 31.1 ps at SS, 24.7 ps fast;
any dummy load recognised           setup 0 after repair, 5,778 hold buffers
e: global route of d                17.26% usage, no overflow, 230 slew buffers;
                                    setup -78.6 ps on 24 endpoints (clock-gate
                                    enables, global-route estimate); 1,903 hold
                                    buffers; 90,781 um2
==================================  ==================================================

At the tree of trial d the ``clk`` registers spread 625.4 to 670.0 ps at the
slow corner and the tiles' registers (pins and view latency) 594.8 to
655.5 ps; run 011's tree read 652.8 to 691.7 and 607.4 to 667.4 ps by the same
probe, and its routed window was 59.1 ps.

4 Routed repair on run 011
--------------------------

``top-eco`` was started on run 011's routed database to measure the stage on
the new build. Repair inserted 255 buffers for slew and 959 hold buffers at
the 35 ps margin. The router's first pass ended with 21,289 violations
(25 min, 6 threads), the next with 1,514; the third stopped on DRT-1231
(``u_result_merge.g_pair[1].data_q[3]$_DFF_P_/SE`` without an access point)
and the stage started the route again after destroying that net's wires. It
was stopped there, after 76 minutes, to leave the memory to the whole run.
Nothing from it is used.

5 Not checked
-------------

The trials were not routed in detail and not signed off. The clock slew
figures above are the flow's placement estimate, which read 127.4 ps where
the routed sign-off extraction read 115.6 ps at TT on the same pin.
