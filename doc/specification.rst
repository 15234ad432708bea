==========================
ganymede-mxu Specification
==========================

1 Design
--------

ganymede-mxu is an INT8 convolution multiply-accumulate array with sampled
redundant checking. It is built on ASAP7 and closed at 1.06 GHz (943.4 ps) at the
slow corner (SS, 0.63 V, 100 C). In each cycle it can accept a 32-byte feature
line and a 512-bit weight word, which carries one four-tap filter for each of its
sixteen tiles. Each tile computes six lanes of a four-tap dot product into 32-bit
accumulators, so the array performs 384 multiply-accumulates per cycle. A loop
lasts 12 to 256 beats. When it ends, its 96 results leave on a 256-bit result
stream in 12 beats while the next loop accumulates. The block never
back-pressures.

A checker samples one tile and lane of a loop at a programmed interval, recomputes
that result on a spare lane during idle cycles and compares it with the result
that the array drained. Configuration, event counters and a first-fault record are
reached through a 32-bit AHB-Lite slave on a 400 MHz fabric clock that is
asynchronous to the core. A fault output goes to the safety manager.

The design is hardened at two levels. The level names below are used for the RTL
modules, the design files and the sign-off configurations.

=====  ============  =================  =========================
Level  Module        Instances          Sign-off configuration
=====  ============  =================  =========================
tile   mxu_tile      16, hardened once  signoff/mxu_tile.toml
top    ganymede_mxu  1                  signoff/ganymede_mxu.toml
=====  ============  =================  =========================

1.1 Size
~~~~~~~~

The planned cell counts were estimates. The measured counts of release 1.2
(run 023) stand beside them in the following table, with the top's own cells
apart from its sixteen tiles. Synthesized counts are those of the synthesized
netlist. Final counts are those of the routed netlist without tap, fill and
decap cells, and placed counts add the tap cells. The six SRAMs count as cells
of the top.

====================  ======  ========  ==========
Cells                 Tile    Top, own  Top, total
====================  ======  ========  ==========
Planned (estimate)    26,000  15,000    431,000
Synthesized           19,899  17,499    335,883
Final                 21,718  50,179    397,667
Placed                22,452  58,564    417,796
Synthesized, run 032  19,899  17,828    336,212
Final, run 032        21,718  51,635    399,123
Placed, run 032       22,452  60,020    419,252
Planned (corrected)   22,500  58,600    418,000
====================  ======  ========  ==========

Run 032 (release 1.4) builds the top with INJECT_BIT and the APPLY rule of
section 6.3 in the RTL. Its top holds 1,456 final cells more than release 1.2's, 329 of them
from synthesis and the rest from repair and hold buffers. The breakdown below
is that of release 1.3.

