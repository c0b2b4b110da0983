Runs
====

One row per run that decided something. WNS and TNS are setup at the slow
corner. Hold, overflow and DRC are given once the run reaches the stage that
measures them.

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
