top-route-2: the top's area-pin shorts and the lane-column gap at the die edges
==============================================================================

This run takes the top ``erj`` of ``backend-13`` (record
``runs/backend-13.rst``), whose detailed route left 95 violations after ten
passes against 57 in ``backend-11``, and looks for their layout causes in
the top's own scripts. It started from a copy of ``backend-13``'s top
folder and its partitions' views and GDS, at the flow of ``e3d4497``; the
partitions were not rebuilt. Stages ran on the Makefile's thread counts (six,
and fourteen for the detailed route) unless a trial below says otherwise.
One cause is mended and checked on a net subset; the other is understood,
and the trials aimed at it are not kept. No full detailed route of the
mended flow was run.

Area pins under the top's M5 blockage
-------------------------------------

53 of ``backend-13``'s violations were M5 shorts between the top's blockage
over the intake and a net at one of the intake's area pins, on the rows of
``header1_data``, ``header2_data``, ``header3_data`` and ``lane1_data``::

    violation type: Short
            srcs: obstruction:  net:lane_header_data\[887\]
            bbox = (131.2320, 304.9490) - (131.2560, 304.9610) on Layer M5

Each short is the M5 pad of a VIA56 (0.024 x 0.054 um) that sticks out 4 to
14 nm past the end of the 0.2 um pin. The top reaches an area pin from M6,
whose tracks lie 64 nm apart, so two or three of them cross each pin. The
router's pin access evidently does not weigh the top's blockage, since it
also offered the track nearest a pin end, where the pad leaves the pin. Whether a row has such a track depends on where
its pins fall on the top's M6 grid (offset 16 nm, pitch 64 nm):

.. list-table:: M6 tracks over each row of area pins, distance from the pin's south and north ends (nm)
   :header-rows: 1

   * - Row (y, um)
     - Tracks
     - Shorts in ``backend-13``
   * - ``header0_data`` (249.36)
     - 32/168, 96/104, 160/40
     - 0
   * - ``header1_data`` (263.29)
     - 59/141, 123/77, 187/13
     - 14, all at the north end
   * - ``header2_data`` (277.21)
     - 23/177, 87/113, 151/49
     - 13, all at the south end
   * - ``header3_data`` (291.14)
     - 51/149, 115/85, 179/21
     - 13, all at the north end
   * - ``lane1_data`` (305.06)
     - 15/185, 79/121, 143/57
     - 13, all at the south end
   * - ``lane3_data`` (318.99)
     - 42/158, 106/94, 170/30
     - 0

Every short lies on a row with a track less than 27 nm (half the pad's
length) from a pin end, at that end, and the two rows without one have none.
No single shift of the intake could clear all six rows, since their offsets
on the grid spread over 44 of the 64 nm.

The first attempt shortened each area pin in the top's copy of the views by
27 nm at both ends (``flow/route_view.py``) and opened the M5 blockage over
each whole pin, so that any via on the shortened pin kept its pad on the
drawn one. The router did not keep to the shortened pin: it still dropped a
VIA56 from the end track, now partly on the shortened pin, and the pads ending inside
the 24 nm windows broke spacing and end-of-line keepout to the windows'
edges. ``flow/erj/floorplan.tcl`` now leaves the blockage and the views as
they were and blocks, on M6, each track that crosses a row of area pins
less than half a VIA56 pad (27 nm, read from the via) from the pins' ends,
along the whole row. Every pin keeps two tracks. The floorplan log::

    floorplan: 6 rows of area pins, 6 M6 straps cut back over them
    floorplan: 4 M6 tracks blocked along rows of area pins

Both were checked by routing the intake's 2,048 area-pin nets on these four
rows alone (every other net removed from the global route database, the
guides kept, one pass of ``detailed_route``, about 12 minutes without the
lock):

.. list-table:: First detailed route pass on the area-pin nets alone
   :header-rows: 1

   * - Database
     - Violations
     - M5 violations against the blockage at the rows
   * - ``backend-13``
     - 3,045
     - 747 shorts
   * - shortened pins and windows
     - 4,093
     - 898 shorts, 798 end-of-line keepouts, 336 spacings, 124 end-of-line
       spacings
   * - M6 tracks blocked (``backend-13``'s database with the four
       blockages added)
     - 2,819
     - 15 shorts, and 5 M6 shorts at the new blockages

A first pass leaves many violations that later passes clear; ten passes on
the whole design left 53 of these shorts in ``backend-13``. The 15 left with
the blocked tracks are M5 stubs from a pin to the track just beyond its end,
where the two good tracks remain.

The gap between the lane columns at the die edges
-------------------------------------------------

33 of the other 42 violations of ``backend-13`` (15 M6 shorts, an M7
short, the cut short and spacings on V5 and V6, the M6 end-of-line
spacings), 7 of its 9 DRC markers and all its LVS shorts but the one
between ``lane_header_data[683]`` and ``[685]`` lie at x = 183 to 194 um,
y = 11 to 15 um, where the south lanes' corners face each other
across the 6.2 um gap between the lane columns. The rest lie over the
intake (4 M6 shorts between nets of neighbouring area pins, 4 M7 spacings
to its straps) and at one M3 spacing in the top region.

