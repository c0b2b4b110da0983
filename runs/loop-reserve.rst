loop-reserve: the head-advance loop through placement repair
============================================================

The head-advance loop must keep 300 ps of setup slack at SS so that revision
B can add its term. After ``place-2`` it kept 79.7 ps, not the 172 ps given in
``place-1``, which looked only at paths from ``head_valid``. The worst path
starts at ``cells_nonnegative`` and ends at ``body_left[5]``::

    Startpoint: u_head.head_valid$_SDFF_PP0_
        19   35.0  377.1  163.2  236.8 ^ _45438_/Y (OR4x1_ASAP7_75t_SL)
        24   22.8  144.0   83.4  416.3 ^ fanout2447/Y (BUFx2_ASAP7_75t_L)
        16   24.3  192.9  145.3  561.6 ^ _61205_/Y (OA21x2_ASAP7_75t_R)
                             171.8   slack (MET)

The logic is shallow, but an ``OR4x1`` drives 19 loads with 377 ps of slew.
Repair left it alone because the path met the period. The flow now gives
timing repair a bound of 643 ps (the period less the 300 ps reserve, with the
clock uncertainty still applied) from the flops that decide an advance,
and removes it after repair, so the sign-off SDC is unchanged. Each stage
report gives the worst slack of these paths.

The lane was placed three times on four threads: ``place-2`` as before,
``place-3`` with the bound (commit ``f1a26c1``), and ``place-4`` with the
bound and the RTL that carries revision B's hooks (commit ``b7bdae1``, the
second lookahead read and the second clear port).

.. list-table::
   :header-rows: 1

   * - Run
     - Loop slack (ps)
     - Lane WNS / TNS (ps)
     - Cells placed
     - SLVT
     - Utilization
   * - ``place-2``
     - 79.7
     - -39.4 / -748
     - 46,429
     - 6.5%
     - 53.2%
   * - ``place-3``
     - 300.7
     - -44.1 / -777
     - 46,420
     - 6.5%
     - 53.2%
   * - ``place-4``
     - 305.2
     - -39.9 / -692
     - 48,067
     - 6.9%
     - 53.2%

``place-4`` from its report::

    reserved paths: worst setup slack 305.2 ps, from u_splicer.parked$_SDFF_PP0_/QN
      to u_head.packet_rotation[0]$_SDFFE_PP0P_/D

.. image:: img/erj_lane_place_4.png

Both runs bound the paths from eight flops. ``word_header`` and
``word_need_cell``, which ``scripts/check_targets.py`` also counts in the
loop, have been added since and were not in these runs. Not run: the loop after the clock tree and routing, and the long step
that revision A ties off, which static timing leaves out because the select
is a constant. Both wait for the trial ECO.
