==============================
ganymede-mxu Integration Notes
==============================

1 Block
-------

ganymede-mxu is an INT8 convolution multiply-accumulate array with sampled
redundant checking, hardened for ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C). The SoC
places eight copies. Each copy is one hard macro (``ganymede_mxu``) that contains
sixteen copies of the hardened tile (``mxu_tile``) and six SRAMs. It takes a
256-bit feature stream and a 512-bit weight stream from the layer sequencer,
returns a 256-bit result stream, and is configured and monitored through a 32-bit
AHB-Lite slave with a ``fault`` output to the safety manager. Its ports and
registers are given in the ganymede-mxu Interface, and its design in the
ganymede-mxu Specification.

Each figure in these notes is marked with its run. Release 1.3 was built and
signed off by run 026, one uninterrupted ``make signoff`` of commit c3953ab
from a clean checkout with an empty build folder. Figures marked with an
earlier run come from a build whose layout of that level was the same or
whose figure has not been measured again, as each table states.

The block after release 1.3 adds INJECT_BIT, the register that selects the
bit that INJECT inverts (ganymede-mxu Interface, section 7.5), keeps an APPLY
across a core reset (ganymede-mxu Interface, section 10.1), and times
``scan_en`` in shift. Release 1.4 is that block. Run 032 built both levels
anew from one uninterrupted ``make signoff`` of commit 55a50a4 from a clean
checkout, and both gave SIGNOFF PASS with every project check passed. The
tile's database equals release 1.3's. The top's figures marked 031 or 032
come from the same layout, since run 032's routed database equals run 031's
and its routed repair adds only flavour swaps.

2 Hand-off views
----------------

``make release-views`` writes the views of both levels from the routed
databases into build/release, one folder a level, and fails when a view is
missing, empty or not in its list, or when the top's GDS lacks the tiles'
layout. The views are listed below.

============  ===============================================  ===========================
View          Files of each level                              Made by
============  ===============================================  ===========================
GDS           ``NAME.gds``, the top's with the tile merged in  the flow's final stage
LEF           ``NAME.lef``, abstract with pins, obstructions   one OpenROAD session a
              and supply pins                                  corner
Liberty       ``NAME_slow.lib``, ``NAME_typ.lib``,             one OpenROAD session a
              ``NAME_fast.lib``                                corner
Netlist       ``NAME.v``, final Verilog with scan              the flow's final stage
SPEF          ``NAME_slow.spef``, ``NAME_typ.spef``,           the flow's final stage
              ``NAME_fast.spef``
SDC           ``NAME.func.sdc``, ``NAME.shift.sdc``            committed constraints
============  ===============================================  ===========================

build/release/manifest.csv gives each file's size, SHA-256, the command that
made it, the commit, and the database and its checksum. Each Liberty view is
written in its own session with one corner loaded, from the functional SDC
without a driving cell, so that the parent counts the clock driver only once.
The kit has one extraction rule set, so the three SPEF files of a level are
equal. The sign-off runs extract their own parasitics from the same database
with their own via resistances.

The views were built from the run 009 databases at commit 1176014. The tile's
Liberty and LEF views came out identical to those that the top was built and
signed against, and the top's GDS and database are those of the top's sign-off
run (same SHA-256).

Note the following limits of the views:

- The top's Liberty views contain SRAM arcs from a typical-only model, under
  a 10% derate at the slow and fast corners, so the manifest marks all three
  as estimates.
