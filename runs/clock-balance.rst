clock-balance: gated and ungated registers clocked alike, smaller gate groups, and the intake's last misses
==========================================================================================================

This run rebuilds the two partitions after the findings of the release run
``backend-10`` were read class by class. It ran in a scratch build on the
branch ``clock-balance``: the lane and the first intake at commit
``dacf5c0``, the intake again from its global route with a setup margin
there, and its routed ECO once more at ``9f1963e``. The top was not rebuilt,
so its figures and the flat timing across the levels stay those of
``backend-10``. Six threads a stage, twelve in the detailed router.

Causes read in backend-10
-------------------------

- **Port register skew** (lane 51.8 ps, intake 51.4 ps against 47.2 ps). A
  register behind a clone of a clock gate is clocked one gate's delay after
  the tree's sink; an ungated register at the sink. At TT the lane's gated
  registers arrived at a median of 254.7 ps and its ungated ones at
  214.2 ps, and the worst port registers, ungated output registers of the
  splicer and the intake's staging valid flags, lay at the early end.
- **Clock slew** (lane 144.1 ps at TT on 1,922 pins, intake 65.0 ps on 40).
  Of the lane's 178 clock drivers over 60 ps, 176 were clones of the window
  entries' gates, each driving 11 or 12 registers spread over 55 to 80 um
  (half the perimeter), which the grouping allowed.
- **Intake setup** (-38.8 ps). ``lane<k>_ready`` passes the matcher and the
  queue's load into the enables of about 50 clones of the queue's data gate.
  A gate's enable is checked at the gate's clock, a gate's delay ahead of
  the registers. The lane side of the same path, one flop beside the
  ``header_ready`` pin, reached the pin 165 ps after its clock and kept
  109.5 ps of its 250 ps.
- **Intake route** (2 shorts). The west header pins and the east lane pins
  stood on every M4 track, and the router shorted two pairs where a wire
  left the pin column.
- **The top's** ``scan_out[73]``. Placement had put a repair buffer,
  ``wire10175``, between the chain's last flop and the port. When the tree
  stage freed the scan outputs for the stitch, the buffer kept its input on
  the chain and went on driving a net named ``scan_out[73]`` with no load;
  the netlist writer joined that net to the port.

Changes
-------

- ``flow/cts.tcl``: after the tree, each leaf net's ungated registers move
  behind a balance buffer of their own at their centre; registers with a path
  to an output port get a separate buffer. Each buffer then takes, of ten
  ``BUFx2`` to ``BUFx4`` masters in three Vt, the one that brings its
  registers' clock nearest the gated registers' median at SS, 25 ps earlier
  for the output registers. The RAMs' clock pins join the tree's leaves
  before this step and stay ahead of the buffers: hung behind them in a
  first try, they took 431 hold buffers at their inputs.
- Clock gate groups within 40 um instead of 80 um, in both partitions.
- The intake's edge pins on every second M4 track.
- The ready path's split between lane and intake moved 60 ps to the intake
  (lane 190, intake 563 ps; the plan's *Budgets*).
- A setup margin of 20 ps at the intake's global route, after a first route
  that read -3.9 ps there and -16.5 ps routed, where the last net of a
  ready fan-out reached a gate with 221.6 ps of slew.
- The routed ECO reads the SDC after the extracted wires. Read before them,
  the port budgets' reference register was chosen on unloaded wires, and the
  stage saw the intake's input hold paths 3 ps better than sign-off did (7
  endpoints 1.4 ps short at FF in sign-off, none in the stage). It now
  repairs setup by Vt swaps with a 5 ps margin, and mends hold misses with
  the next slower Vt on each missing path's cells, from the endpoint back,
  where the cell's worst setup slack stays above 5 ps. It still adds no cell.
- The tree stage removes buffers that drive a net with no load after the
  stitch. On ``backend-10``'s top tree database it removed ``wire10175`` and
  nothing else; the top was not rebuilt with it.
