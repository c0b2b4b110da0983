spare-landings: revision A lands the pins that revision B connects
=====================================================================

The comparison of ``backend-13`` found every device layer and V0 of revision
B equal to revision A's and an empty M1 XOR, but 13 more M1 shapes in B
(1,679,445 against 1,679,432). This run traced the 13 shapes, gave revision A
a landing on every pin of that kind, and made revision B's stage reuse them.
It started from copies of ``backend-13``'s lane, revision B folders and
platform files, on which the lane's stages up to the routed ECO repeat
exactly.

Cause
-----

The M1 drawing of both GDS files was compared shape by shape with KLayout
(a script outside the repository): B has 27 VIA12 enclosures that A lacks
and lacks 14 that A has, the same points as the stage's list of moved
VIA12s. Fourteen of the 27 only moved within a pin, where a spare cell's
tied input left its tie net. The other 13 lie on output pins that had no
wire in A:

.. list-table::
   :header-rows: 1

   * - Pin
     - Net in revision B
   * - ``Y`` of ``spare_120_inv``, ``spare_111_nand``, ``spare_27_nand``,
       ``spare_111_inv``, ``spare_27_inv``, ``spare_111_ao22``,
       ``spare_27_ao22``, ``spare_111_buf``, ``spare_27_buf``,
       ``spare_114_buf``, ``spare_117_buf``, ``spare_100_buf``
     - the 12 new nets of the two changes (the spare flop's ``QN`` was
       already on its scan net)
   * - ``Y`` of ``_50823_`` (``AO21x1``)
     - ``u_write_port.out_of_window``, which A keeps with its driver alone
       and which the flag's ``NAND2`` now reads

Each new VIA12 brings an M1 shape of its own inside the pin's M1, so the
XOR stays empty and the count rises by one a pin.

Fix
---

``flow/landings.tcl`` runs in the lane's final stage before fill
(``LANDING_LEVELS`` in the Makefile). It gives every unconnected cell output
and every net with a driver alone a landing: a VIA12 whose M1 lies wholly on
the pin, on an M2 track, with a 37 nm M2 wire along the track (the layer's
minimum area), on a net of its own named after the pin (``spare_27_nand_Y``).
The points of a pin are ordered by their distance from the router's
preferred access point (``pin_access``), and each landing is held to M2
spacing, end-to-end and corner spacing and V1 spacing against the wires,
patches, supply rails and cell obstructions around it. The router's checker
then runs on 20 um tiles around the landings, and a landing with a marker
of its own would give way to the pin's next point.

Revision B's stage takes the nearest spare whose output has its landing. The
landing's net goes when its output joins a new net, and the new net is held
to the landing's VIA12 in the scratch route, so M1 keeps the shape. The
splice checks that these nets are gone and lists the VIA12s that stay in
place on another net. Those nets stay out of the M1 line of the stage's
report, from which the ``[frozen]`` exceptions are written, since
``frozen`` finds no change there (with them listed it failed on 26 names
that match no change). In the scratch route the landings near the
changed cells stay regular nets with FIXED wiring: held as special shapes,
the landings of unused spares took M2 corner spacings from the rerouted tie
nets (``spare_114_low`` and ``spare_117_low`` beside ``spare_114_nand_Y``
and ``spare_117_nand_Y``), which the router does not check against special
shapes.

Landings
--------

From ``build/erj_lane/reports/landings.rpt``::

    1291 pins without wires: 1290 unconnected outputs (1290 of spare cells), 1 nets with a driver alone
    round 1: 1209 of 1291 pins landed, 0 markers of the router's checker on 0 of them
    1209 landings, 1208 of them on spare cells; 82 pins without one, listed in build/erj_lane/reports/landings.rpt

The 82 pins without a landing are spare outputs (24 NAND2, 21 NOR2, 15
BUF, 14 INV, 8 AO22) over which every M2 track is taken, often by the set's
own tie net, as on ``spare_27_ao22``. Revision B therefore takes
``spare_117_ao22`` in its place. Apart from the 1208 new nets and the
landing of ``u_write_port.out_of_window``, revision A's final DEF equals
``backend-13``'s line for line. The stage took 595 s against 178 s, of which
pin access took 116 s and the checker 300 s.

The stage serves any level, and the Makefile runs it on the lane alone,
whose spares revision B uses. Run by hand on ``backend-13``'s routed intake
(outside the build, nothing written back), it landed 1,309 of the intake's
1,345 spare outputs with no marker of the router's checker, in 673 s at 3.4
GB. The intake and the top should get their landings before either has a
metal-only revision of its own, so that such a revision keeps their M1 too;
until then landings would only change their final databases and GDS and ask
for their sign-off runs again, the top's over 15 GB.

