Routing and the layout sign-off
===============================

Detailed routing started from global-route run 5 of "Global route and the
middle gap" (4 tracks of overflow) and converged in five passes:

::

    [INFO DRT-0199]   Number of violations = 575.
    [INFO DRT-0199]   Number of violations = 110.
    [INFO DRT-0199]   Number of violations = 73.
    [INFO DRT-0199]   Number of violations = 39.
    [INFO DRT-0199]   Number of violations = 28.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0012] Found 109 antenna violations.
    [INFO GRT-0302] Inserted 108 jumpers for 109 nets.

One diode was added besides the jumpers. After the antenna repair and a second routing round the router found no
violation and no antenna fault. Fill cells (``sg13g2_fill_1`` to
``sg13g2_fill_8``, no decap) took 67,000 places. The final stage extracted
the parasitics, wrote the final DEF, netlist and SPEF, and merged the
macros' GDS from the kit into the block's GDS.

The layout checks of sign-off (slack, electrical, clocks, placement,
routing and antenna) then passed on the final DEF:

::

    PASS  placement    3 of 3 items passed, 17 s
    PASS  antenna      1 of 1 items passed, 74 s
    PASS  electrical   19 of 19 items passed, 122 s
    PASS  slack        39 of 39 items passed, 123 s
    PASS  clocks       10 of 10 items passed, 284 s
    PASS  routing      6 of 6 items passed, 332 s
    SIGNOFF PARTIAL cov_raster (not signed off): 6 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, final stage
     - Sign-off, slow
     - Sign-off, fast
   * - Worst setup, functional (ns)
     - +0.561 (both corners)
     - +0.163
     - +2.369
   * - Worst hold, functional (ns)
     - +0.067 (both corners)
     - +0.200
     - +0.079
   * - Worst hold, shift (ns)
     -
     - +0.113
     - +0.009
   * - Total negative slack (ns)
     - 0
     - 0
     - 0
   * - Mean register clock arrival (ns)
     -
     - 1.758
     - 0.755
   * - Register skew, port-register skew (ps)
     -
     - 159, 78
     -

The worst setup path at the slow corner runs inside the south-east channel,
to ``s2_from_oldest`` of a half-1, buffer-1 ``cov_rmw``. The worst hold in
the functional mode is at ``B_DIN`` of the counter macros at both corners.
The worst hold overall (+0.009 ns) is in the shift mode at the fast corner,
from ``scan_in[1]`` to the first flop of its chain. The constraints' flow
mode gives the scan inputs no input delay, so the flow's hold repair, with
its margin of 0.1 ns, never saw that path. It meets, with 9 ps to spare.
The sign-off's setup slack at the slow corner is 0.4 ns below the flow's,
because sign-off extracts at the slow corner with 1.12 times the nominal
capacitance and times each corner alone.

No ECO stage was needed: no timing check fails.
