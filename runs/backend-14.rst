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
in ``backend-13``. It rewired 37 nets; 24 of them had wires, which were
destroyed, 12 of those the landings of revision A that their spare outputs
left. 11 VIA12 went and 11 came, each inside a pin's M1. Its checks
(``revb-checks``) passed: the loop at 63.7 ps at SS with B's select, the
select's hold 20.6 ps at FF, the flag's setup 279.9 ps at SS and hold
30.3 ps at FF.

Top
---

The top was placed on the partitions' views of this run. Its tree stage
added 664 hold buffers and left setup at SS -0.6 ps. Its global route left
24,189 overflows after repair (23,697 in ``backend-13``), 21,576 of them on
M6, with setup at SS -152.9 ps and hold at FF -68.8 ps on the global
route's estimates. The detailed route took 91 minutes on fourteen threads
for forty passes::

    violations after each pass: 26952 3518 2103 207 128 91 84 83 82 82
      82 63 63 63 63 63 109 80 70 69 69 66 66 122 80 67 67 63 114 91 75
      74 69 66 66 ...
    route: 66 violations after detailed route

The ECO read SS setup -146.9 ps, SS hold -11.4 ps and FF hold -48.6 ps on
the extracted wires before any swap, held 426 cells of hold paths out of
its setup swaps, made 333 swaps, and left 64 of 91 endpoints under its hold
margin.

.. list-table:: Sign-off runs of the tops
   :header-rows: 1

   * - Figure
     - ``erj``, ``backend-14``
     - ``erj``, ``backend-13``
     - ``erj``, ``backend-11``
   * - verdict
     - SIGNOFF FAIL, 20 passed; DRC failed only on its pending row, which
       had nothing left to cover; routing, IR, LVS, slack, clocks,
       electrical and levels open
     - SIGNOFF OPEN, 20 passed
     - SIGNOFF OPEN
   * - setup at SS (ps)
     - -80.4 (68), ``payload1_data[459]`` into lane 1
     - -66.8 (80)
     - -100.6 (64)
   * - output budget at SS (ps)
     - -151.5 at ``fetch3_valid``
     - -137.2
     - -145.4
   * - hold at FF (ps)
     - -49.1 (51), ``credit2_return`` to ``u_east2.lane_credit_return``
     - -49.8 (45)
     - -54.7 (55)
   * - hold at SS (ps)
     - -11.4 (2), two east stream scan paths into ``u_east2``; every path
       into and out of ``u_control_receiver.lane_control`` met
     - -4.0 (3), into ``u_control_receiver.lane_control``
     - -1.4 (1), an east stream scan path
   * - removal at SS, shift mode (ps)
     - -56.7
     - -39.7
     - -47.2
   * - slew pins over 320 ps at SS
     - 290, worst 537.6 ps at ``_4831_/Y``
     - 281
     - 233
   * - route violations
     - 66
     - 96
     - 57
   * - LVS shorts
     - 52
     - 10
     - 4
   * - DRC
     - no marker in the judged rules on the deck's 434 windows
     - 9 markers
     - clean
   * - ``clk`` port registers' spread at SS (ps)
     - 117.1
     - 136.6
     - 141.0
   * - IR drop VDD / VSS
     - 1.78% / 1.69%
     - 1.78% / 1.69%
     - 1.77% / 1.68%

Of the 66 route violations, 52 are M6 shorts between the nets of
neighbouring area pins of the intake, on its rows at y = 263.2, 277.2,
291.1 and 305.0 um; 8 are M5 shorts of ``lane_header_data`` nets to the
obstruction at y = 305.2 um, and 4 more (M6 end-of-line keepouts, a V6 cut
spacing) lie on the same rows. LVS finds the 52 M6 shorts. Every one of
them lies under a pair of M7 straps (VSS and VDD, 0.544 um wide each, 1.216
um together, 10.8 um pitch) or within 0.21 um of its edge: 13 under one, 39
beside one, at x = 22.2 to 164.0 um. ``backend-13`` had 53 M5 shorts and 4
M6 shorts on these rows, and 33 violations at the gap between the lane
columns near the south edge, where this run has one, the M2 spacing to
``u_lane3`` (``runs/top-route-2.rst``). The M6 tracks that the floorplan now blocks near the pins' ends
took the M5 shorts from 53 to 8, and left each pin two M6 tracks; where a
pin lies under an M7 strap pair, its net cannot rise to M7 above the pin.

The top's worst SS hold paths, ``u_east2.stream_data[391]`` into the scan
input of ``u_east2.stream_data[385]`` and one more like it, read -11.4 ps
on the routed wires before the ECO, which left them there. The routed ECO
with buffers runs on the partitions alone, since on the top its reroute did
not leave its first pass in the time tried (``runs/routed-eco-full.rst``).

Revision B's top, revision A's top streamed with revision B's lanes, gave
SIGNOFF FAIL, 21 passed, with frozen and goals passing and DRC failing only
on its emptied pending row. Its figures are revision A's top's with revision
B's lane views: setup at SS -86.1 ps (81 endpoints), output budget
-144.3 ps, hold -49.1 ps at FF (38) and -11.4 ps at SS (2), removal
-56.7 ps, slew at 292 pins, 66 route violations, 52 LVS shorts, IR drop
1.78%, mutants 28 of 30 and 18 of 20 in control.

Project checks
--------------

Every project check of ``make signoff`` passed (``build/signoff/checks.txt``):

* ``compare-erj_lane`` and ``compare-erj``: all 38 compared layers the same
  in revision A and B, with 1,680,401 M1 shapes in each lane of both.
* ``flat-sta``: setup at SS -182.7 ps (TNS -30,242 ps) from
  ``payload1_data[405]`` into lane 1, and hold at FF -57.5 ps (TNS -551 ps)
  from ``credit2_return`` to ``u_east2.lane_credit_return``, both open under
  their pending rows.
* ``check-targets``: SLVT share 14.7%, 4.0% and 4.9% (lane, intake, top);
  the head-advance loop 64.3 ps; the partitions' registers within 23.9 ps
  of the top's, 26.4 ps between partitions; 288,550 placed cells, open under
  its pending row.
* ``scan-erj``: 74 chains, 61,801 flops over 1,776 cycles; the partitions'
  scan simulations, the four-state simulation, the floorplan check and the
  bad cases passed as well.

``make signoff`` ended at 17:12 with the sign-off gate failing on 4 of its
18 items: the verdicts of ``erj_lane``, ``erj_lane_revb``, ``erj`` and
``erj_revb``. The intake's verdict and release verdict and all twelve
project checks passed.
