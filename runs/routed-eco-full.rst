routed-eco-full: repair on the routed wires, then one detailed route of the whole block
=======================================================================================

Stage ``5_2_route_eco`` runs on each level's routed database ``5_route.odb``.
Until this run it only swapped Vt, so the misses that need a buffer or a new
size stayed. This run makes it a real ECO in three sessions and runs it on
copies of ``backend-13``'s routed databases (``erj``, ``erj_lane``,
``erj_intake``, with ``backend-13``'s partition views for the top), at commit
``833c897``:

* ``flow/route_extract.tcl`` extracts ``5_route.odb`` and writes its SPEF.
  Extraction drops the router's patches from the database in memory, so the
  repair reads the SPEF in a session that never extracts.
* ``flow/route_eco.tcl`` times every kept net on those extracted wires and
  every net that a repair changes on an estimate from placement. It swaps Vt
  for setup, then runs ``repair_design`` (slew and capacitance, ``scan_en``
  freed), ``repair_timing -setup`` with buffers and sizing, ``repair_timing
  -hold`` and ``repair_design`` again, legalizes with every cell that kept its
  footprint locked, destroys the wires of each net whose pins changed or
  moved, gives those nets guides and writes ``5_2_eco_place.odb``.
* ``flow/route_eco_detail.tcl`` runs ``detailed_route`` on the whole block
  under the route lock. Nets that kept their wires are taken as routed, and
  the router's first three passes route only the others. The session writes
  ``5_2_route_eco.odb``, then extracts it and writes the stage's reports from
  those wires. A kept net that stops the router with ``DRT-1231`` gives up its
  wires and the route starts again, at most three times.

``flow/eco_apply.tcl`` and the swap list are gone.

Cause
-----

The top's global route is congested (23,697 overflows), so
``flow/global_route.tcl`` repairs it on placement wires, and its misses show
only once it is routed. On ``5_route.odb``, extracted, the top misses hold at
FF by 61.1 ps and meets hold at SS by 0.1 ps. The Vt-only ECO of
``backend-13`` then swapped 316 cells to faster Vt for setup, among them the
hold buffer ``hold13651`` (to SLVT) on the ``top_reset`` paths into
``u_control_receiver.lane_control``, and so made the SS hold miss of -4.0 ps
that sign-off reports. Its hold swaps to
slower Vt took FF from -61.1 to -49.8 ps and could do no more without cells.

Repair
------

Three traps decided how the repair session works:

* On a routed block ``repair_timing`` sets the parasitics source to detailed
  routing and times a changed net on the global router's routes, which for
  nets with detailed wires reach only some pins::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_status_sender.snapshot\[46\]$_DFF_P_/QN' and net '_2497_' at grid (196935, 308655): found route to 1 pins, expected 2

  The repairs are therefore told that the block is unrouted, and changed nets
  are timed on estimates from placement. The extracted wires of every other
  net are read over those estimates.
* The incremental global router, asked for guides for the top's changed nets
  around the kept wires, sat in its maze rounds for 15 minutes at the default
  50 rounds and for over 7 minutes at 3 (``FastRouteCore::mazeRouteMSMD``),
  since the kept wires leave most of the top's gcells over capacity. With the
  789 nets of the final repair and three rounds it took 10.6 minutes and left
  32 nets without guides (``eco: 32 nets to route have no guides``). The
  lane's 328 nets took 83 s. Each net to route now gets one guide over its
  pins, two gcells wider, on every signal layer and on M1.
* ``repair_design`` with the 10% slew margin of earlier attempts changed 1,439
  of the top's nets. The repair now keeps no margin, since it works on the
  extracted wires themselves.

The repair session's own figures, with changed nets on estimates from
placement (``build/LEVEL/reports/route_eco_repair_*``)::

    erj         [INFO RSZ-0038] Inserted 242 buffers in 259 nets.
                [INFO RSZ-0032] Inserted 53 hold buffers.
                eco: 387 cells added, 23 resized, 165 swapped to another Vt
                eco: 789 nets changed, 789 nets to route again, of 33182 routed
    erj_lane    [INFO RSZ-0038] Inserted 42 buffers in 32 nets.
                [INFO RSZ-0032] Inserted 3 hold buffers.
                eco: 51 cells added, 2 resized, 435 swapped to another Vt
                eco: 92 nets changed, 92 nets to route again, of 55436 routed
    erj_intake  [INFO RSZ-0032] Inserted 1 hold buffers.
                eco: 1 cells added, 0 resized, 37 swapped to another Vt
                eco: 2 nets changed, 2 nets to route again, of 48707 routed

