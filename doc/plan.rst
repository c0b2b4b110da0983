Eldana-ERJ plan
===============

Eldana-ERJ is the egress header-payload rejoin block of a 25.6 Tb/s switch.
The chip carries sixteen of them, two per egress pipeline. Tagged header
vectors of up to 128 bytes arrive out of order from four deparser pipes on
512-bit valid/ready links, and 64-byte payload cells arrive from the packet
buffer on four 512-bit return channels, one per 400G port group. The block
steers each header to one of four rejoin lanes, restores tag order in the
lane, fetches the packet's payload and sends header and payload as one
credit-based 512-bit stream per lane. The ports and registers are specified
in *Eldana-ERJ interface*, which this plan does not repeat.

The block is implemented on ASAP7 at 1.06 GHz in three levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
     - Planned cells
   * - ``erj``
     - top
     - AHB-Lite registers on ``hclk``, clock-domain handshakes, reset
       synchronizer, east output registers, credit input registers, port
       buffers and repeaters
     - 9,000 of its own
   * - ``erj_intake``
     - ``u_intake``
     - staging queues, per-lane queues, 4x4 matcher and crossbar
     - 24,000
   * - ``erj_lane``
     - ``u_lane0`` to ``u_lane3``
     - write port, reorder store (4 SRAMs), window table, head tracker,
       fetch engine, cell buffer (4 SRAMs), splicer, credit counter
     - 21,000 each

This gives about 117,000 placed cells and 32 ``fakeram7_64x256`` SRAMs.
Partitions route on M2 to M5 and the top on M2 to M7. M1 is left to the cells
so that a metal-only revision can keep it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.943 ns (1.06 GHz)
     - intake, lanes, the top's output, credit and reset registers
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - AHB-Lite slave and registers, top only

The clocks are asynchronous. Only three kinds of signal cross between them,
all through request and acknowledge handshakes whose receiving side uses a
two-flop synchronizer (``erj_synchronizer``): the control words of the four
lanes, each with its write mark, from ``hclk`` to ``clk``, a notice of a core
reset from ``clk`` to ``hclk``, and snapshots of status and counters from
``clk`` to ``hclk``. The data of a handshake is held stable from the request
until the acknowledge, so it is sampled without a synchronizer. The notice
makes the ``hclk`` side drop the writes and flag clears that it has not yet
sent, and the ``clk`` side loads no handshake begun before the notice is
answered, so that no write made before a core reset reaches a lane.

``rst_n`` is asserted asynchronously and released through
``erj_reset_synchronizer``. Its output falls with ``rst_n`` and gates every
ready and valid output of the top, because no scan flop of the kit has an
asynchronous reset and the registers behind those outputs can only clear on
an edge. Two copies of the synchronizer serve the outputs: one in the top
region for the stream outputs and the partitions' reset registers, and one
at the west edge for the header ready and fetch valid outputs, which lie too
far from the top region for one cycle. The copies may release a cycle apart.
Either order is safe, since a partition holds its ready and valid outputs
low while it is in reset. The partitions receive the core reset as a registered, active-high,
synchronous ``reset``, one register per partition instance. ``hresetn`` resets
the AHB-Lite slave synchronously, without a synchronizer, since the system
releases it on an ``hclk`` edge and a transfer may follow in the next cycle.

There are two modes:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``hclk``
     - ``scan_en``, ``test_mode``
     - Timed
   * - ``func``
     - 0.943 ns
     - 2.5 ns
     - 0, 0
     - all paths
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1, 1
     - scan chains

Clock gates are ``ICGx1`` cells behind ``erj_clock_gate``. Their test enable
is ``scan_en``, so every gated register shifts in scan mode. They gate the
window table entries, the counters and the AHB-Lite registers, which load
rarely compared with the clock rate. The back end clones each gate for its
groups of registers as ``ICGx3`` (see *Clocking*).

Intake
------

Each pipe has a two-entry staging queue. Its ``header<p>_ready`` is the
registered not-full of that queue, computed one cycle ahead, so a pipe can
transfer a beat in every cycle while the queue drains at the same rate. Behind
the staging queue are four one-beat queues, one per lane. The pipe's oldest
beat moves into the queue of its lane when that queue is empty or is being
emptied in the same cycle, so a pipe stalls only while the queue for its
oldest beat's lane is full.

A 4x4 matcher connects per-lane queues to lane outputs with one round-robin
request, grant and accept iteration per cycle, in the manner of iSLIP. A
match is held from a header's first beat to its last, so the two beats of a
header reach the lane back to back. The matcher does not grant a header that
is ahead of its lane's window. It judges this against each lane's head tag,
registered in the intake from the lane's ``head_tag`` output. That copy is
one or two cycles older than the lane's own head, so the test is
conservative, and a header it passes is never ahead of the window in the
lane. This removes the deadlock in which a header ahead of the window blocks
the header that the lane waits for (design review, S1). For each lane the
intake also registers whether any of its queues holds a header ahead of that
lane's window, and drives it to the lane as ``lane<k>_header_ahead`` for
revision B's out-of-window flag, which revision A's lane leaves unread.

The crossbar is a 4:1 selection per output bit, bit-sliced so that bit b of
every input and output can lie in one column. Each lane output has its own
valid, ready and output register and carries the descriptor without
``_lane``.

Lane
----

The lane's pipeline, in order:

#. Write port. A two-entry skid buffer takes the intake's output. On a
   header's first beat the offset ``tag - head_tag`` (modulo 256) is
   classified, and the decision is kept for the last beat (see the window
   rule in *Eldana-ERJ interface*). The net ``out_of_window`` flags an offset
   of ``WINDOW_DEPTH`` or more.
