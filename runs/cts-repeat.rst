cts-repeat: the intake's tree stage from the same placement
===========================================================

Run ``backend-13`` found that the intake's tree stage did not repeat: from
byte-identical placed databases, ``optimize_mirroring`` mirrored 17,843 to
17,846 cells in four runs. Here the stage ran from ``backend-13``'s placed
intake (``3_place.odb``) on six threads, first twice with a copy of
``flow/cts.tcl`` that wrote the database after each step.

.. list-table::
   :header-rows: 1

   * - Database after
     - Run a
     - Run b
   * - tree builder, macro clocks, scan stitching
     - ``c847dc43``, ``45f45311``
     - the same
   * - ``repair_design``, setup and hold repair
     - ``ad1d2d5f``, ``6de82121``, ``e0c55708``
     - the same
   * - legalization
     - ``7a6a8729``
     - the same
   * - mirroring
     - 17,846 cells, HPWL 377,365.5 um
     - 17,846 cells, HPWL 377,366.1 um, another choice

Every step up to legalization repeated byte for byte, and only mirroring
differed. The legalized database, read in a fresh session, was then
mirrored twice on one thread and twice on six (17,845 cells each time, all
four databases equal), and twice after the flow's own stage set-up
(``read_backend_stage``: 17,847 cells, both equal). Mirroring chooses among
equal moves in the order of objects in memory, which the tree stage's
repairs leave different from run to run.

The tree stage now writes ``4_cts_tree.odb`` after legalization, and
``flow/cts_mirror.tcl`` mirrors it in a session of its own. A first form of
that session loaded the libraries and constraints as every stage does
(``read_backend_stage``) before mirroring. Two runs of it in one folder gave
equal databases (``48c31e28``, 17,847 cells), but a run of the same commit in
a clean clone (``/var/cache/erj-rel14``), from a byte-identical
``4_cts_tree.odb``, mirrored 17,843 cells. Mirroring the database alone,
with nothing else read, gave 17,845 cells and equal databases from two
folders, with one, two and six threads and another environment. The
session now reads the database alone, and the stage's reports are written
before mirroring.

Not run: the later stages on the new tree database, and the same test of
the placement stage's own mirroring, whose databases had repeated from
folders with names of the same length.
