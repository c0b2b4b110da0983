revb-stage: revision B as a stage, with the changed nets routed alone
=====================================================================

Revision B is now built by ``make revb`` (see *Revision B stage* in the plan)
on the lane of ``backend-8``, copied from that run's build, on four threads.
The trial of ``backend-8`` had rerouted its changed nets in the whole lane
with the router's repair passes on, which stopped twice on scan enable pins
that the change never touched (``DRT-1231``) and left 215 violations where
revision A had 51. The stage routes the changed nets alone in a scratch
session in which every other net is special, and splices their wiring into
the edited DEF.

The edits are the trial's and take the same cells::

    select  1 spare cells (spare_31_inv INVx1_ASAP7_75t_SL),  2 nets rewired
    window  9 spare cells (spare_106_flop SDFHx1_ASAP7_75t_L, spare_106_nand NAND2xp5_ASAP7_75t_L, ...), 17 nets rewired
    flag flop spare_106_flop clocked from clk after 11 cells, leaf clknet_leaf_209_clk_regs
    instances: 559696 before, 559696 after, 0 changed master, location or orientation or went missing
    scan chains: 12 chains of 10453 flops unchanged, the flag's flop in chain 2
    19 nets rewired, 9 of them had wires, which were destroyed

The scratch session held 61,715 nets with 1,764,407 shapes. Its first version
left out the router's patches, which the wires' path shapes do not give, and
the 102,977 patches are now read from the DEF. The detailed route of the 18
nets with two or more pins took 87 s at 4.7 GB and ended clean::

    [INFO DRT-0199]   Number of violations = 41.
    [INFO DRT-0199]   Number of violations = 0.
    revb_splice: 61716 other nets and every other section equal to build/erj_lane/6_final.def

The first route put the changed nets' VIA12s on other points of their pins
than revision A's wires had used, 20 of them with M1 beyond the pin, among
them the VIA12 of the tie cell that drove ``spare_out``. The scratch session
now stands the cells of the changed nets on masters whose pins keep only
revision A's landings, or, on a spare cell's pin that changed nets, only the
shapes that hold a VIA12 whole, and the tie cell keeps its VIA12 and M2 patch
on a net of its own::

    M1: 9 VIA12 gone and 19 new, 28 of them inside a pin's M1, on nets net17342, revb_clear_0, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Trial (``backend-8``)
     - Stage
   * - detailed route violations
     - 51
     - 215
     - 51 held, 0 from the changed nets
   * - nets rerouted
     -
     - 21
     - 20 (19 changed and the tie cell's)
   * - SS setup WNS / TNS (ps)
     - -189.7 / -18,639.0
     - -189.7 / -18,686.0
     - -189.7 / -18,645.6
   * - FF hold WNS (ps)
     - -39.1
     - -39.1
     - -39.1
   * - head-advance loop at SS (ps)
     - 47.8
     - 48.0
     - 48.0
   * - flag's hold at FF (ps)
     -
     - 19.8
     - 23.7
   * - slew or capacitance misses on rerouted nets
     -
     - 0
     - 0

The patched netlist matches the patched RTL over 3,982 cycles with 570 long
steps and 108 stale headers, and the simulation rejects revision A's netlist
and the flag without its clear. The edits stop at a limit of one spare cell
and on a database without spare gates, the splice rejects an edited DEF with
one held wire moved by one unit, and the M1 check a VIA12 moved 1 um off its
pin. From empty folders ``make revb`` took 15 minutes at 4.7 GB: synthesis
34 s, the ECO 5 minutes, the GDS and views 4, and the simulation with the
bad cases 6. It wrote a DEF and a report equal, byte for byte, to those of
the run before.

The patched RTL synthesizes to 41,786 cells. The bench with revision B's
directed runs passes its twelve runs on revision B's RTL, with 0 idle cycles
around dropped headers and the flag of all four lanes, and fails the window,
drop, core_reset, fabric_reset and registers runs on revision A's RTL.

``signoff run signoff/erj_lane_revb.toml`` did not run whole under 12 GB. At
``-j 3``, ``-j 2`` and ``-j 1`` the run passed 11.5 GB where several checks
overlapped and was stopped, and ``--only routing`` alone reached 11.9 GB at
``-j 1``. The other checks then ran in seven ``--only`` runs at ``-j 1``, the
largest at 5.7 GB:

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, design, size, structure, crossings, equiv, rtl, frozen
     - pass. Frozen holds ports, pins, pin order, outline, placement, base
       layers, clock tree, M1 and V0, and lets 15 VIA12 changes of the listed
       nets through, each inside a spare cell's pin. ``rtl`` rests one of
       33,566 points on random cycles.
   * - bench, gatesim, coverage, mutants
     - pass: 12 runs on the RTL and 24 on the two netlists, 100% of lines and
       99.5% of branches, 28 of 30 and 20 of 20 mutants
   * - goals, faults
     - revision B's six goals pass (no cell added, removed, resized or moved,
       0 idle cycles, 4 lanes), and both faults in the stage's report are
       caught by ``scripts/revb_targets.py``, which passes on the clean copy.
       ``die_area_um2`` (36,513 um2) came from the layout run, not the goals'.
   * - placement, macros, grid, power, ir, drc, parasitics, corners, sdc,
       constrained, exceptions
     - pass; 59.99 mW, and on the drawn 75 of 374 windows the deck's 25,930
       stock markers, as in revision A
   * - slack, clocks, electrical, lvs
     - fail on revision A's misses alone: setup -189.7 ps at SS (882 of 22,851
       endpoints), hold -39.1 ps at FF (416), 1,264 slew pins at SS, port
       clock spread 63.1 ps, 9 shorts at the cell buffer RAMs
   * - routing, record, levels, rebuilt
     - not run: routing for memory, record with no rows of revision B in
       ``runs/signoff.csv``; levels and rebuilt have nothing to judge

``signoff/erj_revb.toml`` ran ``--only design,bench`` on revision A's top
with revision B's RTL and bench (both pass), and ``make revb-top`` streamed
the top with revision B's lanes in 36 s. Its other checks have not run.

Not run or not checked:

* signoff's routing check on revision B's lane, so the claim that no
  violation is new rests on the router's clean route of the changed nets and
  the splice's proof that every other net equals revision A's DEF
* a whole ``signoff`` run of either configuration, and ``--record``
* the top's timing, LVS and DRC with revision B's lanes, and flat timing
* scan shift simulation of revision B's netlist, though the chains' order is
  checked by the stage
