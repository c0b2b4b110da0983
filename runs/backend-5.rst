backend-5: the top's tracks over the partitions, and the lane's edge pins
=========================================================================

Global route of the top overflowed by 395,803 in ``backend-4``, 347,885 of it
on M6 over the partitions. This run finds that half of it came from the
global router's model of the partitions rather than from the buses, takes
the top through detailed routing on the partitions' views of ``backend-4``,
and spreads the lane's edge pins. Commits ``84f7990`` and ``645a54e``.

Cause of the top's overflow
---------------------------

The router's own resource table showed M6 with half the resources of M7,
though both have a 64 nm pitch and the die's M6 straps cover only 10.2% of
its area::

    Layer     Direction    Resources     Resources    Reduction (%)
    M6         Horizontal    2559044       2559044          0.00%
    M7         Vertical      4869387       4869387          0.00%

Taking the M6 straps out raised M6 to 2,966,379, and taking the partitions
out raised it to 4,823,736. The partitions' abstracts obstruct M1 to M5 over
their whole area, and OpenROAD's global router halves the capacity of every
gcell of a layer that lies above a block's obstruction on the layer below
(``adjustTransitionLayers``, which leaves room for wide vias into a block).
A routing blockage on M5 of the same size does not do this.

Fix
---

The top reads its own copies of the partitions' abstracts, written by
``flow/route_view.py``, in which the M5 obstruction covers a 0.5 um band
along the edges, and the floorplan closes the rest of M5 over each partition
with a routing blockage that overlaps the band, after the grid is built.
Every router sees the same layout as before. The hand-off abstract is not
changed. The earlier record ``top-route`` read 2,559,044 as M6's full track
count; it was half of it.

Each variant below is one iteration of global route by hand on the clock
tree database of ``top-route`` (``backend-3`` views), with the flow's layer
adjustments and the clock rules off:

.. list-table::
   :header-rows: 1

   * - Partition abstract at the top
     - M6 resources
     - M2
     - M4
     - M6
     - Total overflow
   * - whole-area M5 obstruction
     - 1,934,419
     - 14,078
     - 70,846
     - 467,758
     - 563,210
   * - M5 band and blockage
     - 3,703,105
     - 6,392
     - 19,451
     - 114,585
     - 149,039

The top's stages then ran from the floorplan on the views of ``backend-4``:

.. list-table::
   :header-rows: 1

   * - Top, global route stage
     - Cells after the tree
     - SS setup (ps)
     - FF hold (ps)
     - M6 overflow
     - Total overflow
     - Run time
   * - ``backend-4`` (``backend-3`` views)
     - 37,228
     - -357.7
     - -84.6
     - 347,885
     - 395,803
     - 51 min
   * - this run
     - 37,889
     - -242.5
     - -65.9
     - 46,852
     - 56,826
     - 39 min

After the clock tree the top stood at -39.7 ps at SS and -13.6 ps of hold at
FF. What overflow is left lies in the pin strips of the lanes' outer edges,
where each lane's 1,056 north pins sat within 54 um, and in the west channel
beside the intake (map below, left ``backend-4``, right this run, overflow
per 2 um bin from the router's congestion report, drawn by
``scripts/congestion_map.py``).

.. image:: img/erj_grt_5.png

With that much overflow the stage does not repair timing on global route
wires, so its setup and hold figures are those of the clock tree stage's
repairs.

The lane's edge pins
--------------------

