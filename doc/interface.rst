======================
ganymede-mxu Interface
======================

1 Overview
----------

ganymede-mxu takes a feature stream and a weight stream, returns a result stream
and is controlled through an AHB-Lite slave with a fault output. The streams run
on ``clk`` and the control port on ``hclk``, which is asynchronous to ``clk``. This
document gives what is seen at the ports and registers of the top
(``ganymede_mxu``) and of the hardened tile (``mxu_tile``), and is the reference
from which both are verified.

Cycle ``P`` is the clock period in which a signal is at the ports. A register
loaded at the end of cycle ``P`` loads on the rising edge that ends ``P``, and an
input is sampled on that edge. All ports are active high except ``rst_n`` and
``hresetn``.

2 Top ports
-----------

The top's ports are listed below in the order of the module header.

==============  ===  =====  =====  ==================================================
Port            Dir  Width  Clock  Function
==============  ===  =====  =====  ==================================================
``clk``         in   1             core clock, 1.06 GHz
``rst_n``       in   1      clk    core reset, synchronous, active low
``feat_valid``  in   1      clk    feature line present
``feat_data``   in   256    clk    feature line, byte ``j`` in ``[8j+7:8j]``
``wgt_valid``   in   1      clk    weight word present
``wgt_data``    in   512    clk    tile ``i`` weights in ``[32i+31:32i]``
``res_valid``   out  1      clk    result beat present
``res_data``    out  256    clk    result beat, 0 while ``res_valid`` is 0
``hclk``        in   1             fabric clock, 400 MHz
``hresetn``     in   1      hclk   fabric reset, synchronous, active low
``hsel``        in   1      hclk   slave select
``hwrite``      in   1      hclk   write transfer
``hmastlock``   in   1      hclk   not used
``hready``      in   1      hclk   bus ready, the previous transfer has ended
``haddr``       in   12     hclk   byte address
``htrans``      in   2      hclk   transfer type
``hsize``       in   3      hclk   transfer size, word only
``hburst``      in   3      hclk   not used, bursts are taken as single transfers
``hprot``       in   4      hclk   not used
``hwdata``      in   32     hclk   write data
``hrdata``      out  32     hclk   read data, 0 outside a read data phase
``hreadyout``   out  1      hclk   slave ready
``hresp``       out  1      hclk   response, 1 for ERROR
``fault``       out  1      hclk   mismatch seen, to the safety manager
``scan_en``     in   1      both   scan shift enable, 0 in functional mode
``scan_in``     in   10     both   chain inputs, chain 9 on ``hclk``
``scan_out``    out  10     both   chain outputs, ``[7:0]`` 0 while ``scan_en`` is 0
==============  ===  =====  =====  ==================================================

3 Tile ports
------------

3.1 Port list
~~~~~~~~~~~~~

The tile's ports are listed below. All are on ``clk`` and sit on the tile's south
edge.

================  ===  =====  ===================================================
Port              Dir  Width  Function
================  ===  =====  ===================================================
``clk``           in   1      clock
``rst_n``         in   1      reset, synchronous, active low
``in_valid``      in   1      beat present
``in_first``      in   1      first beat of a loop, the accumulators load
``in_last``       in   1      last beat of a loop, the drain registers load
``in_base``       in   5      pattern base, 0 to 31
``in_stride2``    in   1      stride of 2 (1 when 0)
``in_dilation2``  in   1      dilation of 2 (1 when 0)
``in_feat``       in   256    feature line
``in_wgt``        in   32     this tile's weights, tap ``t`` in ``[8t+7:8t]``
``drain_start``   in   1      starts the drain of the lane results
``out_valid``     out  1      drain word present
``out_data``      out  64     drain word, 0 while ``out_valid`` is 0
``scan_en``       in   1      scan shift enable
``scan_in``       in   2      chain inputs
``scan_out``      out  2      chain outputs, driven 0 until the flow stitches them
================  ===  =====  ===================================================

3.2 Tile timing
~~~~~~~~~~~~~~~

The ``in_*`` ports are sampled when ``in_valid`` is 1 and ``rst_n`` is 1. A beat at
the ports in cycle ``L`` is in the tap register in cycle ``L + 2`` and in the lane
accumulators at the end of ``L + 4``. The pattern may change on any beat.
``in_first`` and ``in_last`` may be 1 on the same beat.

When ``drain_start`` is 1 in cycle ``D``, the tile drives ``out_valid`` with its
ceil(``LANES`` / 2) drain words on consecutive cycles from ``D + 2`` on (word 0
in ``D + 2`` to word 2 in ``D + 4`` at six lanes). Word ``w`` carries lane ``2w``
in ``[31:0]`` and lane ``2w + 1`` in ``[63:32]``, and at an odd ``LANES`` the high
half of the last word is 0. ``drain_start`` may be 1 again at the earliest
ceil(``LANES`` / 2) cycles after the previous one. The words come from the
drain registers, which hold the results of the last loop whose ``in_last`` beat
was at the ports at least four cycles before ``D``. The drain registers of the next
loop load at the end of ``L + 4`` of its last beat, so ``D`` may lie at most one
cycle after that beat is at the ports, and the edge that reads word 2 may be the
edge that loads them.

