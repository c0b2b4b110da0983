Eldana-ERJ interface
====================

Eldana-ERJ rejoins packet headers with their payload on the egress side of the
switch. Tagged headers arrive out of order from four deparser pipes, each is
steered to the rejoin lane that its ``lane`` field names, and each lane emits
its packets in tag order as a credit-based 512-bit stream in which the payload
follows the header's last byte. The payload is fetched from the packet buffer
by the lane itself. This document gives what is seen at the ports and in the
registers, and is the reference for verification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - Description
   * - ``clk``
     - clock
     - Core clock, 1.06 GHz (0.943 ns). All ports but AHB-Lite are sampled
       and driven on its rising edge.
   * - ``hclk``
     - clock
     - Fabric clock, 400 MHz (2.5 ns), asynchronous to ``clk``. AHB-Lite only.
   * - ``rst_n``
     - reset, low
     - Core reset. Asserted asynchronously, released inside the block through
       a two-stage synchronizer on ``clk``.
   * - ``hresetn``
     - reset, low
     - AHB-Lite bus reset. Must be released on an ``hclk`` edge, and resets the
       AHB-Lite slave synchronously.
   * - ``scan_en``
     - test
     - Scan shift enable. Hold at 0 in functional mode.
   * - ``test_mode``
     - test
     - Selects scan mode. Bypasses the reset synchronizer. Hold at 0 in
       functional mode.
   * - ``scan_in[73:0]``, ``scan_out[73:0]``
     - test
     - Scan chains. ``scan_in`` is ignored and ``scan_out`` is undefined
       while ``scan_en`` is 0. Hold ``scan_in`` at 0 in functional mode.

Data conventions
----------------

Byte ``i`` of a 512-bit data bus is bits ``[8i+7:8i]``, and byte 0 is the
first byte of the packet. Lengths are in bytes. Pointers address 64-byte cells
of the packet buffer and wrap modulo 2\ :sup:`20`.

Header link
-----------

There are four header links, ``header0`` to ``header3``, one per deparser
pipe. A beat is transferred on a rising edge of ``clk`` where ``_valid`` and
``_ready`` are both 1.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``header<p>_valid``
     - in
     - 1
     - A beat is presented.
   * - ``header<p>_ready``
     - out
     - 1
     - The block takes the beat. Driven from a register, and 0 while
       ``rst_n`` is 0.
   * - ``header<p>_data``
     - in
     - 512
     - Header bytes of this beat.
   * - ``header<p>_last``
     - in
     - 1
     - Last beat of the header.
   * - ``header<p>_lane``
     - in
     - 2
     - Rejoin lane of the packet.
   * - ``header<p>_tag``
     - in
     - 8
     - Sequence number of the packet in its lane, modulo 256.
   * - ``header<p>_length``
     - in
     - 7
     - Header length in bytes minus one (L = length + 1, 1 to 128).
   * - ``header<p>_drop``
     - in
     - 1
     - The egress pipe dropped the packet. It retires without output.
   * - ``header<p>_pointer``
     - in
     - 20
     - Packet buffer address of the first payload cell.
   * - ``header<p>_payload_length``
     - in
     - 14
     - Payload length P in bytes, 0 to 16383. 0 means no payload.

A header of 64 bytes or less is one beat with ``_last`` set. A longer header
is two beats: beat 0 carries bytes 0 to 63 and beat 1 carries bytes 64 to
L-1 with ``_last`` set. The descriptor fields (``_lane`` to
``_payload_length``) must be equal on both beats. Bytes of a beat beyond the
header's length are ignored. ``_valid`` must not fall while a beat waits, and
the fields must not change while ``_valid`` is 1 and ``_ready`` is 0. While
``rst_n`` is low this rule does not apply, and a sender may drop ``_valid`` or
change its beat.

A pipe may send its headers in any tag order, and headers of one lane may
come from any pipe. The sender must present tag t + ``WINDOW_DEPTH`` of a
lane only after every tag of that lane up to t has been taken at the pins.
With this rule the block cannot deadlock (see *Window rule*).

A pipe that sends only to one lane, with no other pipe sending to that lane,
can transfer one beat every cycle. ``_ready`` falls only while the queue for
the lane of the pipe's oldest waiting beat is full.

Payload return and fetch request
--------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``fetch<k>_valid``
     - out
     - 1
     - Lane k requests one cell. 0 while ``rst_n`` is 0.
   * - ``fetch<k>_pointer``
     - out
     - 20
     - Address of the requested cell.
   * - ``payload<k>_valid``
     - in
     - 1
     - A cell is returned for lane k.
   * - ``payload<k>_data``
     - in
     - 512
     - The cell's 64 bytes.