#. Reorder store. Four SRAMs in two banks selected by tag parity. A bank is
   two SRAMs side by side, one 512-bit beat wide, and its row is
   ``{entry[5:1], beat}``. A bank does one read or one write per cycle, and
   reads go first. A write that meets a read of its bank waits in that bank's
   write queue. An entry's valid bit is set only when its last beat is in the
   SRAM (design review, R1).
#. Window table. One flop entry per tag slot holds valid, drop, length,
   pointer and payload length.
#. Head tracker. From the head entry's valid bit to the store's read address
   in one cycle, so that one-word packets leave back to back. A dropped head
   entry retires without output at the cost of one idle cycle. Lookahead
   registers hold the valid bit, drop mark, bank and row of the head and the
   next entries and the next entry's descriptor. On an advance they load
   from two reads of the window table, at head + 2 and head + 3, the second
   of which serves revision B. Each bank's read address always holds the row
   of the first pending entry in that bank. A retired entry is cleared one
   cycle later, through one of the table's two clear ports.
#. Fetch engine. Walks entries in tag order from the head, skips dropped
   ones, and issues one request per payload cell while the cell buffer has a
   free slot for it. It waits at an entry that is not yet valid. It counts
   outstanding requests and discards a cell that arrives with none
   outstanding. The count that judges a cell takes each request two cycles
   after it is made, so that a request counts from the cycle after it appears
   at the fetch pins. After a core reset it issues nothing for
   ``RETURN_LATENCY`` cycles. It decides on registered copies of the window
   entries at its lookup tag and the one after it, which the window updates
   with each write, set and clear and, on an advance, refills from a read at
   the lookup tag + 2, so that no 64-way read lies between the lookup tag and
   the decision.
#. Cell buffer. Four SRAMs as 128 cell slots in two banks selected by slot
   parity, with write holding registers and a bypass from them to the
   splicer.
#. Splicer. Sends the header beats, then the payload rotated by
   (length + 1) mod 64 bytes, merging the tail of each rotated cell with the
   head of the next. The byte rotator takes two register stages: a rotation
   by a multiple of eight bytes, then by zero to seven bytes.
#. Credit counter. The lane counts words sent and not yet credited. A word
   leaves only while the lane is enabled and the count is below the credit
   limit. Credit returns are counted in every state (design review, S2).

``WINDOW_DEPTH`` is the lane's sizing parameter, 64 as planned, or 32, the
only other power of two in the accepted range. It sets how much tag skew a
lane absorbs, not its throughput.

Store bank access
~~~~~~~~~~~~~~~~~

One-word packets need one store read and one store write every cycle, which
is the whole capacity of two single-port banks. Reads alternate between the
banks because consecutive tags have opposite parity, so each bank has a free
cycle for writes every second cycle. Headers that arrive in runs of one
parity therefore queue. Each bank has a two-entry write queue in place of a
single holding register, and the write port stalls only when the queue of
the header's bank is full. A beat is written at once when its bank is free
and its queue empty.

Full rate holds while, in any run of consecutively arriving beats, the beats
of one parity outnumber those of the other by at most four, twice the queue
depth. Arrivals such as 0, 2, 4, 6, 1, 3, 5, 7 have an imbalance of four.
One-word headers measured in the lane alone gave the following words per
1,000 cycles:

.. list-table::
   :header-rows: 1

   * - Imbalance
     - Queue depth 1
     - Depth 2
     - Depth 3
     - Depth 4
   * - 4
     - 889
     - 1000
     - 1000
     - 1000
   * - 6
     - 752
     - 923
     - 1000
     - 1000
   * - 8
     - 726
     - 800
     - 941
     - 1000

Each further entry costs about 1,000 cells per bank pair, so two entries
were kept. The imbalance of arriving headers is a property of the deparser
pipes, and the plan takes four as the design point.

Latency and throughput
----------------------

Latency is counted from the later of two events at the west pins, the
header's last beat and the first payload cell that its first word needs, to
the packet's first word at the east pins.

.. list-table::
   :header-rows: 1

   * - Path
     - Registers from the west pins to the east pins
     - Cycles
   * - header
     - intake staging queue, intake lane queue, intake output register, lane
       skid buffer, store write with valid set, head advance with store read
       address, store read data, two rotator and merge stages, lane output
       register, top east output register
     - 11
   * - cell
     - lane payload input register, cell buffer write with bypass, two rotator
       and merge stages, lane output register, top east output register
     - 6

Both are within the specification's 12 cycles. Each lane sustains one word a
cycle: the head advances one entry a cycle, consecutive entries alternate
store banks, the fetch engine issues one request a cycle, and the cell buffer
takes one cell in and gives one out a cycle. One 64-byte packet a cycle in
every lane needs four header beats a cycle through the intake, which the
matcher delivers when the pipes' lane choices allow it.

With each pipe sending to its own lane, every lane receives one beat per
cycle. With uniformly random lanes and one-word packets, a pipe's staging
queue holds beats for several lanes and its oldest beat blocks the rest, so
the intake delivers 720 to 780 beats per lane per 1,000 cycles (740 in the
testbench's ``random_lanes`` run). The rate is recorded, not bound.

The fetch engine can run at most ``WINDOW_DEPTH`` entries ahead of the head,
and a cell takes up to ``RETURN_LATENCY`` cycles. One-word packets at full
rate therefore need a window of at least ``RETURN_LATENCY`` entries plus the
arrival skew. A window of 32 gave 968 words per 1,000 cycles in
``fixed_lanes`` and 846 in ``out_of_order``, so ``WINDOW_DEPTH`` is 64
although 32 would come nearer the planned cell count.

Protocol models
---------------

The ordering rules of the reorder window and its pipeline were model-checked
with two Murphi models before the lane's RTL was written (``make -f
model/model.mk model``, which needs the Debian package ``rumur``).