Each repair session took 2 to 5 minutes at 2.4 to 3.5 GB on four threads.
Legalization moved only new and resized cells, by 83 um at most on the top
(repair buffers over a partition move out to a channel).

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off, ``backend-13``
     - Routed, extracted
     - Repaired, before routing
   * - ``erj`` setup at SS (ps)
     - -66.8 (-126.2 in the flow's report)
     - -138.4
     - -54.3 (``spare_116_flop`` to ``spare_3_flop/SI``)
   * - ``erj`` hold at SS (ps)
     - -4.0, 3 endpoints
     - +0.1
     - +6.0
   * - ``erj`` hold at FF (ps)
     - -49.8, 45 endpoints
     - -61.1
     - +2.3
   * - ``erj`` slew pins over 320 ps at SS
     - 281
     - 281 in the flow's report
     - 18
   * - ``erj_lane`` setup at SS (ps)
     - -19.2, 16 endpoints
     - -105.8
     - +5.0
   * - ``erj_lane`` hold at FF (ps)
     - -2.4, 2 endpoints
     - -2.4
     - +3.0
   * - ``erj_lane`` slew pins over 320 ps at SS
     - 46
     - 46 in the flow's report
     - 0
   * - ``erj_intake`` setup at SS / hold at FF (ps)
     - +6.3 / +2.8
     - -22.0 / +2.8
     - +6.3 / +2.8

The routed column is this stage's session on ``5_route.odb`` before any
swap. Every hold path into and out of ``u_control_receiver.lane_control`` and
every spare flop's scan input meets hold in the repaired column at both
corners, since no endpoint is under +2.3 ps at FF or +6.0 ps at SS. The top's
output budget at ``fetch3_valid`` (-138.4 ps) went with the slew repair on its
repeater chain; the worst setup path left is the spare flops' scan chain from
``spare_116_flop``, whose clock arrives 388 ps after ``spare_3_flop``'s.

The estimates from placement understate the delay of the top's changed
nets, which run over the partitions. Timed in shift mode
(``constraints/erj_shift.sdc``) on the same parasitics, the repaired top
misses hold at FF by 66.8 ps from ``u_lane0/stream_data[93]`` to
``u_east0.stream_data[93]``, where the routed database missed by 11.0 ps. On
the routed wires ``repeater_3442`` took 83.3 ps and its wire 22.4 ps more;
after the repair, with two hold buffers on the net and its wires estimated,
the three cells take 55.1 ps and the wires nothing. The lane's view gives
``stream_data`` 48 ps less clock-to-output in shift mode, so func mode meets
the same path. The stage repairs func mode alone, like the stages before it,
and only the extraction after the detailed route can say whether shift mode
meets hold there. The lane in shift mode meets hold by 0.8 ps at FF and
0.9 ps at SS on the same estimates.

Route
-----

The detailed route of the changed nets has not been measured to its end.
Two tries on the top with the 10% repair (1,439 nets) were stopped in the
router's first pass, which met far more violations than the main route's
first pass on the same block::

    main route, 5_route.log      Completing 20% with 10293 violations.
                                 Completing 80% with 23875 violations.
    routed ECO, first try        Completing 20% with 23612 violations.
                                 Completing 80% with 84676 violations.
    routed ECO, kept nets' guides cleared
                                 Completing 20% with 23595 violations.
                                 Completing 60% with 63634 violations.

Clearing the kept nets' guides, which keeps the track assignment away from
them, left the counts as they were, so the violations come from the new nets
themselves. In the first three passes the router may not rip up a kept wire,
and on the congested top a changed net then crosses the kept wires. Whether
the later passes bring the top back to its 95 violations was not seen. The
second try reached 60% of its first pass in about 14 minutes on fourteen
threads, a fifth slower than the main route's first pass, and held 18.6 GB
when it was stopped.

Not run or not checked
----------------------

* The detailed route with the repair of commit ``833c897`` (789 nets on the
  top, 92 on the lane, 2 on the intake) did not start on any level: the
  machine's route lock was taken at 07:37 by a detailed route of 39 passes
  and had two more routes waiting ahead of this run until the run ended.
* So no ``5_2_route_eco.odb`` was written, and neither the finish stage nor
  the sign-off runs of the timing group (``signoff run signoff/erj.toml --only
  timing``) ran on this stage. The repaired figures above are the flow's own
  with estimates from placement on the changed nets, not extracted.
* The restart on ``DRT-1231`` has not run. The guides over the pins ignore
  the top's congested regions and its blockages over the partitions, where
  M1 to M4 and most of M5 are closed: 363 of the top's 789 guide boxes lie
  partly over a partition, and 57 are wider or taller than 100 um. How the
  router takes them was not seen.
* The repair sessions ran on four threads, where the Makefile gives that
  session six; the resizer's results were not compared at both counts.
* The lane and intake results do not yet feed the top, which was repaired on
  ``backend-13``'s partition views.

Lane route, after the run
-------------------------

Once the route lock was free, ``flow/route_eco_detail.tcl`` of commit
``fa2e30d`` ran on the repaired lane of this run (92 changed nets) on twelve
threads with ``ROUTE_END_ITER`` at 63::

    violations after each pass: 1930 279 223 42 27 12 12 11 6 (x15) 3 3 2 (x5) 0
    [INFO DRT-0267] cpu time = 02:03:40, elapsed time = 00:15:25, memory = 23097.61 (MB), peak = 28344.99 (MB)
    eco: 0 violations after detailed route, 0 nets without wires
    SS  setup wns   -73.7 tns  -20493.9   hold wns     9.0 tns       0.0
    FF  setup wns    66.0 tns       0.0   hold wns     2.9 tns       0.0

The lane routed clean in 15 minutes, and on its extracted wires it meets
hold at both corners and has 13 pins over 320 ps of slew (46 in
``backend-13``). Setup, +5.0 ps on the repair's estimates, reads -73.7 ps,
against -19.2 ps after ``backend-13``'s Vt swaps: the worst path runs from
``u_cell_buffer.source_bank`` through ``_57435_`` (AO21x1, 24.5 fF, 274 ps of
slew) to ``u_splicer.coarse_data[419]``, since the changed nets' routed
wires are longer than their estimates. A Vt-swap round on the rerouted,
extracted lane, as the flow's ECO does, was not run. Neither the finish
stage nor sign-off ran on this lane.

The flow's Vt-swap ECO (``flow/route_eco.tcl`` with the hold guard of
``eco-hold-guard``) then ran on that rerouted lane as its routed database,
on four threads, followed by fill and extraction and sign-off's
parasitics, slack and electrical checks::

    eco: 780 cells on hold paths under 10 ps keep their Vt for setup
    eco: 1533 cells swapped to another Vt
    SS  setup wns   -20.1 tns     -34.4   hold wns     9.0 tns       0.0
    fail setup/func/SS: -0.020085 ns (at least 0), u_cell_buffer.source_bank$_DFF_P_/QN to u_splicer.coarse_data[412]$_DFF_P_/D; 5 of 24423 endpoints miss
    fail slew/func/SS: 13 pins over; worst _47357_/A2 0.3493 ns (at most 0.32)
    figures: period_ns=0.943 setup_slack_ns=-0.020085 hold_slack_ns=0.002825

