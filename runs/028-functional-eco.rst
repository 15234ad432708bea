============================================================
028 INJECT_BIT by functional ECO on release 1.3's top
============================================================

The change of INJECT_BIT (Specification, sections 5.4 and 5.6) was brought
into release 1.3's routed top by the make chain's ECO stages, on the final
databases of run 026 (top 6_final.odb a39e96eb..., tile e3b27d5c..., both
checked by ``make eco-released`` before the edit). The release's RTL and
scripts stay as they are. The change of RTL, bench and model is the patch
eco/inject_bit/change.patch, which ``make eco-source`` applies to a copy
in build/eco/inject_bit/source, and ``make eco-synth`` synthesizes that copy
as the top was synthesized. The tile does not change. The stages ran three
times in a working checkout, with the results below, and the third gave the
layout that was signed off. The tile's own sign-off ran again on its
unchanged database (SIGNOFF PASS, 28 checks).

1 Stage
-------

``make top-functional-eco`` checks the released databases, copies the top's into the
flow variant ``inject_bit`` and runs flow/ganymede_mxu/functional_eco.tcl
at 10 threads. The script applies eco/inject_bit/edit_list.tcl, removes the
cells that the edit leaves without loads, places the new cells beside the
cells that they serve with every released cell locked, repairs with the
released margins, routes every net again from its guides and fills. The
flavour swaps of functional_vt.tcl follow on the stage's extraction, and
``make top-functional-final`` then runs the flow's fill, final report and
GDS merge on the variant.

The edit list names registers, ports and nets that keep an RTL name: the
five INJECT_BIT flip-flops on ``hclk`` and the five of the core's copy on
``clk``, each group on the ungated leaf of ``u_ahb_regs.inject_request`` or
``u_checker.inject_armed`` and in the chain just ahead of that register, the
decode of the address phase, ERROR, read data and the core's load, and one
XOR on each of the 31 nets ``u_checker.replayed[k]``. Bit 0 keeps the
compare's own XOR, whose input from ``inject_armed`` takes the decoded
select. The legality flop drops its index term, so its old decode, 14
cells, drove nothing and was removed.

The third run's log gives the following.

==============================  ============================  ============================
Step                            Third run                     Note
==============================  ============================  ============================
edit list                       164 edits, 189 cells          152 of the list and 37 taps
                                                              (section 2)
removed                         14 cells                      the old legality decode
repair                          130 cells more                repeaters and 18 hold
                                                              buffers
released cells                  0 resized, 0 moved            every released cell held
nets routed again globally      402                           52,115 more cleared
detailed route                  0 violations, 0 antenna       51.5 min at 10 threads,
                                                              beside other runs
flavour swaps                   5 cells to LVT                -5.75 to +5.90 ps in the
                                                              flow's timing
leaves                          19 and 13 sinks               spans 9.9 x 7.8 and 6.9 x
                                                              5.9 um, drivers 3.4 and 1.1
                                                              um from their centre
scan chains                     8: 4,495, 9: 375              both odd, so both now give
                                                              ``scan_out`` inverted
==============================  ============================  ============================

The steps of the third run took the following times, with the fault
campaign and other runs beside them.

=======================================  ==========  =============================
Step                                     Time        Command
=======================================  ==========  =============================
checksums, copy, load and edit list      1 min       ``make top-functional-eco``
repair and legalization                  1 min
global route                             0.2 min
detailed route, fill, antenna check      51.5 min
stage in all                             54.3 min
extraction and flavour swaps             6 min       by their make commands
fill, final report with IR drop, GDS     11.2 min    ``make top-functional-final``
top's sign-off                           87 min      8 jobs, beside the campaign
=======================================  ==========  =============================

The fabric's INJECT_BIT flip-flops stand at x = 529.5 um and the core's copy
at x = 537 to 538 um, in the checker's corner of the spine where the placer
had put the control registers, so the crossing runs about 10 um and not the
600 um that the plan's floorplan estimate gave.

2 Runs
------

The first run read the released extraction for every net after the edit.
Nets whose pins the edit changed kept their old parasitics, so the repair
saw no miss on them. Its sign-off then read::

    fail slew/func/SS: 3 pins over; worst eco_legal_cell/B 0.9277 ns (at most 0.32), input276/Y 0.5888 ns (at most 0.32)
    fail setup/func/SS: -0.016082 ns (at least 0), u_checker.inject_select[4]$_SDFFE_PP0P_/QN to u_checker.report_gate.icg_6_0/ENA; 4 of 15268 endpoints miss

``input276`` is the input buffer of ``hsize[1]``, at the north pins, and
the new legality gate stands by its flip-flop about 400 um away. The second
run left changed nets to the placement estimate, and the repair then sized
``input276`` up and moved it, which ``[frozen]`` placement forbids. It was
stopped before its route. The third run reads each released net that the
new logic uses through a buffer of its own beside the driver (a tap), so
the released net keeps its wire and its driver, every long new wire is on
a net of the stage, and every released cell is held. The repair then
buffered the new nets and resized no released cell.

