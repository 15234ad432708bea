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
taken through seven clock trees and global routes (runs/007), which widened
the SRAM bay and held rank A in the middle of the array and the port and
output ranks beside their pins. The last (commit dcbe50a) placed at -47.9 ps
with ideal clocks, met hold after the tree, and routed globally with no
overflow, with -140.5 ps of setup left on 21 endpoints. The top has not been
routed in detail, and no whole run of the top has been made.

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
| Top static IR drop | 2.5% | not yet measured | | |
| Top DRC, LVS, routed timing, power | sign-off | not yet run | | |

Known weaknesses:
- The top's tree builder hangs clock gates at the macro sinks' level, so gated
  branches and the tiles' pins come out early. A project script adds buffers
  ahead of early gates and tiles after the tree (doc/specification.rst,
  section 7).
- The top's tree is about 800 ps deep at the slow corner, so the 5% derates
  cost about 80 ps of hold at every port and SRAM input (runs/007).
- The global placer put rank A at the west end and the control block near the
  checker, not under its pins (runs/006). Rank A is now moved to the middle
  after global placement; the control block is not.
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
both levels, tile and top benches (all runs pass on RTL), constraints of both
levels and modes, scan insertion and stitching at both levels, the tile to GDS
with its hand-off views and SIGNOFF PASS, the top placed within the bound, the
project's scripts (scan shift, four-state, flat timing, clock report,
port-to-tap, floorplan and chain checks, bump feed points), each with a failing
case in tests/.

Open: the top's detailed routing, GDS and views, its whole `signoff run`,
flat timing on the routed netlists, a whole `make signoff`, and the RTL freeze.
The top's clock tree (about 800 ps deep) and the hold it costs at the ports are
the main closure work left (runs/007).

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
  `top-views` do the same for the top, from the tile's views.
- `make scan-shift-tile`, `scan-shift-top`, `four-state`, `flat-timing`,
  `clock-report-tile`, `clock-report-top`, `port-to-tap`, `tile-check` and
  `top-check` run the project's own checks.
- `make top-bumps` writes the bump feed points (signoff/ganymede_mxu.bumps.toml,
  generated, from scripts/bump_sources.py).
- `make tile-lanes` repeats the lane-count sweep.

build/ is made by the flows and is never committed.
