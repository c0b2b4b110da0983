backend-8: every level on the frozen RTL, and the top's ports and grid vias moved
==================================================================================

This run takes all three levels from synthesis to their views on the same
flow and RTL, the first time since revision A took in revision B's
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

Top
---

The top's clock, reset and test ports stood in a 40 um window of the south
edge, at the channel between lanes 2 and 3, which the south lanes' outer
pins also use. They now stand on the east edge in the middle row, beside
the top region that holds the clock root and joins the partitions' chains.
A global route of the new floorplan on the partitions' views of
``backend-6`` left 34,672 overflows, against 44,361 in ``backend-7``, and
the south edge's extra hot spot was gone.

The DRC markers of ``backend-7`` were read at the same time. The rails'
stacked vias to M7 had V6 arrays with cuts 34 nm apart against the deck's
45 nm (32,133 markers of ``V6.S.1-2-3`` over the whole die). In the west
channel, where the M6 straps stop short of the edge, each stack's V5 and V6
arrays left M6 pads of two shapes whose union the deck reads as a bent wire
(4,628 of the 4,739 ``M6.AUX.3`` markers, at x = 1.0 and 1.7 um on every
rail). The M8 and M9 straps stood 0.8 um apart against the 1 um that wide
shapes need (43 markers). The stacks now take the cut pitch of the M6 to M7
vias, each west stack's M6 pads are covered by one rectangle, and the wide
straps stand 1 um apart (commit ``54b92c5``).

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS / TNS (ps)
     - FF hold (ps)
     - Overflow or violations
   * - clock tree
     - -59.9 / -73
     - +2.0
     -
   * - global route
     - -238.9 / -40,204
     - -41.0
     - 33,400 overflows (M6 29,675), 44,361 in ``backend-7``
   * - detailed route, extracted, after 2,550 Vt swaps
     - -226.3 / -56,319
     - -46.9
     - 261 violations, 3,101 in ``backend-7``

Ten detailed routing passes on fourteen threads took 46 minutes, where
``backend-7`` took 82::

    [INFO DRT-0195] Start 9th optimization iteration.
    [INFO DRT-0199]   Number of violations = 261.

Of the 261, 149 lie within 20 um of the south edge, 30 within 20 um of the
north edge and 82 in the middle row; 154 are on M5, 41 on M7 and 33 on M6
(130 shorts, 97 metal spacing). The global route's overflow still lies
along the north and south edges between the lane columns (map, overflow per
2 um bin), where each lane's 1,056 north edge pins drop from M6 to M5:

.. image:: img/erj_grt_8.png

.. image:: img/erj_final_8.png

The routed top, with the five partitions as blocks (35,577 cells with taps
and ties).

``signoff run signoff/erj.toml --record`` ran whole in both modes in 42
minutes on eight cores, on this top with the partitions' views and GDS of
this run, and gave SIGNOFF FAIL on two pending rows that had nothing left
under them (the double driver of ``ahb_hreadyout``, which the placement
hook's port reconnect cured, and the macros' LEF mismatch). Its other
misses:

.. list-table::
   :header-rows: 1

   * - Check
     - ``backend-7``
     - ``backend-8``
   * - setup at SS
     - -198.3 ps, 555 endpoints
     - -164.5 ps from ``payload1_data[391]`` into lane 1, 364 of 13,356
   * - output budgets at SS
     - -111.2 ps at ``fetch3_valid``
     - -162.4 ps at ``fetch3_valid``, 31 of 2,278
   * - hold
     - -66.2 ps at FF
     - -46.9 ps at FF from the status snapshot to a spare flop's scan
       input, 27 endpoints
   * - removal, shift mode
     - pass
     - -36.5 ps at SS from ``rst_n`` to the west reset synchronizer
   * - slew
     - 1,491 pins at SS, worst 779.8 ps
     - 1,434 pins at SS, worst 648.1 ps
   * - clocks
     - ``clk`` port registers spread 148.8 ps, ``hclk`` 152.5 ps
     - ``clk`` 110.4 ps against 47.2 ps, ``hclk`` passes
   * - routing
     - 3,128 violations
     - 263 violations, 82 shorts
   * - DRC
     - 19 rules, 37,000 markers
     - 7 rules, 67 markers, all at the router's leftover violations
   * - LVS
     - 128 shorts
     - 24 shorts
   * - IR drop
     - VSS 1.87%
     - VSS 1.87%, VDD 1.50%, against 1.5%
   * - structure, macros
     - fail
     - pass
   * - levels
     - the partitions' runs older than the RTL
     - both partitions' runs of this pass, neither signed off