The tile lies 14% under its estimate, because its six lanes need fewer cells
than the estimate allowed (runs/002). The top's own cells lie almost four
times over theirs. The estimate counted the logic, while most of the top's
final cells are buffers that the layout adds to reach sixteen tiles across a
748 um die. The top's final cells are broken down by unit and by kind in the
following table (scripts/cell_breakdown.py on the final netlist of run 026,
which equals run 023's).
Repeaters are slew, fanout and timing buffers, and hold buffers are the delay
cells that hold repair adds.

======================  =====  ==========  ======  ===========  ======  =========  =====  ======
Unit                    Flops  Latches,    Logic   Clock tree   Hold    Repeaters  SRAMs  Total
                               gates
======================  =====  ==========  ======  ===========  ======  =========  =====  ======
port rank                 771           0     769            0   4,750      3,892      0  10,182
rank A                    787          14     546            0      10      1,811      0   3,168
rank B                  1,050          19     526            0       2     13,951      0  15,548
sequencer                  91           2     244            0      53         55      0     445
result merge              772           0   1,033            0       3      2,492      0   4,300
capture                   458          14     869            0     145        920      0   2,406
spare lane and compare    435          11   6,247            0      61        715      0   7,469
SRAM wrappers               0           0     257            0       0         50      6     313
control                   313           7     971            0       2        389      0   1,682
crossings                 183           3     309            0      40         54      0     589
scan                        0           0      10            0   1,527        424      0   1,961
clock tree                  0           0       0        2,116       0          0      0   2,116
total                   4,860          70  11,781        2,116   6,593     24,753      6  50,179
======================  =====  ==========  ======  ===========  ======  =========  =====  ======

A cell counts with a unit by its hierarchy name where the netlist keeps one,
a buffer or inverter with the unit of the cell that drives its chain, and
any other cell with the unit of the registers that it drives (section 5.7).
The 8,385 tap cells come on top of the total. Rank B's repeaters carry the
768-bit broadcast from its two banks to the sixteen tiles, and the port
rank's hold buffers meet hold on the feature and weight inputs, whose
registers are clocked through the whole insertion delay of the tree. The
logic proper, flip-flops, latches, gates and logic cells, comes to 16,711
cells, near the estimate. The planned sizes are therefore corrected to the placed counts, and
no cell is added to reach the estimate.

1.2 Lanes per tile
~~~~~~~~~~~~~~~~~~

The sizing parameter ``LANES`` may lie between 4 and 7. It is set to 6 by
throughput and drain length, not by the cell estimate. Each lane adds
4 x 16 = 64 multiply-accumulates per cycle across the array, so 384 needs at least
six lanes. A loop drains 16 x ``LANES`` results of 32 bits, two to a 64-bit word
and four words to a 256-bit beat, which takes 4 x ceil(``LANES`` / 2) beats. These
beats must fit within the shortest loop of 12 beats, or one loop's drain would
still run when the next loop's drain starts, which allows at most six lanes. The table
shows that only six lanes meet both targets.

=====  ==============  ================  =========  ===================
LANES  MACs per cycle  Beats per drain   Meets 384  Drains in 12 beats
=====  ==============  ================  =========  ===================
4      256             8                 no         yes
5      320             12                no         yes
6      384             12                yes        yes
7      448             16                yes        no
=====  ==============  ================  =========  ===================

``LANES`` stays a parameter of ``mxu_pkg``. The shifter width, the drain length
and the sample rotation follow it, and the tile is synthesized at 4 to 7 lanes
to record its size. If six lanes lie far from 26,000 cells, the planned size is
corrected rather than padded.

2 Function
----------

The units are listed below in build order. Each is one module in a file named
after it.
SRAMs, clock gates and synchronizers sit behind the wrappers ``mxu_sram_256x128``,
``mxu_sram_256x32``, ``mxu_clock_gate`` and ``mxu_sync``, and common sizes are
kept in ``mxu_pkg``.

==============  ==================  =====  ===================================================
Unit            Module              Level  Contents
==============  ==================  =====  ===================================================
Lane            mxu_lane            tile   four signed 8 x 8 multipliers, adder, accumulator,
                                           drain register
Window network  mxu_window          tile   byte shifter by base, four-way select per tap slot
Tile            mxu_tile            tile   input register, window network, tap register,
                                           six lanes, drain select, output register
Sequencer       mxu_sequencer       top    port rank, beat pairing, loop counter, shadow
                                           configuration, rank A, rank B, reset pipeline,
                                           drain schedule
Result merge    mxu_result_merge    top    west and east pair ranks, output rank
Checker         mxu_checker         top    sample rotation, two replay buffers, spare lane,
                                           compare, event counters, first-fault holder
Control         mxu_ahb_regs        top    AHB-Lite slave, staging and status registers,
                                           counters, first-fault record, ``fault``
==============  ==================  =====  ===================================================

2.1 Lane
~~~~~~~~

A lane multiplies four signed INT8 feature taps by the tile's four signed INT8
weights and adds the four products to its 32-bit accumulator on each valid beat.
The first beat of a loop loads its sum instead of adding it. Arithmetic is exact,
with no rounding or saturation. One beat contributes at most 4 x 128 x 128 = 2^16
in magnitude and a loop of 256 beats at most 2^24, so the accumulator cannot
overflow. On the last beat of a loop the final value is also loaded into the
lane's drain register, where it stays until the lane's next last beat.

2.2 Window network
~~~~~~~~~~~~~~~~~~

Lane ``l`` (0 to 5) tap ``t`` (0 to 3) reads feature byte
``j = base + stride x l + dilation x t``, where ``base`` is 0 to 31 and ``stride``
and ``dilation`` are each 1 or 2. A tap with ``j`` above 31 reads 0.

A 32:1 byte multiplexer per tap slot is avoided. The line is first shifted down by
``base`` bytes in five 2:1 stages, with zeros shifted in. Slot (``l``, ``t``) then
takes byte ``stride x l + dilation x t`` of the shifted line, which is one of four
fixed positions chosen by ``stride`` and ``dilation``. Only the low
2 x (``LANES`` - 1) + 7 bytes of the shifted line are used (17 at six lanes), so
the full line does not fan out to the 24 slots. The zero fill of taps beyond byte
31 comes from the zeros shifted in.

2.3 Tile
~~~~~~~~

A tile registers its inputs along its south edge, passes the line through the
window network at its centre into the tap register, and feeds the six lanes, three
on each side of the network. All lanes share the tile's weight word. When
``drain_start`` is asserted, the tile reads its six drain registers as three 64-bit
words on consecutive cycles through its output register. Word ``w`` carries lane
``2w`` in its low half and lane ``2w + 1`` in its high half, and ``out_data`` is 0
while ``out_valid`` is 0, so the ranks above can OR tiles together. The port
contract is given in the ganymede-mxu Interface, section 3.

2.4 Sequencer
~~~~~~~~~~~~~

The sequencer registers both streams in the port rank, pairs them into beats,
counts accepted beats against the loop length and marks the first and last beat of
each loop. It holds the shadow configuration that an APPLY commits, latches the
loop length and pattern when a loop's first beat is accepted, and sends the
pattern with each beat. Rank A, a single bank in the middle of the spine,
registers the beat, its marks, the pattern and the tiles' reset copy. Rank B
registers them once more before the tiles, in two banks: the west bank in the
middle of the west half drives tiles 0 to 7, the east bank in the middle of the
east half tiles 8 to 15. Each bank holds ``valid``, ``first``, ``last``,
``base``, ``stride2``, ``dilation2``, the 256-bit line, the 256 weight bits of
its own eight tiles, the tiles' reset copy and the ``drain_start`` of its two
groups (west: groups 0 and 1, east: groups 2 and 3), 525 flip-flops a bank.
The east bank holds every bit with the opposite sense and an inverter at each
of its outputs restores it, so that synthesis keeps the two banks apart. The
inverter is the first drive stage of the bank's broadcast, which a register
could not drive alone over 200 um to four columns. Each bank's marks, pattern,
line and weights sit behind a clock gate of its own, enabled by rank A's
``valid`` or by its reset copy, as rank A's own gate is; ``valid``, the reset
copy and ``drain_start`` load on every edge. The
two banks add 1,050 flip-flops and 525 inverters to the top.

The core reset travels beside the data, one register a rank. Rank A holds two
copies of it: the tiles' copy, which passes rank B to the tiles, and the
spine's copy for the checker, the result merge and the drain schedule. The
spine's copy is held inverted, because synthesis would merge two equal
registers. The drain schedule counts from rank A's last beat and issues each
group's ``drain_start`` into rank B as before, so that it reaches the tile
ports one cycle later, in its place relative to the beat there.

2.5 Result merge
~~~~~~~~~~~~~~~~

Tile ``i`` belongs to group ``g = i / 4``. The west pair rank ORs the output words
of groups 0 and 1 (tiles 0 to 7), the east pair rank those of groups 2 and 3
(tiles 8 to 15), each slot by slot, because a tile drives 0 while idle and no two
groups drain in the same cycle. The output rank ORs the two pair ranks onto
``res_valid`` and ``res_data``. All groups pass the same number of ranks, so
the latency does not depend on the group.

2.6 Control
~~~~~~~~~~~

The control block is a zero-wait AHB-Lite slave on ``hclk``. It holds the staging
registers, the command registers, the status register, four 32-bit event
counters, the first-fault record and the ``fault`` output, and it carries the
crossings of section 6.4. Its behaviour at the ports is given in the ganymede-mxu
Interface, sections 6 to 10.

3 Pipeline and result timing
----------------------------

Cycle ``P`` is the clock period in which a signal is at the top's ports. A
register loaded at the end of cycle ``P`` loads on the rising edge that ends
``P``.

3.1 Port to tap
~~~~~~~~~~~~~~~

A feature and weight beat reaches the tap registers of all tiles in five clock
edges, the most that the SoC's layer sequencer allows. The edges are assigned as
follows.

====  ===================  ==========================================  ================  ======================
Edge  Register             Place                                       Loads at end of   Longest wire into it
====  ===================  ==========================================  ================  ======================
1     port rank            west end of the spine                       P                 at the ports
2     rank A               middle of the spine, one bank               P + 1             about 380 um
3     rank B               middle of each half of the spine, two       P + 2             about 200 um
                           banks
4     tile input register  along each tile's south edge                P + 3             about 200 um
5     tap register         around the window network, at tile centre   P + 4             inside the tile
====  ===================  ==========================================  ================  ======================

The beat is therefore at the tile ports in cycle ``L = P + 3``. The fifth edge
(rank B) was first kept in reserve, to be used only if placed timing showed
that a wire could not close. Rank A's 16-way broadcast into the tiles did not
close at its distance: sign-off of run 013 read
``slack setup/func/SS -0.052873 ns, u_sequencer.tile_feat[245]$_DFF_P_/QN to
u_tile[15].u_tile/in_feat[245]; 168 of 13130 endpoints miss``, the routed
extraction of run 014, with wire estimates fitted to a routed extraction,
-69.7 ps on the same paths (its tree -48.7 ps, where clocking the tiles 30 ps
after the top's registers gained nothing on the worst path), and that of run
015, whose global route assigned layers by resistance and read the paths as
met, -88.1 ps (runs/014 and runs/015). The repaired
broadcast took 664 ps from rank A's clock to tile 0's ``in_valid``, through
15 buffers. Rank B halves the distance and the fanout of each stage, and adds
one cycle to each latency of this section and of the interface.

3.2 Lane stages
~~~~~~~~~~~~~~~

In a lane, edge 6 registers the four 16-bit products at the end of ``L + 2``,
edge 7 their 18-bit sum at the end of ``L + 3``, and edge 8 the accumulator
(``first ? sum : acc + sum``) at the end of ``L + 4``. The accumulator is a
single-cycle 32-bit loop. On the last beat the drain register loads the same value
on the same edge.

3.3 Drain and results
~~~~~~~~~~~~~~~~~~~~~

The drain of a loop whose last beat is accepted at the ports in cycle ``P`` runs
on the fixed schedule below, for group ``g`` (0 to 3) and word ``w`` (0 to 2).

================================================  =================================
Event                                             Cycle
================================================  =================================
Last beat at the tile ports                       P + 3
Drain registers loaded                            end of P + 7
``drain_start`` of group ``g`` at the tile ports  P + 7 + 3g
Word ``w`` read from the drain registers          end of P + 8 + 3g + w
Word ``w`` on the tile's ``out_data``             P + 9 + 3g + w
Word ``w`` in a pair rank                         P + 10 + 3g + w
Result beat ``k = 3g + w`` on ``res_data``        P + 11 + k
================================================  =================================

The 12 result beats are on ``res_data`` in cycles ``P + 11`` to ``P + 22`` without
a gap. Group 3 reads its last word at the end of ``P + 19``. When a 12-beat loop
follows without a gap, its last beat is accepted in ``P + 12`` and its drain
registers load at the end of ``P + 19``, on the same edge. This is legal for
flip-flops but leaves no cycle to spare, so back-to-back 12-beat loops are a
standing test.

4 Loop control
--------------

A loop is 12 to 256 accepted beats long (``LOOP_LEN``). The sequencer counts
accepted beats only. Misaligned and idle cycles do not advance the count. When it
accepts a loop's first beat it latches the shadow's loop length and pattern,
so a new pattern applies from the first beat of a loop, even with loops
back to back.

A loop boundary is either of the following edges:

- the edge at the end of the cycle that accepts a loop's last beat
- any edge while no loop is in progress (after a reset, or between a last beat and
  the next first beat) that ends a cycle without an accepted beat

A committed APPLY takes effect at the first loop boundary after the core has
copied the staging words and checked the request, so an idle array commits within
a few cycles. A loop in progress always finishes with the configuration it
started with.

5 Checker
---------

5.1 Sampling
~~~~~~~~~~~~

Loops are numbered ``m`` from 0 at the first loop after a core reset or after a
committed APPLY. Loop ``m`` is a sample opportunity when ``INTERVAL`` is not 0 and
``m`` is a multiple of ``INTERVAL``. ``INTERVAL`` resets to 8, and 0 disables
sampling. At an opportunity the loop is captured as sample ``n`` if a replay buffer
is free. Sample ``n`` checks tile ``n mod 16`` and lane ``(n / 16) mod LANES``, and
``n`` then advances. If both buffers are busy, ``SKIPPED`` counts one and ``n``
stays, so a skipped sample does not use up its tile and lane. ``n`` returns to 0
only with ``rst_n``.

5.2 Capture
~~~~~~~~~~~

A capture writes each accepted beat of the loop into its buffer at the beat's
index. Line bits [127:0] go into one 256x128 SRAM, bits [255:128] into the other,
and the sampled tile's weight word into the 256x32 SRAM. The sample also records
its loop length and pattern, so a later APPLY cannot change its replay. The
capture data is taken from rank A and pipelined to the checker. The sampled
lane's word is picked up by count from the capture's end: word ``w`` of group
``g`` is on ``res_data`` in cycle ``P + 11 + 3g + w`` (section 3.3), one cycle
later than before rank B, and an assertion in the RTL checks that
``res_valid`` is 1 at the pickup. The weight word
is selected by a one-hot copy of the sampled tile number, which rotates with it
and stands beside the select near rank A. The sampled lane's drained result is
taken from the result merge when the loop drains.

5.3 Replay
~~~~~~~~~~

A buffer's replay starts only after its last capture write. The spare lane has
the arithmetic of a lane and a separate window select. It steps once for each cycle
in which ``rst_n`` is high and both ``feat_valid`` and ``wgt_valid`` are low at the
ports. The idle indication is taken from the port rank and pipelined to the
checker, so each idle port cycle grants one step a fixed number of cycles later.
A grant that finds no replay under way, or no beat ready, is not used.

The SRAMs are single-port. The capturing buffer is written only on accepted beats,
and the replaying buffer is not written at all, so its read port is always free.
Read data goes into a two-entry buffer between the SRAM outputs and the spare lane,
and a read is started only when an entry is reserved for its data. The SRAM output
is valid only in the cycle after a read and is registered into its entry in that
cycle, whatever the spare lane does then. The entries are kept in order, and the
spare lane reads the head entry directly. The tap positions of the replayed
sample are registered one cycle after the replay starts, a cycle before the first
read data arrives, and each buffer's line is cut down to the tap bytes before the
select between the two buffers.

5.4 Compare and events
~~~~~~~~~~~~~~~~~~~~~~

The compare is made once all beats are replayed and the drained result is
present. A match counts in ``CHECKS``. A mismatch counts in ``MISMATCHES``, raises
``fault`` and sends a first-fault report (sample number, tile, lane, drained
result, replayed result). An armed INJECT inverts one bit of the replayed result
in the next compare and is then disarmed. The bit is INJECT_BIT.BIT, which the
core copies into its own register whenever an arming takes effect: an arming
while nothing is armed, or one in the cycle in which a compare completes, which
applies to the next compare. A second arming before any compare keeps the armed
bit. The buffer is free after its compare. A core reset frees both buffers,
disarms INJECT and clears the armed bit.

5.5 Check rate
~~~~~~~~~~~~~~

The target is at least one completed check every ten loops with 64-beat loops and
one idle cycle in eight. Such a loop brings 64 / 7 = 9.14 idle cycles, so the 64
steps of a replay take 7.0 loops plus a few cycles of pipeline. With ``INTERVAL``
at its reset value of 8, the samples alternate between the buffers as follows
(loop positions counted from the start of loop 0, estimates).

======  =============  ======  =============  ===============
Sample  Loop captured  Buffer  Replay starts  Check complete
======  =============  ======  =============  ===============
0       0              0       1.0            about 8.1
1       8              1       9.0            about 16.1
2       16             0       17.0           about 24.1
======  =============  ======  =============  ===============

No gap between completions exceeds about 8.1 loops, and none of the samples is
skipped. An ``INTERVAL`` of 7 or less eventually skips samples under this
workload, because a replay needs slightly more than seven loops of idle cycles.

5.6 Coverage by design
~~~~~~~~~~~~~~~~~~~~~~

The replay recomputes the sampled result from data captured at rank A's
outputs, and the checker picks up the drained word from the result merge's
output register, the register that drives ``res_data``. A permanent fault is
therefore seen by the compare when it changes the sampled lane's drained
result anywhere between these two points: on rank A's wires beyond the
capture's tap, in rank B, the tile input and tap registers, the window
network, the lane, the drain, and the pair ranks and data bits of the result
merge's output register. A fault there shows only when its pair is sampled
and the fault is excited under that sample's pattern and data.

The compare cannot see the following faults:

- faults in the port rank, in rank A's registers and on their wires up to the
  capture's tap, because the replay and the array then get the same wrong
  data and agree
- faults in the configuration and loop control that both sides read: the
  staged and committed pattern and loop length, the sequencer's loop count,
  and the clock branches of the logic above
- faults between the result merge's output register and the pins, and on
  ``res_valid``, because the pickup is made by count and reads the data bits
  only
- faults in logic that the programmed patterns never use, such as the window
  selects of a stride or dilation that no layer programs, until a pattern
  uses it
- faults in the checker's own path (capture, replay buffers, spare lane,
  compare, counters, crossings and record), which raise ``fault`` without a
  wrong result, stop or slow the checks, or leave the checker unable to
  report a mismatch

INJECT inverts the bit of the replayed result that INJECT_BIT selects in one
compare. A self-test of 32 steps proves the checker's mismatch path bit by bit.
Each step writes CLEAR, then INJECT_BIT = ``k`` and INJECT, waits for the next
compare, and checks that ``fault`` is 1, that ``MISMATCHES`` grew by exactly
one, and that the record holds FF_DRAINED xor FF_REPLAYED = ``1 << k``. The
walk proves the following:

- each of the 32 compare bits in its mismatch direction
- the replayed side of the record, every bit, since each step sets one
- 32 increments of ``MISMATCHES`` in a row, with the rise of ``fault`` and
  the record's handshake at each

It does not prove FF_SAMPLE or FF_LOCATION, whose values follow the rotation
and are not known to the walk, or the drained side of the record beyond the
bits that the workload toggles. The walk inverts the replayed side only, so
it proves each compare bit's replayed input but not its drained input at the
value that the workload holds there: under results of one sign, bits 25 to 31
equal the sign, and a drained input stuck at that value is not seen. A
counter fault that acts only at count values that the walk does not pass also
stays hidden. Software must therefore
also watch ``CHECKS`` grow and ``SKIPPED`` stay small. The measured coverage
is given in section 5.7.

5.7 Measured coverage
~~~~~~~~~~~~~~~~~~~~~

The coverage of section 5.6 was measured by simulating single permanent
stuck-at-0 and stuck-at-1 faults on the output pins of the final netlists
(run 027, on the layout of release 1.3, which equals release 1.2's). The
top's part ran again on the top after the INJECT_BIT change (run 029), with
the 32-step walk of section 5.6 as its closing test, and the figures below
are those of run 029 with the tile's part of run 027, whose tile netlist is
the same. Tile
faults are simulated in the tile's final netlist, placed in one of the
sixteen tiles drawn at random, with the top and the other tiles as RTL. Top faults are simulated in the
top's final netlist with the tiles as RTL. Every simulation is at zero delay
and starts from a core reset. Each sampled site of a level sits behind a
run-time select, so that one model of at most 2,000 sites serves all its
faults.

A cell counts with a unit by its hierarchy name where the netlist keeps one.
A buffer or inverter counts with the unit of the cell or port that drives its
chain, so that the repeaters of rank A's outputs are rank A's. Any other
cell counts with the unit of the registers that it drives, and a cell that
drives only clock pins counts with the clock tree (the clock gates of the
tile). The compare's XOR cells drive the Gray-coded counters and count with
the crossings.

The workload streams 12-beat loops, each followed by 16 idle cycles, with an
``INTERVAL`` of 1, so that a check completes about every two loops. Four
patterns are used in turn, 32 loops each, as the following table gives. The
period of 128 samples does not divide the rotation of 96 tile and lane
pairs, so that each pair comes under a new pattern at each visit.

=======  ======  ========  =========
Pattern  Stride  Dilation  Lane base
=======  ======  ========  =========
0        1       1         19
1        2       1         9
2        1       2         22
3        2       2         4
=======  ======  ========  =========

A fault is applied from a cycle drawn at random from sample 16 to sample 112,
and the run goes on to sample 504, at least four rotations later. The result
beats, and at each compare the drained result that the checker picked up, are
compared with the fault-free run. Each fault then gets exactly one of the
following classes. The compare-bit test runs in the top's model only, since
the checker is RTL in the tile's model.

==============================  =====================================================
Class                           Condition
==============================  =====================================================
dangerous, detected             a result beat differs and ``fault`` rises
dangerous, compared and missed  a compare matched on a wrong drained result
dangerous, not compared         result beats differ, but no compare in the window
                                picked up a wrong result
hung                            the bus, APPLY or INJECT stops answering within the
                                cycle limit (dangerous where result beats differ)
safe, detected                  no result beat differs and ``fault`` rises
check lost                      ``CHECKS`` or ``SKIPPED`` differ from the fault-free
                                run
latent, revealed                the closing walk of section 5.6 fails in a step:
                                ``fault``, one more ``MISMATCHES`` or the record's
                                two results
latent, not revealed            the walk passes, but a compare of a drained result
                                wrong in one bit alone (each bit from 1 to 31)
                                does not count or raise ``fault``
no effect, unused               the faulted net never takes the opposite value
no effect                       the rest
==============================  =====================================================

Coverage is the share of dangerous faults that are detected. The array's
figure is a stratified estimate in which each unit is weighted by its fault
sites, a tile unit counting sixteen times, with a 95% interval. Units were
sampled with a fixed seed, sized from a first campaign (run 025) so that the
interval of each unit lies within about 3 points, and units with fewer sites
were taken whole. The interval of a whole unit is given as for a sample,
which overstates it.

The following table gives the coverage of each unit. Sites count both stuck
values of each output pin, and a unit with as many faults as sites was taken
whole. The change's cells join the units of the registers that they drive,
and run 029 kept run 027's faults of every released cell (seed 3), so the
units differ from run 027 only by the new cells' sites and faults.

=====  =======================  ======  ======  =========  ========  ========  =============
Level  Unit                     Sites   Faults  Dangerous  Detected  Coverage  95% interval
                                                                     (%)       (%)
=====  =======================  ======  ======  =========  ========  ========  =============
tile   lanes                    31,244   1,500      1,477     1,427      96.6   95.6 to 97.4
tile   window network            4,242   1,500      1,234     1,234     100.0  99.7 to 100.0
tile   input and tap registers   4,680   1,500      1,357     1,357     100.0  99.7 to 100.0
tile   drain                       754     754        746       736      98.7   97.6 to 99.3
tile   clock gates                 798     798        532       532     100.0  99.3 to 100.0
tile   scan                      1,718   1,718         97        97     100.0  96.2 to 100.0
top    port rank                20,364     600        561         0       0.0     0.0 to 0.7
top    rank A                    6,336   1,200      1,042       714      68.5   65.6 to 71.3
top    rank B                   31,096   1,500      1,262     1,262     100.0  99.7 to 100.0
top    sequencer                   890     890        433       144      33.3   29.0 to 37.8
top    result merge              8,600   1,500      1,487     1,353      91.0   89.4 to 92.3
top    capture                   4,812   1,500          0         0         -              -
top    SRAM wrappers             1,766   1,766          0         0         -              -
top    spare lane and compare   15,186   1,525          0         0         -              -
top    control                   3,692   1,660        146         1       0.7     0.1 to 3.8
top    crossings                 1,188   1,188         27         0       0.0    0.0 to 12.5
top    clock tree                4,232   2,400      1,310       679      51.8   49.1 to 54.5
top    scan                      3,946   3,946        211       181      85.8   80.4 to 89.9
=====  =======================  ======  ======  =========  ========  ========  =============

The other classes of each unit are the following.

=====  =======================  ======  ========  ====  ========  =====  ========  ===========  ==========  ======
Level  Unit                     Missed  Not       Hung  Safe,     Check  Latent,   Latent, not  No effect,  No
                                        compared        detected  lost   revealed  revealed     unused      effect
=====  =======================  ======  ========  ====  ========  =====  ========  ===========  ==========  ======
tile   lanes                         0        50     0         0      0         0            0           2      21
tile   window network                0         0     0         0      0         0            0          12     254
tile   input and tap registers       0         0     0         0      0         0            0           0     143
tile   drain                         0        10     0         0      0         0            0           4       4
tile   clock gates                   0         0     0         0      0         0            0           0     266
tile   scan                          0         0     0         0      0         0            0         102    1519
top    port rank                   561         0     0         0      1         0            0           1      37
top    rank A                      324         4     0        40      1         0            0           2     115
top    rank B                        0         0     0         0      0         0            0           4     234
top    sequencer                   170        43    76        10    117         0            0         257      73
top    result merge                  0       134     0         2      0         0            0           8       3
top    capture                       0         0     0      1055     34         0            0         110     301
top    SRAM wrappers                 0         0     0      1357      2         0            0          28     379
top    spare lane and compare        0         0     0      1277     17        50            0          35     146
top    control                     127         0    32         6    320       419            0         418     337
top    crossings                    12         2    44       274    132       274            0         180     270
top    clock tree                  544        57    31       332     45        46            0          27     639
top    scan                         14         7    11        18      5         3            0         720    2987
=====  =======================  ======  ========  ====  ========  =====  ========  ===========  ==========  ======

No unit that section 5.6 gives as covered had a fault compared and missed:
every tile unit, rank B and the result merge. A compare that matches on a
wrong drained result means that the replay was given the same wrong data, so
each of the 324 such faults of rank A lies before the capture's tap, where
section 5.6 places it outside the coverage. The undetected dangerous faults
of the covered units were not compared: no compare in their window of 393 to
488 samples picked up a wrong result. Of the result merge's 134, most drive
the ``res_data`` pins or the buffers before them, after the pickup.

The port rank is missed whole. The sequencer, the control registers and the
clock tree are detected only where a fault reaches logic that the two sides
do not share (33.3%, 0.7% and 51.8%), as section 5.6 states.
Faults of the checker's own units (capture, SRAM wrappers, spare lane and
compare) change no result beat. They raise ``fault`` (3,689 faults), stop or
slow the checks (53), or stay latent (50, all of which the walk reveals).
No fault of the top is latent and not revealed by the walk (110 in run 027,
with the bit-0 INJECT as the closing test). Run 027's 110 were simulated
again on the changed netlist, every one of their cells being kept, and the
walk reveals all 110.

Over the whole array, weighted by fault sites, 94.27% of the dangerous
faults are detected (93.63 to 94.90%, over 11,922 dangerous faults
simulated). A detected fault raised ``fault`` at worst 461 and on average
48.4 captured samples after its first wrong beat. Twenty faults raised it on
a sample compared before their first wrong beat and count as one sample.
Under the load of section 5.5 (``INTERVAL`` 8, no sample skipped) this gives
a detection time of (samples minus one) times 8 loops plus the 8.2 loops from
a capture to the rise of ``fault``: 3,688 loops (254.5 us) at worst and 387
loops (26.7 us) on average. A fault in the last pair that the rotation
reaches from reset, simulated under that load, raised ``fault`` at loop
768.2 against 768.1 computed.

6 Clocks, resets and modes
--------------------------

6.1 Clocks
~~~~~~~~~~

The two clocks are asynchronous in func. In shift both come from the tester
in phase (section 6.2). Their names are used in the SDC files, limits files and
reports.

=====  ========  =======  =====  =====  =====  ===========================================
Clock  Period    Period   Setup  Hold   Pin    Domain
       (func)    (shift)
=====  ========  =======  =====  =====  =====  ===========================================
clk    943.4 ps  10 ns    30 ps  8 ps   north  tiles, spine ranks, sequencer, checker,
                                               SRAMs, core side of the crossings
hclk   2.5 ns    10 ns    75 ps  8 ps   north  AHB slave, registers, counters,
                                               first-fault record, ``fault``
=====  ========  =======  =====  =====  =====  ===========================================

Setup and hold give the clock uncertainty. Derates are 5% early and late on cells
and nets, and 10% on the SRAMs, which have a typical view only.

6.2 Modes
~~~~~~~~~

The block has the two modes below.

=====  ===========  ==================================  ===============================
Mode   ``scan_en``  Clocks                              Use
=====  ===========  ==================================  ===============================
func   0            ``clk`` 1.06 GHz, ``hclk`` 400 MHz  operation
shift  1            both 100 MHz from the tester        loading and unloading the chains
=====  ===========  ==================================  ===============================

In func, the scan enable and the scan inputs are held at 0 by case analysis,
since neither switches in operation, and the chip keeps them low outside test
(ganymede-mxu Integration Notes, section 4). The shift constraints hold
neither and time both as data at the tester's period. The enable reaches every
scan flip-flop, clock gate and tile of both domains and is timed against the
``clk`` shift edge, since the tester drives both clocks in phase. The flow's own
SDC leaves both free, so that their hold is repaired.

6.3 Resets
~~~~~~~~~~

Each domain has one reset, active low and synchronous to its clock, as the
SoC's reset controller delivers it: ``rst_n`` for ``clk`` and ``hresetn`` for
``hclk``. Each is asserted and released on its clock's edge and held for at least
16 cycles with the clock running. Both are used as synchronous resets without a
local synchronizer, so the logic behind a port leaves reset on the same edge as
the sender, and no scan flip-flop needs an asynchronous reset. A clock-gated group
that is reset has the reset in its enable.

The core side of each crossing (event counters, first-fault holder, the
INJECT handshake, and the APPLY handshake with its copy of the staging words)
belongs to the fabric reset. It is cleared by ``hresetn`` brought into ``clk``
through a two-stage synchronizer. ``rst_n`` does not clear it, so a core reset
never ends a handshake early. It restarts the settle of the APPLY's copy, holds
its commit until the release, and marks a copy whose acknowledge is high for
another commit.

A reset of one domain alone has the effects below. The outcomes at the ports, cycle
by cycle, are given in the ganymede-mxu Interface, section 10.

=====================  ==============================  ================================  ==========================================
Reset                  Core state                      Fabric state                      Ports
=====================  ==============================  ================================  ==========================================
``rst_n`` alone        cleared, including the shadow   kept, ``STATUS.CORE_RESET``       beats ignored, ``res_valid`` low, APPLY
                       configuration and the checker,  reads 1, counters and ``fault``   and INJECT answered with ERROR, the first
                       but not the crossing state      unchanged                         beat after release accepted
``hresetn`` alone      kept, computing continues with  registers, counters and           events raised during the reset lost and
                       the last committed              first-fault record at their       none counted twice, the first AHB
                       configuration, crossing state   reset values, ``fault`` low       transfer after release served
                       cleared
=====================  ==============================  ================================  ==========================================

An APPLY that meets a core reset is carried out after it or not by the rule of
the ganymede-mxu Interface, section 10.1. Where it is carried out and had
already been committed, its copy is committed a second time, and its
acknowledge is held until then. Otherwise the shadow keeps its reset values
(``PATTERN`` 0, ``LOOP_LEN`` 64, ``INTERVAL`` 8) until the next APPLY.

6.4 Crossings
~~~~~~~~~~~~~

The synchronizers are ``mxu_sync`` instances of two flip-flops, one chain per
bit. The crossings are listed below.

===================  ==========  ============  ============================================
Signal               Direction   Scheme        Use
===================  ==========  ============  ============================================
apply request        hclk > clk  synchronizer  four-phase level handshake
apply acknowledge    clk > hclk  synchronizer
staging words        hclk > clk  qualified     held while request or acknowledge is high
inject request       hclk > clk  synchronizer  four-phase level handshake
inject acknowledge   clk > hclk  synchronizer
inject bit           hclk > clk  qualified     INJECT_BIT, held while request or
                                               acknowledge is high
event counters       clk > hclk  synchronizer  four 4-bit Gray counters, bit by bit
report valid         clk > hclk  synchronizer  four-phase valid and acknowledge
report acknowledge   hclk > clk  synchronizer
report data          clk > hclk  qualified     103 bits held while valid is high
core reset status    clk > hclk  synchronizer  port rank's ``rst_n`` to STATUS.CORE_RESET
fabric reset         hclk > clk  reset         ``hresetn`` to the core side of crossings
===================  ==========  ============  ============================================

APPLY raises a request level, and the staging registers stay unchanged while the
request or its acknowledge is high. The core copies the staging words when the
synchronized request rises and commits the copy to the shadow at the next loop
boundary, provided that the request has stayed high for three cycles after the
copy. It then raises its acknowledge and drops it when the request falls, or
after a core reset once the copy is committed again (section 6.3). A falling
request is never a new request, and a request that falls before the first
commit aborts it. A fabric reset therefore aborts an uncommitted copy and leaves
the committed shadow alone.

INJECT_BIT is refused while the INJECT request or its acknowledge is high, so
it holds still from the INJECT until the core has armed. The core copies it on
the arming edge, which follows from the synchronized request. A fabric reset
clears INJECT_BIT without the handshake, so an arming in the two ``clk`` cycles
after the reset edge may take a mix of the old and new bits. The fabric reset
then reaches the core and discards that arming with its bit, and a compare
in between is counted only in the core, whose events the fabric reset drops.

Each core event class (check matched, mismatch, skipped sample, misaligned cycle)
is counted in a 4-bit Gray counter. The ``hclk`` side adds the modulo-16
difference of successive samples to its 32-bit counter. Since ``hclk`` is 2.65
times slower than ``clk``, at most three events of a class arrive in one ``hclk``
cycle, which the difference covers. While ``hresetn`` is low and for three
``hclk`` cycles after, the ``hclk`` side loads its last sample from the
synchronizer instead of counting.

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one
``clk`` period (943.4 ps) with ``set_false_path -hold``, and is listed with its
scheme in the top's sign-off configuration.

7 Clock gating and scan
-----------------------

Clock gates are ``mxu_clock_gate`` wrappers of ICGx1_ASAP7_75t_R. They sit on
the register groups of 16 bits or more with a common enable: the tile input
register, the tap register, the lane stages, the drain registers, rank A, rank B, the
sequencer's copy and shadow, the checker's groups and the wide ``hclk``
registers. ``scan_en`` drives the test enable of all gates, so gated groups
shift. The port rank and the output rank are not gated, because a gate ahead of
them would move their clock away from the arrival that the port budgets are
measured against. The pair ranks are not gated either, because their enable
would be the OR of eight tiles' valids, which arrive after the tiles' own clock
tree and missed the gate's clock by 220 ps after the top's tree was built.

Each ``clk`` gate is placed and cloned beside its registers, one copy for
every cluster of at most 64 of its group's registers in a column of the spine,
and takes its clock from that column's tap (section 9). Every copy takes the
same enable and test enable, so the group behaves as one gate. The ``hclk``
gates are not cloned and stay on the ``hclk`` trunk. All gates use the LVT cell
ICGx1_ASAP7_75t_L, whose enable setup at the slow corner is 41 ps against the
RVT cell's 57 ps.

Scan is full scan with ten chains at the top and two in each tile. Chains never
mix the two domains, and no chain ends on the first stage of a synchronizer. The
tiles' chains are joined in the top's RTL, and the flow stitches only the top's
own flip-flops, into chains 8 and 9, whose ``scan_out`` ports the RTL drives to
0. The chains are listed in the table below, with the lengths of run 032.

=======  ======  ==========  ====================================================
Chain    Clock   Flip-flops  Contents
=======  ======  ==========  ====================================================
0 to 7   clk     3,350       chain ``k``: both chains of the north tile ``2k``,
                             then both chains of the south tile ``2k + 1``
8        clk     4,495       the top's own ``clk`` flip-flops
9        hclk    375         all ``hclk`` flip-flops
=======  ======  ==========  ====================================================

Chain ``k`` of the tiles enters at ``scan_in[k]`` on the west edge, follows the
spine to column ``k`` and passes the tile's ``scan_in[0]`` to ``scan_out[0]``,
then ``scan_in[1]`` to ``scan_out[1]``, first in the north tile and then in the
south tile. It leaves at ``scan_out[k]`` on the east edge. Chains 8 and 9 are
stitched by placement from their inputs on the west edge to their outputs on
the east edge.

A tile holds 1,675 scan flip-flops (chains of 837 and 838). Two tiles to a
chain give 3,350. The top's own logic held 3,440 ``clk`` flip-flops in one
chain, close to that, until rank B added 1,050 (estimate) and the INJECT_BIT
change five more, so a full load now takes 4,495 shift cycles (45.0 us at
100 MHz). The longer chain 8 is
kept, since splitting it would take two more ports on each side.
One tile to a chain would halve that but needs nineteen chains, with nine more
ports on each side of the die.

The last tile of chains 0 to 7 stands up to seven columns from the east edge,
and the tile's own clock-to-output delay at ``scan_out`` (330 to 370 ps in its
slow view) leaves too little of the 471.7 ps func budget for that wire. Each
of these chains therefore leaves through an AND with ``scan_en``, so
``scan_out[7:0]`` stays at 0 in func. ``scan_out[8]`` and ``scan_out[9]``
follow the last flip-flop of their chains in both modes. The resets act through
the functional data input, which shift bypasses.

