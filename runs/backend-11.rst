backend-11: every level of revisions A and B rebuilt on the clock-balance partitions
====================================================================================

This run rebuilt every level of revisions A and B from an empty ``build``
folder in a clean clone of the repository at commit ``2a911f1``, by one
``make signoff``, on six threads a stage and the routers' committed counts
(twelve for the partitions, fourteen for the top). It is the first run of
the top on the partitions of ``clock-balance`` (gated and ungated registers
clocked alike, smaller clock gate groups, the ready path's new split) and of
revision B's stage on that lane. It started at 02:43 and ended at 07:58, on 15 cores and 47 GB.

One step of ``make signoff`` did not run as written: its recipe compared the
whole last line of a sign-off log with ``SIGNOFF PASS``, but that line goes
on with the run's counts, so the ``--release`` run of a passing
configuration never started. The intake's ``--release`` run was started by
hand in the same build with the recipe's own command (``signoff run
signoff/erj_intake.toml -j 4 --release --out
build/signoff/erj_intake_release``), and the recipe now matches the
verdict's first words.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``erj_lane``
     - ``erj_intake``
   * - verdict
     - SIGNOFF FAIL: DRC (a pending row with nothing under it), routing,
       LVS, slack and slew open
     - SIGNOFF PASS, 27 passed; with the release bars SIGNOFF PASS, 28
       passed
   * - setup at SS
     - -30.2 ps, ``payload_valid`` to ``u_cell_buffer.input_valid`` (37 of
       24,390 endpoints)
     - +5.5 ps
   * - output budget at SS
     - -68.8 ps at ``fetch_pointer[5]`` (17 of 675); -27.3 ps at TT, -3.7 ps
       at FF
     - passes
   * - hold at FF
     - -0.65 ps on 4 endpoints, a store queue register's scan input
     - +1.4 ps
   * - port register skew at SS, clock slew at TT
     - 36.0 ps, 52.3 ps
     - 30.5 ps, 48.4 ps
   * - slew over 320 ps at SS
     - 34 pins, worst 356.7 ps at ``_57577_/B``
     - none
   * - detailed route violations
     - 18 after the routed ECO, all on M4 at x = 33.1 to 33.4 um, the
       west RAM column's pin edge
     - 0
   * - LVS shorts
     - 3, at the same place
     - none
   * - DRC
     - clean (258 rules)
     - clean
   * - IR drop, static
     - VDD 0.62%, VSS 0.60%
     - 0.27%
   * - standard cells placed, cell area
     - 53,114, 8,136.5 um2
     - 45,796, 9,001.9 um2

The lane's route violations all lie where three repair buffers' nets
(``net3451``, ``net3452`` and ``net3494``, each from a ``wire`` buffer about
30 um north of its pin to a ``wd_in`` pin of ``u_cell_buffer.g_bank[0].u_low``)
run down the west RAM column's pin edge on M4 past the pins of the RAM above
it. The intake's figures are within a picosecond of ``clock-balance``'s.

Revision B's lane
-----------------

Revision B's stage ran on this run's lane: the select took 1 spare
inverter and the window's flag 9 spare cells, as in ``backend-10``; no cell
was added, moved or resized, the 12 scan chains are unchanged but for the
flag's flop in chain 1, and the router left no violation on the 19 changed
nets against the held wires::

    revb: select path: worst setup slack at SS 68.6 ps, from u_head.head_drop$_SDFFE_PP0P_/QN to u_head.next_descriptor[23]$_DFFE_PP_/D
    revb: flag path: worst hold slack at FF 40.8 ps, from spare_in to spare_27_flop/D
    revb route: 0 violations left by the router

Its sign-off run failed on a pending row with nothing left under it
(``erj_lane_revb:clocks``, since removed: B's clocks pass as A's do) and
stays open on revision A's misses, with one corner spacing violation on M3
between ``net1917`` and the flag's reset net ``net5299`` that revision A does
not have (3 in ``backend-10``). Its setup miss reaches 127 endpoints at
-29.7 ps against A's 37 at -30.2 ps; the others were not read. The frozen
check and the goals pass.

The top
-------

The top was rebuilt on these partitions, on the floorplan of
``backend-10`` (die 378.4 x 568.1 um)::

    clock: after the tree builder, top registers at 615.1 ps
    clock:   u_lane0   pin  190.8 ps, registers -143.0 ps from the top's
    clock: after 27 delay buffers, top registers at 612.7 ps
    [INFO RSZ-0032] Inserted 1346 hold buffers.
    route: 4056 congested global routing cells
    Total         13452736       3614308           26.87%            29 /  7 / 25152
    [INFO RSZ-0032] Inserted 10804 hold buffers.

