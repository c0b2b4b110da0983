lane-pins: the lane's fetch and payload valid registers at their pins, the credit counts for both cases
=========================================================================================================

This run rebuilds the lane partition alone, in a scratch build, from the
findings of the release run ``backend-11`` (at commit ``2a911f1``, record
``runs/backend-11.rst``), whose lane is its baseline. Every stage up to the
global route ran on six threads as committed, at commit ``5a376d6``. It was
judged at the global route and was not routed: two detailed routes started
beside the release run (on six threads, to hold about 18 GB) were stopped
by a memory guard when the release run's sign-off checks took the rest of
the machine's 47 GB, 8 and 10 minutes in. The next full build routes it.

A first trial, not merged
-------------------------

The payload's 512 inputs took 137 hold buffers at the lane's north-west
corner in ``backend-11``, all between the ``payload_data`` ports and their
input buffers, and ``clock-balance`` had 33 route violations there. The trial
clocked the payload's capture registers 25 ps ahead of the gated registers'
median, as the output registers are, with a third kind of balance buffer in
``flow/cts.tcl``. It ran from ``backend-11``'s placement to the global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``backend-11``
     - trial
   * - hold buffers after the tree
     - 1,681
     - 1,360
   * - hold buffers after the global route, all of them
     - 1,875
     - 2,382
   * - of them at the north-west corner (x 30 to 50 um, y over 200 um)
     - 146
     - 200
   * - setup at SS, global route
     - -50.7 ps, TNS -521.8 ps
     - -56.5 ps, TNS -2,289.2 ps

The capture registers' lead was tuned at SS on placement wires. At FF on
the global route's wires the register ``u_cell_buffer.input_data[182]`` was
clocked at 211.0 ps against the lane's mean of 183.7 ps, 27 ps late rather
than early, so the payload inputs still needed hold buffers, and the global
route's repair added 641 where the baseline added 194. The trial was
dropped.

Causes read in backend-11
-------------------------

- **Fetch output budget.** The fetch request's output delay leaves the lane
  133 ps from its mean clock to the pin. ``u_fetch.fetch_pointer[6]`` stood
  on a wire from the fetch engine: after placement it reached its pin
  through an inverter, a wire buffer and the output buffer, and missed by
  69.5 ps with ideal clocks.
- **credit_return.** Its input delay leaves 573 ps, and the path from the
  pin to ``u_credit.release_ok`` ran through the decrement of the committed
  count and a 9-bit comparison after the late input: -49.0 ps at SS after
  the tree, 358 ps of it in thirteen gates after the pin's wire, into a
  register clocked 37.5 ps ahead of the lane's mean.
- **payload_valid.** The input delay leaves 168 ps from the pin to its one
  register, and the path missed by 30.4 ps at SS at the global route.

Changes
-------

- ``rtl/erj_lane_credit.sv``: each count and comparison of the credit
  counter is made for a cycle with a return and for one without, and the
  return picks one. Yosys proves the new unit equal to the old one
  (``equiv_make``, ``equiv_simple -seq 5``, ``equiv_induct``,
  ``equiv_status -assert``: 37 of 37 equivalence cells proven); a copy
  with the decrement changed to subtract 2 fails the same script with 37
  unproven cells. The bench, mutants and coverage pass on the new RTL
  (``signoff run signoff/erj.toml --only design,bench,mutants,coverage``:
  4 passed, 1,000 words per 1,000 cycles, latency 11, 803 of 803 lines and
  331 of 333 branches covered).
- ``flow/place.tcl``: a level may name ports in ``pinned_ports``; each one's
  single register stands fixed two rows inside the core beside its pin
  through global placement and is legalized with the rest afterwards. The
  lane names ``fetch_valid``, ``fetch_pointer`` and ``payload_valid``
  (22 registers).

The mutants check draws its mutants from the RTL, so the new counter
changed the draw: 26 of 30 caught and 17 of 20 in control (27 and 17 on the
old RTL in ``backend-10``). The new survivor is mutant 17, bit 2 of
``committed_returned`` inverted in its comparison with the credit limit in
lane 2. The credit test now also runs lane 2 at a limit of 5, a limit that
is no multiple of eight, and the mutant still survives. While the limit
stays the same, the count compared in a cycle with a return is at most the
limit less one, so the inverted bit can only turn a true comparison false:
the mutant delays a send and never admits one beyond the limit, which only a
check of the exact number of words that a credit-bound lane sends in a given
time could see. Right after a limit is lowered the count can stand above
the new limit, and the mutant could then send beyond it, but the bench
allows the old limit for 64 cycles after each change of the control
register, and no words wait in lane 2 when its limit is lowered. The bench
has neither check; the survivor is listed here as a miss.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``backend-11``
     - ``lane-pins``
   * - setup at SS after placement, ideal clocks
     - -69.5 ps at ``fetch_pointer[6]``
     - -16.9 ps at ``fetch_pointer[7]``
   * - setup at SS after the tree
     - -63.4 ps, TNS -701.4 ps
     - -10.3 ps, TNS -19.2 ps, at ``reset``
   * - hold buffers after the tree
     - 1,681
     - 1,714
   * - setup at SS, global route
     - -50.7 ps, TNS -521.8 ps
     - -11.0 ps, TNS -13.3 ps, at ``scan_in[8]``
   * - hold buffers at the global route
     - 194
     - 663
   * - congested global routing cells
     - 0
     - 0
   * - standard cells after the global route
     - 51,308
     - 51,853

The fetch pointers and ``payload_valid`` no longer appear among the worst
paths after the tree or the global route; the worst at the global route is
``scan_in[8]`` into the first flop of chain 8 at -11.0 ps, and
``credit_return`` passes there.

Hold buffers rose from 1,875 to 2,377 after the global route. Nearly all of
them, in both builds, stand on input ports that have a minimum input delay of
0 or 20 ps against the lane's mean clock, where the capture register is
clocked later than the mean:

.. list-table:: Hold buffers after the global route, by the port or cell at the head of their chain
   :header-rows: 1

   * - Source
     - ``backend-11``
     - ``lane-pins``
   * - ``header_data``
     - 725
     - 975
   * - ``payload_data``
     - 348
     - 471
   * - chains after an input buffer
     - 524
     - 514
   * - other header inputs and ``credit_limit``
     - 57
     - 100
   * - ``scan_in``
     - 15
     - 20

The header inputs' minimum input delay of 0 ps stands for the intake's
output register and the top's wire at FF with nothing counted; deriving it
from the routed top's shortest path, as the payload's 20 ps was, is the next
step for this class.

What is left
------------

- Route this lane and run its sign-off; the fetch output budget, the
  payload valid path and the credit path are judged at the global route
  only.
- The west RAM column's pin edge (18 route violations and 3 LVS shorts in
  ``backend-11``), the 34 slew pins and the 4 hold endpoints at FF.

.. image:: img/erj_lane_grt_pins.png

The lane after the global route of ``lane-pins``: the payload, fetch,
stream and credit pins along the north edge, the headers' and the rest
along the south edge, the RAM columns west and east.