- Each Liberty view gives scalar setup and hold times, taken at a 60 ps
  transition on every input but the clocks, and carries ``max_transition``
  60 ps on those inputs at every corner. The parent must drive each input
  within that transition. The setup times hold for any transition up to it,
  and a faster edge can need up to one input buffer's slew delay more hold
  (15 ps on the tile's ``rst_n`` at the fast corner).
- The top's Liberty is written in the functional mode, where ``scan_en`` and
  ``scan_in`` are held at 0, so it has no timing arcs on those pins. Shift is
  timed on the netlist with the shift SDC.
- The SDC files source the sign-off command's helper for ``at_mean_arrival``,
  which a parent's tools will not have. The budgets and the arrivals that they
  count from are given in sections 5 and 6.

The tile's views are needed only to rebuild the top.


3 Placement and keep-outs
-------------------------

The pin sides and the bump map of section 9 are stated for orientation R0, and a
mirrored placement mirrors them. The outlines are given below (009).

=============  ======================  ================================
Level          Die                     Core
=============  ======================  ================================
ganymede_mxu   748.062 x 237.060 um    742.014 x 234.900 um
mxu_tile       85.767 x 57.541 um      84.672 x 56.430 um
=============  ======================  ================================

The top's die is 177,336 um2, of which the six SRAMs and sixteen tiles take
85,282 um2, and its cells 4,622 um2 (009). The LEF obstructs M1 to M9 over the
whole die, so the parent places no cell in it and routes nothing over it. The
parent reaches the block only through the pins on the die edge.

4 Pins
------

Signal pins stand on three edges of the top. Coordinates are pin centres from
the die's lower-left corner in R0 (009 LEF).

===============================  =====  ======  =============================
Pins                             Edge   Layers  Span
===============================  =====  ======  =============================
``wgt_valid``, ``wgt_data``      west   M4, M6  y = 62.8 to 172.8 um
``feat_valid``, ``feat_data``    west   M4, M6  y = 99.4 to 136.3 um
``rst_n``                        west   M6      y = 117.8 um
``scan_en``, ``scan_in``         west   M4, M6  y = 173.0 to 174.2 um
``res_valid``, ``res_data``      east   M4, M6  y = 63.0 to 170.3 um
``scan_out``                     east   M4, M6  y = 170.8 to 174.1 um
``hclk``                         north  M7      x = 90.4 um
``clk``                          north  M7      x = 374.0 um
AHB ports, ``hresetn``           north  M5, M7  x = 89.3 to 96.1 um
``fault``                        north  M5      x = 96.3 um
===============================  =====  ======  =============================

The south edge has no signal pins. The 97 control and safety pins stand over
the channel between tile columns 0 and 1, and ``clk`` over the channel between
columns 3 and 4, the middle of the array. The block uses M1 to M7 for signals and M8 and M9
for its supply.

5 Clocks
--------

The parent delivers the two clocks below. In functional mode they are
asynchronous to each other, and the parent does not time them against each
other, because every crossing inside the block is synchronized and bounded. In
shift both must come from the tester in phase, because ``scan_en`` is timed
against the ``clk`` edge at the ``hclk`` flip-flops and clock gates too. The
``hclk`` edge may come up to 233 ps after the ``clk`` edge or 4.8 ns before it,
the hold and setup slack of ``scan_en`` at those endpoints (run 031).

========  ==================  ===============  =========================
Port      Functional          Shift            Entry
========  ==================  ===============  =========================
``clk``   1.06 GHz, 943.4 ps  100 MHz, 10 ns   north edge, middle channel
``hclk``  400 MHz, 2.5 ns     100 MHz, 10 ns   north edge
========  ==================  ===============  =========================

Each level builds its own tree. The top's ``clk`` enters above the middle of the
array, and a buffered binary trunk along the spine's centre line reaches eight
column taps through equal wire and six buffers. Each tap drives the two tiles of
its column, which are reached about 195 ps (slow) before the top's registers
because each tile has its own tree behind its pin, and the top's registers and
SRAMs through short trees of at most 64 registers. The insertion delays from
the clock port are given below, from the clock report of the routed top
(016, nominal latencies without derate).

========  ======  ========  ==================  ==================
Clock     Corner  Mean      Top registers       Tiles' clock pins
========  ======  ========  ==================  ==================
``clk``   slow    629.3 ps  596.9 to 696.3 ps   396.5 to 471.9 ps
``clk``   fast    403.8 ps  378.9 to 464.9 ps   260.9 to 327.5 ps
``hclk``  slow    374.2 ps  360.3 to 384.6 ps
``hclk``  fast    238.5 ps  229.9 to 248.4 ps
========  ======  ========  ==================  ==================

The tile adds its own insertion delay of 219.8 ps (slow), 161.1 ps (typ) and
129.6 ps (fast), with 31.5 ps of skew (009). The top's port registers stand
within 19.8 ps of the mean on ``clk`` and 10.5 ps on ``hclk`` at the slow
corner (011), which is within 5% of each period.

6 Port budgets
--------------

Each budget is the part of the cycle that the parent's paths to or from the port
may use. It counts from the mean clock arrival at the block's own registers of
that clock, at each corner (section 5), not from the clock port. The parent
therefore balances its launching and capturing registers against that arrival.
Inputs are taken as driven by a BUFx4_ASAP7_75t_R and outputs as loading 10 fF,
and the hold requirement at every port is a minimum delay of 0 ps. The budgets
are listed below.

======================================  ======  =====  ==========================
Ports                                   Clock   Mode   Budget
======================================  ======  =====  ==========================
``feat_valid``, ``feat_data``           clk     func   input delay 377 ps
``wgt_valid``, ``wgt_data``             clk     func   input delay 424 ps
``res_valid``, ``res_data``             clk     func   output delay 472 ps
``rst_n``                               clk     func   input delay 471.7 ps (50%)
AHB inputs and ``hresetn``              hclk    func   input delay 1.25 ns
``hrdata``, ``hreadyout``, ``hresp``    hclk    func   output delay 1.25 ns
``fault``                               hclk    func   output delay 1.38 ns
``scan_out[8:0]``                       clk     func   output delay 471.7 ps (50%)
``scan_out[9]``                         hclk    func   output delay 1.25 ns (50%)
``scan_en``, ``scan_in``                both    func   held at 0, not timed
``scan_en``                             clk     shift  input delay 3 ns, into both domains
all other ports                         both    shift  3 ns of the 10 ns period
======================================  ======  =====  ==========================

Feature and weight beats reach the tiles' tap registers five ``clk`` edges after
the ports, the most that the layer sequencer allows, and results
appear eleven cycles after a loop's last beat (ganymede-mxu Interface, section 5).
In the top's sign-off run the result outputs met their budget with 72.6 ps to
spare at the slow corner and 42.0 ps of hold at the fast corner (009).

6.1 Minimum input delay
~~~~~~~~~~~~~~~~~~~~~~~

The first register of every feature, weight and core reset input is a port
register at the spine's west end, with no logic before it. The constraints
give these inputs a minimum delay of 0 ps from the mean clock arrival. The
timer launches them at the early arrival of the register that the mean
stands for (367.7 ps at the fast corner, 24.3 ps before the mean of
392.0 ps) and captures them at each port register's late arrival (409.4 to
424.9 ps), with no common-path credit between the two. The port registers
stand within 8 ps of the mean, so the need comes from the 5% derates on the
whole tree, plus 8 ps of hold uncertainty and about 4.4 ps of hold time.
Each path must therefore take 54 to 69 ps at the fast corner, of which its
input buffer and wire take 12.5 to 20.5 ps. In release 1.3's routed database
(run 030, reading run 026), 4,750 hold buffers of about 12.5 ps each, five to
seven a path, make up the rest: 1,451 on the feature inputs, 3,294 on the
weights and 5 on ``rst_n``. The AHB inputs need none, since their run from
the north pins takes about 206 ps. About 985 of the 4,750 are more than the
final layout needs at the flow's 10 ps margin, because the repair after the
clock tree worked on placement estimates.