The lane's 1,056 north pins took consecutive M5 tracks, 54 um of the 97 um
centre column, and its 725 south pins 37 um. Four trials spread them and
changed the kit RAM's view in the same way as the partitions at the top
(the router also halves M5 over the RAMs' M4 obstruction). Each ran from the
floorplan to the global route stage in a scratch copy:

.. list-table::
   :header-rows: 1

   * - Lane trial
     - Threads
     - Cells after the tree
     - SS after the tree (ps)
     - Overflow before repair
   * - ``backend-4``, packed pins
     - 6
     - 61,574
     - -66.0
     - 74
   * - A: both edges over the column, RAM band 0.5 um
     - 6
     - 65,522
     - -115.2
     - 6,215
   * - B: both edges over the column
     - 4
     - 64,373
     - -107.8
     - 4,128
   * - C: as A, RAM band 2 um
     - 4
     - 66,303
     - -102.2
     - 6,517
   * - D: south over the column, north stopping 15 um short of the east column
     - 6
     - 61,072
     - -77.0
     - 31

The RAM band put the overflow along both RAM columns' pin edges, where the
blockage took part of the gcells that the router's pin access counts on
(A). Spread to the east column, the north pins brought the stream outputs
next to the store RAMs' pins, and the lane's north-east corner overflowed
(B). D is in the flow. Its global route stage, after repair on placement
wires and a second route, left 36 overflows, -123.0 ps at SS and -18.7 ps of
hold at FF, against 86, -152.2 ps and -34.7 ps for ``backend-4``. The
head-advance loop kept 300.9 ps after the tree.

Detailed routes
---------------

The top's detailed route ran four passes on fourteen threads in 2 h 15 min,
with a peak of 18.1 GB::

    [INFO DRT-0199]   Number of violations = 52459.
    [INFO DRT-0199]   Number of violations = 12593.
    [INFO DRT-0199]   Number of violations = 9560.
    route: 5182 violations after detailed route

Of the 5,182 left, 4,631 lie within 20 um of the die's south edge, in the
strips below the south lanes' packed pins, and 284 within 20 um of the
north edge. By type they are shorts (1,695), end-of-line keep-out (1,532),
metal spacing (890), cut spacing (608), end-of-line spacing (339) and cut
shorts (118), most on M6 (1,288) and M7 (1,027). Extracted, the routed top
missed setup at SS by 202.8 ps and hold at FF by 76.6 ps. The routed ECO
swapped 2,252 cells to a faster Vt, which left -184.7 ps at SS; it adds no
hold buffers.

The lane's detailed route on trial D's global route (two passes, seven
threads, run beside the top's in 2 h 32 min) left 15,135 violations,
against 16,794 for ``backend-4``. Of them 14,402 lie in the centre column,
mostly on M3 (5,875) and M2 (4,732), and only 585 in the north and south
bands where the pins are. So the packed pins were not the main cause of
the lane's routing violations. The centre column holds all of the lane's
logic. This record first read the 20,606 um\ :sup:`2` of cells after the
tree as logic alone, but the figure includes the RAMs, and the logic fills
34% of the core beside them (``backend-6``, where ten passes left 109
violations).

The top after its final stage
-----------------------------

Fill, GDS and the top's views ran (``make final-erj views-erj``). Flat
timing could not run: the lane's SPEF of ``backend-4`` puts the node of
``fetch_pointer[10]`` into the net ``fetch_pointer[0]``, one of the lane's
routing shorts::

    FAIL read   the SPEFs could not be stitched (exit 2): FAIL read   build/erj_lane/views/erj_lane_SS.spef:
                node fetch_pointer[10] of net fetch_pointer[0]

``scripts/check_targets.py`` on the three final databases with their
extracted SPEFs put the partitions' registers within +43.9 ps of the top's
2,760 registers (pin skew 64.5 ps, 42.8 ps between partitions), inside the
47 ps bound, which the clock tree database had missed by 60 ps. It counted
319,514 placed cells (4 x 60,548 + 52,327 + 24,995).

``signoff run signoff/erj.toml --record`` on the routed top found, among
the checks that had ended when this record was written:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup at SS
     - -194.3 ps from ``payload1_data[364]`` into lane 1, 838 of 13,358 endpoints
   * - output budgets at SS
     - -112.9 ps at ``fetch1_valid``, 28 endpoints
   * - hold at FF
     - -76.6 ps from a status register to a spare flop's scan input, 31 endpoints
   * - slew
     - 1,634 pins over at SS, worst 768 ps at ``repeater_1215/A``
   * - port buffers
     - ``scan_in[73]`` meets logic without a buffer
   * - structure
     - ``ahb_hreadyout`` and ``scan_out[73]`` have drivers that can fight
   * - supply pins, IR drop
     - the 21 clock delay buffers of the top's tree have no supply, so IR drop could not run
   * - equivalence, crossings, bench, gate-level runs, coverage, mutants, power, placement
     - pass

The clock delay buffers are dont_touch, which global connection skips.
``flow/erj/clock.tcl`` now joins their supplies before it sets that; the
top's stages from the clock tree on have not been run with the change.

Not run or not checked
----------------------

- the top's sign-off checks that had not ended when this record was
  written (routing, DRC, LVS and the rest), and the scan shift simulation
  of the top;
- the lane's routed ECO, final stage, views and sign-off run on trial D;
- the intake was not run again, and the top used the partitions' views of
  ``backend-4``, whose lanes still have packed pins;
- trials A to C did not go beyond the global route stage, and ran on
  scratch copies; B and C ran on four threads, which places differently.
