backend-4: the lane's clock tree, the payload's minimum delay, and the top's tree and global route
================================================================================================

The partitions went from their clock trees through detailed routing again,
and through a whole sign-off run each with ``--record``. The top's
clock tree stage, which had stopped in the scan stitch, ran through on the
views of ``backend-3``, and so did its global route stage. The flow changed
from ``e6bf47f`` to ``5221a57``, and each change is named below. Stages ran
on six threads and detailed routes on seven.

The assertion guards
--------------------

The 15 guards (``reset_seen``) that hold the RTL's assertions until reset
has been seen now start at zero by their declaration (``caea430``).
Synthesis ignores assertions, so the guards have no cells: the synthesized
netlists of all three levels came out byte-identical to those of
``backend-3`` (``cmp`` on a synthesis of the changed RTL in a separate
folder).

Scan outputs, fanout and slew margins
-------------------------------------

``flow/cts.tcl`` now gives each ``scan_out`` port a buffer beside its pin
once the chains are stitched again in leaf order (20 in the intake, 12 in
the lane). The later stages keep placement's fanout bound of 24, and the
global route stage repairs slew and capacitance with margins of 20 ps and
20%, and once more after hold repair, ahead of the last legalization.

The lane's clock tree
---------------------

The tree of ``backend-3`` clocked the lane's 10,450 registers at 349 to
435 ps at SS (386 ps on average, with placement wires), and its 76 clock
gates at 181 to 302 ps. The tree builder had added 360 dummy loads to the
register tree to balance it. With the 5% derates on the part of two
registers' clock paths that they do not share, each picosecond of insertion
delay costs hold margin, and hold repair had put 13,341 buffers into the
lane. Two trees were built by hand from ``backend-3``'s placement with
``flow/cts.tcl``, on four threads each:

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers at SS (ps)
     - Cells after the stage
     - SS setup WNS / TNS (ps)
     - Hold after repair (ps)
   * - ``backend-3``: LVT buffers
     - 349 to 435, mean 386
     - 65,705
     - -72.9 / -16,762
     - +16.5 SS, +4.9 FF
   * - SLVT buffers, no dummy loads
     - not measured
     - 62,783
     - -63.4 / -10,738
     - +16.8 SS, +1.1 FF
   * - and balanced levels, leaves of 12 registers within 30 um
     - 297 to 371, mean 333
     - 62,435
     - -68.6 / -7,864
     - +19.6 SS, +6.8 FF

The last is the lane's tree now (``flow/erj_lane/clock.tcl``). The
registers' clock-pin slew at SS reaches 101.5 ps with placement wires
(104.6 ps before), and 472 pins are over 60 ps at SS against 584.

Global route of the new tree on ``backend-3``'s placement
----------------------------------------------------------

The lane's global route stage ran on the last tree's database, built again
on six threads, with the payload's minimum delay still at 0:

.. list-table::
   :header-rows: 1

   * - Lane, global route
     - SS setup WNS / TNS (ps)
     - FF hold (ps)
     - Overflow
   * - before repair
     - -165.2 / -48,587
     - -55.1
     - 85 in 24 cells
   * - after repair on placement wires and a second route
     - -187.2 / -59,597
     - -41.4
     - 385 in 217 cells

The overflow before repair lay in one column of gcells (x 32.49 to
33.06 um, y 0 to 16 um), just east of the west RAM column's halo, in the
south band. After repair, 183 of the 217 congested cells lay at the north
edge between x 50 and 80 um, where the ``payload_data`` pins are, and the
nets in them were mostly ``payload_data`` and the buffers on it. A count
on that database found 2,962 buffers between the 512 ``payload_data``
pins and their registers, six on most bits, and 12,895 hold buffers in the
whole lane.

Three global routes by hand on that clock tree database looked for a route
without overflow before repair. Thirty iterations with M3 and M4 at 0.10
left 29 overflows in 9 cells of the same column after 17 minutes; a route
of thirty iterations at the stage's adjustments was stopped after sixteen.
A region adjustment of 0 over the column raised the whole layers' resources
(M2 from 690,833 to 1,148,951), so it did not apply to the region alone,
and left 906; it was dropped.