8 Floorplan
-----------

8.1 Tile
~~~~~~~~

The tile is a 1.5:1 rectangle, wider than tall, at 54% utilization, and uses M1 to
M6 only. The plan sized it from an estimate of 26,000 cells of about
0.115 um2 each (about 3,000 um2, a core of about 91 x 61 um). The layout sizes
the core from the synthesized cell area instead, so the core follows the
measured size, as the following table shows (run 023).

======================  ==================  =======================================
Quantity                Value               Basis
======================  ==================  =======================================
Cells                   22,452              placed, section 1.1
Cell area               2,453 um2           synthesized netlist
Core area               4,778 um2           2,453 / 0.513, so that the larger scan
                                            flip-flops place at 54%
Placed utilization      54.05%              2,583 um2 after placement
Core                    about 85 x 56 um    width = sqrt(1.5 x 4,778)
Die                     85.767 x 57.541 um  aspect 1.491
South edge pins         371                 all signal ports
======================  ==================  =======================================

All signal pins are on the south (long) edge, which faces the spine in R0. The
control and weight pins lie in the west part of the edge, the feature pins in the
middle with the clock pin between their halves, and ``drain_start``, ``out_valid``
and ``out_data`` at the east end. At a pitch of 0.2 um the 371 pins take about
75 um of the 85 um edge. The input register lies along the south edge, the window
network at the centre with the tap registers around it, and three lanes on each
side of it.

