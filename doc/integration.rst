Eldana-ERJ integration notes
============================

Eldana-ERJ is delivered as one hard block, ``erj``, with its two partitions
(``erj_intake`` once, ``erj_lane`` four times) inside it. The chip sees only
the top's pins, its supply straps and its timing views. The ports and their
behaviour are specified in the interface specification. This note covers
what the floorplan, the supply, the clocks and test need from the chip.

The block is not signed off. Its open items and their figures are listed in
``signoff/pending``.

Views
-----

``make views-erj`` builds the hand-off views from the top's final database,
and ``make final-erj`` its GDS. Each rebuilds the partitions first where
their inputs changed.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS, partitions merged
     - ``build/erj/6_final.gds``
   * - abstract
     - ``build/erj/views/erj.lef``
   * - netlist
     - ``build/erj/views/erj.v``
   * - timing, one corner each
     - ``build/erj/views/erj_SS.lib``, ``erj_TT.lib``, ``erj_FF.lib``
   * - parasitics
     - ``build/erj/views/erj_SS.spef``, ``erj_TT.spef``, ``erj_FF.spef``
   * - constraints
     - ``constraints/erj.sdc`` (``func``), ``constraints/erj_shift.sdc``
       (``shift``)

The timing views are written in one session per corner and without the
SDC's port drivers, so that the fast view carries fast clock-to-output
delays and no driver delay is counted twice at the chip.

Outline and pins
----------------

The die is 365.5 um wide and 548.6 um tall (run ``place-7``), for the
column between the egress pipeline and the MACs. Signal pins are on M6 at
the edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - header links, payload return, fetch request, AHB-Lite, ordered north
       to south by the lane or intake pin each one enters
   * - east
     - streams and credits, those of lanes 0 and 1 beside the north row and
       those of lanes 2 and 3 beside the south row; clocks, resets and test
       ports in the middle row
   * - north, south
     - none

Signals inside the block are routed on M2 to M7, and its supply straps
reach M9. The abstract obstructs M1 to M9 over the whole die, so the chip
routes around the block.

Supply
------

``VDD`` and ``VSS`` are M8 and M9 straps 1.6 um wide at a 21.6 um pitch,
which are the block's supply pins. The specification allows 3% of static
drop per rail. The block uses 1.5% in the top's grid and 1.5% in the
partitions' grids, and the chip's grid must stay within its own budget up
to the straps. Each of the 32 SRAMs is counted at 1.5 mW.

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

The block has its own clock trees, so both clocks enter at their pins. The
timing views give the insertion delay, which the chip's tree should balance
against the registers that drive and receive the block's ports. ``rst_n``
may be asserted at any time and is released inside the block through a
reset synchronizer. ``hresetn`` must be released on an ``hclk`` edge.

The port budgets of the SDC are the specification's: 380 ps outside the
block for headers and their ready, 470 ps for payload, fetch requests, the
core reset and test ports, 420 ps for credits, 380 ps for streams, and
1.25 ns for AHB-Lite. Minimum delays are 0.

Test
----

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run
at 100 MHz. There are 74 chains from ``scan_in[73:0]`` to
``scan_out[73:0]``: 68 through the partitions, 4 in the top's ``clk``
domain and 2 in its ``hclk`` domain, each of one clock domain and at most
1,000 flops long. The scan flops have only an inverting output, so a chain
shifts out each bit inverted as many times as it passes an inverting flop.
``scan_in`` must be held at 0 in functional mode.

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
keep their pins. The top's GDS is streamed again with revision B's lanes. In
revision B the lane leaves ``skip_select`` unread, so the top's tie cell
beside each lane drives a port with no load.