The payload's minimum delay
---------------------------

The lane's ``payload_data`` inputs had a minimum delay of 0, so every bit
needed the whole hold margin from buffers beside its pin. The top's clock
tree database (below) gives the shortest path from the top's payload
ports to each lane's pins at FF, through the port buffer and the channel
wires:

.. list-table::
   :header-rows: 1

   * - Lane
     - Shortest (ps)
     - Tenth shortest bit (ps)
     - Median (ps)
   * - ``u_lane0``
     - 24.9
     - 27.7
     - 46.0
   * - ``u_lane1``
     - 148.9
     - 158.9
     - 181.3
   * - ``u_lane2``
     - 58.0
     - 64.3
     - 78.6
   * - ``u_lane3``
     - 110.6
     - 121.1
     - 141.3

The lane now counts 20 ps of that as the minimum input delay of
``payload_valid`` and ``payload_data`` in functional mode
(``constraints/erj_lane.sdc``, with the budget in
``signoff/erj_lane.toml`` and the plan). Flat timing must confirm it on the
routed top.

A blockage below the west column, taken back
--------------------------------------------

Rows below the west column were first cut back like those above it; the
grid check of the floorplan then failed (``PSM-0069``, the south rows'
rails unconnected). A placement blockage over the same area kept the
rows, and placement then stopped in its last legality check::

    [WARNING DPL-0004] Placed in rows check failed (71).
    [ERROR DPL-0033] detailed placement checks failed.

The blockage was taken back (``5221a57``). The lane went on from
``backend-3``'s placement, with ``make -o`` on its floorplan and placement
stamps: the minimum input delay changes no step of placement, whose timing
repair is for setup alone. Its floorplan and placement stamps therefore
name inputs that differ from the databases', and the next ``make`` redoes
both.

The lane on its new tree and minimum delay
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Lane, stage
     - Cells
     - SS setup WNS / TNS (ps)
     - FF hold (ps)
     - Overflow
   * - clock tree, ``backend-3``
     - 65,705
     - -72.9 / -16,762
     - +4.9
     -
   * - clock tree
     - 61,574
     - -66.0 / -1,462
     - +6.8
     -
   * - global route, before repair
     -
     - -230.4 / -67,623
     - -72.5
     - 74 in 24 cells
   * - global route, after repair on placement wires and a second route
     - 63,486
     - -152.2 / -39,891
     - -34.7
     - 86 in 27 cells

Setup at global route reads far worse than after the tree: the worst path
runs from the head tracker's lookahead registers through the window's read
multiplexers to ``u_head.next_descriptor``. The head-advance loop keeps
274.7 ps at global route. The north-edge congestion is gone; 21 of the 27
congested cells are in the south band's column as before.

The lane's detailed route ran two passes on seven threads, beside the
intake's sign-off run, in 96 minutes, and held up to 27.0 GB. It left
16,794 violations of 43,754 after the first pass (``backend-3``: 23,312
of 48,082)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    552      0    292      0
    EOL                  0    692      0    680      0    355      0     46
    Metal Spacing        8    359      0   2124      0    459      0     94
    Recheck              7    253      0    186      0     23      0      1
    Short                0   1062    150   1267     27    948     28     75
    eolKeepOut           0   2752      0   2083      0   2037      0    234