8.2 Top
~~~~~~~

The top is two rows of eight tiles about a spine that runs west to east. Tile
``i`` stands in column ``i / 2`` (0 west to 7 east) and row ``i mod 2`` (0 north,
1 south). The north row is placed R0 with its pins facing south, and the south row
MX with its pins facing north. Channels between tiles are 7.5 um, within the limit
of 8 um. Standard cells are placed in the spine only. The die follows from the
tile and the SRAM height as derived below.

==================  ==========================================  ============
Dimension           Sum                                         Value
==================  ==========================================  ============
Spine height        84 (SRAM) + 2 x 15 (halo and routing band)  114 um
Die width           3 + 8 x 91 + 7 x 7.5 + 3                    about 787 um
Die height          3 + 61 + 96 + 61 + 3                        about 224 um
Die area                                                        0.176 mm2
==================  ==========================================  ============

The sizes are estimates and follow the tile's measured size. From west to east the
spine holds the units below (positions are estimates).

==========================  =====================  ============================================
Part                        x (um)                 Contents
==========================  =====================  ============================================
port rank                   3 to 15                770 flip-flops at the west pins
sequencer and control       15 to 100              loop control, shadow, AHB slave, crossings
rank B, west bank           about 190              tiles 0 to 7, between columns 1 and 2
rank A                      about 390              one bank, in the middle
rank B, east bank           about 560              tiles 8 to 15, between columns 5 and 6
west pair rank              about 315              groups 0 and 1, about 40% of the length
east pair rank              about 630              groups 2 and 3, about 80% of the length
SRAM bay                    about 677 to 787       checker, six SRAMs, output rank
==========================  =====================  ============================================

