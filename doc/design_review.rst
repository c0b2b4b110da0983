Design review record
====================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second reading of the plan found four
more cases (S1 to S4), and the revision B trial on the routed lane a fifth
(S5), after which the plan was read again for that change. Each row gives the failing case, its severity, the fix
now in the specification, and the testbench run or flow run that covers it.
The findings of the first full pass through sign-off follow in a table of
their own.
Bench runs are named by their plusargs (``test=window`` and so on).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tags 10, 11 and 12 arrive in order, 10 and 12 with two beats in bank 0.
       Beat 0 of tag 12 waits behind the read of tag 10. Its valid bit was set
       with its last beat and the head read row 12 before the beat was
       written, so tag 12 left with stale bytes.
     - high
     - An entry's valid bit is set only once its last beat is in the SRAM.
     - ``test=bank_conflict``, assertion in the store
   * - R2
     - With one queue per pipe, two pipes holding lane 2 headers and two
       holding lane 1 headers left lanes 0 and 3 idle. Random lanes saturate
       near 655 words per 1,000 cycles.
     - high
     - One one-beat queue per lane behind each pipe and a 4x4 round-robin
       matcher. The rate with random lanes is measured and stated.
     - ``test=random_lanes``
   * - R3
     - The latency case could not occur, since a header never finds its
       payload already buffered. A 40-byte header with one cell took 13
       cycles.
     - medium
     - Latency counts from the later of the header's last beat and the first
       needed cell at the west pins. Header path 11 cycles, cell path 6.
     - ``test=workload`` (``latency_cycles``)
   * - R4
     - The credit counter loaded the limit at reset, before software could
       write it, so a lane never started or overran its receiver.
     - medium
     - Lanes leave reset disabled, and the limit and enable arrive together
       (see R8 and S2).
     - ``test=credits``
   * - R5
     - West pins and intake pins exceeded their slots: 4,497 west pins
       against 3,945 slots on M6 alone, 1,130 intake outputs against 777 M4
       slots.
     - medium
     - 12 um west channel so that pins use M4 and M6, one-track spacing
       ordered by destination, intake inputs and lane 1 and 3 outputs as M5
       area pins.
     - ``place-1``: intake header and lane 1 and 3 data as M5 area pins in
       six rows. Routed in ``backend-10`` with the top's M6 straps cut back
       over each row; 55 M5 shorts remain against the intake's obstruction
       at rows 2 to 5, listed in ``signoff/pending``
   * - R6
     - With the window full, tag 90 (offset 64) was discarded and the lane
       hung at tag 90. A two-beat header split across the window edge wrote
       only its second beat.
     - high
     - Offsets from ``WINDOW_DEPTH`` to 127 wait, offsets of 128 or more are
       discarded and counted, and the decision is made on the first beat.
     - ``test=window``
   * - R7
     - A core reset with 24 requests outstanding left the payload channel 14
       cells out of step, and the head restarted at 0 while the pipes went on.
     - high
     - Outstanding requests are counted and unexpected cells dropped, no
       request for ``RETURN_LATENCY`` cycles after reset, first tag after a
       core reset is 0.
     - ``test=core_reset``
   * - R8
     - The credit limit crossed from ``hclk`` by a handshake that was itself
       in reset, and a core reset with a full receiver let 16 words overrun.
     - high
     - Lanes leave reset disabled, and enable and limit cross in one
       handshake.
     - ``test=credits``, ``test=core_reset``
   * - R9
     - ``header<p>_ready`` stayed high for two edges after ``rst_n`` fell, and
       a write in the first ``hclk`` cycle after ``hresetn`` was lost.
     - high
     - The asynchronously asserted core reset gates every ready and valid
       output, and ``hresetn`` resets the AHB-Lite slave directly.
     - ``test=core_reset``, ``test=fabric_reset``
   * - R10
     - A spare flop on a gated clock leaf would miss revision B's
       out-of-window flag.
     - medium
     - Spare flops hang on ungated leaves of their domain.
     - ``scripts/check_floorplan.py`` item ``spare_flops`` on ``place-5``
       (263 spare flops in the lane on ungated clocks)
   * - R11
     - Revision B's added term needed 269 ps at SS with 25 um spare spacing
       against 150 ps kept on the head-advance loop.
     - high
     - 300 ps kept on the loop, SLVT spares over the head tracker, bank read
       addresses that always carry their first pending row, trial ECO before
       freeze.
     - ``loop-reserve`` (305 ps kept after placement), ``eco/count_gates.sh``
       (2 and 5 generic gates in the lane), and ``make revb`` on the routed
       lane of ``backend-10`` (1 and 9 spare cells, the select's path at
       59.7 ps at SS)
   * - R12
     - 450 um of unbuffered M6 gave 661 ps of slew at the intake against the
       kit's 320 ps.
     - high
     - No top-level net runs more than 250 um without a buffer.
     - ``top-repeaters`` and ``flow/erj/long_nets.tcl`` (longest 248 um after
       placement). Open once routed: on the routed top of ``backend-11``,
       310 signal nets carry more than 250 um of wire, 308 of them from one
       driver to one load, the longest 385.0 um (``repeater_net_445``);
       ``flow/erj/long_nets.tcl`` cannot read a routed wire's length in
       Tcl, so the figure was read through OpenROAD's Python interface
   * - R13
     - The intake's north and south edges needed 1,697 pins each against
       1,682 slots, and its east edge 1,130 against 777.
     - medium
     - M5 area pins over the intake's bit columns (see R5).
     - ``place-1`` (see R5)
   * - R14
     - With a lane's width, the intake sat at 35 to 38% utilization.
     - medium
     - The die is derived from the lanes at 52%, the intake sized for 50%, the
       rest of the middle row is the top region.
     - ``place-1``, floorplan check (lane 53.2%, intake 53.1%)
   * - R15
     - The top's stock M6 straps left 3,400 west pin slots for 4,497 pins.
     - medium
     - No top M6 straps within 20 um of the west edge (see R5).
     - top floorplan of ``place-1``; routed in ``backend-10`` with no
       violation at the west edge
   * - S1
     - Lane 0 waits for tag 0. Pipe 0 holds tag 64 for it and pipe 1 holds
       tag 0. If the matcher picks pipe 0, the lane's write port stalls on
       tag 64, tag 0 can never enter, and the stall spreads to every pipe.
     - high
     - The intake registers each lane's head tag and does not grant a header
       ahead of the window. The sender presents tag t + ``WINDOW_DEPTH`` only
       after every tag up to t has been taken.
     - ``test=window``
   * - S2
     - With 16 words uncredited and the receiver full, disabling and
       re-enabling a lane (or a fabric reset) reloaded its credit counter to
       the limit and let 16 words overrun the receiver.
     - high
     - The lane counts uncredited words, also while disabled, and sends only
       while that count is below the limit. After a core reset software
       enables a lane only with the receiver empty.
     - ``test=credits``, ``test=fabric_reset``
   * - S3
     - One-word headers arriving as 0, 2, 4, 6, 1, 3, 5, 7 meet a single
       holding register per bank, stall the write port, and drain the store
       to 800 words per 1,000 cycles.
     - medium
     - A write queue per bank in place of the holding register. The arrival
       order under which full rate holds is stated in the plan.
     - ``test=out_of_order``
   * - S4
     - A one-beat staging register with a registered ready let a pipe through
       only two beats in three cycles, 667 one-word packets per 1,000 cycles.
     - medium
     - A two-beat staging queue per pipe whose registered not-full is the
       ready.
     - ``test=fixed_lanes``
   * - S5
     - Revision B's select from spare gates, with a spare buffer on each
       branch of the select's tree, missed setup at SS by 659.1 ps on the
       routed lane. One buffer drove 21 loads over 43 by 85 um (125.7 fF),
       and the tree's routed branches need stronger drivers than the spare
       sets hold.
     - high
     - Revision A builds the select from ``next_valid``, ``next_drop`` and
       ``head_drop`` behind the ``skip_select`` enable, which the top ties
       low. Revision B holds the enable high with one spare inverter, so the
       loop with revision B's select is timed and repaired in revision A, and
       the loop keeps no reserve for revision B.
     - ``make revb``, the lane's loop slack in ``scripts/check_targets.py``

