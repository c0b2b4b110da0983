top-routed-eco: the routed ECO on the top, and the shift mode's hold
====================================================================

Run ``backend-14`` left the top with hold at SS -11.4 ps on two east stream
scan paths, hold at FF -49.1 ps, removal at SS -56.7 ps in shift mode from
``rst_n`` to the west reset synchronizer, and 290 pins over the slew limit.
The top's routed ECO swapped Vt only, so nothing that needs a buffer was
mended after the route. The removal is timed in shift mode alone, since the
functional constraints bound ``rst_n`` by a maximum delay and take its hold
check off, and no stage of the flow timed the shift mode.

Changes
-------

* The top joins ``ROUTED_ECO_LEVELS``, so ``flow/route_repair.tcl`` repairs
  its slew, setup and hold with buffers and sizes on the extracted wires.
* A second repair session (``ECO_STEP=shift``, the Makefile's
  ``SHIFT_ECO_LEVELS``) reads the shift constraints alone and repairs hold.
  The sign-off SDC helper refused a second mode in one session
  (``credit0_return already has an input delay with a reference pin``). The
  session reads the SPEF without the nets that the main session changed
  (``flow/spef_subset.py``). A first version compared escaped names from the
  database with the SPEF's plain ones, so 227 changed nets kept their old
  parasitics (``STA-1651``); names are now compared without escapes.
* For the levels in ``REROUTE_ALL_LEVELS`` (the top),
  ``flow/route_eco_detail.tcl`` takes off every signal wire and routes the
  block again from a new global route, as described below. After
  ``backend-15`` the clock nets keep their wires.

Repair on backend-14's top
--------------------------

The sessions ran on a copy of ``backend-14``'s ``5_route.odb`` with its
partition views, on six threads. The shift session ran on four threads in a
second copy, after the main session.

.. list-table::
   :header-rows: 1

   * - Figure (flow's timing, changed nets on estimates from placement)
     - Routed, extracted
     - After the main session
     - After the shift session
   * - func, SS setup / hold (ps)
     - -146.9 / -11.4
     - -66.2 / +5.9
     -
   * - func, FF hold (ps)
     - -48.6
     - +2.0
     -
   * - shift, SS / FF hold (ps)
     - -32.8 (removal of ``rst_n``) / -39.1
     - -32.8 / -11.5
     - +4.5 / +2.0
   * - slew violations
     - 275
     - 15
     -
   * - cells added, nets to route
     -
     - 365, 796
     - 13 more, 811

The flow's removal figure before the repair, -32.8 ps, is 23.9 ps better
than sign-off's -56.7 ps on the same path. Sign-off reads 257 ps of slew at
the synchronizer's reset pin, at the end of a 29 fF net from the port
buffer, and a longer removal time with it.

Reroute among the kept wires
----------------------------

The detailed route of the main session's 796 changed nets, with every other
net kept and each changed net given one guide box over its pins, ran on
eight threads beside the main route of the next run::

    violations after each pass: 44014 7581 4724 3819 3334 2891 2671 2337 2097

It was stopped after nine passes (about 90 minutes), since each pass took
seven to nine minutes and lowered the count by a tenth. The main route of
the same top had gone from 26,952 to 207 in four passes. On the next run's
top, with the M7 straps cut back over the area pins, the same step of
commit ``870f01b`` reached 30,194 violations at 80% of its first pass, where
that top's main route had ended its first pass at 24,715, and was stopped.

The changed nets' guide boxes cover M1 to M7 over the partitions, whose M1
to M5 are closed, and in the first passes the router may not move a kept
wire. The top's detailed route step of the ECO therefore routes the whole
block again from a new global route. The main route of that top had left 1
violation after 36 passes in 78 minutes on fourteen threads.

Not run
-------

* No reroute among kept wires reached its end, so neither its violations
  nor its timing on extracted wires are known.
* The shift session did not run on backend-14's top after a reroute, and
  sign-off did not run on this run's databases.