A parent that guarantees a larger minimum delay lets a rebuild of the block
leave these buffers out. The guarantee counts from the mean clock arrival at
each corner, as the budgets above do, and must hold at the slow corner as
well, which sets the figures below (run 030). A guarantee of 40 ps would free
3,965 of the 4,750.

=================================  ==============  ============  ===============
Ports                              Minimum delay   Hold buffers  Worst hold
                                   that frees all  (run 026)     without them
=================================  ==============  ============  ===============
``feat_valid``, ``feat_data``      60 ps           1,451         -59.1 ps (SS)
``wgt_valid``, ``wgt_data``        61 ps           3,294         -60.2 ps (SS)
``rst_n``                          49 ps           5             -48.3 ps (SS)
AHB inputs, ``hresetn``            0 ps            0             +165.7 ps (FF)
=================================  ==============  ============  ===============

The figures take the buffers' own delay away from the routed paths. They were
not checked by a rebuild. The flow's repair after the clock tree reads the
weight inputs up to 14 ps worse than sign-off and keeps a 10 ps margin, so a
rebuild may keep some buffers unless the guarantee reaches about 70 ps for
the features, 84 ps for the weights and 62 ps for ``rst_n``.

7 Resets
--------

Each domain has one active-low reset, synchronous to its own clock, with the
requirements below.

