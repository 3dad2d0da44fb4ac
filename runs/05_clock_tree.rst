Clock tree with an early SRAM branch
====================================

The flow's stock tree (``CTS_CLUSTER_SIZE = 8``, ``CTS_BUF_DISTANCE = 100``,
no skew bound) put the macros on the register tree and spent skew on data
paths. It had 31 levels and 2,485 buffers, with latencies from 1.55 to
2.72 ns and 1.17 ns of skew at the slow corner:

::

    [INFO CTS-0010]  Clock net "clk" has 8620 sinks.
    [INFO CTS-0018]     Created 2485 clock buffers.
    [INFO CTS-0017]     Max level of the clock tree: 31.

The macro clock pins then arrived with the registers, and hold into the
counter macros (about 1.0 ns on ``B_DIN`` at the slow corner) would have
been left to delay cells alone.

The tree is now built in two parts. Before the tree the 36 macro clock pins
move to a net of their own, the register tree is built on ``clk`` with a
skew bound of 150 ps, and after it a root buffer above the ``clk`` pin
drives a separate tree on the macro net. The stock tree was built on the
placement before the spare fix of "Spare reach", which differs only in the
places of the spare groups and the cells around them.

::

    [INFO CTS-0010]  Clock net "clk" has 8696 sinks.
    [INFO CTS-0018]     Created 1422 clock buffers.
    [INFO CTS-0017]     Max level of the clock tree: 11.
    [INFO CTS-0010]  Clock net "sram_clk" has 36 sinks.
    [INFO CTS-0018]     Created 26 clock buffers.
    [INFO CTS-0017]     Max level of the clock tree: 5.

The register tree's latency as built ran from 1.61 to 1.70 ns with 94 ps of
skew, and the macro branch's from 0.711 to 0.716 ns.

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock buffers
     - Register latency, slow (ns)
     - Skew as built (ps)
     - Macro lead, slow (ns)
     - Macro lead, fast (ns)
   * - stock
     - 2,485
     - 1.55 to 2.72
     - 1,165
     - none
     - none
   * - bounded, own macro branch
     - 1,448
     - 1.61 to 1.70
     - 94
     - 0.802
     - 0.356

The lead is the difference of the mean late arrivals at the register and
macro clock pins, with placement estimates (``make clock-report`` on the
tree stage). It is 0.809 ns at the slow corner and 0.348 ns at the fast
corner on the routed layout. The fast lead is a little under the 0.4 ns
that the review finding asked for. At the fast corner the macros need only
0.32 ns of hold on ``B_DIN``, and the worst macro input met hold there by
0.079 ns in the layout sign-off.

``make clock-report`` fails where the lead is under 0.7 ns at the slow
corner or 0.3 ns at the fast corner. On a scratch tree built on the same
placement with the macros left on the register tree it failed as it must:

::

    FAIL macro lead 0.046 ns at the slow corner, under 0.7 ns

On the placed layout, before any tree, it stops because ``clk`` still
drives 6,452 pins.

After the tree the constraints were read again and setup and hold repaired
at both corners with a hold margin of 0.1 ns. Before hold repair the worst
hold was -0.012 ns, on ``B_DIN[22]`` of a counter macro, and 182 endpoints
were short of the margin. 212 delay buffers closed them. Setup met with
+0.790 ns on placement estimates.

::

            0 |       0 |       0 |            0 |    +0.0% |  -0.012 |  -0.012 | g_lane\[1\].u_lane.g_buffer\[1\].g_half\[1\].u_rmw.u_sram.u_macro/B_DIN[22]
        final |       0 |     212 |            0 |    +0.1% |   0.100 |   0.000 | u_ingress.in_data\[14\]$_DFF_PN0_/D

The tree stage's latency report counts the macro pins with the registers
and so reads a spread of 1.44 ns (0.42 ns at a macro, 1.87 ns at the latest
register). The clock gates are reached about 0.8 ns before their
registers, and a skew report that counts the gates' enable paths reads
about 1.0 ns. The register skew that sign-off judges is given in the record
"Routing and the layout sign-off".
