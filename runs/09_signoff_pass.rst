Whole sign-off after the configuration changes
==============================================

The configuration gained a ``[[crossing]]`` entry for the reset
synchronizer and listed the walker's registers under ``[[retimed]]``, and
``runs/signoff.csv`` received the figures of the layout. The layout is that
of "Routing and the layout sign-off", unchanged; ``make final`` from a
fresh clone of commit fb68e0c rebuilt a final DEF identical byte for byte.
The whole sign-off then ran on seven cores in 55 minutes, of which the
kit's DRC deck with its extra rules took 45:

::

    PASS  crossings    3 of 3 items passed, 146 s
    PASS  rtl          7 of 7 items passed, 789 s
        note: not a full proof: 3 of 28203 compare points rest on 20000 random cycles
    PASS  lvs          11 of 11 items passed, 1019 s
    PASS  mutants      2 of 2 items passed, 1207 s
    PASS  drc          3 of 3 items passed, 2672 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cov_raster: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks passed on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make xcheck``
     - no control output unknown after reset
   * - ``make check-floorplan``
     - utilization 54.0%, outline, macros, pins, layers, density, 8 chains of 1,087
   * - ``make check-spares``
     - 3.81% of cell area, farthest cell centre 68.8 um from a group
   * - ``make scan-sim`` on the final netlist
     - 8 chains, 2,175 bits each, no mismatch; every SRAM memory enable low
   * - ``make em-check``
     - worst ratio 0.188 of the DC limit (Metal1 rail)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow / fast, functional (ns)
     - +0.163 / +2.369
   * - Hold slack, slow / fast, functional (ns)
     - +0.200 / +0.079
   * - Hold slack, fast, shift (ns)
     - +0.009
   * - Register skew, port-register skew (ps)
     - 159, 78
   * - Power at the workload, static drop
     - 75.3 mW, 1.03 mV (0.09%)
   * - Cells placed, cell area
     - 47,802, 918,484 um2
   * - Coverage of lines and branches, mutants caught
     - 100%, 100%; 29 of 30, 18 of 20

``make signoff`` then ran in a fresh clone of commit 6d5969f with an empty
build folder: it rebuilt the block from synthesis to GDS, ran the whole
sign-off and the own checks, and ended with exit 0 after 50 minutes:

::

    SIGNOFF PASS cov_raster: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  xcheck
    PASS  check-floorplan
    PASS  check-spares
    PASS  scan-sim
    PASS  em-check

The lock check is not applicable there only because the clone has no
locked copy beside it to compare with.

Left unchecked by this run: the kit's stricter antenna deck, the density
rules after metal fill (the block has no fill of its own), and timing of
the capture cycle in scan mode, which the functional mode covers only in
part. The hold margin of the shift mode at the fast corner is 9 ps, because
the flow's constraints give ``scan_in`` no minimum input delay, so the
flow's hold repair never saw that path.
