backend-15: the top with cut M7 straps and the routed ECO
=========================================================

This run rebuilt the top alone, from its floorplan, on the partitions of
``backend-14``, in the same folder (``/var/cache/erj-rel14``). It is not a
clean ``make signoff``. The partitions' stages and views were kept from
``backend-14``, whose inputs they still hash to except for the routed ECO
scripts, whose stamps were held back (``make -o``) since the partitions run
none of the new steps. The top ran in two parts:

* commit ``d0c1272``, whose floorplan cuts the M7 straps back over the rows
  of the intake's area pins: floorplan, placement, tree, global route and
  detailed route, on six threads and fourteen for the route.
* commit ``c6dd000`` (``runs/top-routed-eco.rst``): the routed ECO with
  the repair in the functional mode, the shift mode's hold step, a new global
  route and detailed route of every net, and the Vt round; then the final
  stage, views and revision B's top. Two earlier tries of the ECO, at
  ``c1a8d79`` and ``870f01b``, were stopped in their reroute.

The sign-off runs of ``erj`` and ``erj_revb`` were started by hand, side by
side on eight threads each, with the arguments that ``make signoff`` gives
them. Of the project's checks, ``flat-sta``, ``compare-erj``,
``check-targets`` and ``four-state`` ran. The partitions' sign-off runs,
``scan-erj`` and ``revb-checks`` did not run again.

Route
-----

The global route left 24,242 overflows after repair (24,189 in
``backend-14``). The cut M7 straps mended the area pins' shorts: the main
detailed route went from 24,715 violations after its first pass to 1 after
36 passes, in 78 minutes, where ``backend-14`` had left 66, 52 of them M6
shorts at the area pins.

The routed ECO::

    main step   266 slew violations; 243 buffers in 263 nets, 78 hold buffers
                322 cells added, 41 resized, 165 swapped to another Vt; 716 nets to route
                SS setup -162.2 -> -59.3 ps, FF hold -57.6 -> +2.1 ps (changed nets on estimates)
    shift step  SS hold -25.4 -> +11.7 ps, FF hold -56.1 -> +2.2 ps; 17 cells added
    reroute     global route 914 s, 24,173 overflows; detailed route 4,459 s
                26430 3468 1948 196 98 94 94 37 36 36 36 19 17 17 13 11 11 11 11 3 3 1 ... 0
    Vt round    SS setup -74.6 ps, SS hold -9.6 ps, FF hold -18.8 -> -15.9 ps; 150 swaps

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure, ``erj``
     - ``backend-11``
     - ``backend-14``
     - ``backend-15``
   * - setup at SS (ps)
     - -100.6 (64)
     - -80.4 (68)
     - -74.3 (76), ``payload1_data[405]`` into lane 1
   * - output budget at SS (ps)
     - -145.4
     - -151.5
     - -30.6 at ``fetch3_valid`` (3)
   * - hold at FF (ps)
     - -54.7 (55)
     - -49.1 (51)
     - -15.9 (13), ``u_east2.stream_data[469]`` to the scan input of
       ``u_east2.stream_data[465]``
   * - hold at SS (ps)
     - -1.4 (1)
     - -11.4 (2)
     - -9.6 (3), ``u_east2.stream_data[391]`` to the scan input of
       ``u_east2.stream_data[385]``
   * - removal at SS, shift mode (ps)
     - -47.2
     - -56.7
     - met
   * - slew pins over 320 ps at SS
     - 233
     - 290
     - 137, worst 463.6 ps at ``spare_94_flop/SE``
   * - route violations
     - 57
     - 66
     - 0
   * - LVS shorts
     - 4
     - 52
     - 0
   * - DRC
     - clean
     - no marker
     - no marker in the judged rules on the deck's 434 windows
   * - ``clk`` port registers' spread at SS (ps)
     - 141.0
     - 117.1
     - 130.0
   * - spare flop clock slew at TT (ps)
     - 160.0
     - 152.7
     - 167.0 at ``spare_100_flop``
   * - IR drop VDD / VSS
     - 1.77% / 1.68%
     - 1.78% / 1.69%
     - 1.78% / 1.69% (1.7809%, 12.5 mV at lane 1)
   * - flat setup at SS, flat hold at FF (ps)
     - -166.3, not given
     - -182.7, -57.5
     - -169.9, -15.9

Both sign-off runs gave SIGNOFF FAIL: ``erj`` 21 passed, ``erj_revb`` 22
passed with frozen passing. Routing and LVS failed only on their pending
rows, which had nothing left to cover and are removed; IR, slack, clocks,
electrical and levels are open.

Revision B's top gave setup -80.9 ps (91 endpoints), output budget -23.5 ps,
hold -9.6 ps at SS and -20.4 ps at FF (from ``u_lane2/stream_data[443]``),
139 slew pins, no LVS short and the same IR drop.

The hold misses at SS are the east stream scan paths of ``backend-14``. On
this top's routed wires before the ECO they met hold by more than the +6.6
ps of the worst endpoint, so the repair left them, and the new global and
detailed route of every net, the clock's included, moved them to -9.6 ps:
the launching flop's clock arrives at 666.0 ps and the capturing one's at
775.9 ps. The ECO's detailed route step now keeps the clock nets' wires
(commit after this run); that has not run.

Not met against ``backend-11``: hold at SS, the spare flops' clock slew
(167.0 against 160.0 ps), flat setup (-169.9 against -166.3 ps) and IR drop
(1.78% against 1.77%). The drop lies at lane 1's centre, where sign-off
counts each lane with the 63.48 mW of its own run. The grid was not changed
in this run.

Not run
-------

The partitions' sign-off runs (their databases are ``backend-14``'s),
``scan-erj``, ``scan-erj_lane``, ``scan-erj_intake``, ``scan-cases``,
``check-floorplan``, ``compare-erj_lane``, ``compare-fails`` and
``revb-checks``, and the sign-off gate.