The message model has two pipes, one lane, a window of two tags, tags modulo
16, three packets before a core reset and two after, one stale header, up to
two cells per packet, a return latency of at most two steps and a credit
limit of one. It checks that packets leave in tag order with their own header
beats and cells, that stale headers are discarded and live ones never are,
that cells from before a reset are dropped, that the receiver is never
overrun, that the first tag after a reset is 0, and that every run drains. It
leaves out several lanes, the matcher's rotation, the fabric reset and the
control handshake, and byte data. It takes about 2.5 minutes and 10.8
million states.

The pipeline model runs one lane cycle by cycle at a window of four, tags
modulo 8 and six packets, with the window table, both store banks with their
two-entry write queues, the fetch engine and a four-slot cell buffer with its
holding registers and bypass. It checks that a read never sees a beat still
in a write queue, that the head retires only a valid entry with its own tag,
the fetch engine's descriptors, the cells read, output order and progress.
It leaves out stale and ahead tags, resets, the credit counter, the rotator,
and the separate lookahead registers. It takes about 1.7 minutes and 7.1
million states.

``make -f model/model.mk model-faults`` sets each design rule below wrong in
turn and shows that the models catch it.

.. list-table::
   :header-rows: 1

   * - Finding
     - Rule now in the specification
     - Testbench run
   * - At a window of 64, the sender rule lets a live header reach 2 x 64 +
       20 tags beyond the head, and a behind range from 128 discarded it and
       hung the lane.
     - Offsets of 192 and more are behind the head.
     - ``test=window``
   * - A core reset with a word's credit still on its way, followed by an
       enable as soon as the receiver is empty, let the late credit overrun
       the receiver.
     - After a core reset, software enables a lane only once every credit
       for words sent before the reset has arrived.
     - ``test=credits``
   * - One quiet cycle short of ``RETURN_LATENCY`` after a reset let an old
       cell be taken as a new packet's.
     - The fetch engine is quiet for ``RETURN_LATENCY`` cycles counted from
       the release.
     - ``test=core_reset``
   * - The head freed an entry while the fetch engine was still on an older
       one, and that entry's cells were never requested.
     - An entry stays in the window until the fetch engine has passed it.
     - ``test=drop``
   * - Setting an entry valid when its last beat entered the write queue, or
       letting a new beat overtake its bank's queue, reproduced R1.
     - Valid is set when the last beat is in the SRAM, and a bank's queue
       drains in order.
     - ``test=bank_conflict``
   * - A cell slot marked valid on arrival could be read before its cell was
       in the SRAM.
     - A slot is valid once its cell is in the SRAM, and the splicer takes a
       newer cell from the payload input register by bypass.
     - ``test=workload``

The models also fixed these choices: a header counts as taken at the pins on
its last beat, and the lookahead registers load from the same next-state
terms as the window table, since a copy one cycle late adds a cycle to the
header path. The pipeline model leaves dropped headers out of the store,
while the RTL writes them and never reads them, which changes no output.

Some tests share a run, since the bench
holds twelve runs at most: ``+test=A+B`` runs test A and then B in one run,
each from a fresh reset of both domains and with its own watchdog.
``test=reset_enable`` and ``test=reset_flag_clear`` run after ``credits``:
after a core reset with every lane enabled and its receiver full, a write of
one lane's ``CONTROL`` must start that lane alone, and a write of 1 to its
``OUT_OF_WINDOW`` none. ``test=reset_control`` runs after ``core_reset``:
two ``CONTROL`` writes back to back, the second queued behind the first's
handshake, with ``rst_n`` falling 0 to 11 cycles later, and writes made
while ``rst_n`` is low, reach no lane, and a fresh write 100 cycles after the
release still does. ``test=stray_cell`` runs after ``registers``: a cell 0
to 6 cycles before a request appears at the fetch pins is discarded and
counted, and the packet keeps its own cells. The testbench's packet buffer
times the stray cell from the lane's measured delay between a header's
release and its first request.

``test=window`` also covers the intake's queues pipe by pipe. When every
pipe holds one-beat headers for one lane, round-robin grants keep the
numbers taken at each pipe's pins within 5 of each other. Stale tags at
offsets 192 to 207 sent on every pipe at once must all be taken, although
some wait in their queues. A header at offset 191 waits on every pipe of
every lane, against a head of either parity, while the lane drains the
headers before it from the other pipes.

Floorplan
---------

Outline
~~~~~~~

The die is derived from the lane. A lane holds eight SRAMs of 33.25 um by
46.8 um (12,448 um\ :sup:`2` in all). They stand in two columns of four,
187.2 um tall, with bands of about 15 um north and south that connect the
lane's edges to its centre, which gives a height of 218 um. At 52%
utilization the lane's area is about 33,800 um\ :sup:`2`, so it is about
155 um wide, and its logic column between the two SRAM columns is about
88 um wide.

.. list-table::
   :header-rows: 1

   * - Row
     - West
     - East
   * - north
     - ``u_lane0``, R0
     - ``u_lane1``, R0
   * - middle
     - ``u_intake``
     - top region
   * - south
     - ``u_lane2``, MX
     - ``u_lane3``, MX