Lane 2's ``stream_data`` pins lie on its south edge at x = 101 to 184 um
and run to the east die edge, and lane 3's ``payload_data`` pins at
x = 193 to 275 um are fed from the west die edge, so both 512-bit buses cross
the gap. The same holds for lanes 0 and 1 at the north edge. Over the corner
stand a VDD and VSS pair of M6 straps (y = 11.3 to 12.1 um), the top's M5
VDD straps at x = 184.0 and 189.4 um and its M7 VDD strap at x = 185.0 um;
the DRC marker at (192.38, 11.43) um is the lower edge of that VSS strap
against ``repeater_net_2541``. The gap's rows are 1.9 um wide between their
end caps. Nothing there is out of the ordinary; the corner is simply where
about a thousand hops turn.

The repeater planner (``flow/erj/place_hook.tcl``) counts a channel under
``narrow_gap`` (8 um) that runs east-west as a strip and charges a site there
100 um more. The bands along the south and north die edges are 9.5 and
10.3 um tall, so they were not strips, and in ``backend-13`` they held 957
and 991 repeaters. Each hop between such a repeater and a lane pin at the
same edge runs along the edge and through the gap's end. The global route's
congestion report shows the two ends of the gap as the top's worst places,
for example::

    violation type: Horizontal congestion
            srcs: net:u_east2.lane_data\[219\] ... net:repeater_net_2531
            comment: capacity:23 usage:25 overflow:2
            bbox = (184.1100, 7.9800) - (184.6800, 8.5500) on Layer -

