======================================================
009 First whole make signoff of both levels, from clean
======================================================

1 Run
-----

``make signoff`` in a clean clone of commit 3c2b4a1, with an empty build
folder: the tile's flow to GDS and views (8 threads), the top's flow to GDS
and views (6 threads), ``signoff run`` on the tile and then on the top (8
jobs each), and the project's checks. Started 03:08, build finished 05:23,
whole run ended 06:40 (3 h 31 min 39 s) with exit status 2: the top's
sign-off run and flat timing failed, every other step passed, and every
check ran.

The project's checks (scan shift at both levels, four-state, flat timing,
clock reports, port-to-tap) were started from the same clone and build as soon
as the build had finished, beside the two sign-off runs, and ``make signoff``
repeated them after the sign-off runs with the same results (scan shift 2 and
9 chains PASS, four-state PASS, the same flat timing table, clock reports,
port-to-tap PASS).

The top's sign-off run was also made at commit b460b68 on the same build
(``signoff run signoff/ganymede_mxu.toml --record``, out folder
ganymede_mxu_head): that commit changes only the functional SDC (scan_en and
scan_in held at 0, which the flow's SDC frees again, so the layout is
unchanged) and adds signoff/pending. It ended SIGNOFF OPEN in 68 min (6 jobs,
beside the other): 22 checks passed, and equiv, rtl, ir, drc, slack, clocks
and electrical failed only on items that signoff/pending lists. Its figures
are in runs/signoff.csv (setup -98.6 ps, hold -31.5 ps, 224.4 mW, 26,815 timed
endpoints). Its checkout was moved to 9739a96 midway, which changes only the
flat timing script and its test.

==========================================  =========================================
Step                                        Result
==========================================  =========================================
Tile flow to views                          netlist identical to run 005's
Tile ``signoff run``                        SIGNOFF PASS, 27 passed (record matches run 005)
Top global placement (6 threads)            12 min 28 s
Top tree, hold repair                       12,161 hold buffers
Top global route and repair                 26 min 42 s, no overflow, -135.1 ps left
Top detailed route (6 threads)              53 min 22 s, peak 20.4 GB, 0 violations
                                            after 5 iterations
Top wire length, vias                       1,400,246 um, 401,968
Top design area                             90,148 um2, 52% utilization
Top flow's final report                     setup -98.6 ps (TNS -924 ps), IR 1.32%
                                            from the flow's own sources
Top views                                   three Liberty views, LEF, netlist, SPEF, SDC
==========================================  =========================================

The routed top and tile of this run (flow/layout_image.py on each 6_final.def):

.. image:: 009-top-routed.png

.. image:: 009-tile-routed.png

2 Top sign-off run at 3c2b4a1
-----------------------------

The fixes of run 008 took effect: grid, macros, lvs and routing pass, and
the router left no violation. Lines of the run (passed: lock, size,
structure, crossings, placement, design, grid, bench, coverage, parasitics,
corners, power, macros, gatesim, exceptions, constrained, sdc, lvs)::

    FAIL  equiv        macros: 32 of 5538 macro inputs differ from the synthesised netlist: u_tile[9].u_tile/scan_in[0] ...
    FAIL  electrical   slew/func/SS: 250 pins over; worst u_checker.capture_line[4]$_DFF_P_/D 1.321 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -1.911 ns, scan_en to u_ahb_regs.loop_len[19]$_SDFF_PN0_/SE; 3893 of 16960 endpoints miss
                       hold/func/FF: -0.031453 ns, u_sequencer.shadow_dilation2$_SDFF_PN0_/QN to u_sequencer.tile_dilation2$_DFFE_PP_/D; 42 miss
                       hold/shift/SS: -0.014873 ns, u_sequencer.tile_wgt[78]$_DFF_P_/QN to u_result_merge.g_pair[0].data_q[9]$_DFF_P_/SI; 7 miss
    FAIL  rtl          registers: 16 of 3811 registers' next states are undecided, with differences elsewhere: u_checker.spare_lane.sum[10] ...
    FAIL  clocks       port_skew/func/SS/clk: 0.10687 ns (at most 0.04717), u_result_merge.g_pair[0].data_q[192]$_DFF_P_/CLK at 0.8085, mean 0.7016
                       slew/func/TT: 179.37 ps (at most 60), u_result_merge.g_pair[1].data_q[247]$_DFF_P_/CLK; 68 of 3810 pins over
    FAIL  ir           drop/VDD: 5.3801 % (at most 2.5), 37.7 mV at u_checker.g_buffer[0].weight.ram
                       drop/VSS: 5.046 % (at most 2.5), 35.3 mV at u_checker.g_buffer[1].weight.ram
    FAIL  drc          rule/M6.W.2: 916 of 'Max. vertical width of M6 : 640nm' at (3.32, 100.28) ...
                       rule/M7.W.2: 305 of 'Max. horizontal width of M7 : 640nm' at (10.42, 59.34) ...
                       rule/V7.M7.EN.1: 158 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
                       note: the deck ran on 360 of the die's 1800 windows
    ERROR record       runs/signoff.csv has no row for ganymede_mxu
    SIGNOFF FAIL ganymede_mxu (not signed off): 22 passed; failed: equiv, rtl, ir, drc, slack, clocks, electrical, record

