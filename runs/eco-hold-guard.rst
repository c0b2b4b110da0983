eco-hold-guard: the routed ECO's setup swaps kept off hold paths
================================================================

The routed top of ``backend-13`` met hold at SS by 0.1 ps before its ECO
and missed it by 4.0 ps after, on three endpoints from ``top_reset`` into
``u_control_receiver.lane_control``. One of the ECO's Vt swaps for setup had
moved ``hold13651`` on those paths to SLVT, and its later swaps for hold
keep a cell's setup slack above 5 ps, which the paths through
``top_reset``'s fanout do not have, so none undid it.

The stage now sets dont_touch on every cell of a hold path with less than
10 ps of slack at either corner for the setup swaps, and releases them for
the hold swaps. It ran on a copy of ``backend-13``'s routed top
(``5_route.odb``, the partitions' ``backend-13`` views), then fill and
extraction::

    eco: 309 cells on hold paths under 10 ps keep their Vt for setup
    eco: 77 endpoints under the hold margin, 64 swaps to a slower Vt, 54 left under it
    eco: 380 cells swapped to another Vt

.. list-table::
   :header-rows: 1

   * - Top, flow's reports
     - ``backend-13``
     - Here
   * - after the ECO, SS: setup WNS, TNS, hold
     - -138.4 ps, -1,938.2 ps, -4.0 ps
     - -138.4 ps, -1,938.2 ps, +6.0 ps
   * - after the ECO, FF hold
     - -49.8 ps
     - -49.8 ps
   * - after fill and extraction, SS hold
     - -4.0 ps (sign-off -4.0 ps)
     - +0.9 ps, at ``stream3_data[29]``

Hold at SS is met on every path, the worst now an output port's. The hold misses at FF need cells,
which this stage does not add (``runs/routed-eco-full.rst``).

Sign-off's parasitics and slack checks then ran on this database with
``backend-13``'s partition views (``signoff run signoff/erj.toml --only
parasitics,slack``). Hold at SS passes in both modes, where ``backend-13``
failed it in both at -4.0 ps, and every other slack item is ``backend-13``'s
to the tenth of a picosecond::

    fail setup/func/SS: -0.066797 ns (at least 0), payload1_data[507] to u_lane1/payload_data[507]; 80 of 13471 endpoints miss
    fail hold/func/FF: -0.049823 ns (at least 0), u_control_receiver.lane_control[3]$_SDFF_PP0_/QN to spare_125_flop/SI; 45 of 12936 endpoints miss
    figures: period_ns=0.943 setup_slack_ns=-0.13719 hold_slack_ns=-0.049823

Not run: the stage on the partitions, whose ECO swaps had not broken hold,
and the rest of sign-off.