The fetch channel has no ready. The packet buffer takes one request per cycle
per lane and must return the cells of a lane in request order, each at least
1 and at most ``RETURN_LATENCY`` (32) cycles after its request, counted at the
pins. A lane requests the cells of a packet at ``pointer``, ``pointer + 1``
and so on, ceil(P / 64) cells in all, in tag order of its packets. It never
requests cells for a dropped header. A request is outstanding from the cycle
after it appears at the fetch pins until its cell arrives. A cell that arrives
while the lane has no request outstanding is discarded and counted in
``DROPPED_CELLS``.

Output stream and credit
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``stream<k>_valid``
     - out
     - 1
     - A word of lane k is sent. 0 while ``rst_n`` is 0.
   * - ``stream<k>_data``
     - out
     - 512
     - Packet bytes.
   * - ``stream<k>_first``
     - out
     - 1
     - First word of a packet.
   * - ``stream<k>_last``
     - out
     - 1
     - Last word of a packet.
   * - ``stream<k>_empty``
     - out
     - 6
     - Unused bytes at the end of the last word. 0 on other words.
   * - ``credit<k>_return``
     - in
     - 1
     - The receiver returns one word of credit. Each cycle at 1 is one credit.

A packet is sent as its L header bytes followed by its P payload bytes,
packed into ceil((L + P) / 64) words. Byte j of word w is byte 64w + j of the
packet, so payload byte 64w + j - L lands in byte j for 64w + j >= L. The
``_empty`` field of the last word is 64 x words - (L + P). Bytes after the
packet's end in its last word are undefined. The other outputs are undefined
while ``_valid`` is 0.

Each lane counts the words it has sent and not yet had credited. It sends a
word only while it is enabled and that count is below its credit limit. A
credit return decrements the count, also while the lane is disabled. A return
while the count is 0 is ignored. For this, a word counts from the cycle before
it reaches the east pins. A word and a credit return in the same cycle
otherwise leave the count unchanged.

The lane takes the words of the packet at the head for output, in order,
while it is enabled and has credit, which is its credit check. It schedules a
word that it has taken once the payload cell that the word needs, if any, has
arrived, and takes no further word while one waits. The lane checks the enable and the credit again
when it schedules a word, five cycles before the word reaches the east pins,
so up to five words scheduled before a disable still leave, each within the
credit limit. The receiver must therefore be able to hold ``CREDIT_LIMIT``
words.

Packets of a lane leave in tag order. Packets of different lanes are
independent.

Window rule
-----------

Each lane keeps a head tag, which starts at 0 after a core reset and
advances by one as each packet retires, and a window of ``WINDOW_DEPTH`` (64)
tags from the head. For a header with offset d = (tag - head tag) mod 256,
judged on its first beat:

.. list-table::
   :header-rows: 1

   * - Offset
     - Outcome
   * - d < ``WINDOW_DEPTH``
     - The header is stored and leaves when the head reaches it.
   * - ``WINDOW_DEPTH`` <= d <= 191
     - Ahead of the window. The header waits in the block until the head has
       moved far enough. It never blocks headers of other pipes for the same
       lane.
   * - d >= 192
     - Behind the head, a stale or repeated tag. The header is taken and
       discarded, and counted in ``DROPPED_HEADERS``.

The decision made on the first beat holds for the second. A header whose tag
already waits in the window (a repeated tag within the window) is undefined
behaviour and must not be sent. Tags more than 64 behind the head cannot be
told from tags ahead of the window, so a stale tag is recognized only within
64 tags of the head. The test is made when the first beat reaches the front of
the lane's skid buffer, and a stale tag that is then more than 64 tags behind
the head is undefined.