Revision B
----------

``make revb-build`` on the lane with landings, its route under the machine's
route lock. The edits take ``spare_117_ao22`` for the flag's next-state
gate, since ``spare_27_ao22`` has no landing; every other cell is
``backend-13``'s::

    37 nets rewired, 24 of them had wires, which were destroyed; 12 of them were landings of revision A that their spare outputs left, and went
    M1: 11 VIA12 gone and 11 new, 22 of them inside a pin's M1, on nets _01600_, revb_ahead_1, ...
    landings: 12 of the 12 landings of revision A that spare outputs left carry their new nets, and 25 VIA12 in all stay in place on another net
    flag path: worst setup slack at SS 280.3 ps, from header_ahead to spare_111_flop/D
    flag path: worst hold slack at FF 30.2 ps, from header_ahead to spare_111_flop/D

The scratch route's check found 5, 1 and 1 violations between routed nets
and others after the first three passes (M3 corner spacings of the kind
that ``revb-route`` met, and an M2 corner spacing of
``u_write_port.out_of_window`` to ``_10697_``) and none after the fourth.
With three passes, the limit before this run, an M3 corner spacing of
``revb_outside_header_n`` to ``spare_27_flop_scan`` at (101.043, 20.041) um
was left, and sign-off's routing check counted it, so the stage now takes up
to five. The first try of the route held the landings as special shapes.
Its check after the first pass found the two M2 corner spacings to
``spare_114_nand_Y`` and ``spare_117_nand_Y`` named above, among 10, and it
ended in its second pass, when its script was edited under it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``backend-13``
     - This run
   * - M1 drawing shapes, A / B (lane)
     - 1,679,432 / 1,679,445
     - 1,680,641 / 1,680,641
   * - ``compare_layers erj_lane``
     - FAIL, M1 drawing
     - PASS, all 38 layers the same
   * - ``compare_layers erj`` (top streamed by hand, below)
     - FAIL, 10,566,291 / 10,566,343
     - PASS, 10,571,127 / 10,571,127
   * - A: routing, LVS, DRC
     - 20 violations (5 shorts), 5 shorts, 2 M4.AUX.3
     - the same 20 lines of ``violations.txt``, the same 5 shorts, the same
       2 M4.AUX.3
   * - B: routing, LVS, DRC
     - A's and 8 on rerouted nets, 6 shorts, 3 markers (stage of ``e3d4497``)
     - the same 20 lines as A, A's 5 shorts, A's 2 M4.AUX.3
   * - B: frozen, goals
     - pass, 7 of 7
     - pass with 12 nets excepted, 7 of 7
   * - antenna
     - N/A (the kit has no antenna rules)
     - N/A

From ``build/erj_lane/reports/compare_layers.rpt``::

    V0 drawing          18/0      2805646    2805646        0      0  same
    M1 drawing          19/0      1680641    1680641        0      0  same
    compare_layers erj_lane: PASS, all 38 layers the same

Sign-off ran with ``--only`` in folders of this build: ``signoff-landing-a-decks``
(drc, lvs, antenna), ``signoff-landing-a-drc-seed2`` (drc, ``--seed 2``),
``signoff-landing-a-routing``, ``signoff-landing-b-routing2``,
``signoff-landing-b-decks2`` (drc, lvs, antenna, frozen) and
``signoff-landing-b-goals`` (frozen, placement, bench, goals)::

    PASS  frozen       10 of 10 items passed, 124 s
            note: layer/M1: frozen.except allows 12 changes
    PASS  goals        7 of 7 items passed, 0 s
 The deck
checks 80 of the lane's 396 windows a run; the two draws on A held about
500 landings each and found only the two M4.AUX.3 markers and stock rules.
``make revb-checks`` passes: the stage's 11 targets, the lane simulation
and its bad cases, and the stage's four bad cases.

Not run or not checked
----------------------

* The top's stream is not ``make revb-top``: both tops were streamed by hand
  from ``backend-13``'s top DEF, intake GDS and views with this run's lane
  GDS and views, and compared with ``scripts/compare_layers.py``.
* A whole ``make signoff``, and the lane's timing, power and function
  checks after the landings. The lane's Liberty views changed in the fifth
  digit (a port capacitance of 16.2355 fF became 16.2359 fF at SS), so the
  top's stamps change and a make in an old build folder rebuilds the top
  from its floorplan.
* The landings' own DRC beyond the deck's two draws of windows; the router's
  checker saw every landing.
* After the first revision B build, the database and report steps were
  rerun by hand on the same route to drop the in-place nets from the M1
  line; the second build, with five passes, came wholly from make.
* The 82 spare outputs without a landing: a change that uses one still adds
  an M1 shape, and the stage says which in its report.