- The lane's shift-mode SDC counts the payload's 20 ps minimum input delay,
  as the functional one does, since the top's port buffer and channel wires
  are the same in both modes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Lane
     - ``backend-10``
     - ``clock-balance``
   * - clock gates with their clones
     - 934
     - 1,458 (76 gates)
   * - balance buffers
     -
     - 450, 113 of them for output registers
   * - gated / ungated registers' median clock at SS, tree stage
     - not measured (TT: 248.3 / 217.9 ps)
     - 325.9 / 327.5 ps (first try, with the RAMs behind the buffers and no output lead)
   * - setup at SS, tree stage
     - -76.5 ps
     - -63.4 ps
   * - congested global routing cells
     - 13
     - 0
   * - setup at SS, global route
     - -182.5 ps, TNS -26,465 ps
     - -55.6 ps, TNS -624.7 ps
   * - hold buffers, routed
     - 2,116
     - 2,052
   * - standard cells routed, without taps
     - 51,504
     - 53,270
   * - sign-off setup at SS (core paths)
     - -103.6 ps, 544 endpoints
     - -40.9 ps, 27 endpoints, ``credit_return`` to ``u_credit.release_ok``
   * - sign-off output budget at SS
     - -55.2 ps at ``fetch_pointer[5]``, 12 endpoints
     - -68.6 ps at ``fetch_pointer[5]``, 16 endpoints
   * - sign-off hold at FF, functional
     - -10.4 ps, 44 endpoints
     - -4.6 ps, 7 endpoints, cell buffer data to its RAM's ``wd_in``
   * - sign-off hold at FF, shift mode
     - 70 endpoints
     - -10.5 ps, 366 endpoints at the payload inputs (before the shift SDC's 20 ps minimum)
   * - port register skew at SS
     - 51.8 ps
     - 37.0 ps (passes)
   * - clock slew at TT
     - 144.1 ps, 1,922 pins
     - 51.4 ps (passes)
   * - slew over 320 ps at SS
     - 792 pins, worst 566 ps
     - 63 pins, worst 381.2 ps
   * - detailed route violations
     - 43
     - 101
   * - LVS shorts
     - 7
     - 26
   * - DRC
     - clean
     - M5.S.2 (2) and V4.S.1-2-3 (1) at (53.68, 106.45) um
   * - cell area
     - 7,807.6 um2
     - 8,147.0 um2

The lane's clocks now pass, and its setup, hold and slew are closer. Its
route is worse: of the 101 violations, 50 lie at x = 50 to 72 um,
y = 102 to 108 um in the logic column, 33 at x = 38 to 43 um,
y = 214 to 219 um, where the north payload pins' wires pass the west RAM
column's north-east corner, 14 at the cell buffer RAMs' M4 pins near
x = 33 um, and 4 elsewhere. The cause of the first two clusters was not
read further in this run. The lane's sign-off ran on ``dacf5c0`` without
``--record``, so its record check compares with ``backend-10``'s figures and
fails on them.

.. image:: img/erj_lane_final_cb.png

.. list-table::
   :header-rows: 1

   * - Intake
     - ``backend-10``
     - ``clock-balance``
   * - clock gates with their clones
     - 1,798
     - 1,916 (28 gates)
   * - balance buffers
     -
     - 171, 16 of them for output registers
   * - setup at SS, tree stage
     - -38.4 ps
     - -8.5 ps
   * - setup at SS, global route
     - -45.2 ps
     - -3.9 ps without a margin there, +10.8 ps with 20 ps
   * - setup at SS, routed ECO's extracted wires
     - -34.1 ps
     - +5.2 ps
   * - hold at FF, routed ECO's extracted wires
     - +1.9 ps
     - -1.1 ps before the hold swaps, +0.9 ps after 64 swaps
   * - detailed route violations
     - 2
     - 0
   * - standard cells routed, without taps
     - 47,101
     - 45,822, 6,388 of them hold buffers (7,862)
   * - sign-off setup at SS
     - -38.8 ps, 160 endpoints
     - +5.1 ps, ``lane1_ready`` to a queue gate's enable
   * - sign-off hold at FF
     - +1.9 ps
     - +0.6 ps, ``header3_data[478]`` to the staging register
   * - port register skew at SS
     - 51.4 ps
     - 36.7 ps
   * - clock slew at TT
     - 65.0 ps, 40 pins
     - 46.7 ps
   * - LVS shorts, DRC
     - 2, clean
     - 0, clean
   * - cell area
     - 9,073.2 um2
     - 9,003.9 um2

The intake's first sign-off run, on ``dacf5c0`` with the ECO as it was,
found nothing under its routing and LVS rows, setup met, and hold 1.4 ps
short at FF on 7 input paths in both modes; it was stopped before its
clock check ended. After the ECO's change, the run on ``9f1963e`` with
``--record`` gives **SIGNOFF PASS erj_intake**: 27 checks passed; frozen,
macros, antenna, rebuilt, levels, faults and record do not apply. Its
margins are thin: setup +5.1 ps and hold +0.6 ps. The figures are in
``runs/signoff.csv``.

.. image:: img/erj_intake_final_cb.png

What is left
------------

- Lane: the route's two new clusters and the RAM pins, the fetch output
  budget (the fetch pointers' flops stand away from their pins, and the
  balance buffer clocks them only 25 ps ahead of the mean), ``credit_return``
  to the credit register, hold at the RAMs' write data, 63 slew pins.
- The top: rebuild on these partitions, with the unloaded buffer removed.
- Revision B: its stage runs on the lane of this run in the next full build.
