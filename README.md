# ganymede-mxu

ganymede-mxu is an INT8 convolution multiply-accumulate array with sampled
redundant checking, built on ASAP7 for 1.06 GHz (943.4 ps) at the SS corner.
Sixteen copies of one hardened tile (`mxu_tile`, six lanes of a four-tap dot
product) sit under a top (`ganymede_mxu`) that holds the sequencer, the result
merge, the checker with six SRAMs and a 32-bit AHB-Lite control port on an
asynchronous 400 MHz clock. The array performs 384 MACs per cycle.

![Routed top (run 023): two rows of eight tiles about the spine, rank A and the two banks of rank B in red, the SRAM bay at the east end](runs/023-top-routed.png)

The specification is in doc/specification.rst, the ports and registers in
doc/interface.rst, notes for chip integration in doc/integration.rst and the
plan review in doc/design_review.rst.

## Status

Both levels are signed off against their specification. Run 023, one
uninterrupted `make signoff` from a clean checkout of 85741e2 with an empty
build folder (3 h 40 min), gave SIGNOFF PASS for the tile `mxu_tile` (28
checks passed) and for the top `ganymede_mxu` (31 checks passed, the record
and the fourteen deliberate faults among them), with the die-area
goals of both levels, and every target that the project checks with its own
scripts was met in the same run, the clock window of both levels included
(43.0 ps slow and 36.8 ps fast, limits 60 and 45). Setup (+10.1 ps at SS),
hold (+6.4 ps at FF), slew, capacitance, DRC, LVS, IR drop (2.05%, limit
2.5%) and equivalence pass at sign-off, and flat timing passes in both modes
at both corners. Every database of both levels, stage by stage, equals run
021's (release 1.1) byte for byte, so every figure of the table below is
also run 021's. The top's bench has twelve runs, which reach every row of
the interface's outcome table (runs/022). Nothing is in signoff/pending.

## Release

Release 1.2 is commit 85741e2, tagged `v1.2`, built and signed off by run 023.
Its layout equals release 1.1's: the final databases of both levels have the
SHA-256 sums of run 021's (top a39e96eb7a6b0bdd..., tile e3b27d5ce8ed852e...,
runs/023).

| Level | Commit | Run | Verdict |
|---|---|---|---|
| `mxu_tile` | 85741e2 (`v1.2`) | runs/023, `make signoff` from a clean checkout | SIGNOFF PASS, 28 checks passed |
| `ganymede_mxu` | 85741e2 (`v1.2`) | runs/023, `make signoff` from a clean checkout | SIGNOFF PASS, 31 checks passed (record 17 of 17, faults 14 of 14) |
| project checks | 85741e2 (`v1.2`) | runs/023 | all PASS, `make signoff` exits 0 |
| hand-off views | 85741e2 (`v1.2`) | runs/023, `make release-views RELEASE_RUN=023` | 22 views with a manifest, 3 marked as estimates (typical-only SRAM models) |

Release 1.1 (`v1.1`, 1f91170, runs/021) has the same layout and a bench of ten
runs.

Release 1.0 (`v1.0`, 2c9828d, runs/017) gave SIGNOFF PASS at both levels but
missed the clock window, so it was not signed off against its specification.
Release 1.2 changes no design file and no flow result against release 1.1.
It judges stages by the content of their inputs (flow/stage.py), holds each
stage's input list against its hook scripts (flow/stage_inputs.py), and adds
two bench runs that reach every meeting of requests of the interface's
outcome table, each with a deliberate fault that the sign-off's faults check
plants (runs/022).

