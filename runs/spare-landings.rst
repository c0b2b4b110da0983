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
and lacks 14 that A has. The 14 and 14 of the 27 are VIA12s that moved
within a pin, where a spare cell's tied input left its tie net. The other
13 lie on output pins that had no wire in A:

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
place on another net, whose nets join the M1 line of the stage's report (and
so the ``[frozen]`` exceptions). In the scratch route the landings near the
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
