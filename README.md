# ganymede-mxu

ganymede-mxu is an INT8 convolution multiply-accumulate array with sampled
redundant checking, built on ASAP7 for 1.06 GHz (943.4 ps) at the SS corner.
Sixteen copies of one hardened tile (`mxu_tile`, six lanes of a four-tap dot
product) sit under a top (`ganymede_mxu`) that holds the sequencer, the result
merge, the checker with six SRAMs and a 32-bit AHB-Lite control port on an
asynchronous 400 MHz clock. The array performs 384 MACs per cycle.

![Placed tile](runs/003-tile-placed.png)

The specification is in doc/specification.rst, the ports and registers in
doc/interface.rst, notes for chip integration in doc/integration.rst and the
plan review in doc/design_review.rst.

## Status

The design is **not signed off**. The tile `mxu_tile` is signed off: its
whole `signoff run` gave SIGNOFF PASS (runs/005, commit 58b1611). The top was
placed within the placed-timing bound on its first floorplan (runs/006), and
taken through seven clock trees and global routes (runs/007). The seventh was
routed in detail as a trial and run through `signoff run` whole (runs/008):
SIGNOFF FAIL, with every miss traced to its cause there. Its fixes (the weight
SRAMs under both supplies' M9 stripes, a gap between the stacked weight SRAMs,
the tile's layout in the top's GDS, scan_en and scan_in held at 0 in func)
are committed. A whole `make signoff` from a clean checkout of commit 3c2b4a1
is running (run 009); its figures replace the trial's here when it ends.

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
| Top setup and hold after the tree | at least 0 | -27.0 ps, hold met (12,869 buffers) | runs/007 | dcbe50a |
| Top global-route overflow | 0 | 0 | runs/007 | dcbe50a |
| Top setup after global route | at least 0 | -140.5 ps on 21 endpoints (pair ranks), hold met | runs/007 | dcbe50a |
| SLVT share per level | at most 25% | tile 0%, top 0% | runs/005, runs/006 | 8f2584c |
| Tile cells (planned 26,000) | size bar 1.5 x 52,000 | 19,899 synthesized | runs/002 | 9e32041 |
| Port to tap latency | at most 5 cycles | 4 edges for every tile and port | `make port-to-tap`, synthesized top, routed tile | 8f2584c |
| Coverage, top bench | 90% lines and branches | 100% lines, 100% branches | `signoff --only coverage` | 8f2584c |
| Mutants, top bench | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff --only mutants` | 8f2584c |
| Mutants, tile bench | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | runs/005 | 58b1611 |
| Scan shift, tile and top | every chain | tile 2 chains (routed tile), top 9 chains, 30,610 flops (placed top) | `make scan-shift-tile`, `scan-shift-top` | 8f2584c |
| Top sign-off (`signoff run signoff/ganymede_mxu.toml`), routed trial | SIGNOFF PASS | SIGNOFF FAIL: equiv, rtl, macros, grid, routing, ir, drc, lvs, slack, clocks, electrical | runs/008 | dcbe50a (layout) |
| Top setup slack, routed trial, func SS | at least 0 | -31.5 ps on 13 endpoints (scan_en, scan_in held at 0) | runs/008 | d5f48fe (SDC) |
| Top hold slack, routed trial, FF | at least 0 | -36.1 ps on 103 endpoints (chain hops into the pair ranks) | runs/008 | dcbe50a |
| Top static IR drop, routed trial | 2.5% | 5.26% (VDD, at a weight SRAM cut off from VSS) | runs/008 | dcbe50a |
| Top power, workload, routed trial | | 223.8 mW | runs/008 | dcbe50a |
| Top detailed-route violations, routed trial | 0 | 1 (M4 spacing at the stacked weight SRAMs) | runs/008 | dcbe50a |

Known weaknesses:
- The top's tree builder hangs clock gates at the macro sinks' level, so gated
  branches and the tiles' pins come out early. A project script adds buffers
  ahead of early gates and tiles after the tree (doc/specification.rst,
  section 7).
- The top's tree is about 800 ps deep at the slow corner, so the 5% derates
  cost about 80 ps of hold at every port and SRAM input (runs/007).
- The top's grid stacks vias from M5 straight to M8, whose 1.6 um landings
  break the 640 nm width limit of M6 and M7 (938 and 287 places in the trial,
  runs/008). The grid needs M7 straps of its own; that changes the floorplan.
- The routed trial's IR drop (5.26%) peaks at a weight SRAM; whether the drop
  stays over 2.5% once the SRAM reaches VSS is read from run 009.
- `equiv` and `rtl` count the tiles' `scan_in` pins, which the stitching joins
  to the chains, as changed macro inputs, because [[inserted]] `ports` takes
  only top-level ports; `rtl` then leaves the spare lane's sums undecided
  (signoff/pending, a tool row).
- The global route's estimates are pessimistic against the routed extraction
  by over 100 ps on long spine paths (the pair ranks, runs/008), so global
  route is no judge of the last 100 ps at the top.
- The repair stage on the routed database (flow/ganymede_mxu/eco.tcl) repairs
  against extracted parasitics, but its detailed route did not converge on
  the trial (runs/008) and it is not in the flow's chain.
- Flat timing counts `at_mean_arrival` over all registers, the tiles' inner
  ones included, so its port slacks are taken from a different mean arrival
  than the top's own run.
- In `shift`, OpenSTA passes no rising edge through a clock gate whose test
  enable is held at 1, so the project's flat timing sees the gated registers
  as unclocked in that mode. `signoff` times them.
- The scan shift simulation holds the functional inputs at 0 and checks a
  chain's clock only by running the two clocks in both orders.
- The tile is 23% under the planned 26,000 cells (runs/002). The planned size
  is corrected in the specification rather than padded.

## Closed and open

Closed: specification and review table, reference model with its tests, RTL of
both levels (frozen at 8f2584c, doc/specification.rst section 12.6), tile and
top benches (all runs pass on RTL), constraints of both levels and modes, scan
insertion and stitching at both levels, the tile to GDS with its hand-off views
and SIGNOFF PASS, the top placed within the bound, the top routed, finished and
viewed (trial, runs/008), the project's scripts (scan shift, four-state, flat
timing, clock report, port-to-tap, floorplan and chain checks, grid check over
the SRAMs, bump feed points), each with a failing case.

Open: the whole `make signoff` of run 009 and its record; the top's misses in
signoff/pending (timing, slew, clocks, IR, DRC on the grid's via stacks, the
equivalence tool row); the repair stage on the routed database.

## Tools

The project needs the installed `signoff` command, which is its sign-off (only
SIGNOFF PASS is signed off), and OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with read_slang, Verilator, Icarus Verilog and Python 3 with pytest. The ASAP7
kit and its fakeram views come from the flow's platform folder.

## Use

- `make test` runs what CI runs: the model and script tests, `signoff run
  --only lock,design,bench,mutants` at both levels, the tile flow through
  placement with its floorplan check, `signoff run --early` on the placed tile,
  and the top's synthesis with `signoff run --early` on its netlist.
- `make tile-place`, `tile-cts`, `tile-grt`, `tile-route`, `tile-final` and
  `tile-views` take the tile to its hand-off views in build/views/mxu_tile.
- `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` and
  `top-views` do the same for the top, from the tile's views (6 threads,
  `TOP_NUM_CORES`).
- `make signoff` builds both levels to GDS and views, then runs `signoff run`
  on the tile and the top and the project's checks; thread counts are pinned
  (tile flow 8, top flow 6, sign-off 8 jobs).
- `make scan-shift-tile`, `scan-shift-top`, `four-state`, `flat-timing`,
  `clock-report-tile`, `clock-report-top`, `port-to-tap`, `tile-check` and
  `top-check` run the project's own checks.
- `make top-bumps` writes the bump feed points (signoff/ganymede_mxu.bumps.toml,
  generated, from scripts/bump_sources.py).
- `make tile-lanes` repeats the lane-count sweep.

build/ is made by the flows and is never committed.