The SRAMs block M1 to M4, so they stand at the east end, away from the 768 input
wires between the port rank and rank A. They are placed R0 or MY, with their pins
facing 30 um channels that hold the checker's logic (12 um channels overflowed
at global route, runs/007). Each stands 84 um tall in the 114 um
spine, with a 2 um halo and a 13 um routing band above and below. The bands
carry the broadcast to the tiles of columns 6 and 7, whose pins face the bay
(4 um strips overflowed at global route, runs/007). The output rank
sits in a channel at the east edge, which keeps the result pins reachable on M4 and
M6.

Over a macro only M6 runs west to east. Across the bay it carries the pair ranks'
514 wires to the output rank, the broadcast to columns 6 and 7 (about 340 wires,
because those tiles face the bay), their 130 result wires and the SRAM data
between the channels. This comes to about 1,300 to 1,600 wires at the worst point
(estimate). An 84 um macro has 1,312 M6 tracks over it, and the two 4 um routing
strips add about 500 tracks on M2, M4 and M6, so the demand is about 70 to 90% of
the tracks. The bay is the most congested part of the top, and global-route
overflow over it is checked on each placed run.

8.3 Pins
~~~~~~~~

Features and weights enter west, results leave east and the control port is
north. The pin sides are as follows.

=====  ===================================================  ==========  ======================
Side   Pins                                                 Layers      Place
=====  ===================================================  ==========  ======================
west   ``feat_*``, ``wgt_*``, ``rst_n``,                    M4, M6      spine
       ``scan_en``, ``scan_in``
east   ``res_*``, ``scan_out``                              M4, M6      spine
north  ``h*``, ``fault``                                    M5, M7      above the channel
                                                                        between columns 0, 1
north  ``clk``                                              M7          above the channel
                                                                        between columns 3, 4
=====  ===================================================  ==========  ======================

The west edge carries 782 pins within the spine's 114 um, about one pin in five
tracks of M4 and M6 together. The 97 north pins reach the control block down the
7.5 um channel, where M5 and M7 give about 250 tracks. Signals use M1 to M7 at the
top, and M8 and M9 carry only power.

9 Clock plan
------------

Each level has a separate clock tree. The tile's tree is built by the tree
builder from its clock pin in the middle of its south edge, and reaches its
registers 211 to 240 ps after that pin at the slow corner and 122 to 147 ps at
the fast one (run 009). The tile's Liberty views carry this latency as their
clock tree path, one view for each corner, each written in a separate session
and without a driving cell on ``clk``, so that the top does not count the clock
driver twice.

