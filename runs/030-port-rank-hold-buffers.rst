============================================================
030 Hold buffers on the port rank of release 1.3
============================================================

Release 1.3's top holds 6,593 hold buffers, of which the Specification,
section 1.1, counts 4,750 with the port rank, although the port budgets count
from the mean clock arrival. This run explains them from run 026's routed
database by reading timing reports only. No layout was changed and no
database was written. The sessions loaded the final database, each corner's
Liberty and the sign-off's extraction and functional SDC in the way that
the sign-off's own timing session of that corner does, one corner a session
at 2 threads. The fast session reported a worst hold slack of +6.428 ps,
the sign-off's +6.4 ps.

1 Count
-------

Every hold cell is a BUFx2_ASAP7_75t_R. Traced from port to register, the
4,750 sit on the D paths of the 771 port registers, five to seven a path,
on both sides of the input buffer.

================================  ============  =====================================
Inputs                            Hold buffers  Registers
================================  ============  =====================================
``wgt_valid``, ``wgt_data``       3,294         513 (1 with 5, 295 with 6, 217 with 7)
``feat_valid``, ``feat_data``     1,451         257 (91 with 5, 166 with 6)
``rst_n``                         5             1
AHB inputs, ``hresetn``           0
================================  ============  =====================================

All 4,750 were added by the hold repair after the clock tree (``4_cts.odb``
holds them, ``3_place.odb`` none). Its log starts at -73.763 ps at
``u_sequencer.port_wgt[51]`` and ends at +10.004 ps, on the placement
estimate with a 10 ps margin. Global route and the routed repair added none
of them.

2 Cause
-------

The SDC ties each input's delay to the clock pin of the register nearest the
mean arrival (``u_sequencer.drain_pipe[3]`` at the fast corner, mean
392.02 ps). A hold check launches the input at that pin's early arrival,
367.69 ps with the 0.95 derate over the whole tree, and captures at the port
register's late arrival, 409.4 to 424.9 ps with the 1.05 derate. Every path
report shows ``clock reconvergence pessimism 0.000``, so the shared trunk
gets no credit. Worst and typical paths at the fast corner read as
follows (ps).

=========================  ============  =======  =======  =====  =======  ============  ============
Endpoint                   Requirement   Capture  Launch   Need   Hold     Path without  Slack
                           (hold and     (late)   (early)         buffers  hold buffers  without them
                           uncertainty)
=========================  ============  =======  =======  =====  =======  ============  ============
``port_wgt[56]``, worst    12.3          424.7    367.7    69.3   7        14.3          -55.0
``port_feat[40]``          12.5          422.9    367.7    67.6   6        14.5          -53.1
``port_wgt[378]``          12.5          419.5    367.7    64.2   6        15.3          -48.9
``port_feat[167]``         12.4          416.8    367.7    61.5   5        14.1          -47.5
``core_rst_n``             12.4          414.0    367.7    58.7   5        13.5          -45.2
=========================  ============  =======  =======  =====  =======  ============  ============

The port registers stand -6.3 to +8.0 ps from the mean, so their place on
the tree sets only whether a path takes five, six or seven buffers. The
derate spread of about 48.5 ps sets the base need. The slow corner needs 73
to 87 ps, but a BUFx2 gives about 25 ps there against 12.5 ps at the fast
corner, so the fast corner sets the count. On the final layout 3,765 of the
4,750 are needed for the flow's 10 ps margin and 3,099 for 0 ps, so about
985 come from the estimate and the step of one buffer.

3 What an integrator can give
-----------------------------

A minimum input delay counted from the mean arrival at each corner frees
the buffers in sign-off when it reaches 60 ps for the features, 61 ps for
the weights and 49 ps for ``rst_n`` (the slow corner sets these). 40 ps
would free 3,965 of the 4,750. The figures subtract the buffers' own arc
delays from the routed paths and were not checked by a rebuild. The
Integration Notes, section 6.1, give them.

Not run: shift mode, a session with both corners loaded as the flow's
repair has them, and a trial that removes buffers and times again.
