faults: four faults found by directed tests at the top's ports, mended at commit 917e3b9
=======================================================================================

Directed tests at the top's ports, written from the interface specification
and the requirements, found three faults of revision A and one of revision
B. Each test was added to the bench (``tb/erj_tb.sv``, and
``eco/revb_bench.patch`` for revision B), run on the RTL of commit
``55efec7`` and on the mended RTL of commit ``917e3b9``, with the testbench
and patches of commit ``41ab3f7`` in both. The bench holds twelve runs, so
the new tests join existing runs (``+test=A+B`` runs both, each from a fresh
reset of both clocks' domains).

Causes and mends
----------------

A core reset left the ``hclk`` side's ``CONTROL`` registers as they were,
and every control handshake carried all four lanes' values, which the
``clk`` side loaded. The first handshake after a core reset, whether for a
write to one lane or for a flag clear, therefore enabled every lane whose
``CONTROL`` still read ``ENABLE`` = 1. Each handshake now carries a mark of
the lanes written since the one before, and the ``clk`` side loads only
marked lanes (``rtl/erj_ahb_control_sender.sv``,
``rtl/erj_top_control_receiver.sv``).

The ``hclk`` side cannot see a core reset, so a write queued behind a
handshake in flight when ``rst_n`` fell was sent after the release and
loaded. After a core reset the ``clk`` side now raises a notice through a
second pair of synchronizers. On its arrival the ``hclk`` side drops the
writes and clears that it has not sent, and starts no handshake until the
notice falls. The ``clk`` side loads only a handshake whose request rose
after the notice was answered. A write is sure to be taken once its data
phase ends more than 3 ``hclk`` plus 4 ``clk`` cycles after ``rst_n`` rises
(the interface specification, Reset behaviour, gives the whole rule), and
the bench now waits 16 ``clk`` cycles after a release before its first
write.

The fetch engine counted a request as outstanding from the edge that
raises ``fetch_valid``, and the cell buffer judges a cell one cycle after
the pins, so a cell at the pins in the cycle of a request's fetch, or the
cycle before, met that request. The count that judges cells now takes each
request two cycles after it is made (``rtl/erj_lane_fetch.sv``), and the
count for the buffer's room is unchanged.

Revision B's flag was set only by a header at the lane's input, and the
intake never passes a header ahead of the window, so such a header never
set it. The intake now registers, for each lane, whether any of its queues
holds a header ahead of that lane's window, and drives it to the lane's new
``header_ahead`` input (``rtl/erj_intake.sv``). Revision A's lane leaves it
unread, and revision B's flag sets from it through an inverter and two hold
buffers more (``eco/revb_out_of_window.patch``, ``eco/revb_edit.tcl``).
``eco/count_gates.sh`` counts 6 generic gates for the change, one of them
the flop, against 5 before.

Results
-------

``signoff run signoff/erj.toml --only lock,design,bench`` and the same for
``signoff/erj_revb.toml``, on each RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of ``55efec7``
     - RTL of ``917e3b9``
   * - ``credits+reset_enable+reset_flag_clear``
     - ``BENCH FAIL cycle 6829: lane 1 stream word while the lane is disabled, after: reset_enable: lane 0 written 140 cycles after the release, receivers hold 0 6 6 6 words``
     - pass, ``reset_enable`` 2,682 cycles, ``reset_flag_clear`` 2,712
   * - ``core_reset+reset_control``
     - ``BENCH FAIL cycle 4912: lane 0 stream word while the lane is disabled``, in ``reset_control``
     - pass, ``reset_control`` 12,214 cycles
   * - ``registers+stray_cell``
     - ``BENCH FAIL cycle 2534: lane 0 tag 1 (L 23 P 64) word 0 byte 23 is 0xf6, expected 0x09``
     - pass, ``stray_cell`` 1,857 cycles
   * - ``window+flag_ahead`` (revision B)
     - ``BENCH FAIL cycle 16333: flag_ahead: lane 0 tags 254 to 3 waiting ahead of the window, lane 0 OUT_OF_WINDOW: register 0x114 reads 0x00000000, expected 0x00000001``
     - pass
   * - bench, revision A
     - 13 of 16 items passed
     - 16 of 16 passed
   * - bench, revision B
     - 12 of 16 items passed (the three runs above and ``window+flag_ahead``)
     - 16 of 16 passed

``reset_control`` makes 48 rounds of two back-to-back writes with ``rst_n``
falling 0 to 11 cycles after the second and low for 1 to 8 cycles, the last
rounds with the writes made while ``rst_n`` is low, and in 19 of them the
RTL of ``55efec7`` started a lane. ``DROPPED_CELLS`` alone cannot show the
stray cell's fault, since the RTL of ``55efec7`` drops the real last cell
instead and the count still rises by one, so ``stray_cell`` sends the
inverse of the packet's first cell and checks the data. It fails unless
every lead of 0 to 6 cycles was placed in every lane.

In revision B's ``window`` run, headers that waited ahead of the window
early in the run now set the flags of lanes 0 to 3, so the run clears every
lane's flag before its stale-tag checks, which still find each stale tag
setting its own lane's flag alone.

Two checks came with the mends, each seen to fail on its bad cases.
``make revb-spare-timing`` times each lane's ``spare_out`` into the status
snapshot and each intake ``header_ahead`` output into its lane's flag on
the synthesized netlists with revision B's top constraints (8 paths met at
SS, setup 823.3 and 786.1 ps), and fails under revision A's constraints, on
revision A's lane and with ``clk`` at 100 ps. ``scripts/signoff_gate.py``
makes ``make signoff`` fail when a configuration or a check gave no passing
line, and ``make signoff-gate-cases`` shows it failing on seven bad cases.

The CI run of commit ``41ab3f7`` (``make ci``, exit 0) gave the mended RTL
841 of 841 lines and 340 of 342 branches covered, and caught 26 of 30
mutants and 17 of 20 in control. Commit ``ac4c99b`` then added a lowered
credit limit met by credit returns, a core reset shorter than a ``clk``
cycle while a lane fetches, and a stray cell read from the first snapshot
after a core reset, and ``signoff run signoff/erj.toml --only
lock,design,bench,mutants,coverage`` at commit ``ac97f99`` caught 29 of 30
and 17 of 20, with the same coverage. The survivors stay listed as misses:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the bench does not see it
   * - 22
     - ``rtl/erj_ahb_status_receiver.sv:30``, ``settled`` inverted
     - the first snapshot after ``hresetn`` loads about 3 ``hclk`` cycles
       earlier, which the interface does not bound, and a snapshot that
       changes while it loads cannot occur in a simulation without delays
   * - 96 (control)
     - ``rtl/erj_lane_window.sv:199``, ``clear_entry[1] == fetch_entry``
       inverted in lane 0
     - the term is gated by a clear that only revision B's long step makes,
       which revision A's top holds off
   * - 100 (control)
     - ``rtl/erj_lane_head.sv:185``, ``~head_drop`` stuck at 0 in lane 0's
       ``skip_next``
     - ``skip_next`` is already 0 while revision A's top holds the long step
       off
   * - 103 (control)
     - ``rtl/erj_lane_splicer.sv:84``, the reset value of lane 2's
       ``wait_first`` inverted
     - it changes the first-word flags only in the cycles after a reset,
       while ``stream2_valid`` is 0 and the flags are undefined

Not done here: the mended RTL has no layout or sign-off run in this record.
