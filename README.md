# ganymede-mxu

ganymede-mxu is an INT8 convolution multiply-accumulate array with sampled
redundant checking, built on ASAP7 for 1.06 GHz (943.4 ps) at the SS corner.
Sixteen copies of one hardened tile (`mxu_tile`, six lanes of a four-tap dot
product) sit under a top (`ganymede_mxu`) that holds the sequencer, the result
merge, the checker with six SRAMs and a 32-bit AHB-Lite control port on an
asynchronous 400 MHz clock. The array performs 384 MACs per cycle.

![Routed top: two rows of eight tiles about the spine, with the SRAM bay at the east end](runs/011-top-routed.png)

The specification is in doc/specification.rst, the ports and registers in
doc/interface.rst, notes for chip integration in doc/integration.rst and the
plan review in doc/design_review.rst.

## Status

The design is **not signed off**. The tile `mxu_tile` is signed off: its
whole `signoff run` gave SIGNOFF PASS (runs/005, commit 58b1611), and again in
the first whole `make signoff` from a clean checkout (runs/009, commit
3c2b4a1), whose tile netlist is identical. The top is not signed off. Its
latest build (runs/011, the flow files of commit e4993eb, tile views of run
009) joins the tiles' scan chains in the RTL, feeds the clock from a north pin
over the middle of the array through a balanced trunk, and carries a grid with
M7 straps. Its sign-off run (not a clean `make signoff`: the tile was not
rebuilt and the routed repair stage was not run on it) leaves slack, slew,
clock slew open, each in signoff/pending with its figure and cause. IR drop
(2.17%), DRC, equivalence, LVS and the die-area goal now pass at the top.

