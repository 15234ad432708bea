===========================
ganymede-mxu Design Review
===========================

1 Findings
----------

The plan was reviewed against the statement of work before any design work, and
the fixes below were taken into it. Rows 1 to 10 are the serious findings of that
review and rows 11 to 20 its lesser findings. Rows 21 to 26 are the cases of a
second review of the fixed plan. Rows 27 to 35 are the review of the changed
core clock distribution (section 9 of the specification), and rows 36 to 43 the
review of the tiles' chains joined in the top's RTL (section 7). Rows 44 to 54
are the review of the clock pins' drivers (section 9.1) and the tile's input
transition limit (section 11.2), and rows 55 to 67 the review of rank B, the
second broadcast rank (sections 2.4 and 3), with the fixed balance target
(section 9.1). Rows 68 to 75 are the review of the feed buffers at the column
taps and the routed clock rebalance (sections 9.1 and 9.2). Rows 76 to 79 are the
review of a compact outline, which was withdrawn, and rows 80 to 85 the review of
the checker's fault campaign (sections 5.6 and 5.7). Rows 86 to 90 are the review
of the INJECT bit select and its functional ECO (sections 5.4, 5.6 and 12.6), and
rows 91 to 95 a second review of that change, made on the changed
specification, interface, RTL change and edit list. Rows 96 and 97 are faults
found after that change, in the APPLY handshake at a core reset and in the
timing of the scan enable, and rows 98 to 103 the review of their fixes
(sections 6.2 to 6.4), made on the changed RTL, shift constraints and
documents. Rows 104 to 107 are the review of the routed repair's step that
evens the tiles' clock pins at the fast corner (section 9.2) and of the
corrected comments, made on the commit, the flow script and the log of its
trial. Each earlier reviewer had only the
statement of work and the changed plan or documents. A bench run is named by its plusarg (top bench
unless marked as the tile bench), and a sign-off check by its name at both levels
unless a level is given.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The kit's SRAM models OR the write data into the stored word and drive X
       while ``ce_in`` is low. A buffer reused with 0x0A over 0x05 replays 0x0F,
       so a healthy array raises ``fault``, and a read made on an idle cycle
       returns X.
     - serious
     - Project SRAM models that overwrite on write and give read data only in the
       cycle after a read. The SRAM output is registered in the cycle after each
       read.
     - ``test=replay``, ``gatesim``
   * - 2
     - A zero-wait ERROR for ``LOOP_LEN`` = 300 needs ``hresp`` from ``hwdata`` in
       the same cycle, which leaves 2.5 - 1.25 - 1.25 - 0.075 = -0.075 ns.
     - serious
     - Responses come from the address phase and registered state. Staging
       writes always succeed and set ``STATUS.CONFIG_INVALID``, and APPLY is
       refused while it is set.
     - ``test=ahb``, ``sdc`` and ``slack`` at the top in func
   * - 3
     - With the first sample at loop 8, no check completes in loops 0 to 14 and
       the 40-loop figure reads 10.0 to 11.75 against a limit of 10.
     - serious
     - The first sample is the first loop after a reset or an APPLY, ``INTERVAL``
       resets to 8, and the figure is the largest gap between completions counted
       from reset.
     - ``test=check_rate``
   * - 4
     - A toggle crossing of misaligned cycles flips eight times in 7.55 ns, and
       ``hclk`` sees two changes, so ``MISALIGNED`` adds 2 instead of 8.
     - serious
     - Each event class has a 4-bit Gray counter crossed bit by bit, and the
       ``hclk`` side adds the difference of successive samples.
     - ``test=misaligned``
   * - 5
     - With a toggle request, ``hresetn`` alone returns the request to 0 while the
       acknowledge stays 1. The core takes this as a new request and loads reset
       values, and all later results are wrong. ``rst_n`` alone reloads or not
       depending on the number of earlier APPLYs.
     - serious
     - Four-phase level handshake. The copy commits only if the request is still
       high three cycles later, a falling request is never a request, and after a
       core reset only a pending request is carried out.
     - ``test=fabric_reset`` (``hresetn`` at seven offsets around an APPLY),
       ``test=core_reset`` (after one and two APPLYs)
   * - 6
     - A core reset alone returns the event toggles to 0, so ``hclk`` counts one
       event of each class and raises ``fault`` with an all-zero record.
     - serious
     - The core side of each crossing belongs to the fabric reset and ``rst_n``
       leaves it alone. The ``hclk`` side tracks the synchronizer during
       ``hresetn`` and for three cycles after.
     - ``test=core_reset``, ``test=fabric_reset``
   * - 7
     - A local reset synchronizer releases the AHB slave one or two edges after the
       master, so a write in the first cycle is answered OKAY and lost. In the
       core, beats 0 and 1 of the first loop are dropped and all later loops are
       framed two beats off.
     - serious
     - Both resets are synchronous, held at least 16 cycles and used without a
       local synchronizer. The core reset travels down the ranks beside the data.
     - ``test=fabric_reset``, ``test=core_reset``, tile bench ``test=reset``
   * - 8
     - The tile's drop is about 0.15% against a 1% share, while the top, with
       one feed point a bump, is expected at 2 to 4% against 2%.
     - serious
     - The split is 0.5% in the tile and 2.5% at the top, with each bump taken as
       points on the straps under its pad of a stated bump map.
     - ``ir``
   * - 9
     - A second broadcast rank with one bank per column adds 2,664 flip-flops and
       takes the top to 15,400 to 17,900 cells.
     - serious
     - The second rank is dropped. Rank A reaches all tile input registers in
       about 350 to 450 ps, so the port-to-tap latency is four edges with one in
       reserve. The layout did not bear this out, and rank B took the reserve
       edge (rows 55 to 67).
     - ``size`` at the top, ``slack`` at the top (rank A to the farthest tile)
   * - 10
     - Group 0's words travel about 650 um to the output rank in one cycle, and
       with the SRAMs in the west third at least 772 input wires cross 84 um of
       SRAM on M6 alone.
     - serious
     - A two-rank result merge (west and east pair ranks, then the output rank),
       and the SRAMs moved to the east end. The first global routes still
       overflowed over the bay, because the tiles of columns 6 and 7 face it, so
       its pin channels and routing bands were widened (runs/007).
     - ``slack`` at the top (merge ranks), global-route overflow over the SRAM bay
       (runs/006, runs/007)
   * - 11
     - A clock gate ahead of the port rank breaks the port registers' arrival
       window.
     - lesser
     - The port rank and the output rank are not gated.
     - ``clocks`` at the top
   * - 12
     - A gated register group misses a synchronous reset while its enable is low.
     - lesser
     - Gated groups that are reset have the reset in their enable.
     - ``test=core_reset``, tile bench ``test=reset``, ``gatesim``
   * - 13
     - The spare lane could step on a cycle with one valid high, which has valid
       input.
     - lesser
     - The spare lane steps only on cycles with both valids low.
     - ``test=misaligned``
   * - 14
     - A skipped sample that uses up its tile and lane leaves odd tiles unchecked
       under a steady skip.
     - lesser
     - The sample number advances only on a capture.
     - reference model tests (sample sequence), not shown at the ports by a bench
       run
   * - 15
     - The shifter width and the sample rotation must follow ``LANES``.
     - lesser
     - Both are derived from the parameter.
     - tile synthesis at 4 to 7 lanes
   * - 16
     - Group 3 reads its last word on the edge that loads the next 12-beat loop's
       drain registers.
     - lesser
     - Legal for flip-flops. Back-to-back 12-beat loops are a standing test.
     - ``test=standing``, tile bench ``test=backtoback``
   * - 17
     - About 100 north pins need M5 and M7 in an 8 um channel.
     - lesser
     - The 97 north pins sit on M5 and M7 above the channel between columns 0
       and 1.
     - floorplan and settings check, ``routing`` at the top
   * - 18
     - Hold across the tile boundary has about 20 ps at the fast corner, and flat
       timing reads a block's hold a few picoseconds worse.
     - lesser
     - The tile keeps 5 ps of hold margin at its ports.
     - flat timing script, ``slack``
   * - 19
     - 26,000 cells need about 3,000 um2, not 2,500.
     - lesser
     - The tile is about 91 x 61 um and the die about 787 x 224 um.
     - ``placement`` at the tile (cell area), floorplan and settings check
   * - 20
     - Software cannot aim an APPLY at one loop boundary.
     - lesser
     - A committed APPLY takes effect at the first boundary after the core sees
       it, as the interface states.
     - ``test=patterns``
   * - 21
     - An APPLY on an idle array waited for the end of a loop that had not yet
       started, so the first loop of the new layer ran with the old
       configuration, and software could not see when the commit happened.
     - serious
     - Idle edges between loops are loop boundaries, and
       ``STATUS.APPLY_PENDING`` falls after the commit.
     - ``test=patterns`` (APPLY while idle, then stream)
   * - 22
     - A response decided from state without the preceding write accepted a
       ``LOOP_LEN`` write right after an APPLY, while the core copied the staging
       words, and an APPLY right after ``LOOP_LEN`` = 5.
     - serious
     - The registered state includes the preceding write, so both get ERROR.
     - ``test=ahb`` (both pairs back to back)
   * - 23
     - The SRAM output is valid only in the cycle after a read. With one-cycle
       idle gaps, read data arrived on a busy cycle and was gone by the next idle
       one, so the spare lane stepped on a scrambled word and raised a false
       mismatch.
     - serious
     - A two-entry buffer between the SRAMs and the spare lane, with a read started
       only when an entry is reserved for it.
     - ``test=replay`` (idle gaps of 1, 2, 3 and more cycles)
   * - 24
     - A replay that ran while its loop was still being captured could reach a
       beat before the capture pipeline had written it, after a run of idle
       cycles early in the loop, and replay the previous sample's data.
     - serious
     - Replay starts only after the buffer's last capture write. The check rate
       still meets its limit, at about 8.1 loops between checks.
     - ``test=check_rate``
   * - 25
     - CLEAR dropped ``fault`` but left the record full, so a later fault was
       not recorded, and a mismatch arriving with the CLEAR could be cleared
       unseen.
     - serious
     - CLEAR also empties the record, and a mismatch counted on the CLEAR's edge
       keeps ``fault`` at 1 and refills the record. A CLEAR one cycle apart from a
       mismatch can still split its count from its record, and the interface
       states that outcome.
     - ``test=inject`` (INJECT, CLEAR, second INJECT)
   * - 26
     - INJECT had no handshake between the clock domains. An INJECT armed before
       a reset could invert a compare after it and raise a false fault, and one
       written during a core reset was lost without notice.
     - serious
     - INJECT crosses by request and acknowledge, is disarmed by either reset and
       gets ERROR while the core is in reset.
     - ``test=fabric_reset``, ``test=core_reset``, ``test=inject``
   * - 27
     - Hold between two columns was budgeted with the derate below the tap
       alone. Rank A in column 4 drives tiles 6 and 7 in column 3, whose
       clocks part at the root, so the early and late derates cost about
       0.05 x (527 + 527) = 53 ps at the slow corner and 32 ps at the fast
       one, against 20 ps of room.
     - serious
     - The specification gives the derate by common point of the trunk
       (tap, node of two columns, node of four, root), and hold repair
       pays the rest with buffers, whose count the run table carries.
     - make clock-report-top, hold buffers in runs/runs.csv, slack at FF
   * - 28
     - The tile's lead was taken from the view's 214 ps while its latest
       register stands 240 ps behind the pin, so hold checks from the top
       into the tile carry up to 26 ps that nothing budgets.
     - lesser
     - The lead takes the view's latest-register latency with the 5% late
       derate that the top's own arrivals carry (225 ps). The remaining 15
       ps to the routed tile's latest register lies within the window
       target.
     - make clock-report-top (window across both levels)
   * - 29
     - The 80 ps window was said to be twice the tile's spread, which is 2
       x (240 - 211) = 58 ps, was set at the slow corner only, and cannot
       hold hold buffers to the derate's share.
     - lesser
     - The window is 60 ps at the slow corner and 40 ps at the fast
       corner, derived from the tile's own spread and the top's leaf and
       balance spread, and hold is budgeted as skew plus derate.
     - make clock-report-top at both corners
   * - 30
     - The cloning rule for clock gates read as if the ``hclk`` gates were
       cloned onto ``clk`` taps, so fabric registers would run on the core
       clock.
     - serious
     - Only ``clk`` gates are cloned. The ``hclk`` gates stay single on
       the ``hclk`` trunk.
     - crossings, scan shift simulation (chains never mix the clocks)
   * - 31
     - The tile's boundary budgets appeared to count from the tile's clock
       pin, which the top now reaches 225 ps before its registers, so the
       tile would see its own latency as skew.
     - lesser
     - None needed. The tile's SDC counts its port budgets from the mean
       arrival at its own registers, so the lead moves no budget. The
       specification states the lead at both corners.
     - tile sign-off (SIGNOFF PASS), slack at the top
   * - 32
     - Section 6.1 still gave ``clk`` on the west edge while section 8.3
       puts it north.
     - lesser
     - Section 6.1 corrected, and the floorplan check holds ``clk`` above
       the channel between columns 3 and 4.
     - top-check
   * - 33
     - The port table did not take off the clock derate that the port
       paths pay on the whole latency.
     - lesser
     - Section 11.3 takes off the derate (34 ps on ``clk``, 24 ps on
       ``hclk``) and states the skew allowance.
     - slack, clocks (port skew)
   * - 34
     - The node for columns 6 and 7 and the tap of column 7 fall on the
       SRAM bay's centre line, where no cell can stand.
     - lesser
     - Trunk buffers whose place falls on an SRAM move along the centre
       line into the nearest channel, and the delay chains take up the
       difference.
     - global-route overflow, clock report
   * - 35
     - The ``hclk`` balance delayed only early gates, while a gate
       normally makes its registers late.
     - lesser
     - ``hclk`` has its own trunk, and its branches are balanced to the
       latest one in either direction, as on ``clk``.
     - make clock-report-top (``hclk`` spread)
   * - 36
     - ``scan_out[8]`` and ``scan_out[9]`` follow the last flip-flop of
       their stitched chain in func, where the RTL drives them to 0, so
       equivalence would see two changed outputs.
     - serious
     - None needed in the design. Both ports are listed under
       ``[[inserted]]`` with ``scan_en`` held at 0, so equivalence leaves
       them out and proves every other output. The tile's own ``scan_out``
       pins are listed the same way in the tile's configuration.
     - equiv and rtl on the placed top (PASS, 6 of 6 items)
   * - 37
     - The flow's SDC left the scan ports free at the func period, so the
       path from the last tile through the AND to ``scan_out[0]`` (about
       581 ps against 408 ps) and ``scan_en`` to the gates at column 7
       would steer repair.
     - serious
     - The flow's SDC bounds every path from ``scan_en`` and ``scan_in``
       and to ``scan_out`` by the 9,434 ps shift period, with its reason,
       and keeps their hold checks. Sign-off's shift mode times them at 10
       ns.
     - slack in shift, the flow's repair log
   * - 38
     - No bench run sets ``scan_en`` or reads ``scan_out``, so mutants on
       the new AND survive on RTL.
     - serious
     - The top bench checks in every run that ``scan_out`` is 0 while
       ``scan_en`` is 0. A mutant on the AND's data side cannot be seen on
       RTL, where the tiles carry no chain, and is left to the scan shift
       simulation on the netlists, which checks every chain's length,
       polarity and ports. Listed as a weakness.
     - mutants, scan shift simulation
   * - 39
     - Section 11.3 gave the scan ports no budgets, and ``scan_out[9]`` on
       ``hclk`` would be checked by nothing in func.
     - lesser
     - Section 11.3 states the shift budgets and what each scan port does
       in func.
     - slack in shift
   * - 40
     - Chain 9 is stitched towards the east pin, so its tail could be the
       first stage of a synchronizer from the checker.
     - lesser
     - None needed. The stitch stops on a chain that ends on a
       synchronizer's first stage, and the floorplan check fails it (its
       case ``chain 8 ends on synchronizer first stage``).
     - top-check, crossings
   * - 41
     - The west edge holds 257 + 513 + 1 + 1 + 10 = 782 pins, not 781.
     - lesser
     - Corrected in section 8.3.
     - top-check
   * - 42
     - The spine was given as 96 um in section 8.2 and 8.3 and as 114 um
       in the floorplan table.
     - lesser
     - 114 um throughout.
     - placement
   * - 43
     - Section 12.6 still called the RTL frozen at 8f2584c, though the
       change adds RTL.
     - lesser
     - Section 12.6 lists the change and its reason.
     - equiv, rtl
   * - 44
     - Each tile's buffer beside its pin is still fed over 57 um of wire from
       the tap, so the slew moves to the buffer's input.
     - major
     - None needed for the clock slew limit, which judges clock pins. The
       buffer's input is judged by the 320 ps transition limit, and its delay
       is in the branch that the balance measures (section 9.1).
     - clocks, electrical
   * - 45
     - A rule that moves every driver of clock pins would pull trunk repeaters
       onto their loads and collapse the repeater chain.
     - major
     - Section 9.1 states that only last-level nets (loads only clock pins of
       registers, gates and SRAMs and dummy loads) are changed, and that the
       trunk's and tiles' buffers are never moved. Moved cells are legalized
       off the SRAMs.
     - clocks, placement
   * - 46
     - The SRAM's driver copies a leaf driver sized for a few registers onto a
       25 fF pin, so its delay and slew differ from the leaf's.
     - major
     - The leaf drivers are BUFx24, and the copy stands beside the SRAM's pin.
       The estimate at the tree of the placed top gave every SRAM pin under
       31.1 ps at the slow corner. The SRAM's arrival is measured in the
       clock report (fakeram rows) and not balanced apart.
     - clocks, clock report
   * - 47
     - A 60 ps limit with views taken at no transition leaves the setup loss
       of a heavily loaded input buffer unbounded (about 40 ps on the reset
       input).
     - major
     - The views are written at the 60 ps limit (section 11.2), so every
       setup time bounds the transitions up to it. Hold times are then up to
       15 ps short for a fast edge, within the top's 35 ps hold margin.
     - flat timing, slack
   * - 48
     - The tile's latency is taken with no transition on ``clk``, while the
       top delivers up to 60 ps.
     - major
     - Listed in section 9.2 as a shift of the tile's registers that the
       window does not count. The clock report measures the tile's pins and
       registers separately.
     - clock-targets
   * - 49
     - The branch table lists four kinds and the text said three, and the
       insertion budget still named a tile pair's branch.
     - lesser
     - Corrected in sections 9.1 and 9.2.
     - none
   * - 50
     - The "latest register" latency of the view (214 ps) is not the latest of
       the routed report (240 ps).
     - lesser
     - Section 9.1 states that the view's figure is used because it lies near
       the middle of the routed span, and that the view's shortest latency
       counts clock gates.
     - clock-targets
   * - 51
     - The fast window of 40 ps does not follow from its own derivation
       (25 ps of tile spread and 0.65 of the top's 30 ps give 45 ps).
     - lesser
     - The fast target is 45 ps in section 9.2 and in the project's clock
       target check.
     - clock-targets
   * - 52
     - The buffers that the tile input limit adds are not counted.
     - lesser
     - The run table's cell count and area include them, and the final SLVT
       check counts their flavour.
     - runs, final-slvt-top
   * - 53
     - The corner of each limit, and the setup margin that the plan names, are
       not given.
     - lesser
     - The input limit holds at every corner, and the hold margin of the
       routed repair (35 ps) is named in section 11.2.
     - none
   * - 54
     - Run history and repeated figures in the plan read as a run record.
     - lesser
     - Kept short in section 9.1, since they give the reason for each driver
       rule. The runs are recorded under runs/.
     - none

   * - 55
     - ``drain_start`` has no path: counted from rank A's last beat, it would go from the spine's middle to groups 0 and 3 in one stage, the distance that failed.
     - major
     - ``drain_start`` of each group passes its half's bank of rank B; the schedule issues it as before (section 2.4).
     - bench (workload, back_to_back), slack
   * - 56
     - The checker's pickup of the drained word is not retimed and would read a neighbouring word.
     - major
     - Section 5.2 gives the pickup cycle, one later than before; the RTL assertion ``pickup_on_result`` checks ``res_valid`` at the pickup.
     - bench (check_rate, inject)
   * - 57
     - No latency is left, and the port rank's path into rank A rests on the estimate that the broadcast disproved.
     - major
     - Section 11.2 gives the tree's measured slack of that path (-4.1 ps, gate enable -17.7 ps, run 014) and closes it in the layout.
     - slack
   * - 58
     - No top-level test of a beat in the first cycle after ``rst_n`` rises, now that the tiles leave reset one cycle after the spine.
     - major
     - The top bench's core reset test takes a beat in the first cycle after ``rst_n`` rises and a loop whose last beat falls just before reset.
     - bench (core_reset)
   * - 59
     - Section 3.2 still numbers the lane stages from edge 5.
     - lesser
     - Renumbered: edges 6, 7 and 8.
     - none
   * - 60
     - The derate examples of section 9.2 put rank A into the east bank at the root, and rank B's tile paths at the column tap.
     - lesser
     - The root example is rank A into the west bank; a bank's farthest tiles meet at a node of four columns (44 ps).
     - none
   * - 61
     - The margins of section 11.2 leave out the derate and the vertical run.
     - lesser
     - The rows take the measured rate of about 1.4 ps/um and deduct the derate of the common point.
     - slack
   * - 62
     - What rank B holds is not defined.
     - lesser
     - Section 2.4 lists each bank's bits: 525 flip-flops a bank, weights of its own eight tiles only.
     - design
   * - 63
     - Chain 8 grows by rank B's flip-flops, and the chain balance of section 7 no longer holds.
     - lesser
     - Section 7 gives the new length (about 4,490) and keeps one chain, since a split takes two more ports on each side.
     - scan shift
   * - 64
     - Size and power were not revised.
     - lesser
     - Section 2.4 counts the added cells; power is measured by the next sign-off run.
     - power
   * - 65
     - The east bank's inverters do no work of their own.
     - lesser
     - None: a keep attribute did not stop Yosys merging equal registers (tried on a two-register case), and each inverter is the first drive stage of its bank's broadcast, which a buffer would otherwise take.
     - none
   * - 66
     - The bank positions use the 787 um die estimate; at the measured pitch the channels lie near 186 and 561 um.
     - lesser
     - Section 8.2 gives about 190 and 560 um; the placement script derives them from the tile columns.
     - final-top
   * - 67
     - The reset route reads as if the result merge took its reset after rank B.
     - lesser
     - Section 2.4 reworded: the tiles' copy passes rank B, the spine's copy serves the merge.
     - none
   * - 68
     - The window after the routed rebalance is given only as a prediction on
       the placement estimate, whose error per branch spans 33 ps (run 019),
       more than the 10 ps left to the fast limit.
     - major
     - The window is measured on the routed and repaired database by the
       clock report, and the clock-targets check fails ``make signoff`` on a
       miss. Section 9.2 gives the measured figures.
     - clock-targets
   * - 69
     - The rebalance is tuned at the slow corner only. At the fast corner a
       link gives about 0.55 of its slow delay and an RVT swap about 0.32, and
       the fast limit binds (run 019 before the rebalance: 56.1 ps slow met,
       46.5 ps fast missed).
     - major
     - None in this change. The fast window is measured by the clock-targets
       check on the routed database. Should it miss, the rebalance is to score
       both corners and prefer links to swaps.
     - clock-targets
   * - 70
     - The tile's latency in the balance (the slow view's 214 ps) differs from
       its registers' span in the routed clock report (211 to 240 ps), by up
       to 26 ps slow and 11 ps fast at the late edge.
     - major
     - The routed rebalance and the window check read the tile's routed clock
       report at each corner, not its view, so the tree stage's error is
       removed on the extraction. Hold across the tile boundary is judged by
       flat timing with every tile's extraction at both corners. Section 9.1
       now compares like with like (no derate on either figure).
     - clock-targets, flat-timing
   * - 71
     - The leaf-net buffers are said to stand at the tap in one place and among
       their registers in another, and at the tap the long wire would be a
       leaf net with many pins again.
     - lesser
     - Section 9.1 reworded: each leaf buffer is created at the tap and placed
       among its registers, behind its own feed.
     - none
   * - 72
     - "On the same feed" for the SRAMs' drivers and the split leaf nets' twins
       reads as if a feed net had several loads far apart.
     - lesser
     - Section 9.1 reworded: they are driven from the same net inside the
       branch, and the leaf nets are split before the feeds are inserted.
     - none
   * - 73
     - A gate copy's clock pin sits at the end of its feed's long wire, which
       the slew argument of section 9.1 does not cover.
     - lesser
     - None in the plan. Clock slew at TT is measured at every clock pin,
       the gates' included, by the clock report on the routed database.
     - clock-targets
   * - 74
     - A link added to a branch that has none takes over the feed's pin on the
       tap net, so the tap net changes after the extraction that judged it.
     - lesser
     - The new link stands where the feed stands, beside the tap, and the
       routed repair routes the changed net again before the final
       extraction, which the clock report reads. Section 9.1 says so.
     - clock-targets
   * - 75
     - Section 9.2's tile branch leaves out the feed, and the hold room across
       the tile boundary is stated twice.
     - lesser
     - Section 9.2 adds the feed and refers to section 9.3 for the hold room.
       The north-edge entry of ``clk`` is in the integration notes' pin table
       and the floorplan check, and rank B was reviewed in rows 55 to 67.
     - none
   * - 76
     - A 60 to 65 um spine would carry about 2,040 horizontal wires at its
       worst cut, between rank B's west bank and rank A, at 91 to 99% of the
       tracks of M4 and M6, against 51% in the released 114 um spine.
     - serious
     - The compact outline is withdrawn. Sized from its worst cut, the spine
       would need 74 to 84 um, for a die only 3 to 8% smaller.
     - none
   * - 77
     - An SRAM bay beyond the tile rows takes the SRAMs and the checker out of
       the central spine, against the requirements' floorplan.
     - serious
     - The SRAMs stay in the spine. Withdrawn with the outline.
     - none
   * - 78
     - About 590 spare cells with tied inputs serve no function, and spare
       flip-flops would sit outside the scan chains.
     - serious
     - No spare cells are added.
     - none
   * - 79
     - The outline's lesser cases: the bay's 256x32 pair inside column 7's
       halo, 2.85 um between the halos and the die edge, too few rows for the
       port rank, a longer result path and clock branch, and no drop estimate
       for fewer bumps.
     - lesser
     - Withdrawn with the outline. The released floorplan is unchanged.
     - none
   * - 80
     - A lane fault that shows in 10% of loops changes many result beats, but
       both loops in which the compare sees its pair can be clean, so judging
       by result beats would report a miss. With three patterns changed every
       sample, a pair is always compared under one pattern, since 3 divides
       96. The capture is taken at rank A's outputs, so rank A is shared.
     - serious
     - The campaign records, at each compare, whether the picked-up drained
       result differs from the fault-free run, and only a compare that
       matched on a wrong result is a miss. Four patterns change every 32
       samples, a period of 128 samples. Coverage by design starts after the
       capture's tap on rank A's wires (section 5.6).
     - run 027
   * - 81
     - A stuck APPLY or INJECT handshake or a stuck ``hreadyout`` would fail
       the bench and stop the campaign, although it is a behaviour of the
       faulty block.
     - serious
     - Every transfer and handshake has a cycle limit, and hung is a class,
       dangerous where the result beats differ. Only a crash, a time-out,
       an unread log or an undecided class stops the campaign.
     - run 027
   * - 82
     - A model build for every fault does not fit the machine time.
     - serious
     - One model for each level and each share of at most 2,000 fault sites,
       with the fault chosen at run time. A pilot of 50 faults a level set
       the sizes.
     - runs 025 and 027
   * - 83
     - The tile's faults stand for sixteen copies, so a pooled ratio of the
       sample misstates the array's coverage, and coverage counts dangerous
       faults only.
     - serious
     - A stratified estimate weighted by each unit's fault sites, a tile unit
       counting sixteen times, with a 95% interval, and units sized by
       their dangerous faults.
     - run 027
   * - 84
     - A fault that switches the compare's mismatch, the MISMATCHES count or
       the set of ``fault`` off changes nothing in a window without
       mismatches, so it would be counted as no effect.
     - serious
     - Where ``fault`` did not rise, the run ends with a CLEAR and an INJECT,
       which must give MISMATCHES one more and ``fault`` high, and then a
       compare for each bit from 1 to 31 with that bit alone wrong. A fault
       that fails the first is latent and revealed by INJECT, and one that
       fails only the second is latent and not revealed.
     - run 027
   * - 85
     - The check-rate figure of 8.25 loops includes the first check's
       latency, and the detection time of the last pair from reset is about
       768 loops, not 792.
     - lesser
     - Section 5.7 gives the detection time as (captured samples to
       detection minus one) times INTERVAL, scaled by the skipped share,
       plus the loops from a capture to the rise of ``fault``. The last
       pair from reset was simulated: 768.2 loops against 768.1 computed.
     - run 027
   * - 86
     - Giving INJECT's write data a meaning breaks software written for
       release 1.3: a start-up check that writes 1 to INJECT would invert bit
       1 and find the record differing in the wrong bit on a correct block.
     - serious
     - INJECT's data stays ignored. The bit lives in a new register
       INJECT_BIT at 0x01C, reset 0, refused while INJECT_PENDING is 1, and
       crosses as held data with the INJECT request.
     - ``inject`` (INJECT with random data and INJECT_BIT at reset checked at
       bit 0, and the walk of all 32 bits)
   * - 87
     - The top is synthesized flat and only registers keep their names, so a
       second synthesis renumbers the checker's logic cells, and the routed
       netlist holds repeaters, hold buffers and scan flops that the
       synthesized one lacks. The change cannot be taken from a netlist
       diff.
     - serious
     - An edit list written against named registers, ports and the nets that
       keep an RTL name (eco/inject_bit), applied by a scripted stage and
       proved by the sign-off's equivalence with the resynthesized changed
       RTL.
     - run 028 (equiv and rtl PASS)
   * - 88
     - The fabric-side register and the compare were taken to stand about
       600 um apart, so five unbuffered nets would break the 320 ps
       transition limit, and new hold endpoints and scan hops meet a top
       closed at +6.4 ps of hold.
     - serious
     - The stage runs a repair round with the released slew, setup and hold
       margins, and a larger hold margin behind changed nets. In the layout
       the two registers stand within the checker's corner of the spine
       (run 028 gives the distance), and the route then called for flavour
       swaps on the stage's own cells.
     - run 028 (slack and electrical at every corner and mode)
   * - 89
     - The router does not keep other nets' wires: the detailed router
       assigns tracks to every guide, so untouched hold endpoints move by up
       to 11 ps and the clock nets change.
     - serious
     - The stage routes every net again from its guides, as the released
       routed repair does, and hold at every endpoint and the clock window
       are judged again. ``[frozen]`` keeps pins, pin order, outline and the
       placement of released cells, not wires.
     - run 028 (sign-off hold, clock report and window)
   * - 90
     - An arming on a compare's edge applies to the next compare, but a core
       register loaded only while nothing is armed keeps the old bit, so
       the record differs in the old bit.
     - serious
     - The core's copy loads on every arming that takes effect, including
       one on a compare's edge, and the interface's race row states the bit.
     - ``checker_races`` (bit 3 armed, then bit 7, 18 or 31 aimed before, on
       and after a compare), fault ``inject_bit_on_compare``
   * - 91
     - The edit list wrote bus names such as ``hsize[2]`` bare inside command
       substitution. Plain Tcl runs ``2`` as a command, so the list stops
       after inserting five flops into chain 9 with undriven D inputs.
     - serious
     - Every fixed name is braced and every indexed name is built with
       ``format``. The first runs had applied the list in OpenROAD, whose
       Tcl evaluates an unknown numeric command such as ``2`` to the text
       ``[2]``, so their edits were whole and equivalence passed.
     - the list sourced in plain tclsh behind recording procedures (164
       edits), run 028 (equiv PASS)
   * - 92
     - The five bits of INJECT_BIT cross from ``hclk`` to ``clk`` without a
       row in the crossing table, and ``hresetn`` clears them without the
       handshake, so an arming in the two cycles after the reset edge may
       take a mixed bit.
     - lesser
     - Specification, section 6.4, lists the crossing as qualified held data,
       with the reset case: the fabric reset reaches the core two to three
       cycles later and discards that arming. The sign-off configuration
       lists it, and the clock-to-clock bound of the SDC covers it.
     - crossings PASS (run 028), ``bus_races`` (``hresetn`` across the
       handshake)
   * - 93
     - A self-test step that writes INJECT_BIT right after reading the last
       compare's count can meet the previous handshake still open: the write
       gets ERROR and the INJECT then inverts the previous step's bit.
     - lesser
     - Each step first reads STATUS until INJECT_PENDING is 0, and checks the
       response of both writes (Integration Notes, section 10).
     - ``inject`` (walk), Integration Notes, section 10
   * - 94
     - The walk inverts only the replayed side, so it proves each compare
       bit's replayed input but not its drained input at the value that the
       workload holds, such as the sign bits 25 to 31 under results of one
       sign.
     - lesser
     - Specification, section 5.6, lists it among what the walk does not
       prove.
     - none
   * - 95
     - The chain table and the bench table of the specification did not
       follow the change, and section 5.7 still gave release 1.3's latent
       figures with the bit-0 INJECT.
     - lesser
     - The chain tables give 4,495 and 375 flip-flops with their polarity,
       section 12.2 names the new cases, and section 5.7 gives the
       campaign of run 029 on the changed netlist.
     - runs 028 and 029
   * - 96
     - A core reset on or after an APPLY's commit, with its request still
       high, cleared the acknowledge and the shadow. The fabric had already
       seen the acknowledge and dropped the request, so no commit followed,
       and the loops after the reset ran 64 beats with PATTERN 0 and
       INTERVAL 8 (``rst_n`` from ``c + 7``, every trial).
     - serious
     - The copy and the core's side of the handshake follow the fabric
       reset. A core reset restarts the settle and holds the commit, a copy
       already committed is committed again after the reset, and the
       acknowledge is held until then (Specification, section 6.3).
     - ``core_reset`` (``rst_n`` at each edge of the handshake), fault
       ``apply_lost_in_core_reset``
   * - 97
     - The functional constraints held ``scan_en`` at 0 and the shift
       constraints at 1, so no path from it to a scan flip-flop, a clock
       gate or a tile was timed in any sign-off mode.
     - serious
     - Shift times it as data, with its 3 ns budget against ``clk`` at both
       corners. The crossing bounds start at the registers, so its ``hclk``
       endpoints are timed at the tester period against the ``clk`` edge.
     - run 031 (slack in shift)
   * - 98
     - No run of the bench caught the fault of row 96 when planted again,
       and the run that the interface named did not exist. The bench
       already has the twelve runs that sign-off allows.
     - serious
     - The sweep is part of ``core_reset``, and the fault is listed in the
       sign-off configuration.
     - ``core_reset``, faults PASS
   * - 99
     - The specification said that every copy committed before a core reset
       is committed again. Where the request has already fallen and the
       acknowledge falls on the reset's first edge, the copy is dropped,
       as the interface's free window allows.
     - lesser
     - Section 6.3 states the rule by the request, as the interface does,
       and so does the RTL comment above the handshake (commit 55a50a4).
     - ``core_reset``
   * - 100
     - The in-phase shift clocks that the new constraints assume were
       contradicted by the specification (asynchronous in both modes) and
       the integration notes (the parent does not time them against each
       other).
     - lesser
     - Both state that the clocks are asynchronous in func and in phase in
       shift, and the integration notes give the tolerance from the sign-off
       slack.
     - run 031
   * - 101
     - The flow's SDC keeps the functional constraints' clock-wide false
       hold from ``clk`` to ``hclk``, so the flow neither sees nor repairs
       the hold of ``scan_en`` at the ``hclk`` endpoints that sign-off now
       checks.
     - lesser
     - Sign-off judges it in shift. The flow's SDC comment states that the
       flow leaves it to sign-off (commit 55a50a4).
     - run 031 (hold in shift)
   * - 102
     - A comment of the functional SDC still says that shift times the scan
       inputs with the enable high, and the shift SDC gives the hold
       exceptions the reason of asynchronous clocks in a mode where they
       are in phase.
     - lesser
     - Both comments corrected, the hold exceptions now giving the unused D
       and enable pins as their reason (commit 55a50a4).
     - none
   * - 103
     - A fabric reset while an APPLY waits for its commit after a core reset
       aborts the copy, and the core keeps the reset configuration, which
       the interface's rule did not allow for.
     - lesser
     - Interface, sections 10.1 and 10.3, state that outcome.
     - none
   * - 104
     - The routed repair's step that evens the tiles' clock pins at the fast
       corner kept a swap while the design's worst setup and hold did not
       fall, so a tile's own boundary paths could fall to the design's worst,
       which stood under the hold floor at that point of the repair.
     - lesser
     - The step also guards the worst setup and hold at the moved tile's own
       pins. On the copy of run 031's routed repair it made the same nine
       swaps.
     - copy of run 031 (timing checks, flat timing)
   * - 105
     - The step read an arrival with a pattern that also matched the
       ``---`` that the timer prints for an edge without one, and a failed
       report left the output redirect open.
     - lesser
     - The pattern takes numbers only, and a report that fails or gives no
       rising arrival stops the step with the pin and corner named.
     - the pattern tried on both texts
   * - 106
     - The step shrinks the spread of the tiles' clock pins, while the clock
       check measures the register window, whose ends the top's registers
       can set. Swaps that leave the spread unchanged are kept, and the
       faster-flavour half of the step did not run on the copy, since the
       latest tile's branch holds LVT cells only.
     - lesser
     - Open, listed in the Integration Notes, section 12.2. The clock check
       judges the window itself.
     - run 032 (clock targets)
   * - 107
     - The comment above the APPLY handshake spoke of a second commit where
       a copy still waiting for its first is committed once, and dropped a
       finished copy on the acknowledge's fall rather than the edge after.
     - lesser
     - Corrected in commit 55a50a4, for all four cases of the handshake's
       registers.
     - ``core_reset``
