=====================================================
016 Whole make signoff with rank B
=====================================================

1 Run
-----

``make signoff`` in a clean clone of commit abf7dcf (the RTL with rank B)
with an empty build folder, started 01:50. The clone was moved forward twice
before the top's routed repair, each time to commits that change only
flow/ganymede_mxu/eco.tcl and the repair's make recipe, which nothing before
the repair reads: to c355f4e (hold margins) and to 8ca8d72 (route from
guides) at 03:09, during the top's global route. The top's flow and its routed
repair ran at 10 threads.

The routed repair left one hold miss of -0.97 ps (section 3), so the chain was
stopped at 05:12, in the top's final report, and the flavour swaps for hold
of commit ea6fe2c were added to the step after the repair. From there the
chain was run by hand in the same build: ``make top-eco-finish top-final
top-views`` and ``make -k signoff-checks``. The tile's sign-off run had
already ended inside ``make signoff``. Sign-off then found nothing under the
top's pending slack and electrical rows and failed them as stale, so its run
inside ``signoff-checks`` was stopped, the rows were removed (fa28688), and
the top's run was made again by hand with ``--record``. These figures are
therefore those of one build whose last stages ran from ea6fe2c, not of a
single uninterrupted ``make signoff``.

=====================  ==========  =====================================================
Stage                  Time        Result
=====================  ==========  =====================================================
tile to views          22 min      netlist as run 009; SIGNOFF PASS (28 passed) beside
                                   the top's flow, and again with ``--release``
top global placement   17 min 16   5,102 slew buffers, 49,473 cells, 90,556 um2;
                       s           setup -115.0 ps after detailed placement (ideal
                                   clocks)