While ``rst_n`` is 0 the tile ignores ``in_valid`` and ``drain_start``, and
``out_valid`` is 0 from the cycle after ``rst_n`` is first 0. A beat in the first
cycle after ``rst_n`` returns to 1 is taken.

4 Feature and weight streams
----------------------------

4.1 Beats
~~~~~~~~~

The two streams are valid-only and never back-pressured. They are paired by cycle,
and each cycle is classified at the ports as shown.

=========  ==============  ==============  ===========  ==============================
``rst_n``  ``feat_valid``  ``wgt_valid``   Cycle        Effect
=========  ==============  ==============  ===========  ==============================
1          1               1               beat         accepted, counted in the loop
1          1               0               misaligned   dropped, counted in MISALIGNED
1          0               1               misaligned   dropped, counted in MISALIGNED
1          0               0               idle         grants one step of the checker
0          any             any             reset        ignored, counted nowhere
=========  ==============  ==============  ===========  ==============================

A cycle with one valid high does not advance the loop and does not grant a
checker step. The block pairs the streams by cycle alone, so a steady skew between
them pairs lines with the wrong weights, which is the sender's fault. Only cycles
with one valid high are flagged.

4.2 Data
~~~~~~~~

Feature byte ``j`` is ``feat_data[8j+7:8j]`` and tile ``i`` takes
``wgt_data[32i+31:32i]``, whose byte ``t`` is the weight of tap ``t``. Both are
signed INT8. Lane ``l`` (0 to 5) tap ``t`` (0 to 3) of each tile reads feature
byte ``base + stride x l + dilation x t`` and reads 0 when that index exceeds 31.
Each beat adds the four products of each lane to its 32-bit accumulator, and the
first beat of a loop starts the sum afresh. Results are exact and do not saturate.

4.3 Loops
~~~~~~~~~

A loop is ``LOOP_LEN`` accepted beats (12 to 256) of the configuration committed
when its first beat is accepted. Idle and misaligned cycles may fall anywhere,
also inside a loop. Loops may follow without a gap.

5 Result stream
---------------

5.1 Latency
~~~~~~~~~~~

The first result beat of a loop whose last beat is accepted in cycle ``P`` is on
``res_data`` in cycle ``P + 11``. The 12 beats of the loop follow in cycles
``P + 11`` to ``P + 22`` without a gap, with ``res_valid`` at 1. ``res_data`` is 0
while ``res_valid`` is 0. The drains of back-to-back 12-beat loops join into a
continuous stream.

5.2 Beat and slot mapping
~~~~~~~~~~~~~~~~~~~~~~~~~

Result beat ``k`` (0 to 11) holds four 64-bit slots ``s`` (0 to 3), slot ``s`` in
``res_data[64s+63:64s]``. Slot ``s`` of beat ``k`` carries tile ``4 x (k / 3) + s``,
with lane ``2 x (k mod 3)`` in its low 32 bits and lane ``2 x (k mod 3) + 1`` in
its high 32 bits. The table gives the first beats as an example.

====  ==========  ==========  ==========  ==========  ==========
Beat  Slot 0      Slot 1      Slot 2      Slot 3      Lanes
                                                      (low, high)
====  ==========  ==========  ==========  ==========  ==========
0     tile 0      tile 1      tile 2      tile 3      0, 1
1     tile 0      tile 1      tile 2      tile 3      2, 3
2     tile 0      tile 1      tile 2      tile 3      4, 5
3     tile 4      tile 5      tile 6      tile 7      0, 1
11    tile 12     tile 13     tile 14     tile 15     4, 5
====  ==========  ==========  ==========  ==========  ==========

Each result is a signed 32-bit two's complement value.

6 AHB-Lite slave
----------------

6.1 Transfers
~~~~~~~~~~~~~

A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are 1 at the end
of an address phase, so NONSEQ and SEQ are taken and IDLE and BUSY are not. The
slave registers the address phase. ``hburst``, ``hprot`` and ``hmastlock`` are not
used, and a burst is served as single transfers.

6.2 Responses
~~~~~~~~~~~~~

Each response is decided in the first data-phase cycle from the registered
address phase and registered state, never from ``hwdata``. The registered state
already includes the preceding transfer's write. For a transfer whose address
phase ends in cycle ``A``, the response is given as follows.

=====  ====================  ====================  ================================
Kind   Cycle ``A + 1``       Cycle ``A + 2``       Effect
=====  ====================  ====================  ================================
OKAY   hreadyout 1, hresp 0                        a write takes effect at the end
                                                   of ``A + 1``
ERROR  hreadyout 0, hresp 1  hreadyout 1, hresp 1  the transfer changes nothing
=====  ====================  ====================  ================================

