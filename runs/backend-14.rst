backend-14: every level of revisions A and B, with the routed ECO in the partitions
====================================================================================

This run built every level of revisions A and B by ``make signoff`` in a
clean clone of the repository (``/var/cache/erj-rel14``), on six threads a
stage, twelve for the partitions' detailed routes and fourteen for the top's,
with the machine's route lock (``ROUTE_LOCK=/var/cache/erj-route.lock``)
shared with other jobs. Its flow is that of commit ``21fbbdb``, and its RTL
and constraints are those of ``backend-13``.

The clone did not run at one commit from start to end. The Makefile's
stamps hold the hash of each stage's inputs, so a stage reruns when an input
changes and is kept when none does. The run was started, stopped and
started again in the same folder as follows:

* 07:08 at commit ``4545721``: synthesis, floorplan and placement of the
  partitions.
* 07:20 at commit ``c6ec604`` (the tree stage's mirroring in a session of
  its own, ``runs/cts-repeat.rst``): the partitions' tree stages and global
  routes. Stopped at 08:03 before their detailed routes.
* 10:24 at commit ``b0d9384`` (the detailed route's 64 passes, the ECO's
  hold guard, the landings, the top's M6 blockage): the partitions' detailed
  routes, ECOs, final stages and views, revision B's stage and the top's
  floorplan. Stopped at 12:00 by the end of a working session.
* 12:07 at commit ``21fbbdb``, which puts the routed ECO of
  ``runs/routed-eco-full.rst`` into the flow for the partitions: every
  stage from the partitions' ``5_2_route_eco`` on, the partitions' views,
  revision B's stage, the top from its floorplan, and every sign-off run.

For every kept stage, the inputs that its stamp hashes are the same at
``21fbbdb`` as at the commit that made it, so the result is the one that a
run from an empty folder at ``21fbbdb`` would give if the tools repeat on
the same inputs and thread count. That was not shown by a second run here.

Partitions
----------

The routed ECO (``flow/route_extract.tcl``, ``flow/route_repair.tcl``,
``flow/route_eco_detail.tcl``, then the Vt round of ``flow/route_eco.tcl``
on the rerouted database) ran on both partitions:

.. list-table::
   :header-rows: 1

   * - Step
     - ``erj_lane``
     - ``erj_intake``
   * - routed, extracted (SS setup / FF hold, ps)
     - -105.8 / -2.4
     - -16.7 / +2.5
   * - repair
     - 42 buffers in 32 nets, 3 hold buffers, 2 resized, 436 Vt swaps;
       92 nets to route again
     - 1 buffer, 34 Vt swaps; 2 nets to route again
   * - detailed route of the changed nets (time, violations after each pass)
     - 41 minutes: 1907, 268, 211, 31, 21, 7, 7, 0
     - 16 minutes, after one restart on ``DRT-1231`` (a scan input of the
       queue without an access point, whose net's wires were taken off):
       148, 3, 0
   * - rerouted, extracted (SS setup / FF hold, ps)
     - -73.7 / +2.6
     - -31.7 / +2.5
   * - Vt round on the rerouted wires
     - 1,580 swaps; SS setup -20.1 ps, FF hold +2.6 ps
     - 10 swaps; SS setup +3.4 ps, FF hold +2.5 ps

The lane's repair read the same figures as on ``backend-13``'s lane in
``runs/routed-eco-full.rst``, and its reroute and Vt round gave the same
slack.

.. list-table:: Sign-off runs of the partitions
   :header-rows: 1

   * - Figure
     - ``erj_lane``
     - ``erj_intake``
     - ``erj_lane_revb``
   * - verdict
     - SIGNOFF FAIL, 22 passed; routing, DRC and LVS failed only on their
       pending rows, which had nothing left to cover; slack and electrical
       open
     - SIGNOFF PASS, 26 passed; its release run SIGNOFF PASS, 27 passed
     - SIGNOFF FAIL, 24 passed; routing, DRC and LVS as in the lane;
       frozen and goals pass
   * - setup at SS
     - -20.1 ps, 5 of 24,423 endpoints, TNS -34.6 ps
     - +3.4 ps
     - -20.1 ps, 5 of 24,424
   * - hold, worst of every mode and corner
     - +2.6 ps at FF
     - +2.5 ps at FF
     - +2.4 ps at FF
   * - pins over 320 ps of slew at SS
     - 13, worst 349.3 ps at ``_47357_/A2``
     - 0
     - 13, as in A
   * - route violations, LVS shorts, DRC markers
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - placed cells
     - 53,627
     - 47,699
     - 53,627
   * - IR drop
     - 0.50%
     - 0.26%
     - 0.50%
   * - mutants
     - 27 of 30, 20 of 20 in control
     - 28 of 30, 17 of 20 in control
     - 28 of 30, 20 of 20 in control

Revision B's stage took 1 spare cell for the select and 12 for the flag, as
in ``backend-13``. It rewired 37 nets, 12 of them landings of revision A
that their spare outputs left; 11 VIA12 went and 11 came, each inside a
pin's M1.

Top
---

The top was placed on the partitions' views of this run. Its tree stage
added 664 hold buffers and left setup at SS -0.6 ps; its global route left
24,189 overflows after repair (23,697 in ``backend-13``), 21,576 of them on
M6, with setup at SS -152.9 ps and hold at FF -68.8 ps on the global
route's estimates. Its detailed route, ECO, final stage and sign-off runs,
revision B's top and the project's checks were still running when this
part of the record was written.
