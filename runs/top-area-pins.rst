top-area-pins: M7 straps over the intake's area pins
====================================================

Run ``backend-14`` (record ``runs/backend-14.rst``) left 52 M6 shorts
between the nets of neighbouring area pins of the intake, on its rows at
y = 263.2, 277.2, 291.1 and 305.0 um, and LVS found each of them. All 52
lie under a pair of the top's M7 straps (VSS and VDD, 0.544 um wide each,
10.8 um pitch) or within 0.21 um of one: 13 under a pair, 39 beside one.
An area pin is reached by a VIA56 from an M6 track that crosses it, and its
net then rises to M7 for its way out. Under a pair of M7 straps it cannot
rise there, so its M6 runs along the row to the pair's edge, past the pins
beside it, where the floorplan's M6 track blockage (``runs/top-route-2.rst``)
leaves each pin two tracks.

Trial
-----

The intake's 3,036 area-pin nets were routed alone from ``backend-14``'s
global route of the top (``5_1_global_route.odb``, every other net removed,
its guides kept) by ``detailed_route`` with four passes, on three threads,
twice at once beside ``backend-14``'s sign-off runs: once as the floorplan
left the straps, and once with every M7 strap and its V6 and V7 vias cut
back over each row of area pins by the 1 um that the floorplan already
keeps for its M6 straps. The script is not in the repository; the
floorplan's mend below does the same cut.

.. list-table:: Area-pin nets alone, violations after each pass
   :header-rows: 1

   * - Straps
     - Passes 1 to 4
     - Left after pass 4
   * - as in ``backend-14``
     - 4,611, 442, 206, 94
     - 28 M6 shorts (27 of them between signal nets under or within
       0.25 um of an M7 strap pair), 28 M7 spacings, 18 M6 end-of-line
       keepouts, 16 M7 shorts, 4 V6 cut spacings
   * - M7 cut back over the rows
     - 4,009, 168, 58, 5
     - 3 V6 cut spacings, 1 M7 spacing, 1 V3 cut spacing

Mend
----

``flow/erj/floorplan.tcl`` now cuts the M7 straps back over each row of
area pins, with the vias that touch M7 there, and removes a piece of strap
between two rows that no via joins. On ``backend-14``'s synthesized top and
partition views, the floorplan stage alone (four threads) gave::

    floorplan: 6 rows of area pins, 6 M6 straps cut back over them
    floorplan: 32 M7 straps cut back over the rows of area pins, 1 pieces without a via removed
    floorplan: 4 M6 tracks blocked along rows of area pins
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

A first version that kept every piece stopped the stage with ``PSM-0069``
on a VSS piece at x = 11.5 um, y = 250.5 to 262.2 um, which is why such
pieces go.

Not run
-------

No placement, route or sign-off has run with this floorplan. The trial
routed the area-pin nets alone, so the whole top's route and its
violations elsewhere, its IR drop with the shorter M7 straps, and its
timing were not measured.
