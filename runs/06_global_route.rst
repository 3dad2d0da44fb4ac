Global route and the middle gap
===============================

The first global route, with the capacity cuts of 0.65 on Metal2, 0.5 on
Metal3 and 0.15 on Metal4 and Metal5, ended with overflow:

::

    Metal2          143152         70883           49.52%             0 /  6 / 2276
    Metal3          264001        118773           44.99%             3 /  0 / 27
    Metal4          343317        131193           38.21%             0 /  2 / 677
    Metal5          601237        163978           27.27%             1 /  0 /  2
    Total          1351707        484827           35.87%             4 /  8 / 2982

The router named the gcells at (1051, 979) to (1080, 1008) um, in the north
half of the middle gap, as the tightest, at 110% of what detailed routing
can fill.

Of 1,141 congested edges in the report, 1,066 were vertical, and nearly all
lay in the middle gap (x 971 to 1136) beside the inner macro rows, at y 880
to 1060 and 200 to 385. Metal1 to Metal4 are closed over the macros, so all
vertical traffic between the band and the rows passes the two strips and
this gap. Of the 721 nets on the edges of the north gap, 64 were the
egress FIFO, which the placer put in the north half of the gap, 30 the
write-side BIST data and 19 the counter read registers toward resolve. The
gap's cell density is 0.50, so pin access there leaves more of Metal2 free
than the cut of 0.65 assumes.

.. list-table::
   :header-rows: 1

   * - Run
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Overflow (tracks)
     - Setup, flow (ns)
     - Hold, flow (ns)
   * - 1
     - 0.65
     - 0.50
     - 0.15
     - 0.15
     - 2,982
     - +0.73
     - +0.10
   * - 2, and 0.3 more on Metal2 in the gap
     - 0.65
     - 0.50
     - 0.15
     - 0.15
     - 4,980
     -
     -
   * - 3
     - 0.50
     - 0.50
     - 0.05
     - 0.15
     - 374
     -
     -
   * - 4
     - 0.40
     - 0.50
     - 0.00
     - 0.15
     - 5
     -
     -
   * - 5
     - 0.35
     - 0.50
     - 0.00
     - 0.15
     - 4
     - +0.69
     - +0.10

Run 2 showed that a region adjustment only cuts capacity further, so the
gap cannot be given more than the rest of the block. Runs 3 to 5 lower the
cuts of the two vertical layers everywhere. Run 5 left 4 tracks of overflow
on 4 edges of the north gap, none of them short of real tracks, and 0.9%
of the die above what detailed routing can fill:

::

    Metal2          260611         78496           30.12%             0 /  1 /  3
    Metal3          264001        116992           44.31%             1 /  0 /  1
    Metal4          429094        124203           28.95%             0 /  0 /  0
    Metal5          601237        163332           27.17%             0 /  0 /  0
    Total          1554943        483023           31.06%             1 /  1 /  4

Detailed routing was started from run 5 with that overflow, and cleared it
(see "Routing and the layout sign-off"). The global route is therefore not
free of overflow. Moving the egress out of the gap, toward the east pins,
would remove its cause, and was not tried.