A trial set ``narrow_gap`` to 12 um, so that both bands count as strips. A
single global route iteration on the placed database (``global_route
-congestion_iterations 1`` with the flow's layer adjustments, a minute) took
the overflow from 108,045 to 37,068; the congested cells' overflow is summed
by region:

.. list-table:: One global route iteration after placement
   :header-rows: 1

   * - Placement
     - Total overflow
     - M6
     - South ends of the gap
     - North ends of the gap
   * - ``narrow_gap`` 8 um (area pins mended)
     - 108,045
     - 58,680
     - 19,058
     - 13,111
   * - ``narrow_gap`` 10 um (south band only)
     - 66,514
     - 43,902
     - 1,375
     - 20,038
   * - ``narrow_gap`` 12 um
     - 37,068
     - 33,755
     - 2,342
     - 1,007

The whole global route stage routes twice, since with overflow left it
repairs on placement wires and routes again (``flow/global_route.tcl``). On
the 12 um placement its first route was nearly clean at the gap, but the
repair undid it at the south end:

.. list-table:: Global route stage, the top
   :header-rows: 1

   * - Figure
     - ``backend-13``
     - ``narrow_gap`` 12 um
   * - overflow after the first route (M6)
     - 24,781 (22,506)
     - 21,242 (20,821)
   * - congested cells after the first route
     - 4,034
     - 1,590
   * - slew violations found on placement wires, buffers added
     - 1,573, 2,470
     - 2,743, 3,679
   * - overflow after repair and the second route (M6)
     - 23,697 (20,868)
     - 24,217 (20,346)
   * - congested cells after the second route, their overflow
     - 4,908, 7,300
     - 4,299, 7,925
   * - of that at the south ends of the gap, north ends, intake
     - 2,291, 1,519, 1,386
     - 4,877, 532, 974
   * - setup at SS after repair, global route wires (ps)
     - -168.7, TNS -13,470.7
     - -142.6, TNS -19,253.5
   * - hold at FF after repair (ps)
     - -44.7, TNS -12,730.9
     - -45.4, TNS -9,307.1

With the bands charged, the planner sends every site of the two south buses
within 100 um of the gap into the gap at the height where the bus's line
meets it, which is near the die edge: after placement 660 repeaters stood
within 40 um of the gap's south end, against 6 in ``backend-13``. The repair
on placement wires estimates wires with the kit's mean resistance, where the
planner and the tree stage use M6 and M7, so it found 2,743 slew violations;
its buffers and their legalization left 869 repeaters there, and the second
route found vertical overflow in the gap (580 against 4 in ``backend-13``).
The picture shows the congested cells, overflow by 2 um bin at one scale
(darkest at 10): ``backend-13`` after repair, the 12 um trial after its first
route and after repair, and trial B after repair.

.. image:: img/erj_grt_top_route_2.png

The 12 um trial, with the shortened pins and windows, went into the
detailed route, since only the router could judge the pins' mend and the
lock was free. Its passes left 29,952, 7,978, 6,246, 3,275, 2,868, 2,494,
2,327, 2,228, 2,191 and 2,133 violations (``backend-13``: 25,885, 4,010,
2,282, 267, 155, 125, 109, 107, 105 and 95), over half of them on M5, and it
was stopped after the tenth pass to free the lock. The subset route above
puts most of its M5 violations at the windows, so this route does not
separate the two changes; ``narrow_gap`` is back at 8 um on the global
route's evidence alone.

Two more trials on the 12 um placement were not kept either:

* Trial B ran the global route stage with the repair on placement wires
  estimated on M6 and M7, as the planner and the tree stage do. It found
  116 slew violations and added 207 buffers, and the second route kept the
  first one's picture: 22,797 overflows, 1,577 congested cells with 2,446
  overflow in them, 427 of it at the south ends of the gap. On the global
  route's wires, however, setup at SS fell to -276.5 ps and the summary
  listed slew up to 688 ps, so that estimate is too kind to the wires as
  routed.
* Trial C also moved the top's edge pins so that the buses cross the gap
  away from the die edges: on the east edge the west lanes' stream ports
  take the half of their lanes' height nearer the middle row, and on the
  west edge, among a lane row's pins at one height, the farther east a pin,
  the farther from the die edge its port. It ran on four threads. Its first
  route was as good (1,696 congested cells), but after repair 5,047 cells
  held 9,521 overflow, 6,503 of it at the south ends of the gap, and hold at
  FF fell to -76.0 ps.

The M6 overflow that the stage's table shows barely moved in any trial
(20,346 to 22,506). A dump of the routing heat map after one iteration puts
4,849 of the 8,711 gcells over their capacity above the intake, where the
top has only M6 for horizontal wires: the 2,048 header data bits enter from
the west die edge and run east over the intake to its area pins, against
about 1,300 free M6 tracks across its 97.5 um. That is a pin plan of the
intake and the top together, and the detailed router left only 4 violations
there in ``backend-13``.

Detailed route passes
---------------------

The top's passes after the fourth took 42 to 84 s each in ``backend-13``,
and its count still fell at the tenth (109, 107, 105, 95). A 64-pass test
of ``backend-13``'s lane, run beside this one, went from 20 violations after
ten passes to 7 after 16 and none after 34. The Makefile now gives the top
40 passes (``ROUTE_END_ITER_erj``), which costs at most half an hour more.
How many of the top's violations more passes clear was not measured: the
only full route of this run was the 12 um trial, stopped after ten.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``backend-13``
     - this run
   * - M5 shorts at the intake's area pins, first pass on their nets alone
     - 747
     - 15 with the M6 tracks blocked
   * - route violations after ten passes, whole top
     - 95, 53 of them those M5 shorts
     - not run on the landed flow; 2,133 for the 12 um trial with the
       windows
   * - overflow after the first global route (M6), congested cells
     - 24,781 (22,506), 4,034
     - 24,739 (22,146), 4,280 on the landed flow
   * - overflow after repair, congested cells
     - 23,697, 4,908
     - not reached on the landed flow; 24,217 and 4,299 for the 12 um
       trial, 22,797 and 1,577 for trial B
   * - DRC markers, LVS shorts, slew pins over 320 ps at SS
     - 9, 10, 281
     - not run

With the area-pin shorts gone, ``backend-13``'s routed top would keep 42
violations: 33 at the south end of the gap, 4 M6 shorts and 4 M7 spacings
over the intake and one M3 spacing. That is fewer than ``backend-11``'s 57
in count, but ``backend-11`` had only 5 violations beside its area-pin
shorts, so 19 M6 shorts are worse as a class, and so are the DRC markers
(clean in ``backend-11``) and LVS shorts (4) at the gap. The goal is not
reached until the gap is mended.

Not run or not checked
----------------------

* No full route of the landed flow (floorplan to detailed route, about two
  hours with the lock) and no sign-off run, so its violations, DRC markers,
  LVS shorts and slew are not known. Its ``make grt-erj`` was started last
  and reached the first global route (above, 1,144 fewer M6 resources for
  the four blocked tracks); its repair and second route were still running
  when this record was written. The M6 track blockage was checked only
  on the area-pin nets alone, on one pass.
* The 40 passes on the top.
* The south end of the gap. Every trial that kept repeaters off the die-edge
  bands or moved the buses' ports cleared it at the first global route and
  lost it in the repair on placement wires, whose buffers and legalization
  pile into the gap's end; the one that repaired on M6 and M7 wires kept it
  clear but with worse slew. Repair on global route wires, or the planner's
  repeaters held in place through that repair's legalization, are the next
  things to try in ``flow/global_route.tcl``; neither was run.
* The M6 over the intake, where the header buses from the west edge need
  more tracks than the intake's height holds. A plan that brings those
  buses over the lanes and down on M7, or intake pins nearer the west edge,
  was not tried.
* The ``narrow_gap`` 10 um placement, trials B and C, the one-iteration
  global routes, the heat map dump and the area-pin subset routes ran by
  hand in scratch folders with the flow's scripts; trial C and the
  one-iteration routes on four threads, the subset route with blocked
  tracks on six. The 12 um trial ran through ``make`` in the build folder.
