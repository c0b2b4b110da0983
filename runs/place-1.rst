place-1: first placement of every level
=======================================

Commit ``308f7b5`` RTL with the flow of this commit, ``make place``, six
threads for the lane and the top, three for the intake. Slow corner, ideal
clocks, the SDC's uncertainty and 5% derates, after global and detailed
placement and one round of repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, synthesis / plan
     - Outline (um)
     - Utilization
     - Cells placed
     - SLVT
     - WNS / TNS (ps)
   * - ``erj_lane``
     - 40,159 / 21,000
     - 166.3 x 217.35
     - 53.2%
     - 46,429
     - 6.5%
     - -39.4 / -748
   * - ``erj_intake``
     - 30,025 / 24,000
     - 177.5 x 82.35
     - 53.1%
     - 37,365
     - 3.2%
     - -1.2 / -1.9
   * - ``erj``
     - 7,266 own / 9,000
     - 362.9 x 544.3
     - 82.2% with the partitions
     - 29,265
     - 4.6%
     - -1043 / -177,616

.. image:: img/erj_lane_place.png

The lane's worst paths are its fetch outputs::

    Startpoint: u_fetch.fetch_pointer[17]$_SDFFE_PP0P_
    Endpoint: fetch_pointer[17] (output port clocked by clk)
                                 172.4   data arrival time
                                 -39.4   slack (VIOLATED)

The fetch output budget of 780 ps leaves the lane 133 ps for the flop, an
output buffer and the wire to the north edge. Next is ``credit_return`` into
the credit counter at -36 ps. Both are within the 5% of the period (47 ps)
that the trial netlist allows.

The head-advance loop does not keep its 300 ps. Inside the head tracker the
worst path has -1.9 ps of slack (``head_plus2`` to ``next_empty``), paths
from ``head_valid`` keep 172 ps, and the head tracker to the store's read
address keeps 262 ps. This is open.

The intake's worst path runs from the matcher's lock register through the
grant to the output data registers of lane 1, at -1.2 ps.

The top misses by a nanosecond. The east output registers are placed far
from the east edge and drive 77 fF of unbuffered wire, with 908 ps of slew,
and nets over the partitions reach 2.2 ns of slew, since the flow has no
repeaters in the channels yet::

    Startpoint: u_east0.stream_data[19]$_DFF_P_
    Endpoint: stream0_data[19] (output port clocked by clk)
                                1576.1   data arrival time
                               -1043.1   slack (VIOLATED)

The lane is 1.9 times its planned cell count, so at 52% it is 11 um wider than
the first estimate, and the die grows from 340 x 510 um to 362.9 x 544.3 um.
The middle row is then 82.35 um tall and holds the intake at 53.1%.

Stage times on six threads for the lane: synthesis 56 to 67 s, floorplan 79
to 95 s, placement 343 to 370 s, views 38 s.

Not run: clock trees, hold, routing, scan stitching and spare cells.

The floorplan check found the top's west and east channels at 12.1 um,
against 12 um at most, because the outline rounded them up to the 0.432 um
placement grid. The edge channels now round down. Rerun as ``place-2`` with
four threads: the lane and the intake are unchanged (-39.4 and -1.2 ps), the
top is 362.0 x 544.3 um with channels of 11.7 um at most, a ratio of 1.504,
and WNS -1060 ps.
