Runs
====

One row per run that decided something. WNS and TNS are setup at the slow
corner, from sign-off where a row reaches it. Hold, overflow and DRC are
given once the run reaches the stage that measures them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - ``bench-1``
     - ``2d56332``
     - all
     - RTL bench, mutants, coverage
     -
     -
     -
     -
     -
     -
   * - ``window-depth``
     - ``2d56332``
     - ``erj_lane``
     - RTL bench
     -
     -
     -
     -
     -
     -
   * - ``place-1``
     - ``308f7b5``
     - ``erj_lane``
     - detailed placement
     - -39.4
     - -748
     - not run
     - not run
     - not run
     - 36,145 core
   * - ``place-1``
     - ``308f7b5``
     - ``erj_intake``
     - detailed placement
     - -1.2
     - -1.9
     - not run
     - not run
     - not run
     - 14,617 core
   * - ``place-1``
     - ``308f7b5``
     - ``erj``
     - detailed placement
     - -1043
     - -177,616
     - not run
     - not run
     - not run
     - 197,527 die
   * - ``place-2``
     - ``108cfbe``
     - ``erj``
     - detailed placement
     - -1060
     - -148,656
     - not run
     - not run
     - not run
     - 197,036 die
   * - ``place-3``
     - ``f1a26c1``
     - ``erj_lane``
     - detailed placement
     - -44.1
     - -777
     - not run
     - not run
     - not run
     - 36,048 core
   * - ``place-4``
     - ``b7bdae1``
     - ``erj_lane``
     - detailed placement
     - -39.9
     - -692
     - not run
     - not run
     - not run
     - 36,423 core
   * - ``top-repeaters``
     - ``a24ad8b``
     - ``erj``
     - detailed placement
     - 0.0
     - 0
     - not run
     - not run
     - not run
     - 196,857 core
   * - ``place-5``
     - ``f0f6938``
     - ``erj_lane``
     - detailed placement
     - -41.2
     - -800
     - not run
     - not run
     - not run
     - 36,423 core
   * - ``place-5``
     - ``f0f6938``
     - ``erj_intake``
     - detailed placement
     - -15.2
     - -92
     - not run
     - not run
     - not run
     - 14,520 core
   * - ``place-5``
     - ``8f1a45c``
     - ``erj``
     - detailed placement, not finished
     -
     -
     - not run
     - not run
     - not run
     -
   * - ``place-6``
     - ``96cd366``
     - ``erj``
     - detailed placement
     - -124.2
     - -457
     - not run
     - not run
     - not run
     - 200,315 core
   * - ``place-7``
     - ``ec5c290``
     - ``erj``
     - detailed placement
     - -22.2
     - -43
     - not run
     - not run
     - not run
     - 200,315 core
   * - ``backend-1``
     - ``4cf5bd9``
     - ``erj_lane``
     - global route
     - -577.5
     - -116,657
     - -27.4 (FF)
     - 1,834
     - not run
     - 59,721 cells
   * - ``backend-1``
     - ``4cf5bd9``
     - ``erj_intake``
     - global route
     - -39.7
     - not read
     - +9.5 (FF)
     - 0
     - not run
     - 50,899 cells
   * - ``backend-1``
     - ``8f1a45c``
     - ``erj_lane``
     - clock tree
     - -75.0
     - -17,369
     - -2.2 (FF)
     - not run
     - not run
     - not read
   * - ``backend-2``
     - ``dd36e1a``
     - ``erj_lane``
     - global route, repaired
     - -90.4
     - -11,922
     - -4.0 (FF)
     - 16 before repair
     - not run
     - 67,523 cells
   * - ``backend-2``
     - ``dd36e1a``
     - ``erj_intake``
     - global route, repaired
     - -46.5
     - -763
     - +8.1 (FF)
     - 0
     - see the record
     - 63,926 cells after the clock tree
   * - ``revb-trial``
     - ``6a46312``
     - ``erj_lane``
     - global route, revision B by spare cells
     - -90.4
     - -11,944
     - -3.7 (FF)
     - not read
     - not run
     - 67,531 cells
   * - ``top-backend``
     - ``6a46312``
     - ``erj``
     - global route on early views
     - -538.6
     - not read
     - -51.8 (FF)
     - 1,115,818
     - not run
     - not read
   * - ``top-route``
     - ``e25893f``
     - ``erj``
     - clock tree on early views, global route by hand
     - not read
     - not read
     - not read
     - 529,964
     - not run
     - not read
   * - ``backend-3``
     - ``cb1d07f``
     - ``erj_intake``
     - GDS, views, sign-off run
     - -56.8
     - -255
     - met
     - 0
     - 1,050 after routing
     - 9,441 cells, 14,520 core
   * - ``backend-3``
     - ``cb1d07f``
     - ``erj_lane``
     - GDS, views, sign-off run
     - -186.7
     - -57,210
     - -48.0 (FF)
     - 683
     - 23,312 after routing
     - 21,130 cells, 36,423 core
   * - ``backend-3``
     - ``cb1d07f``
     - ``erj``
     - clock tree on the partitions' final views, stopped
     - met (ideal clocks, placement)
     - 0
     - not read
     - not run
     - not run
     - 34,714 cells
   * - ``backend-4``
     - ``5221a57``
     - ``erj_intake``
     - GDS, views, sign-off run with ``--record``
     - -53.5
     - -311
     - -0.8 (SS), -0.4 (FF)
     - 37 after repair
     - 945 after routing
     - 9,425 cells, 14,520 core
   * - ``backend-4``
     - ``5221a57``
     - ``erj_lane``
     - GDS, views, sign-off run with ``--record``, on ``backend-3``'s placement
     - -215.5
     - -36,070
     - -49.2 (FF)
     - 86
     - 16,794 after routing
     - 20,811 cells, 36,423 core
   * - ``backend-4``
     - ``5221a57``
     - ``erj``
     - global route on ``backend-3``'s views
     - -357.7 (global route)
     - -42,572
     - -84.6 (FF)
     - 395,803
     - not run
     - 165,815 with the partitions, 200,315 core
   * - ``backend-5``
     - ``84f7990``
     - ``erj``
     - GDS, views, sign-off run on ``backend-4``'s views, M5 of the partitions as blockages
     - -194.3
     - -29,238 (routed, after Vt swaps)
     - -76.6 (FF)
     - 56,826
     - 5,182 after routing
     - 165,857 with the partitions, 200,315 core
   * - ``backend-5``
     - ``645a54e``
     - ``erj_lane``
     - detailed route, trial D of spread pins
     - -123.0 (global route)
     - -37,633
     - -18.7 (FF)
     - 36 after repair
     - 15,135 after routing
     - 36,423 core
   * - ``backend-6``
     - ``f10034a``
     - ``erj_lane``
     - GDS, views, sign-off run with ``--record``, ten routing passes
     - -220.8
     - -33,980
     - -41.0 (FF)
     - 52 after repair
     - 109 after routing
     - 8,226 cells, 36,423 core
   * - ``backend-6``
     - ``f10034a``
     - ``erj_lane``
     - revision B's trial on the routed lane
     - -659.1
     - -31,819
     - -40.6 (FF)
     -
     - 375 after the ECO's route
     - 13 and 7 spare cells
   * - ``backend-6``
     - ``67b95ba``
     - ``erj_lane``
     - GDS, views, sign-off run with ``--record``, second pass
     - -121.5
     - -10,890
     - -31.0 (FF)
     - 30 after repair
     - 44 after routing
     - 8,297 cells, 36,423 core
   * - ``backend-6``
     - ``67b95ba``
     - ``erj_intake``
     - GDS, views, layout and timing checks of sign-off
     - -86.1
     - -425
     - -10.6 (FF)
     - 45
     - 144 after routing
     - 14,520 core
   * - ``backend-7``
     - ``8528b1b``
     - ``erj_lane``
     - global route, revision B's select in revision A, no loop bound
     - -145.9
     - -34,306
     - -24.9 (FF)
     - not read
     -
     - 36,423 core
   * - ``backend-7``
     - ``8528b1b``
     - ``erj_lane``
     - GDS and views, loop bound 50 ps inside the period
     - -174.1
     - -26,400
     - -76.1 (FF)
     - 56 after repair
     - 28 after routing
     - 20,731 cells, 36,423 core
   * - ``backend-7``
     - ``8528b1b``
     - ``erj_intake``
     - global route, first straps 2.7 um from the west edge
     - -60.7
     - -437
     - +0.8 (FF)
     - 0 after repair
     - not run
     -
   * - ``backend-7``
     - ``522291f``
     - ``erj``
     - GDS, views, sign-off run with ``--record`` (SIGNOFF FAIL)
     - -198.3
     - -23,610
     - -66.2 (FF)
     - 44,361
     - 3,101 after routing
     - 200,315 core
   * - ``backend-7``
     - ``8528b1b``
     - ``erj_lane``
     - sign-off run with ``--record`` (SIGNOFF FAIL, the ``skip_select`` budget)
     - -174.1
     - -29,410
     - -76.1 (FF)
     -
     - 28 after routing
     - 20,731 cells, 36,423 core
   * - ``backend-7``
     - ``8528b1b``
     - ``erj_lane``
     - revision B's trial on the routed lane
     - -174.1
     - -26,419
     - -76.1 (FF)
     -
     - 14 after the ECO's route
     - 1 and 9 spare cells
   * - ``backend-8``
     - ``fb4f1d0``
     - ``erj_intake``
     - GDS, views, sign-off run with ``--record`` (SIGNOFF FAIL, rows with nothing under them)
     - -67.7
     - -368
     - -1.0 (SS)
     - 0 after repair
     - 0 after routing
     - 9,495 cells, 14,520 core
   * - ``backend-8``
     - ``fb4f1d0``
     - ``erj_lane``
     - GDS, views, sign-off run with ``--record`` (SIGNOFF FAIL, a row with nothing under it)
     - -189.7
     - -23,200
     - -39.1 (FF)
     - 36 after repair
     - 51 after routing
     - 20,782 cells and RAMs, 36,423 core
   * - ``backend-8``
     - ``54b92c5``
     - ``erj``
     - GDS, views, sign-off run with ``--record`` (SIGNOFF FAIL, rows with nothing under them)
     - -164.5
     - -15,180
     - -46.9 (FF)
     - 33,400
     - 261 after routing
     - 200,315 core
   * - ``backend-8``
     - ``8ac779c``
     - all
     - flat timing across the levels on the routed databases
     - -207.8
     - -133,491
     - -46.9 (FF)
     -
     -
     -
   * - ``backend-8``
     - ``8ac779c``
     - ``erj_lane``
     - revision B's trial on the routed lane
     - -189.7
     - -18,686
     - -39.1 (FF)
     -
     - 215 after the ECO's route
     - 1 and 9 spare cells
   * - ``place-repeat``
     - ``542b9c3``
     - ``erj_lane``
     - detailed placement, five times on four threads
     - -75.3
     - -1,647
     - not run
     - not run
     - not run
     - 49,529 cells, 36,423 core
   * - ``backend-9``
     - ``d7e2dca``
     - ``erj_lane``
     - GDS, views, sign-off run with ``--record`` (SIGNOFF OPEN)
     - -173.4
     - -19,820
     - -16.5 (FF)
     - 13 congested cells after repair
     - 43 after routing
     - 20,329 cells and RAMs, 37,781 core
   * - ``backend-9``
     - ``d7e2dca``
     - ``erj_intake``
     - GDS, views, sign-off run with ``--record`` (SIGNOFF FAIL, new route, LVS and clock rows)
     - -15.7
     - -228
     - -0.05 (FF)
     - 0 after repair
     - 5 after routing
     - 9,117 cells, 15,771 core
   * - ``backend-9``
     - ``d7e2dca``
     - ``erj``
     - GDS, views, sign-off run with ``--record`` (SIGNOFF FAIL, scan_out[73] with two drivers)
     - -122.6
     - -5,888
     - -84.9 (FF)
     - 25,193
     - 1,208 after routing
     - 214,978 die
   * - ``backend-9``
     - ``d7e2dca``
     - all
     - flat timing across the levels on the routed databases
     - -202.7
     - -73,482
     - -84.9 (FF)
     -
     -
     -
   * - ``revb-stage``
     - ``ce5c260``
     - ``erj_lane``
     - revision B as a stage on the routed lane of ``backend-8``, sign-off groups one at a time
     - -189.7
     - -23,230
     - -39.1 (FF)
     -
     - 51 held from revision A, 0 from the changed nets
     - 1 and 9 spare cells
   * - ``top-clock``
     - ``e454517``
     - ``erj``
     - clock tree with the east registers on a trunk of their own, on backend-9's views (not merged)
     - +3.1
     - 0
     - -1.0 (FF)
     - not run
     - not run
     - 214,978 die
   * - ``routed-eco``
     - ``f52dcde``
     - ``erj_lane``
     - routed ECO with sizing, buffers and hold repair, touched nets routed again, on backend-9's routed lane (not merged)
     - -260.7
     - -30,879
     - +0.2 (FF)
     -
     - 577 after the ECO route
     - 758 cells added
   * - ``backend-10``
     - ``118e933``
     - ``erj_lane``
     - release 1.0: GDS, views, sign-off run with ``--record`` (SIGNOFF OPEN)
     - -103.6
     - -18,630
     - -10.4 (FF)
     - 13 congested cells after repair
     - 43 after routing
     - 37,875 die, 52.0% placed
   * - ``backend-10``
     - ``118e933``
     - ``erj_intake``
     - release 1.0: GDS, views, sign-off run with ``--record`` (SIGNOFF FAIL on an empty pending row)
     - -38.8
     - -1,999
     - +1.9 (FF)
     - 0 after repair
     - 2 after routing
     - 15,859 die
   * - ``backend-10``
     - ``78c10dd``
     - ``erj``
     - release 1.0: GDS, views, sign-off run with ``--record`` (SIGNOFF OPEN)
     - -105.5
     - -3,478
     - -59.3 (FF)
     - 24,312
     - 59 after routing
     - 214,978 die
   * - ``backend-10``
     - ``c1fa395``
     - ``erj_lane_revb``
     - revision B's stage and sign-off run (SIGNOFF FAIL on the frozen except list and 3 new route violations)
     - -133.5
     - -26,470
     - -10.3 (FF)
     -
     - 46 after the ECO route
     - 1 and 9 spare cells
   * - ``backend-10``
     - ``78c10dd``
     - all
     - flat timing across the levels on the routed databases
     - -187.2
     - -49,771
     - -59.3 (FF)
     -
     -
     -
   * - ``backend-10``
     - ``c1fa395``
     - ``erj_revb``
     - revision B's top: GDS with B's lanes and sign-off run (SIGNOFF FAIL on rows not yet listed; frozen and goals pass)
     - -109.6
     - -4,172
     - -59.3 (FF)
     - 24,312
     - 59, revision A's
     - 214,978 die
   * - ``clock-balance``
     - ``dacf5c0``
     - ``erj_lane``
     - balance buffers for ungated registers, gate groups within 40 um: GDS, views, sign-off run without ``--record`` (SIGNOFF FAIL on an emptied pending row, new DRC markers and the record check)
     - -68.6
     - -724
     - -4.6 (FF)
     - 0 congested cells
     - 101 after routing
     - 37,875 die, 8,147 um2 of cells
   * - ``clock-balance``
     - ``9f1963e``
     - ``erj_intake``
     - the same, with the ready path's new split, edge pins on every second track, a setup margin at global route and hold swaps in the routed ECO: GDS, views, sign-off run with ``--record`` (SIGNOFF PASS)
     - +5.1
     - 0
     - +0.6 (FF)
     - 0 congested cells
     - 0 after routing
     - 15,859 die, 9,004 um2 of cells
   * - ``backend-11``
     - ``2a911f1``
     - ``erj_lane``
     - every level rebuilt from an empty build folder: GDS, views, sign-off run with ``--record`` (SIGNOFF FAIL on an emptied DRC pending row)
     - -68.8
     - -755
     - -0.65 (FF)
     - 0 congested cells
     - 18 after routing
     - 37,875 die, 8,136 um2 of cells
   * - ``backend-11``
     - ``2a911f1``
     - ``erj_intake``
     - the same (SIGNOFF PASS, and SIGNOFF PASS with ``--release``)
     - +5.5
     - 0
     - +1.4 (FF)
     - 0 congested cells
     - 0 after routing
     - 15,859 die, 9,002 um2 of cells
   * - ``backend-11``
     - ``2a911f1``
     - ``erj_lane_revb``
     - revision B's stage on this lane, sign-off run (SIGNOFF FAIL on an emptied clocks pending row)
     - -69.2
     - -2,118
     - -0.65 (FF)
     -
     - 19 after routing (1 new)
     - 37,875 die
   * - ``lane-pins``
     - ``5a376d6``
     - ``erj_lane``
     - fetch and payload valid registers at their pins, credit counts for both cases: global route (not routed)
     - -11.0
     - -13
     - +5.9 (FF)
     - 0 congested cells
     -
     - 37,875 die
   * - ``backend-11``
     - ``2a911f1``
     - ``erj``
     - the top rebuilt on the clock-balance partitions: GDS, views, sign-off run with ``--record`` (SIGNOFF FAIL on two emptied pending rows, structure and DRC)
     - -145.4
     - -1,568
     - -54.7 (FF)
     - 25,152
     - 57 after routing
     - 214,978 die
   * - ``backend-11``
     - ``2a911f1``
     - ``erj_revb``
     - revision B's top: GDS with B's lanes and sign-off run (SIGNOFF FAIL on an emptied structure row; frozen and goals pass)
     - -136.9
     - -1,869
     - -54.7 (FF)
     - 25,152
     - 57, revision A's
     - 214,978 die
   * - ``faults``
     - ``917e3b9``
     - every level
     - four faults mended, each with a directed test that fails on the RTL before: bench only
     -
     -
     -
     -
     -
     -
   * - ``backend-12``
     - ``917e3b9``, ``3870b5b``
     - ``erj_lane``
     - the mended RTL, GDS, views, sign-off run with ``--record`` (SIGNOFF FAIL: DRC; routing, LVS, slack and slew open)
     - -19.2
     - -64
     - -2.4 (FF)
     - 0 congested cells
     - 20 after routing
     - 37,910 die, 8,171 um2 of cells
   * - ``backend-12``
     - ``917e3b9``, ``3870b5b``
     - ``erj_intake``
     - the mended RTL, GDS, views, sign-off run with ``--record`` (SIGNOFF FAIL: mutants and slack)
     - -9.1
     - -47
     - +2.3 (FF)
     - 0 congested cells
     - 0 after routing
     - 15,895 die, 9,142 um2 of cells
   * - ``routed-eco-windows``
     - ``a8ec758``
     - ``erj_lane``
     - routed ECO on backend-12's lane: repair on extracted wires, detailed route of the changed nets killed for memory
     - +5.0 (repair, before routing)
     - 0
     - +3.0 (FF)
     -
     - not reached
     - 177 cells added
   * - ``routed-eco-windows``
     - ``9cacc96``
     - ``erj_intake``
     - routed ECO on backend-12's intake: repair on extracted wires, detailed route of the changed nets stopped in its second window (DRT-0218)
     - +3.6 (repair, before routing)
     - 0
     - +2.3 (FF)
     -
     - 0 in the first of 5 windows
     - 6 cells added
   * - ``revb-route``
     - ``3c55b6f``
     - ``erj_lane_revb``
     - revision B's stage on backend-12's lane with two route passes, sign-off's routing, DRC and LVS by hand
     - -19.2
     - -45
     - -2.4 (FF)
     -
     - revision A's 20 held, none on rerouted nets
     - 1 and 12 spare cells
   * - ``backend-13``
     - ``e3d4497``
     - ``erj_lane``
     - every level in one ``make signoff`` from a clean clone; the lane repeats ``backend-12`` exactly (SIGNOFF OPEN: routing, DRC, LVS, slack and slew)
     - -19.2
     - -64
     - -2.4 (FF)
     - 0 congested cells
     - 20 after routing
     - 37,910 die, 8,171 um2 of cells
   * - ``backend-13``
     - ``e3d4497``
     - ``erj_intake``
     - GDS, views, sign-off run with ``--record`` (SIGNOFF FAIL only on a pending row with nothing under it; every check passes)
     - +6.3
     - 0
     - +2.8 (FF)
     - 0 congested cells
     - 0 after routing
     - 15,895 die, 9,153 um2 of cells
   * - ``backend-13``
     - ``e3d4497``
     - ``erj_lane_revb``
     - revision B's stage before ``revb-route``, sign-off run with ``--record`` (SIGNOFF OPEN)
     - -19.2
     - -73
     - -2.4 (FF)
     -
     - 27 after the stage
     - 1 and 12 spare cells
   * - ``backend-13``
     - ``e3d4497``
     - ``erj_revb``
     - revision A's top streamed with revision B's lanes, sign-off run with ``--record`` (SIGNOFF OPEN)
     - -72.7
     - -2,386
     - -54.6 (FF)
     - 23,697
     - 96 after routing
     - 214,980 die
   * - ``backend-13``
     - ``e3d4497``
     - ``erj``
     - GDS, views, sign-off run with ``--record`` started again by hand after the kernel stopped the first (SIGNOFF OPEN)
     - -66.8
     - -1,869
     - -49.8 (FF)
     - 23,697
     - 96 after routing
     - 214,980 die
   * - ``top-route-2``
     - ``d305ba2``
     - ``erj``
     - global route trials on ``backend-13``'s top (``narrow_gap`` 12 um, not kept), ten detailed route passes of one trial; area-pin nets routed alone for the M6 track blockage
     - -142.6 (global route, trial)
     - -19,254
     - -45.4 (FF, trial)
     - 24,217 (trial)
     - 2,133 after ten passes (trial with pin windows)
     - 214,980 die
   * - ``cts-repeat``
     - ``8afa20a``
     - ``erj_intake``
     - tree stage from ``backend-13``'s placement, twice each way; mirroring from the database alone repeats
     -
     -
     -
     -
     -
     -
   * - ``drt-passes``
     - ``31ae8cb``
     - ``erj_lane``
     - detailed route of ``backend-13``'s global route to 34 passes, Vt-swap ECO, fill, GDS; sign-off routing, DRC, LVS, slack, electrical
     - -19.2
     - -78
     - -2.4 (FF)
     -
     - 0 after routing, DRC and LVS clean
     - 37,910 die
   * - ``eco-hold-guard``
     - ``0efab77``
     - ``erj``
     - Vt-swap ECO with hold paths held, fill and extraction on ``backend-13``'s routed top; sign-off slack
     - -126.2 (flow)
     - -14,751 (flow)
     - +0.9 (SS), -49.8 (FF)
     -
     -
     - 214,980 die
   * - ``routed-eco-full``
     - ``833c897``
     - all
     - repair on the extracted wires of ``backend-13``'s routed levels; their detailed route not finished
     - top -54.3, lane +5.0, intake +6.3 (before routing)
     -
     - top +2.3, lane +3.0 (FF, before routing)
     -
     -
     -
   * - ``spare-landings``
     - ``b94d796``
     - ``erj_lane``, ``erj_lane_revb``
     - landings in revision A's final stage on ``backend-13``'s lane, revision B's stage, GDS, comparisons; sign-off routing, DRC, LVS, frozen, goals
     -
     -
     -
     -
     - A's 20 (as ``backend-13``), B the same
     - 1,209 landings; M1 1,680,641 shapes in A and B
   * - ``backend-14``
     - ``21fbbdb``
     - ``erj_lane``
     - every level in one ``make signoff`` in a clean clone, stages kept where their inputs had not changed; routed ECO with repair and reroute (SIGNOFF FAIL only on pending rows with nothing under them; slack and slew open)
     - -20.1
     - -35
     - +2.6 (FF)
     - 0 congested cells
     - 0 after routing, DRC and LVS clean
     - 37,910 die, 8,180 um2 of cells
   * - ``backend-14``
     - ``21fbbdb``
     - ``erj_intake``
     - routed ECO with repair and reroute, GDS, views, sign-off run with ``--record`` and ``--release`` (SIGNOFF PASS)
     - +3.4
     - 0
     - +2.5 (FF)
     - 0 congested cells
     - 0 after routing, DRC and LVS clean
     - 15,895 die, 9,150 um2 of cells
   * - ``backend-14``
     - ``21fbbdb``
     - ``erj_lane_revb``
     - revision B's stage with the landings, sign-off run with ``--record`` (SIGNOFF FAIL only on pending rows with nothing under them; frozen and goals pass)
     - -20.1
     - -35
     - +2.4 (FF)
     -
     - 0, DRC and LVS clean
     - 1 and 12 spare cells
   * - ``backend-14``
     - ``21fbbdb``
     - ``erj``
     - from the floorplan on the partitions of this run: route, Vt-swap ECO, GDS, views, sign-off run with ``--record`` (SIGNOFF FAIL only on an emptied pending row; routing, IR, LVS, slack, clocks, electrical and levels open)
     - -80.4
     - -1,646
     - -49.1 (FF), -11.4 (SS)
     - 24,189
     - 66 after routing, 52 LVS shorts; DRC clean on the deck's windows
     - 214,980 die
   * - ``top-area-pins``
     - ``f541081`` and the floorplan mend
     - ``erj``
     - the intake's area-pin nets alone from ``backend-14``'s global route, four passes, with and without M7 straps over the rows; the mended floorplan stage
     -
     -
     -
     -
     - 94 and 5 after four passes
     -
   * - ``top-routed-eco``
     - ``c1a8d79``, ``870f01b``
     - ``erj``
     - the routed ECO's repair sessions on ``backend-14``'s routed top, in the functional and the shift mode; the reroute among kept wires, stopped after nine passes
     - -66.2 on estimates
     -
     - +2.0 (FF), +4.5 (SS, shift)
     -
     - 2,097 after nine passes of the reroute
     -
   * - ``backend-15``
     - ``d0c1272``, ``c6dd000``
     - ``erj``
     - from the floorplan with cut M7 straps on ``backend-14``'s partitions: route, routed ECO with repair in both modes and a reroute of every net, GDS, views, sign-off run with ``--record`` started by hand (SIGNOFF FAIL only on emptied pending rows; slack, electrical, clocks and IR open)
     - -74.3
     - -1,581
     - -15.9 (FF), -9.6 (SS)
     - 24,242
     - 0 after routing and after the ECO's reroute, no LVS short; DRC clean on the deck's windows
     - 214,980 die
   * - ``backend-15``
     - ``c6dd000``
     - ``erj_revb``
     - revision A's top of this run with revision B's lanes, sign-off run with ``--record`` started by hand (SIGNOFF FAIL only on emptied pending rows; frozen passes)
     - -80.9
     - -2,053
     - -20.4 (FF), -9.6 (SS)
     -
     - 0, no LVS short; DRC clean on the deck's windows
     -
