Eldana-ERJ integration notes
============================

Eldana-ERJ is delivered as one hard block, ``erj``, with its two partitions
(``erj_intake`` once, ``erj_lane`` four times) inside it. The chip sees only
the top's pins, its supply straps and its views. The ports and their
behaviour are specified in the interface specification, and the floorplan
and clocking in the plan. This note covers what the chip needs from the
block and what each hand-off file rests on.

The block is not signed off. The README gives the verdict of each level in
the last release run, and ``signoff/pending`` lists every open item with its
figure.

Views
-----

``make views`` builds the views of revision A for every level, and
``make final`` their GDS. ``make revb-build`` builds revision B's lane with
its views, and ``make revb-top`` the top's GDS with revision B's lanes and
the top's constraints for revision B.
Nothing here is committed. Every file is rebuilt from the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Revision A
     - Revision B
   * - GDS, partitions merged
     - ``build/erj/6_final.gds``
     - ``build/erj_revb/6_final.gds``
   * - abstract
     - ``build/erj/views/erj.lef``
     - revision A's
   * - netlist
     - ``build/erj/views/erj.v``
     - revision A's, with ``build/erj_lane_revb/views/erj_lane.v`` for the lanes
   * - timing at SS, TT and FF
     - ``build/erj/views/erj_SS.lib``, ``erj_TT.lib``, ``erj_FF.lib``
     - revision A's
   * - parasitics at SS, TT and FF
     - ``build/erj/views/erj_SS.spef``, ``erj_TT.spef``, ``erj_FF.spef``
     - revision A's
   * - constraints by mode
     - ``build/erj/views/erj_func.sdc``, ``erj_shift.sdc``
     - ``build/erj_revb/views/erj_func.sdc``, ``erj_shift.sdc``

Each partition has the same set under ``build/erj_lane/views/`` and
``build/erj_intake/views/``, and revision B's lane under
``build/erj_lane_revb/views/``. The intake does not change in revision B,
and revision B's top streams revision A's intake GDS. The top's database
does not change in revision B either: its cells, wires and ports are
revision A's, so its abstract, netlist, timing and parasitics serve both
revisions, and its GDS differs only in the lanes' metal above M1.

The constraints differ in one respect. Revision A's lane ties its
``spare_out`` low, so revision A's constraints hold ``u_lane0/spare_out`` to
``u_lane3/spare_out`` at 0 and the status snapshot bits that sample them
are not timed. Revision B's lane drives ``spare_out`` from its
out-of-window flag, so revision B's constraints, which ``make revb-top``
writes from revision A's, leave that case analysis out, and the path from each lane's flag into the snapshot is timed like any
other ``clk`` path. Chip timing of revision B must use revision B's
constraints and must not hold these pins constant. The path lies inside the
block, so the timing views carry no arc of it.

What each view rests on:

- The timing views come from each level's final database with its own
  extraction (the kit's ``rcx_patterns.rules``), one corner a session, with
  the SDC's port drivers left out so that the chip counts no driver twice.
  A view written with several corners loaded took the slow clock-to-output
  delays for the fast corner, which hides hold misses at the chip.
- The kit's SRAM (``fakeram7_64x256``) has one typical Liberty view, which
  serves every corner. Every path into or out of an SRAM, in the SS and FF
  views as in the sign-off runs, is an estimate.
- The partitions' views in the top are the partitions' own. The top's
  timing views therefore carry the partitions' clock insertion as the
  partitions' final databases give it.
- The abstract obstructs every layer the block uses over the whole die.

Outline and pins
----------------

The die is 378.432 um wide and 568.080 um tall (214,978 um\ :sup:`2`), for
the column between the egress pipeline and the MACs. Signal pins are on M6
at the east and west edges, 6,739 in all.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Ports
   * - west
     - 4,497
     - header links, payload return, fetch request and AHB-Lite, ordered
       north to south by the lane or intake pin each one enters
   * - east
     - 2,242
     - streams and credits (2,088), those of lanes 0 and 1 beside the north
       row and those of lanes 2 and 3 beside the south row; clocks, resets
       and test ports (154) in the middle row
   * - north, south
     - none
     -

Signals inside the block use M2 to M7, and its supply straps reach M9.

Supply
------

``VDD`` and ``VSS`` are M8 and M9 straps 1.6 um wide at a 10.8 um pitch,
which are the block's supply pins. The chip connects to them from above.
The specification allows 3% of static drop per rail. The block divides it
into 1.5% for the top's grid and 1.5% for each partition's grid, and the
chip's grid must stay within its own budget up to the straps. Each of the
32 SRAMs is counted at 1.5 mW. No signal uses M8 or M9.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Use
   * - ``clk``
     - 1.06 GHz (0.943 ns)
     - core: intake, lanes, east output registers
   * - ``hclk``
     - 400 MHz (2.5 ns), asynchronous to ``clk``
     - AHB-Lite registers

The block has its own clock trees, so both clocks enter at their pins on
the east edge. The timing views give the insertion delay, which the chip's
tree should balance against the registers that drive and receive the
block's ports. ``rst_n`` may be asserted at any time and is released inside
the block through a reset synchronizer on ``clk``. ``hresetn`` resets the
AHB-Lite slave directly and must be released on an ``hclk`` edge.

Port budgets
------------

The SDC's budgets are the specification's time outside the block. Minimum
delays are 0. In ``shift`` mode every port has 3.0 ns outside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Outside the block
   * - ``header<p>_*``
     - in, and ``header<p>_ready`` out
     - 380 ps
   * - ``payload<k>_*``
     - in
     - 470 ps
   * - ``fetch<k>_*``
     - out
     - 470 ps
   * - ``credit<k>_return``
     - in
     - 420 ps
   * - ``stream<k>_*``
     - out
     - 380 ps
   * - ``ahb_*``
     - in and out
     - 1.25 ns
   * - clocks, resets and test ports
     - in and out
     - 470 ps

Every port is driven from a register or a port buffer inside the block and
timed with a ``BUFx4`` driver and a 10 fF load outside it.

Test
----

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run
at 100 MHz. There are 74 chains from ``scan_in[73:0]`` to
``scan_out[73:0]``: 48 through the lanes (12 a lane), 20 through the
intake, 4 in the top's ``clk`` domain and 2 in its ``hclk`` domain. Each
chain lies in one clock domain and holds at most 1,000 flops. The scan
flops have only an inverting output, so a chain shifts out each bit
inverted as many times as it passes an inverting flop. ``scan_in`` must be
held at 0 in functional mode, and ``test_mode`` at 0 outside test.

Spare cells
-----------

Every level carries sets of spare cells for metal-only changes: a scan
flop, ``NAND2``, ``NOR2``, ``AO22`` (as a 2:1 mux), an inverter and a
buffer, their inputs tied, placed on a grid so that every cell of the level
lies within 25 um of a set. The lanes have denser SLVT sets over the head
tracker, whose loop revision B extends, and every level has a set at each
scan output. Spare flops hang on ungated clock leaves of their domain and
stand in the scan chains.

.. list-table::
   :header-rows: 1

   * - Level
     - Sets
     - Share of cell area
   * - ``erj_lane``
     - 258 (80 over the head tracker, 12 at scan outputs)
     - 2.95% at placement
   * - ``erj_intake``
     - 260 (20 at scan outputs)
     - 2.59% at placement
   * - ``erj``
     - 145 (6 at scan outputs, 13 added beside the repeaters)
     - 2.51% at placement

Revision B
----------

Revision B changes metal only and uses the spare cells of revision A. Its
GDS replaces revision A's with the same outline, pins, device layers and
M1. Each lane has a spare input and output, which revision A ties off and
routes to the AHB-Lite block in the top, and the ``skip_select`` enable of
revision B's long step, which revision A holds low.

Only the lane changes. The top's RTL, netlist and routed database are
revision A's, since the crossings of the flag, the ``OUT_OF_WINDOW``
register and the ``skip_select`` tie are all in revision A, and the lanes
keep their pins. In revision B the lane leaves ``skip_select`` unread, so
the top's tie cell beside each lane drives a port with no load.