9.1 Core clock distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` enters on the north edge above the channel between columns 3 and 4,
which is the middle of the array. The wire down the channel ends on a buffer at
the north edge of the spine, and the root buffer stands below it on the spine's
centre line. From the root a binary tree of BUFx24 buffers runs along the centre
line: each node drives the two halves of its span of columns, with a buffer at
least every 94 um, so the eight column taps are reached through the same wire
length and the same six buffers. A tap stands on the centre line at its column's
x, halfway between the clock pins of the column's north and south tiles.

Each tap drives one feed buffer (BUFx8) for each of its branches, all standing
at the tap, and each feed drives its branch's own buffer or gate. There are four
kinds of branch.

=================  ==============================================  =====================================
Branch             Driver behind the feed                          Sinks
=================  ==============================================  =====================================
tile               one BUFx24 3 um from the tile's ``clk`` pin     that tile's ``clk`` pin
ungated registers  one BUFx24 among the registers and a leaf tree  the column's ungated registers
SRAM               a twin of the nearest leaf's last driver,       the SRAM's ``clk`` pin
                   beside the SRAM's pin edge
gated group        a gate copy and its tree                        the group's registers in the column
=================  ==============================================  =====================================

The feeds make each branch's long wire a net of two pins, whose route takes the
straight path that the tree stage estimates. With one tap net to all branches
of a column (up to 24 loads over about 100 by 40 um), the router joined the
loads one after another, so that the far loads of column 6 sat behind up to
3 kohm of wire and vias, with 43 to 64 ps of wire delay where the estimate gave
16 ps. The window of section 9.2 then measured 115.5 ps on the extraction
against 46.6 ps on the estimate (run 016). With the feeds, extraction and
estimate differ by -19.7 to +13.4 ps at every branch (run 019,
flow/ganymede_mxu/clock_feeds.tcl).

A column's ungated registers are split into leaf nets of at most 64
registers, in order along the column, and each leaf net has its own buffer,
which is created at the tap and placed among its registers. The tree builder builds only the leaf nets and the gated nets, in
clusters of at most 16 sinks within 30 um, so each of its trees is two or three
levels deep and spreads by a few picoseconds. After the tree, every branch gets
a chain of BUFx4 buffers ahead of its feed, at the tap, so that it reaches its
sinks with the latest branch of its clock as the first measurement finds it.
The target stays fixed through the passes. Each link drives only the next cell
beside it, so every link adds the same delay. Without the feeds, a chain at
the tap's driver had its last link drive the whole wire to its branch (35 to
45 ps against the others' 26), and the target rose with each pass, from 640 to
712 ps in six passes on run 014's placement (clock_balance.tcl).

A tile's branch counts the tile's own latency to its latest register (214 ps in
the slow view, 225 ps with the 5% late derate that the top's own arrivals
carry), so the tiles' pins are reached that much earlier than the top's
registers (flow/ganymede_mxu/clock_trunk.tcl and clock_balance.tcl). Without
derate, 214 ps lies in the lower half of the span that the tile's routed clock
report measures (211 to 240 ps, run 009), and the routed rebalance below takes
the whole span. The view's shortest latency (171 ps) counts the tile's
clock gates, not its registers, and is not used. Trunk buffers whose place
falls on an SRAM (the node for columns 6 and 7 and the tap of column 7) stand
in the channel beside it, and their wires cross the SRAMs on the upper layers.

The balance judges the branches on the tree stage's placement estimate. The
routed repair evens them out again on the routed extraction before it repairs
timing. A late branch loses links, an early one gains up to four, and links
take the RVT flavour to close the last step, towards the common arrival that
gives the narrowest window over the registers of both levels, the tiles'
registers taken at their clock pin plus the span of the tile's routed clock
report at the slow corner (flow/ganymede_mxu/clock_rebalance.tcl). New links
stand at the tap beside the chain, so a tap net changes at most the cell of one
load beside the tap, and the routed repair routes it again. On run 019's route
the rebalance added 60 links and swapped 170, and the window, predicted with
the new links on the placement estimate, fell from 56.1 to 43.0 ps slow and
from 46.5 to 34.8 ps fast.

The RVT flavour slows a link less at the fast corner than at the slow one, and
the tap nets whose loads the rebalance changes are routed again after it, so
the tiles' pins can end up spread wider at the fast corner. The routed repair's
flavour step (flow/ganymede_mxu/eco_vt.tcl) therefore evens the tiles' pins at
the fast corner after the route. One buffer of a tile's own branch at a time
takes the LVT flavour on the latest tile or the RVT flavour on the earliest.
A swap is kept only where it moves that tile towards the others, the pins'
spread grows at neither corner, and setup and hold, of the design and at the
tile's own pins, stay above their floors or do not fall. A flavour swap keeps
the cell's layout, so no route follows.
In run 032 nine swaps took the pins' spread at the fast corner from 20.4 to
16.5 ps, and the register window from 45.6 to 43.7 ps fast and from 51.7 to
44.5 ps slow.

Every clock pin is reached over a short wire from a strong driver, since the
routed extraction reads the long clock wires as resistive: in run 011 a
BUFx24 at the tap driving both tiles of its column over 57 um of wire each gave
64 to 80 ps of slew at the tiles' pins at TT, a last-level buffer that the tree
builder had left 45 to 66 um from its registers (across an SRAM) gave up to
83 ps, and an SRAM pin of 25 fF hung on a leaf net sized for a few registers
gave 115.6 ps, against the 60 ps limit. Each tile therefore has a buffer
beside its pin, whose input wire from the tap carries no clock pin and is
judged by the 320 ps transition limit, and each SRAM has a driver of its own
(a BUFx24 like the nearest register leaf's last driver, driven from the same
net, so that it is clocked with those registers). After the tree, every last-level
net, whose loads are only clock pins of registers, gates and SRAMs and the
tree builder's dummy loads, is split where its pins spread over more than
40 um along either axis, each part on a twin of its driver from the same net,
and every such driver that stands more than 10 um from the load-weighted
centre of its pins is moved there with its dummy loads. The trunk's and the
tiles' buffers are not moved. This is done before the feeds are inserted and the branches are balanced
(flow/ganymede_mxu/clock_leaves.tcl), so the twins and the SRAMs' drivers hang
inside a branch, below its feed.

The tile's port budgets count from the mean arrival at the tile's own
registers (its SDC), not from its clock pin, so the lead of the pin moves no
budget of the tile. The lead is 225 ps at the slow corner and 143 ps at the
fast corner (the views' latest-register latency of 136 ps with the derate).

9.2 Insertion delay and window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The depth of the core tree is set by the tile. The trunk takes six buffers to
the taps, about 340 ps at the slow corner, a tile's branch about 100 ps to the
pin through the balance chain, the feed and the buffer beside the pin, and the tile
225 ps to its latest register, so the top's registers are balanced near
670 ps. The 5% derates cost a port path 5% of the whole latency,
because the port budgets count from the mean arrival at the port registers and
share no clock path with the sender: 34 ps at 670 ps (section 11.3). A path
between two registers pays 5% of each side's latency below their common point
of the trunk, as follows (slow corner, fast corner at about 0.65 of it).

==========================  ==================================  =========  =========
Common point                Example                             Slow       Fast
==========================  ==================================  =========  =========
column tap                  rank B into tiles of its column     33 ps      21 ps
node of two columns         tiles 4, 5 into the west pair rank  39 ps      25 ps
node of four columns        tiles 10, 11 into the east pair     44 ps      29 ps
                            rank
root                        rank A (column 4) into rank B west  56 ps      36 ps
==========================  ==================================  =========  =========

The banks of rank B stand between columns 1 and 2 and between columns 5 and 6,
so a bank's path into the farthest tiles of its half meets at a node of four
columns (44 ps slow).

Hold repair pays the rest of the hold checks across the tile boundary with
buffers (section 9.3 gives their room), mostly on rank B's broadcast to
the columns beside each bank and on scan hops that cross a column. The run table gives the
number of hold buffers. The targets are as follows.

=========================================  ======================  ==========================
Figure                                     Target                  Reason
=========================================  ======================  ==========================
mean ``clk`` insertion delay, slow         at most 700 ps          port derate within 35 ps
``clk`` port-register skew                 at most 47.2 ps         the port skew limit
``clk`` register window of both levels     60 ps slow, 45 ps fast  see below
clock slew at every clock pin, TT          at most 60 ps           the clock slew limit
=========================================  ======================  ==========================

The window spans the top's registers and the tiles' registers through their
own tree. It allows the tile's own spread (29 ps slow, 25 ps fast) and the
top's leaf and balance spread (about 30 ps slow, and 20 ps at the fast
corner's 0.65 of the slow delays), so that skew adds at most that much to the
derate on a hold check. The tile's spread is taken with no transition on its
clock pin, and the top's pin transition (up to 60 ps) moves the tile's
registers together by a few picoseconds, which the window does not count.

The project's clock report (``make clock-report-top``) measures these on the
routed database, and the run table carries the number of hold buffers. Run 032
measured a window of 44.5 ps slow and 43.7 ps fast and a mean insertion delay
of 636.8 ps.

9.3 Fabric clock and hold
~~~~~~~~~~~~~~~~~~~~~~~~~

``hclk`` enters on the north edge above the channel between columns 0 and 1.
Its trunk of BUFx24 buffers runs down that channel to the spine and along the
spine to the centre of the fabric registers, with a buffer at least every
94 um. The ungated fabric registers are split into leaf nets where they stand
more than 40 um apart along the spine (the address-phase registers beside the
pins), and each leaf net and each gate takes the trunk node nearest to it. The
branches are balanced to the latest one as on ``clk``, in either direction.

Hold across the tile boundary has about 20 ps of room at the fast corner, and
flat timing reads a block's hold a few picoseconds worse than the block's own
run, so the tile keeps 5 ps of hold margin at its ports.

10 Power plan
-------------

10.1 Grids
~~~~~~~~~~

The tile grid has M1 and M2 rails, M5 and M6 straps, and its supply pins (VDD and
VSS) on M6.

The top grid is a mesh of 1.6 um straps on M9 (vertical) and M8 (horizontal)
over the whole die. M9 stands at 10.8 um for each net, with VSS at
x = 4.224 + 10.8k um and VDD 5.4 um to the east, so that each bump pad of
section 10.3 covers at least two straps of its net. M8 stands at 5.4 um for each
net with 1.1 um between straps, above the 1.0 um that wide M8 needs. Every via
joins two adjacent layers, because a stack across a layer lands a pad as wide as
the upper strap, and M6 and M7 allow 640 nm at most. M7 carries 0.544 um straps
in VDD and VSS pairs 0.176 um apart at a pitch of 10.416 um, one ninth of the
tile column pitch. A pair stands on each tile's centre line, and none of the
regular pairs falls in a channel between tiles. The tiles' M6 pins and the
spine's M6 straps join M7 through V6 arrays at a 0.078 um cut pitch, M7 joins M8
at 0.078 um, and M8 joins M9 at 0.114 um. These pitches keep V6 and V7 cuts
46 nm apart and V8 cuts 74 nm apart, above the rules' 45 and 57 nm.

Each SRAM carries its own straps, placed from the macro's edge. M5 straps of
0.12 um at 2.16 um for each net cross its M4 rails. M6 straps of 0.288 um stand
at 5.376 um, seven of the rails' 0.768 um pitch. M7 straps of 0.544 um at
4.32 um give the 8.36 um wide 256x32 two straps of each net, and they join the
top's M8, which runs over the SRAM bay. The floorplan stops on a supply pad
wider than 640 nm across M6 or M7 or 2 um on M8 and M9, on an SRAM with fewer
than two via arrays of a net at any level from M4 to M8, and on an SRAM that
lacks a whole M9 strap of either net (flow/ganymede_mxu/post_pdn.tcl).

The grid's repair of the channels puts an M7 pair into the channel between
columns 0 and 1, under the AHB pins, and into the channel between columns 3
and 4, beside the ``clk`` pin. Both take about 1.5 um of the channel's M7
tracks, and the signals there have M5 as well.

10.2 IR budget
~~~~~~~~~~~~~~

The static drop limit of 3% per rail is split between the levels, because their
drops add. The tile gets the smaller share, since its drop is only about 0.15%
(estimate). The drop is computed at the typical corner (0.70 V).

======  =====  =======
Level   Share  At 0.70 V
======  =====  =======
tile    0.5%   3.5 mV
top     2.5%   17.5 mV
total   3.0%   21.0 mV
======  =====  =======

The SRAMs are taken at 3.0 mW for each 256x128 and 1.0 mW for each 256x32
(estimates). The top's drop is computed from the bumps of section 10.3, never from
all of its straps.

10.3 Bump map
~~~~~~~~~~~~~

VDD and VSS bumps stand on one square grid of 50 um pitch, with the nets
alternating in both directions like a checkerboard. The pads are 22 x 22 um and
centred on the grid sites. The grid is centred on the die and has as many
columns and rows as fit with every pad inside the die, which is
``floor((W - 22) / 50) + 1`` columns and ``floor((H - 22) / 50) + 1`` rows for
a die of width ``W`` and height ``H`` in um. With the die's lower-left corner at
the origin, site (``i``, ``j``) of a grid of ``C`` columns and ``R`` rows stands at

- ``x = W / 2 + 50 (i - (C - 1) / 2)`` um for ``i`` = 0 to ``C`` - 1,
- ``y = H / 2 + 50 (j - (R - 1) / 2)`` um for ``j`` = 0 to ``R`` - 1,

and carries VDD where ``i + j`` is even and VSS where it is odd. The die as
floorplanned (748.1 x 237.1 um) takes 15 columns and 5 rows, 38 VDD and 37 VSS
bumps, with sites at ``x = 24.0 + 50i`` and ``y = 18.5 + 50j``.

Each bump is taken as feed points on each M9 strap of the bump's net whose centre
line lies under the pad, at the pad's centre row and 8 um above and below it.
With the strap pitch of section 10.1 this gives at least six points for each bump.
The feed points are generated from the routed top level by scripts/bump_sources.py.

In the interior, the farthest point from a VDD bump is a VSS site, whose four
neighbours at 50 um are VDD, and the same holds for VSS. The die corners lie
sqrt(24.0^2 + 18.5^2) = 30.3 um from the corner site, and at the corners whose
site is of the other net, the nearest bump of a net lies
sqrt(74.0^2 + 18.5^2) = 76.3 um away. At an estimated 180 to 250 mW, each VDD
bump carries about 7 to 10 mA (estimate).

11 Timing budgets
-----------------

11.1 Register to register
~~~~~~~~~~~~~~~~~~~~~~~~~

A path between two ``clk`` registers at the slow corner has the budget below. The
flip-flop figures are estimates from the kit's SS Liberty.

==================================  =========
Item                                ps
==================================  =========
Period                              943.4
Setup uncertainty                   -30
Clock to Q (estimate)               -100
Setup (estimate)                    -25
Clock arrival difference allowed    -30
Remainder                           758
Remainder after the 5% late derate  about 720
==================================  =========

About 720 ps is left for wire, repeaters and logic. Repeated wire on M4 to M6 is
taken at about 0.6 ps/um at the slow corner (estimate).

11.2 Spine and tile boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The long paths of the spine and their estimated delays are listed below.

======================================  ============  ===================  =============  ===========
Path                                    Longest wire  Logic                Delay (ps)     Margin (ps)
======================================  ============  ===================  =============  ===========
port rank to rank A                     about 380 um  loop marks, pattern  about 350      about 370
rank A to rank B                        about 190 um  2-way broadcast      about 280      about 380
rank B to farthest tile input register  about 250 um  8-way broadcast      about 350      about 320
tile output register to pair rank       about 300 um  OR of eight words    about 220      about 500
pair rank to output rank                about 470 um  OR of two words      about 300      about 420
======================================  ============  ===================  =============  ===========

The broadcast decided the pipeline. These estimates first gave rank A's
16-way broadcast 420 ps of margin over 420 um, which the layout did not bear
out: repaired, it took 664 ps (section 3.1), 564 ps after the clock to output,
about 1.9 times the 0.6 ps/um of section 11.1, since the repair builds a
16-way tree of short stages. The rank B rows therefore take the measured rate
(about 1.4 ps/um with the fanout), and their margins deduct the derate of the
common point (section 9.2: 56 ps for rank A into the west bank, 44 ps for a
bank into the farthest tiles of its half). With rank B each stage reaches at
most eight tiles, and the port-to-tap latency is five edges.

No latency is left for the port rank's path into rank A, which the estimate
gives 370 ps of margin and which the tree of run 014 read at -4.1 ps (into
rank A) and -17.7 ps (into rank A's clock gate enable), at the same 1.9 times
the estimate's rate. It closes in the layout: rank A stands at the middle of
the array, and its gate copies stand beside its registers (section 7).

The tile is closed against its share of these paths. Its inputs (``in_*``,
``drain_start``, ``rst_n``) arrive 400 ps after the clock (100 ps clock to Q,
250 ps of wire, 30 ps for the broadcast and 20 ps of derate), and its outputs
(``out_*``) must leave 360 ps before the next edge (270 ps for up to 450 um of
wire, 40 ps for the OR, 25 ps of setup and 25 ps of derate). These budgets are
replaced by figures from the top's placed timing.

The tile's Liberty views give each input a scalar setup and hold time, taken
at one transition on the pin. Taken with none, they held only while the top
delivered its inputs with a small transition, and nothing limited it: the
routed extraction of run 011 read 3,712 of the 4,848 tile input pins above
150 ps at the slow corner, up to 1.2 ns on the broadcast and 1.8 ns on the
scan hops between tiles, and flat timing found a tile reset input whose input
buffer took 112 ps more than the view allowed for (func setup -118.5 ps). The
views are therefore written at a 60 ps transition on every input but ``clk``
(``TILE_INPUT_SLEW``), and each such input carries ``max_transition`` 60 ps,
which the top's repair keeps on every net into a tile, mostly with a buffer
near the tile's pins. The setup times then bound every transition up to the
limit (``rst_n`` 163.3 ps at the slow corner, 141.7 ps with no transition).
The hold times are up to one input buffer's slew delay short for a faster
edge (15 ps on ``rst_n`` at the fast corner). The top's routed repair keeps
its 35 ps hold margin only behind the nets that it changes and 10 ps
elsewhere, so these inputs are judged by flat timing, which times the tiles'
own netlists. Sign-off judges the same limit on the tile pins.

11.3 Ports
~~~~~~~~~~

The port budgets, counted from the mean clock arrival at the port registers, leave
the following time inside the block. The time available takes off the setup
uncertainty, a 25 ps register setup where one applies, and the clock derate on
the whole latency (34 ps on ``clk`` at 670 ps, 24 ps on ``hclk`` at 480 ps). A port
register may stand up to the skew limit (47.2 ps on ``clk``) off the mean.

===============================  ======  ========  ==============================  =========
Port                             Clock   Budget    Inside                          Available
===============================  ======  ========  ==============================  =========
``feat_*`` input                 clk     377 ps    buffer, wire, port rank setup   477 ps
``wgt_*`` input                  clk     424 ps    buffer, wire, port rank setup   430 ps
``rst_n`` input                  clk     471.7 ps  wire, reset flip-flop setup     383 ps
``res_*`` output                 clk     472 ps    clock to Q, wire, buffer        407 ps
``h*`` input                     hclk    1.25 ns   decode, address-phase register  1,126 ps
AHB outputs                      hclk    1.25 ns   clock to Q, select, wire        1,151 ps
``fault`` output                 hclk    1.38 ns   clock to Q, wire                1,021 ps
===============================  ======  ========  ==============================  =========

The scan ports take data only in shift, at the 10 ns tester period, where they
have 3 ns budgets. In func ``scan_en`` and ``scan_in`` are held at 0,
``scan_out[7:0]`` are 0 behind their AND, and ``scan_out[8]`` and
``scan_out[9]`` follow the last flip-flop of their chain, which the integrator
leaves unread in func. The flow bounds every path from ``scan_en`` and
``scan_in`` and to ``scan_out`` by the shift period, so that its repair does not
chase paths that exist only in shift, while hold is still repaired.

The port rank and output rank stand at their pins, so only short wires use these
budgets. All AHB responses come from registered state. An ERROR that depended on
``hwdata`` would have to leave in the same cycle as the data arrived, which leaves
2.5 - 1.25 - 1.25 - 0.075 = -0.075 ns before any logic. Responses are therefore
decided from the registered address phase and the registered state, and
``hwdata`` decides none.

12 Verification
---------------

12.1 Reference model
~~~~~~~~~~~~~~~~~~~~

A Python reference model (``model/mxu_model.py``) computes all lane results, the
drain order and the checker's sample sequence. It is tested under pytest. The
benches are written from this specification and the interface by someone other
than the RTL's author.

12.2 Benches and runs
~~~~~~~~~~~~~~~~~~~~~

The top's testbench (``tb/ganymede_mxu_tb.sv``) is self-checking against the model
and the interface. It reaches the design only through its ports, and the SRAMs are
simulated by the project's models (``tb/models/``), which overwrite on write and
give read data only in the cycle after a read, and a scrambled word in any other
cycle. The top bench has the runs below, each selected by its ``+test`` plusarg.

==============  =======================================================================
Run             What it shows
==============  =======================================================================
workload        Back-to-back loops at full rate with APPLY between layers give the
                right results and the throughput figure, and the activity for power.
check_rate      With 64-beat loops and one idle cycle in eight, checks complete often
                enough and no false mismatch occurs.
standing        Back-to-back 12-beat loops (group 3's drain edge) and 256-beat loops
                at full-scale data of either sign are exact.
patterns        Pattern corners and the zero fill are exact, and an APPLY while idle,
                between back-to-back loops, or held by an open loop takes effect from
                the right loop.
core_reset      ``rst_n`` alone in mid-traffic keeps the counters, the record and
                ``fault``, refuses APPLY and INJECT, serves INJECT_BIT, carries out a
                pending APPLY, and returns the configuration to its reset values.
fabric_reset    ``hresetn`` alone at several offsets around an APPLY, and with events
                and an INJECT in flight, leaves the core computing, resets
                INJECT_BIT and an armed inversion, and the first AHB transfer after
                release is served.
misaligned      A weight stall of 10 cycles and skewed streams are counted in
                ``MISALIGNED`` without loss, and the spare lane ignores those cycles.
replay          Replay buffers reused with complementary data, and idle gaps of 1, 2,
                3 and more cycles, give no false mismatch.
inject          INJECT raises ``fault`` with the expected record, a second INJECT or
                an INJECT_BIT write while one is pending is refused, INJECT with
                random data and INJECT_BIT at reset inverts bit 0, the walk of all 32
                bits gives each step's record, CLEAR empties the record, and a
                second mismatch fills it.
ahb             The OKAY and ERROR rules of the AHB slave hold, including the
                back-to-back cases, the read right after a write and INJECT_BIT as an
                RW register.
bus_races       Requests aimed at one ``hclk`` edge meet in the orders of the
                Interface, section 9.1: reads around APPLY, CLEAR and counter
                growth, and INJECT and INJECT_BIT around both resets.
checker_races   Requests aimed at one ``clk`` edge meet in the orders of the
                Interface, section 9.1: armings, skips and CLEAR around a compare,
                with distinct bits for armings on a compare's edge, against the
                model's expected event sequence.
==============  =======================================================================

The tile testbench (``tb/mxu_tile_tb.sv``) drives one tile through its ports
against a model of the lanes, and has the runs below.

============  =======================================================================
Run           What it shows
============  =======================================================================
workload      Loops of random length, pattern and data with random idle cycles.
backtoback    Back-to-back 12-beat loops, so each drain ends on the edge that loads
              the next loop's drain registers.
extremes      256-beat loops at full-scale data of either sign.
corners       Every base with every stride and dilation, including the zero fill.
reset         ``rst_n`` in mid-loop and in every cycle of a drain, and a beat in the
              first cycle after release.
gaps          Idle gaps of 1 to 11 cycles around the first and last beats.
============  =======================================================================

12.3 Bench figures
~~~~~~~~~~~~~~~~~~

Two runs print a figure that the top's sign-off reads as a goal.

=====================  ===========  =====================================================  ======
Figure                 Run          Definition                                             Goal
=====================  ===========  =====================================================  ======
``macs_per_cycle``     workload     4 x ``LANES`` x 16 x (accepted beats of loops whose    >= 384
                                    results drained and matched), divided by the cycles
                                    from the first to the last accepted beat, both
                                    counted
``loops_per_check``    check_rate   the largest number of loops between consecutive        <= 10
                                    completed checks, over at least 40 loops, the first
                                    gap counted from the first beat after reset
=====================  ===========  =====================================================  ======

A loop position is the number of accepted beats before an event divided by
``LOOP_LEN``, and a completed check is seen as a change of ``CHECKS``. The bench
prints each as ``FIGURE macs_per_cycle`` and ``FIGURE loops_per_check``.

12.4 Assertions
~~~~~~~~~~~~~~~

Two immediate assertions in the RTL show the port-to-tap latency of five edges,
with no logic added for them. In the sequencer, a beat accepted at the ports in
cycle ``P`` gives the tiles' ``in_valid`` in cycle ``P + 3`` (``port_to_tile``).
In the tile, ``in_valid`` in cycle ``L`` gives a valid tap register in cycle
``L + 2`` (``tap_latency``). Both are written inside ``always_ff`` blocks, using
``$past`` only inside the assertion, and a failed assertion fails the run.

12.5 Sign-off and project checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``signoff`` command checks both levels: the benches on RTL and netlists,
coverage and mutants, equivalence, crossings, timing in both modes at the slow and
fast corners, the layout, power, static IR drop, DRC and LVS. The project's
scripts cover the rest: a scan shift simulation through each chain, a short
four-state simulation (Icarus) in which no control output (``res_valid``,
``hreadyout``, ``hresp``, ``fault``) is unknown after reset, flat timing across
the hierarchy, the SLVT share of at most 25% of cells at each level, and the
floorplan and settings check (utilization, keep-outs, pin sides, macro
orientation, chains and routing layers).

12.6 RTL freeze
~~~~~~~~~~~~~~~

The RTL was frozen at commit 8f2584c. The first whole runs of both levels (run
009) called for no change of the function: their misses were in the layout, the
grid and the constraints. Four changes of the top's RTL followed, with their
reasons below. A later RTL change cites the report line, the review finding or the
failing test that calls for it.

=========================  =====================================================
Change                     Reason
=========================  =====================================================
the tiles' chains joined   ``signoff`` equiv and rtl on the top, run 009:
in the top's RTL, chains   ``macros: 32 of 5538 macro inputs differ``, because
8 and 9 stitched by the    the flow rewired the tiles' ``scan_in`` pins that the
flow, ten scan ports       RTL tied to 0
AND with ``scan_en`` on    the last tile of a chain stands up to seven columns
``scan_out[7:0]``          from the east edge, and the tile's clock to
                           ``scan_out`` leaves too little of the func budget
rank B, two banks between  ``signoff`` slack on the top, run 013:
rank A and the tiles, one  ``slack setup/func/SS -0.052873 ns,``
cycle more on each         ``u_sequencer.tile_feat[245]$_DFF_P_/QN to``
latency (sections 2.4,     ``u_tile[15].u_tile/in_feat[245]; 168 of 13130``
3.1 and 3.3)               ``endpoints miss``, and the same broadcast at -69.7 ps
                           and -88.1 ps on the routed extractions of runs 014
                           and 015 (section 3.1)
INJECT_BIT, the bit that   run 027: 110 latent checker faults that INJECT
INJECT inverts (sections   cannot reveal, 70 holding a compare bit other than
5.4 and 5.6)               bit 0 at equal. First taken by a functional ECO on
                           release 1.3's routed top (run 028, eco/inject_bit),
                           then built by a new run (run 032)
APPLY handshake and its    a core reset after an APPLY's commit, with its
copy under the fabric      request still high, lost the APPLY: the loops after
reset, second commit       the reset ran 64 beats with PATTERN 0 and INTERVAL 8
after a core reset         (``apply_reset``, failing on the earlier RTL)
(section 6.3)
=========================  =====================================================

The lengths of chains 0 to 7 follow from the tile's netlist (two tiles of 1,675
flip-flops) and are measured by the scan shift simulation of each run.

