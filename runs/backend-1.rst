backend-1: first clock trees and global routes of the partitions
================================================================

The back-end stages (``flow/cts.tcl``, ``flow/route.tcl``, ``flow/finish.tcl``,
``flow/gds.py``) ran for the first time on the lane and the intake, from the
placed databases of commit ``f576ebf`` with the stages of commit ``4cf5bd9``,
on six threads for the lane and two for the intake. The slow and fast corners
are loaded together, and the wires are estimates, from placement at the
clock tree and from the global route after it.

.. list-table::
   :header-rows: 1

   * - Level, stage
     - SS setup WNS / TNS (ps)
     - SS hold (ps)
     - FF setup / hold (ps)
     - Other
   * - lane, clock tree
     - -91.6 / -7,746
     - +19.0
     - +10.1 / +3.6
     - 59,721 cells, 10,648 hold buffers, 56.6%; loop 165.6 ps
   * - lane, global route
     - -577.5 / -116,657
     - -11.4
     - -290.3 / -27.4
     - overflow 1,834, repair skipped
   * - intake, clock tree
     - -22.2 / -225
     - +16.1
     - +93.6 / +5.6
     - 50,899 cells, 9,353 hold buffers, 62.3%
   * - intake, global route
     - -39.7 after repair
     - +17.7
     - +89.7 / +9.5
     - overflow 0

The lane's global route leaves 1,834 overflows, all but a handful within
x 10 to 40 um and y 180 to 217 um, which is the top RAM of the cell buffer
column (``u_cell_buffer.g_bank[1].u_low``), its pin edge and the north band
above it::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              678365        401862           59.24%            10 /  0 / 615
    M3              893168        667434           74.73%             0 / 11 / 639
    M4              704175        314534           44.67%             8 /  1 / 499
    M5              672400        339436           50.48%             0 /  4 / 81

The nets in the overflowing cells are the cell buffer's write data, its RAMs'
read data and the payload input register. The RAM has 523 pins on one edge
of 46.8 um, and the payload enters from the north edge, so the wires of the
payload path and the top RAM meet at that corner. The detours cost about
500 ps at SS: the worst path at global route has a 64 fF net behind a
``NAND2x2`` and 798 ps through the ``OA211x2`` that it drives. Detailed
routing of the lane was stopped at 80% of its first pass with 36,308
violations (22.5 GB), and that of the intake at 60% of its first pass.

.. image:: img/erj_lane_cts_1.png

The loop kept only 165.6 ps after the clock tree, because the clock tree
stage did not yet bound the loop's paths during its repair. It now does, and
also repairs slew before its timing repair. The lane's clock tree stage was
run again on the placement of ``place-5``, with these changes and the RTL
hooks:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - SS
     - -75.0 / -17,369
     - +11.8 / 0
   * - FF
     - +11.6 / 0
     - -2.2 / -4.6

::

    reserved paths: worst setup slack 310.6 ps, from u_splicer.parked$_SDFF_PP0_/QN
      to u_head.next_descriptor[5]$_DFFE_PP_/D

That run also shows 216 pins over the 320 ps slew limit. 131 of them are on
the select of the long step that revision A ties low (``u_head.skip_next``,
74 loads, and its inverse, 57 loads, up to 1,372 ps): static timing treats a
tie cell's output as a constant, so no repair buffers it, and revision B
would then drive 131 loads from one spare gate. The other 85 are on four
fanout buffers whose cause was not traced. The stage now frees ``scan_en``
for its slew repair, as placement does, which has not been rerun. Both are
open.

Not run: detailed routing to the end, antenna repair, fill, GDS, extraction,
views from a final database, and the top's back end.

A first attempt at the congestion, a hard placement blockage over the north
band above the cell buffer column, stopped in ``check_placement``
(``DPL-0033``) before the clock tree, since the spare grid does not yet know
of blockages. It was not pursued further in this run.
