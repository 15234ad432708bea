============================================================
026 Make signoff of c3953ab: release 1.3
============================================================

``make signoff`` ran in a clean checkout of c3953ab, with an empty build
folder on a new machine, from 14:45:17 to 19:36:22 (4 h 51 min 5 s), with nothing
run by hand, and exited 0 (``signoff: tile run exit 0, top build exit 0,
checks exit 0``). The commit holds the fault campaign, the cell
breakdown and the simulation model of the synchronizers. No file of the RTL,
the constraints or the flow changed since release 1.2 (85741e2), and the
final databases of both levels equal run 023's byte for byte, so the
synchronizer model, which is simulation-only, changes neither the netlists
nor the layout.

1 Stages
--------

Other runs shared the machine, so the stages took longer than in run 023:
two CI runs of ``make test`` (14:45 to 15:09 and 17:17 to 17:48), the tile
part of the fault campaign at 4 jobs (15:13 to 16:06) and its top part at 7
jobs (from 18:23, beside the top's sign-off at 8). Detailed routing, with
nothing beside it, took 52 min at 10 threads against 31.5 min in run 023, so
the new machine is also slower. The times come from the results' dates.

=====================  ============  ==================================================
Stage                  Time          Result
=====================  ============  ==================================================
tile to views          28 min        SIGNOFF PASS (28 passed, lock included)
top to placement       29 min        as run 023
top tree               8 min         as run 023
top global route       25 min        as run 023
top detailed route     55 min        0 violations
routed repair          59 min        as run 023
finish and views       13.5 min      58,580 cells
top sign-off           63 min        SIGNOFF PASS, 31 checks passed (faults 18 of
                                     18, record 17 of 17)
project checks         10 min        every check PASS (section 2)
=====================  ============  ==================================================

The final databases and their SHA-256 sums are the following.

==============================  ====================================================================
Database                        SHA-256 (runs 021, 023 and 026)
==============================  ====================================================================
top 6_final.odb                 a39e96eb7a6b0bdd77e2a2a4803705766d162820771b4d458bab6a69b0c08ed7
tile 6_final.odb                e3b27d5ce8ed852eedf004492caa985c800cdc0aaef153997f7824c790f70ce9
==============================  ====================================================================

The picture of the routed top (``make top-image TOP_STAGE=6_final``, after
the run) equals run 023's byte for byte:

.. image:: 023-top-routed.png

2 Sign-off
----------

The top's sign-off run (8 jobs, 18:23 to 19:26) ended with the following
lines::

    PASS  drc          3 of 3 items passed, 2869 s
    PASS  faults       18 of 18 items passed, 613 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ganymede_mxu: 31 passed; not applicable: frozen, antenna, rebuilt

The faults check now holds 18 deliberate faults: the 16 of run 024 and the
two synchronizer orders, whose command is ``make sync-orders``. The bench ran
twelve runs (bench 16 of 16 items), gatesim 24 of 24 on the synthesized and
final netlists, coverage 100% of lines and branches, and mutants 30 of 30 and
20 of 20. The tile's run (4 jobs, beside the top's flow) ended ``SIGNOFF PASS
mxu_tile: 28 passed``. The main figures equal run 023's.

=============================  ==================  ==================
Figure                         run 023             run 026
=============================  ==================  ==================
setup, func SS (sign-off)      +10.1 ps            +10.1 ps
hold, FF (sign-off)            +6.4 ps             +6.4 ps
power, workload                240.0 mW            240.0 mW
clock power                    13.5 mW             13.5 mW
static IR drop, VDD            2.05%               2.05%
DRC (sign-off)                 pass, 2,602 s       pass, 2,869 s
top checks passed              31                  31
=============================  ==================  ==================

Every project check passed::

    SCAN SHIFT PASS: 2 chains, 1675 flops, 974 cycles, 1 clock orders, icarus, 19 s
    SCAN SHIFT PASS: 10 chains, 31660 flops, 4626 cycles, 2 clock orders, verilator, 285 s
    FOUR STATE PASS: 400 clk and 151 hclk cycles checked, 12 result beats, 8 ERROR cycles
    PASS  flat timing met in every mode and corner
    clk register window, slow              43.0     60.0  PASS    618.2 to 661.2 ps
    clk register window, fast              36.8     45.0  PASS    384.0 to 420.8 ps
    PASS  every tap register within the limit

The mean ``clk`` insertion delay was 641.0 ps, and the final SLVT, tile, top
and supply checks passed.

3 Release
---------

``make release-views RELEASE_RUN=026`` then ran in the same checkout and build
from 19:41 to 19:44::

    PASS  22 views, 545,057,119 bytes, 3 marked as estimates; manifest build/release/manifest.csv

The views come to the same size as release 1.2's. Release 1.3 is commit
c3953ab, tagged ``v1.3``. The commits after it change documents, run records
and the reason of the project's own row in signoff/pending, which no check
of the sign-off judges.
