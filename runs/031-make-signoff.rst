============================================================
031 Make signoff of afb3c69: a new run of both levels
============================================================

``make signoff SIGNOFF_RECORD=1`` ran in a clean checkout of afb3c69, with an
empty build folder on a new machine, from 09:38:22 to 14:16:49 (4 h 38 min 27 s), with
nothing run by hand, and exited 2 (``signoff: tile run exit 0, top build exit 0, checks exit 2``). The commit holds INJECT_BIT, the APPLY
handshake under the fabric reset with its second commit after a core reset,
and the shift constraints that time ``scan_en``, so the top was placed and
routed anew. The tile's RTL did not change, and its final database equals
release 1.3's byte for byte (e3b27d5c...). Two CI runs of ``make test`` shared
the machine (09:39 to 10:03 and 10:59 to 11:22), with bench, fault and
timing runs of the later commits.

The tile gave SIGNOFF PASS. The top's sign-off failed on one item: setup at
the slow corner missed by 1.77 ps at ``u_checker.sample_number[31]``. Every
other check of the top passed. Of the project's checks, flat timing failed on the same endpoint, and the fast window of the ``clk`` registers missed its target by 0.6 ps. The other project checks passed.

1 Stages
--------

The times come from the results' dates.

=====================  ============  ==================================================
Stage                  Time          Result
=====================  ============  ==================================================
tile to views          29 min        SIGNOFF PASS (28 passed), database as release 1.3
top to placement       40 min        global placement 35 min, 39 routability rounds,
                                     "could not reach target", reverted to the least
                                     congestion (1.07)
top tree               4 min
top global route       31 min        20.06% usage, no overflow; setup -35.7 ps on 5
                                     endpoints after repair, worst at the sample count
top detailed route     44 min        0 violations
routed repair          49 min        see section 3
finish and views       12 min
top sign-off           56 min        SIGNOFF FAIL, slack 35 of 36 items
project checks         12 min        flat timing and the fast clk window FAIL
=====================  ============  ==================================================

2 Sign-off
----------

The top's run (8 jobs) ended with the following lines::

    PASS  equiv        6 of 6 items passed, 116 s
    PASS  crossings    9 of 9 items passed, 69 s
    PASS  bench        16 of 16 items passed, 304 s
    FAIL  slack        35 of 36 items passed, 320 s
            fail setup/func/SS: -0.001769 ns (at least 0), u_checker.sample_number[2]$_SDFF_PP0_/QN to u_checker.sample_number[31]$_SDFF_PP0_/D; 1 of 15269 endpoints miss, by 0.001769 ns in all
    PASS  clocks       16 of 16 items passed, 690 s
    PASS  lvs          7 of 7 items passed, 631 s
    PASS  drc          3 of 3 items passed, 2822 s
    PASS  faults       23 of 23 items passed, 461 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ganymede_mxu (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, record

The faults check held the 23 deliberate faults of the commit. The bench ran
twelve runs (bench 16 of 16 items) and gatesim 24 of 24. The tile's run (4
jobs, beside the top's flow) ended ``SIGNOFF PASS mxu_tile: 28 passed``, with
the figures of run 026 (setup +23.3 ps, hold +11.5 ps, 9.717 mW).

The main figures of the top are given below with those of run 028, the
functional ECO of release 1.3's top.

=============================  ==================  ==================
Figure                         run 028             run 031
=============================  ==================  ==================
setup, func SS (sign-off)      +5.9 ps             -1.77 ps
hold, FF (sign-off)            +4.0 ps             +5.30 ps
power, workload                240.1 mW            240.35 mW
clock power                    13.5 mW             13.4 mW
static IR drop (sign-off)      2.05%               1.87%
synthesized cells, top         17,793              17,828
final cells, top               50,484              51,635
timed endpoints                31,142              36,101
DRC (sign-off)                 pass                pass, 2,822 s
=============================  ==================  ==================

3 The setup miss
----------------

The one endpoint that misses is bit 31 of the checker's 32-bit sample count.
Synthesis built its increment as a chain of 18 OR3 cells behind the flops'
inverted outputs, all LVT, and the routed path from bit 2 takes 831 ps. Its
capture flop hangs on one clone of the count's clock gate, whose branch
reaches it 83 ps before the launching flop's clone (589 against 673 ps at the
slow corner). The routed repair's own lines::

    eco: before max -29.71 ps at u_checker.sample_number[31]$_SDFF_PP0_/D
    eco: rebalanced max -0.76 ps at u_checker.sample_number[31]$_SDFF_PP0_/D
    eco: 305 hold buffers at endpoints
    eco: repaired max -22.11 ps at u_checker.sample_number[31]$_SDFF_PP0_/D
    eco: 0 router violations
    eco_vt: before max -1.77 ps at u_checker.sample_number[31]$_SDFF_PP0_/D
    eco_vt: 0 cells swapped
    eco_vt: after max -1.77 ps at u_checker.sample_number[31]$_SDFF_PP0_/D

