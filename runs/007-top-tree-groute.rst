=========================================
007 Top clock tree and global route tries
=========================================

1 Run
-----

The placed top of run 006 was taken through ``make top-cts`` and
``make top-grt`` three times, and once more from a floorplan with wider SRAM
pin channels. Each clock
tree was judged from the flow's repair log and from latencies and hold paths
read in a separate OpenROAD session on the database that the tree step wrote.
None of these runs reached detailed routing, because none had both timing
nearly met and a clean global route.

2 Findings
----------

Tree 1 (commit 10a3204). The repair after the tree stopped at a setup miss of
-219.7 ps on the pair ranks' clock-gate enable, which is the OR of eight tiles'
valids, and hold repair ran out of buffers::

    final | ... | -219.622 | ... | u_result_merge.g_pair\[0\].pair_gate.icg/ENA
    [ERROR RSZ-0060] Max buffer count reached.      (6,813 hold buffers, -96.7 ps left)

The pair ranks were ungated. The latencies showed that the tree builder hangs
each clock gate at the level of the macro sinks, so gated registers came 17 to
57 ps before the median of the ungated ones. flow/ganymede_mxu/balance_gates.tcl
now adds buffers ahead of such gates (23 buffers).

Tree 2 (commit 8f2584c, hold buffer limit at 80%). Setup ended at -123.0 ps on
1,031 endpoints, the worst at the tiles' ``rst_n``, and hold took 16,325
buffers. Global route did not converge: after 12 extra iterations it still
reported overflow, all of it over the SRAM bay between x = 600 and 700 um,
where the two 12 um pin channels carry about 530 SRAM pins each::

    violation type: Horizontal congestion
        srcs: net:u_checker.read_weights\[17\] net:u_checker.read_weights\[26\] ...
        comment: capacity:6 usage:8 overflow:2

Tree 3 (same placement, tiles balanced as well). The tiles' clock pins were
62 to 95 ps early against their own tree depth from the slow view (193 ps), so
balance_gates.tcl now delays each tile's pin too (48 buffers). Setup then ended
at -36.4 ps on 2 endpoints. Hold repair stopped with 3,765 endpoints left
(-70.4 ps worst, -32.5 ns total). At the fast corner the port rank is clocked
96 ps after the register that ``at_mean_arrival`` takes as reference, and the
scan path from rank A into the port rank crosses 113 ps of skew::

    u_result_merge.res_data[236]$_SDFF_PN0_/CLK   466.4   (reference of the input delay)
    u_sequencer.port_feat[20]$_DFF_P_/CLK          562.8   hold -29.4 ps from feat_data[20]
    u_sequencer.tile_feat[47]$_DFF_P_/CLK          448.2   to port_feat[48]/SI, hold -70.2 ps

Tree 4 (30 um pin channels, leaf clusters of at most 16 registers within
30 um). With the stock clusters the port rank's leaf buffers had driven so
much that they came 40 ps after the other leaves (107 ps against 66 ps at the
fast corner). With small clusters the tree ended at -86.2 ps of setup on 3
endpoints and -85.0 ps of hold on a few (-344.8 ps total) after 1,690 hold
buffers, a tenth of tree 2's. Global route still overflowed over the bay, now
between x = 600 and 700 um, and the widened channels did not relieve it: the
tiles of columns 6 and 7 face the bay, so their broadcast has to come down to
their pins through the 4 um strips above and below the SRAMs::

    congestion-5.rpt: 10,458 gcells with overflow, 16,690 in total, all with x from 600 to 700 um

The routing strips above and below the SRAMs are therefore widened from 4 to
13 um, which makes the spine 114 um tall and the die 748.1 x 237.1 um.

Tree 5 (114 um spine). The placement read -81.0 ps (``hrdata`` and the tiles'
``rst_n``). After the tree, setup stood at -28.5 ps on 77 endpoints and hold at
-39.0 ps (-183.7 ps total). Global route converged with no overflow after 17
extra iterations::

    Total         14208575       2342766           16.49%             0 /  0 /  0

With global-route parasitics, the repair that follows found 1,073 endpoints
short, the worst -464.2 ps at tile 15's inputs. Rank A had been placed at the
west end beside the port rank, about 700 um from column 7, and the routes to
columns 6 and 7 detour round the bay. Rank A's registers are now moved to a
30 um band at the middle of the array after global placement, as the plan
draws it (flow/ganymede_mxu/post_global_place.tcl).