Function checks, coverage (763 of 763 lines, 316 of 318 branches), mutants
(27 of 30, 18 of 20 in control), equivalence, crossings, constraints and
power pass.

Own checks
----------

``make flat-sta`` first stopped at the lane's SPEF, as in ``backend-5``::

    FAIL read   the SPEFs could not be stitched (exit 2): ...erj_lane_SS.spef:
                node fetch_pointer[1] of net fetch_pointer[0]

Earlier records took this for a routing short. It is a coupling cap between
the port nodes of two adjacent pins, which lie on two different top nets.
The timer grounds every coupling cap, so the stitch now grounds that one
too. Flat timing then ran on all five partition instances and the top, each
net annotated, in about ten minutes a corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - SS, setup
     - -207.8
     - -133,491
     - ``payload1_data[391]`` to lane 1's cell buffer input register
   * - FF, hold
     - -46.9
     - -14,376
     - the top's status snapshot to ``spare_118_flop/SI``

Flat setup reads 43 ps worse than the top's run on the lane's timing view,
and flat hold equals it.

``make check-targets`` now reads the routed databases with their SS
parasitics. SLVT share is 13.9% in the lane, 3.4% in the intake and 13.9%
in the top; the head-advance loop keeps 47.8 ps at SS; the partitions'
registers are clocked 17.8 ps from the top's at worst. The whole design
holds 314,925 standard cells without taps and fill (4 x 59,792 + 53,074 +
22,683), against about 117,000. The check's bad case had stopped on a
dont_touch spare; it now clears the flag before its swaps, and is rejected
on the same routed databases.

The scan shift simulation passes through all 74 chains of the top's final
netlist with its partitions (61,372 flops), the four-state simulation finds
none of 26 control outputs unknown after reset, and the floorplan check
passes at every level but for the pending utilization and outline rows.

The lane's payload inputs count a minimum input delay of 20 ps, on the
strength of the top's shortest payload path at its clock tree stage
(``backend-4``). A report of the worst hold paths through the lanes'
payload pins, added to a run of the flat timing script at FF on the same
stitched SPEF, gave the payload inputs at least +1.6 ps of hold, from
``payload0_data[118]`` to lane 0's cell buffer input register. The budget
holds on the routed top, and its pending row is removed.

Revision B's trial
------------------

``make revb-trial`` ran on the routed lane of this pass, now with the
levels' ten routing passes set for the ECO's router (without a count the
router's own default had not ended in ``backend-7``). It took 44 minutes,
with 29.5 GB at the router's peak::

    select  1 spare cells (spare_31_inv INVx1_ASAP7_75t_SL),  2 nets rewired
    window  9 spare cells (spare_106_flop SDFHx1_ASAP7_75t_L, ...), 17 nets rewired
    instances: 559696 before, 559696 after, 0 changed master, location or orientation or went missing
    detailed route violations: 215
    select path: worst setup slack at SS 48.0 ps, from u_head.head_drop$_SDFFE_PP0P_/QN to u_head.next_descriptor[6]$_DFFE_PP_/D
    select path: worst hold slack at FF 16.8 ps
    flag path: worst hold slack at FF 19.8 ps, from spare_in to spare_106_flop/D
    electrical: 0 slew or capacitance violations on the 19 rewired nets

The patched netlist matches the patched RTL over 3,982 cycles with 570 long
steps and 108 stale headers, and revision A's netlist and a flag without
its clear are rejected.

.. image:: img/erj_lane_revb_8.png

The lane after revision B's trial.
 Both changes still fit in spare cells with
positive slack. The router, however, stopped twice on scan enable pins of
untouched flops (DRT-1231), the trial rerouted those nets, and the route
ended with 215 violations where the source had 51. That is listed as
``revb.trial_route`` and must be mended before revision B's sign-off.

Not done
--------

No level is signed off. The routed ECO still swaps Vt only, so the intake's
last ten setup endpoints, its one hold endpoint and its twelve slew pins
wait for an ECO that adds cells on the routed database. Revision B has no
sign-off configuration of its own yet. DRC ran on the windows that
``signoff`` draws, not on the whole die.
