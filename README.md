# ganymede-mxu

ganymede-mxu is an INT8 convolution multiply-accumulate array with sampled
redundant checking, built on ASAP7 for 1.06 GHz (943.4 ps) at the SS corner.
Sixteen copies of one hardened tile (`mxu_tile`, six lanes of a four-tap dot
product) sit under a top (`ganymede_mxu`) that holds the sequencer, the result
merge, the checker with six SRAMs and a 32-bit AHB-Lite control port on an
asynchronous 400 MHz clock. The array performs 384 MACs per cycle.

![Routed top (run 023): two rows of eight tiles about the spine, rank A and the two banks of rank B in red, the SRAM bay at the east end](runs/023-top-routed.png)

The specification is in doc/specification.rst, the ports and registers in
doc/interface.rst, the notes for chip integration, with the safety analysis
and the known weaknesses, in doc/integration.rst, and the plan review in
doc/design_review.rst. Every run that decided something has a record in runs/.

## Targets

The table gives each target of the requirements against its measured figure.
Every figure comes from run 026, one uninterrupted `make signoff` of commit
c3953ab (release 1.3) from a clean checkout with an empty build folder, unless
another run is named. Its layout equals that of releases 1.2 (run 023) and
1.1 (run 021) byte for byte.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Clock, setup at SS (0.63 V, 100 C) | 943.4 ps, slack at least 0 | tile +23.3 ps, top +10.1 ps | 026 | c3953ab |
| Hold at FF | slack at least 0 | tile +11.5 ps, top +6.4 ps | 026 | c3953ab |
| Uncertainty | setup 30 ps `clk`, 75 ps `hclk`; hold 8 ps | in both levels' constraints, met at sign-off | 026 | c3953ab |
| Port delays | inputs 377 ps features, 424 ps weights; outputs 472 ps results; AHB 1.25 ns; `fault` 1.38 ns | in the constraints, met at sign-off and in flat timing (func +11.0 ps at SS, hold +6.4 ps at FF) | 026 | c3953ab |
| Throughput | 384 MACs per cycle | 384.00 (bench, test=workload) | 026 | c3953ab |
| Check rate, 64-beat loops, one idle cycle in eight | a check at least every 10 loops | a check every 8.25 loops (bench, test=check_rate) | 026 | c3953ab |
| Port to tap | at most 5 cycles | 5 edges for every tile and port group on the routed netlists | 026 | c3953ab |
| Tile outline | 1.5:1 at 54%, ports on the long edge facing the spine, M1 to M6 | 1.491:1; 54.05% placed (run 005), 58.48% final with the clock tree and hold buffers; pins on the spine edge, M1 to M6 | 026, 005 | c3953ab, 58b1611 |
| Top outline | two rows of eight mirrored tiles, channels at most 8 um, features and weights west, results east, AHB north, signals M1 to M7, power M8 and M9 | R0 and MX rows, 7.977 um channels, every port on its side, M8 and M9 straps of both nets | 026 | c3953ab |
| SLVT cells | at most 25% per level | 0% at both levels | 026 | c3953ab |
| Static IR drop | 3% per rail, shared as 0.5% tile and 2.5% top | tile 0.45%, top 2.05% VDD and 1.90% VSS | 026 | c3953ab |
| Size | about 431,000 placed cells, six SRAMs | 417,796 placed (16 tiles of 22,452 and the top's 58,564) | 026 | c3953ab |
| Sign-off from a clean checkout | SIGNOFF PASS at every level, every project check | tile SIGNOFF PASS (28 checks), top SIGNOFF PASS (31 checks, 18 deliberate faults caught), every project check PASS, 4 h 51 min | 026 | c3953ab |
| Checker coverage of permanent faults | measured, no limit | 94.27% of dangerous stuck-at faults detected (93.64 to 94.91%), the tile's units 96.6 to 100%; detection within 254.5 us under the check-rate load | 027 | c3953ab |

## Status

Both levels are signed off against the specification by run 026 (release
1.3), with SIGNOFF PASS at both levels. The project's own checks (scan shift
through every chain, four-state simulation, flat timing, clock reports and
window, port to tap, SLVT share, outline, pins and supply) passed in the same
run. The checker's coverage of permanent faults was measured by a fault
campaign on the same final netlists (run 027, Specification, section 5.7, and
Integration Notes, section 11).

Open:

- `sync_orders` in signoff/pending: signoff 1.6d lists the simulation model
  of `mxu_sync` as used but compiles it into neither the bench nor the
  gatesim build, so `make sync-orders` stands in for the two synchronizer
  orders (Interface, section 9.3).
- The known weaknesses are listed in the Integration Notes, section 12.2.

## Release

| Release | Commit | Run | Layout |
|---|---|---|---|
| 1.3 (`v1.3`) | c3953ab | runs/026 | as 1.2 |
| 1.2 (`v1.2`) | 85741e2 | runs/023 | top 6_final.odb a39e96eb..., tile e3b27d5c... |
| 1.1 (`v1.1`) | 1f91170 | runs/021 | as 1.2 |
| 1.0 (`v1.0`) | 2c9828d | runs/017 | clock window missed, not signed off |

Release 1.3 adds the fault campaign, the breakdown of the top's cells and
the synchronizer model for simulation. It changes no file of the RTL, the
constraints or the flow.

`make release-views` writes the hand-off views of both levels (GDS, LEF,
Liberty, netlists, SPEF and SDC) into build/release with a manifest of sizes
and checksums. The top's Liberty views are estimates, because the SRAMs have a
typical-only timing view.

## Tools

The project needs the installed `signoff` command, which is its sign-off (only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog, and Python 3 with pytest. The ASAP7 kit
and its fakeram views come from the flow's platform folder.

## Use

- `make test` runs what CI runs: the model and script tests, `signoff run
  --only lock,design,bench,mutants,coverage` at both levels, the synchronizer
  orders, the tile's flow through placement with its floorplan check and
  `signoff run --early`, the top's synthesis with `signoff run --early`, and a
  short fault campaign with its three failing cases.
- `make signoff` builds both levels to GDS and views and runs `signoff run` on
  each and the project's checks (3 h 40 min in run 023, 4 h 51 min in run 026
  with other runs beside it). Thread counts are pinned:
  tile flow 8, top flow 10, sign-off 8 jobs.
- `make safety-campaign` runs the checker's fault campaign on the final
  netlists in the background (12 jobs, `SAFETY_JOBS`).
- `make release-views` writes the hand-off views.
- A stage runs again only when the content of its inputs has changed
  (flow/stage.py). The stage targets are `tile-place` to `tile-views` and
  `top-place` to `top-views`, listed in flow/mxu_tile/flow.mk and
  flow/ganymede_mxu/flow.mk.

build/ is made by the flows and is never committed.