The width is the west channel, two lanes and the channel between them, and
the east channel: 12 + 155 + 6 + 155 + 12 = 340 um. The outline is 1.5 times
as tall as wide, 510 um. Two lane rows and four 6 um channels (die edge to
lane, lane to middle row, on both sides) take 460 um, which leaves a middle
row of 50 um. The intake takes the west part of that row at 50%
utilization, and the top region takes the rest.

The first synthesis gave a larger lane (see *Sizes*), and each core is sized
for what placement puts in it, with scan flops, spares, port buffers and the
repair's buffers, from the ratio of placed to synthesized area that an
earlier full pass gave (1.035 for the lane, 1.086 for the intake). At 52%
the lane is 174.26 um by 217.35 um (37,874 um\ :sup:`2` against the
specification's 38,000), so the die is about 378 um by 568 um and the middle
row about 97 um tall. The intake takes the west part of the middle row at
50%, and the top region takes the rest.

The SRAMs obstruct M1 to M4 over their whole area and have all pins on one
vertical edge, so data cannot cross a macro below M5 inside a partition. The
cell buffer column is on the lane's west side in orientation MY, pins facing
east, and the reorder store column on the east side in R0, pins facing west.
Stacked SRAMs stand 0.24 um apart, because a macro's first pin lies one M4
track above its edge, beside the obstruction of the macro below. Each pin
edge has an escape region without rows, 5.29 um wide, in which every pin of
the longest run on adjacent M4 tracks (256) can turn onto an M3 or M5 track
of its own. There are no rows above either column or below the west column,
so those bands carry wires only.

All of the lane's logic sits in the centre column between the SRAM columns.
The lane's header input, clock, reset, control, status and scan pins are on
its south edge, which faces the middle row in every instance because the
south lanes are mirrored (MX), spread over the centre column. Payload,
fetch, stream and credit pins are on its north edge, spread over the whole
edge: payload and then fetch west of the middle, where the top brings them
from the west edge, and stream and credit east of it, toward the east edge.
Fetch stands next to the middle, since its output budget leaves the lane
133 ps.

Channels
~~~~~~~~

The west channel is 12 um. It holds the west port buffers and lets the west
pins use M4 as well as M6. The east channel is 12 um and holds the east
output registers and port buffers. The channels between the lanes and the
north and south die edges, where each lane's data pins face the edge, are
12 um as well, and the others 6 um. No channel is wider than 12 um.

Pin plan
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Tracks at one-track spacing
   * - die west (510 um)
     - 4,497
     - M4, M6
     - 10,625 on M4, 7,968 on M6
   * - die east (510 um)
     - 2,088
     - M4, M6
     - 10,625 on M4, 7,968 on M6
   * - lane north (155 um)
     - 1,056
     - M5
     - 3,229
   * - lane south (155 um)
     - about 730
     - M5
     - 3,229

West pins are placed at one-track spacing and ordered by destination: each
lane's payload and fetch pins face that lane's row, and the header links and
AHB-Lite face the middle row. The top keeps its M6 straps out of the first
20 um from the west edge so that M6 tracks stay free for the pins.

The intake's descriptor and handshake pins stand on every second M4 track
of its west and east edges. On every track, the router shorted two pairs of
them where a wire left the pin column (run ``backend-10``).

The clock, reset and test ports are on the east edge in the middle row,
beside the top region that holds the clock root and joins the partitions'
scan chains. At the south edge they shared the channel between lanes 2 and
3 with the south lanes' outer pins, where the top's global route overflowed
most (run backend-7).

Routing over the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions' abstracts obstruct M1 to M5 over their whole area, so over
them the top routes on M6 and M7 alone. The top reads its own copy of each
abstract, in which the M5 obstruction covers only a 0.5 um band along the
edges, and its floorplan closes the rest of M5 over each partition with a
routing blockage that overlaps the band. Both routers see the same layout
either way. The global router, however, halves the tracks of a layer above
any block's obstruction on the layer below, to leave room for wide vias
into the block, and a partition takes vias only at its edge pins. With the
whole-area obstruction the router counted half of M6's tracks over 80% of
the die. The hand-off abstract keeps its whole-area obstruction.

Power grid
~~~~~~~~~~

The partitions have M1 and M2 rails and M5 straps, which are also their
supply pins. The top has M6 and M7 straps joined to the partitions' M5
straps, and M8 and M9 straps, 1.6 um wide at a 10.8 um pitch, whose pins take
the supply from the chip. No signal uses M8 or M9. Over each row of the
intake's area pins the M6 and M7 straps are cut back by 1 um on either
side, so that each pin's net rises from M6 to M7 right above the pin. In
the west channel, where the M6 straps stop 20 um short of the edge, the
rails reach the M7 straps through via stacks. Each
level may drop 1.5% of the supply, so that the sum stays within the
specification's 3% per rail. Every SRAM is counted at 1.5 mW.

Clocking
~~~~~~~~

The clock root is in the top region, and every lane's clock pin faces it on
the lane's south edge. Each partition has its own tree. The top's tree is
balanced against each partition's insertion delay as its timing view gives
it. SRAM clock pins hang on the register tree, not on a separate macro tree.

In the partitions each clock gate is cloned for every group of up to 12 of
its registers that lie within 40 um (half the perimeter), and each clone
stands beside its group and drives it directly. The gates are sinks of the
partition's one tree, like the registers, and nothing is built below them.
The tree builder had put the gates on a macro tree of their own and built a
tree below each, which clocked the window's entries up to 236 ps after the
ungated registers and took 10,064 hold buffers in the lane. Groups within
80 um left the lane's clock slew at 144.1 ps at TT (run ``backend-10``).

A gate delays its registers' clock by about 40 ps at SS, so the ungated
registers of each leaf of the tree hang behind a balance buffer of their
own, whose size is chosen for the gated registers' median arrival.
Registers with a path to an output port get their own buffer, 25 ps
earlier, since the output budgets count from the mean arrival. The RAMs'
clock pins stay on the tree's leaves, ahead of the buffers.

Budgets
-------

Every path between levels runs from a flop to a flop, through at most 250 um
of unbuffered top-level wire. A header input has 380 ps outside the block,
then the port buffer and up to two buffered spans in the top, then the
intake's staging register at the intake's pin.

A path has 913 ps after the 30 ps setup uncertainty. The figures below are at
the slow corner with the 5% late derate applied and rounded up to 10 ps.
Top-level routes are M6 with ``BUFx12f`` repeaters at most 250 um apart,
which take 101, 140, 160 and 207 ps over 250, 300, 350 and 450 um. A route
also slows the first cell in the partition, by 19 to 37 ps for 300 to
450 um. A register driving a repeater takes 90 ps, setup at the end of a
route is 45 ps, and a port cell of the top (buffer or reset gate) is 100 ps.
With ``BUFx4`` repeaters the routes take about 45% longer, and the lane's
fetch output would keep 17 ps, so the top's west buses need the stronger
repeaters.

.. list-table::
   :header-rows: 1

   * - Partition port
     - Derivation (ps)
     - Budget (ps)
   * - intake ``header<p>_*`` in
     - 380 outside + 160 route (350 um) + 24 slew
     - 570
   * - intake ``header<p>_ready`` out
     - 380 + 160 + 100 port cell
     - 640
   * - lane ``payload_*`` in
     - 470 + 207 (450 um) + 37
     - 720
   * - lane ``fetch_*`` out
     - 470 + 207 + 100
     - 780
   * - lane ``stream_*`` out
     - 207 + 37 + 45 setup at the east register
     - 290
   * - lane ``credit_return`` in
     - 90 register + 207 + 37
     - 340
   * - lane ``enable``, ``credit_limit``, ``spare_in``, ``reset`` in
     - 90 + 160 + 24
     - 280
   * - lane ``skip_select`` in
     - tied low in the top, ahead of the flops that it gates
     - 20
   * - lane ``status_*``, ``spare_out`` out
     - 160 + 24 + 45
     - 230
   * - intake ``lane<k>_*`` out, lane ``header_*`` in, with
       ``lane<k>_header_ahead`` and ``header_ahead``
     - intake 250, route 160 (300 um), lane 503
     - 660 out, 410 in
   * - lane ``header_ready`` out, intake ``lane<k>_ready`` in
     - lane 190, route 160, intake 563
     - 720 out, 350 in
   * - lane ``head_tag`` out, intake ``lane<k>_head_tag`` in
     - lane 300, route 160, intake 453
     - 610 out, 460 in
   * - scan ports, ``scan_en``, ``test_mode``
     - as ``payload`` in and ``fetch`` out
     - 720 in, 780 out

The lane's fetch output keeps 133 ps and its payload input 193 ps, so both
need their flop at the pin.

The ready path was first split like the header path (lane 250, intake
503). The lane's ``header_ready`` comes from one flop beside its pin and
reached the pin 165 ps after its clock at SS in run ``backend-10``, 109.5 ps
inside the 250. In the intake the same ready passes the matcher and the
queue's load into the enables of the queue's cloned clock gates, about 50 to
a queue, whose check sees the clock a gate's delay ahead of the registers;
it missed by 38.8 ps there. The split moves 60 ps of the path to the intake. In shift mode every partition port has 3,250 ps
in and 3,310 ps out. Minimum delays are 0 at the partitions, except the
lane's ``payload`` inputs in both modes, which count 20 ps: the top's
port buffer and channel wires take at least 24.9 ps at FF to the nearest lane
(the top's clock tree stage on the partitions' routed views, run backend-4).
Hold across the levels is checked by flat timing. These figures rest on the route lengths
of the first outline and are redone from the placed top.

Sizes
-----

Cells at the first synthesis (flow synthesis, before scan flops and repair):

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Synthesized
     - Flops
   * - ``erj_lane``
     - 21,000
     - 40,159
     - 10,201
   * - ``erj_intake``
     - 24,000
     - 30,025
     - 15,888
   * - ``erj`` (own logic)
     - 9,000
     - 7,266
     - 3,218

The lane's flops are set by the registers that its pipeline needs: the
window table, the skid buffer, the store's write queues, the cell buffer's
holding registers, the rotator stages and the output register, most of them
512 bits wide. Its logic is dominated by the rotator and merge (about 10,600
cells), the store (7,900) and the window table (6,200). The intake's flops
are its eight staging entries, sixteen lane queues and four output registers,
each 563 to 565 bits wide. A window of 32 entries would save about 3,400
cells per lane but costs throughput (see *Latency and throughput*), so the
lane stays at 64 and above its planned size.

The placed size follows from the function, not from the estimate. The
routed databases of run ``backend-11`` hold these standard cells, without
taps and fill (the flow's class report of each level's final stage):

.. list-table::
   :header-rows: 1

   * - Class
     - ``erj_lane``
     - ``erj_intake``
     - ``erj``
   * - function
     - 28,696
     - 12,505
     - 8,894
   * - registers (scan flops)
     - 10,281
     - 15,888
     - 3,246
   * - clock gates
     - 1,458
     - 1,916
     - 5
   * - spares
     - 1,806
     - 1,827
     - 1,008
   * - clock tree
     - 859
     - 389
     - 918
   * - hold buffers
     - 1,875
     - 6,363
     - 12,150
   * - repair buffers
     - 6,362
     - 2,307
     - 3,128
   * - port buffers
     - 1,776
     - 4,601
     - 6,580
   * - ties
     - 1
     - 0
     - 7
   * - all
     - 53,114
     - 45,796
     - 35,936

The whole block holds 294,188 placed cells (four lanes, the intake and the
top), against about 117,000 planned. The function and its registers alone
take 196,441, since the window at ``WINDOW_DEPTH`` 64 synthesizes to about
twice the planned lane (see the window depth record), so the planned placed
size is corrected to about 196,000 cells of function and registers and
280,000 to 295,000 placed. The buffers are the rest: the lane's hold buffers
stand on its input ports, the intake's follow its clock tree's spread
behind the cloned clock gates, the top's hold buffers (12,150, against 5,059
in ``backend-10``) its clock tree's spread on routed wires, and its port
buffers and repeaters its 6,739 pins and long wires. Neither the function
nor the buffers are padded or cut to reach a size.

