# ganymede-mxu

ganymede-mxu is an INT8 convolution multiply-accumulate array with sampled
redundant checking, built on ASAP7 for 1.06 GHz (943.4 ps) at the SS corner.
Sixteen copies of one hardened tile (`mxu_tile`, six lanes of a four-tap dot
product) sit under a top (`ganymede_mxu`) that holds the sequencer, the result
merge, the checker with six SRAMs and a 32-bit AHB-Lite control port on an
asynchronous 400 MHz clock. The array performs 384 MACs per cycle.

![Routed top after the INJECT_BIT change (run 028): two rows of eight tiles about the spine, rank A and the two banks of rank B in red, the SRAM bay at the east end, the change's cells in blue beside the checker](runs/028-top-inject-bit.png)

The specification is in doc/specification.rst, the ports and registers in
doc/interface.rst, the notes for chip integration, with the safety analysis
and the known weaknesses, in doc/integration.rst, and the plan review in
doc/design_review.rst. Every run that decided something has a record in runs/.

## Targets

The table gives each target of the requirements against its measured figure
for the block after the INJECT_BIT change. The top's figures come from run
028, which applied the change to release 1.3's routed top by the make
chain's ECO stages, on the final databases of run 026 (release 1.3, commit
c3953ab), and signed the result off in parts at commit e212728. The tile did
not change, and its figures come from run 026, whose database run 028 signed
off again. The campaign's figures come from run 029.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Clock, setup at SS (0.63 V, 100 C) | 943.4 ps, slack at least 0 | tile +23.3 ps, top +5.9 ps | 026, 028 | c3953ab, e212728 |
| Hold at FF | slack at least 0 | tile +11.5 ps, top +4.0 ps | 026, 028 | c3953ab, e212728 |
| Uncertainty | setup 30 ps `clk`, 75 ps `hclk`; hold 8 ps | in both levels' constraints, met at sign-off | 028 | e212728 |
| Port delays | inputs 377 ps features, 424 ps weights; outputs 472 ps results; AHB 1.25 ns; `fault` 1.38 ns | in the constraints, met at sign-off and in flat timing (func +5.9 ps at SS, hold +4.0 ps at FF) | 028 | e212728 |
| Throughput | 384 MACs per cycle | 384.00 (bench, test=workload) | 028 | e212728 |
| Check rate, 64-beat loops, one idle cycle in eight | a check at least every 10 loops | a check every 8.25 loops (bench, test=check_rate) | 028 | e212728 |
| Port to tap | at most 5 cycles | 5 edges for every tile and port group on the routed netlists | 028 | e212728 |
| Tile outline | 1.5:1 at 54%, ports on the long edge facing the spine, M1 to M6 | 1.491:1; 54.05% placed (run 005), 58.48% final with the clock tree and hold buffers; pins on the spine edge, M1 to M6 | 026, 005 | c3953ab, 58b1611 |
| Top outline | two rows of eight mirrored tiles, channels at most 8 um, features and weights west, results east, AHB north, signals M1 to M7, power M8 and M9 | R0 and MX rows, 7.977 um channels, every port on its side, M8 and M9 straps of both nets; pins, pin order, outline and the released cells' places kept by the change | 028 | e212728 |
| SLVT cells | at most 25% per level | 0% at both levels | 028 | e212728 |
| Static IR drop | 3% per rail, shared as 0.5% tile and 2.5% top | tile 0.45%, top 2.05% VDD and 1.90% VSS | 026, 028 | c3953ab, e212728 |
| Size | about 431,000 placed cells, six SRAMs | 418,101 placed (16 tiles of 22,452 and the top's 58,869) | 028 | e212728 |
| Sign-off | SIGNOFF PASS at every level, every project check, from one clean `make signoff` | tile SIGNOFF PASS (28 checks); changed top SIGNOFF PASS (31 checks, 23 deliberate faults caught, `[frozen]` placement, pins, pin order and outline kept); every project check PASS; made and signed off in parts, not yet by one clean `make signoff` | 028 | e212728 |
| Checker coverage of permanent faults | measured, no limit | 94.27% of dangerous stuck-at faults detected (93.63 to 94.90%), the tile's units 96.6 to 100%; detection within 254.5 us; 792 latent checker faults, all revealed by the 32-step INJECT_BIT walk (run 027 left 110 that its bit-0 INJECT did not reveal, and the walk reveals them all) | 029 | e212728 |

## Status

Release 1.3 (run 026) is signed off at both levels from one clean `make
signoff`. The INJECT_BIT change (Interface, section 7.5) is built and signed
off in parts by run 028 on release 1.3's databases, as the table gives.
Both levels gave SIGNOFF PASS there, and every project check passed (scan
shift through every chain, four-state simulation, flat timing, clock reports
and window, port to tap, SLVT share, outline, pins and supply).

Open:

- Release 1.4: one uninterrupted `make signoff` of the change from a clean
  checkout, at its pinned thread counts, has not run. It rebuilds release
  1.3, checks its databases against the released checksums, applies the
  change, and signs off both levels. `make release-views` and the tag
  follow it.
- `sync_orders` in signoff/pending: signoff 1.6d documents its simulation
  models for cells of the kit or the project, and `mxu_sync` is an RTL
  module, which its builds compile from the design's files, yet its gatesim
  check reports the model as used. `make sync-orders` stands in for the two
  synchronizer orders (Interface, section 9.3).
- The known weaknesses are listed in the Integration Notes, section 12.2.
  The port rank's 4,750 hold buffers, and the minimum input delay that would
  free them, are explained in section 6.1 (run 030).

## Release

| Release | Commit | Run | Layout |
|---|---|---|---|
| 1.4 | not yet | runs/028 in parts | functional ECO of 1.3's top: released cells, pins, pin order and outline kept (`[frozen]`), 319 cells added, 14 removed, 0 resized, 0 moved; tile as 1.3 |
| 1.3 (`v1.3`) | c3953ab | runs/026 | as 1.2 |
| 1.2 (`v1.2`) | 85741e2 | runs/023 | top 6_final.odb a39e96eb..., tile e3b27d5c... |
| 1.1 (`v1.1`) | 1f91170 | runs/021 | as 1.2 |
| 1.0 (`v1.0`) | 2c9828d | runs/017 | clock window missed, not signed off |

Release 1.3 stays buildable from its commit. The change keeps release 1.3's
RTL, constraints and the settings and scripts of its flow stages as they
are, so that make rebuilds release 1.3's databases before the change: the
new RTL, bench and model are the patch eco/inject_bit/change.patch, which
make applies to a copy, and the change's own stages and checks are added
beside them.

`make release-views` writes the hand-off views of both levels (GDS, LEF,
Liberty, netlists, SPEF and SDC) into build/release with a manifest of sizes
and checksums, the top's from the changed layout. The top's Liberty views are
estimates, because the SRAMs have a typical-only timing view.

## Tools

The project needs the installed `signoff` command, which is its sign-off (only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog, and Python 3 with pytest. The ASAP7 kit
and its fakeram views come from the flow's platform folder.

## Use

- `make test` runs what CI runs: the model and script tests (the changed
  model's too), `signoff run --only lock,design,bench,mutants,coverage` on
  the tile and the changed top and `--only lock,design,bench` on release
  1.3's top, the synchronizer orders, the tile's flow through placement with
  its floorplan check and `signoff run --early`, both tops' synthesis with
  `signoff run --early`, and a short fault campaign with its four failing
  cases.
- `make signoff` builds both levels to GDS, rebuilds release 1.3's top and
  checks it against the released checksums, applies the INJECT_BIT change
  (`eco-source`, `eco-synth`, `top-functional-eco`, `top-functional-final`),
  writes the views, and runs `signoff run` on the tile and the changed top and
  the project's checks (4 h 51 min in run 026 before the change). Thread
  counts are pinned: tile flow 8, top flow and ECO stage 10, sign-off 8 jobs.
- `make safety-campaign` runs the checker's fault campaign on the final
  netlists in the background (12 jobs, `SAFETY_JOBS`).
- `make release-views` writes the hand-off views.
- A stage runs again only when the content of its inputs has changed
  (flow/stage.py). The stage targets are `tile-place` to `tile-views`,
  `top-place` to `top-final`, and the change's `eco-source` to
  `top-functional-final` and `top-views`, listed in flow/mxu_tile/flow.mk and
  flow/ganymede_mxu/flow.mk.

build/ is made by the flows and is never committed.