===========  =======================  ======================================
Reset        Domain                   Requirement
===========  =======================  ======================================
``rst_n``    ``clk``                  asserted and released on a ``clk``
                                      edge, held at least 16 ``clk`` cycles
``hresetn``  ``hclk``                 asserted and released on an ``hclk``
                                      edge, held at least 16 ``hclk`` cycles
===========  =======================  ======================================

Both resets are used without a local synchronizer, so they must come from
registers of their own clock domain within the budgets of section 6, and the
clocks must keep running during reset. The core reset travels down the spine
ranks beside the data, so the first beat in the cycle after ``rst_n`` rises is
accepted. The first AHB transfer in the cycle after ``hresetn`` rises is served,
except that an APPLY or INJECT in that cycle is answered with ERROR, because
STATUS.CORE_RESET reads 1 until the core's state has crossed.

The resets need no order, and each may be asserted alone at any time. No port
takes a transfer while the logic behind it is in reset. The effects of each reset
alone are given in the ganymede-mxu Interface, section 10, and the steps that the
parent's software takes after each are in section 10.

8 Scan
------

The block has full scan with ten chains. ``scan_en`` at 1 selects shift mode, in
which the tester runs both clocks at 100 MHz and in phase, since the shift
constraints time ``scan_en`` against the ``clk`` edge at the flip-flops and clock
gates of both domains. In functional mode ``scan_en`` and
``scan_in`` must be held at 0; the functional constraints hold them there and do
not time them at the core period. The chains are listed below, with the lengths
of run 032.

======  ======  ===================  =================================================
Chain   Clock   Pins                 Contents
======  ======  ===================  =================================================
0 to 7  clk     ``scan_in[7:0]``,    chain ``k`` passes both chains of tiles ``2k`` and
                ``scan_out[7:0]``    ``2k + 1``, 3,350 flip-flops
8       clk     ``scan_in[8]``,      the top's own ``clk`` flip-flops, 4,495
                ``scan_out[8]``
9       hclk    ``scan_in[9]``,      all ``hclk`` flip-flops, 375
                ``scan_out[9]``
======  ======  ===================  =================================================

Each tile's chain 0 holds 837 flip-flops and its chain 1 holds 838. A full load
takes 4,495 shift cycles, 45.0 us at 100 MHz. ``scan_out[7:0]`` read 0 while
``scan_en`` is 0. ``scan_in`` and ``scan_en`` enter on the west edge and
``scan_out`` leaves on the east edge. The order of every chain is in the flow's
scan_chains.txt of each level.
The resets act through the functional data path, so their level does not disturb
a shift. The block provides a shift mode only, and capture at speed is not part of
it.

Every scan flip-flop has only an inverting output, so each stage inverts. A bit
reaches ``scan_out`` inverted when the chain's length is odd and true when it is
even. Chains 0 to 7 (3,350) give it true. Chains 8 and 9 give it inverted since
release 1.4, whose five new flip-flops of each clock (INJECT_BIT and the core's
copy of it) stand just ahead of ``u_checker.inject_armed`` in chain 8 and of
``u_ahb_regs.inject_request`` in chain 9. In release 1.3 they held 4,490 and
370 flip-flops and gave it true.
The shift simulation of run 023 flushed every chain of the routed netlists,
the top's 31,660 flip-flops in 4,626 cycles with both orders of the two
clocks' edges and the tile's in 974 cycles.

9 Power
-------

9.1 Supply pins
~~~~~~~~~~~~~~~

The block has one supply, VDD (0.70 V at the typical corner), and one ground,
VSS. Its supply pins
are its vertical M9 straps, 1.6 um wide, with each net at a pitch of 10.8 um
(VSS centred at x = 5.024 + 10.8 ``k`` um and VDD at x = 10.424 + 10.8 ``k`` um,
009 LEF). The mesh on M8 and M9 covers the whole die and reaches the tiles' M6
supply pins and the spine's straps through via stacks. The parent routes no
supply of its own over the block.

9.2 Bump map
~~~~~~~~~~~~