Tree 6 (commit 3761af0). Moving rank A after global placement left its
inverters and the placer's buffers at the west end (-341.3 ps), so rank A and
the output rank are now held in place before global placement and freed after
it. The placement read -68.8 ps with ideal clocks, which count the tiles' inner
tree (171 ps) against every path into a tile. After the tree, setup stood at
-17.5 ps on 8 endpoints, and hold met its 10 ps margin with 3,866 buffers.
Global route converged after 3 extra iterations with no overflow, and the
repair that follows it ended at -57.5 ps on 237 endpoints, the worst at a
weight port into the port rank::

    final | 628 | 1335 | 160 | 1 | 24 | -0.0% | -57.526 | -19527.8 | -3662.9 | 237 | u_sequencer.port_wgt\[318\]$_DFF_P_/D

The hold repair at global route then added 1,859 buffers, and setup fell to
-254.0 ps, all of it at the port rank (a slow-corner session on 5_1_grt.odb
with global-route parasitics)::

    VIOL   -254.0   115 u_sequencer.port_feat[*]$_DFF_P_/D
    VIOL    -57.5   175 u_sequencer.port_wgt[*]$_DFF_P_/D
    VIOL    -24.0     2 u_tile[*].u_tile/in_feat[*]

The feature path showed the causes: the tree is about 1 ns deep at the slow
corner, 285 ps of it in four buffers between the clock pin and the tree's root;
the placer left the port rank up to 280 ps of wire from its pins; and the port
rank was clocked 156 ps before the register that the input delay counts from,
which the hold buffers then had to make up at the fast corner. Detailed routing
was therefore not started. The port rank is now held beside its pins through
global placement as well.

Tree 7 (commit dcbe50a, the port rank held beside its pins as well). The
placement read -47.9 ps with ideal clocks. After the tree, setup stood at
-27.0 ps on 2 endpoints, and hold met its margin with 12,869 buffers. Global
route had no overflow, and after its repairs setup stood at -140.5 ps on 21
endpoints (-832 ps total) with hold met. The port rank is no longer among the
misses::

    VIOL   -131.2    11 u_result_merge.g_pair[*].data_q[*]$_DFF_P_/D
    VIOL    -67.3     1 u_sequencer.rank_gate.icg/ENA
    VIOL    -38.3     5 u_checker.spare_lane.product[*][*]$_DFF_P_/D
    VIOL    -36.8     3 hrdata[*]
    VIOL    -31.8     1 u_tile[*].u_tile/in_last

The pair ranks now lose the time that the tiles' delayed clock pins give the
paths into the tiles, and rank A's clock gate takes its enable from the port
rank at the west end. Detailed routing was not started at this stop.

3 Decisions
-----------

- The pin channels of the SRAM bay are widened from 12 to 30 um, and the
  routing strips above and below the SRAMs from 4 to 13 um.
- The top's leaf clusters are limited to 16 registers within 30 um.
- Rank A is held in the middle of the array, and the port and output ranks
  beside their pins, through global placement.
- Port registers must be clocked within 30 ps of the mean arrival, which the
  tree builder does not do; balancing them is the next step after the
  shallower tree.
- Clock gates and tiles are balanced after the tree by project script.
- The register tree itself is not balanced well enough: the port rank, next to
  the clock pin, ends up among the latest registers. The top's tree, about
  800 ps deep at the slow corner, also makes the 5% derates cost about 80 ps at
  every port and SRAM input. A shallower tree built along the spine, with the
  port rank on an early branch, is the next step. It is not done.

4 Results
---------

==========  ===========  ==============  ================  =========================
Tree        Setup (ps)   Hold (ps)       Hold buffers      Global route
==========  ===========  ==============  ================  =========================
1           -219.6       -96.7           6,813 (limit)     not run
2           -123.0       +10.0 (margin)  16,325            overflow over the SRAM bay
3           -36.4        -70.4           4 (stopped)       not run
4           -86.2        -85.0           1,690             overflow over the SRAM bay
5           -28.5        -39.0           2                 no overflow, -464.2 ps after
6           -17.5        +10.0 (margin)  3,866 + 1,859     no overflow, -254.0 ps after
7           -27.0        +10.0 (margin)  12,869 + 434      no overflow, -140.5 ps after
==========  ===========  ==============  ================  =========================

Figures are the flow's repair log at the end of each step (slow setup, fast
hold, placement parasitics).
