backend-7: revision B's select moves into revision A, and the top's first whole sign-off run
=============================================================================================

Revision B's trial on the routed lane of ``backend-6`` missed setup at SS by
659.1 ps, so revision A had to change before freeze. This run moves the
select of revision B's long step into revision A behind the ``skip_select``
enable, takes the lane through its global route and detailed route with it,
runs the trial again, and takes the top through every stage to its views
and its first whole sign-off run, on the partitions' views of ``backend-6``.

Revision B's select
-------------------

On the routed lane the trial had replaced each branch of the select's
buffer tree with a spare ``BUFx2`` beside its loads. The routed branches are
long, and one spare buffer drove 21 loads spread over 43 by 85 um::

    select path: worst setup slack at SS -659.1 ps, from u_head.next_descriptor[24]$_DFFE_PP_/QN
      to u_head.next_descriptor[1]$_DFFE_PP_/D
    electrical: spare_48_buf/Y                         92.16  127.77  -35.61 (VIOLATED)

The select reaches about 145 registers, so no set of spare gates can drive
it within a cycle once the tree is routed for another driver. Revision A now
computes ``skip_next = skip_select & next_valid & next_drop & ~head_drop``,
with ``skip_select`` still tied low by the top (commit ``8528b1b``). Revision
A's repair builds and times the select's gate and tree, and revision B
moves the port's one load to a spare ``INVx1`` whose input stays on its
tie cell. The loop then keeps no reserve for revision B. The review of the
change is row S5 of the design review record. Its findings led to the
loop's startpoints taking in ``next_valid`` and ``next_drop``, to an input
delay of 0 ps on ``skip_select``, to the idle cycles that revision B still
spends being named in the plan, and to the trial reading a tie cell's value
from its master. Revision B still has no sign-off configuration of its own.

The flag's clear from ``spare_in`` had missed hold at FF by 14.1 ps. It now
passes two spare buffers before the flag's gates (``REVB_HOLD_BUFFERS``).

The lane was taken to its global route twice, first with no repair bound on
the loop and then with a bound 50 ps inside the period:

.. list-table::
   :header-rows: 1

   * - Lane, global route
     - SS setup WNS / TNS (ps)
     - FF hold (ps)
     - Loop at placement (ps)
     - Loop at global route (ps)
   * - ``backend-6``, second pass (select from the port, 300 ps bound)
     - -160.7 / -34,886
     - -19.2
     - 300.3
     - 273.7
   * - select in revision A, no bound
     - -145.9 / -34,306
     - -24.9
     - 80.8
     - -24.1
   * - select in revision A, 50 ps bound
     - -137.9 / -40,150
     - -58.1
     - 61.1
     - 35.6

Without the bound the loop lost 105 ps from placement to global route, on a
path from ``head_drop`` through the select's tree to
``u_head.packet_rotation[3]``, so the flow keeps the bound. The trial on
that global route (``eco/revb_trial.tcl`` with ``REVB_SOURCE`` set to it)::

    select  1 spare cells (spare_31_inv INVx1_ASAP7_75t_SL),  2 nets rewired
    window  9 spare cells (spare_106_flop SDFHx1_ASAP7_75t_L, ... spare_104_buf BUFx2_ASAP7_75t_L), 17 nets rewired
    select path: worst setup slack at SS 37.6 ps, from u_head.head_drop$_SDFFE_PP0P_/QN
      to u_head.packet_empty[1]$_SDFFE_PP0P_/D
    flag path: worst hold slack at FF 29.7 ps, from spare_in to spare_106_flop/D
    electrical: 0 slew or capacitance violations on the 19 rewired nets

``eco/revb_bench.sh`` passed 16 of 16 on a copy with both patches and the
bench's revision B checks. The function checks on the new RTL passed (bench 16 of 16, lines 763 of 763,
branches 316 of 318, mutants 27 of 30 and 18 of 20 in control). One new
mutant survives: ``~head_drop`` stuck at 0 in ``skip_next``. The top ties
``skip_select`` low, so in revision A no run at the top's pins can see the
select, and the survivor stays listed as a weakness of the bench.

The lane routed with the select
-------------------------------

The lane then ran through its detailed route, routed ECO, final stage and
views on commit ``8528b1b``'s stages. The detailed route was stopped once by
the kernel for memory while a sign-off run of the top shared the machine,
and ran again from its global route; its ten passes left::

    42732  15082  14021  1194  353  121  75  56  32  28