The run took about 59 minutes (05:35 to 06:34), drc alone 3,200 s.
Workload power 224.4 mW.

3 Project checks on the build of 3c2b4a1
----------------------------------------

====================  =====================================================================
Check                 Result
====================  =====================================================================
scan-shift-tile       PASS: 2 chains, 1,675 flops, 974 cycles, Icarus, 20 s
scan-shift-top        PASS: 9 chains, 30,610 flops, 3,919 cycles, both clock orders,
                      Verilator, 302 s
four-state            PASS: 400 clk and 151 hclk cycles, 12 result beats
clock-report-tile     slow: registers 211.0 to 240.5 ps (spread 29.5 ps); fast: 122.1 to
                      147.4 ps (spread 25.3 ps)
clock-report-top      slow: clk registers 608.9 to 819.2 ps (spread 210.3 ps), tiles'
                      pins 517.3 to 657.5 ps, SRAMs 706.8 to 802.8 ps, hclk registers
                      387.0 to 525.1 ps; fast: clk registers 395.3 to 549.5 ps
port-to-tap           PASS: 4 edges for every port group and tile
flat-timing           FAIL, see below
====================  =====================================================================

Flat timing (both routed netlists, the top's SPEF and each tile's by
``-path``; SDC of 3c2b4a1)::

    mode  corner  setup WNS       TNS  fail  hold WNS       TNS  fail  seconds  status
    func  slow       -364.3  -12907.1   421     -14.9     -72.6     7      238  FAIL
    func  fast        -99.5    -146.5     2     -31.5    -305.1    42      250  FAIL
    shift slow        619.1       0.0     0      29.6       0.0     0      154  FAIL
    shift fast        781.6       0.0     0      -0.1      -0.1     1      152  FAIL
    FAIL  func slow: 2243 drivers lack parasitics, limit 10 (annotation.log)
    FAIL  shift slow: check_setup: Warning: There are 53931 unconstrained endpoints.

The 2,243 drivers are the tree builder's dummy loads and the unread AHB inputs,
whose nets have no load; the script now counts only drivers with loads
(commits 9739a96 and dbedfc5). The worst setup paths start at ``scan_in[7]``
(-364.3 ps, held at 0 from b460b68) and at the feature ports (-163.8 ps into
the port rank), whose budgets flat timing counts from the mean arrival over
all registers, the tiles' inner ones included (a listed weakness). In shift,
the 53,931 unconstrained endpoints are the gated registers that OpenSTA leaves
unclocked behind a clock gate whose test enable is held at 1 (a listed
weakness); ``signoff`` times them.

Flat timing again on the same build with the script and SDC of commit
dbedfc5 (loadless drivers counted apart, scan_en and scan_in held in func)::

    mode  corner  setup WNS       TNS  fail  hold WNS       TNS  fail  seconds  status
    func  slow       -163.8  -11784.4   413     -14.9     -72.6     7      297  FAIL
    func  fast        108.9       0.0     0     -31.5    -305.1    42      317  FAIL
    shift slow        619.1       0.0     0      29.6       0.0     0      179  FAIL
    shift fast        781.6       0.0     0      -0.1      -0.1     1      173  FAIL
    FAIL  shift slow: check_setup: Warning: There are 53931 unconstrained endpoints.

Every driver with a load is annotated. The hold figures equal the top's
sign-off run (-14.9 ps at SS, -31.5 ps at FF), so hold across the tile
boundary adds no miss of its own. The setup misses at SS are the feature
ports into the port rank, against the mean over all registers (a listed
weakness), where the top's own run meets them.

4 What follows
--------------

- Slew and hold: repair on the routed database with extracted parasitics
  (flow/ganymede_mxu/eco.tcl, whose repair matched sign-off's figures on the
  trial), with a detailed route that converges.
- IR: the two 256x32 SRAMs draw their supply through the via stacks under one
  M9 strap of each net, and the drop peaks there (5.38% VDD, 5.05% VSS). The
  SRAM grid needs more M9 straps over the bay, or M7 straps joining its M6
  straps to the top grid beside the SRAMs.
- Clocks: the pair ranks are clocked 107 ps after the mean of the port
  registers at SS, and a leaf of the pair ranks has 179 ps of slew at TT.
