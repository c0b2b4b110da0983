routed-eco: sizing, buffers and hold repair on the routed lane, with the touched nets routed again
==================================================================================================

The routed ECO of ``backend-9`` swapped Vt alone, since every earlier try to
route after a repair had failed. This run makes the stage a real ECO on
``backend-9``'s routed lane, on commit ``118e933`` with the scripts of this
change. The scripts are kept on the branch ``routed-eco`` (commit ``f52dcde``)
and were not merged: with the router's violations below, the release run
``backend-10`` kept the Vt swaps alone.

Cause and fix
-------------

Three traps stood in the way. With the global router's stored guides in the
database, its callbacks crashed on the first Vt swap (``addDirtyNet``), and in
its incremental mode ``repair_timing`` found routes to only some pins of a net
(``RSZ-0074``). Extraction rewrites the wires in memory and drops the router's
patches, so a session that extracts cannot write the routed database. And the
detailed router, once it met nets that kept their wires, stopped on a scan
enable pin that no repair had touched::

    [ERROR DRT-1231] Pin u_store.g_bank\[1\].u_queue.g_slot\[0\].data\[219\]$_DFF_P_/SE does not have access point

That pin's net, ``net5750``, still had its wire from the main route. The
revision B trial had stopped the same way on scan enable pins.

The stage now runs in three sessions. ``flow/route_extract.tcl`` extracts the
routed lane and writes its SPEF. ``flow/route_eco.tcl`` clears every net's
guides, reads that SPEF into both corners, runs ``repair_design``,
``repair_timing -setup`` and ``repair_timing -hold`` outside the router's
incremental mode, and legalizes with every cell that kept its footprint
locked. It then destroys the wires of each net whose pins changed or whose
cells were added, resized or moved, and of every scan enable net, and writes
``5_2_eco_place.odb``. ``flow/route_eco_detail.tcl`` runs under the route
lock on twelve threads: a fresh ``global_route`` gives guides only to the nets
without wires, ``detailed_route`` takes the others as routed and routes the
rest, and the session writes ``5_2_route_eco.odb`` before it extracts and
reports. A kept net that still stops the router gives up its wire and the
route starts again, and after three such stops every signal wire is given up.
``flow/eco_apply.tcl`` is gone, since no swap list is carried over any more.

Repair
------

The repair session took 3.5 minutes at 2.6 GB on six threads, and two runs
gave the same cells::

    [INFO RSZ-0038] Inserted 537 buffers in 481 nets.
    [INFO RSZ-0051] Resized 467 instances: 138 up, 0 up match, 0 down, 329 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 195 hold buffers.
    eco: 758 cells added, 166 resized, 33 moved, 302 swapped to another Vt
    eco: 2429 nets to route again, 553 of them for scan enable alone

Legalization moved only the 957 new and resized cells, by 10.3 um at most.
Of the lane's 53,328 nets, 51,639 kept their wires.

Route
-----

The detail session took the route lock at 14:42 and ran 27 minutes, 24 of
them in the detailed router, at a peak of 28.0 GB on twelve threads. It
needed no restart, and 34 of the 51,639 kept nets were changed by the
router's repairs::

    eco: 2430 nets to route, 51639 keep their wires
    [INFO DRT-0199]   Number of violations = 41811.
    [INFO DRT-0199]   Number of violations = 3643.
    [INFO DRT-0199]   Number of violations = 577.
    eco: 577 violations after the detailed route, 0 restarts
    eco: 34 of 51639 kept nets changed by the router

Of the 577 violations, 382 are shorts, 103 end-of-line keep-outs and 46 metal
spacing, many of them between new nets and clock gate outputs.

Figures
-------

Before is ``backend-9``'s routed lane on this run's own extraction. Sign-off
is ``backend-9``'s final lane after the Vt swaps of that run. The last column
is this run's routed database, extracted by the stage and timed again in a
separate session, which gave the same slack.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, extracted
     - Sign-off, ``backend-9``
     - Repaired, before routing
     - ``routed-eco``, routed and extracted
   * - SS setup WNS / TNS (ps)
     - -315.1 / -94,084.8
     - -173.4
     - -69.9 / -686.4
     - -260.7 / -30,878.5
   * - SS failing setup endpoints
     - 1,093
     - 554
     -
     - 683
   * - FF hold WNS / TNS (ps)
     - -16.5 / -366.9
     - -16.5
     - +2.0 / 0.0
     - +0.2 / 0.0
   * - FF failing hold endpoints
     - 115
     - 26
     -
     - 0
   * - slew pins over 320 ps at SS
     - 1,223
     - 1,153
     -
     - 30
   * - detailed route violations
     - 43
     - 43
     -
     - 577

The repaired column times new and changed nets on estimates from placement
and every other net on the extracted wires.

Hold and slew close on the routed wires, but setup does not. The worst path
still runs from the cell buffer's ``source_bank`` to the splicer's
``coarse_data``, and on it the new repair buffer ``wire9671`` drives
``_56057_/B`` at 445 ps of slew, where the OA211 takes 350 ps. The estimate
from placement had kept that net well inside the limit.

Not run or not checked
----------------------

The first session that routed in one piece with the repairs stopped on
``DRT-1231`` after 1 minute 16 seconds of the first iteration, on the kept
wire of ``net5750``. A second try, with the scan enable nets given up, was
stopped after 8 minutes at 27.8 GB to keep memory for the release run's
sign-off runs, which held 20 GB. The run recorded here is the third.

* The 577 violations against the main route's 43 leave the database unfit
  for sign-off as it stands. More router iterations or fewer nets laid over
  kept wires were not tried.
* Why the routed setup is 191 ps worse than the repair's estimate was not
  found beyond the one net above. A second repair round on the routed
  extraction, which would see it, was not run.
* The restart loop of ``flow/route_eco_detail.tcl`` never ran, since no stop
  came once the scan enable nets were given up.
* Sign-off, the finish stage, the intake and ``make`` from empty folders did
  not run on this stage.