An IDLE or BUSY transfer, or a cycle without ``hsel``, is answered OKAY with zero
wait and does nothing. From the cycle after ``hresetn`` is first 0, the slave
drives ``hreadyout`` 1, ``hresp`` 0 and ``hrdata`` 0.

6.3 Error conditions
~~~~~~~~~~~~~~~~~~~~

A transfer gets ERROR in each of the cases below, and OKAY otherwise.

======================================================  ==============================
Condition                                               Transfers
======================================================  ==============================
``hsize`` other than 3'b010                             reads and writes
``haddr[1:0]`` not 0                                    reads and writes
address not in the register map                         reads and writes
register read-only                                      writes
``STATUS.APPLY_PENDING`` is 1                           writes to PATTERN, LOOP_LEN,
                                                        INTERVAL and APPLY
``STATUS.CORE_RESET`` is 1                              writes to APPLY and INJECT
``STATUS.CONFIG_INVALID`` is 1                          writes to APPLY
``STATUS.INJECT_PENDING`` is 1                          writes to INJECT and
                                                        INJECT_BIT
======================================================  ==============================

6.4 Read data
~~~~~~~~~~~~~

In the data phase of a read, ``hrdata`` is selected from the registered address
and the current register values, so a read right after a write to the same
register returns the written value. Reads of the command registers return 0.
``hrdata`` is 0 outside the data phase of an OKAY read.

7 Registers
-----------

7.1 Map
~~~~~~~

The registers are 32 bits wide at byte offsets on ``haddr[11:0]``. The offsets
from 0x040 upward are not in the map.

======  ===========  ======  ============  ================================================
Offset  Name         Access  Reset         Content
======  ===========  ======  ============  ================================================
0x000   PATTERN      RW      0x0000_0000   staged window pattern (section 7.2)
0x004   LOOP_LEN     RW      0x0000_0040   staged loop length, stored as written, valid
                                           12 to 256
0x008   INTERVAL     RW      0x0000_0008   staged sample interval, stored as written,
                                           valid 0 to 255, 0 disables sampling
0x00C   APPLY        W                     any write commits the staging registers
0x010   CLEAR        W                     any write clears ``fault`` and empties the
                                           first-fault record
0x014   INJECT       W                     any write arms a one-shot inversion of bit
                                           INJECT_BIT.BIT of the next completed replay
0x018   STATUS       R       0x0000_0001   status flags (section 7.3)
0x01C   INJECT_BIT   RW      0x0000_0000   bit that INJECT inverts, BIT in [4:0], other
                                           bits read 0
0x020   CHECKS       R       0x0000_0000   completed compares that matched
0x024   MISMATCHES   R       0x0000_0000   completed compares that mismatched
0x028   SKIPPED      R       0x0000_0000   samples skipped with both buffers busy
0x02C   MISALIGNED   R       0x0000_0000   cycles with one valid high
0x030   FF_SAMPLE    R       0x0000_0000   first fault, sample number ``n``
0x034   FF_LOCATION  R       0x0000_0000   first fault, tile and lane (section 7.4)
0x038   FF_DRAINED   R       0x0000_0000   first fault, result drained by the array
0x03C   FF_REPLAYED  R       0x0000_0000   first fault, result of the spare lane
======  ===========  ======  ============  ================================================

The counters are 32 bits and wrap. The four FF registers read 0 while
``STATUS.RECORD_VALID`` is 0. ``FF_REPLAYED`` holds the replayed result after any
INJECT inversion.

7.2 PATTERN
~~~~~~~~~~~

PATTERN has the fields below. All values are valid, and the other bits read 0.

=====  =========  ===================================
Bits   Field      Meaning
=====  =========  ===================================
[4:0]  BASE       first byte of lane 0, 0 to 31
[8]    STRIDE2    lane stride of 2 bytes (1 when 0)
[9]    DILATION2  tap dilation of 2 bytes (1 when 0)
=====  =========  ===================================

7.3 STATUS
~~~~~~~~~~

STATUS has the fields below, and the other bits read 0.

=====  ==============  ================================================================
Bit    Field           Meaning
=====  ==============  ================================================================
[0]    CORE_RESET      ``rst_n`` is 0, seen through a two-stage synchronizer, and
                       also 1 while ``hresetn`` is 0 and for two cycles after
[1]    CONFIG_INVALID  LOOP_LEN is outside 12 to 256 or INTERVAL is above 255
[2]    APPLY_PENDING   an APPLY was accepted and its handshake has not completed
[3]    INJECT_PENDING  an INJECT was accepted and its handshake, in which the core
                       arms it, has not completed
[4]    FAULT           the value of ``fault``
[5]    RECORD_VALID    the first-fault record holds a fault
=====  ==============  ================================================================

CONFIG_INVALID follows the staging registers at once, so it includes a write in the
directly preceding data phase.

7.4 FF_LOCATION
~~~~~~~~~~~~~~~

FF_LOCATION has the fields below, and the other bits read 0.