The table gives the targets against what has been measured, with the run and
commit of each figure.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput (`bench_macs_per_cycle`) | at least 384 | 384.00 | top bench, test=workload (RTL) | 8f2584c |
| Loops per completed check (`bench_loops_per_check`) | at most 10 | 8.25 | top bench, test=check_rate (RTL) | 8f2584c |
| Tile sign-off (`signoff run signoff/mxu_tile.toml`) | SIGNOFF PASS | SIGNOFF PASS, and with `--release` | runs/016 (first in runs/005) | abf7dcf (58b1611) |
| Tile setup slack, sign-off, slow corner | at least 0 | +23.3 ps | runs/005 | 58b1611 |
| Tile hold slack, sign-off, fast corner | at least 0 | +11.5 ps | runs/005 | 58b1611 |
| Tile static IR drop | 0.5% | 0.45% (VDD) | runs/005 | 58b1611 |
| Tile power, workload | | 9.72 mW | runs/005 | 58b1611 |
| Tile placed setup WNS, slow corner | at least -47 ps | -5.7 ps | runs/005 | 58b1611 |
| Tile utilization, placed | 54% | 54.05% | runs/005 | 58b1611 |
| Tile aspect (width:height) | 1.5 | 1.491 | runs/005 | 58b1611 |
| Tile detailed-route violations | 0 | 0 | runs/005 | 58b1611 |
| Top placed setup WNS, slow corner | at least -47 ps | -42.3 ps (96 um spine); -47.9 ps (114 um spine, ranks held) | runs/006, runs/007 | 8f2584c, dcbe50a |
| Top setup and hold after the tree | at least 0 | -68.1 ps on 14 endpoints (the rank gate's enable, met after global route), hold met (5,837 buffers); run 016 -93.4 ps | runs/023 | 85741e2 |
| Top global-route overflow | 0 | 0 (20.02% usage) | runs/023 | 85741e2 |
| Top setup after global route | at least 0 | +1.4 ps, hold met (165 more buffers); run 016 -9.3 ps | runs/023 | 85741e2 |
| Top setup on the routed extraction, before the routed repair | at least 0 | -14.5 ps (tile 0 `in_feat[127]`), hold -8.3 ps; run 016 -9.4 and -28.3 ps | runs/023 | 85741e2 |
| Slew on the routed extraction, before the routed repair | 0 pins over their limits | 1 pin (runs 016, 015, 014 and 013: 3, 25, 55 and 483) | runs/023 | 85741e2 |
| SLVT share per level | at most 25% | PASS on the final netlists (58,580 top cells) | `make final-slvt-tile final-slvt-top`, runs/023 | 85741e2 |
| Tile cells (planned 26,000) | size bar 1.5 x 52,000 | 19,899 synthesized | runs/002 | 9e32041 |
| Port to tap latency | at most 5 cycles | 5 edges for every tile and port group, routed netlists with rank B | `make port-to-tap`, runs/023 | 85741e2 |
| Interface outcome rows with a bench run (Interface, section 9.1) | every row | 38 of 38 in 12 runs; the 14 rows without a run in release 1.1 reached 1 to 11 times each, 6 by `bus_races` and 8 by `checker_races`; run 023 passed the same bench | runs/022, runs/023 | 59277b8, 85741e2 |
| Deliberate faults, top (`signoff --only faults`) | each caught | 14 of 14 caught, each by its own run | runs/022 | 59277b8 |
| Coverage, top bench | 90% lines and branches | 100% of 492 lines, 100% of 202 branches | runs/022 | 59277b8 |
| Mutants, top bench | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | runs/022 | 59277b8 |
| Top gatesim, 12 runs on the synthesized and final netlists | pass | 24 of 24 (run 021's netlists) | runs/022 | 59277b8 |
| Mutants, tile bench | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | runs/005 | 58b1611 |
| Whole `make signoff` from a clean checkout | both levels to GDS, every check | run 023: 3 h 40 min 12 s uninterrupted from an empty build folder, exit 0, every check PASS, every stage's database equal to run 021's; run 021: 4 h 2 min 22 s; run 020 stopped in the routed repair (EST-0104) and was continued by hand; run 017 (release 1.0): every check but the clock window | runs/023, runs/021, runs/020, runs/017 | 85741e2; 1f91170; 88133b7 and 9a965eb; 2c9828d |
| Tile sign-off in that run | SIGNOFF PASS | SIGNOFF PASS, figures as runs/005 | runs/023 | 85741e2 |
| Top sign-off (`signoff run signoff/ganymede_mxu.toml`) | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed, record 17 of 17, faults 14 of 14 (run 021: 30 checks, no faults; runs 016 and 017 likewise; run 013: SIGNOFF FAIL, slack and electrical open) | runs/023 | 85741e2 |
| Top setup slack, sign-off, func SS | at least 0 | +10.1 ps (run 017: +11.3 ps; run 013: -52.9 ps on 168 endpoints) | runs/023 | 85741e2 |
| Top hold slack, sign-off, FF | at least 0 | +6.4 ps (run 017: +6.2 ps; run 013: -9.8 ps) | runs/023 | 85741e2 |
| Top static IR drop | 2.5% | sign-off 2.05% VDD, 1.90% VSS, worst among the delay links at column 7's tap (run 017: 1.37% and 1.44%) | runs/023 | 85741e2 |
| Top detailed-route violations | 0 | 0 (31.5 min, 10 threads); the routed repair's route from guides 0 | runs/023 | 85741e2 |
| Top grid, LVS, macros, equiv, rtl, gatesim | pass | pass | runs/023 | 85741e2 |
| Top DRC | pass | pass (2,602 s) | runs/023 | 85741e2 |
| Top power, workload | | 240.0 mW, 13.5 mW of it clock (SRAM power an estimate) | runs/023 | 85741e2 |
| Scan shift on the routed netlists | every chain | 10 chains, 31,660 flip-flops, 4,626 cycles in both clock orders: PASS; tile 2 chains PASS | runs/023 | 85741e2 |
| Flat timing, routed netlists with SPEF | setup and hold met | met in both modes at both corners: func setup +11.0 ps at SS, hold +6.4 ps at FF; no register unclocked | runs/023 | 85741e2 |
| Top clock, `clk` registers, slow | mean at most 700 ps | 629.4 to 652.6 ps, mean 641.0 ps | `make clock-report-top`, runs/023 | 85741e2 |
| Top clock window of both levels | 60 ps slow, 45 ps fast (40 ps until review row 51) | 43.0 ps slow, 36.8 ps fast (runs 016 and 017: 115.5 and 96.0) | `make clock-targets`, runs/023 | 85741e2 |
| Top clock-pin slew, TT | at most 60 ps | 23.9 ps at worst (sign-off clocks PASS) | runs/023 | 85741e2 |
| Top hold buffers | | 6,449: 5,837 after the tree, 165 at global route, 447 in the routed repair (run 017: 7,297) | runs/023 | 85741e2 |
| Top slew, SS | at most 0.32 ns, tile inputs 0.06 ns | met (sign-off electrical PASS; run 013: 483 pins over) | runs/023 | 85741e2 |
| Top channels, orientations, pin sides, supply layers | plan | 7.977 um channels, R0 and MX rows, every port on its side, M8 and M9 straps of both nets | `make final-top final-supply`, runs/023 | 85741e2 |

Known weaknesses:
- Run 016's chain was stopped after the routed repair and continued by hand;
  the release run 017 then ran the whole chain uninterrupted from a clean
  checkout of 2c9828d and gave the same figures (runs/017).
- The routed repair routes every net again from its guides, 61 minutes at
  10 threads, because the router assigns tracks to every guide whether or
  not a net kept its wire (runs/016). The new route moved the hold of
  endpoints that the repair did not touch by up to 11 ps, more than their
  10 ps margin; flavour swaps after the repair mended the one miss
  (-0.97 ps).
- The global route's estimate read rank A's broadcast as met in run 015 where
  the routed extraction read -88.1 ps: it is no judge of the last 100 ps on
  the spine's long nets.
- The clock window is met through a routed rebalance that is tuned at the
  slow corner only (review row 69); the fast window has 8.2 ps to spare
  (36.8 ps against 45). Before the rebalance, the routed window with the
  feeds was 56.1 ps slow and 46.5 ps fast (runs/019).
- Static IR drop rose from 1.44% to 2.05% (limit 2.5%) with the feeds and
  their delay chains, which stand together at the column taps. The worst
  point of both nets lies among the links at column 7's tap (runs/023). No
  change was tried.
- The global-route estimate reads clock arrivals on long clock nets 136 to
  150 ps late against the routed extraction, so global route is no judge of
  the last 100 ps at the top. Every stage now estimates wires with
  flow/ganymede_mxu/wire_rc.tcl, whose per-layer values match long data nets
  within 3%; they do not fix the clock estimate.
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
- The interface cases' runs check the compare, the arming and the sample
  opportunity against each other and against the event timing, since no
  port shows them, so a change that moved two of them by the same number of
  edges would pass. Simulation takes every synchronizer input on the first
  edge, so a CLEAR between a count and a report that arrive apart is not
  reached (runs/022).
- The stage stamps ran in a whole `make signoff` only from an empty build
  folder (run 023), where every stage runs. A kept build, a checkout laid
  anew over a finished build folder, was tried on the tile's whole flow and
  on a copy of run 020's build (every stage kept), not in a whole `make
  signoff`.
- A stage's inputs are listed by hand. The build holds each list against the
  hook scripts and the files they source or open, but not against the
  routed repair's and the views' own scripts or reads through other commands,
  so such a file missing from a list does not make its stage run again.
  The tile's GDS and SPEF carry the
  time they were written, so a tile finish that runs again makes the top's
  repair and finish run again even where the layout is unchanged.
- The tile is 23% under the planned 26,000 cells (runs/002). The planned size
  is corrected in the specification rather than padded.

## Closed and open

Closed: specification and review table (rows 27 to 67 cover the clock, scan,
tile input and rank B changes), reference model with its tests, RTL of both
levels with its two changes after freeze (doc/specification.rst section 12.6),
tile and top benches (the top's at the new latency, 14 of 14 on the RTL with
rank B, with a beat in the first cycle after a core reset),
constraints of both levels and modes, scan at both levels with the tiles'
chains in the top's RTL (equiv and rtl PASS on the routed top), the tile to GDS
with SIGNOFF PASS, the top's clock trunk, grid with adjacent-layer vias and
bump-fed drop analysis, the routed repair stage in the chain, hand-off views
with a manifest (`make release-views`), the project's checks (scan shift,
four-state, flat timing with the top's own port budgets, clock reports and
targets, port-to-tap, final SLVT, outline, array, pin and supply checks),
each with a failing case.

Closed in runs/013: clock-pin slew at every pin, flat timing that agrees with
the top's own run, the tile's `--record` and `--release` sign-off runs.

Closed in runs/016: rank B through the whole flow (the broadcast met on the
routed extraction, five edges from port to tap), a routed repair that
converges (10 ps hold margin, 35 ps behind changed nets, route from guides, 0
violations) with flavour swaps for hold after it, the top's setup, hold and
slew at sign-off, flat timing in both modes at both corners, and the tile's
`--release` run again, and the top's first `--release` run (SIGNOFF PASS).

Closed in runs/017: release 1.0 (`v1.0`, commit 2c9828d), an uninterrupted
`make signoff` from a clean checkout whose figures equal the table's, and its
hand-off views.

Closed in runs/020: the clock window of both levels (feed buffers at the
taps and the routed clock rebalance, runs/018 to 020), with SIGNOFF PASS at
both levels and every project check passing on the same build.

Closed in runs/021: one uninterrupted `make signoff` from a clean checkout
(1f91170) with SIGNOFF PASS at both levels and every project check passing,
the figures of this README's table, and release 1.1 from it.

Closed in runs/022: a bench run for every row of the interface's outcome
table, with the event timing that aims them (Interface, section 9.2), and a
deliberate fault for each of the fourteen new cases, all caught.

Closed in runs/023: release 1.2 (`v1.2`, 85741e2), one uninterrupted `make
signoff` from a clean checkout with an empty build folder, with SIGNOFF PASS
at both levels, the faults check among the top's, every project check
passing, and a layout equal to release 1.1's; its hand-off views.

Open: nothing in signoff/pending. The weaknesses above are listed, not
targets missed.

## Tools

The project needs the installed `signoff` command, which is its sign-off (only
SIGNOFF PASS is signed off), and OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with read_slang, Verilator, Icarus Verilog and Python 3 with pytest. The ASAP7
kit and its fakeram views come from the flow's platform folder.

## Use

- `make test` runs what CI runs: the stage input check, the model and script
  tests, `signoff run --only lock,design,bench,mutants,coverage` at both
  levels, the tile flow through placement with its floorplan check, `signoff
  run --early` on the placed tile, and the top's synthesis with `signoff run
  --early` on its netlist.
- `make tile-place`, `tile-cts`, `tile-grt`, `tile-route`, `tile-final` and
  `tile-views` take the tile to its hand-off views in build/views/mxu_tile.
- `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-final`
  and `top-views` do the same for the top, from the tile's views (10 threads,
  `TOP_NUM_CORES`). `top-eco` repairs the routed database against its
  extraction, gives the changed nets new guides, routes every net again from
  its guides, and then swaps flavours for setup and hold, which needs no
  route.
- `make signoff` builds both levels to GDS and views, then runs `signoff run`
  on the tile and the top and the project's checks; thread counts are pinned
  (tile flow 8, top flow and routed repair 10, sign-off 8 jobs, the tile's
  run at 4 jobs beside the top's flow).
- A stage of either flow runs only when the content of its inputs has changed
  since its stamp was written (flow/stage.py, stamps under build/), so a
  checkout laid anew, or views written again with equal content, start from
  the first stage whose inputs differ. Each stage's inputs (sources, hook
  scripts, settings, the results of the stage before and the tile's views)
  are listed in flow/mxu_tile/flow.mk and flow/ganymede_mxu/flow.mk. Every
  stage, and `make test` first of all, holds these lists against the hook
  scripts that each config.mk names and the files that they source or open,
  and stops when a list lacks one or a path cannot be worked out
  (flow/stage_inputs.py). It does not follow the scripts that the routed
  repair and the views run, and it sees neither reads through commands other
  than `source`, `open` and `read_*` nor tool and PDK files (every SDC sources
  /opt/signoff/sdc.tcl).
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
