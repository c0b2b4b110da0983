backend-10: release 1.0, every level of revision A and B rebuilt and signed off whole
====================================================================================

This run is the release run of 1.0. It rebuilt every level from an empty
``build`` folder in a clean clone of the repository, on six threads a stage
and the routers' own counts, and ran ``signoff`` on all five
configurations, the A and B comparison and the project's own checks.

The partitions were built by ``make final-erj_lane views-erj_lane
final-erj_intake views-erj_intake`` at commit ``118e933``, and ``make
signoff`` then ran at commit ``78c10dd``. No stage input of the partitions
changed between the two commits, so ``make signoff`` found them up to date.
Revision B's stage failed twice on this run's lane and was mended (below);
its stage and its sign-off run ran at commit ``2ceb3ec``, whose changes
touch only revision B's scratch route.

Changes since ``backend-9``
---------------------------

- The global route stage repairs slew with ``scan_en`` freed, as the tree
  stage does. Under case analysis its nets had been left alone there, and
  the intake's cloned clock gates' enable pins reached 467 ps on routed
  wires in shift mode.
- The global route stage repairs on placement wires whenever congestion is
  left. The top, with thousands of congested cells, had made no repair
  there.
- The top cuts its M6 straps back over each row of the intake's area pins,
  so that the top reaches every pin from M6. Three of the six rows lay
  under a strap pair, among them the first, where the top's route of
  ``backend-9`` left 1,071 of its 1,208 violations.
- The tree stage renames the scan output chain nets, so that no repair
  buffer leaves a scan port's name as a second driver (``scan_out[73]`` in
  ``backend-9``).
- ``make signoff`` runs the five configurations and the project's checks
  side by side, sign-off runs in two slots and the partitions' detailed
  routes one at a time.

Partitions
----------

The lane's placement and tree are those of ``backend-9``: 858 clock gate
clones, 2,116 hold buffers and the same cell counts by class. Its global
route left 13 congested cells under the west RAM column, so repair ran on
placement wires, and the worst path at global route is the cell buffer's
``source_bank`` select to the splicer at -182.5 ps. The detailed route took
32 minutes at a peak of 27.4 GB and left 43 violations, 33 of them now at
x = 40 to 50 um, y = 40 to 50 um, at the foot of the logic column beside the
west RAM column's escape region, and 10 at the cell buffer RAMs' M4 pins.
The routed ECO swapped 2,792 cells to a faster Vt, which took setup at SS
from -304.5 to -97.8 ps on the flow's extraction.

The intake's global route had no congested cell, and its repair with
``scan_en`` freed found 145 slew violations and inserted 292 buffers on 148
nets::

    [INFO RSZ-0034] Found 145 slew violations.
    [INFO RSZ-0038] Inserted 292 buffers in 148 nets.

Its detailed route took 19 minutes at 21.5 GB and left 2 violations.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Lane ``backend-9``
     - Lane ``backend-10``
     - Intake ``backend-9``
     - Intake ``backend-10``
   * - verdict
     - OPEN
     - OPEN
     - FAIL
     - FAIL, on a pending row with nothing left under it
   * - setup at SS (ps)
     - -173.4 (554)
     - -103.6 (544)
     - -15.7 (42)
     - -38.8 (160)
   * - output budget at SS (ps)
     - -50.9
     - -55.2
     - met
     - met
   * - hold at FF (ps)
     - -16.5 (26)
     - -10.4 (44)
     - -0.05 (1)
     - +1.9
   * - slew pins over 320 ps at SS
     - 1,153
     - 792
     - 208
     - 0
   * - clock slew at TT, worst (pins over 60 ps)
     - 164.3 (1,918)
     - 144.1 (1,922)
     - 65.5 (17)
     - 65.0 (40)
   * - port registers' clock spread at SS
     - 51.8
     - 51.8
     - 51.0
     - 51.4
   * - detailed route violations
     - 43
     - 43
     - 5
     - 2
   * - LVS shorts
     - 6
     - 7
     - 2
     - 2
   * - DRC, IR drop, grid
     - pass
     - pass
     - pass
     - pass

