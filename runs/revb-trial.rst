revb-trial: revision B as spare cells on the lane's global route
================================================================

Revision B was made on the lane's database with spare cells alone by
``eco/revb_trial.tcl`` (see *Revision B trial* in the plan), on the stages
of commit ``6a46312``. The lane's detailed route was not ready in time, so
every figure here is from a global route, with parasitics estimated from it
and no extraction. The development runs used the lane's global route written
at 03:41, and the results below that written at 05:20, after its repair
(SS setup -90.4 ps, loop 303.3 ps). The trial itself has not yet run on a
routed database.

The first version let one ``AO22`` take over the root of the select's tree,
as the plan had it. The tree hangs from the ``skip_select`` port on the south
edge, 50 to 80 um from the head tracker, with the port buffer and four fanout
buffers in series on one side and an inverter, a fanout buffer and two
long-wire buffers on the other. Fed from the flops through the new gate, the
long step missed SS by 137 ps::

    4    9.5  102.7  106.3  494.4 v u_head.next_descriptor[24]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    1    0.7   51.7   41.7  536.1 ^ spare_154_nor/Y (NOR2xp33_ASAP7_75t_L)
   13   25.6  320.6  160.1  696.2 ^ spare_154_ao22/Y (AO22x1_ASAP7_75t_L)
   14   30.1   99.9   66.6  762.8 ^ fanout4855/Y (BUFx4f_ASAP7_75t_SL)
   19   23.2   88.4   58.7  821.5 ^ fanout4854/Y (BUFx3_ASAP7_75t_SL)
   12   14.4   81.2   65.3  886.8 ^ fanout4853/Y (BUFx2_ASAP7_75t_SL)
   24   23.2   88.9   58.4  945.1 ^ fanout4852/Y (BUFx3_ASAP7_75t_SL)
                           -136.8   slack (VIOLATED)

The trial now drives every branch of the tree (a net with logic loads) from
its own spare ``BUFx2`` beside its loads and sets the tree's 11 cells aside.
Branches of the inverse first had a spare ``INVx1`` each, which gave 437 ps
of slew on 24 loads (40 fF), so they now take a buffer behind one inverter
per group. Each group of up to five branch buffers has its own ``NOR2`` and
``AO22``. On the 03:41 global route:

.. list-table::
   :header-rows: 1

   * - Select
     - Spare cells
     - Long step at SS (ps)
     - Loop at SS (ps)
   * - revision A, ``skip_select`` at its 100 ps budget
     - 0
     - not timed from flops
     - 262.5
   * - one ``AO22`` on the tree's root
     - 2
     - -136.8
     - -79.1
   * - a buffer on each branch behind buffers only
     - 8
     - +23.2
     - +59.5
   * - a buffer or an ``INVx1`` on each branch
     - 14
     - +65.8
     - +109.3
   * - a buffer on each branch, the inverse behind one inverter, groups of five
     - 16
     - +96.6
     - +132.5

On the 05:20 global route the trial took these cells, all from the sets'
nearest free cells, and the same ones as on the 03:41 route::

    select 16 spare cells (spare_129_nor NOR2xp33_ASAP7_75t_L, spare_129_ao22 AO22x1_ASAP7_75t_L,
      spare_40_nor NOR2xp33_ASAP7_75t_SL, spare_40_ao22 AO22x1_ASAP7_75t_SL, 2 INVx1, 10 BUFx2), 36 nets rewired
    window  7 spare cells (spare_121_flop SDFHx1_ASAP7_75t_L, 2 NAND2xp5, INVx1_ASAP7_75t_L,
      2 AO22x1, BUFx2_ASAP7_75t_L), 14 nets rewired
    select tree: 11 cells set aside, 10 branches with 145 loads in 2 groups, skip_select left with 0 loads
    check_placement: no violations
    instances: 67531 before, 67531 after, 0 changed master, location or orientation or went missing
    scan chains: 12 chains of 10489 flops unchanged
    electrical: 0 slew or capacitance violations on the 50 rewired nets

Revision A was read the same way for the comparison, which gives it 4 ps
less TNS than its own stage report:

.. list-table::
   :header-rows: 1

   * - 05:20 global route
     - Revision A
     - Revision B
   * - SS setup WNS / TNS (ps)
     - -90.4 / -11,918.1
     - -90.4 / -11,943.7
   * - SS hold WNS (ps)
     - +14.5
     - +14.5
   * - FF setup / hold WNS (ps)
     - +18.8 / -3.7
     - +18.8 / -3.7
   * - loop from the reserved startpoints (ps)
     - 303.3
     - 159.9, through ``head_drop`` and the new select
   * - long step from the flops at SS (ps)
     - not timed
     - +123.2 setup, +113.9 hold at FF
   * - flag's D (ps)
     -
     - +210.9 setup at SS, +9.0 hold at FF (from ``spare_in``)

The worst path through the new select::

    5    7.1   79.8   96.7  487.4 v u_head.next_descriptor[24]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    1    0.7   44.5   29.0  516.4 ^ spare_40_nor/Y (NOR2xp33_ASAP7_75t_SL)
    4   14.1  153.0   83.7  600.1 ^ spare_40_ao22/Y (AO22x1_ASAP7_75t_SL)
   24   22.9  145.7  103.5  703.6 ^ spare_137_buf/Y (BUFx2_ASAP7_75t_L)
                            123.2   slack (MET)

Of the 25.6 ps of TNS that revision B adds, 24.2 ps come from ten endpoints
that lose 10.3 to 10.8 ps and cross zero: two bits of the skid buffer's front register
(``front_data[321]`` and ``[322]``) and eight valid bits of the window table.
Both hang on the skid buffer's count flops, whose QN wires now also reach the
flag's ``NAND2`` and were routed again. In all, 205 endpoints moved by more
than 0.05 ps and 22 of them gained.

The changed netlist of the 05:20 route ran beside the lane's RTL with both
patches for 3,982 cycles after reset in ``scripts/revb_lane_sim.py``, with the
default traffic and with ``--seed 7``, and no output but ``scan_out``
differed in either run:

.. list-table::
   :header-rows: 1

   * - Traffic
     - Long steps
     - Cycles with the flag set
     - Stale headers
     - Packets
   * - default
     - 570
     - 2,220
     - 108
     - 590
   * - ``--seed 7``
     - 572
     - 1,883
     - 100
     - 593

The same simulation rejects the revision A netlist (``head_tag``
differs at cycle 17) and the changed netlist with ``spare_in`` cut from the
flag's gate (``spare_out`` differs at cycle 45). The trial stops at a limit
of one spare cell (16 needed) and on a copy of the database without spare
gates.

Not run or not checked:

* the trial on a routed database, so its incremental global and detailed
  route, the ``DRT-1231`` retry, extraction and the detailed route's
  violation count have not run on the lane. A detailed route of the 03:41
  database, started for this, was stopped at 30% of its first pass (17 GB)
  to leave memory to the lane's and the intake's own routes.
* the sign-off run, the GDS and the lane's views with revision B, and the
  top's timing with them
* setup in shift mode and hold in shift mode through the spare flop, which
  the scan check and the sign-off would cover
* the revision B testbench (``eco/revb_bench.patch``) at gate level; the
  simulation here is one lane with two seeds of random traffic, not an
  equivalence proof
