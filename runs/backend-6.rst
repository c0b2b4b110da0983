backend-6: ten routing passes, the lane's sign-off on a clean route, and revision B on routed wires
=================================================================================================

The build folder was empty at the start of this run, so every level was
synthesized again and the partitions were taken through the flow from their
floorplans. The lane's detailed route had been stopped after two passes
since ``backend-3``, because its centre column was thought too crowded to
route. This run gives the router ten passes, which leaves 109 violations,
and then runs the lane's sign-off, revision B's trial on the routed lane,
and a second pass of both partitions with the fixes that the sign-off
called for.

The lane with ten passes
------------------------

The first lane ran on the stages of commit ``f10034a``. Its clock tree stage
stopped in detailed placement on one repair buffer::

    [INFO DPL-0035]  wire5945
    [ERROR DPL-0036] Detailed placement failed.

``legalize`` in ``flow/backend.tcl`` now names such a cell and its place
(a ``BUFx16f`` at 158.5, 43.1 um, beside the east RAM column's south
corner) and places again within twice the displacement. The stage then ran
through. Hold repair after the tree added 10,349 buffers, 1,129 of them
into the RAMs' write data (the kit's RAM model asks 50 ps of hold), 455
into scan inputs and 2,812 in series behind other hold buffers.

The detailed route ran ten passes on twelve threads in 40 minutes, with a
peak of 29.4 GB. The violations after each pass were::

    41379  15119  14289  1682  370  152  142  116  116  109

``backend-5`` gave the lane's centre column as nearly full of logic. It is
not: with 12,448 um\ :sup:`2` of the 36,423 um\ :sup:`2` core in RAMs, the
8,174 um\ :sup:`2` of cells after the tree fill 34% of the rest. The
15,135 violations of ``backend-5`` were those that two passes leave.

Of the 109 left, 49 were M5 spacing between a supply strap and the wire of
an edge pin on the next free track. A 120 nm strap needs 72 nm on M5,
which the layer's spacing table gives for any wire wider than 24 nm, and
``free_tracks`` had kept only the minimum 24 nm. It now takes the
clearance from the table for each strap's width (commit ``64352c8``).
Of the rest, 23 are M4 shorts at x = 33 um, along the west RAMs' pins.

.. list-table::
   :header-rows: 1

   * - Lane, stage
     - SS setup WNS / TNS (ps)
     - FF hold (ps)
     - Head-advance loop (ps)
     - Overflow
   * - clock tree
     - -79.9 / -2,898
     - +2.3
     - 306.5
     -
   * - global route, after repair
     - -196.3 / -52,515
     - -36.0
     - 285.4
     - 52
   * - routed and extracted
     - -305.9 / -168,946
     - -41.0
     -
     -
   * - after 3,570 Vt swaps
     - -220.8 / -27,402
     - -41.0
     - 292.0
     -

The worst path now starts at the fetch engine's lookup tag. The tag selects
one of 64 window entries, and the entry's fields decide whether the tag
advances and what the request stage holds, all in one cycle. Behind the
tag's decode a buffer drives 24 loads and 53 fF, and the next stage, an
``OA33x2`` with the wire to its input, takes 240 ps::

     24   53.4  101.8   66.9  834.3 v fanout3593/Y (BUFx4f_ASAP7_75t_SL)
      1    0.7   35.4  239.9 1074.2 v _44982_/Y (OA33x2_ASAP7_75t_SL)
    ...
                             -220.8   slack (VIOLATED)

Sign-off of the lane
--------------------

``signoff run signoff/erj_lane.toml --record`` ran whole, in both modes, on
six cores in 25 minutes, on the routed lane of commit ``f10034a``. It wrote
the lane's 17 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - ``backend-4``
     - this run
   * - setup at SS (worst, endpoints missing)
     - -215.5 ps, 1,091
     - -220.8 ps, 967, in the fetch engine's lookup
   * - output budgets at SS
     - -61.5 ps
     - -94.4 ps at ``fetch_pointer[1]``
   * - hold at FF (worst, endpoints missing)
     - -49.2 ps, 641
     - -41.0 ps, 392, a spare flop into a window entry's scan input
   * - slew over 320 ps (SS / TT / FF pins)
     - 1,359 / 407 / 262
     - 1,516 / 435 / 265, worst 696 ps on a store queue's data
   * - port registers' clock spread at SS
     - 50.4 ps, 129 over
     - 71.9 ps, 109 over
   * - clock slew at TT
     - 183.2 ps, 1,061 pins over
     - 220.9 ps, 764 pins over
   * - routing violations
     - 16,794
     - 109
   * - DRC markers in judged rules
     - 1,107 in 9 rules
     - 2 (M4.AUX.3)
   * - LVS shorts
     - 922
     - 11
   * - capacitance
     - one pin over
     - pass
   * - IR drop, power, grid, equivalence, crossings, bench, gate-level runs, coverage, mutants
     - pass
     - pass