Commits after e4993eb give every clock pin a short wire from its own driver
(a buffer beside each tile's pin, a driver for each SRAM, leaf nets split and
their drivers moved to their pins), write the tile's views at the 60 ps input
transition that they now allow as a limit, run the tile's sign-off beside the
top's flow, and pin the top's flow and routed repair at 10 threads. The trial
of these on run 011's floorplan (runs/012) had no clock pin over 31.1 ps at
the slow corner at the tree (estimate; run 011's tree had 38 over 60 ps) and
routed globally without overflow. Their first whole `make signoff` from a
clean checkout is runs/012 and is not finished, so the figures below are
still those of run 011.

The table gives the targets against what has been measured, with the run and
commit of each figure.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput (`bench_macs_per_cycle`) | at least 384 | 384.00 | top bench, test=workload (RTL) | 8f2584c |
| Loops per completed check (`bench_loops_per_check`) | at most 10 | 8.25 | top bench, test=check_rate (RTL) | 8f2584c |
| Tile sign-off (`signoff run signoff/mxu_tile.toml`) | SIGNOFF PASS | SIGNOFF PASS | runs/005 | 58b1611 |
| Tile setup slack, sign-off, slow corner | at least 0 | +23.3 ps | runs/005 | 58b1611 |
| Tile hold slack, sign-off, fast corner | at least 0 | +11.5 ps | runs/005 | 58b1611 |
| Tile static IR drop | 0.5% | 0.45% (VDD) | runs/005 | 58b1611 |
| Tile power, workload | | 9.72 mW | runs/005 | 58b1611 |
| Tile placed setup WNS, slow corner | at least -47 ps | -5.7 ps | runs/005 | 58b1611 |
| Tile utilization, placed | 54% | 54.05% | runs/005 | 58b1611 |
| Tile aspect (width:height) | 1.5 | 1.491 | runs/005 | 58b1611 |
| Tile detailed-route violations | 0 | 0 | runs/005 | 58b1611 |
| Top placed setup WNS, slow corner | at least -47 ps | -42.3 ps (96 um spine); -47.9 ps (114 um spine, ranks held) | runs/006, runs/007 | 8f2584c, dcbe50a |
| Top setup and hold after the tree | at least 0 | -0.1 ps, hold met (6,693 buffers) | runs/011 | e4993eb |
| Top global-route overflow | 0 | 0 (17.06% usage) | runs/011 | e4993eb |
| Top setup after global route | at least 0 | -42.0 ps on 9 endpoints (rank-gate enables, global-route estimate), hold met (1,498 more buffers) | runs/011 | e4993eb |
| SLVT share per level | at most 25% | tile 0%, top 0% (35,811 cells), final netlists | `make final-slvt-tile final-slvt-top`, runs/011 | e4993eb |
| Tile cells (planned 26,000) | size bar 1.5 x 52,000 | 19,899 synthesized | runs/002 | 9e32041 |
| Port to tap latency | at most 5 cycles | 4 edges for every tile and port, routed netlists | `make port-to-tap`, runs/011 | e4993eb |
| Coverage, top bench | 90% lines and branches | 100% lines, 100% branches | `signoff --only coverage` | 8f2584c |
| Mutants, top bench | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff --only mutants` | 8f2584c |
| Mutants, tile bench | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | runs/005 | 58b1611 |
| Whole `make signoff` from a clean checkout | both levels to GDS, every check | 3 h 32 min: both levels to GDS and views, both sign-off runs, every project check | runs/009 | 3c2b4a1 |
| Tile sign-off in that run | SIGNOFF PASS | SIGNOFF PASS, figures as runs/005 | runs/009 | 3c2b4a1 |
| Top sign-off (`signoff run signoff/ganymede_mxu.toml`) | SIGNOFF PASS | SIGNOFF OPEN with the rows of signoff/pending: slack, electrical and clocks open; the other 25 checks pass (the run recorded in runs/signoff.csv; lock is checked in CI) | runs/011 | e4993eb |
| Top setup slack, sign-off, func SS | at least 0 | -15.3 ps on 3 endpoints (checker head taps) | runs/011 | e4993eb |
| Top hold slack, sign-off, FF | at least 0 | -5.1 ps on 3 endpoints (256x32 SRAM write data); met at SS | runs/011 | e4993eb |
| Top static IR drop | 2.5% | 2.17% VDD, 2.01% VSS (run 009: 5.38%, 5.05%); the flow reads 2.36% and 2.06% from the same bump map | runs/011 | e4993eb |
| Top detailed-route violations | 0 | 0 (55 min, 6 threads) | runs/011 | e4993eb |
| Top grid, LVS, macros, equiv, rtl, gatesim | pass | pass | runs/011 | e4993eb |
| Top DRC | pass | 0 judged violations (run 009: 1,379 on the grid's via stacks); 327,246 markers in the 17 stock classes, 360 of 1,800 windows | runs/011 | e4993eb |
| Top power, workload | | 226.8 mW (SRAM power an estimate) | runs/011 | e4993eb |
| Scan shift on the routed netlists | every chain | 10 chains, 30,610 flip-flops, 3,576 cycles in both clock orders: PASS (tile 2 chains PASS in run 009) | runs/011 | e4993eb |
| Flat timing, routed netlists with SPEF | setup and hold met | func slow -118.5 ps on 327 endpoints (tile reset broadcast into column 7), hold -5.1 ps at FF as the top's run; shift met at SS, no register unclocked | runs/011 | e4993eb |
| Top clock, `clk` registers, slow | mean at most 700 ps | 573.2 to 619.0 ps, mean 594.1 ps (run 009: 608.9 to 819.2) | `make clock-report-top`, runs/011 | e4993eb |
| Top clock window of both levels | 60 ps slow, 45 ps fast (40 ps until review row 51) | 59.1 ps slow, 50.2 ps fast (miss) | `make clock-targets`, runs/011 | e4993eb |
| Top clock-pin slew, TT | at most 60 ps | 115.6 ps on 34 pins (east pair rank leaves) | runs/011 | e4993eb |
| Top hold buffers | | 8,191 (run 009: 12,161) | runs/011 | e4993eb |
| Top slew, SS | at most 0.32 ns | 1.08 ns on 141 pins (checker capture lines) | runs/011 | e4993eb |
| Top channels, orientations, pin sides, supply layers | plan | 7.977 um channels, R0 and MX rows, every port on its side, M8 and M9 straps of both nets | `make final-top final-supply`, runs/011 | e4993eb |

Known weaknesses:
- The top's figures of runs/011 come from one build outside a clean
  `make signoff`: the tile views of run 009 were reused and the routed repair
  stage (`top-eco`) was not run on that database. The next whole run from a
  clean checkout gives the figures of record.
- The routed repair stage converges (0 router violations in 41 minutes on run
  009's database, every untouched wire kept) but took about 55 minutes there,
  and on that database it left func setup at -92.1 ps and hold at FF at
  -19.6 ps. Its margins have since been widened and the scan inputs held at the
  core period; neither change has run yet. A timing miss after it is printed
  and left to sign-off.
- The clock taps are balanced on the slow views, so at the fast corner the
  tiles' registers stand up to 9 ps after the top's latest and the window of
  both levels reads 50.2 ps against 40 ps (runs/011).
- The delay chains that balance the taps hang on the tap nets, up to 30 chain
  heads on one tap, which raised every branch by about 30 ps (runs/010).
- The global-route estimate reads clock arrivals on long clock nets 136 to
  150 ps late against the routed extraction, so global route is no judge of
  the last 100 ps at the top. flow/ganymede_mxu/wire_rc.tcl holds per-layer
  values that match long data nets within 3%, but the flow does not use them
  yet and they do not fix the clock estimate.
- The grid's repair of the channels puts an M7 pair under the AHB pins and
  beside the `clk` pin. Both routed without violation in runs/011.
- The top bench holds `scan_en` at 0 and checks `scan_out[7:0]` for 0; a mutant
  on the data side of the scan-out AND is seen only by the scan shift
  simulation on netlists, and `scan_out[9:8]` are left unread because the
  stitched netlist drives them from the chains.
- Flat timing's shift mode opens every clock gate held at 1 on one pin by
  holding the other pin at 0 at that cell, since OpenSTA passes no rising edge
  through ASAP7's gate otherwise.
- The scan shift simulation holds the functional inputs at 0 and checks a
  chain's clock only by running the two clocks in both orders.
- The tile is 23% under the planned 26,000 cells (runs/002). The planned size
  is corrected in the specification rather than padded.

## Closed and open

Closed: specification and review table (rows 27 to 43 cover the clock and scan
changes), reference model with its tests, RTL of both levels with its one
change after freeze (doc/specification.rst section 12.6), tile and top benches,
constraints of both levels and modes, scan at both levels with the tiles'
chains in the top's RTL (equiv and rtl PASS on the routed top), the tile to GDS
with SIGNOFF PASS, the top's clock trunk, grid with adjacent-layer vias and
bump-fed drop analysis, the routed repair stage in the chain, hand-off views
with a manifest (`make release-views`), the project's checks (scan shift,
four-state, flat timing with the top's own port budgets, clock reports and
targets, port-to-tap, final SLVT, outline, array, pin and supply checks),
each with a failing case.

Open: the top's misses in signoff/pending (setup -15.3 ps, hold -5.1 ps at
FF, slew on the checker's capture lines, clock-pin slew, flat timing), the fast-corner
clock window, a clean `make signoff` with the repair stage, and release 1.0.

## Tools

The project needs the installed `signoff` command, which is its sign-off (only
SIGNOFF PASS is signed off), and OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with read_slang, Verilator, Icarus Verilog and Python 3 with pytest. The ASAP7
kit and its fakeram views come from the flow's platform folder.

## Use

- `make test` runs what CI runs: the model and script tests, `signoff run
  --only lock,design,bench,mutants,coverage` at both levels, the tile flow through
  placement with its floorplan check, `signoff run --early` on the placed tile,
  and the top's synthesis with `signoff run --early` on its netlist.
- `make tile-place`, `tile-cts`, `tile-grt`, `tile-route`, `tile-final` and
  `tile-views` take the tile to its hand-off views in build/views/mxu_tile.
- `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-final`
  and `top-views` do the same for the top, from the tile's views (6 threads,
  `TOP_NUM_CORES`). `top-eco` repairs the routed database against its
  extraction and routes only the changed nets.
- `make signoff` builds both levels to GDS and views, then runs `signoff run`
  on the tile and the top and the project's checks; thread counts are pinned
  (tile flow 8, top flow 6, sign-off 8 jobs).
- `make release-views` writes every hand-off view of both levels into
  build/release with a manifest of sizes, checksums, commands and runs.
- `make scan-shift-tile`, `scan-shift-top`, `four-state`, `flat-timing`,
  `clock-report-tile`, `clock-report-top`, `clock-targets`, `port-to-tap`,
  `final-slvt-tile`, `final-slvt-top`, `final-tile`, `final-top`,
  `final-supply`, `tile-check` and `top-check` run the project's own checks.
- `make top-bumps` writes the bump feed points (signoff/ganymede_mxu.bumps.toml,
  generated, from scripts/bump_sources.py).
- `make tile-lanes` repeats the lane-count sweep.

build/ is made by the flows and is never committed.