The intake's slew misses are closed, and with them its pending row, whose
presence alone turned the intake's verdict into FAIL; the row is now
removed, and the electrical check alone then passed, 13 of 13 items, on the
same database. The intake's setup miss grew on the cloned queue clock gates'
enables, and its hold passes at every corner.

Top
---

The top's floorplan cut 6 M6 straps back over 3 of the intake's 6 rows of
area pins::

    floorplan: 6 rows of area pins, 6 M6 straps cut back over them

Its global route took 32 minutes and left 4,078 congested cells, 24,312
overflows after the second route (M6 21,007), so repair ran on placement
wires for the first time at the top and added 2,558 buffers for slew and
4,682 hold buffers::

    route: 4078 congested global routing cells
    [INFO RSZ-0038] Inserted 2455 buffers in 1552 nets.
    [INFO RSZ-0032] Inserted 4682 hold buffers.
    SS  setup wns  -221.1 tns -105955.9   hold wns   -19.5 tns    -305.5
    FF  setup wns   -83.6 tns   -5265.6   hold wns   -61.3 tns  -82919.7

Repair on placement wires left the fast corner's hold on the routed
estimate almost where it was. The detailed route took 55 minutes at a peak
of 18.2 GB and left 59 violations, against 1,208 in ``backend-9``: 53 M5
shorts between the top's vias onto the intake's area pins and the intake's
own M5 obstruction at the pin rows 2 to 5, none at the first row any more.

.. list-table::
   :header-rows: 1

   * - Sign-off figure, top
     - ``backend-9``
     - ``backend-10``
   * - setup at SS (ps)
     - -122.6 (165)
     - -105.5 (121)
   * - output budget at SS (ps)
     - -196.8
     - -147.2
   * - hold at FF (ps)
     - -84.9 (285)
     - -59.3 (398)
   * - removal at SS, shift mode (ps)
     - -61.5
     - -43.9
   * - slew pins over 320 ps at SS
     - 863
     - 253
   * - ``clk`` port registers' spread at SS (ps)
     - 117.2
     - 129.7
   * - detailed route violations
     - 1,208
     - 59
   * - LVS shorts
     - 51
     - 4
   * - DRC
     - 6 rules, 523 markers
     - 1 rule, 2 markers
   * - IR drop VDD / VSS
     - 1.69% / 1.61%
     - 1.69% / 1.61%
   * - flat timing, setup at SS / hold at FF (ps)
     - -202.7 / -84.9
     - -187.2 / -59.3

``scan_out[73]`` still has two drivers. The tree stage now gives the port a
net of its own behind its buffer, but a repair buffer, ``wire10175``,
drives an unloaded net named ``scan_out[73]``, which the netlist writer
joins to the port::

    BUFx12f_ASAP7_75t_L wire10175 (.A(scan_out_chain_73),
       .Y(scan_out[73]));
    assign scan_out[73] = scan_out_port_73;

The stage that adds it was not found in this run.

Revision B
----------

Revision B's stage stopped twice on this run's lane, whose changes took
other spare sets than ``backend-8``'s. First the router's pin access found
no pattern for a spare AO22 whose four tied inputs were held to revision
A's landings, 54 nm apart on one tie net::

    [ERROR DRT-0085] Valid access pattern combination not found for spare_117_ao22

A spare cell's tied inputs now move within their pins (commit ``d9e88f2``).
Then a new VIA12 on ``u_write_port.out_of_window``, an OR2's output that
had no load and no landing in revision A, hung its M1 over the pin::

    revb: M1 of a new VIA12 at 105417 22761 on u_write_port.out_of_window lies outside every signal pin

