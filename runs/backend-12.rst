backend-12: every level rebuilt on the mended RTL
=================================================

This run rebuilt every level from an empty ``build`` folder in a clean clone
of the repository, on six threads a stage and the routers' committed counts
(twelve for the partitions, fourteen for the top). Its layout targets
(``make final-LEVEL views-LEVEL revb-after-a revb-top-after-a``) started at
16:55 at commit ``917e3b9``, the first with the mended RTL
(``runs/faults.rst``), and were stopped at 18:41, once both partitions had
their GDS and views and the top had been placed. ``make signoff`` then went
on in the same folder at commit ``3870b5b``, whose RTL, constraints and flow
are those of ``917e3b9``, so it reran no finished stage. The partitions'
sign-off runs used the testbench of ``3870b5b``, and later runs the newer
ones that the commits below name.

Revision B's stage stopped on its own checks and ran three more times by
hand (``make revb-build``) after changes to ``eco/revb_access.py``,
described below.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``erj_lane``
     - ``erj_intake``
   * - verdict
     - SIGNOFF FAIL, 22 passed; DRC failed; routing, LVS, slack and slew
       open
     - SIGNOFF FAIL, 24 passed; mutants and slack failed
   * - setup at SS (sign-off)
     - -19.2 ps, ``u_cell_buffer.source_bank`` to
       ``u_splicer.coarse_data[412]`` (16 of 24,423 endpoints); -30.2 ps in
       ``backend-11``
     - -9.1 ps, ``lane3_ready`` to the enables of a lane 3 queue's cloned
       clock gates (15 of 33,948); +5.5 ps in ``backend-11``
   * - fetch output budget at SS
     - met (-68.8 ps in ``backend-11``)
     -
   * - hold at FF
     - -2.4 ps on 2 endpoints, a window entry's scan input
     - +2.3 ps
   * - setup at SS after the global route, flow
     - -9.1 ps (-50.7 ps in ``backend-11``, -11.0 in ``lane-pins``)
     -
   * - detailed route
     - 20 violations after the routed ECO (18)
     - 0
   * - LVS shorts
     - 5 (3)
     - 0
   * - DRC
     - 2 markers of M4.AUX.3 beside a VDD short (clean)
     - clean
   * - slew pins over 320 ps at SS
     - 46, worst 357.3 ps (34)
     - 0
   * - mutants
     - 27 of 30, 20 of 20 in control
     - 25 of 30 against a bar of 85%, 16 of 20 in control
   * - standard cells (without taps and fill)
     - 53,576, 2,290 of them hold buffers (53,114 and 1,875)
     - 47,573, 7,915 of them hold buffers (45,796 and 6,363)
   * - die area
     - 37,910 um2
     - 15,895 um2

The lane's fetch and payload valid registers standing at their pins
(``lane-pins``) took the lane's setup at the global route from -50.7 to
-9.1 ps, and the fetch output budget, which ``backend-11`` missed by
68.8 ps, is met. The route violations stay at the west RAM column's pin
edge (12 on M4), and 8 more lie beside the power stripe at x = 43 to 44 um,
where the DRC deck also finds two bends on M4 that stock blocks do not have.

The intake misses setup by 9.1 ps on 15 paths from ``lane3_ready`` into
the enables of a queue's cloned clock gates, the path that the split of
``clock-balance`` had closed with 5.5 ps to spare. Its mutant check caught
25 of 30, against the bar of 85%. Two of the survivors lie in the new
``header_ahead`` outputs, which revision A's lane leaves unread, so no port
of the top shows them in revision A's bench, and three in the queues'
ahead-of-window test and the matcher. Commit ``92b84d9`` added to
``test=window`` a round-robin order across the pipes of one lane, stale tags
that meet in every pipe, and offset 191 waiting on every pipe of every lane
at both head parities, and ``signoff run signoff/erj_intake.toml --only
mutants`` at commit ``ee91028`` caught 28 of 30 and 17 of 20 in control.
A check of the intake's ``header_ahead`` outputs through the hierarchy
caught the rest, but the sign-off's design check fails a bench that reaches
inside the design, so it was not kept. The survivors stay listed as misses:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the bench does not see it
   * - intake 4, 91 and 102 (control)
     - ``rtl/erj_intake.sv:249`` and ``:253``, lane 3's or lane 0's
       ``header_ahead``
     - revision A's lane leaves ``header_ahead`` unread
   * - intake 25
     - ``rtl/erj_intake_queue.sv:52``, the limit of 192 read as 208 as a
       beat loads
     - the header waits one cycle and is then granted from the stored test
   * - intake 94 (control)
     - ``rtl/erj_intake_matcher.sv:67``, lane 3's output register loads only
       while ``lane3_ready`` is 1
     - one cycle more of latency while the lane's skid buffer is full, which
       the interface does not bound
   * - lane 4, 9 and 24
     - ``rtl/erj_lane_window.sv:134`` entry 15's field bit 32 stuck at 0,
       ``rtl/erj_lane_counter.sv:23`` the dropped-header counter's gate
       enable stuck at 1, ``rtl/erj_lane_window.sv:177`` ``beyond_valid``
       stuck at 1
     - not read further; the lane's check passes with 27 of 30

