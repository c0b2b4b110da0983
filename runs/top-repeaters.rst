top-repeaters: the top's port registers and long nets
=====================================================

After ``place-2`` the top missed setup at SS by a nanosecond. The worst path
ran from an east output register to its stream pin::

    Startpoint: u_east0.stream_data[25]$_DFF_P_
         1   79.2  922.9  340.1  340.1 ^ u_east0.stream_data[25]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1   16.4  587.4 1006.5 1346.6 v _7205_/Y (INVx2_ASAP7_75t_R)
                            -1059.7   slack (VIOLATED)

The east output registers stood in the north channel beside lane 0's pins,
about 450 um from their inverters and pins, because a flop with a single
input and a single output gives global placement nothing that pulls it east.
2,222 nets ran more than 250 um without a buffer (the longest 559 um), and
the worst slew was 2,088 ps on the core reset gate. Repair buffers were
placed on Steiner points over the partitions and then put back anywhere
beside them, which scattered the chains.

A placement hook of the top's own (``flow/erj/place_hook.tcl``) now runs after
the incremental placement. It removes the repair buffers, moves each port's
cells up to the first flop next to its pin (the east output registers and
credit input registers into the east channel, the west port buffers into
the west channel), and puts ``BUFx12f`` repeaters along each long net at most
170 um apart (210 um checked), each at the nearest point of a channel with
room, filling a 10 um bin to 60% at most. A partition output drives only a
short stub, and a partition input gets a repeater at its pin when the wire
is longer than 150 um. ``flow/erj/long_nets.tcl`` lists the nets over 250 um
and fails on any.

Runs of the top alone on four threads, on the partitions' placed views of
commit ``f576ebf``, with the hook of commit ``a24ad8b`` in its final form:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS / TNS (ps)
     - Top cells
     - Longest unbuffered net
     - Nets over 250 um
   * - ``place-2``
     - -1059.7 / -148,656
     - 29,328
     - 559.4 um
     - 2,222
   * - hook, 200 um spacing, no repeaters at partition inputs
     - -28.3 / -133
     - 33,235
     - 367.3 um (tie nets)
     - 3
   * - hook, final
     - 0.0 / 0 (worst +2.5)
     - 40,268
     - 248.0 um (``ahb_hreadyout``, constant)
     - 0

From the final run's long-net report::

    signal nets 37049, longest 248.0 um, over 250 um 0, cells over partitions 0

The top now holds 13,373 repeaters, far above the 9,000 cells planned for its
own logic. The margins are thin, since placement times every wire with the
platform's average signal layer (32 ohm/um), where the top's buses run on M6
and M7: ``fetch*_valid`` keeps 1 to 6 ps and the partitions' reset 2.5 ps.
Synthesis merged the partitions' reset registers into one flop
(``top_reset``), which now drives every partition's reset through a repeater
tree. Two ``INVx1`` cells that drive ``credit_limit`` pins keep 324 and 335 ps
of slew against 320 ps. Not run in this record: clock trees, hold, routing
and the FF corner.

The middle row after the final run, with the intake on the west, the top
region's repeaters and AHB-Lite logic, and the repeater groups in the
channels towards the lanes:

.. image:: img/erj_place_middle_5.png