Under the sender rule a live header never lies more than
2 x ``WINDOW_DEPTH`` + 20 tags from the head (a full window, plus the beats
that the intake and the lane's skid buffer hold), which is 148 at a
``WINDOW_DEPTH`` of 64. The behind range therefore starts at 192.

A packet retires, and ``HEAD_TAG`` passes it, when the lane takes its last
word for output. A word taken before its first cell has arrived waits for that
cell and then leaves only while the lane is enabled and has credit, so it can
leave long after ``HEAD_TAG`` has passed its packet. An entry is cleared one
cycle after the head passes it, so ``OCCUPANCY`` can still count the entries
of the last advance (one, or two in revision B).

A dropped header (``_drop`` at 1) is stored like any other, retires from the
head without output and is counted in ``DROPPED_HEADERS``. In revision A each
dropped header costs the lane one idle output cycle. In revision B a dropped
header retires together with the packet before it, so that the last word of
that packet and the first word of the packet after it leave in consecutive
cycles, for one-word packets too, when the lane is enabled and has credit. A
dropped header still costs one idle cycle in revision B, because it becomes the
head itself, when it follows another dropped header in tag order, when its
entry becomes valid only in the cycle in which the lane takes the last word of
the packet before it for output, and when its tag is the first after a core
reset.

Registers
---------

The AHB-Lite slave is selected by ``ahb_hsel``. It has no wait states
(``ahb_hreadyout`` is always 1) and always answers OKAY (``ahb_hresp`` is 0).
A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are 1 in its address phase. Registers are 32 bits wide. A write updates only
the bytes that ``ahb_hsize`` and ``ahb_haddr[1:0]`` select. Reads of
unmapped addresses return 0, and writes to read-only or unmapped addresses
are ignored. A read that follows a write to the same register returns the
written value. ``ahb_hburst`` and ``ahb_hprot`` are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x45524A01
     - Block identity and revision. Revision B reads the same value.
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x00002040
     - [7:0] ``WINDOW_DEPTH``, [15:8] ``RETURN_LATENCY``.
   * - 0x100 + 0x20k
     - ``CONTROL``
     - RW
     - 0
     - [0] ``ENABLE``, [15:8] ``CREDIT_LIMIT``. Other bits read 0.
   * - 0x104 + 0x20k
     - ``STATUS``
     - RO
     - 0
     - [7:0] ``HEAD_TAG`` (see *Window rule*), [14:8] ``OCCUPANCY`` (valid
       window entries), [23:16] ``CELL_LEVEL`` (cells held), [31] ``ENABLED``
       (the lane's enable, five ``clk`` cycles after its credit check takes
       it). Other bits read 0.
   * - 0x108 + 0x20k
     - ``PACKETS``
     - RO
     - 0
     - Packets whose last word was sent, modulo 2\ :sup:`32`.
   * - 0x10C + 0x20k
     - ``DROPPED_HEADERS``
     - RO
     - 0
     - Headers retired with their drop mark and headers discarded behind the
       head, modulo 2\ :sup:`32`.
   * - 0x110 + 0x20k
     - ``DROPPED_CELLS``
     - RO
     - 0
     - Cells that arrived with no request outstanding, modulo 2\ :sup:`32`.
   * - 0x114 + 0x20k
     - ``OUT_OF_WINDOW``
     - W1C
     - 0
     - [0] ``FLAG``, revision B's sticky out-of-window bit of lane k (see
       *Out-of-window flag*). Reads 0 in revision A. Other bits read 0.

k is the lane, 0 to 3.

``CONTROL`` crosses to ``clk`` in one handshake for all four lanes, so the
enable and the limit of a lane take effect together. Each handshake carries,
for each lane, a mark that the lane's ``CONTROL`` was written since the
previous handshake, and the ``clk`` side loads a lane's ``ENABLE`` and
``CREDIT_LIMIT`` only when its mark is set. A write sends the whole register,
so a write of ``CREDIT_LIMIT`` alone also sends the ``ENABLE`` that
``CONTROL`` reads. A ``CONTROL`` value takes effect in the lane at most 8
``hclk`` plus 14 ``clk`` cycles after the write's data phase, counted from the
``hclk`` edge that ends the data phase to the ``clk`` edge from which the
lane's credit check uses the value. A write made while a handshake is in
flight is sent once it completes, so the last value written always arrives,
except across a core reset.

To start a lane, software writes ``CREDIT_LIMIT`` with ``ENABLE`` at 1 in one
write, or the limit first and then the enable. To stop it, software clears
``ENABLE``. The lane then takes and schedules no further word and keeps its
headers. A dropped header at the head still retires. A lane that is enabled
again sends only while its count of uncredited words is below the limit, so
stopping and restarting never overruns the receiver.

After a core reset a lane is enabled only by a write to its own ``CONTROL``
made after the reset. No write made before the reset or while ``rst_n`` is
low, whether in flight or queued behind a handshake, and no write to another
lane or flag clear, enables it. Once the reset is over, the ``clk`` side sends
a reset notice to the ``hclk`` side. When the notice arrives, the ``hclk``
side discards the marks and flag clears not yet sent, and it starts no
handshake until the notice completes. The ``clk`` side acknowledges a
handshake begun before then but does not load it. A write made after the
notice arrived is held and sent once the notice completes. *Reset behaviour*
gives how soon after the release a write is sure to be taken.

