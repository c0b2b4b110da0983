window-depth: WINDOW_DEPTH 32 against 64
========================================

At the first synthesis the lane came to 39,917 cells (flow synthesis,
``place-2``) against the planned 21,000. A window of 32 was tried, since the
lane's window table, its read multiplexers and the lookahead shrink with it.
Synthesis of the lane alone gave 33,558 cells at 64 and 30,179 at 32 (default
mapping), so 32 comes nearer the plan.

The bench was then run with ``WINDOW_DEPTH`` 32 on the RTL of commit
``2d56332``::

    fixed_lanes:  FIGURE fixed_lanes_words_per_kcycle 968 BENCH FAIL
      lane 0 sent 968 words in 1000 cycles from cycle 181, below 1000 per 1000
    out_of_order: FIGURE out_of_order_words_per_kcycle 846 BENCH FAIL
      lane 0 sent 688 words in 800 cycles from cycle 181, below 1000 per 1000
    window:       BENCH FAIL cell level 86 with more than 128 cells waiting

The fetch engine requests cells only for entries in the window, at most
``WINDOW_DEPTH`` ahead of the head, and a cell may take ``RETURN_LATENCY``
(32) cycles. With one-word packets at full rate, a 32-entry window leaves no
room for the return latency plus the arrival skew, and the output runs dry.

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - lane cells (lane alone)
     - ``fixed_lanes``
     - ``out_of_order``
   * - 32
     - 30,179
     - 968
     - 846
   * - 64
     - 33,558
     - 1000
     - 1000

``WINDOW_DEPTH`` stays at 64, since the throughput limit binds and the cell
count does not. The lane's count stands as a miss against the plan, within
the configured size bar. At 64 the message model showed that the behind range
had to move from 128 to 192 (commit ``f29d6d9``).