Its sign-off read -5.8 ps on the same path, from the core's copy of BIT
through the decode, the new XOR and the compare to the report gate's
enable. The route left that path slower than the placement estimate, and
the copy's leaf (``clk_leaf_5_2``) reaches its flip-flops 170 ps after the
report gate's clock. functional_vt.tcl, the stage's last step, reproduced
-5.75 ps on its own extraction and took five of the stage's cells on that
path to their LVT twins, which share the RVT cells' layout::

    functional_vt: routed max -5.75 ps at u_checker.report_gate.icg_6_0/ENA
    functional_vt: 5 cells swapped
    functional_vt: swapped max 5.90 ps at u_checker.report_gate.icg/ENA

The flavour swaps ran by their make commands on the third run's routed
database, before the step joined ``make top-functional-eco``.

3 Sign-off
----------

The tile's run (``signoff run signoff/mxu_tile.toml -j 3``, 21:55 to 22:24)
ended ``SIGNOFF PASS mxu_tile: 28 passed``. The top's run on the changed
layout (``signoff run signoff/ganymede_mxu_inject_bit.toml -j 8 --record``
at e212728, 00:31 to 01:58, beside the fault campaign and a CI run) ended::

    PASS  frozen       5 of 5 items passed, 210 s
    PASS  slack        36 of 36 items passed, 302 s
    PASS  drc          3 of 3 items passed, 4107 s
    PASS  faults       23 of 23 items passed, 1096 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ganymede_mxu-inject_bit: 31 passed; not applicable: antenna, rebuilt, record

``equiv`` proved the changed layout against the changed RTL's own
synthesis, register by register, and ``rtl`` against the changed RTL. The
faults check planted release 1.3's 18 deliberate faults, taken over to the
changed copy of the RTL, and the five of INJECT_BIT, and each failed its
run. Its first try (22:49) had found the two synchronizer orders' faults
passing, since the copy's stage stamp was older than a test file, so make
built the changed copy again over the planted fault. The copy's input list
now holds only the files that the patch changes or its tests read.
``[frozen]`` gave the following figures.

=======================  ======  ===========================================
Figure                   Value   Note
=======================  ======  ===========================================
cells_added              319
cells_removed            14      listed under ``except`` with their reason
cells_resized            0
cells_moved              0
nets_rerouted            28,743  every net was routed again from its guides
=======================  ======  ===========================================

The main figures against release 1.3 (run 026) read as follows.

=============================  ==================  ==================
Figure                         run 026             run 028
=============================  ==================  ==================
setup, func SS (sign-off)      +10.1 ps            +5.9 ps
hold, FF (sign-off)            +6.4 ps             +4.0 ps
power, workload                240.0 mW            240.1 mW
static IR drop, VDD            2.05%               2.05%
synthesized cells, top         17,493              17,793
final cells, top, SRAMs aside  50,173              50,478
timed endpoints                31,102              31,142
top checks passed              31                  31
=============================  ==================  ==================

Every project check passed on the final layout::

    SCAN SHIFT PASS: 2 chains, 1675 flops, 974 cycles, 1 clock orders, icarus, 19 s
    SCAN SHIFT PASS: 10 chains, 31670 flops, 4631 cycles, 2 clock orders, verilator, 453 s
    FOUR STATE PASS: 400 clk and 151 hclk cycles checked, 12 result beats, 8 ERROR cycles
    PASS  flat timing met in every mode and corner
    clk register window, slow              44.0     60.0  PASS    618.1 to 662.1 ps
    clk register window, fast              39.6     45.0  PASS    383.9 to 423.5 ps
    PASS  every tap register within the limit

Flat timing read +5.9 ps of setup at the slow corner and +4.0 ps of hold at
the fast one, and the final SLVT, tile, top and supply checks passed. The
four-state simulation ran on the changed RTL and the tile's shift on the
unchanged tile. The worst hold endpoint,
``u_sequencer.east_wgt_n[53]``'s scan input, is one that the change did
not touch: the route from guides moved it, as it moved untouched endpoints
in run 016.

The layout picture (``make top-functional-image``) shows the change's cells
in blue:

.. image:: 028-top-inject-bit.png

4 Not run
---------

No uninterrupted ``make signoff`` of the change has run. The stages, the
flavour swaps and the checks ran as listed above, and the flavour swaps by
their own commands before they joined ``make top-functional-eco``. The
release 1.3 part of the chain, which rebuilds the released top and checks
its checksums, ran in run 026 and was taken from that build here.

``make release-views RELEASE_RUN=028`` then wrote the hand-off views from
the changed top in the same build (02:01 to 02:04), the top's Liberty and LEF
each corner in a session of its own on the variant::

    PASS  22 views, 549,039,180 bytes, 3 marked as estimates; manifest build/release/manifest.csv

No release was made from them.