``STATUS`` and the counters are copied to ``hclk`` as snapshots, one every few
``hclk`` cycles. Except around a reset (see *Reset behaviour*), a read returns
values at most 9 ``hclk`` plus 11 ``clk`` cycles old, counted from the event
in the lane to the end of the read's address phase. For ``ENABLED`` the event
is the credit check taking the new value. The fields of one lane's registers
come from one snapshot, but two reads may see different snapshots.

The figures for the crossings between the clocks take each synchronizer as
two flops. A first stage that resolves to the old value adds one cycle of its
clock to a crossing.

Out-of-window flag
~~~~~~~~~~~~~~~~~~

In revision B each lane keeps a sticky flag in the ``clk`` domain, which
``FLAG`` shows. It is set in every cycle in which a beat of a header with
offset d >= ``WINDOW_DEPTH`` (see *Window rule*) stands at the front of the
lane's skid buffer. It is also set in every cycle in which a header for the
lane waits at the front of one of the intake's queues ahead of the window.
The intake judges this against its own copy of the head, which is three
cycles older than ``HEAD_TAG`` when the lane reads the outcome, so a header
that the head has just brought into the window can still set the flag. A
write to ``OUT_OF_WINDOW`` that selects byte 0 with bit 0 at 1 clears the
flag. The clear crosses to ``clk`` in the next control handshake, within the
bound given for ``CONTROL``, and reaches the lane as a pulse one ``clk`` cycle
wide. The flag returns to ``hclk`` with the snapshots, within the bound given
for them.

.. list-table::
   :header-rows: 1

   * - Event
     - Flag in the lane (``clk``)
     - ``FLAG`` as read (``hclk``)
   * - A header with d >= ``WINDOW_DEPTH`` at the front of the lane's skid
       buffer
     - Set at the ``clk`` edge that ends that cycle, and stays set
     - 1 from the next snapshot
   * - A header for the lane waiting at the front of an intake queue ahead of
       the window
     - Set at the ``clk`` edge that ends the cycle after each cycle of the
       wait, and stays set
     - 1 from the next snapshot
   * - A write of 0 to bit 0, or a write that leaves byte 0 out
     - Unchanged
     - Unchanged
   * - A write of 1 to bit 0
     - Cleared by the pulse
     - 0 from the next snapshot after the pulse
   * - A set and the clear pulse in the same ``clk`` cycle
     - Set, since the set wins
     - 1
   * - ``rst_n`` low, ``hresetn`` high
     - Cleared, and 0 until the release. A clear in flight is lost. A header
       with d >= ``WINDOW_DEPTH`` taken in the first cycle after the release
       sets it.
     - The last snapshot's value until the first snapshot after the release
   * - ``hresetn`` low, ``rst_n`` high
     - Kept, and still set by headers
     - 0 from the reset until the first snapshot after the release, then the
       lane's flag. A write of 1 in the first ``hclk`` cycle after the release
       is taken, and its clear follows the reset control word in the next
       handshake.

Reset behaviour
---------------

.. list-table::
   :header-rows: 1

   * - Event
     - Core side (``clk``)
     - Fabric side (``hclk``)
   * - ``rst_n`` low, ``hresetn`` high
     - ``header<p>_ready``, ``fetch<k>_valid`` and ``stream<k>_valid`` fall
       at once and stay 0. Every header, cell and word held in the block is
       lost. Each lane's head tag returns to 0, its counters to 0, its count
       of uncredited words to 0, and the lane is disabled. Credit returns and
       payload cells are ignored.
     - Registers keep their values and stay accessible. A ``CONTROL`` write
       made while ``rst_n`` is low is discarded, and ``CONTROL`` reads the
       value written. ``STATUS`` and the counters keep their last snapshot.
   * - ``rst_n`` rises
     - ``header<p>_ready`` rises within eight cycles of the release, once the
       reset has passed the synchronizer and the partitions' reset registers,
       and a beat is taken in the first cycle that it is 1. Tag 0 is every
       lane's head. No fetch request is issued for
       ``RETURN_LATENCY`` cycles counted from the release, so cells for
       requests from before the reset arrive first and are discarded. Lanes
       stay disabled.
     - A ``CONTROL`` write is sure to be taken when its data phase ends more
       than 3 ``hclk`` plus 4 ``clk`` cycles after ``rst_n`` rises and more
       than 6 ``hclk`` plus 5 ``clk`` cycles after it fell. An earlier write
       may be discarded. Software must write a lane's ``CONTROL`` to enable
       it, and only once the receiver is empty and no credit for words sent
       before the reset is still to come. The first snapshot after the
       release is taken at the 19th ``clk`` edge after ``rst_n`` rises, and
       reads return it from at most 3 ``hclk`` cycles later. It shows the
       lanes as they stand 15 ``clk`` cycles after leaving reset, which is the
       reset state unless they have taken headers or discarded cells since.
       It counts the discarded cells that arrive up to the 16th ``clk`` edge
       after ``rst_n`` rises.
   * - ``hresetn`` low, ``rst_n`` high
     - Traffic continues with the current enables and limits while
       ``hresetn`` is low.
     - Every register returns to its reset value. Transfers are not answered.
   * - ``hresetn`` rises
     - The reset control word (all lanes disabled, limit 0) arrives by the
       first handshake after the release. Lanes then send nothing, keep their
       headers and keep counting credit returns.
     - A transfer in the first ``hclk`` cycle after the release is taken.
       ``STATUS`` and the counters read 0 until the first snapshot arrives.
       That snapshot can date from while ``hresetn`` was low, and from the
       next one on a read follows the bound in *Registers*.