The block is fed from bumps directly over it, on a checkerboard of 50 um pitch
with 22 x 22 um pads. The die takes 15 columns and 5 rows, with sites at
x = 24.0 + 50 ``i`` um and y = 18.5 + 50 ``j`` um from the die's lower-left
corner, VDD where ``i + j`` is even and VSS where it is odd: 38 VDD and 37 VSS
bumps. The rule is given in the ganymede-mxu Specification, section 10.3. The drop
figures below assume exactly these bumps, taken as 228 feed points of each net on
the M9 straps under the pads. A parent that feeds the block differently must
compute the drop again.

9.3 IR drop
~~~~~~~~~~~

The static drop limit of 3% per rail is shared between the levels, because their
drops add. The shares and the drops at the typical corner (0.70 V) are given
below. The tile's figure is from run 016, the top's from run 021 (run 020
gave the same).

======  =====  =================  ==============================================
Level   Share  Drop               Place
======  =====  =================  ==============================================
tile    0.5%   0.45% (3.2 mV)     tile sign-off (016), met
top     2.5%   2.05% (14.3 mV)    VDD, sign-off (021), met
top     2.5%   1.90% (13.3 mV)    VSS, sign-off (021), met
======  =====  =================  ==============================================

The top's grid joins only adjacent layers, with M7 straps under the M8 and M9
mesh and straps of its own over each SRAM. On run 009's grid the same sign-off
read 5.38% and 5.05%, peaking at the 256x32 SRAMs. Run 016 read 1.37% and
1.44%. The rise in run 020 comes with the clock feeds and their delay chains,
which stand together at the column taps, and the worst point of both nets lies
among the links at column 7's tap.

9.4 Power at the workload
~~~~~~~~~~~~~~~~~~~~~~~~~

The power of one block at the typical corner over the testbench's workload run
(back-to-back 32-beat loops at full rate, 384 MACs a cycle, 2,110 ns) is given
below (run 021).

===================================  ========  ==============================
Part                                 Power     Basis
===================================  ========  ==============================
16 tiles                             155.5 mW  9.717 mW each, from the tile's
                                               own workload run
six SRAMs                            14.0 mW   3.0 mW a 256x128, 1.0 mW a
                                               256x32, assumed
top's own cells                      70.5 mW   the total less the two rows
                                               above
total                                240.0 mW  sign-off (021)
===================================  ========  ==============================

Eight blocks draw about 1.8 W. The activity comes from a simulation without cell
delays, so glitch power is left out.

10 Software sequence
--------------------

After power-up, software brings the block into service as follows.

1. Hold both resets for at least 16 cycles and release them in either order.
2. Read STATUS until CORE_RESET is 0.
3. Write PATTERN, LOOP_LEN and INTERVAL, and check that STATUS.CONFIG_INVALID is
   0.
4. Write APPLY, then read STATUS until APPLY_PENDING is 0. The configuration is
   then in force for the next loop.
5. Run the start-up self-test below while the first layer streams with idle
   cycles. The array's results are not affected.
6. Write CLEAR. ``fault`` falls and STATUS.RECORD_VALID reads 0.

The self-test takes 32 steps, one for each bit ``k`` from 0 to 31:

1. Read STATUS until INJECT_PENDING is 0, since the handshake of the step
   before may still be open after its compare. Write CLEAR and read
   MISMATCHES.
2. Write INJECT_BIT with ``k``, then INJECT, checking that both get OKAY, and
   read STATUS until INJECT_PENDING is 0.
3. Wait for the next completed check (CHECKS or MISMATCHES changes).
4. Check that STATUS.FAULT is 1, that MISMATCHES grew by exactly one, and
   that FF_DRAINED xor FF_REPLAYED equals ``1 << k``.

A step takes one check, about eight loops under the load of the
Specification, section 5.5, so the test takes about 256 loops (estimate). What it proves
and what it leaves out is given in the Specification, section 5.6. Software
written for release 1.3, which writes INJECT alone, still tests bit 0, since
INJECT_BIT resets to 0.

Between layers, software stages the next configuration, writes APPLY and waits for
APPLY_PENDING to be 0 before it streams the new layer. A layer streamed earlier may
start with the old configuration. Staging writes get ERROR while an APPLY is
pending.

A real mismatch raises ``fault``. Software reads the first-fault record and
MISMATCHES, then writes CLEAR and reads MISMATCHES again. A count that grew around
the CLEAR means a mismatch whose record may be missing.

