# ganymede-mxu

ganymede-mxu is an INT8 convolution multiply-accumulate array with sampled
redundant checking, built on ASAP7 for 1.06 GHz (943.4 ps) at the SS corner.
Sixteen copies of one hardened tile (`mxu_tile`, six lanes of a four-tap dot
product) sit under a top (`ganymede_mxu`) that holds the sequencer, the result
merge, the checker with six SRAMs and a 32-bit AHB-Lite control port on an
asynchronous 400 MHz clock. The array performs 384 MACs per cycle.

![Routed top of run 031: two rows of eight tiles about the spine, rank A and the two banks of rank B in red, the SRAM bay at the east end](runs/031-top-routed.png)

The specification is in doc/specification.rst, the ports and registers in
doc/interface.rst, the notes for chip integration, with the safety analysis
and the known weaknesses, in doc/integration.rst, and the plan review in
doc/design_review.rst. Every run that decided something has a record in runs/.

## Targets

The table gives each target of the requirements against its measured figure.
Both levels' figures come from run 031, one uninterrupted `make signoff` of
commit afb3c69 from a clean checkout with an empty build folder, in which
INJECT_BIT and the APPLY handshake's core-reset rule are in the RTL and the
shift mode times `scan_en`. The tile's database equals release 1.3's byte for
byte. The campaign's figures come from run 029, on the netlist of run 028,
the earlier functional ECO of release 1.3's top.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Clock, setup at SS (0.63 V, 100 C) | 943.4 ps, slack at least 0 | tile +23.3 ps, top -1.77 ps at one endpoint of 15,269 (`u_checker.sample_number[31]`); +5.35 ps with the routed repair's capture-clock step of 30449b0, on a copy of this layout by the timing checks alone | 031 | afb3c69 |
| Hold at FF | slack at least 0 | tile +11.5 ps, top +5.3 ps | 031 | afb3c69 |
| Uncertainty | setup 30 ps `clk`, 75 ps `hclk`; hold 8 ps | in both levels' constraints, met at sign-off | 031 | afb3c69 |
| Port delays | inputs 377 ps features, 424 ps weights; outputs 472 ps results; AHB 1.25 ns; `fault` 1.38 ns; 3 ns in shift, `scan_en` included | in the constraints, met at every port at sign-off and in flat timing, whose one miss is the internal endpoint above | 031 | afb3c69 |
| Throughput | 384 MACs per cycle | 384.00 (bench, test=workload) | 031 | afb3c69 |
| Check rate, 64-beat loops, one idle cycle in eight | a check at least every 10 loops | a check every 8.25 loops (bench, test=check_rate) | 031 | afb3c69 |
| Port to tap | at most 5 cycles | 5 edges for every tile and port group on the routed netlists | 031 | afb3c69 |
| Tile outline | 1.5:1 at 54%, ports on the long edge facing the spine, M1 to M6 | 1.491:1; 54.05% placed (run 005), 58.48% final with the clock tree and hold buffers; pins on the spine edge, M1 to M6 | 031, 005 | afb3c69, 58b1611 |
| Top outline | two rows of eight mirrored tiles, channels at most 8 um, features and weights west, results east, AHB north, signals M1 to M7, power M8 and M9 | R0 and MX rows, 7.977 um channels, every port on its side, M8 and M9 straps of both nets | 031 | afb3c69 |
| SLVT cells | at most 25% per level | 0% at both levels | 031 | afb3c69 |
| Static IR drop | 3% per rail, shared as 0.5% tile and 2.5% top | tile 0.45%, top 1.87% (sign-off's worst rail) | 031 | afb3c69 |
| Size | about 431,000 placed cells, six SRAMs | 419,252 placed (16 tiles of 22,452 and the top's 60,020) | 031 | afb3c69 |
| Sign-off | SIGNOFF PASS at every level, every project check, from one clean `make signoff` | tile SIGNOFF PASS (28 checks); top SIGNOFF FAIL (29 checks passed, slack failed by 1.77 ps at one endpoint, 23 deliberate faults caught); project checks PASS but flat timing (the same endpoint) and the fast `clk` register window (45.6 ps against 45); made by one clean `make signoff`, which exited 2 | 031 | afb3c69 |
| Checker coverage of permanent faults | measured, no limit | 94.27% of dangerous stuck-at faults detected (93.63 to 94.90%), the tile's units 96.6 to 100%; detection within 254.5 us; 792 latent checker faults, all revealed by the 32-step INJECT_BIT walk; measured on run 028's netlist, not on run 031's | 029 | e212728 |

## Status

Release 1.3 (run 026) is the last release signed off at both levels. Run 031
built the block after it, with INJECT_BIT (Interface, section 7.5), the APPLY
rule at a core reset (Interface, section 10.1) and the shift timing of
`scan_en`, from one clean `make signoff` of afb3c69. The tile gave SIGNOFF
PASS. The top gave SIGNOFF FAIL: its slack check missed setup by 1.77 ps at
one endpoint, and its 29 other checks passed, DRC, LVS, equivalence,
crossings, the bench, gatesim and 23 deliberate faults among them. The block
after release 1.3 is therefore not signed off and not released.

Open:

- Run 031 missed setup by 1.77 ps at one endpoint, flat timing saw the same
  miss, and its fast `clk` register window was 45.6 ps against 45 (slow
  51.7 ps against 60). The routed repair's flavour step (flow/ganymede_mxu/
  eco_vt.tcl) now gives such a setup miss a later capture clock by one swap
  in its own clock branch (commit 30449b0), and evens the tiles' clock pins
  at the fast corner by swaps on the tiles' own branch buffers. On a copy of
  run 031's routed repair the two took setup to +5.35 ps (hold +5.30 ps),
  the sign-off's timing checks passed there (slack 36 of 36 items), and the
  project's clock check passed with a fast window of 43.7 ps and a slow one
  of 44.5 ps. The three pending rows are removed for the next clean `make
  signoff`, run 032, which also runs the bench's APPLY sweep in gatesim;
  until it has run they are open. `make release-views` and the release
  follow it.
- The bench's sweep of APPLY against `rst_n` (commit fe447d1) came after run
  031's commit. It fails on the earlier RTL and passes on this one, with
  coverage, mutants and 24 of 24 deliberate faults, on the RTL only.
- `sync_orders` in signoff/pending: signoff 1.6d documents its simulation
  models for cells of the kit or the project, and `mxu_sync` is an RTL
  module, which its builds compile from the design's files, yet its gatesim
  check reports the model as used. `make sync-orders` stands in for the two
  synchronizer orders (Interface, section 9.3).
- The fault campaign has not run on run 031's netlists. Its figures are those
  of run 029 on the functional ECO's netlist.
- The known weaknesses are listed in the Integration Notes, section 12.2.
  The port
  rank's 4,750 hold buffers, and the minimum input delay that would free
  them, are explained in section 6.1 (run 030).

## Release

| Release | Commit | Run | Layout |
|---|---|---|---|
| 1.4 | not yet | runs/031 | new run of both levels with INJECT_BIT and the APPLY rule in the RTL; tile as 1.3 |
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
  `signoff run` on the tile and the top and the project's checks (4 h 38 min in
  run 031). `make signoff SIGNOFF_RECORD=1` also records the top's figures in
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