After a core reset the first tag expected in every lane is 0.

Contention and order
--------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two pipes hold headers for one lane
     - The matcher grants one pipe per lane per cycle in round-robin order and
       keeps the grant until that header's last beat. Which pipe goes first is
       free. Order at the lane output between pipes is free, and tag order is
       restored by the window.
   * - One pipe holds beats for two lanes
     - Beats of a pipe enter its per-lane queues in arrival order. A beat for
       a lane whose queue is full waits, and the beats behind it wait too.
   * - A header ahead of the window and the head's header wait for one lane
     - The header ahead of the window is not granted, and the other is.
   * - A store write and a head read meet on one bank
     - The read goes first, and the beat waits in the bank's write queue. The
       entry's valid bit is set only once its last beat is in the SRAM, so the
       head never reads a beat that is still queued.
   * - A read of an entry whose beat waits in a write queue
     - Cannot happen. The entry is not valid until the beat is written.
   * - A credit return and a word in one cycle
     - The count of uncredited words is unchanged.
   * - A credit return while the count is 0
     - Ignored.
   * - A cell arrives with no request outstanding
     - The cell is discarded and counted.
   * - An AHB-Lite write and a status snapshot in one cycle
     - Independent. Snapshots only update read-only fields, and a write to
       ``OUT_OF_WINDOW`` clears the flag in the lane, from where the next
       snapshot brings it.
   * - An AHB-Lite read and a snapshot in one cycle
     - The read returns either the old or the new snapshot, never a mix of
       the two within one register.
   * - A header beat in the cycle that ``rst_n`` falls
     - ``header<p>_ready`` is 0 from the moment ``rst_n`` falls, so a beat at
       the next edge is not taken.
   * - An AHB-Lite transfer in the first ``hclk`` cycle after ``hresetn``
       rises
     - Taken.
   * - A word whose credit arrives in the same cycle the lane is disabled
     - The word is not sent. The credit is counted.

Latency and throughput
----------------------

Latency is counted in ``clk`` cycles from the later of two events at the west
pins, the transfer of the header's last beat and the arrival of the first
payload cell that the packet's first word needs, to the packet's first word at
the east pins. For a header whose tag is the head of an enabled lane with
credit, and with nothing else in flight for that lane, it is at most 12
cycles: 11 on the header path and 6 on the cell path. A later word of a packet
leaves in the cycle after the word before it, or at most 8 cycles after the
last cell that it needs arrives at the west pins, whichever is later, while
the lane is enabled and has credit.

Each lane sends one word per cycle while it has packets ready and credit,
including one-word packets back to back, and in revision B across a dropped
header between two packets (see *Window rule*). Four pipes that each send to their
own lane deliver one header beat per cycle to every lane. With uniformly
random lanes the intake's rate falls, as with any input-queued switch with
one queue per lane and one matching iteration per cycle. The testbench
measures that rate and the plan records it.

Scan and test
-------------

In scan mode (``test_mode`` and ``scan_en`` at 1) both clocks run at 100 MHz
and the chains shift from ``scan_in`` to ``scan_out``. The flops are ASAP7
scan flops with an inverting output, so a chain may invert its data. Each
chain lies in one clock domain and holds at most 1,000 flops.