.. list-table::
   :header-rows: 1

   * - Lane
     - SS setup WNS / TNS (ps)
     - FF hold (ps)
     - Loop (ps)
   * - clock tree
     - -98.4 / -2,078
     - +4.0
     - 55.8
   * - global route, after repair
     - -137.9 / -40,150
     - -58.1
     - 35.6
   * - routed and extracted
     - -269.8 / -133,243
     - -76.1
     -
   * - after 3,093 Vt swaps
     - -174.1 / -26,400
     - -76.1
     - 80.9
   * - ``backend-6``, second pass, after Vt swaps
     - -132.0 / -9,791
     - -31.0
     - 289.3

The worst setup path is still the fetch engine's lookup
(``u_fetch.lookup_tag[2]`` to ``u_fetch.held_pointer[5]``), and the worst
hold path runs from a spare flop's scan output into the store's write queue.
Both are worse than in ``backend-6``, whose placement came out differently
(the lane's placement does not repeat exactly). The lane's sign-off was not
run again on this database.

.. image:: img/erj_lane_final_7.png

The routed lane of this run.

Revision B on the routed lane
-----------------------------

``make revb-trial REVB_ROUTE_ITERATIONS=9`` on this database (its first
attempt was stopped by the kernel for memory beside the lane's sign-off
run, and a second was stopped by hand because the router's own limit of
passes would not end on a source with 28 violations)::

    select  1 spare cells (spare_31_inv INVx1_ASAP7_75t_SL),  2 nets rewired
    window  9 spare cells (spare_106_flop SDFHx1_ASAP7_75t_L, ...), 17 nets rewired
    instances: 560697 before, 560697 after, 0 changed master, location or orientation or went missing
    scan chains: 12 chains of 10453 flops unchanged
    detailed route violations: 14
    select path: worst setup slack at SS 80.9 ps, from u_head.head_drop$_SDFFE_PP0P_/QN
      to u_head.packet_empty[1]$_SDFFE_PP0P_/D
    select path: worst hold slack at FF 14.9 ps
    flag path: worst setup slack at SS 243.2 ps
    flag path: worst hold slack at FF 35.8 ps, from spare_in to spare_106_flop/D
    electrical: 0 slew or capacitance violations on the 19 rewired nets

.. list-table::
   :header-rows: 1

   * - Revision B on the routed lane
     - ``backend-6``
     - This run
   * - spare cells, select and flag
     - 13 and 7
     - 1 and 9
   * - loop with revision B's select at SS (ps)
     - -604.0
     - 80.9
   * - flag's hold at FF (ps)
     - -14.1
     - 35.8
   * - routing violations after the ECO (source)
     - 375 (109)
     - 14 (28)

Revision B's changes fit. The routed netlist ran beside the lane's RTL with
both patches for 3,982 cycles with no mismatch (570 long steps, 2,220 cycles
with the flag set), the simulation rejected the revision A netlist (cycle
65) and the netlist with ``spare_in`` cut (cycle 45), and the trial stopped
at a limit of one spare cell and on a copy without spare gates.

``signoff run signoff/erj_lane.toml --record`` on this database ran whole in
both modes in 27 minutes, beside the trial, and gave SIGNOFF FAIL. Its only
failure outside the pending list is the new budget of ``skip_select``,
which the lane's SDC gave a maximum of 0 ps while the check asks for more
than 0. The budget is now 20 ps, and the lane has not been built with it. The routing check's rule pass was stopped by the kernel for
memory (``openroad exited with -9``), so the router's rules were not read
on this database; its shorts item ran and found 9. The rest stand on the
pending list: setup at SS -174.1 ps (885 of 22,850 endpoints), output budgets
-129.5 ps at ``fetch_pointer[1]``, hold at FF -76.1 ps (399), 1,309 slew
pins over at SS, port registers' clock spread 56.9 ps against 47.2 ps, clock
slew at TT 222.6 ps, 9 LVS shorts and 2 DRC markers (M4.S.1). Bench, RTL,
gate-level runs, equivalence, coverage, mutants, crossings, grid, IR drop
and power pass.

The intake's west edge
----------------------

Most of the intake's 144 routing violations in ``backend-6`` were shorts
between header inputs on M3 and M4 and the supply at the west edge::

    violation type: Short
        srcs: net:VDD net:header3_pointer[0]
        bbox = (0.4400, 46.9910) - (0.5440, 46.9930) on Layer M4

The first M5 strap pair stood 0.3 um from the edge, and its via stacks from
the M2 rails put M3 and M4 metal at every rail between x = 0.3 and 0.6 um,
so the inputs on every M4 track of the edge had one M3 track to leave by.
The intake's first pair now stands half a pitch (2.7 um) in.

The intake ran to its global route with the change: no overflow is left
after repair, where ``backend-6`` left 45, and setup at SS reads -60.7 ps
there against -90.4 ps. Its detailed route did not run to its end here, so
whether the shorts are gone is not known.

The top on the partitions' views of ``backend-6``
--------------------------------------------------

The top ran from its floorplan to its views on the stages of commit
``522291f``, on the partitions' views of ``backend-6``, whose lanes have
their edge pins spread. Global route left 44,361 overflows, 35,964 of them
on M6, against 56,826 in ``backend-5``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M6             3703105       1542279           41.65%            17 /  0 / 35964
    M7             3773847        831337           22.03%             0 /  4 / 1440
    Total         11964206       3808823           31.84%            29 / 11 / 44361

The overflow lies along the die's north and south edges between the lane
columns, and most of it along the south edge, where the clock, reset and
scan ports stand in the same channel as the south lanes' outer pins (map,
overflow per 2 um bin):

