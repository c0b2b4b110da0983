backend-8: every level on the frozen RTL, and the top's ports and grid vias moved
==================================================================================

This run takes all three levels from synthesis to their views on one
commit's flow and RTL, the first time since revision A took in revision B's
select, and runs ``signoff`` whole on each. The partitions ran on commit
``fb4f1d0`` (the lane's ``skip_select`` budget of 20 ps) and the top on
commit ``54b92c5``, which moves the top's clock, reset and test ports and
changes its grid vias. The RTL is that of ``8528b1b``.

Intake
------

The intake's first M5 strap pair now stands 2.7 um in from the west edge
(``backend-7``). Its detailed route ended with no violation, where
``backend-6`` had left 144 at the west edge's header inputs::

    Completing 100% with 0 violations.
    [INFO DRT-0199]   Number of violations = 0.

``signoff run signoff/erj_intake.toml --record`` ran whole in both modes in
60 minutes on three cores, beside the lane's detailed route. Routing, DRC
and LVS now pass, and the run failed only because their pending rows had
nothing left under them. What is open is a few paths and pins:

.. list-table::
   :header-rows: 1

   * - Check
     - ``backend-6``
     - ``backend-8``
   * - setup at SS
     - -86.1 ps, 10 endpoints
     - -67.7 ps from ``lane3_ready`` to a queue's clock gate enable, 10 of
       32,088 endpoints
   * - output budgets at SS
     - -15.5 ps, 7 endpoints
     - -4.5 ps at ``scan_out[13]``, 8 of 2,280
   * - hold
     - -10.6 ps at FF, 13 endpoints
     - -1.0 ps at SS and -0.7 ps at TT on one endpoint, FF passes
   * - slew
     - 9 pins at SS, worst 331 ps
     - 12 pins at SS, worst 344.5 ps
   * - routing, DRC, LVS
     - 144 violations, 2 DRC markers, 9 shorts
     - pass
   * - everything else
     - pass
     - pass

.. image:: img/erj_intake_final_8.png

The routed intake (54,675 cells before fill, 65.4% of the core).

Lane
----

The lane ran again from its floorplan, since its SDC had changed. Its
stages gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS / TNS (ps)
     - FF hold (ps)
     - Cells
   * - clock tree
     - -110.9 / -2,684
     - +3.4
     - 61,056
   * - global route (36 overflows)
     - -146.0 / -33,361
     - -36.7
     - 62,730
   * - detailed route, extracted, after 3,193 Vt swaps
     - -189.7 / -18,639
     - -39.1
     - 62,730

Ten detailed routing passes on twelve threads took 40 minutes (29.0 GB
peak) and left 51 violations, 28 in ``backend-7``. Most are on M4 at the
pins of the west column's cell buffer RAMs, near x = 33 um: 26 shorts, 16
metal spacing and 9 end-of-line keep-out.

``signoff run signoff/erj_lane.toml --record`` ran whole in both modes in
29 minutes on four cores, with the routing rule pass complete this time.
It gave SIGNOFF FAIL only because the DRC row had nothing under it, since
the deck's windows found no marker. Open are setup at SS (-189.7 ps from the fetch engine's
lookup tag, 879 endpoints), output budgets (-130.7 ps at
``fetch_pointer[1]``), hold at FF (-39.1 ps on 416 endpoints into the store
queue's scan inputs), 1,264 slew misses at SS, the clocks at the port
registers (spread 63.1 ps against 47.2 ps, clock slew 260.6 ps at TT), 51
routing violations and 9 LVS shorts at the cell buffer RAMs' pins. The
scan shift simulation passes through all 12 chains (10,453 flops), and the
intake's through all 20 (16,172 flops).

.. image:: img/erj_lane_final_8.png

The routed lane.