Test, spares and revision B
---------------------------

Scan chains are stitched by the project's own script. Each chain lies in one
clock domain, holds at most 1,000 flops and never ends on a synchronizer's
first stage. The kit's scan flops have only an inverting output, so a chain
may invert its data. Chains are stitched along the placement first and again
once the clock tree stands, then leaf by leaf of the tree, with each leaf's
flops in a row. A hop between two leaves is a hold path across the tree's skew
and derate, and nearly every such hop took a hold buffer.

Spare sets hold an ``SDFHx1``, ``NAND2xp5``, ``NOR2xp33``, ``AO22x1``,
``INVx1`` and ``BUFx2``. The kit has no two-input multiplexer, so the
``AO22x1`` with the set's inverter serves as one. Sets are placed after
global placement on a grid that puts every instance within 25 um of a set,
with 2 to 3% of the cell area at each level, and denser, with SLVT cells,
over the head tracker. Spare flops hang on ungated clock leaves of their
domain and sit in the chains.

Every VIA12 brings an M1 enclosure of its own, so a metal-only revision that
lands a new via on a pin adds an M1 shape even inside the pin. The lane's
final stage therefore gives every spare output, and every net with a driver
alone, a VIA12 landing with the minimum M2 on a net of its own. Revision B
connects to these landings and keeps A's M1 shape for shape. Spare outputs
whose M2 tracks are all taken get no landing and are used last.

