Whole sign-off
==============

The whole sign-off ran once on the final layout of "Routing and the layout
sign-off" (final DEF and GDS, the synthesized netlist), on eight cores, in
58 minutes, of which the kit's DRC deck with its extra rules took 53.

::

    FAIL  crossings    1 of 2 items passed, 150 s
        fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.second_q (core_clk).
    FAIL  rtl          5 of 6 items passed, 849 s
        fail registers: 291 of 8489 registers' next states differ from the RTL: u_walker.g_lane[0].f_bank, u_walker.g_lane[0].f_dir, ...
    PASS  lvs          11 of 11 items passed, 920 s
    PASS  drc          3 of 3 items passed, 3193 s
    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for cov_raster: run once with --record, and commit it
    SIGNOFF FAIL cov_raster (not signed off): 27 passed; failed: rtl, crossings, record; not applicable: frozen, rebuilt, levels, faults

Every layout check passed: placement, grid, antenna, macros, electrical,
parasitics, corners, slack, clocks, routing, power, ir, lvs and drc. The
three failures have causes outside the layout:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Check
     - Finding
     - Cause
   * - crossings
     - ``rst_n`` reaches both stages of ``u_reset_sync`` with no listed scheme
     - The configuration has no ``[[crossing]]`` entry with the scheme ``reset`` for the planned synchronizer
   * - rtl
     - 291 registers differ from the RTL, all in ``u_walker`` (``f_*``, ``q_*``, ``seq_data``, ``mask_wdata``), and 77 of ``u_resolve.pop_even`` and ``pop_odd`` are undecided
     - ``equiv`` proves the final netlist equal to the synthesized one (6 of 6 items), so the difference lies between the RTL and synthesis
   * - record
     - No row of figures for the block yet
     - The figures had never been recorded. The 17 figures were then recorded from a run of the checks that give them (``--record``), and the record check has not been run again since

The configuration's working copy has since gained a ``[[crossing]]``
entry for the reset synchronizer and a ``[[retimed]]`` entry for
``u_walker.*``. With them, a run of the crossings and rtl checks alone on
the same layout passed both (3 of 28,203 compare points rest on 20,000
random cycles, all ``u_walker`` run counters):

::

    PASS  crossings    3 of 3 items passed, 39 s
    PASS  rtl          7 of 7 items passed, 197 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow / typical / fast, functional (ns)
     - +0.163 / +1.663 / +2.369
   * - Hold slack, slow / typical / fast, functional (ns)
     - +0.200 / +0.174 / +0.079
   * - Hold slack, slow / typical / fast, shift (ns)
     - +0.113 / +0.047 / +0.009
   * - Register skew, port-register skew (ps)
     - 159, 78
   * - Power at the workload (mW)
     - 75.3 (clock 13.8, macros 23.7)
   * - Static drop, worst rail
     - 1.03 mV on VDD (0.09%)
   * - DRC markers, LVS mismatches, router violations
     - 0, 0, 0
   * - Utilization, cells and macros over the core
     - 70.4%

The drop meets the specification's 3% by a wide margin with the grid as
planned, so no Metal5 straps were added over the cells. The DRC ran the
kit's main and extra rules, without the density rules, and treats the
macros as black boxes. Neither the kit's stricter antenna deck nor current
density on the supply wires was run.