Revision B's stage
------------------

The edit took 1 spare cell for the select and 12 for the flag, as
``doc/plan.rst`` lists. The first run stopped at the M1 check::

    revb: M1 of a new VIA12 at 105471 25425 on u_write_port.out_of_window lies outside every signal pin
    Error: revb_database.tcl, 140 revb: 1 VIA12 change the M1 mask

In revision A ``u_write_port.out_of_window`` has no load, so the AO21 that
drives it had no VIA12. Its output bar is 18 nm wide, as wide as a VIA12's
M1, and lies between two M2 track columns, so ``eco/revb_access.py`` found
no grid point at which a landing fits and offered the whole bar, on which
the router landed 7 nm off the centre line. The scratch session now offers
such a pin of a cell other than a spare only the VIA12's M1 on its centre
line at each M2 row. A first version offered 4 nm strips there, and the
router found no access point on a spare AO22's input (DRT-0073), so spare
cells keep the whole bar, and then none on the AO21's output, so the shapes
are the VIA12's whole M1. The fourth run landed the VIA12 at
(105.478, 25.425) um, on the bar's centre line, and the M1 check passed::

    revb: M1: 14 VIA12 gone and 27 new, 41 of them inside a pin's M1

``make revb-checks`` then stopped on ``scripts/revb_lane_sim_fails.sh``:
the revision A netlist is still rejected, but its first 40 differences now
lie on ``spare_out``, since the lane bench's ``header_ahead`` pulses set the
flag from the first cycles, and the script wanted one on ``head_tag``. It
now accepts either. Its parts, run by hand at commit ``afbfff6``, pass: the
stage's targets (11 items, the loop 56.0 ps at SS with B's select, the
flag's setup 306.3 ps at SS and hold 20.0 ps at FF), the simulation against
the patched RTL (3,982 cycles, no difference, 3,391 cycles with the flag
set), its bad cases, and ``scripts/revb_fails.sh``.

Revision B's lane sign-off run, started by hand
(``signoff run build/erj_lane_revb/erj_lane_revb.toml -j 4``, without
``--record``), gave SIGNOFF FAIL, 24 passed. Frozen and goals pass. DRC
fails on revision A's two M4 bends and one M3.S.6 corner spacing at
(95.46, 1.75) um on a rerouted net, and the record check on figures that
differ from ``backend-11``'s, which the run did not record. Beyond revision
A's misses, the routing check finds 8 violations on the rerouted nets,
though the scratch route left 1: an M2 short of ``_10669_`` to
``revb_outside_ahead_n``, which LVS also reports, 5 M3 corner spacings on
``revb_ahead_0``, ``header_ahead`` and two more, and an M2 minimum area on
``revb_spare_out_tie``. Setup at SS is revision A's -19.2 ps, on 18
endpoints against 16.

Top
---

The top was placed before the stop and went on from there in
``make signoff``. Its tree stage left setup at SS -3.4 ps and took 539
hold buffers (1,346 in ``backend-11``); the global route left 23,750
overflows with 4,150 congested cells, and the detailed route 128
violations. Its sign-off run gave SIGNOFF FAIL, 20 passed, with DRC failed
on 2 M6.S.2 and 2 M7.S.1 markers that stock blocks do not have.

.. list-table::
   :header-rows: 1

   * - Sign-off figure, top
     - ``backend-11``
     - ``backend-12``
   * - setup at SS (ps)
     - -100.6 (64)
     - -81.0 (66), ``payload1_data[499]`` into lane 1
   * - output budget at SS (ps)
     - -145.4
     - -110.0 at ``fetch3_valid``
   * - hold at FF (ps)
     - -54.7 (55)
     - -36.8 (27), ``credit2_return`` to ``u_east2.lane_credit_return``
   * - removal at SS, shift mode (ps)
     - -47.2
     - -69.4
   * - slew pins over 320 ps at SS
     - 233
     - 256, worst 493.3 ps
   * - ``clk`` port registers' spread at SS (ps)
     - 141.0
     - 119.3
   * - detailed route violations
     - 57
     - 128
   * - LVS shorts
     - 4
     - 13
   * - IR drop VDD / VSS
     - 1.77% / 1.68%
     - 1.78% / 1.69%
   * - top standard cells, hold buffers among them
     - 35,936, 12,150
     - 24,785, 773

Not done here
-------------

Revision B's top and its sign-off run, and the project's checks other than
revision B's, did not run in ``make signoff``, whose revision B branch had
stopped; ``scan-erj`` ran there and passed. Flat timing, check-targets and
four-state were then run by hand in the same folder and pass, with their
misses listed: flat setup at SS -181.2 ps from ``payload1_data[499]`` into
lane 1 (-166.3 ps in ``backend-11``), flat hold at FF -47.3 ps from
``credit2_return`` (-67.9 ps), and 286,662 placed cells. check-targets gives
the SLVT shares (lane 14.3%, intake 4.0%, top 4.3%), the head-advance loop
(55.8 ps) and the partitions' clocks at the top (11.6 ps from the top's
registers, 8.8 ps between partitions). The other scan runs, the floorplan
check and the comparisons had not finished when this was written, and
revision B's top's pending rows still give ``backend-11``'s figures.
