============================================================
029 Fault campaign on the top after the INJECT_BIT change
============================================================

The top's part of the checker fault campaign ran again on the final netlist
of run 028, with the 32-step walk through INJECT_BIT as its closing test
(``make safety-top`` and ``make safety-rerun``, scripts/safety/safety.mk),
at 7 jobs beside run 028's sign-off and a CI run. The tile's part was taken
from run 027: the tile's final netlist equals release 1.3's (``cmp``), and
the top's models simulate the tiles as RTL.

The netlist was the one written before run 028's flavour swaps. It differs
from the final one in five lines, each a cell of the change taking its LVT
twin (``AND2x2_ASAP7_75t_R`` to ``AND2x2_ASAP7_75t_L`` and so on), so the
zero-delay models are the same.

1 Sample
--------

The sample kept run 027's faults of every released cell with their ids
(seed 3), and the change's cells joined the units of the registers that
they drive. The 14 cells that the change removed took 8 of run 027's
control faults with them, which 8 new draws replaced::

    unit             faults   earlier      kept      lost  replaced new_sites       new
    control            1660      1500      1492         8         8       356       160
    crossing           1188      1178      1178         0         0        10        10
    scan               3946      3922      3922         0         0        24        24
    spare_compare      1525      1500      1500         0         0       248        25
    carried from .../campaign3/campaign/top/sample.csv: 19449 of 19457 faults with their ids

The fault-free run gave run 027's result beats and compares exactly (both
files equal by ``cmp``), and passed the walk on all 32 bits::

    SAFETY GOLDEN top: 6048 beats, 504 samples captured and 0 skipped, 504 compares in 21593 clk cycles, ...
    SAFETY GOLDEN top: injection walk passed on all 32 bits, compare-bit test passed, ...
    SAFETY LEVEL top: 19676 faults, 1.78 s per fault, injection walk fail 6924, none 61, pass 12691, ...
    SAFETY PASS: campaign in 6684 s

The models took 1,639 s to build (20 models of at most 1,000 sites) and the
faults 1.78 s each.

2 Results
---------

The covered units keep run 027's figures: no fault compared and missed in
any of them, and the array's coverage of 94.27% (93.63 to 94.90%, 11,922
dangerous faults). The classes of the checker's units changed as follows.

======================  ========  ===========  ========  ===========  ==========  =========
Unit                    Latent,   Latent, not  Latent,   Latent, not  No effect,  No effect,
                        revealed  revealed     revealed  revealed     027         029
                        (027)     (027)        (029)     (029)
======================  ========  ===========  ========  ===========  ==========  =========
control                 59        33           419       0            429         337
crossings               17        74           274       0            406         270
spare lane and compare  0         3            50        0            178         146
clock tree              9         0            46        0            676         639
scan                    0         0            3         0            2,925       2,987
======================  ========  ===========  ========  ===========  ==========  =========

No top fault is latent and not revealed. Run 027's 110 ran again alone on
the changed netlist, where every one of their cells is kept, and the walk
reveals all of them (75 s at 7 jobs)::

    SAFETY RESULTS top: .../final2/rerun/top/results.csv, 110 rerun, 0 gone: latent_revealed 110

The 792 latent faults that the walk reveals include many that run 027
counted as no effect, or as no effect on unused logic: the walk writes
INJECT_BIT, sets each bit of the replayed result once and checks the
record, so it reaches logic that the bit-0 INJECT left still.

3 Not run
---------

The tile's part was not run again. The campaign ran on the netlist before
the flavour swaps, as section 1 gives. The walk's failing step is recorded
per fault but not tabulated by step. A first start on run 028's first
ECO netlist, which the third stage run replaced, was stopped.