After ``rst_n`` alone, the block runs with the reset configuration (PATTERN 0,
LOOP_LEN 64, INTERVAL 8), or with an APPLY that was pending at the reset
(ganymede-mxu Interface, section 10.1). The staging registers keep their
values, so software waits for CORE_RESET and APPLY_PENDING to be 0 and writes
APPLY again. After ``hresetn`` alone, the
core keeps its configuration but software cannot see whether an APPLY in flight
was committed, and the counters restart at 0. Software repeats steps 3 and 4.

A write that gets ERROR has no effect. It may be repeated once the condition that
caused it has cleared (ganymede-mxu Interface, section 6.3).

11 Safety analysis
------------------

The checker is the block's safety mechanism. It recomputes one sampled lane
result at a time and raises ``fault`` on a mismatch (ganymede-mxu
Specification, section 5). Its diagnostic coverage of single permanent
stuck-at faults and its detection time were measured by the fault campaign of
run 027 on the final netlists of release 1.3, whose layout equals that of
release 1.2, and the top's part again by run 029 on the top after the
INJECT_BIT change, with the 32-step walk as its closing test. The method and
the figures of each unit are given in the Specification, section 5.7.

11.1 Coverage and detection time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The campaign gave the following figures.

==========================================  ==========================
Figure                                      Value (runs 027 and 029)
==========================================  ==========================
faults simulated                            7,770 tile, 19,675 top
diagnostic coverage of the array            94.27% (93.63 to 94.90%)
dangerous faults simulated                  11,922
captured samples to detection               461 at worst, 48.4 mean
detection time under load, worst            3,688 loops, 254.5 us
detection time under load, mean             387 loops, 26.7 us
latent faults of the checker                792, all revealed by the walk
==========================================  ==========================

The coverage is a stratified estimate over the units, weighted by their
fault sites, with each tile unit counted sixteen times, and with a 95%
interval. No fault of a unit that the compare covers by design was compared
and missed. The tile's units are covered at 96.6% (lanes) to 100%.

The detection time holds under the load of the Specification, section 5.5
(64-beat loops, one idle cycle in eight, ``INTERVAL`` 8), at 943.4 ps a cycle.
It is (captured samples to detection minus one) times ``INTERVAL``, plus the
8.2 loops from a capture to the rise of ``fault``. No sample is skipped under
that load. A detection time was checked once end to end, for a fault in the
last tile and lane pair that the rotation reaches from reset: ``fault`` rose
at loop 768.2 against 768.1 computed (53.0 us).

11.2 Faults left to the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compare cannot see a fault that both the array and the replay share, or
one that lies after the pickup. The following units hold such faults, with
the share of their dangerous faults that the campaign saw detected. The
chip's safety analysis must cover them by other means, such as an end-to-end
check of layer results.

==================  =========  ==============================================
Unit                Detected   Reason
==================  =========  ==============================================
port rank           0%         before the capture, shared by both sides
rank A              68.5%      shared up to the capture's tap
sequencer           33.3%      loop count and pattern shared by both sides
control             0.7%       configuration registers shared by both sides
clock tree          51.8%      branches of shared registers
result merge        91.0%      buffers to ``res_data`` after the pickup
crossings           0%         APPLY handshake and reset synchronizers
scan, top           85.8%      scan enables, partly of shared registers
==================  =========  ==============================================

A fault that the patterns in use never excite shows only when a later
layer's pattern uses it.

11.3 Latent faults of the checker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Top faults that change no result beat, most of them in the checker's own
units (capture, SRAM wrappers, spare lane and compare, counters, crossings
and control), raise ``fault`` (4,371 faults in run 029) or stop or slow the
checks (674, seen as ``CHECKS`` or ``SKIPPED`` apart from the fault-free
run). Of the faults that did neither, 792 are latent, and the 32-step walk
reveals every one of them: control 419, crossings 274, spare lane and
compare 50, clock tree 46 and scan 3. With the bit-0 INJECT as the closing
test, run 027 had found 85 latent faults that it revealed and 110 that it
did not, which held a compare bit other than bit 0 at equal or lost some
increments of ``MISMATCHES``. Those 110 were simulated again on the changed
netlist, and the walk reveals all of them. The walk also writes INJECT_BIT,
sets each bit of the replayed result once and checks the record, so it
reaches logic that run 027's closing test left still: many faults that run
027 counted as no effect, or as no effect on unused logic, now count as
latent and revealed.