The verdict was FAIL only because the pending row for capacitance matched
nothing, and that row is gone.

Revision B on the routed lane
-----------------------------

``make revb-trial`` ran on the routed lane of commit ``f10034a`` with
``REVB_ROUTE_ITERATIONS=9``, in 34 minutes, 30 of them in the detailed
route. The trial took 13 spare cells for the select and 7 for the flag,
moved and resized nothing, and left the 12 scan chains of 10,447 flops as
they were. The router stopped once on a pin of an untouched net that had
lost its access point (DRT-1231), rerouted that net and ran again, and left
375 violations against the source's 109.

.. list-table::
   :header-rows: 1

   * - Routed lane, SS unless named
     - Revision A
     - Revision B
   * - setup WNS / TNS (ps)
     - -220.8 / -27,402
     - -659.1 / -31,819
   * - hold WNS at FF (ps)
     - -41.0
     - -40.6
   * - loop from the reserved startpoints (ps)
     - 292.0
     - -604.0, through ``head_drop`` and the new select
   * - flag's D (ps)
     -
     - +308.8 setup, -14.1 hold at FF from ``spare_in``

Revision B's select path misses by 659.1 ps, where the same trial on the
lane's global route of ``revb-trial`` kept 123.2 ps. One branch buffer,
``spare_48_buf``, drives 21 loads spread over 43 by 85 um, 125.7 fF with
556 to 790 ps of slew::

     1    0.6   44.6   31.5  516.1 ^ spare_117_nor/Y (NOR2xp33_ASAP7_75t_L)
     4   26.2  330.5  160.1  676.2 ^ spare_117_ao22/Y (AO22x1_ASAP7_75t_L)
     1    8.3  153.9  101.7  778.0 v spare_117_inv/Y (INVx1_ASAP7_75t_L)
    21  125.7  556.0  157.4  935.3 v spare_48_buf/Y (BUFx2_ASAP7_75t_L)
     1   10.0  147.9  873.6 1809.0 v _44253_/Y (AO32x1_ASAP7_75t_SL)
                            -659.1   slack (VIOLATED)

On this placement one branch's loads lie over 43 by 85 um, beyond what a
``BUFx2`` can drive, and none of the 13 spares on the select path is SLVT.
So revision B does not fit revision A as it stands, and A must change
before freeze (see the pending list).

The changed netlist is right in function. ``scripts/revb_lane_sim.py`` ran
it beside the lane's RTL with both patches for 3,982 cycles (570 long
steps, 2,220 cycles with the flag set) with no mismatch and no unknown,
and rejected revision A's netlist and the bad case without the flag's
clear. The trial script rejected its own bad case, a limit of one spare
cell.

The second pass of the partitions
---------------------------------

Both partitions then ran again from their floorplans on commit
``67b95ba``, with the pin clearance above, a buffer beside each scan input
pin (the top's sign-off had found ``scan_in[73]`` meeting logic with no
buffer) and twelve threads for every detailed route.

The lane's ten passes left 44 violations, none of them at the edge pins
(the passes gave 40,744, 14,373, 13,897, 1,575, 399, 140, 96, 68, 47 and
44), in 42 minutes with a peak of 29.3 GB. Its placement came out
differently again, and with it the timing:

.. list-table::
   :header-rows: 1

   * - Lane, second pass
     - SS setup WNS / TNS (ps)
     - FF hold (ps)
     - Head-advance loop (ps)
   * - clock tree
     - -86.3 / -2,025
     - -2.7
     - 301.6
   * - global route, after repair (30 overflows)
     - -160.7 / -34,886
     - -19.2
     - 273.7
   * - routed and extracted
     - -278.0 / -126,920
     - -31.0
     -
   * - after 2,465 Vt swaps
     - -132.0 / -9,791
     - -31.0
     - 289.3

.. image:: img/erj_lane_final_6.png

The routed lane of the second pass.

``signoff run signoff/erj_lane.toml --record`` on the second pass ran
whole in both modes in 26 minutes and gave SIGNOFF OPEN, every miss on the
pending list:

.. list-table::
   :header-rows: 1

   * - Check
     - First pass
     - Second pass
   * - setup at SS (worst, endpoints missing)
     - -220.8 ps, 967
     - -121.5 ps, 592, in the fetch engine's lookup
   * - output budgets at SS
     - -94.4 ps
     - -114.4 ps at ``fetch_pointer[2]``
   * - hold at FF (worst, endpoints missing)
     - -41.0 ps, 392
     - -31.0 ps, 140
   * - slew over 320 ps (SS / TT / FF pins)
     - 1,516 / 435 / 265
     - 1,449 / 397 / 220, worst 581 ps
   * - port registers' clock spread at SS
     - 71.9 ps, 109 over
     - 50.0 ps, 43 over
   * - clock slew at TT
     - 220.9 ps, 764 pins over
     - 205.2 ps, 702 pins over
   * - routing violations
     - 109
     - 44
   * - DRC markers in judged rules
     - 2 (M4.AUX.3)
     - 1 (V4.S.1-2-3)
   * - LVS shorts
     - 11
     - 7

The two passes placed the lane differently, since their pins differ and
the lane's placement does not repeat exactly in any case
(``repeat.erj_lane.placement`` in the pending list), and their worst setup
differs by 99 ps.

The intake's ten passes left 144 violations in 26 minutes on twelve
threads, with a peak of 21.3 GB (16,775, 2,993, 2,470, 350, 256, 214, 179,
167, 144 and 144), against 945 after four passes in ``backend-4``. Most of
those left lie at the west edge between y = 39 and 48 um, where header
inputs on M3 and M4 meet the supply rails; the clearance above covers
straps on the pin's own layer only.

.. list-table::
   :header-rows: 1

   * - Intake, second pass
     - SS setup WNS / TNS (ps)
     - FF hold (ps)
   * - clock tree
     - -51.0 / -1,405
     - +3.0
   * - global route, after repair (45 overflows)
     - -90.4 / -6,730
     - -14.9
   * - routed and extracted
     - -91.5 / -16,907
     - -10.6
   * - after 182 Vt swaps
     - -91.5 / -490
     - -10.6

``signoff run signoff/erj_intake.toml --only`` ran the structure,
equivalence, layout, DRC, LVS and timing checks, since the whole run took
84 minutes in ``backend-4``, 58 of them in the constraint audit. The bench,
gate-level runs, RTL match, crossings, coverage, mutants and the
constraint checks (sdc, constrained, exceptions) did not run on the intake
here:

.. list-table::
   :header-rows: 1

   * - Intake check
     - ``backend-4``
     - this run
   * - setup at SS (worst, endpoints missing)
     - -53.5 ps, 15
     - -86.1 ps, 10, from ``lane1_ready`` to a queue's clock gate enable
   * - output budgets at SS
     - -8.2 ps
     - -15.5 ps, from a spare flop to ``scan_out[19]``
   * - hold at FF (worst, endpoints missing)
     - -0.4 ps, 2
     - -10.6 ps, 13, into a queue's scan input
   * - slew over 320 ps at SS
     - 42 pins, 402 ps
     - 9 pins, 331 ps
   * - routing violations
     - 945
     - 144
   * - DRC markers in judged rules
     - 40 in 3 rules
     - 2 (M4.AUX.3, at the west edge)
   * - LVS shorts
     - 9
     - 9
   * - clocks, structure, equivalence, placement, grid, power, IR drop
     - pass
     - pass

The run took 28 minutes and gave SIGNOFF PARTIAL, every miss on the
pending list.

The top's scan ports
--------------------

The top was taken through its floorplan, placement, clock tree and global
route in a scratch copy, on views that ``flow/erj/early_views.tcl`` wrote
from the first pass's clock tree databases, to find where ``backend-5``'s
structure and port buffer findings arise. After the clock tree
``scan_in[73]`` drove ``spare_54_flop/SI`` directly, since the stitch
joins a chain's first flop to its port. With the new buffers it drives
``scan_in_buffer_73``, and setup and hold after the tree were unchanged
(+96.2 ps and +4.7 ps at FF). No net had several drivers in any of these
databases, and ``ahb_hreadyout`` stayed on its tie cell, so the fight that
sign-off found arises after global route.

Not run or not checked
----------------------

- the top, which still stands on the partitions' views of ``backend-4``
  (``backend-5``); with it, flat timing across the levels, the top's scan
  shift simulation and ``scripts/check_targets.py``;
- the intake's function and constraint checks, listed above;
- the scan shift simulation and the four-state simulation on the new
  partitions' final netlists;
- the cause of the select path's miss was read from the trial's reports and
  the branch nets' extent; no change of revision A was tried.