======  =====  ====================================
Bits    Field  Meaning
======  =====  ====================================
[3:0]   TILE   tile of the failed sample, ``n mod 16``
[10:8]  LANE   lane of the failed sample, 0 to 5
======  =====  ====================================

7.5 Commands
~~~~~~~~~~~~

**APPLY** raises a request to the core, and ``STATUS.APPLY_PENDING`` is 1 from the
end of the APPLY's data phase. The core copies PATTERN, LOOP_LEN and INTERVAL and
commits them at the first loop boundary (ganymede-mxu Specification, section 4)
that comes at least three ``clk`` cycles after the copy. APPLY_PENDING falls
when the handshake has completed, after the commit. Software waits for
APPLY_PENDING to be 0 before it streams a layer that needs the new configuration.
On an idle array this takes about ten ``hclk`` cycles (estimate). The commit also
restarts the numbering of sample opportunities at the next loop.

**CLEAR** sets ``fault`` to 0 and empties the first-fault record at the end of its
data phase. The counters are not changed.

**INJECT** raises a request to the core, which arms a one-shot inversion of bit
``k`` of the replayed result and then acknowledges, where ``k`` is INJECT_BIT.BIT.
INJECT's write data is ignored. ``STATUS.INJECT_PENDING`` is 1 until the handshake
has completed. The next compare that completes after the arming uses the inverted
value. This gives a mismatch whose FF_DRAINED xor FF_REPLAYED equals ``1 << k`` on a
correct array, and the inversion is then disarmed. An INJECT written while an
earlier one is armed but not yet used adds nothing and keeps the armed bit, so one
compare is inverted. An INJECT armed in the ``clk`` cycle in which a compare
completes applies to the next compare, with its own bit.

**INJECT_BIT** holds BIT in bits [4:0], and the other bits read 0. It resets to 0,
so software that never writes it gets bit 0 as in release 1.3. A write gets ERROR
while INJECT_PENDING is 1 and leaves BIT unchanged, so BIT is stable from the
INJECT until the core has armed it. The core keeps its own copy of the armed bit,
so a write after INJECT_PENDING has fallen changes only later armings.

7.6 Counters and record
~~~~~~~~~~~~~~~~~~~~~~~

Each event in the core is counted once in its counter, a few ``hclk`` cycles after
it happens, even when up to three events of a class fall into one ``hclk`` cycle.
A mismatch adds one to MISMATCHES and sends a report of sample number, tile, lane,
drained and replayed result. The record takes a report only while it is empty, so
it keeps the first mismatch after reset or after the last CLEAR, and later reports
are dropped. The core holds one report at a time until the fabric side has
acknowledged it, which takes about 16 to 21 ``clk`` cycles over the four
synchronizer crossings of the handshake (estimate), so a mismatch whose compare
completes in that time is counted but sends no report.

8 Fault output
--------------

``fault`` is an ``hclk`` register. It rises on the edge on which MISMATCHES grows,
and it falls only through CLEAR or ``hresetn``. It is 0 during and after
``hresetn`` until the next mismatch is counted.

9 Requests that meet
--------------------

9.1 Outcomes
~~~~~~~~~~~~

Where two requests can meet on one register or resource, the outcome is as listed
below. A read or write in the list has its address phase in the data phase of
the request before it (back to back, as AHB pipelines them). The last column
names the run of the top's testbench (``+test=NAME``) that exercises the case.
A run given as ``make sync-orders`` is that testbench built with the
synchronizer model of section 9.3.
The reference model (model/mxu_model.py) covers only the checker's sample
rotation, skips, INJECT and first-fault record, and these rows say so.