11.4 What software must watch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software must watch the following, in addition to ``fault``.

- ``CHECKS`` must grow by about one every ``INTERVAL`` loops while layers
  stream. A count that stops or slows means a check path that is lost,
  although ``fault`` stays low.
- ``SKIPPED`` must stay at 0 under the load of the Specification, section
  5.5. Skipped samples
  lengthen the detection time in proportion.
- The self-test of section 10, repeated periodically, for example one step a
  layer with ``k`` advancing, must raise ``fault`` and give ``MISMATCHES``
  one more at each step, with a record whose drained and replayed results
  differ in bit ``k`` alone. It reveals a latent fault that holds any compare
  bit at equal, and faults of the count, ``fault`` and the replayed side of
  the record. It does not prove FF_SAMPLE, FF_LOCATION, the drained side of
  the record beyond the bits that the workload toggles, or a counter fault
  that acts only at count values that the walk does not pass.
- After a real mismatch, the first-fault record names the tile and lane.

12 Estimates, weaknesses and open items
---------------------------------------

12.1 Estimates
~~~~~~~~~~~~~~

The following figures are estimates, for the reasons given.

===================================  ==============================================
Figure                               Reason
===================================  ==============================================
top Liberty views, SRAM paths        the SRAMs have a typical-only model, used under
                                     a 10% derate at the slow and fast corners
power of the SRAMs                   assumed at 3.0 and 1.0 mW, not characterized
top's IR drop                        rests on the assumed SRAM power
power of the tiles                   each tile counts with its own workload run, not
                                     with its activity in the top's run
power at the workload                activity without cell delays leaves out glitches
clock arrivals at tile registers     the top sees the tile through its Liberty view
===================================  ==============================================

The top's latest sign-off (run 032, one uninterrupted ``make signoff`` from a
clean checkout of 55a50a4, release 1.4) ended SIGNOFF PASS with 30 checks
passed, setup +5.35 ps at SS and hold +5.3 ps at FF, slew, capacitance, DRC,
LVS, IR drop (1.87%), equivalence, crossings and 24 deliberate faults
included. The tile's ended SIGNOFF PASS, with its database equal to release
1.3's. Every project check passed: scan shift, four-state, flat timing, port
to tap, the clock targets (``clk`` register window 44.5 ps slow and 43.7 ps
fast, against 60 and 45), SLVT, tile, top and supply.

12.2 Known weaknesses
~~~~~~~~~~~~~~~~~~~~~

The following weaknesses are known. None of them is a missed target, and each
names the run that shows it.

- Static IR drop rose from 1.44% (run 017) to 2.05% of VDD (limit 2.5%) with
  the clock feeds and their delay chains, which stand together at the column
  taps. The worst point of both nets lies among the links at column 7's tap
  (run 023). No change was tried.
- The clock window rests on a routed rebalance that is tuned at the slow
  corner only (review row 69), and on the fast-corner step after it, which
  shrinks the spread of the tiles' clock pins rather than the window itself
  and keeps swaps that leave the spread unchanged (review row 106). In run
  032 the fast window, 43.7 ps against 45, ran from the top's earliest
  register to tile 12's latest, whose branch has no RVT cell to take LVT.
  The slow window was 44.5 ps against 60.
- Shift times ``scan_en`` against the ``clk`` edge at the ``hclk``
  flip-flops and clock gates too, which holds only while the tester drives
  both clocks in phase, within the tolerance of section 5.
- The flow's SDC keeps the functional constraints' clock-wide false hold from
  ``clk`` to ``hclk``, so the flow neither sees nor repairs the hold of
  ``scan_en`` at the ``hclk`` endpoints, which sign-off judges in shift
  (+233 ps at the fast corner, run 031).
- The reference model has no APPLY handshake. Its ``core_reset`` keeps the
  last applied interval, so a caller applies the reset configuration itself,
  and the sweep of APPLY against ``rst_n`` is checked by the testbench alone.
- The fault campaign of section 11 ran on the netlist of run 028, the
  functional ECO of release 1.3's top (run 029), and not on the layout of
  run 032, whose netlist differs in placement, repair and buffering.
