C0: A0's released layout timed at 6.25 ns
=========================================

Before any change for the C0 stepping, the layout of release 1.0 (A0's
final DEF of run record 15) was timed by the sign-off's slack check under
C0's configuration, whose constraints give the core clock 6.25 ns and the
BIST ports half of it::

    signoff run signoff/cov_raster_c0.toml --only slack -D layout=build/pnr/final

Parasitics were extracted afresh, clocks propagated, at every corner and in
both modes. Of the 39 items, 37 passed. The two misses are both at the slow
corner in the functional mode::

    fail recovery/func/slow_1p08V_125C: -0.1253 ns (at least 0), u_reset_sync.second_q$_DFF_PN0_/Q to
        g_lane[1].u_lane.g_buffer[0].g_half[0].u_rmw.older_data[20]$_DFF_PN0_/RESET_B; 8 of 8704 endpoints miss, by 0.7791 ns in all
    fail setup/func/slow_1p08V_125C: -0.60912 ns (at least 0), u_bist.sel_d2[3]$_DFF_PN0_/Q to
        u_bist.bist_rdata[28]$_DFFE_PN0P_/D; 488 of 18420 endpoints miss, by 70.09 ns in all
    figures: period_ns=6.25 setup_slack_ns=-0.60912 hold_slack_ns=0.0804

Hold at the fast corner (+0.080 ns) and the shift mode do not depend on
the core period and stay as released.

Path classes
------------

``scripts/path_classes.py`` sorts the run's endpoint slacks
(``timing/func/slow_1p08V_125C/sta.tsv``) by the start and end of their
paths. Endpoints under 0.3 ns of slack are counted with the failing ones,
so that the classes that placement alone will not close show.

.. list-table::
   :header-rows: 1

   * - Class
     - Failing
     - Under 0.3 ns
     - Worst slack (ns)
     - Worst path
   * - BIST read select
     - 18
     - 27
     - -0.609
     - ``u_bist.sel_d2[3]`` to ``u_bist.bist_rdata[28]``
   * - ``cov_tready`` to the egress
     - 279
     - 312
     - -0.452
     - ``cov_tready`` to ``u_egress.cov_tdata[23]``
   * - Resolve
     - 28
     - 63
     - -0.465
     - ``u_resolve.res_bank`` to ``u_rmw.s2_from_older`` of lane 0, buffer 1, half 1
   * - Walker
     - 30
     - 160
     - -0.321
     - ``u_walker.q_head[1]`` to ``u_walker.seq_data[13]``
   * - Left-cover row select
     - 132
     - 771
     - -0.233
     - ``u_left_cover.change_row[2]`` to ``g_bank[0].g_row[5].count_q[82]``
   * - Counter loop
     - 1
     - 5
     - -0.150
     - ``u_rmw.s2_from_write`` to ``u_rmw.write_data[15]`` of lane 0, buffer 1, half 0
   * - Reset recovery
     - 8
     - 29
     - -0.125
     - ``u_reset_sync.second_q`` to ``u_rmw.older_data[20]`` of lane 1, buffer 0, half 0
   * - Paths into the macro pins
     - 0
     - 1
     - +0.269
     - ``u_resolve.res_read`` to ``A_ADDR[5]`` of lane 1, buffer 0, half 1
   * - East output ports
     - 0
     - 9
     - +0.105
     - ``u_egress.cov_tdata[24]`` to ``cov_tdata[24]``
   * - Saturation flag
     - not in A0's layout
     -
     -
     -

Findings
--------

The classes and their worst slacks are those of the plan's table, less
1.268 ns. Two were not in that table:

- Reset recovery. The synchronized reset reaches 8,704 reset pins through
  a chain of about 30 buffers that repair strung from the synchronizer
  (4.8 ns from its clock to the last buffer at the slow corner). At
  7.518 ns it had 1.14 ns to spare. It is a fan-out class, so the second
  stage of the synchronizer is duplicated, each copy driving a part of the
  block, and no release moves by a cycle.
- The east output ports. ``cov_tdata`` leaves the output register with
  only 0.105 ns to spare against its 3.8 ns output delay, because the
  egress sits 1,184 um from the east pins. It and the ``cov_tready`` class
  have one cause, and placing the output stage at the pins mends both.

The ``cov_tready`` class is the widest because ``cov_tready`` decides
whether a beat is pushed into the egress FIFO, so that it reaches the
write enables of all 272 FIFO data flops as well as the output register.
Nothing in this run was laid out anew: it shows where A0's placement, made
for 7.518 ns, stands at 6.25 ns, not what a layout for 6.25 ns reaches.
