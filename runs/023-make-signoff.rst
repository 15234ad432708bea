============================================================
023 Make signoff of 85741e2: release 1.2
============================================================

``make signoff`` ran in a clean checkout of 85741e2, with an empty build
folder, from 06:51:47 to 10:31:59 (3 h 40 min 12 s), with nothing run by
hand, and exited 0 (``signoff: tile run exit 0, top build exit 0, checks exit
0``). The commit holds the bench runs and deliberate faults of run 022 and
the stage input check. The RTL and the flow's scripts are those of release
1.1, and the final databases of both levels equal run 021's byte for byte.

The flow judged every stage by the content of its inputs (flow/stage.py),
and each stage first held the input lists against the hooks
(flow/stage_inputs.py). From an empty folder every stage ran and wrote its
stamp. No kept build was tried in this run.

1 Stages
--------

The stages ran as follows (times from the results' dates). Nothing else ran
on the machine.

=====================  ============  ==================================================
Stage                  Time          Result
=====================  ============  ==================================================
tile to views          22 min        SIGNOFF PASS (28 passed, lock included)
top to placement       20 min        as run 021
top tree               6.5 min       as run 021
top global route       20 min        as run 021
top detailed route     31.5 min      0 violations
routed repair          44.5 min      the routed database equals run 021's
finish and views       11 min        58,580 cells, 91,600 um2
top sign-off           49 min        SIGNOFF PASS, 31 checks passed (faults and
                                     record among them)
project checks         15.5 min      every check PASS (section 2)
=====================  ============  ==================================================

The final databases and their SHA-256 sums are the following.

==============================  ====================================================================
Database                        SHA-256 (runs 021 and 023)
==============================  ====================================================================
top 6_final.odb                 a39e96eb7a6b0bdd77e2a2a4803705766d162820771b4d458bab6a69b0c08ed7
tile 6_final.odb                e3b27d5ce8ed852eedf004492caa985c800cdc0aaef153997f7824c790f70ce9
==============================  ====================================================================

Every earlier database of the top (3_place, 4_cts, 5_1_grt, 5_2_route and
5_4_eco) also equals run 021's, so the figures that the README's table takes
from the stages before sign-off are this run's too. The GDS files differ from
run 021's only because they carry the time they were written. The routed top (flow/layout_image.py on its 6_final database)
is the same picture as run 021's, byte for byte:

.. image:: 023-top-routed.png

2 Sign-off
----------

The top's sign-off run ended with the following lines::

    PASS  drc          3 of 3 items passed, 2602 s
    PASS  faults       14 of 14 items passed, 342 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ganymede_mxu: 31 passed; not applicable: frozen, antenna, rebuilt

The bench ran twelve runs (bench 16 of 16 items), gatesim 24 of 24 on the
synthesized and final netlists, coverage 100% of lines and branches, and
mutants 30 of 30 and 20 of 20. The table compares the main figures with the
README's, which are run 021's.

=============================  ==================  ==================
Figure                         README (run 021)    run 023
=============================  ==================  ==================
setup, func SS (sign-off)      +10.1 ps            +10.1 ps
hold, FF (sign-off)            +6.4 ps             +6.4 ps
port-register skew (sign-off)  14.5 ps             14.5 ps
clock slew (sign-off)          23.9 ps             23.9 ps
power, workload                240.0 mW            240.0 mW
clock power                    13.5 mW             13.5 mW
static IR drop, VDD            2.05%               2.05%
cells                          58,580              58,580
DRC (sign-off)                 pass, 2,592 s       pass, 2,602 s
top checks passed              30                  31 (faults added)
=============================  ==================  ==================

Every project check passed::

    SCAN SHIFT PASS: 2 chains, 1675 flops, 974 cycles, 1 clock orders, icarus, 21 s
    SCAN SHIFT PASS: 10 chains, 31660 flops, 4626 cycles, 2 clock orders, verilator, 313 s
    FOUR STATE PASS: 400 clk and 151 hclk cycles checked, 12 result beats, 8 ERROR cycles
    PASS  flat timing met in every mode and corner
    clk register window, slow              43.0     60.0  PASS    618.2 to 661.2 ps
    clk register window, fast              36.8     45.0  PASS    384.0 to 420.8 ps
    PASS  every tap register within the limit

Flat timing gave func setup +11.0 ps slow and hold +6.4 ps fast, the mean
``clk`` insertion delay was 641.0 ps, and the final SLVT, tile, top and
supply checks passed. runs/signoff.csv is unchanged (the record check
passed against it).

3 Release
---------

``make release-views RELEASE_RUN=023`` then ran in the same checkout and build
from 10:32 to 10:35::

    PASS  22 views, 545,057,119 bytes, 3 marked as estimates; manifest build/release/manifest.csv

Release 1.2 is commit 85741e2, tagged ``v1.2``. Its layout equals release
1.1's, as the sums above show. The three estimates are the top's Liberty
views, whose SRAM arcs come from the SRAMs' typical-only view.

4 Open
------

- Static IR drop is 2.05% of VDD and 1.90% of VSS (limit 2.5%), worst among
  the delay-chain links at column 7's tap. No change was tried.
- The rebalance is tuned at the slow corner only (review row 69).
- A kept build (a checkout laid anew over a finished build folder) has not
  been tried in a whole ``make signoff``.
