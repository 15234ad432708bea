=====================================================
008 First routed top, its sign-off run and the fixes
=====================================================

1 Run
-----

Tree 7 of run 007 (flow of commit dcbe50a, global route with no overflow and
-140.5 ps left) was taken through detailed routing, finishing, views and a
whole ``signoff run`` as a trial of the steps after global route, none of
which the top had run before. Its layout is not the one that the README's
table gives: the fixes below changed the floorplan, and the whole
``make signoff`` of run 009 was started after them.

==========================================  =====================================
Step                                        Result
==========================================  =====================================
``make top-route`` (6 threads)              54 min 54 s, peak 22 GB, 64 iterations
Router violations left                      1 (M4 spacing, see 2.1)
Wire length, vias                           1,383,171 um, 392,855
``make top-final``                          stopped in the final report, PSM-0069
GDS merge                                   stopped: no layout for ``mxu_tile``
``make top-views`` (after the GDS fix)      three Liberty views, LEF, netlist,
                                            SPEF, SDC in 75 s
``signoff run`` (-j 6, trial folder)        SIGNOFF FAIL, see 2.3
==========================================  =====================================

The routed trial, each unit in colour (flow/layout_image.py on 6_final.def):

.. image:: 008-top-routed-trial.png

2 Findings
----------

2.1 Floorplan
~~~~~~~~~~~~~

The final report's grid check stopped on the two 256x32 SRAMs::

    [WARNING PSM-0039] Unconnected instance u_checker.g_buffer\[0\].weight.ram/VSS ...
    [ERROR PSM-0069] Check connectivity failed on VSS.

The SRAMs are 8.36 um wide, under the 10.8 um pitch of each supply's M9
stripes. At x = 599.824 um the VSS stripes fell at 598.224 and 609.024 um, so
none lay over them, and the SRAM grid, which joins M6 to M9 only under a
stripe, left their VSS unconnected. The pair now moves west to the next stripe
edge (x = 597.726 um), and flow/ganymede_mxu/post_pdn.tcl stops the floorplan
when an SRAM lacks a whole M9 stripe of either supply; it fails on the old
floorplan and passes on the new one (commit 4d8969b).

The one router violation was M4 spacing between the upper weight SRAM's
``rd_out[0]`` and the abutted lower SRAM, at (608.168, 118.560) um. The lower
SRAM now stands 0.96 um (20 M4 tracks) lower (commit 3c2b4a1).

The top's GDS merge found no layout for ``mxu_tile``: ADDITIONAL_GDS was unset
(commit 4138ac4).

2.2 Placement ideas that failed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three changes for run 007's misses were judged at the tree and at global
route, from the floorplan of tree 7, and dropped:

- Pair ranks held in the spine midway between the two tiles that feed each
  bit. Global route did not converge: 624 overflow after 30 extra iterations,
  all in one column of gcells at x = 8.55 to 9.12 um beside the port rank
  (horizontal layers, capacity 11 to 22, usage up to 5 over). Demand grew by
  12% (2,707,012 against 2,425,203), since 512 pair-rank outputs now cross to
  the east edge.
- Clock nets held to M4 to M7 at global route (``set_routing_layers -clock``),
  so that they match the M5 wire model of the tree. On tree 7's own placement
  the global route and its repair gave exactly the same demand (2,425,203)
  and slack (-140.454 ps), so the setting had no effect there, and the pair
  ranks, not the clock layers, caused the overflow above.
- The AHB register file held in the spine under its pins. After the tree the
  checker's report gate, whose enable comes from the register file, missed by
  797 ps (``clone_1_u_checker.report_gate.icg/ENA``), so the register file
  must stay near the checker.

