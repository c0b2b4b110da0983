backend-2: partitions through global route without overflow
============================================================

The lane and the intake were taken from synthesis through global route again
at commit ``dd36e1a``, on six threads each, with three changes since
``backend-1``: the long step's select is the lane input ``skip_select``, the
lane has no rows above its west RAM column, and global routing is a stage of
its own that repairs timing with up to 50 congested cells left. Wires are
estimated from placement at the clock tree and from the global route after
it, with the slow and fast corners loaded together.

Congestion
----------

The overflow of ``backend-1`` sat at the corner of the top cell buffer RAM,
whose 523 pins take every M4 track of its east edge, and the cells of the
band above it. The floorplan now cuts the 47 rows above the west column back
to the column's edge (35.25 um), which leaves that band to the wires. The
global route then had 16 overflows in 7 cells, all near x 57 um, y 64 um in
the centre, against 1,834::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              690602        374171           54.18%             0 /  0 /  0
    M3              908739        653070           71.87%             0 /  0 /  0
    M4              715823        316651           44.24%             1 /  0 /  2
    M5              683800        365011           53.38%             2 /  2 / 14

.. image:: img/erj_lane_grt_2.png

The lane after repair at global route. The band above the west column
(top left) holds no cells.

Long-step select
----------------

With ``skip_select`` a live input, repair now buffers the select's fanout,
and the lane's clock tree stage leaves 5 pins over the slew limit, the worst
by 21.5 ps on a repair buffer, against 216 in ``backend-1``. The head-advance
loop keeps 306.3 ps after the clock tree, with the long step's paths now
timed.

Hold repair
-----------

The lane's clock tree stage inserts 12,973 hold buffers, and the intake's
first run stopped at its limit of 40% of the cells (17,237 buffers, still
-43.7 ps). Flop clock arrivals in the intake lie between 323 and 378 ps at
SS, so the misses are many small ones on short flop-to-flop and scan paths
after the 5% derate, plus the chains' first flops behind ``scan_in``. A trial
that let hold repair use the kit's ``HB`` delay cells halved the lane's
buffers (6,990), but it put whole ``HB4xp67`` cells on port paths with narrow
windows (``payload_data``, 720 ps of input delay) and the lane's setup after
the clock tree fell from -53.1 to -139.9 ps, so it was dropped. The intake's
repair may now add 60% of its cells.

.. list-table::
   :header-rows: 1

   * - Level, stage
     - SS setup WNS / TNS (ps)
     - SS hold (ps)
     - FF setup / hold (ps)
     - Other
   * - lane, placement
     - -71.6 / -1,395
     -
     -
     - 49,450 cells, 53.7%; loop 299.3 ps
   * - lane, clock tree
     - -53.1 / -7,846
     - +18.9
     - +18.2 / +2.3
     - 65,613 cells, 12,973 hold buffers, 57.8%; loop 306.3 ps
   * - lane, clock tree with ``HB`` cells (dropped)
     - -139.9 / -18,700
     - +18.9
     - +18.2 / +2.3
     - 59,630 cells, 6,990 hold buffers, 57.1%
   * - lane, global route before repair
     - -180.8 / -66,440
     - -1.0
     - +31.4 / -27.7
     - overflow 16 in 7 cells
   * - intake, clock tree
     - -35.1 / -602
     - -40.9
     - +49.7 / -29.6
     - 63,926 cells, 20,836 hold buffers, 69.9%
   * - intake, global route after repair
     - -46.5 / -763
     - +14.0
     - +52.9 / +8.1
     - overflow 0

Detailed routing
----------------

The intake's detailed route started from its repaired global route at
04:50 on six threads. Pin access took 15 minutes, and the router then held
about 20 GB. The violations after each pass were:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
   * - 0
     - 22,220
   * - 1
     - 4,796
   * - 2
     - 3,794

Each pass took 30 to 50 minutes at 70% utilization, so the route had not
ended when this record was written. The lane's detailed route was started as
well, and stopped at 35% of its first pass (12,431 violations, 19.6 GB and
growing), because two routes of this size do not fit in the machine's 47 GB
together. The two routes must run one after the other.

A trial split each clock gate of the intake that drives more than 64 flops
into copies beside groups of its flops (28 gates, 420 copies), to shorten the
gated branches that the rest of the tree is delayed to match. After the
clock tree it took 19,099 hold buffers against 20,836, with flop clock
arrivals from 152 to 343 ps against 161 to 378 ps and setup at SS of -81.3 ps
against -35.1 ps, so it was not kept. Most of the arrival lies ahead of the
registers' own tree, in the root and the delay buffers that balance it.

Not run: the routed ECO stage, fill, extraction of a final database, GDS,
views and the sign-off runs.