Revision B keeps every device layer and M1 of revision A and uses only spare
cells. Its two changes are a dropped next entry that retires in the same head
advance as the packet before it, and a sticky out-of-window bit per lane read
and cleared over AHB-Lite. Revision A carries what they need, so that each
change is a few gates from the spare sets: the long step's select and its
buffer tree are built and timed in revision A behind an enable that the top
ties low, each lane's window table keeps a drop mark beside each valid bit,
the lookahead registers and the ``out_of_window`` net exist, the intake's
``lane<k>_header_ahead`` outputs reach the lanes' ``header_ahead`` inputs, and
the crossings for the out-of-window bit are in place.

Every stage report gives the worst slack of the paths from the flops that
decide an advance (``head_valid``, ``head_drop``, ``word_last``,
``word_header``, ``word_need_cell``, ``word_needs_arrived_cell``,
``cells_positive``, ``cells_nonnegative``, ``credit_ok``, ``parked``,
``next_valid`` and ``next_drop``), which is the head-advance loop, and ``scripts/check_targets.py`` holds it to
0 ps at SS. Revision B adds no gate to the loop, so the loop keeps no
reserve for it. Around each timing repair the flow bounds these paths to
893 ps, 50 ps inside the period with the clock uncertainty still applied,
because the loop lost about 105 ps from placement to global route without
it. The bound is removed after repair and never reaches the sign-off SDC. An
earlier plan kept 300 ps on the loop for spare
gates that revision B would add to it. On the routed lane those gates missed
by 659.1 ps, because the select drives about 145 loads spread over the centre
column and spare buffers cannot drive its routed branches (``backend-6``).

