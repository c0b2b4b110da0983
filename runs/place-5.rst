place-5: placement with spare cells, scan chains and revision B's hooks
=======================================================================

Commit ``f0f6938`` for the partitions, ``make place`` on six threads, and
the top's own stages run by hand on six threads at the commits named below,
on the partitions' placed views. Placement now puts the spare sets on their grid and stitches the
chains right after global placement, ahead of repair, and the RTL carries
the head + 3 read and the second clear port for revision B.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, synthesis
     - Cells placed
     - Utilization
     - SLVT
     - WNS / TNS (ps)
     - Chains
     - Spares
   * - ``erj_lane``
     - 41,762
     - 49,330
     - 53.7%
     - 7.2%
     - -41.2 / -800
     - 12 of 872 to 873
     - 263 sets, 2.86%, worst 8.6 um
   * - ``erj_intake``
     - 30,025
     - 38,320
     - 54.3%
     - 3.0%
     - -15.2 / -92
     - 20 of 808 to 809
     - 283 sets
   * - ``erj`` (``place-7``)
     - 7,367
     - 41,893
     - 83.6% with the partitions
     - 1.1%
     - -22.2 / -43
     - 4 of 681 to 682 on ``clk``, 2 of 317 on ``hclk``
     - 115 sets

The lane keeps the head-advance loop's reserve::

    reserved paths: worst setup slack 307.5 ps, from u_splicer.parked$_SDFF_PP0_/QN
      to u_head.body_left[4]$_SDFFE_PP0P_/D

and the floorplan check passes everything but utilization::

    PASS scan_chains        12 clk chains of 872 to 873 flops
    PASS spare_reach        worst 8.6 um from a cell to a full set (263 of 263 sets full)
    PASS spare_head         worst 9.1 um from 114 head tracker cells to 68 SLVT sets
    check_floorplan erj_lane: 13 passed, 1 open, 0 failed

.. image:: img/erj_lane_place_5.png

.. image:: img/erj_intake_place_5.png

The top's first attempt stopped in its floorplan, because the status bit
that samples each lane's ``spare_out`` had no arc in the lane's view; the top's
SDC now holds those pins at 0. The second attempt stopped when the top's
placement hook tried to move a fixed spare flop (``ODB-0359``); the hook now
leaves fixed cells where they stand. The third planted 34,634 repeaters on
10,697 nets, where the same hook had planted 13,373 on the placed views of
``f576ebf`` without the top's own spares and chains (``top-repeaters``), and
its detailed placement had not ended after 70 minutes. It was stopped. With
the chains stitched, each east output register's output also drives the next
flop's scan input, so the hook no longer took the register for a port cell
and left 2,084 of them away from their pins. The hook now ignores scan
inputs when it follows a port to its register (commit ``96cd366``), and
``place-6`` moved 10,895 port cells, planted 13,894 repeaters and finished in
ten minutes at WNS -124.2 ps. Only the four fetch valid outputs failed: their
reset gate is driven from the synchronizer in the top region, 490 um from
the pins::

    u_reset_synchronizer.sync_stage2$_DFF_PN0_/QN  92.5
    repeater_77/Y (BUFx12f_ASAP7_75t_SL)          139.5  296.3
    repeater_76/Y (BUFx12f_ASAP7_75t_SL)          145.8  442.0
    fetch1_valid (out)                                   567.2
                                                -124.2   slack (VIOLATED)

A second reset synchronizer now gates the west outputs (commit ``ec5c290``),
and ``place-7`` of the top meets the 5% bound at -22.2 ps, on the fetch valid
outputs of lanes 0 and 1 again. One slew miss is left on a status snapshot
flop (351 ps against 320). The top region of ``place-7``, between the intake
on the west and the east channel:

.. image:: img/erj_place_7.png

The utilization of both partitions is over its target by more than the one
point that the check allows, because spares, port buffers and repair come on
top of the core that the floorplan sizes for 52% and 50%.