.. image:: img/erj_grt_7.png

Ten detailed routing passes on fourteen threads took 82 minutes and left
3,101 violations (5,182 after four passes in ``backend-5``), 2,908 of them
within 20 um of the south edge. By type they are shorts (1,175), end-of-line
keep-out (826), metal spacing (444) and cut spacing (384), most on M6 (958)
and M7 (786).

The top after its clock tree read -50.1 ps at SS and +6.5 ps of hold at FF.
Extracted after the detailed route it read -253.5 ps, and 2,550 Vt swaps
left -235.8 ps at SS and -66.2 ps of hold at FF. The stage times were 7 min
for placement, 4 for the clock tree, 19 for global route, 82 for detailed
route and 4 for the routed ECO and final stage.

.. image:: img/erj_final_7.png

The routed top, with the five partitions as blocks.

``signoff run signoff/erj.toml --record`` then ran whole in both modes in
75 minutes and gave SIGNOFF FAIL. The run read the layout of commit
``522291f``, and for its function checks the RTL with the new select,
which the working copy already held, so its levels check found the
partitions' runs older than ``rtl/erj_lane_head.sv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup at SS
     - -198.3 ps from ``payload1_data[407]`` into lane 1, 555 of 13,358
       endpoints; output budgets -111.2 ps at ``fetch3_valid``
   * - hold
     - -66.2 ps at FF from status registers to spare flops' scan inputs, in
       both modes
   * - slew
     - 1,491 pins over 320 ps at SS, worst 779.8 ps at ``repeater_1220/A``
   * - clocks
     - port registers' arrivals spread by 148.8 ps at SS on ``clk`` against
       47.2 ps and by 152.5 ps on ``hclk`` against 125 ps; clock slew at TT
       139.1 ps against 60 ps on 6 pins
   * - routing
     - 3,128 violations in 32 rules
   * - DRC
     - 19 rules with markers on the 407 windows checked, most
       ``V6.S.1-2-3`` (32,133) and ``M6.AUX.3`` (4,739)
   * - LVS
     - 128 shorts
   * - IR drop
     - VSS 1.87% against the top's 1.5%; VDD passes
   * - structure
     - ``ahb_hreadyout`` has drivers that can fight
   * - macros
     - the partitions' LEFs differ from those the layout was made with, in
       their M5 obstruction
   * - levels
     - the partitions' runs are older than the lane's RTL
   * - grid, electrical
     - two pending rows (the clock delay buffers' supply, the scan input
       buffers) under which nothing fails any longer; removed
   * - bench, gate-level runs, RTL, equivalence, crossings, coverage,
       mutants, constraints, corners, parasitics, placement, power, goals
     - pass

``scan_out[73]`` no longer has a second driver, since the clock tree stage
now buffers each scan input beside its pin. The netlist drives
``ahb_hreadyout`` twice::

    TIEHIx1_ASAP7_75t_L _8811_ (.H(ahb_hreadyout));
    TIEHIx1_ASAP7_75t_L stray_tie_1 (.H(stray_tie_net_1));
    assign ahb_hreadyout = stray_tie_net_1;

The placement hook had moved the port to a new tie cell near the west edge
and left the old net, which drives the west reset synchronizer's ``D`` and
``SETN``, with the port's name. In the database the two nets are apart, but
the netlist writer names the old net as the port. ``reconnect`` in
``flow/erj/place_hook.tcl`` now moves the name with the port. The top's
configuration now names the partitions' route views (``flow/route_view.py``)
as their LEFs, since the layout was made with them. Neither change has run
on the top yet.

Not run or not checked
----------------------

- ``scripts/check_targets.py``, flat timing and the scan shift simulation on
  the lane of this run, and the router's rules in the lane's sign-off;
- the intake beyond its global route, and its sign-off (its detailed route
  was started and stopped for lack of time);
- the top on the new partition views; the cause of the top's ``V6`` and
  ``M6`` DRC markers;
- a sign-off configuration for revision B.
