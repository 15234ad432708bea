============================================================
032 Make signoff of 55a50a4: release 1.4
============================================================

``make signoff SIGNOFF_RECORD=1`` ran in a clean checkout of 55a50a4, with an
empty build folder, from 15:37:28 to 19:47:08 (4 h 9 min 40 s), with nothing
run by hand, and exited 0 (``signoff: tile run exit 0, top build exit 0,
checks exit 0``). The commit adds two steps to the routed repair's flavour
swaps (flow/ganymede_mxu/eco_vt.tcl), a later capture clock for a setup miss
whose data path is all LVT and the evening of the tiles' clock pins at the
fast corner, and corrects four comments in the functional, shift and flow
SDCs and the sequencer. A CI run of ``make test`` shared the machine from
15:38 to 15:58.

Both levels gave SIGNOFF PASS, and every project check passed. The tile's
final database equals release 1.3's byte for byte (e3b27d5c...). The top's
synthesized netlist differs from run 031's only in the source line numbers of
the sequencer. Its placed, tree, routed and filled databases and the routed
repair's routed database (5_4_eco_routed.odb) equal run 031's (sha256), so
the two runs differ only in the flavour swaps of section 2.

1 Stages
--------

The times come from the results' dates.

=====================  ============  ==================================================
Stage                  Time          Result
=====================  ============  ==================================================
tile to views          25 min        SIGNOFF PASS (28 passed), database as release 1.3
top to placement       37 min        placed database equal to run 031's
top tree               3 min
top global route       26 min        20.06% usage, no overflow
top detailed route     38 min        0 violations, routed database equal to run 031's
routed repair          47 min        section 2, 0 router violations
finish and views       11 min
top sign-off           49 min        SIGNOFF PASS (30 passed)
project checks         13 min        all PASS
=====================  ============  ==================================================

2 Routed repair
---------------

The routed repair's rebalance, repair and route were those of run 031. Its
flavour step then took the setup miss with a later capture clock and evened
the tiles' clock pins at the fast corner (arrivals with the 5% late derate)::

    eco_vt: before max -1.77 ps at u_checker.sample_number[31]$_SDFF_PP0_/D
    eco_vt: clkbuf_2_1__f_u_checker_number_gate_icg_4_0 BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_R for u_checker.sample_number[31]$_SDFF_PP0_/D, setup -1.77 to 5.35 ps
    eco_vt: tile clock pins spread 21.38 ps fast, 23.31 ps slow
    eco_vt: 9 tile branch buffers swapped, tile clock pins spread 17.37 ps fast, 15.70 ps slow
    eco_vt: 4 cells slowed for hold
    eco_vt: after max 5.35 ps at u_checker.sample_number[31]$_SDFF_PP0_/D
    eco_vt: after min 5.30 ps at u_sequencer.port_feat[40]$_DFF_P_/SI

The nine swaps took the buffer beside the pin (BUFx24) of tiles 0, 1, 3, 9,
10, 11, 14 and 15, and the feed (BUFx8) of tile 0, to RVT. The latest tiles,
12 and 13 on column 6's tap, have no RVT cell on their branches, so the
step's LVT half did not act. Tile 12's pin stayed at 280.9 ps at the fast
corner. Its tap buffer's output arrives at 213.1 ps there, against 198.4 to
212.3 ps at the taps of tiles 0, 7 and 15 (run 031's final database, whose
tree these swaps leave alone).

3 Sign-off
----------

The top's run (8 jobs) ended with the following lines::

    PASS  equiv        6 of 6 items passed, 262 s
    PASS  crossings    9 of 9 items passed, 58 s
    PASS  bench        16 of 16 items passed, 318 s
    PASS  gatesim      24 of 24 items passed, 330 s
    PASS  slack        36 of 36 items passed, 334 s
    PASS  clocks       16 of 16 items passed, 592 s
    PASS  lvs          7 of 7 items passed, 535 s
    PASS  ir           2 of 2 items passed, 913 s
    PASS  drc          3 of 3 items passed, 2397 s
    PASS  faults       24 of 24 items passed, 553 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ganymede_mxu: 30 passed; not applicable: frozen, antenna, rebuilt, record

The faults check held the 23 deliberate faults of the commit, and gatesim ran
the bench's APPLY sweep of ``core_reset`` on the netlists (gatesim 24 of 24 items).
The tile's run (4 jobs, beside the top's flow) ended ``SIGNOFF PASS mxu_tile: 28 passed``, with the
figures of run 026.

The main figures of the top are given below with those of run 031.

=============================  ==================  ==================
Figure                         run 031             run 032
=============================  ==================  ==================
setup, func SS (sign-off)      -1.77 ps            +5.35 ps
hold, FF (sign-off)            +5.30 ps            +5.30 ps
power, workload                240.35 mW           240.34 mW
clock power                    13.4 mW             13.4 mW
static IR drop (sign-off)      1.87%               1.87%
synthesized cells, top         17,828              17,828
final cells, top               51,635              51,635
timed endpoints                36,101              36,101
deliberate faults caught       23 of 23            24 of 24
DRC (sign-off)                 pass, 2,822 s       pass, 2,397 s
clk window, slow               51.7 ps             44.5 ps
clk window, fast               45.6 ps             43.7 ps
=============================  ==================  ==================

4 Project checks
----------------

The project's checks ran after the top's sign-off::

    SCAN SHIFT PASS: 2 chains, 1675 flops, 974 cycles, 1 clock orders, icarus, 19 s
    SCAN SHIFT PASS: 10 chains, 31670 flops, 4631 cycles, 2 clock orders, verilator, 301 s
    FOUR STATE PASS: 400 clk and 151 hclk cycles checked, 12 result beats, 8 ERROR cycles
    func  slow          5.4       0.0     0       7.0       0.0     0         0      206  PASS
    func  fast        290.9       0.0     0       5.3       0.0     0         0      208  PASS
    shift slow        480.7       0.0     0       7.0       0.0     0         0      135  PASS
    shift fast        668.2       0.0     0       5.3       0.0     0         0      137  PASS
    mean clk insertion delay, slow        636.8    700.0  PASS    4495 ganymede_mxu registers
    clk register window, slow              44.5     60.0  PASS    620.9 to 665.4 ps (top 625.5 to 649.7, tiles 620.9 to 665.4)
    clk register window, fast              43.7     45.0  PASS    384.6 to 428.3 ps (top 384.6 to 411.1, tiles 386.5 to 428.3)
    PASS  every tap register within the limit
    SLVT share     0.00 %  (0 of 51629 cells, limit 25.0)

The fast window now has its earliest register in the top (384.6 ps) and its
latest in tile 12 (280.9 ps at the pin and 147.4 ps inside). The window and
flat timing were predicted on a copy of run 031's routed repair with the same
swaps before this run (fast 43.7 ps, slow 44.5 ps, flat timing PASS), and
this run gave the same figures.

5 Release
---------

``make release-views RELEASE_RUN=032`` then ran in the same checkout and build
from 19:48 to 19:50::

    PASS  22 views, 548,161,752 bytes, 3 marked as estimates; manifest build/release/manifest.csv

Release 1.4 is commit 55a50a4, tagged ``v1.4``. The commits after it change
documents and run records only.

6 Not run
---------

- The fault campaign did not run on this run's netlists. Its figures are
  those of run 029 on the functional ECO's netlist of release 1.3's top.
- A kept build was not tried in a whole ``make signoff``.
- The layout picture (runs/032-top-routed.png) equals run 031's byte for
  byte, since flavour swaps do not show in it.