On its extracted wires setup at SS missed by 315.7 ps (TNS -128,504), and
4,033 swaps to a faster Vt took it to -215.4 ps (TNS -21,942), against
-172.4 ps after 5,231 swaps in ``backend-3``. Hold at FF missed by
49.2 ps on 6,512 ps of TNS. The head-advance loop keeps 267.9 ps on the
extracted wires (``scripts/check_targets.py`` with the lane's SPEF).
Routed cells: 60,548 standard cells and 63,486 with taps and ties.

.. image:: img/erj_lane_grt_4.png

The lane at global route on the SLVT tree, as the stage draws it.

The intake
----------

The intake's global route overflowed by 33 in 2 cells before repair, where
``backend-3``'s had none, so its repair also ran on placement wires and a
second route, which left 37 overflows:

.. list-table::
   :header-rows: 1

   * - Intake, stage
     - SS setup WNS / TNS (ps)
     - FF hold (ps)
   * - clock tree
     - -38.5 / -1,483
     - +2.4
   * - global route, before repair
     - -82.8 / -17,451
     - -4.7
   * - after repair and a second route
     - -69.8 / -9,462
     - -1.0
   * - routed and extracted
     - -94.5 / -22,887
     - -0.4
   * - after 180 Vt swaps
     - -60.7 / -414
     - -0.4

The worst path is the one of ``backend-3``: ``lane3_ready``, with 410 ps
of its budget outside, through five gates to the enable of a queue's clock
gate, whose clock arrives 216 ps before the registers' mean. The detailed
route took 104 minutes in four passes (18,233, 3,767, 3,162 and 945
violations).

``signoff run signoff/erj_intake.toml --record`` ran whole, in both modes,
on six cores, and took 84 minutes, 58 of them in the audit of the
functional constraints at SS. It wrote the intake's 17 figures to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - ``backend-3``
     - ``backend-4``
   * - setup at SS (worst, endpoints missing)
     - -56.8 ps, 11
     - -53.5 ps, 15
   * - hold (worst, endpoints missing)
     - met
     - -0.8 ps at SS, -0.4 ps at FF, 2
   * - output budgets at SS
     - -12.1 ps
     - -8.2 ps
   * - slew over 320 ps (SS / TT / FF pins)
     - 153 / 85 / 85
     - 42 / 16 / 10
   * - scan port buffers
     - 20 missing
     - pass
   * - DRC markers (rules, windows)
     - 35 (5, 36 of 153)
     - 40 (3, 36 of 153)
   * - LVS shorts
     - 10
     - 9
   * - gate-level bench
     - 0 of 24
     - pass
   * - IR drop, power, grid, equivalence, crossings, bench, coverage, mutants
     - pass
     - pass

The two hold misses run from ``header0_pointer[8]`` to a staging register
and from a spare flop to a queue's scan input; the routed ECO adds no
cells, so they stay. The mutants check passed with six survivors, four in
the queues' tag offsets and two in the matcher; the bench has no test yet
that kills them. The scan shift simulation passed on the new netlist::

    scan_shift: PASS 20 chains, 16172 flops checked over 1634 cycles

.. image:: img/erj_intake_final_4.png

The intake's final database, with the supply nets hidden.

The lane's sign-off run
-----------------------

``signoff run signoff/erj_lane.toml --record`` ran whole, in both modes, on
eight cores, in 44 minutes, and wrote the lane's 17 figures to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - ``backend-3``
     - ``backend-4``
   * - setup at SS (worst, endpoints missing)
     - -186.7 ps, 1,192
     - -215.5 ps, 1,091
   * - setup at TT
     - met
     - -4.7 ps, 1
   * - output budgets at SS
     - -68.8 ps
     - -61.5 ps
   * - hold at FF (worst, endpoints missing)
     - -48.0 ps, 807
     - -49.2 ps, 641
   * - port registers' clock spread at SS
     - 63.9 ps, 780 over
     - 50.4 ps, 129 over (47.2 ps allowed)
   * - clock slew at TT
     - 194.6 ps, 1,168 pins over
     - 183.2 ps, 1,061 pins over (60 ps allowed)
   * - slew over 320 ps (SS / TT / FF pins)
     - 2,369 / 925 / 504
     - 1,359 / 407 / 262
   * - capacitance
     - pass
     - 1 pin, 23.33 fF against 23.04 fF at SS
   * - scan port buffers
     - 12 missing
     - pass
   * - DRC markers (rules, windows)
     - 1,194 (9, 75 of 374)
     - 1,107 (9, 75 of 374)
   * - LVS shorts
     - 806
     - 922
   * - gate-level bench, IR drop, power, grid, equivalence, crossings, bench, coverage, mutants
     - pass
     - pass

The worst setup path now runs from the head tracker's lookahead register
``u_head.head_plus3[5]`` through the window's read multiplexers to
``u_head.next_descriptor[22]``; no path from the payload inputs is among
the worst that sign-off reports. The worst hold misses run from spare
flops to the store queues' scan inputs. The scan shift simulation passed
on the new netlist::

    scan_shift: PASS 12 chains, 10450 flops checked over 1758 cycles

.. image:: img/erj_lane_final_4.png

The lane's final database, with the supply nets hidden.

The top's clock tree and global route
-------------------------------------

The top's clock tree stage now runs through the scan stitch on
``backend-3``'s final views (a copy of the top's placement and of those
views in a scratch folder, three threads). Its tree and balance are those
of ``backend-3``; the stitch put 2,758 ``clk`` flops in four chains and 632
``hclk`` flops in two, removed 286 buffers left without loads, and the six
scan outputs of the top got their buffers. After repair the top held
37,228 cells with taps and ties, and setup at SS missed by 36.0 ps
(TNS -115.9) with estimated wires, hold at FF by 13.1 ps.

