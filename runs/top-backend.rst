top-backend: the top's spare sets, clock tree and routes on early partition views
=================================================================================

The top was taken through placement, clock tree synthesis and global routing
on views of the partitions' clock tree databases (the intake's from about
commit ``a452cd4``, the lane's from about ``dd36e1a``), before their routed
views exist. Its own stages ran at commit ``6a46312`` with the changes
described here, through ``make`` on four threads, with the partition views marked as up to date (``make -o``)
so that make did not try to route the partitions first. Every figure here is
early, because views from a clock tree database carry about 40 ps more clock
latency than the routed block's and their parasitics are estimated from
placement.

Early partition views
---------------------

``flow/views.tcl`` extracts its parasitics with the rule-based extractor, which
finds no wires in a clock tree database (``RCX-0107``), writes no SPEF and
stops when it reads the SPEF back. ``flow/erj/early_views.tcl`` sources it with
the extraction replaced by the placement estimate that the tree stage itself
uses (the level's clock wire layer, ``setRC.tcl``), and writes the estimate
as the SPEF::

    LEVEL=erj_lane CORNER=SS VIEW_SOURCE=build/erj_lane/4_cts.odb \
      openroad -no_init -exit -threads 1 flow/erj/early_views.tcl

Each partition's view was written once a corner, SS, TT and FF. The clock
tree arcs of the ``clk`` pin are:

.. list-table::
   :header-rows: 1

   * - View
     - SS min / max rise (ps)
     - FF min / max rise (ps)
   * - ``erj_lane``
     - 264.5 / 353.9
     - 162.4 / 222.2
   * - ``erj_intake``
     - 250.8 / 315.8
     - 154.7 / 196.3

Spare sets
----------

``flow/spares.tcl`` sizes the top's sets from the cells present after global
placement, 2,290 um2, before the placement hook plants about 14,000
repeaters. The top then ended with 115 sets in 6,819 um2 of cells, 1.30%.
The hook now adds sets once its first repeaters stand, until the sets hold
``spare_area_percent`` (2.5%) of the cell area. Each new set goes to the free
rows nearest the cell that is farthest from any set, so the new sets also
close the largest gaps in reach. The new flops take the clock port of the
nearest flop, as the first sets do.

The chains are then stitched again by ``flow/scan_stitch.tcl`` on the cells'
final positions, with the new flops among them. The repeaters that served
the old chain order are left without loads and are removed (116), and the
new long hops get repeaters like any other net (190 on 37 nets). The timer
misses the constant of a tie cell that is added after timing has been
updated, so check_design listed the new flops' data inputs as unconstrained.
The hook holds those pins at 0 by case analysis for the rest of the placement
session. Later stages read the database afresh and see the tie.

.. list-table::
   :header-rows: 1

   * - Placement
     - Sets
     - Share of the cell area
     - Worst cell to a full set
     - Chains
   * - ``place-7``
     - 115
     - 1.30% of 6,819 um2
     - 22.3 um
     - 4 of 681 to 682 on ``clk``, 2 of 316 on ``hclk``
   * - this run
     - 222
     - 2.47% of 6,937 um2
     - 17.0 um
     - 4 of 703 on ``clk``, 2 of 327 on ``hclk``

From ``scripts/check_floorplan.py``::

    PASS scan_chains        4 clk chains of 703 to 703 flops, 2 hclk chains of 327 to 327 flops; 68 chains pass into hardened blocks
    PASS spare_share        222 sets, 171.5 um2, 2.47% of 6937 um2 of cells (planned 2 to 3%)
    PASS spare_reach        worst 17.0 um from a cell to a full set (222 of 222 sets full)
    PASS spare_cells        222 sets fixed, gates tied and dont_touch
    PASS spare_flops        222 spare flops on ungated clocks, on scan_en and in the chains

The shift simulation of the placed top with the partitions' placed netlists
(``scripts/scan_shift.py erj``, as ``make scan-erj`` runs it) passes::

    scan_shift: PASS 74 chains, 61594 flops checked over 1766 cycles

Clock tree
----------

OpenROAD's tree builder does read the views' ``clock_tree_path`` arcs. It
puts the partitions' clock pins and the clock gates on a macro tree and the
top's registers on a register tree behind ``clkbuf_regs_0_clk``, and its
latency balancer delays the register tree until the top's registers match
each partition's pin arrival plus the view's insertion delay (22 delay
buffers on ``clk``). It takes that delay as the mean of the rise and fall
values of the maximum arc, where the partition's registers lie between the
minimum and the maximum arc, so the partitions' registers came out 49 to 82 ps
ahead of the top's at SS. ``after_clock_tree`` in ``flow/erj/clock.tcl`` now
measures each partition against the top's mean register arrival, taking the
middle of the view's rise arcs as the partition's mean register, and adds a
``BUFx2`` at a partition's clock pin a round at a time until it is within
8 ps. The first buffer at a lane made its pin 11 ps earlier, since it took the
pin's 16.5 fF off a long wire, so the chain is measured at every round and not
sized from its first buffer.

.. list-table::
   :header-rows: 1

   * - Parasitics, corner
     - Partition pins (ps)
     - Pin skew (ps)
     - Top registers, mean (ps)
     - Partition registers from the top's (ps)
   * - placement, SS, after the tree builder
     - 290.1 to 348.9
     - 58.8
     - 681.2
     - -81.9 to -48.9
   * - placement, SS, after 21 delay buffers
     - 369.4 to 409.4
     - 40.0
     - 681.5
     - -2.9 to +11.2
   * - placement, SS, ``4_cts.odb``
     - 372.2 to 414.5
     - 42.2
     - 686.4
     - -5.0 to +37.2
   * - placement, FF, ``4_cts.odb``
     - 217.1 to 237.0
     - 19.9
     - 425.2
     - -15.8 to +4.0
   * - global route, SS
     - 420.8 to 497.3
     - 76.5
     - 759.9
     - -29.9 to +46.6
   * - global route, FF
     - 258.7 to 291.7
     - 33.0
     - 482.7
     - -42.3 to +1.4

The placement rows estimate the clock wires as the tree stage does, on M7,
the top's clock layer. The first two come from the stage's own session with both
corners loaded. The buffers are placed just outside the partition's edge,
but the channel at lane 0's pin is full of repeaters, so legalization spreads
its chain over 25 um and the lane's registers end at +37.2 ps. The global
route rows come from a route that overflows (see below), so their detours
are not final.

``scripts/check_targets.py --database erj build/erj/4_cts.odb`` fails the
clock at the partition pins::

    FAIL erj.clock_boundary            partition registers +111.7 ps from the top's 2814 registers at worst (u_intake: pin 252.5 ps, view 283.3 ps, top mean 424.1 ps), 15.4 ps between partitions, pin skew 41.3 ps; within 47 ps

The check reads the database through ``read_stage``, which estimates clock
wires as M5, and the same database then gives 267 ps at the intake's pin
where the M7 estimate of the tree stage gives 405 ps. The three estimates
disagree by more than the 47 ps tolerance, so the balance can only be judged
on the routed top with the partitions' routed views, whose insertion delay
will be about 40 ps shorter. The correction after the tree builder must then
run again.

The top's registers are clocked about 680 ps after the ``clk`` port at SS,
because they wait for the partitions' pins (about 300 ps from the port) and
the partitions' own trees (about 300 ps). The SDC times ``rst_n`` with an
input delay from a register at the mean arrival and a maximum delay of one
period that ignores clock latency, so every path from ``rst_n`` misses by the
tree's latency::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_west_reset_synchronizer.sync_stage1$_DFF_PN0_
                                -423.6   slack (VIOLATED)

The stage ends at SS with setup WNS -435.2 ps (TNS -4,248) and hold +10.6 ps,
and at FF with setup -141.5 ps and hold -20.2 ps. Besides ``rst_n``, the
worst paths are ``top_reset`` to the lanes' ``reset`` pins (-143.1 ps, behind
five hold buffers) and the lanes' ``scan_out`` bits to their ports (-112.4 ps,
516 ps inside the lane). Its setup repair took about 940 of the 13,898 repeaters
out again (939 buffers removed) while it chased these paths, which leaves
22 pins over the 320 ps slew limit (up to 346 ps).

