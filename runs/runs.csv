run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,hold_buffers,commit,note
001-tile-synth-choices,2026-12-22,tile,synth,126.9,0,,,,2452.9,19899,,9e32041,LVT RVT hierarchical kept (ideal slack without wires); LVT RVT SLVT gave 30.2% SLVT; flat merged the per-lane weight copies
002-tile-lanes-sweep,2026-12-22,tile,synth,,,,,,2452.9,19899,,9e32041,LANES 4/5/6/7 give 13596/16745/19899/22765 cells; planned 26000
003-tile-placed,2026-12-22,tile,place,20.6,0,14.2,,,2446,20364,,9e32041,54.10% utilization; die 83.622 x 56.111 um; hold with ideal clocks
004-tile-tree-groute,2026-12-22,tile,grt,0.04,0,15.4,0,,2637,21970,,9e32041,post-tree SDC re-read; 1225 hold buffers; not routed in detail
005-tile-scan-routed,2026-12-22,tile,signoff,23.3,0,11.5,0,0,2772.6,22452,,58b1611,scan stitched (2 chains); SIGNOFF PASS; IR 0.45%; 9.72 mW; 1498+60 hold buffers
006-top-placed,2026-12-22,top,place,-42.3,-443.5,,,,,32963,,10a3204,placement 6 of the run; func slow ideal clocks; SI at shift bound; earlier placements -771.2 / -443.5 / -390.0
007-top-tree-groute,2026-12-22,top,grt,-86.2,,-85.0,overflow,,,,,07e641f,four trees; gate and tile balance; small leaf clusters cut hold buffers from 16325 to 1690; bay overflow x 600-700 um
007b-top-tree-groute,2026-12-22,top,grt,-57.5,,,0,,,,3866,3761af0,tree 6: rank A held mid-array; placed -68.8 ideal; after tree -17.5 / hold met (3866 buffers); grt no overflow
007c-top-tree-groute,2026-12-23,top,grt,-140.5,-832,10.0,0,,,47998,12869,dcbe50a,tree 7: port rank held at its pins; placed -47.9 ideal; after tree -27.0 hold met (12869 buffers); misses at pair ranks
008-top-route-trial,2026-12-23,top,route,-31.5,-123.8,-36.1,0,1,,,,dcbe50a,tree 7 routed in 55 min (1 M4 spacing); trial signoff FAIL; weight SRAM VSS cut off; GDS lacked tile; func SDC then held scan_en/scan_in (d5f48fe)
009-make-signoff,2026-12-23,both,signoff,-98.6,-1106,-31.5,0,0,90148,,12161,3c2b4a1,clean make signoff; tile SIGNOFF PASS; top OPEN at b460b68 (slack electrical clocks ir drc equiv rtl); scan shift PASS both levels
010a-top-trunk1-cts,2026-12-23,top,cts,-31.8,,10.0,,,,,8644,9385d75,"west entry binary trunk on run 009 placement; RVT chains beside sinks overshot, clk target 780 to 838 ps"
010b-top-trunk3-grt,2026-12-23,top,grt,-76.0,,10.0,0,,,,7169,9385d75,"north entry; clk regs 606-657 ps at the tree; grt 12.9 min no overflow; rank gate enable -80 ps, reset register far from rst_n"
010c-top-trunk5-cts,2026-12-23,top,cts,-9.6,,10.0,,,,,6909,9385d75,"gates and leaves in clusters of 64, LVT gates, hclk trunk; clk regs 655-688 ps, tiles 661-679 ps, hclk 456-484 ps"
011-top-integrated-grt,2026-12-23,top,grt,-42.0,-194.5,10.0,0,,88948,,8191,9397aa0,"tiles chains in RTL, M7 grid, trunk; tree -0.1 ps, 6693 hold buffers; grt 17.06% usage no overflow; rank gate enables at -42 ps on grt estimate"
011-top-integrated-signoff,2026-12-23,top,signoff,-15.3,-25.0,-5.1,0,0,89953,35811,8191,e4993eb,"routed 55 min 0 violations; signoff OPEN: setup 3 endpoints, hold FF 3, slew 141 pins, clock slew 115.6 ps; ir 2.17%/2.01%, drc 0 judged, equiv rtl lvs pass; clk regs 573-619 ps SS; top-eco not run"
012a-top-leaves-cts,2026-12-23,top,cts,,,10.0,,,,,6161,01b4c78,"tile buffers at pins, SRAM drivers, 65 leaf drivers moved on run 011 placement; clock pins over 60 ps at SS 0 (was 38), worst 57.8 ps estimate"
012c-top-limit-place,2026-12-23,top,place,,,,,,89877,,,01b4c78,"tile views with 60 ps input limit from run 011 floorplan: 4129 buffers on 3658 slew misses; tree 10 clock pins over 60 ps (cluster 88 um wide)"
012d-top-split-cts,2026-12-23,top,cts,0.0,,10.0,,,,,5778,a26c2f8,"leaf nets split over 40 um; worst clock pin 31.1 ps at SS estimate"
012e-top-split-grt,2026-12-23,top,grt,-78.6,-533.0,10.0,0,,90781,,7681,a26c2f8,"17.26% usage; 230 slew buffers; clock-gate enables on global-route estimate; not routed"
013-make-signoff-grt,2026-12-23,top,grt,-63.3,-439.2,10.0,0,,90773,,7402,613b3c8,"clean make signoff; 287 slew buffers; clock-gate enables on the global-route estimate"
013-make-signoff,2026-12-23,both,signoff,-52.9,-2595.1,-9.8,0,0,90773,53035,7402,613b3c8,"tile SIGNOFF PASS (record and release); top routed 40 min 0 violations, routed repair stopped (2440 router violations at pass 12); top SIGNOFF FAIL on the stale clocks row, slack and electrical open; clock slew met; window 81.8/65.9 ps"
014-top-place,2026-12-23,top,place,,,,,,90390,48443,,2585099,"fitted wire RC every stage, 20% slew margin: 6652 buffers on 4158 tile-input slew misses"
014-top-cts,2026-12-23,top,cts,-48.7,-270.1,10.0,,,90731,49491,6045,2585099,"balance target rose 640 to 658 ps over three passes, 659 chain buffers; rank A broadcast into tile 0 664 ps"
014-top-grt,2026-12-23,top,grt,-66.3,-174.1,10.0,0,,91250,56104,6667,2585099,"17.37% usage, M7 0.28%; 184 slew buffers; -80.2 ps on 460 before repair"
014-top-route,2026-12-23,top,route,-69.7,,-14.5,0,0,,,6667,2585099,"detailed route 44 min 0 violations; extraction: 55 tile-input slew misses (run 013: 483); routed repair stopped (8959 cells, 16239 nets)"
014c4-top-cts,2026-12-23,top,cts,-46.8,-158.6,10.0,,,,,6225,ca510f2,"trial: balance target fixed, chains at the branch (464 chain buffers, target 610 ps), tiles 30 ps late (withdrawn)"
014ra-top-grt,2026-12-23,top,grt,0.0,0.0,10.0,0,,,,6231,2c93478,"trial: run 014 tree, resistance-aware global route: M7 3.65%; -41.2 ps on 151 before repair, met after; 186 hold buffers"
015-top-grt,2026-12-23,top,grt,0.0,0.0,10.0,0,,,,6231,8521e43,"run 014 tree, layers by resistance: M7 3.65%; 155 slew buffers; -41.2 ps on 151 before repair (same as trial 014ra)"
015-top-route,2026-12-24,top,route,-88.1,,-5.4,0,0,,,6231,8521e43,"detailed route 46 min 0 violations; extraction: rank A into tile 1 in_base -88.1 ps, 25 tile-input slew misses; routed repair 6290 hold buffers at 35 ps margin, 12116 nets, route began at 25491 violations"
015-rankb-place,2026-12-24,top,place,-146.6,-4100.7,19.8,,,90556,49473,,1012645,"rank B RTL placed (ideal clocks): banks to tiles +116.3 to +421.9 ps; worst port rank into rank A before timing repair"
016-tile,2026-12-24,tile,signoff,23.3,0.0,11.5,0,0,,,,abf7dcf,"make signoff from a clean checkout; netlist as run 009; SIGNOFF PASS (28) and --release PASS"
016-top-place,2026-12-24,top,place,-115.0,,,,,90556,49473,,abf7dcf,"rank B; 5102 slew buffers; ideal clocks after detailed placement"
016-top-cts,2026-12-24,top,cts,-93.4,-1157.6,10.0,,,,,6101,abf7dcf,"balance target fixed at 649.1 ps, 4 passes, 736 chain buffers; worst the rank gate enable"
016-top-grt,2026-12-24,top,grt,-9.3,-9.3,10.0,0,,91594,58693,6997,abf7dcf,"20.04% usage, M7 0.99%; 113 slew buffers; one endpoint (checker sample counter)"
016-top-route,2026-12-24,top,route,-9.4,,-28.3,0,0,,,6997,abf7dcf,"detailed route 55 min 0 violations; extraction: broadcast met, 3 slew misses, hold at a 256x32 SRAM write data pin"
016-top-eco,2026-12-24,top,eco,11.3,0.0,6.2,0,0,91648,59321,7297,ea6fe2c,"routed repair (10/35 ps hold margins, 637 cells, 1083 new guides, route from guides 61 min 0 violations) then 7 flip-flops to RVT for hold (-0.97 to +6.15 ps)"
016-make-signoff,2026-12-24,both,signoff,11.3,0.0,6.2,0,0,91648,59321,7297,ea6fe2c,"tile SIGNOFF PASS (and --release); top SIGNOFF PASS (29, --record, pending rows removed in fa28688); flat timing, scan shift, four-state, port-to-tap PASS; clock window 115.5/96.0 ps missed"
017-release,2026-12-24,both,signoff,11.3,0.0,6.2,0,0,91648,59321,7297,2c9828d,"release make signoff from a clean checkout, uninterrupted, 4 h 22 min 46 s; tile SIGNOFF PASS (28); top SIGNOFF PASS (30, record 17/17); figures equal run 016; clock window 115.5/96.0 ps missed; release-views 22 views"
018-top-cts,2026-12-24,top,cts,-68.1,,,,,90963,50737,5837,9f270d3,"trial from run 016's placement, 4 threads: 112 feeds at 8 taps, balance target 639.3 ps, 700 chain buffers; worst setup at the rank gate enable (run 016: -93.4 ps)"
018-top-grt,2026-12-24,top,grt,1.4,0.0,9.4,0,,91526,57695,6002,9f270d3,"trial: tree rules off before global route (first try stopped on GRT-0183); 20.02% usage; 165 hold buffers (run 016: 896)"
019-top-route,2026-12-24,top,route,-14.5,,-8.3,0,0,,,6002,1c509a2,"run 018's global route routed, 10 threads, 0 violations; window on the extraction 56.1 ps slow, 46.5 ps fast (run 016: 115.5/96.0); rebalance trial predicts 43.0/34.8 ps"
020-top-route,2026-12-24,top,route,-14.5,,-8.3,0,0,,,6002,88133b7,"make signoff from a clean checkout: tree, global route and detailed route as run 018/019 (routed database equal to run 019's); 39 min 0 violations"
020-top-eco-stop,2026-12-24,top,eco,,,,,,,,,88133b7,"routed repair stopped: EST-0104 inconsistent parasitics state at repair_design after the clock rebalance's direct edits"
020-top-eco,2026-12-24,top,eco,10.1,0.0,6.4,0,0,91600,58580,6449,9a965eb,"estimate and extraction read again after the rebalance (60 links added, 170 swapped); 890 cells, 1482 nets, route from guides 0 violations; 1 flip-flop to RVT for hold"
020-make-signoff,2026-12-24,both,signoff,10.1,0.0,6.4,0,0,91600,58580,6449,9a965eb,"continued by hand from the routed repair; tile SIGNOFF PASS (28); top SIGNOFF PASS (30, record 17/17); every project check PASS; clock window 43.0/36.8 ps met; IR 2.05%"
021-interrupted,2026-12-24,both,views,,,,,,,,,9a965eb,"make signoff from a clean checkout, stopped in the top's views when every run on the machine stopped (figures to there as run 020); make signoff again in the same checkout rewrote the tile's views and began the top's placement anew (date-based flow), stopped; stages now judged by content (flow/stage.py)"
021-make-signoff,2026-12-24,both,signoff,10.1,0.0,6.4,0,0,91600,58580,6449,1f91170,"make signoff from a clean checkout, uninterrupted, exit 0, 4 h 2 min 22 s; tile SIGNOFF PASS (28); top SIGNOFF PASS (30, record 17/17); every project check PASS; final database equal to run 020's; clock window 43.0/36.8 ps; IR 2.05%"
022-bench-races,2026-12-25,top,bench,,,,,,,,,59277b8,"signoff --only design,bench,gatesim,coverage,mutants,faults all PASS; 12 runs; the 14 interface cases without a run reached 2 to 11 times each; 14 deliberate faults caught; gatesim on run 021 netlists 24/24; coverage 100/100; mutants 30/30 and 20/20"
023-make-signoff,2026-12-25,both,signoff,10.1,0.0,6.4,0,0,91600,58580,6449,85741e2,"make signoff from a clean checkout with an empty build folder, uninterrupted, exit 0, 3 h 40 min 12 s; tile SIGNOFF PASS (28); top SIGNOFF PASS (31, record 17/17, faults 14/14); every project check PASS; every stage database equal to run 021's; release 1.2 views (22, 3 estimates)"
024-bench-counters,2026-12-25,top,bench,,,,,,,,,e8dbc8c,"signoff --only design,bench,gatesim,coverage,mutants,faults all PASS on release 1.2's netlists; counter_read_on_growth reads CHECKS and SKIPPED too (reached 8 times); faults 16/16"
025-fault-campaign-first,2026-12-25,both,campaign,,,,,,,,,a21a4ef,"first checker fault campaign on release 1.2's final netlists: 6,853 tile and 14,835 top faults; no dangerous fault compared and missed in a unit covered by design; figures step stopped on 5 detections before the first wrong beat; compare-bit recheck moved 110 faults to latent not revealed by INJECT; superseded by run 027"
026-make-signoff,2026-12-25,both,signoff,10.1,0.0,6.4,0,0,91600,58580,6449,c3953ab,"make signoff from a clean checkout with an empty build folder on a new machine, uninterrupted, exit 0, 4 h 51 min 5 s with CI and the fault campaign beside it; tile SIGNOFF PASS (28); top SIGNOFF PASS (31, record 17/17, faults 18/18); every project check PASS; final databases equal runs 021 and 023; release 1.3 views (22, 3 estimates)"
027-fault-campaign,2026-12-25,both,campaign,,,,,,,,,c3953ab,"checker fault campaign on run 026 final netlists (equal to release 1.2): 7,770 tile and 19,456 top faults; no fault compared and missed in a unit covered by design; array coverage 94.27% (93.64 to 94.91) over 11,910 dangerous; worst 461 samples to detection (3,688 loops, 254.5 us under the check-rate load), mean 48.4 (387 loops, 26.7 us); 85 latent revealed by INJECT, 110 not"
028-functional-eco,2026-12-26,top,signoff,5.9,0.0,4.0,0,0,91637,58869,6611,e212728,"INJECT_BIT by functional ECO on run 026's databases (checksums checked): edit list 164 edits, 319 cells added (37 taps, 18 hold buffers), 14 removed, 0 released cells resized or moved; every net routed again from its guides, 0 violations; 5 flavour swaps took -5.8 to +5.9 ps; tile SIGNOFF PASS (28); top sign-off of the changed layout in parts; every project check PASS; chains 8 and 9 now 4,495 and 375, scan_out inverted"
029-fault-campaign-inject-bit,2026-12-26,top,campaign,,,,,,,,,e212728,"top part of the checker fault campaign on run 028 final netlist (before its five flavour swaps, same models), closing test the 32-step INJECT_BIT walk; 19,675 top faults, run 027 ids kept for every released cell, tile part from run 027 (tile netlist equal); array coverage 94.27% (93.63 to 94.90) over 11,922 dangerous; 792 latent faults, all revealed by the walk, none unrevealed; run 027 110 unrevealed all revealed on the changed netlist"
030-port-rank-hold-buffers,2026-12-26,top,analysis,,,6.4,,,,,6593,c3953ab,"reports of run 026's routed top only: 4,750 hold buffers on the port rank's D paths from the tree stage's repair, need of 54 to 69 ps at FF from the derate spread without common-path credit; a minimum input delay of 60 ps (feat), 61 ps (wgt) and 49 ps (rst_n) from the mean arrival would free them"
031-make-signoff,2026-12-26,both,signoff,-1.77,-1.77,5.3,0,0,,60020,,afb3c69,"make signoff from a clean checkout with an empty build folder on a new machine, uninterrupted, exit 2, 4 h 38 min 27 s; new run with INJECT_BIT, the APPLY rule at a core reset and scan_en timed in shift; tile SIGNOFF PASS (28), database equal to release 1.3; top SIGNOFF FAIL, 29 passed, slack -1.77 ps at u_checker.sample_number[31] (1 of 15,269 endpoints); flat timing FAIL on that endpoint, fast clk window 45.6 ps against 45 FAIL, other project checks PASS; capture-clock swap of 30449b0 gave +5.35 ps on a copy by sign-off timing alone"
032-make-signoff,2026-12-26,both,signoff,5.35,0,5.3,0,0,,60020,,55a50a4,"make signoff from a clean checkout with an empty build folder, uninterrupted, exit 0, 4 h 9 min 40 s; release 1.4; tile SIGNOFF PASS (28), database equal to release 1.3; top SIGNOFF PASS (30), 24 deliberate faults, gatesim 24 of 24 with the APPLY sweep; placed, routed and filled databases equal to run 031; routed repair's capture-clock swap took setup from -1.77 to +5.35 ps and nine tile branch swaps took the fast clk window from 45.6 to 43.7 ps (slow 51.7 to 44.5); every project check PASS; release-views 22 views"