The global route left 25,152 overflows (24,312 in ``backend-10``), and its
hold repair added 10,804 buffers where ``backend-10``'s added 4,682. On the
global route's wires the clock reached the top's registers between 354.1
and 979.7 ps at SS (``spare_25_flop`` latest), against a mean of 612.7 ps
on placement wires at the tree stage, and at FF a spare flop at 576.1 ps
against lane 3's clock pin at 215.7 ps, which is the worst hold path there
(-102.4 ps into ``scan_out[44]``). The tree's wires are estimated on M7 at
the tree stage; that the routed clock nets run on slower layers or detour
through the congested channels is the likely cause, and was not read
further. The detailed route took 87 minutes and left 57 violations; the
routed ECO took setup at SS from -161.5 to -145.3 ps, and left hold at FF
at -53.2 ps, 65 endpoints under its margin::

    SS  setup wns  -145.3 tns   -1574.5   hold wns    -1.4 tns      -1.4
    FF  setup wns   -15.2 tns     -26.3   hold wns   -53.2 tns    -651.5

The top's sign-off run gave SIGNOFF FAIL, on two pending rows with nothing
left under them: ``scan_out[73]`` has one driver now (the tree stage's
removal of unloaded buffers holds on the rebuilt top), and the DRC deck
finds no marker. Both rows are removed. What stays open:

.. list-table::
   :header-rows: 1

   * - Sign-off figure, top
     - ``backend-10``
     - ``backend-11``
   * - setup at SS (ps)
     - -105.5 (121)
     - -100.6 (64), ``payload1_data[494]`` into lane 1
   * - output budget at SS (ps)
     - -147.2
     - -145.4 at ``fetch3_valid``
   * - hold at FF (ps)
     - -59.3 (398)
     - -54.7 (55), ``credit2_return`` to ``u_east2.lane_credit_return``
   * - removal at SS, shift mode (ps)
     - -43.9
     - -47.2
   * - slew pins over 320 ps at SS
     - 253
     - 233, worst 493.2 ps
   * - ``clk`` port registers' spread at SS (ps)
     - 129.7
     - 141.0, worst ``u_east2.stream_valid``
   * - spare flop clock slew at TT (ps)
     - 169.8
     - 160.0
   * - detailed route violations
     - 59
     - 57, 52 of them M5 shorts at the intake's area pins
   * - LVS shorts
     - 4
     - 4
   * - DRC
     - 1 rule, 2 markers
     - clean
   * - IR drop VDD / VSS
     - 1.69% / 1.61%
     - 1.77% / 1.68%
   * - ``scan_out[73]``
     - two drivers
     - one driver
   * - flat timing, setup at SS / hold at FF (ps)
     - -187.2 / -59.3
     - -166.3 / -67.9
   * - top standard cells, hold buffers among them
     - 28,896, 5,059
     - 35,936, 12,150

The partitions' clocks at the top meet their bound now
(``check-targets``: partition registers -16.4 ps from the top's 2,756
registers at worst, 29.2 ps between partitions, against 47 ps), so that
pending row is removed; the check failed on it in this run.

On the routed top, 310 signal nets carry more than 250 um of wire, 308 of
them from one driver to one load, the longest 385.0 um
(``repeater_net_445``), against the specification's 250 um of unbuffered
wire; the placement hook held every such span to 248 um as the crow flies.
``flow/erj/long_nets.tcl`` cannot read a routed wire's length in Tcl
(``dbWire getLength`` returns a pointer there), so these figures were read
with OpenROAD's Python interface (``openroad -python``, ``getWire().getLength()``
of every signal net of ``build/erj/6_final.odb``).

Revision B's top
----------------

Revision B's top (revision A's top with B's lanes) gave SIGNOFF FAIL on a
pending row with nothing left under it (``erj_revb:structure``, removed
with A's); its frozen check and goals pass. It stays open on revision A's
top misses (setup at SS -105.9 ps on 75 endpoints with B's lane views,
hold at FF -54.7 ps) and on B's corner spacing in the lanes, one M3.S.6
marker at (281.04, 165.72) um. Revision B's own checks (``revb-checks``)
pass: 1 and 9 spare cells, no instance changed, the flag's flop on an
ungated leaf in chain 1, the head-advance loop 59.2 ps at SS with B's
select, the select's hold 18.6 ps at FF.

The project's checks
--------------------

::

    flat-sta: pass          (SS setup -166.3 ps and FF hold -67.9 ps, listed as open)
    check-targets: FAIL     (on the clock_boundary pending row, which now passes; removed)
    four-state: pass
    scan-erj_lane: pass
    scan-erj: pass
    scan-erj_intake: pass
    scan-cases: pass
    check-floorplan: pass   (lane utilization 52.0% after placement, spares 2.77%, worst 8.5 um)
    compare-erj_lane: FAIL  (M1 drawing: B 1,676,663 shapes against A's 1,676,653, no area of difference)
    compare-erj: FAIL       (the same 10 shapes in each lane)
    compare-fails: pass
    revb-checks: pass

``check-targets`` also gave the SLVT shares (lane 14.7%, intake 3.1%, top
3.5% of standard cells), the placed cells (294,188, open) and the lane's
head-advance loop (59.3 ps at SS).

.. image:: img/erj_final_11.png

The routed top of ``backend-11``.

.. image:: img/erj_lane_final_11.png

The routed lane of ``backend-11``.

.. image:: img/erj_intake_final_11.png

The routed intake of ``backend-11``.