Routing
-------

The global route stage (``make grt-erj``) was stopped after 53 minutes.
FastRoute runs eight iterations, then takes the non-default rule off one
clock net (``GRT-0273``) and starts again, and 39 nets carry the rule. A
global route of the same database with the rules taken off and a single
iteration shows why::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1258451        597793           47.50%            39 /  1 / 162507
    M3             1380023        599992           43.48%             0 / 217 / 105305
    M4             1152380        639596           55.50%            86 /  1 / 255469
    M5             1036509        357027           34.45%             0 / 183 / 78285
    M6             1934419       1175539           60.77%            41 /  1 / 458747
    M7             3773847        840011           22.26%             1 / 29 / 55505
    Total         10535629       4209958           39.96%            167 / 432 / 1115818

With 40% of the tracks used, the overflow lies in the die's edge channels.
Of the 20,000 congested cells that the report lists (it stops there), 85%
of the overflow lies within 45 um of the die's edge. It sits in the east
channel beside the lanes' stream outputs (x 320 to 365 um, y 50 to 150 and
400 to 500 um), in the west channel at the intake's header inputs and the
lanes' west pins, and in the strips between the lanes and the north and
south edges. The nets there are the partitions' buses and their repeater
chains. At that route, setup is -538.6 ps at SS and hold -51.8 ps at FF.
Detailed routing was not started, since the route overflows. The cure lies
in the floorplan (channel widths at the die edge and the order of the edge
pins) or in fewer repeaters on the buses, and each reruns every stage of the
top.

``flow/erj/long_nets.tcl`` now also reads the routed wire once a database
holds one, since a detour can take a net over 250 um that is shorter between
its pins. A branching net whose wire adds up to more than 250 um fails as
well, since the check does not follow the route from the driver. On the
clock tree database it finds one net over 250 um::

    signal nets 38555, longest 310.3 um, over 250 um 1, branching with more wire 0, cells over partitions 0
       310.3      4       0.0  ahb_hreadyout

``ahb_hreadyout`` is a constant output. Synthesis gave it the ``TIEHI`` of
the west reset synchronizer, which stands at x 300 um, and the hook moves a
tie to its largest group of loads, so the port is left 300 um away.

.. image:: img/erj_cts_early.png

Not run or not checked
----------------------

- Detailed routing, the long-net check on a routed database (the routed
  length has never been read), fill, GDS, extraction and sign-off of the top.
- The clock balance on routed views and a routed top. The balance was set
  with placement estimates that disagree with each other by up to 150 ps.
- Hold at FF misses by 20.2 ps after the tree stage.
- The ``rst_n`` bound, the reset paths to the lanes and the lanes' scan
  outputs, which miss setup by 435, 143 and 112 ps.
- ``ahb_hreadyout`` runs 310 um from its tie cell.
- The west reset synchronizer stands at x 300 um, far from the west edge
  whose outputs it serves. Placement already missed ``fetch0_valid`` by
  91.8 ps through it.
- The partitions' views came from clock tree databases whose parasitics are
  estimated, not extracted.