.. list-table::
   :header-rows: 1

   * - Lane, sign-off
     - ``backend-13``
     - Repair, reroute and Vt swaps
   * - setup at SS
     - -19.2 ps, 16 endpoints, TNS -64.2 ps
     - -20.1 ps, 5 endpoints, TNS -34.6 ps
   * - hold, every mode and corner
     - -2.4 ps at FF, 2 endpoints
     - +2.8 ps
   * - pins over 320 ps of slew at SS
     - 46
     - 13
   * - route violations
     - 20
     - 0 after the reroute

Not run on this lane: sign-off's routing, DRC and LVS, and the stage on the
top and intake.

The flow keeps the Vt-swap ECO, now with cells on hold paths held out of
its setup swaps (``flow/route_eco.tcl``). The three sessions of this run
stand at commit ``fa2e30d``, outside the build and CI, until their detailed
route has finished on every level.

Top route, a second try
-----------------------

The flow's ECO of commit ``21fbbdb`` (the three sessions above, with the
reroute writing ``5_2_rerouted.odb``) ran once more on a copy of
``backend-13``'s routed top with ``backend-13``'s partition views, on four
threads for the repair and eight for the detailed route. The repair gave the
figures above again (789 nets to route, SS setup -54.3 ps, FF hold +2.3 ps
on estimates). The detailed route's first pass read::

    Completing 20% with 10110 violations.
    Completing 50% with 21969 violations.
    Completing 60% with 25547 violations.
        elapsed time = 00:19:24, memory = 14930.27 (MB).

At 13:17, 24 minutes in and still in its first pass, the machine's memory
guard stopped it, since the release run ``backend-14`` beside it had left
less than 4 GB free. The main route's first pass on the same top took about
15 minutes on fourteen threads. The top's reroute was not tried again in
this run, and the flow gives the routed ECO to the partitions alone
(``ROUTED_ECO_LEVELS`` in the Makefile).