The global route stage on that database took 51 minutes and left
395,803 overflows after eight iterations, 347,885 of them on M6::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              918707        340654           37.08%            10 /  0 / 25966
    M4             1152380        370163           32.12%             7 /  0 / 20310
    M6             1934419       1541189           79.67%            20 /  0 / 347885
    M7             3773847        937046           24.83%             1 /  3 / 769
    Total         10195885       4110627           40.32%            38 / 12 / 395803

With the global routes' wires, setup at SS missed by 357.7 ps and hold at
FF by 84.6 ps. With that overflow the stage repairs nothing and the top
was not routed in detail. The buses over the partitions still need more
M6 tracks than the top has.

The targets check on the top's tree
-----------------------------------

``scripts/check_targets.py`` ran on the partitions' final databases of
``backend-3`` and the top's clock tree database, with placement wires::

    OPEN erj.placed_cells   333473 standard cells (4 x 64127 + 52631 + 24334), +185% against about 117000 (within 10%)
    OPEN erj.clock_boundary partition registers +107.0 ps from the top's 2760 registers at worst
                            (u_intake: pin 326.8 ps, view 289.3 ps, top mean 509.1 ps), 20.4 ps between partitions,
                            pin skew 92.6 ps; within 47 ps

The tree stage's own report had the intake's registers 25.8 ps from the
top's, and the top's registers at 750.8 ps against the check's 509.1 ps.
The stage estimates wires with the kit's RC settings, M5's for clock wires
and M6 and M7's for the top's signals; the check reads none of the flow's
RC settings. Neither is extracted, so the top's balance stays open until
it is measured on extracted wires. With placement wires
the lane's head-advance loop read 339.6 ps on its final database, where
the flow's report on extracted wires had 270.3 ps; the check ran without
the lane's SPEF.

Flat timing
-----------

Flat timing (``scripts/flat_sta.sh``) with the top's netlist and its
estimated wires from the clock tree database, and the partitions' views of
``backend-3``, could not run. The top's SPEF came in other units, and once
converted, the lane's SPEF joined two of its output ports::

    FAIL read   the SPEFs could not be stitched (exit 2):
                build/erj_lane/views/erj_lane_SS.spef: node fetch_pointer[1] of net fetch_pointer[0]

which is one of the shorts that ``backend-3``'s detailed route left in the
lane.

Not run
-------

The top's detailed route, GDS, views and sign-off run; the top on the
partitions' views of this run; flat timing with extracted wires at every
level; revision B's trial on the new lane. The lane's placement was not
redone, and its detailed route ran two passes only.