top tree               4 min 12 s  balance target fixed at 649.1 ps (``clk``) and
                                   460.3 ps (``hclk``), four passes, 736 chain
                                   buffers; setup -93.4 ps on 22 endpoints after
                                   repair (the rank gate's enable), 6,101 hold buffers
top global route       29 min 32   20.04% usage, no overflow, M7 0.99%; 113 slew
                       s           buffers; setup -9.3 ps on one endpoint after repair
                                   (``u_checker.sample_number[31]``); 896 hold buffers
top detailed route     55 min      0 violations (14,322, 1,852, 1,062, 13, 4, 4, 0)
routed repair          66 min      see section 2; its route 61 min, 0 violations
flavour swaps          1 min       7 flip-flops to RVT for hold, section 3
top finish, views and  51 min      59,321 cells, 91,648 um2; project checks in section 4
project checks
top sign-off           45 min 53   SIGNOFF PASS, 29 checks passed (section 4)
(``--record``)         s
=====================  ==========  =====================================================

The routed top (flow/layout_image.py on its 6_final database); rank A and the
two banks of rank B are the three red columns:

.. image:: 016-top-routed.png

2 Routed repair
---------------

On the routed extraction, before repair::

    eco: before max -9.44 ps at u_checker.sample_number[31]$_SDFF_PP0_/D
    eco: before min -28.30 ps at u_checker.g_buffer[0].weight.ram/wd_in[24]
    eco: before slew 3 capacitance 0

Rank B took the broadcast off the list of misses: the worst setup path of the
routed top is now the checker's sample counter, 9.4 ps short, where runs 013
to 015 missed by 52.9 to 88.1 ps from rank A into the tiles.

The repair keeps a hold margin of 10 ps on every endpoint and 35 ps only on
endpoints behind a net that it changes. It buffered 185 slew misses at its
20% margin (207 buffers), took setup to +8.4 ps with 16 buffers and 49
resized cells (40 by flavour alone), and added 11 hold buffers and 289 delay
buffers at endpoints behind changed nets. 637 cells were new or resized, and
1,083 nets were given new guides (run 015: 6,720 cells and 12,116 nets at a
35 ps margin on every endpoint).

A trial of the same margins on run 015's route showed why its routes had not
converged: with 1,369 nets to route, the detailed router assigned tracks to
all 501,535 guides and its first pass left 13,208 violations, as many as the
route stage's own first pass on the whole design (12,853). A kept wire saves
no work and can stop the router on a pin without an access point
(DRT-1231). The repair therefore clears every signal wire and routes all nets
from their guides with the route stage's arguments. Here that route took
61 minutes, with violations falling as in the route stage (15,446, 1,879,
1,113, 11, 3, 3, 0).

3 Hold after the route
----------------------

The repair's own checks, one mode and corner a session, on the extraction of
the routed repair::

    setup        func   SS      11.33 ps    met   u_checker.sample_number[31]$_SDFF_PP0_/D
    hold         func   FF      -0.97 ps    miss  u_sequencer.east_wgt_n[35]$_DFF_P_/SI

Every other mode and corner met, slew and capacitance included. Clearing
every wire moved the hold of endpoints that the repair did not touch by up
to 11 ps, more than their 10 ps margin. The endpoints under 5 ps were scan
hops between neighbouring flip-flops of rank B's east bank and of the
checker's capture lines. eco_vt.tcl now gives each cell on such a path its
slower flavour where setup through it stays above 10 ps and the hold at its
own pins does not fall under 5 ps. Seven flip-flops went from LVT to RVT,
with no route::

    eco_vt: 7 cells slowed for hold
    eco_vt: after max 11.33 ps at u_checker.sample_number[31]$_SDFF_PP0_/D
    eco_vt: after min 6.15 ps at u_sequencer.tile_wgt[247]$_DFF_P_/SI

The checks then met in both modes at all three corners (func: setup +11.33 ps
at SS, hold +6.15 ps at FF; shift: hold +7.08 ps at FF).

4 Sign-off and project checks
-----------------------------

The top's sign-off run::

    figures: ... power_mw=239.28 period_ns=0.9434 setup_slack_ns=0.011328 hold_slack_ns=0.006152 timed_endpoints=31102 exceptions=11 excepted_endpoints=584
    SIGNOFF PASS ganymede_mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A ``--release`` run on the same build (6 jobs, 54 min) then gave::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ganymede_mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

DRC took 2,746 s in the record run. IR drop read 1.37% (VDD) and 1.44% (VSS) from the bump
map. The tile's run gave SIGNOFF PASS (28 passed) inside ``make signoff``, and
again with ``--release`` on the same build.

``make -k signoff-checks`` on the finished build (ea6fe2c):

=====================  ======================================================
Check                  Result
=====================  ======================================================
scan shift, tile       PASS, 2 chains, 1,675 flip-flops, 974 cycles
scan shift, top        PASS, 10 chains, 31,660 flip-flops, 4,626 cycles, both
                       clock orders
four-state             PASS, 400 ``clk`` and 151 ``hclk`` cycles, 12 result
                       beats
flat timing            PASS in both modes at both corners: func setup +11.3 ps
                       at SS, hold +2.6 ps at FF; shift setup +496.1 ps, no
                       register unclocked
port-to-tap            PASS, five edges from every port group to every tile
clock reports          PASS
clock targets          FAIL, section 5
final SLVT, tile, top  PASS
and supply
=====================  ======================================================

The clock report::

    slow    ganymede_mxu registers       4490     596.9     629.3     696.3
    slow    ganymede_mxu mxu_tile pins     16     396.5     434.8     471.9
    clk register window, slow             115.5     60.0  FAIL
    clk register window, fast              96.0     45.0  FAIL

5 Clock window
--------------

The window of the ``clk`` registers of both levels grew from 81.8 to 115.5
ps at the slow corner (run 013). A probe of the final database with its
extraction (leaf nets and their drivers' arrivals) put the latest registers,
those of the result merge's pair 1 and of the checker (715 to 731 ps in the
probe), below tap 6's leaf drivers 6_2 and 6_3. Their inputs arrive at 619
and 620 ps, 40 to 58 ps after those of 6_0 and 6_1, and the tree builder put
three more buffer levels below them after the balance had set the branches'
chains. The tiles' clock pins spread 75.4 ps (run 013: 44.1 ps).

The same probe on the tree's database, with the tree stage's estimate (M5
wire values on clock nets), put the registers at 637.2 to 672.7 ps and the
leaves below 6_2 and 6_3 at 654 to 664 ps. The spread of the top's registers
therefore grew from 35.5 ps to 104.3 ps after the tree, between the tree
stage's estimate and the routed extraction, and the balance, which works on
that estimate, cannot see it. The item stays in signoff/pending with these
figures.

6 Not run or open
-----------------

- The clock window (section 5) is open in signoff/pending.
- No single uninterrupted ``make signoff`` ran on ea6fe2c; the stages before
  the routed repair ran from abf7dcf, whose files they read are the same.