2.3 The trial's sign-off run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lines from ``signoff run signoff/ganymede_mxu.toml`` on the trial (checks that
passed: lock, size, structure, design, placement, crossings, parasitics,
corners, coverage, bench, power, constrained, exceptions, sdc, gatesim,
mutants)::

    FAIL  grid     connected/VSS: 136 pins and shapes are cut off: u_checker.g_buffer[1].weight.ram/VSS ...
    FAIL  slack    setup/func/SS: -1.9586 ns, scan_en to u_ahb_regs.event_sync.q[11]$_DFF_P_/SE; 3866 of 16960 endpoints miss
                   hold/func/FF: -0.036079 ns, u_sequencer.tile_feat[11]$_DFF_P_/QN to u_result_merge.g_pair[0].data_q[245]$_DFF_P_/SI; 103 miss
                   hold/shift/FF: the same paths
    FAIL  electrical  slew/func/SS: 220 pins over; worst place28938/A 0.8746 ns (at most 0.32)
    FAIL  equiv    macros: 32 of 5538 macro inputs differ from the synthesised netlist: u_tile[9].u_tile/scan_in[0] ...
    FAIL  rtl      registers: 16 of 3811 registers' next states are undecided, with differences elsewhere: u_checker.spare_lane.sum[10] ...
    FAIL  clocks   port_skew/func/SS/clk: 0.11463 ns (at most 0.04717), u_result_merge.g_pair[0].data_q[131]$_DFF_P_/CLK at 0.8067, mean 0.692
                   slew/func/TT: 235.8 ps (at most 60), u_checker.g_drained[1].slot[0]$_DFFE_PP_/CLK; 62 of 3810 pins over
    FAIL  ir       drop/VDD: 5.2579 % (at most 2.5), 36.8 mV at u_checker.g_buffer[0].weight.ram
    FAIL  macros, lvs   the weight SRAMs' VSS (2.1)
    FAIL  routing  rules/Metal_Spacing/M4: 1 (2.1)
    FAIL  drc      rule/M6.W.2: 938 of 'Max. vertical width of M6 : 640nm' at (678.52, 138.08) ...
                   rule/M7.W.2: 287 of 'Max. horizontal width of M7 : 640nm' at (10.42, 59.34) ...
                   rule/V7.M7.EN.1: 146 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

The whole run took 53 min 10 s on 6 jobs, of which drc took 53 min.

What follows from them:

- The functional SDC timed the scan enable at the core period. It now holds
  ``scan_en`` and ``scan_in`` at 0 (commit d5f48fe); on the same layout
  ``slack`` then read -31.5 ps on 13 endpoints at SS (the checker's head taps,
  ``u_checker.g_tap[3].g_byte[0].position_q[0]`` to ``head_taps[11]``), and
  sdc, exceptions and constrained passed.
- The routed parasitics are far kinder than the global route's estimate: the
  pair-rank paths that missed by 131 ps at global route pass.
- The slew misses are long nets that detour round the SRAM bay, such as the
  broadcast into tiles 11 and 13 that place28938 repeats inside the bay, and
  the hold misses are chain hops from rank A into the pair ranks. Both call
  for repair on the routed database (section 3).
- ``equiv``: [[inserted]] ``ports`` takes only the top's ports, so the tiles'
  ``scan_in`` pins, which the stitching joins to the chains, count as changed
  macro inputs. This stands in signoff/pending as a tool row.
- ``rtl``: the spare lane's sum registers were left undecided by the proof.
- The IR drop peaks at the weight SRAM that was cut off from VSS.
- ``drc``: the grid's M5 to M8 via stacks land 1.6 um pads on M6 and M7,
  over the 640 nm width limit of those layers where they merge with the
  straps. The grid needs M7 straps of its own (0.544 um) with M6 to M7 and
  M7 to M8 connections in place of the M5 to M8 stack; that changes the
  floorplan and is not in run 009.

3 Repair on the routed database
-------------------------------

flow/ganymede_mxu/eco.tcl extracts the routed database (OpenRCX, the flow's
rules), repairs slew, setup (5 ps margin) and hold (10 ps margin) against those
parasitics, legalizes only new and resized cells, destroys the wires of every
net whose pins changed, and routes again. On the trial it read the same
figures as sign-off before repair (setup -31.5 ps, hold -36.1 ps), resized 24
and added 143 buffers for 218 slew misses, resized 27 cells for setup and
added 447 hold buffers: 641 cells new or resized, 1,226 nets routed again.

Its detailed route did not converge and was stopped: the router assigned
tracks to every net again (163,262 vertical wires, as in the first route) and
counted 215,324 violations at 10% and 1,293,353 at 50% of its first
iteration, 16 minutes in, at 22 GB. The old wires and the new guides clashed,
so the stage is not in the flow's chain. Its next form destroys every signal
wire and routes again from the incremental guides, which costs a whole
detailed route (about 55 minutes here).
