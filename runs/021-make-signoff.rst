============================================================
021 Make signoff of 1f91170: both levels signed off
============================================================

``make signoff`` ran in a clean checkout of 1f91170, with an empty build
folder, from 20:57:09 to 00:59:31 (4 h 2 min 22 s), with nothing run by
hand, and exited 0 (``signoff: tile run exit 0, top build exit 0, checks exit
0``). The flow is that of 9a965eb (the fixed routed repair of run 020). The
commits after it up to 1f91170 change only documents, run records and
runs/signoff.csv, and remove signoff/pending.

A clean run of 9a965eb, started at 17:30 in another checkout, had reached
the top's views when every run on the machine was stopped. Started again with
``make signoff`` in the same checkout, it wrote the tile's views again and
the top's placement began anew, because the flow below the stages decides by
file dates. That run was stopped, and the stages are now judged by the
content of their inputs (flow/stage.py, 363b9a7). Run 021 ran the chain from
before that change. From an empty build folder the stamps change nothing,
since every stage then runs.

1 Stages
--------

The stages ran as follows (times from the logs' dates).

=====================  ============  ==================================================
Stage                  Time          Result
=====================  ============  ==================================================
tile to views          26.5 min      SIGNOFF PASS (28 passed), figures as run 020
top to placement       27.5 min      as run 020
top tree               8 min         as run 020
top global route       24.5 min      as run 020
top detailed route     42 min        0 violations; the routed database equals run
                                     020's byte for byte
routed repair          44.5 min      repaired +6.68 / +10.05 ps, 890 cells, 1,482 nets
                                     with new guides, route from guides 0 violations,
                                     1 flip-flop to RVT for hold (as run 020)
finish and views       11.5 min      58,580 cells, 91,600 um2
top sign-off and       57 min        SIGNOFF PASS, 30 checks passed (record 17 of 17);
project checks                       every project check PASS (section 2)
=====================  ============  ==================================================

A trial of the stage stamps (the tile's whole flow at 8 threads) shared the
machine from 21:13 to 21:42, and a CI run from 21:53 to 22:09, so the times
of the tile and the top's placement are not clean figures.

The routed top (flow/layout_image.py on its 6_final database, equal to run
020's byte for byte, so the picture is too):

.. image:: 021-top-routed.png

2 Sign-off
----------

The top's sign-off run ended with the following lines::

    PASS  drc          3 of 3 items passed, 2592 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ganymede_mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's clock targets (``make clock-targets``)::

    mean clk insertion delay, slow        641.0    700.0  PASS    4490 ganymede_mxu registers
    clk register window, slow              43.0     60.0  PASS    618.2 to 661.2 ps (top 629.4 to 652.6, tiles 618.2 to 661.2)
    clk register window, fast              36.8     45.0  PASS    384.0 to 420.8 ps (top 388.6 to 409.5, tiles 384.0 to 420.8)
    clock_targets: PASS 3 targets met

The final database equals run 020's, so every figure does too. The table
gives the main ones.

=============================  ==================  ==================
Figure                         run 020             run 021
=============================  ==================  ==================
setup, func SS (sign-off)      +10.1 ps            +10.1 ps
hold, FF (sign-off)            +6.4 ps             +6.4 ps
port-register skew (sign-off)  14.5 ps             14.5 ps
clock slew (sign-off)          23.9 ps             23.9 ps
power, workload                240.0 mW            240.0 mW
clock power                    13.5 mW             13.5 mW
static IR drop, VDD and VSS    2.05%, 1.90%        2.05%, 1.90%
cells                          58,580              58,580
hold buffers                   6,449               6,449
DRC (sign-off)                 pass, 2,747 s       pass, 2,592 s
=============================  ==================  ==================

Every project check passed: scan shift (tile 2 chains, 1,675 flip-flops;
top 10 chains, 31,660 flip-flops, 4,626 cycles, both clock orders),
four-state, flat timing in both modes at both corners (func setup +11.0 ps
slow, hold +6.4 ps fast), port-to-tap, the clock reports and targets, and
the final SLVT, tile, top and supply checks. runs/signoff.csv is unchanged,
since its figures are this run's (the record check passed against it).

3 Release
---------

``make release-views RELEASE_RUN=021`` then ran in the same checkout and build
from 01:09 to 01:12::

    PASS  22 views, 545,057,131 bytes, 3 marked as estimates; manifest build/release/manifest.csv

Release 1.1 is commit 1f91170, tagged ``v1.1``. The three estimates are the
top's Liberty views, whose SRAM arcs come from the SRAMs' typical-only view.

4 Open
------

- Static IR drop is 2.05% of VDD and 1.90% of VSS (limit 2.5%), worst among
  the delay-chain links at column 7's tap, at the east end of their row
  (``clk_delay_1_409_2`` at 699.3, 118.5 um). No change was tried.
- The rebalance is tuned at the slow corner only (review row 69).