Findings of the first full pass
-------------------------------

Run ``backend-8`` took every level through sign-off once. Its reports were
read class by class, and each class is listed here with what the later runs
made of it, up to ``backend-11``, which rebuilt every level at commit
``2a911f1``, and ``lane-pins``, which took a changed lane to its global
route. Figures are at SS unless a corner is named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Finding
     - Fix
     - Status
   * - P1
     - Buffers made most of the cell overshoot: 10,914 hold buffers in the
       lane and about 10,500 in the intake, from clock arrivals spread over
       75 ps at SS behind the clock gates.
     - Clock gates cloned per group of registers as sinks of one tree; no
       hold margin at the tree stage, 6 ps at global route.
     - Hold buffers after routing: lane 1,875, intake 6,363 (``backend-11``;
       2,116 and 7,862 in ``backend-10``). Nearly all of the lane's stand on
       input ports with a minimum input delay of 0 or 20 ps: after
       ``backend-11``'s global route 725 were on ``header_data`` and 348 on
       ``payload_data`` (read in ``lane-pins``).
   * - P2
     - The lane's gated leaves were unbuffered behind their gates (clock
       slew 260.6 ps at TT on 767 pins) and its port registers spread
       63.1 ps against 47.2 ps.
     - Gates cloned for groups of up to 12 registers within 40 um (80 um
       until ``backend-10``); each tree leaf's ungated registers behind a
       balance buffer sized for the gated registers' median arrival, output
       registers 25 ps earlier.
     - Fixed in the lane: clock slew 51.4 ps at TT, port registers within
       37.0 ps (``clock-balance``; 144.1 ps and 51.8 ps in ``backend-10``).
       Intake: 46.7 ps and 36.7 ps (``clock-balance``; 65.0 ps and 51.4 ps
       in ``backend-10``).
   * - P3
     - The fetch engine's 64-way lookup missed by 189.7 ps on 879
       endpoints, and its output budget by 130.7 ps.
     - RTL: the lookup decides on copies refilled a cycle ahead, outputs
       unchanged cycle for cycle; repair may use the SLVT scan flop.
     - Fixed for the lookup: no path from the lookup tag among the worst.
       Fetch output -68.8 ps on 17 endpoints (``backend-11``). With the
       fetch registers fixed beside their pins through global placement no
       fetch pointer is among the worst paths at the global route, whose
       worst setup is -11.0 ps (``lane-pins``, not routed yet).
   * - P4
     - 51 route violations and 9 LVS shorts at the cell buffer RAMs' M4 pins.
     - RAMs 0.24 um apart and 5.29 um escape regions on their pin edges.
     - Open: 18 violations and 3 LVS shorts, all on M4 at the west RAM
       column's pin edge, where three repair buffers' nets run about 30 um
       along it past the next RAM's pins (``backend-11``; 101 and 26 in
       ``clock-balance``, whose clusters in the logic column and at the
       north-west corner are gone).
   * - P5
     - The routed ECO swapped Vt only; slew missed at 1,264 lane pins and
       1,434 top pins.
     - An ECO that sizes, buffers and repairs hold on the extracted wires.
     - Open: an ECO that repairs outside the router's incremental mode and
       routes only the touched nets closed hold and slew on the routed lane
       of ``backend-9`` but left setup at -260.7 ps and 577 router
       violations (``routed-eco``, not merged); the flow keeps Vt swaps.
       The stage now reads the SDC after the extracted wires and mends hold
       misses by a slower Vt on their paths: the intake's 7 input paths,
       1.4 ps short at FF, pass (``clock-balance``).
   * - P6
     - The lanes' data pins in the centre column of their die-facing edges
       left 33,400 global route overflows at the top.
     - Pins over each lane's whole north edge by direction, 12 um outer
       channels.
     - Open: 25,152 overflows, at the channel between the lane columns
       next to the die edges (``backend-11``; 24,312 in ``backend-10``). A redesign of the lanes'
       orientation or pin edges is needed and was not started. Cutting the
       top's M6 straps back over the intake's area pins took the detailed
       route from 1,208 violations to 59.
   * - P7
     - West-to-east top paths missed by 164.5 ps, fetch3_valid's budget by
       162.4 ps.
     - Not changed in this run beyond the pin plan.
     - Open: -100.6 ps at SS from ``payload1_data[494]``, output budget
       -145.4 ps at ``fetch3_valid``; flat timing -166.3 ps
       (``backend-11``; -105.5, -147.2 and -187.2 ps in ``backend-10``).
   * - P8
     - The top's ``clk`` port registers spread 110.4 ps.
     - Not changed in this run.
     - Open: 141.0 ps at ``u_east2.stream_valid`` (``backend-11``; 129.7 ps
       in ``backend-10``). A trunk
       of the east registers' own took their spread from 124.9 to 89.4 ps
       at the tree stage but broke clock slew (``top-clock``, not merged).
   * - P9
     - Hold across modes: top -46.9 ps at FF, lane -39.1 ps, intake -1.0 ps,
       removal -36.5 ps in shift mode.
     - The partitions' trees; the routed ECO's hold repair could not route.
     - Lane -0.65 ps at FF on 4 endpoints, a store queue register's scan
       input, after the routed ECO's hold swaps (``backend-11``; -4.6 ps on 7
       in ``clock-balance``), intake met (+1.4 ps); top -54.7 ps at FF on 55
       endpoints from ``credit2_return`` and removal -47.2 ps in shift mode,
       after 12,150 hold buffers where the routed clock tree spreads the
       top's registers from 354 to 980 ps at SS (``backend-11``; -59.3 ps
       on 398 in ``backend-10``).
   * - P10
     - The top's VSS dropped 1.87% against its 1.5% share.
     - M8 and M9 straps twice as dense.
     - Open: VDD 1.77% and VSS 1.68% at lane 1 (``backend-11``; 1.69% and
       1.61% in ``backend-10``).
   * - P11
     - Utilization after placement: lane 53.8%, intake 54.3%.
     - Cores sized for their placed content.
     - Fixed: lane 52.0%, intake 49.9% (``backend-9``).
   * - P12
     - The lane's placement did not repeat.
     - The scan sweep deletes cells in net name order, not in handle order.
     - Fixed: byte-identical on four threads (``place-repeat``) and on six
       (``backend-9`` and a clean CI checkout).
   * - P13
     - The floorplan check could not read the top's aspect ratio.
     - The outline is read from the placed layout alone.
     - Fixed.
   * - P14
     - The intake missed setup by 38.8 ps from ``lane<k>_ready`` to its
       queues' clock gate enables, while the lane's ready flop kept 109.5 ps
       of its share; two M4 shorts at its edge pins, which stood on every
       track (``backend-10``).
     - 60 ps of the ready path's split moved to the intake; a 20 ps setup
       margin at the intake's global route; edge pins on every second track.
     - Fixed: setup +5.1 ps, no route violation; the intake's sign-off
       passes (``clock-balance``).
   * - P15
     - ``scan_out[73]`` of the top had two drivers in the netlist: a repair
       buffer of placement kept driving a loadless net of the port's name
       after the stitch freed the port (``backend-10``).
     - The tree stage removes buffers whose net has no load after the stitch.
     - Fixed: the rebuilt top of ``backend-11`` has one driver on
       ``scan_out[73]``, and sign-off's structure check finds nothing
       under its row.