- The routed repair routes every net again from its guides (44.5 min at 10
  threads in run 023, 61 min in run 016), because the router assigns tracks
  to every guide whether or not a net kept its wire. In run 016 the new route
  moved the hold of endpoints that the repair did not touch by up to 11 ps,
  more than their 10 ps margin. Flavour swaps after the repair mended the one
  miss (-0.97 ps).
- Run 016's chain was stopped after the routed repair and continued by hand.
  Every release since then was built by an uninterrupted ``make signoff``
  (runs 017, 021 and 023).
- Global route is no judge of the last 100 ps at the top. It read rank A's
  broadcast as met where the routed extraction read -88.1 ps (run 015), and
  it reads clock arrivals on long clock nets 136 to 150 ps late against the
  routed extraction (run 014). Every stage estimates wires with per-layer
  values that match long data nets within 3%, which does not fix the clock
  estimate.
- The grid's repair of the channels puts an M7 pair under the AHB pins and
  beside the ``clk`` pin. Both routed without violation (run 011).
- The top's testbench holds ``scan_en`` at 0 and checks ``scan_out[7:0]`` for
  0. A mutant on the data side of the scan-out AND is seen only by the scan
  shift simulation on netlists, and ``scan_out[9:8]`` are left unread because
  the stitched netlist drives them from the chains (run 022).
- Flat timing's shift mode opens every clock gate held at 1 on one pin by
  holding the other pin at 0 at that cell, since OpenSTA passes no rising edge
  through ASAP7's gate otherwise (run 023).
- The scan shift simulation holds the functional inputs at 0 and checks a
  chain's clock only by running the two clocks in both orders (run 023).
- The testbench runs for the interface's cases check the compare, the arming
  and the sample opportunity against each other and against the event
  timing, since no port shows them, so a change that moved two of them by the
  same number of edges would pass (run 022).
- The stage stamps ran in a whole ``make signoff`` only from an empty build
  folder (runs 023 and 026), where every stage runs. A kept build, a checkout laid anew
  over a finished build folder, was tried on the tile's whole flow and on a
  copy of run 020's build with every stage kept, not in a whole ``make
  signoff``.
- A stage's inputs are listed by hand. The build holds each list against the
  hook scripts and the files that they source or open (run 022), but not
  against the routed repair's and the views' own scripts or reads through
  other commands, so such a file missing from a list does not make its stage
  run again. The tile's GDS and SPEF carry the time they were written, so a
  tile finish that runs again makes the top's repair and finish run again
  even where the layout is unchanged.
- The tile lies 23% under its planned 26,000 cells as synthesized and 14%
  as placed (runs 002 and 023). The planned size is corrected in the
  Specification, section 1.1, and no cell is added.
- The sign-off's bench takes every synchronizer input on the first edge
  (run 022). The synchronizer orders of the Interface, section 9.3, are
  reached only by ``make sync-orders``, whose build differs from the sign-off's bench build.
  It compiles the simulation model of ``mxu_sync`` ahead of the RTL, with its
  own model of the clock gate cell. signoff 1.6d does not compile the model
  (signoff/pending), so no sign-off run and no deliberate fault of the
  faults check reaches the 16 trials of ``checker_races`` with a late edge.
- In those trials the bench learns on which edge a count or a report arrived
  from the model's record, not from the ports.
- The fault campaign counts the compare's XOR cells with the crossings,
  because they drive the Gray-coded counters, and the dummy loads that the
  clock tree adds with the clock tree, where a fault can have no effect
  (run 027).
- The campaign's compare-bit test forces the sampled lane's drain register to
  the bench's own sum with one bit inverted. It proves the compare for the
  picked-up word, not the lane's path to the drain (run 027).
- The campaign runs four layer patterns. A fault on a window select that
  only other patterns use counts as no effect on unused logic, so the window
  network's coverage holds for these patterns only (run 027).
- The interval of a unit taken whole is given as for a sample, which
  overstates it. It is wider than 3 points for the crossings (taken whole, 27
  dangerous faults, 0.0 to 12.5%), the sequencer (whole, 433, 29.0 to 37.8%),
  the top's scan (whole, 211, 80.4 to 89.9%) and the tile's scan (whole, 97,
  96.2 to 100%), and for the control registers, of whose 3,364 sites 1,500
  were sampled (134 dangerous, 0.1 to 4.1%), since the first campaign found
  few dangerous faults there (run 027).
