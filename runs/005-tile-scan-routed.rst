=============================================
005 Tile with scan, routed and signed off
=============================================

1 Run
-----

The tile was rebuilt from synthesis with the scan scripts hooked into the flow
(swap after floorplan, stitching after global placement), taken to GDS with
``make tile-place tile-cts tile-grt tile-route tile-final tile-views``, and run
whole through ``signoff run signoff/mxu_tile.toml`` three times. Commit
58b1611 holds the flow of the last two runs.

2 First sign-off run and fixes
------------------------------

The first whole run (scan stitched, core sized at 54%) failed four checks::

    FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
    FAIL  slack        fail hold/shift/FF: -0.007987 ns (at least 0), in_valid to input_valid$_SDFF_PN0_/D; 24 of 3381 endpoints miss
    FAIL  gatesim      fail final/test=workload,seed=1: ... BENCH FAIL scan_out 10, expected 00 (test workload, cycle 1)
    ERROR power        error run: the workload test=workload,seed=1 fails on the final netlist

The causes and fixes were these.

- The flow buffers ports at the start of global placement, while the scan
  outputs are still tied low, so the stitched chains drove the pins straight
  from a flop. The stitching script now adds a BUFx4 at each such pin.
- The shift SDC gave the beat inputs a minimum input delay of 0, while the flow
  repairs hold against the functional 20 ps. Those inputs come from rank A in
  both modes, so the shift SDC now keeps the 20 ps.
- The tile bench expected ``scan_out`` to read 0, which holds for the RTL only.
  That check was removed. The chains are checked by the scan shift simulation.
- The scan flops are 5.3% larger than the plain ones, which took the placed
  utilization to 57.1%. ``CORE_UTILIZATION`` is now 51.3, so the scanned tile
  places at 54.05%.

3 Results
---------

The second and third runs passed every check. The third, with ``--record``,
ended in ``SIGNOFF PASS mxu_tile`` and wrote runs/signoff.csv. Report lines::

    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
    drop/VDD  0.45114 % (at most 0.5), 3.16 mV at clkbuf_leaf_1_input_clk (24.354, 4.59)
    port_skew/func/SS/clk  0.016881 ns (at most 0.04717); 0 of 1675 port registers over
    figures: cell_area_um2=2772.6 wire_length_um=76638 power_mw=9.7168 setup_slack_ns=0.023283 hold_slack_ns=0.011453

The flow's own figures by stage are below (slow setup, fast hold with the
15 ps margin).

=============  ========  =======  =========  ===========  =========  ========
Stage          WNS (ps)  TNS      Hold (ps)  Instances    Area um2   Overflow
=============  ========  =======  =========  ===========  =========  ========
Placement      -5.7      -5.7     -8.5       20526        2583
Clock tree     -12.3     -37.3    -257       20894        2680
Global route   +0.04     0        +15.0      22452        2794       0
Final          +23.3     0        +8.7
Sign-off       +23.3     0        +11.5                   2773
=============  ========  =======  =========  ===========  =========  ========

Detailed routing ended with 0 violations after 6 iterations (5,525 at the
first). Hold repair inserted 1,498 buffers after the tree and 60 at global
route. The placed floorplan check passed (54.05%, die 85.767 x 57.541 um,
aspect 1.491, 0% SLVT, 2 chains of 837 and 838 flops).

.. image:: 005-tile-routed.png

4 Not checked
-------------

The scan chains were not yet flushed in simulation, and flat timing with the
top was not run. Antennas are not judged on ASAP7.