The runs ``bus_races`` and ``checker_races`` aim two requests at one edge by the
timing of section 9.2, sweep the distance between them over a few cycles, and
print the order that each trial met. Each case that they own counts the trials
that reached it, and the run fails if a count is 0. ``checker_races`` also reads
the model's expected event sequence for its trials (tests/cases/checker_races.mem,
made by tests/checker_races_model.py) and compares every capture, skip and
compare with it.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Outcome
     - Run
   * - APPLY while an APPLY is pending
     - ERROR. The pending APPLY is unchanged.
     - ``ahb`` (APPLY, LOOP_LEN, APPLY back to back)
   * - Write to PATTERN, LOOP_LEN or INTERVAL while an APPLY is pending,
       including the write right after the APPLY
     - ERROR. The register keeps its value, so the core copies the values that
       were staged when APPLY was accepted.
     - ``ahb`` (back to back), ``patterns`` (while an open loop holds the
       commit)
   * - APPLY right after a write that makes LOOP_LEN or INTERVAL invalid
     - ERROR, because CONFIG_INVALID already shows the write. Nothing is
       committed.
     - ``ahb``
   * - APPLY right after a write that makes the staging valid again
     - OKAY. The new value is committed.
     - ``ahb``
   * - Read right after a write to the same register
     - Returns the written value. A read of STATUS right after a staging write
       shows the new CONFIG_INVALID.
     - ``ahb``
   * - Read of STATUS right after an APPLY
     - Shows APPLY_PENDING at 1.
     - ``bus_races`` (back to back, and one cycle apart)
   * - APPLY near the first beat of a loop
     - The order is free. The loop runs with the old or the new configuration,
       not a mix, and once a loop has run with the new one no later loop runs
       with the old one.
     - ``patterns`` (APPLY between back-to-back loops), ``workload``
   * - APPLY while a loop is open
     - The commit waits for the loop's last beat. The open loop finishes with
       the configuration it started with.
     - ``patterns`` (a loop left open holds the commit)
   * - APPLY pending when ``rst_n`` falls
     - As section 10.1 states.
     - ``core_reset`` (``rst_n`` asserted at each ``clk`` edge from the
       APPLY to a few edges after APPLY_PENDING reads 0, at four ``hclk``
       phases, with the loops after each reset held to the staged or the
       reset configuration or, in the free window, to either)
   * - APPLY accepted after ``rst_n`` falls, before STATUS.CORE_RESET rises
     - OKAY. The APPLY stays pending and is carried out after the core reset.
     - ``bus_races`` (APPLY at five offsets from the rise of CORE_RESET, OKAY
       before it and ERROR from it, with the loops after the reset)
   * - APPLY or INJECT while STATUS.CORE_RESET is 1
     - ERROR.
     - ``core_reset``
   * - APPLY pending when ``hresetn`` falls
     - Either committed or aborted with the old configuration kept, not a mix.
     - ``fabric_reset`` (``hresetn`` 0 to 9 ``hclk`` cycles after the APPLY)
   * - Transfer in progress when ``hresetn`` falls
     - Abandoned, with no effect.
     - ``fabric_reset`` (APPLY met by ``hresetn`` at offsets 0 and 1)
   * - APPLY or INJECT with its address phase in the first cycle after
       ``hresetn`` ends
     - ERROR, because STATUS.CORE_RESET reads 1 until the end of the next
       cycle. Other transfers in that cycle are served.
     - ``fabric_reset`` (PATTERN written and read in that cycle),
       ``bus_races`` (APPLY and INJECT in that cycle and in the next, and
       INJECT_BIT written in that cycle and used by an INJECT in the next)
   * - INJECT while an INJECT is pending
     - ERROR.
     - ``inject``
   * - INJECT with any write data and INJECT_BIT at its reset value
     - Bit 0 is inverted, as in release 1.3.
     - ``inject`` (INJECT with random data, record checked)
   * - Write to INJECT_BIT while an INJECT is pending
     - ERROR. BIT keeps its value, and the pending INJECT inverts the bit
       that was written before it.
     - ``inject`` (INJECT_BIT written right after an INJECT)
   * - Write to INJECT_BIT while STATUS.CORE_RESET is 1
     - OKAY. The value is written and reads back.
     - ``core_reset``
   * - INJECT with INJECT_BIT = ``k``, for each ``k`` from 0 to 31
     - The next compare mismatches with FF_DRAINED xor FF_REPLAYED equal to
       ``1 << k``, ``fault`` rises and MISMATCHES grows by one. Bits [31:5]
       of the write to INJECT_BIT are ignored.
     - ``inject`` (all 32 bits with random upper bits and INJECT data, the
       whole record checked at each step)
   * - INJECT armed, then a second INJECT armed before any compare completes
     - The second adds nothing and keeps the armed bit, whatever INJECT_BIT
       holds at the second arming. One compare is inverted.
     - ``checker_races`` (second arming during a held replay and before a
       loop, with bits 3 then 7 and 12 then 25), ``inject`` (INJECT_BIT
       rewritten before the compare), model: ``Checker.inject``
   * - INJECT armed in the ``clk`` cycle in which a compare completes
     - That compare uses the arming in force before it, so it is inverted only
       if an earlier INJECT was armed, in that arming's bit. The new arming
       applies to the next compare, with the bit that INJECT_BIT held at the
       new INJECT.
     - ``checker_races`` (compare one edge before, on and after the arming,
       with and without an earlier arming on bit 3, the new arming on bit 7,
       18 or 31, and a CLEAR between the compares so that the record shows
       each compare's bit)
   * - INJECT armed, or pending, when ``rst_n`` is asserted
     - Discarded unless a compare has used it, and the core's copy of the bit
       returns to 0. The handshake still completes and INJECT_PENDING falls.
       INJECT_BIT keeps its value, and a later INJECT inverts that bit.
     - ``bus_races`` (armed before ``rst_n`` falls, and armed at edges from
       ``R - 2`` to ``R + 6``, with a random non-zero bit)
   * - INJECT armed when ``hresetn`` is asserted
     - Discarded. No compare is inverted afterwards. INJECT_BIT reads 0.
     - ``fabric_reset`` (armed on bit 14, and INJECT_BIT 27 written before
       the reset in mid-traffic)
   * - INJECT pending when ``hresetn`` is asserted
     - Discarded. INJECT_BIT reads 0, and a later INJECT inverts bit 0.
     - ``bus_races`` (``hresetn`` one to six cycles after the INJECT, with
       INJECT_PENDING read 1 just before and non-zero bits)
   * - CLEAR on the edge on which a new mismatch is counted
     - ``fault`` stays 1. The record is emptied and then filled by the new
       mismatch's report if it arrives on that edge or later.
     - ``checker_races`` (CLEAR aimed at the count's edge)
   * - CLEAR one cycle apart from a new mismatch
     - The order is free. With the count and the report on one edge
       (section 9.2), a CLEAR one cycle before leaves ``fault`` 1 and the new
       record, and a CLEAR one cycle after leaves ``fault`` 0 and an empty
       record. MISMATCHES grows by one in every order, so software compares it
       before and after CLEAR to see such a mismatch.
     - ``checker_races`` (CLEAR one and two edges before and after the count)
   * - Count and report of one mismatch one ``hclk`` cycle apart, with a CLEAR
       on the edge of the later one (count_report_apart)
     - With the count first, ``fault`` is 0 and the record holds the new
       mismatch. With the report first, ``fault`` is 1 and the record is empty.
       MISMATCHES grows by one in either order.
     - ``make sync-orders`` (``checker_races``, 16 compares inside the model's
       window before ``hclk`` edge ``h``, CLEAR on ``h + 3``)
   * - A synchronizer first stage that takes its input one edge later than
       section 9.2 gives (one_edge_more)
     - The crossing acts one edge later, and the outcome is that of the later
       edge. A count and a report that both arrive on ``h + 3`` meet a CLEAR on
       that edge as in the CLEAR on the count's edge.
     - ``make sync-orders`` (``checker_races`` as above, and the other eleven
       runs, in which the model may delay any first stage)
   * - CLEAR with events counted
     - The counters keep their values.
     - ``inject``
   * - Mismatch while the record holds a fault
     - Counted in MISMATCHES. The record keeps the first fault.
     - ``checker_races``, model: ``Checker.compare``
   * - Mismatch whose compare completes while the report of the previous
       mismatch is still crossing
     - Counted in MISMATCHES, and ``fault`` is set, but no report is sent, so an
       empty record stays empty.
     - ``checker_races`` (second compare from three edges inside to two edges
       outside the report's handshake)
   * - Read of a counter on the edge on which it grows
     - Returns the value before the event. The next read shows it.
     - ``bus_races`` (MISMATCHES, CHECKS and SKIPPED read back to back. The
       rise of ``fault`` marks the edge for MISMATCHES, and the event timing
       of section 9.2 gives it for the others, with each event placed at
       least 100 ps from an ``hclk`` edge)
   * - Up to three events of one class in one ``hclk`` cycle
     - Each is counted once.
     - ``misaligned`` (runs of 10 and 4 misaligned cycles, counted exactly)
   * - Sample opportunity while both replay buffers are busy
     - SKIPPED counts one. The tile and lane rotation does not advance.
     - ``standing`` (12-beat loops back to back, with CHECKS, MISMATCHES and
       SKIPPED summed against the opportunities), ``checker_races`` (the
       sample after one and after two skips takes the skipped pair), model:
       ``Checker.start_loop``
   * - Sample opportunity in the cycle in which a compare frees a buffer
     - The buffer is still busy in that cycle, so the sample is skipped if the
       other buffer is busy too.
     - ``checker_races`` (opportunity from two edges before to two edges after
       the compare)
   * - Capture write and replay read on one buffer
     - They never meet. A buffer is written only on accepted beats and read only
       in cycles with both valids low, and a misaligned cycle neither writes
       nor reads.
     - ``replay``, ``misaligned``, ``check_rate``
   * - Replay reaching a beat that is not yet captured
     - The replay waits for it.
     - ``replay`` (idle gaps of 1 to 12 cycles), ``check_rate``
   * - Buffer reused with complementary data
     - The replay reads the new data only.
     - ``replay``
   * - Last drain word of group 3 and the next 12-beat loop's last beat on one
       edge
     - The drain reads the earlier loop's results.
     - ``standing`` (back-to-back 12-beat loops)
   * - One valid high, or the two valids one cycle apart
     - Each cycle with one valid high is counted in MISALIGNED and dropped. No
       beat is formed from the two halves.
     - ``misaligned``
   * - A beat while ``rst_n`` is 0
     - Ignored and counted nowhere.
     - ``core_reset``
   * - A beat in the first cycle after ``rst_n`` rises
     - Accepted. It starts a loop, which runs with the reset configuration
       (section 10.1).
     - ``core_reset`` (after three resets, with that loop's results and the
       check of its sample)
   * - Last beat of a loop one to three cycles before ``rst_n`` falls
     - None of the loop's results appears. They would be due from ``R + 8``,
       and ``res_valid`` is 0 from ``R + 4`` (section 10.1).
     - ``core_reset`` (each of the three cycles)
   * - Drain under way when ``rst_n`` falls
     - As section 10.1 states.
     - ``core_reset`` (``rst_n`` falls 10 cycles after a loop's last beat. A
       beat before ``R + 4`` must be correct if present, and ``res_valid`` must
       be 0 from ``R + 4``.)

9.2 Event timing
~~~~~~~~~~~~~~~~

Whether two requests meet depends on the cycle in which each one acts inside the
block. Those cycles are fixed, and are given below so that a testbench can aim a
request at one of them. Edge ``n`` of a clock ends its cycle ``n``, so a value that
a port holds in ``clk`` cycle ``P`` is sampled on ``clk`` edge ``P``. ``hclk`` edges
are numbered in the same way. "The first ``clk`` edge after" an ``hclk`` edge is
the first one that comes later in time. Each crossing passes two synchronizer
stages, and the edges below assume that each stage takes its input on the first
edge. A change that falls inside a stage's setup window may take one edge more.

The ``clk`` side acts on the edges below. ``L`` is the port cycle of a loop's last
beat, ``g`` and ``w`` the group and word of the sampled lane (section 5.2), and
``I`` the idle port cycle (both valids 0, ``rst_n`` 1) that grants a step.

==================================================  ==========================================
Event                                               ``clk`` edge
==================================================  ==========================================
Sample opportunity of a loop with its first beat    ``F + 2``. A buffer counts as free if it
in port cycle ``F``, and its SKIPPED event          was free before that edge.
MISALIGNED event of port cycle ``P``                ``P + 2``
Drained result of a sample picked up                ``L + 11 + 3g + w``
Replay step granted by idle port cycle ``I``        ``I + 3``
Compare, when ``I`` grants the replay's last step   ``I + 6``, if the drained result was picked
                                                    up before that edge, and otherwise on the
                                                    edge after the pickup
Buffer freed by a compare on edge ``C``             ``C``. It is still busy for an opportunity
                                                    on edge ``C``.
==================================================  ==========================================

A replay starts on edge ``L + 4``, or on the edge after the compare of the replay
before it if that comes later. From the third edge after its start it takes one
step on each granted edge, and a grant before then is not used. The crossings
act on the edges below. ``c`` and ``h`` stand for the first ``clk`` or
``hclk`` edge after the edge that starts the row.

===================================================  ==============================================
Event                                                Edge
===================================================  ==============================================
APPLY whose data phase ends on ``hclk`` edge ``H``   copied on ``clk`` edge ``c + 2``, and committed
                                                     on ``c + 5`` or the first loop boundary after
                                                     it. On an idle array a loop whose first beat
                                                     is in ``c + 5`` or later runs with the new
                                                     configuration, and one in ``c + 4`` or
                                                     earlier with the old.
APPLY committed on ``clk`` edge ``K``                the acknowledge rises on ``K``, and the
                                                     request falls on ``hclk`` edge ``h + 2``
APPLY request fallen on ``hclk`` edge ``Q``          the acknowledge falls on ``clk`` edge
                                                     ``c + 2``, unless a core reset holds it for
                                                     a second commit (section 10.1)
APPLY acknowledge fallen on ``clk`` edge ``K'``      STATUS.APPLY_PENDING is 0 from ``hclk`` cycle
                                                     ``h + 2``. A read that ends on edge ``h + 2``
                                                     or later sees it.
INJECT whose data phase ends on ``hclk`` edge ``H``  armed on ``clk`` edge ``c + 2`` with the
                                                     bit that INJECT_BIT held on ``H``. A
                                                     compare on the same edge uses the arming in
                                                     force before it.
Event on ``clk`` edge ``C`` (compare, skip,          counted on ``hclk`` edge ``h + 2``. ``fault``
misaligned cycle)                                    rises with MISMATCHES on that edge.
Report of a mismatch compared on ``clk`` edge ``C``  reaches the record on ``hclk`` edge ``h + 2``
                                                     (the same edge as its count), and is
                                                     acknowledged on that edge
Acknowledge raised on ``hclk`` edge ``A``            report valid falls on ``clk`` edge ``c + 2``
Report valid fallen on ``clk`` edge ``V``            acknowledge falls on ``hclk`` edge ``h + 2``
Acknowledge fallen on ``hclk`` edge ``A'``           the core sends a new report for a mismatch
                                                     compared on ``clk`` edge ``c + 3`` or later
``rst_n`` 0 in port cycle ``R``                      STATUS.CORE_RESET is 1 from ``hclk`` cycle
                                                     ``h + 2``. A read, or the first data-phase
                                                     cycle of an APPLY or INJECT, that ends on
                                                     edge ``h + 2`` or later sees it.
CLEAR, APPLY, INJECT or a write to INJECT_BIT        acts on the ``hclk`` edge that ends its data
                                                     phase
Read of a register                                   returns the value held before the edge that
                                                     ends its data phase
===================================================  ==============================================

9.3 Cases that no run reaches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every row of section 9.1 names a run. The sign-off testbench and the
gate-level simulations take every synchronizer input on the first edge, so they
reach neither count_report_apart nor one_edge_more. In those builds
``checker_races`` prints a line that says so and passes.

``make sync-orders`` builds the top's testbench with Verilator, with a model of
``mxu_sync`` (tb/models/mxu_sync.sv) read ahead of the RTL, and runs all twelve
runs. The model differs from rtl/mxu_sync.sv in one respect. Where a bit of
``d`` changed less than 40 ps before a clock edge and differs from the first
stage, a seeded choice (the run's ``+seed`` and the instance path) keeps the old
value for that edge. Each such edge is recorded in the package
``mxu_sync_record``, which every build of the testbench compiles. The testbench
demands the two cases only when the model has marked itself present there, and
judges each trial against the order that the record shows. The target fails on
a build failure, a failed run, a time-out, a missing line or a case reached 0
times.

The model is used in simulation only. Synthesis reads rtl/, which the model
leaves unchanged, so the netlists and layouts of the release stay as they are.

The runs count a trial whose two edges lie within 50 ps of each other apart and
do not judge it.

10 Resets
---------

10.1 Core reset alone
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is held 0 for at least 16 ``clk`` cycles. Let ``R`` be the first cycle
with ``rst_n`` at 0 and ``R'`` the first cycle with ``rst_n`` at 1 again. The ports
show the outcomes below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Outcome
   * - Beats in cycles ``R`` to ``R' - 1``
     - Ignored. Misaligned cycles are not counted.
   * - Loop in progress
     - Discarded. Its results are not drained.
   * - Drain under way
     - Beats already in flight may appear on ``res_data`` in cycles ``R`` to
       ``R + 3`` and carry correct results. ``res_valid`` is 0 from ``R + 4``,
       and the rest of that drain is lost.
   * - First beat after release
     - A beat in cycle ``R'`` is accepted and starts a loop.
   * - Configuration
     - Returns to PATTERN 0, LOOP_LEN 64 and INTERVAL 8. An APPLY whose request
       is still high when ``rst_n`` is asserted (before ``hclk`` edge ``h + 2``
       after its commit, section 9.2) is carried out after the reset, and
       APPLY_PENDING falls only after that commit. Later in its handshake,
       while APPLY_PENDING still reads 1, it may be carried out or leave the
       reset configuration, so software writes APPLY again after a core reset
       (ganymede-mxu Integration Notes, section 10). A fabric reset before that
       commit leaves the reset configuration (section 10.3). A loop whose first
       beat is accepted in ``R'`` to ``R' + 3`` runs with the reset
       configuration, and one from ``R' + 4`` on can run with the APPLY's.
   * - Checker
     - Both buffers are freed, samples in capture or replay are dropped without
       an event, and the sample number returns to 0. Numbering of opportunities
       restarts at the first loop after release.
   * - AHB port
     - Served throughout. STATUS.CORE_RESET rises two to three ``hclk`` cycles
       after ``R`` and falls two to three cycles after ``R'``. While it is 1,
       APPLY and INJECT get ERROR.
   * - Counters, record, ``fault``
     - Unchanged by the reset. The reset reaches the checker beside the data in
       cycle ``R + 2``, so a compare on edge ``R + 2`` or earlier is still
       counted, and a report or count already crossing completes.

10.2 Fabric reset alone
~~~~~~~~~~~~~~~~~~~~~~~

``hresetn`` is held 0 for at least 16 ``hclk`` cycles. Let ``H`` be the first
``hclk`` cycle with ``hresetn`` at 1 again. The ports show the outcomes below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Outcome
   * - AHB transfer in progress when ``hresetn`` falls
     - Abandoned and has no effect.
   * - Registers
     - All return to their reset values. ``fault`` is 0 and the record is empty.
   * - First transfer after release
     - A transfer whose address phase is in cycle ``H`` is served. Because
       STATUS.CORE_RESET reads 1 until the end of ``H + 1``, an APPLY or INJECT
       with its address phase in ``H`` gets ERROR, and other transfers are
       served as usual.
   * - Streams and results
     - Unaffected. The core keeps computing with the last committed
       configuration.
   * - APPLY pending when ``hresetn`` falls
     - Either committed before the reset reached the core, or aborted with the
       old configuration kept, not a mix. Software cannot tell which and
       programs the staging registers and APPLY again.
   * - Events raised during the reset
     - Lost, and events raised up to three ``hclk`` cycles after release, or
       three ``clk`` cycles where ``clk`` is the slower clock, may be lost as
       well. Later events are counted once each, and none is counted
       twice.
   * - Checker
     - Keeps sampling and comparing. An armed INJECT is discarded, and a
       mismatch reported during the reset is lost.

10.3 Both resets
~~~~~~~~~~~~~~~~

The two resets need no order. With both released, the block is in the state of
sections 10.1 and 10.2 together, and STATUS reads 0 once CORE_RESET has fallen.
An APPLY held through a core reset for its commit after it is aborted by
``hresetn`` asserted before that commit, and the core keeps the reset
configuration.
