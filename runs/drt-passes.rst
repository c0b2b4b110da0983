drt-passes: the lane's detailed route to the router's own end
=============================================================

Every level's detailed route stopped after ten passes
(``-droute_end_iter 9``), and what was left stood in ``signoff/pending``.
On the lane that was 20 violations, 12 on M4 at the west RAM column's pin
edge and 8 beside the power stripe at x = 43 to 44 um, which also gave its
5 LVS shorts and 2 M4.AUX.3 markers. The last passes of ``backend-13`` took
50 and 26 seconds and still halved the count (40, then 20).

Here ``flow/route.tcl`` ran on ``backend-13``'s global route of the lane
(``5_1_global_route.odb``) on the same twelve threads with
``ROUTE_END_ITER`` at 63, then the Vt-swap ECO, fill and GDS, and sign-off's
routing, DRC, LVS, parasitics, slack and electrical checks
(``signoff run signoff/erj_lane.toml --only ...``).

Violations after each pass::

    passes 1-10   35483 11567 10224 1751 676 309 178 99 40 20
    passes 11-25  16 16 13 13 13 7 7 7 7 7 7 7 7 7 7
    passes 26-34  7 3 3 2 2 2 2 2 2 0
    [INFO DRT-0267] cpu time = 06:45:25, elapsed time = 00:59:53, memory = 22786.91 (MB), peak = 27924.29 (MB)
    route: 0 violations after detailed route

The first ten passes repeated ``backend-13``'s counts exactly. The route
took 60 minutes against 50, while other jobs shared the machine.

.. list-table::
   :header-rows: 1

   * - Lane, sign-off
     - ``backend-13`` (ten passes)
     - Here (34 passes)
   * - route violations
     - 20
     - 0
   * - LVS shorts
     - 5
     - 0
   * - DRC markers beyond a stock block's
     - 2 (M4.AUX.3)
     - 0
   * - setup at SS
     - -19.2 ps (16 endpoints)
     - -19.2 ps (18)
   * - hold at FF
     - -2.4 ps (2)
     - -2.4 ps (2)
   * - pins over 320 ps of slew at SS
     - 46
     - 46

The routing, DRC and LVS checks now fail only on their pending rows, which
have nothing left to cover. Every level's route now runs to 64 passes and
stops when none is left.

Not run: the intake and the top with the new setting, and the other
sign-off checks of the lane. The DRC deck ran on 80 of the lane's 396
windows, as in every sign-off run.