For the first change, every register behind the head-advance loop takes its
value on an advance from one of two steps. The normal step moves the head by
one entry. The long step moves it by two, over a dropped next entry: the
head's packet then comes from the read at head + 2 and the next entry's
registers from the read at head + 3. The passed entry is cleared through the
table's second clear port, its store bank's read row moves on by the skip
that a dropped head entry uses, and it is counted in ``DROPPED_HEADERS``. The
long step is taken when ``skip_select & next_valid & next_drop & ~head_drop``,
all but the first of them flops. ``skip_select`` is a lane input, which the
top holds low with a ``TIELOx1`` cell beside each lane, so revision A keeps
the idle cycle. Inside the lane it is a live input, so the lane's timing
covers the long step's paths from the three flops and its repair buffers the
select's fanout of about 145 loads; a tie cell inside the lane would leave
the long step untimed and the select unbuffered (1,372 ps of slew after the
lane's clock tree, when the select was the input alone). The lane's
constraints give the input 20 ps, since it is constant in both revisions and
only has to stay ahead of the flops. Revision B holds the enable high inside the lane with a spare
inverter whose input stays on its tie cell, so its select is the gate and
tree that revision A built and timed. Revision B still spends one idle
cycle on two dropped entries in a row, on a dropped next entry whose valid
bit is set only in the cycle of the head's last word, and on a dropped
first tag after a core reset, since each of them becomes the head.

For the second change, each lane's ``spare_out`` rides in the status snapshot
to bit 0 of ``OUT_OF_WINDOW``, and a write of 1 to that bit rides in the next
control handshake and reaches the lane's ``spare_in`` as a pulse one ``clk``
cycle wide. Both use the existing handshakes, so revision B needs no new
crossing. It adds a flop in the lane that a waiting header with
``out_of_window`` or the ``header_ahead`` input sets and ``spare_in`` clears,
with the set winning over a clear in the same cycle, and drives ``spare_out``
from it.

``eco/count_gates.sh`` synthesizes the lane and the top with each change
applied to a copy as an RTL patch, and counts the generic gates that the
change adds before technology mapping.

.. list-table::
   :header-rows: 1

   * - Change
     - Lane
     - Top
   * - Dropped next entry retired with its predecessor
     - -1, the enable's input of an AND
     - 0
   * - Out-of-window bit
     - 6, one of them a flop
     - 0

In the lane's netlist the first change takes one spare inverter and the
second twelve spare cells (the flop, two ``NAND2``, two ``INVx1``, two
``AO22x1`` and five ``BUFx2``).

``eco/revb_bench.patch`` adds the checks of revision B to the testbench, in
runs that revision A's bench already has, since the bench holds twelve runs
at most. In ``test=drop``, minimum packets (one header byte, no payload),
one-word packets and packets of two or three words, each pair with a dropped
header between them, leave without an idle cycle once their lane is enabled,
and the run prints the idle cycles as ``FIGURE drop_idle_cycles``. In
``test=window`` a stale tag in each lane sets that lane's out-of-window bit
alone, which a write of 1 clears, and the run prints the lanes that passed as
``FIGURE flag_lanes``. ``test=registers`` writes 0 and a byte outside bit 0
before the clear. ``test=core_reset`` shows that ``rst_n`` alone clears the
bit and that a stale tag taken in the first cycle after the release sets it,
and ``test=fabric_reset`` that ``hresetn`` alone keeps it, that it reads 0 in
the first ``hclk`` cycle after the release, and that a clear written in that
cycle is taken. ``test=flag_ahead``, after ``test=window``, shows that
headers waiting ahead of the window set their lane's bit alone, and
``test=window`` clears every lane's bit before its stale tags, since headers
that waited ahead earlier in the run may have set it. On revision A's RTL
the window, drop, core_reset, fabric_reset and registers runs fail.

Revision B stage
~~~~~~~~~~~~~~~~

``make revb`` builds revision B from revision A's final lane, whose stage must
have run and which it never reruns. It applies ``eco/*.patch`` to a copy of
``rtl/`` and ``tb/erj_tb.sv`` under ``build/revb``, synthesizes the patched
lane with ``flow/synth.tcl`` as revision B's ``1_synth.v``, makes both changes
on the routed database with spare cells alone, and writes the database, DEF,
netlist, SPEF, GDS and views to ``build/erj_lane_revb``. No cell is added,
removed, moved or resized. A spare cell is free while its inputs hang on its
set's tie cell and its output drives nothing but its landing, and each
change takes the free cells nearest the logic it serves, those with a landing
first.

The top does not change. Its RTL has carried the flag's crossings, the
``OUT_OF_WINDOW`` register and the ``skip_select`` tie since revision A, and
the lanes keep their pins, so the top's netlist and database are revision
A's. Only its stream takes revision B's lane (``make revb-top``).

The long step's enable moves from the ``skip_select`` port to
``revb_skip_enable``, driven by the spare ``INVx1`` nearest the port's loads,
whose input stays on its set's tie cell. ``skip_select`` keeps no load inside
the lane, and the top's tie cell stays as it is.

The out-of-window flag takes a spare flop that holds the flag's inverse, so
that its QN is the flag. The flop keeps its place in its scan chain:

.. list-table::
   :header-rows: 1

   * - Net
     - Spare cell
     - Function
   * - ``revb_front_valid``
     - ``NAND2``
     - ``count[0] | count[1]`` of the write port's skid buffer
   * - ``revb_outside_header_n``
     - ``NAND2``
     - ``~(out_of_window & front_valid)``
   * - ``revb_outside_flag_n``
     - ``INV``
     - ``~flag``
   * - ``revb_clear_N``
     - ``BUFx2``, two in series
     - ``spare_in``, delayed for hold at FF
   * - ``revb_ahead_N``
     - ``BUFx2``, two in series
     - ``header_ahead``, delayed for hold at FF
   * - ``revb_outside_ahead_n``
     - ``INV``
     - ``~header_ahead``
   * - ``revb_outside_keep_n``
     - ``AO22``
     - ``header_n & (flag_n | spare_in)``
   * - ``revb_outside_next_n``
     - ``AO22``, the reset pair doubled
     - ``reset | keep_n & ahead_n``, the flop's D
   * - ``spare_out``
     - ``BUFx2``
     - ``flag``

``reset`` is taken from the net of the lane's reset tree nearest the flop.
The port's net keeps its name, which the netlist gives the port. The tie cell
that drives ``spare_out`` in revision A moves to a net of its own,
``revb_spare_out_tie``, which keeps only revision A's VIA12 on its pin and the
M2 patch beside it, so that the VIA12's M1 stays where it was. Without it the
VIA12, whose M1 reaches 11 nm beyond the pin, would go. It also keeps 14 nm of
A's M2 wire beside the VIA12, since the VIA12's M2 alone (504 nm²) is short of
M2's minimum area of 666 nm², and the scratch route, which holds the net as
special shapes, does not check that.

``eco/revb_edit.tcl`` stops when a change takes as many spare cells as its
limit, when an instance changes master, location or orientation, when a scan
chain changes its order, when the flag's flop is not on an ungated leaf of
``clk`` or in a chain, or when the enable is not held high or the flop's D does
not give the patched RTL's function for every value of its sources. It then
destroys the wires of every net whose pins changed, the tie nets of the spare
sets among them, and writes the edited DEF with their names and the VIA12
landings that revision A had on their pins.

Only those nets are routed, and every other wire is held as it is, but for
the few nets of A whose M2 leaves two neighbouring pins of a spare cell, on
different new nets, a single free landing row between them: their VIA12s on
one track would stand closer than M2's end-to-end spacing, so
``eco/revb_access.py`` lists these nets for the route too (on backend-12's
lane the three wires of A over the inputs of ``spare_27_ao22``, whose B2 had
shorted to one of them). ``eco/revb_route.tcl`` reads the edited DEF in a
scratch session, makes every other net special with its wires, vias and
patches as special shapes, and runs the global and detailed routers, which
route the regular nets alone and take the special shapes as fixed. A scratch
session read from the database instead is known to crash the router. The
wires' path shapes leave out the router's patches (103,000 in the lane), so
``eco/revb_access.py`` lists them from the DEF for the scratch session. For
that session alone it also puts every cell on a routed net on a master of its
own whose pin keeps only revision A's VIA12 landings. A spare cell's pin that
changed nets keeps instead the shapes of its pin that hold a VIA12 whole,
because tied inputs that now go to several nets cannot all keep landings that
share one M2 track. ``eco/revb_splice.py`` puts the routed nets' wiring into
the edited DEF and fails unless every other net and every other section
equals revision A's DEF. The detailed router holds special shapes to spacing
alone, not to corner spacing or minimum area, so ``eco/revb_check.tcl`` reads
the spliced DEF with every net regular, as sign-off does, and runs the
router's checker around the routed nets. ``eco/revb_route.sh`` routes,
splices and checks again, up to three passes, with an obstruction over each
violation between a routed net and another net. Holding the nearby nets of A
as regular nets with FIXED wiring instead lets the router see every rule, but
took more than 9 GB in the first pass with 2,156 of them, and was killed by
the memory cap of the shared machine. ``eco/revb_database.tcl`` reads the
spliced DEF into revision B's database and checks that each VIA12 that moved has its M1 inside
the M1 of a cell's pin, so that the M1 mask stays as it was. A VIA12 on a pin
that the change leaves without a net is reported apart.
``eco/revb_report.tcl`` extracts the SPEF as the final stage does and reports
setup and hold at SS and FF, the head-advance loop from the reserved
startpoints, the worst paths from the three flops of the select and into the
flag's D, and the slew and capacitance on the rerouted nets.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``REVB_BASE``
     - ``build/erj_lane``
     - folder of revision A's final lane, for make
   * - ``REVB_SOURCE``
     - ``build/erj_lane/6_final.odb``
     - revision A's database, for ``eco/revb_edit.tcl``
   * - ``REVB_OUT``
     - ``build/erj_lane_revb``
     - folder for revision B's files
   * - ``REVB_GATE_LIMIT``
     - 30
     - spare cells that no change may reach
   * - ``REVB_HOLD_BUFFERS``
     - 2
     - spare buffers in series on ``spare_in`` and on ``header_ahead`` ahead
       of the flag's gates
   * - ``REVB_ROUTE_ITERATIONS``
     - the router's own
     - last pass of the scratch session's detailed route
   * - ``REVB_ROUTE_PASSES``
     - 3
     - scratch routes at most, each with obstructions over the violations
       that the check of the one before found

``scripts/revb_targets.py`` holds the stage's report to revision B's
targets: fewer than 30 spare cells for each change, no cell changed, the
flag's flop on an ungated leaf and in a chain, the loop at SS with revision
B's select, the select's hold and the flag's setup and hold at 0 ps or more,
and no slew or capacitance miss on the rerouted nets.
``scripts/revb_lane_sim.py`` simulates the changed netlist beside the lane's
RTL with both patches in Icarus, with the same random traffic (in-order tags
with 45% dropped headers, stale tags, payload cells, credits, clears on
``spare_in``, pulses on ``header_ahead``, and ``skip_select`` toggling), and
fails when an output other than ``scan_out`` differs after reset or when the
traffic never took the long step or set the flag. ``make revb`` also shows
that the simulation rejects the revision A netlist and the changed netlist
with ``spare_in`` cut from the flag's gate
(``scripts/revb_lane_sim_fails.sh``), and that the edits stop at a
limit of one spare cell and on a database without spare gates, the splice on
an edited DEF with one held wire moved by one unit, and the M1 check on a
VIA12 moved off its pin (``scripts/revb_fails.sh``).

``signoff/erj_lane_revb.toml`` and ``signoff/erj_revb.toml`` are revision B's
sign-off configurations, on revision A's locked limits. The lane's freezes
its ports, pins, pin order, outline, placement, base layers, clock tree, M1 and
V0 against revision A's final lane, holds the directed runs to no idle cycle
and four lanes, and runs ``scripts/revb_targets.py`` on the stage's report.
The top's takes revision B's lanes and revision A's intake as its blocks.
