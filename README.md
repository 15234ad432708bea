# ganymede-mxu

ganymede-mxu is an INT8 convolution multiply-accumulate array with sampled
redundant checking, built on ASAP7 for 1.06 GHz (943.4 ps) at the SS corner.
Sixteen copies of one hardened tile (`mxu_tile`, six lanes of a four-tap dot
product) sit under a top (`ganymede_mxu`) that holds the sequencer, the result
merge, the checker with six SRAMs and a 32-bit AHB-Lite control port on an
asynchronous 400 MHz clock. The array performs 384 MACs per cycle.

![Routed top of run 032: two rows of eight tiles about the spine, rank A and the two banks of rank B in red, the SRAM bay at the east end](runs/032-top-routed.png)

The specification is in doc/specification.rst, the ports and registers in
doc/interface.rst, the notes for chip integration, with the safety analysis
and the known weaknesses, in doc/integration.rst, and the plan review in
doc/design_review.rst. Every run that decided something has a record in runs/.

## Targets

The table gives each target of the requirements against its measured figure.
Both levels' figures come from run 032, one uninterrupted `make signoff` of
commit 55a50a4 from a clean checkout with an empty build folder, which is
release 1.4. The tile's database equals release 1.3's byte for byte. The
campaign's figures come from run 029, on the netlist of run 028, the earlier
functional ECO of release 1.3's top.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Clock, setup at SS (0.63 V, 100 C) | 943.4 ps, slack at least 0 | tile +23.3 ps, top +5.35 ps | 032 | 55a50a4 |
| Hold at FF | slack at least 0 | tile +11.5 ps, top +5.3 ps | 032 | 55a50a4 |
| Uncertainty | setup 30 ps `clk`, 75 ps `hclk`; hold 8 ps | in both levels' constraints, met at sign-off | 032 | 55a50a4 |
| Port delays | inputs 377 ps features, 424 ps weights; outputs 472 ps results; AHB 1.25 ns; `fault` 1.38 ns; 3 ns in shift, `scan_en` included | in the constraints, met at every port at sign-off and in flat timing | 032 | 55a50a4 |
| Throughput | 384 MACs per cycle | 384.00 (bench, test=workload) | 032 | 55a50a4 |
| Check rate, 64-beat loops, one idle cycle in eight | a check at least every 10 loops | a check every 8.25 loops (bench, test=check_rate) | 032 | 55a50a4 |
| Port to tap | at most 5 cycles | 5 edges for every tile and port group on the routed netlists | 032 | 55a50a4 |
| Tile outline | 1.5:1 at 54%, ports on the long edge facing the spine, M1 to M6 | 1.491:1; 54.05% placed (run 005), 58.48% final with the clock tree and hold buffers; pins on the spine edge, M1 to M6 | 032, 005 | 55a50a4, 58b1611 |
| Top outline | two rows of eight mirrored tiles, channels at most 8 um, features and weights west, results east, AHB north, signals M1 to M7, power M8 and M9 | R0 and MX rows, 7.977 um channels, every port on its side, M8 and M9 straps of both nets | 032 | 55a50a4 |
| SLVT cells | at most 25% per level | 0% at both levels | 032 | 55a50a4 |
| Static IR drop | 3% per rail, shared as 0.5% tile and 2.5% top | tile 0.45%, top 1.87% (sign-off's worst rail) | 032 | 55a50a4 |
| Size | about 431,000 placed cells, six SRAMs | 419,252 placed (16 tiles of 22,452 and the top's 60,020) | 032 | 55a50a4 |
| Sign-off | SIGNOFF PASS at every level, every project check, from one clean `make signoff` | tile SIGNOFF PASS (28 checks); top SIGNOFF PASS (30 checks, 24 deliberate faults caught); every project check PASS, the `clk` register window 44.5 ps slow and 43.7 ps fast (limits 60 and 45); made by one clean `make signoff`, which exited 0 | 032 | 55a50a4 |
| Checker coverage of permanent faults | measured, no limit | 94.27% of dangerous stuck-at faults detected (93.63 to 94.90%), the tile's units 96.6 to 100%; detection within 254.5 us; 792 latent checker faults, all revealed by the 32-step INJECT_BIT walk; measured on run 028's netlist, not on run 032's | 029 | e212728 |

## Status

Release 1.4 (run 032, commit 55a50a4) is signed off at both levels. It adds
INJECT_BIT (Interface, section 7.5), keeps an APPLY across a core reset
(Interface, section 10.1) and times `scan_en` in shift. One clean `make
signoff` gave SIGNOFF PASS for the tile and the top, and every project check
passed, the bench's sweep of APPLY against `rst_n` in gatesim among them.
The routed repair's flavour step gives a setup miss with an all-LVT data path
a later capture clock and evens the tiles' clock pins at the fast corner
(Specification, section 9.1). The commits after 55a50a4 change documents and
run records only.

Open:

- `sync_orders` in signoff/pending: signoff 1.6d documents its simulation
  models for cells of the kit or the project, and `mxu_sync` is an RTL
  module, which its builds compile from the design's files, yet its gatesim
  check reports the model as used. `make sync-orders` stands in for the two
  synchronizer orders (Interface, section 9.3).
- The fault campaign has not run on run 032's netlists. Its figures are those
  of run 029 on the functional ECO's netlist.
- The known weaknesses are listed in the Integration Notes, section 12.2. The
  port rank's 4,750 hold buffers, and the minimum input delay that would free
  them, are explained in section 6.1 (run 030).

## Release

| Release | Commit | Run | Layout |
|---|---|---|---|
| 1.4 (`v1.4`) | 55a50a4 | runs/032 | new run of both levels with INJECT_BIT, the APPLY rule and the shift timing of `scan_en`; tile as 1.3 |
| 1.3 (`v1.3`) | c3953ab | runs/026 | as 1.2 |
| 1.2 (`v1.2`) | 85741e2 | runs/023 | top 6_final.odb a39e96eb..., tile e3b27d5c... |
| 1.1 (`v1.1`) | 1f91170 | runs/021 | as 1.2 |
| 1.0 (`v1.0`) | 2c9828d | runs/017 | clock window missed, not signed off |

INJECT_BIT first entered release 1.3's routed top by a functional ECO (run
028). Its patch, edit list, stage scripts, make targets (eco/inject_bit/eco.mk)
and sign-off configuration stay in eco/inject_bit, outside the build and CI.
They run at commit 0e5405f, where they stood in the flow and signoff folders.

`make release-views` writes the hand-off views of both levels (GDS, LEF,
Liberty, netlists, SPEF and SDC) into build/release with a manifest of sizes
and checksums. The top's Liberty views are estimates, because the SRAMs have
a typical-only timing view.

## Tools

The project needs the installed `signoff` command, which is its sign-off (only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog, and Python 3 with pytest. The ASAP7 kit
and its fakeram views come from the flow's platform folder.

## Use

- `make test` runs what CI runs: the model and script tests,
  `signoff run --only lock,design,bench,mutants,coverage` on the tile and the
  top, the synchronizer orders, the tile's flow through placement with its
  floorplan check and `signoff run --early`, the top's synthesis with
  `signoff run --early`, and a short fault campaign with its four failing
  cases.
- `make signoff` builds both levels to GDS, writes the views, and runs
  `signoff run` on the tile and the top and the project's checks (4 h 10 min in
  run 032). `make signoff SIGNOFF_RECORD=1` also records the top's figures in
  runs/signoff.csv, as the first run of a new layout must. Thread counts are
  pinned: tile flow 8, top flow and routed repair 10, sign-off 8 jobs.
- `make safety-campaign` runs the checker's fault campaign on the final
  netlists in the background (12 jobs, `SAFETY_JOBS`).
- `make release-views` writes the hand-off views.
- A stage runs again only when the content of its inputs has changed
  (flow/stage.py). The stage targets are `tile-place` to `tile-views` and
  `top-place` to `top-views`, listed in flow/mxu_tile/flow.mk and
  flow/ganymede_mxu/flow.mk.

build/ is made by the flows and is never committed.