The flavour swaps found no RVT cell on the path to take to LVT, so the miss
stayed. Commit 30449b0 gives them one more step: a miss whose data path has
no faster flavour takes a later capture clock, one buffer of its own gate
branch taking the RVT flavour, where the worst setup rises and the worst hold
stays above 5 ps. On a copy of this run's routed repair
(5_4_eco_routed.odb) the step took the miss to +5.35 ps::

    eco_vt: clkbuf_2_1__f_u_checker_number_gate_icg_4_0 BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_R for u_checker.sample_number[31]$_SDFF_PP0_/D, setup -1.77 to 5.35 ps
    eco_vt: after max 5.35 ps at u_checker.sample_number[31]$_SDFF_PP0_/D
    eco_vt: after min 5.30 ps at u_sequencer.port_feat[40]$_DFF_P_/SI

``signoff run --only timing`` on that copy (``-D stage=5_4_eco``) then passed
all eight timing checks, slack 36 of 36 items, with setup +5.35 ps and hold
+5.30 ps. The step is a flavour swap, so it needs no route, and the copy was
not finished or signed off in whole. One ``make signoff`` of 30449b0 or later
has not run.

===========================  ==================  ==================
Figure                       run 031             copy with the swap
===========================  ==================  ==================
setup, func SS (sign-off)    -1.77 ps            +5.35 ps
hold, FF (sign-off)          +5.30 ps            +5.30 ps
setup endpoints that miss    1 of 15,269         0
===========================  ==================  ==================

4 The scan enable in shift
--------------------------

Shift now times ``scan_en`` with its 3 ns budget against ``clk`` at every scan
flip-flop, clock gate and tile of both domains. On the sign-off's extraction
of the copy above (the swap leaves these paths alone), a session of its own
that read the shift SDC gave the following worst slacks.

====================  ==========  ==========  ==========================================
Endpoints             Setup, SS   Hold, FF    Worst hold endpoint
====================  ==========  ==========  ==========================================
``clk`` registers     +2,312 ps   +35.0 ps    ``u_sequencer.port_wgt[453]`` SE
``hclk`` registers    +4,873 ps   +233.0 ps   ``u_ahb_regs.error_tail`` SE
====================  ==========  ==========  ==========================================

The ``hclk`` endpoints are timed against the ``clk`` edge, so the tester's
``hclk`` edge may come up to 233 ps after the ``clk`` edge, or up to 4.8 ns
before it. The flow does not repair their hold (Integration Notes, section
12.2).

5 Project checks
----------------

The project's checks ran after the top's sign-off::

    SCAN SHIFT PASS: 2 chains, 1675 flops, 974 cycles, 1 clock orders, icarus, 14 s
    SCAN SHIFT PASS: 10 chains, 31670 flops, 4631 cycles, 2 clock orders, verilator, 310 s
    FOUR STATE PASS: 400 clk and 151 hclk cycles checked, 12 result beats, 8 ERROR cycles
    func  slow         -1.8      -1.8     1       7.0       0.0     0         0      197  FAIL
    func  fast        290.1       0.0     0       5.3       0.0     0         0      201  PASS
    shift slow        480.7       0.0     0       7.0       0.0     0         0      150  PASS
    shift fast        668.2       0.0     0       5.3       0.0     0         0      154  PASS
    clk register window, slow              51.7     60.0  PASS    613.7 to 665.4 ps (top 625.5 to 649.7, tiles 613.7 to 665.4)
    clk register window, fast              45.6     45.0  FAIL    382.7 to 428.3 ps (top 384.6 to 411.1, tiles 382.7 to 428.3)
    PASS  every tap register within the limit
    SLVT share     0.00 %  (0 of 51629 cells, limit 25.0)

Chains 8 and 9 hold 4,495 and 375 flip-flops, as in run 028. Flat timing
shows the sign-off's setup miss and nothing more; its shift mode now times
``scan_en`` into the tiles as well. The fast window of the ``clk`` registers
missed by 0.6 ps at the tiles' registers. It had 39.6 ps in run 028 and
36.8 ps in run 023, on release 1.3's placement, and the routed rebalance
is tuned at the slow corner only. No fix was tried. The final SLVT, tile,
top and supply checks passed.

6 Not run
---------

- The bench's sweep of APPLY against ``rst_n`` (commit fe447d1) came after
  this run's commit. It ran on the RTL (bench 16 of 16, coverage, mutants,
  faults 24 of 24 with ``apply_lost_in_core_reset``), not in this run's
  gatesim.
- ``make release-views`` did not run, and no release was made.
- The fault campaign did not run on this run's netlists.