A pin without a landing of revision A now offers the router only the M2
grid points at which a VIA12's M1 lies on the pin (commit ``2ceb3ec``). The
stage then ran clean::

    select  1 spare cells (spare_99_inv INVx1_ASAP7_75t_L),  2 nets rewired
    window  9 spare cells (spare_27_flop SDFHx1_ASAP7_75t_L, ...), 17 nets rewired
    M1: 11 VIA12 gone and 21 new, 32 of them inside a pin's M1, on nets _01603_, ...
    reserved paths: worst setup slack 50.8 ps, from u_splicer.parked$_SDFF_PP0_/QN to ...
    select path: worst setup slack at SS 59.7 ps, from u_head.head_drop$_SDFFE_PP0P_/QN to ...
    flag path: worst hold slack at FF 46.6 ps, from spare_in to spare_27_flop/D

The lane's sign-off run of revision B passed its goals, bench with the
directed runs, gate-level simulation, equivalence, coverage and mutants,
but failed twice. Its frozen check refused four except names that matched
no change, since the configuration listed every rerouted net where only the
nets whose VIA12s moved differ on M1; it now lists the nets of the stage's
M1 line (commit ``c1fa395``), and the frozen check alone then passed on the
same databases::

    fail listed: 4 frozen.except names that match no change: net5299, skip_select, spare_117_low, spare_in
    note: layer/M1: frozen.except allows 15 changes

Its routing check found 3 corner spacing violations on rerouted nets that
revision A does not have, which the scratch route, whose held wires are
special shapes, did not report. They are listed in ``signoff/pending``.

The comparison of A's and B's GDS finds no area of difference on any
device layer, M1 or V0, in the lane and at the top, but B's M1 holds 10
more shapes in each lane (40 at the top): each new VIA12 brings its M1, and
10 of them land on pins that had no landing in revision A, the spare cells'
outputs and one unloaded gate output. The script counts that as a change,
as sign-off's frozen check does::

    M1 drawing          19/0      1681762    1681772        0      0  DIFF
    compare_layers erj_lane: FAIL, 1 of 38 layers differ: M1 drawing

An empty comparison needs a landing in revision A on every pin that
revision B may connect.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``flat-sta``
     - passes with its two pending rows (-187.2 ps at SS, -59.3 ps at FF), and its bad cases
   * - ``check-targets``
     - passes with its two pending rows (placed cells, clock boundary); SLVT lane 15.6%, intake 3.0%, top 10.6%; loop 50.9 ps
   * - ``scan-erj``, ``scan-erj_lane``, ``scan-erj_intake``, ``scan-cases``
     - pass through all 74 chains of the top
   * - ``four-state``
     - passes
   * - ``check-floorplan``
     - passes (lane 52.0%, spares 2.77% within 8.5 um)
   * - ``compare-erj_lane``, ``compare-erj``
     - fail on M1's shape count, as above
   * - ``compare-fails``
     - passes: the script rejects a moved cell, an added M1 wire and inputs it cannot read
   * - ``revb-checks``
     - passes: the stage's targets, the simulation of revision B's lane netlist against the patched RTL, and the bad cases

Revision B's top ran sign-off on revision A's top database with revision
B's lane views and GDS. Its frozen check and its goals passed, and it
failed on revision A's misses, for which it had no rows in
``signoff/pending`` yet, and on B's 3 corner spacing violations in the
lanes, which DRC reads as M3.S.6 at two of them. The rows are now listed.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``erj_lane``
     - SIGNOFF OPEN
   * - ``erj_intake``
     - SIGNOFF FAIL, on the slew row with nothing left under it
   * - ``erj``
     - SIGNOFF OPEN
   * - ``erj_lane_revb``
     - SIGNOFF FAIL, on the frozen except list and 3 new route violations
   * - ``erj_revb``
     - SIGNOFF FAIL, on rows not yet listed and B's corner spacing

No configuration passed, so ``signoff run --release`` ran on none. The
release goes on from these routed databases, not signed off. The whole run,
the two reruns of revision B's stage included, took from 13:01 to 17:38 on
15 cores.
