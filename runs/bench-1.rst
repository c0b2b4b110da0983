bench-1: first sign-off of the function checks
==============================================

Commits ``2d56332`` (bench and mutants) and ``f29d6d9`` (coverage), on the
full RTL with ``WINDOW_DEPTH`` 64. Commands::

    signoff run signoff/erj.toml --only lock,design,bench
    signoff run signoff/erj.toml --only mutants -j 4
    signoff run signoff/erj.toml --only coverage -j 3

The first bench run failed to build. Verilator's C++ for the bench held
prototypes of member functions outside their class::

    Vbench___024root__0_long0.cpp:7:6: error: declaration of
    'void Vbench___024root::__VnoInFunc_erj_tb__DOT__cell_data_TOP(...)'
    outside of class is not definition [-fpermissive]

The bench had marked its wide-data helper functions ``no_inline_task``, and
the sign-off build splits long functions into separate files
(``--output-split-cfuncs``), which emits those prototypes. The pragmas were
removed. The bench then builds in about 80 s, and every run passed.

Results::

    PASS  bench        16 of 16 items passed, 86 s
    figures: bench_words_per_kcycle=1000 bench_latency_cycles=11
             bench_intake_words_per_kcycle=740
             bench_fixed_lanes_words_per_kcycle=1000
             bench_out_of_order_words_per_kcycle=1000
    PASS  mutants      2 of 2 items passed, 510 s
            pass all: 86.667 % (at least 85), 26 of 30 caught
            pass control: 95 % (at least 70), 19 of 20 caught
    PASS  coverage     3 of 3 items passed, 135 s
            pass lines: 99.726 % (at least 90), 728 of 730 covered
            pass branches: 99.107 % (at least 90), 333 of 336 covered

Five mutants survived. Each changes a single instance, and the directed runs
exercise the corresponding case on one lane or pipe only:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run caught it
   * - ``u_lane1.u_window`` clear of a retired entry stuck on
     - The full-window case, in which a new header reuses the slot of the
       entry just retired, runs on lane 0 only.
   * - ``u_intake`` queue of pipe 2 for lane 2, its ahead flag taken from the
       old contents on a load
     - The held-back header case runs on pipes 0 and 1 for lane 1 only.
   * - ``u_status_receiver.settled`` inverted
     - No run reads a status register in the first cycles after a fabric
       reset while a snapshot is in flight.
   * - ``u_status_sender.settle_count[2]`` stuck at 1
     - As above, for the core reset side.
   * - ``u_lane2.u_splicer.wait_first`` reset value inverted
     - The core reset with traffic in flight checks lane 0 only.

These are open. The answer is to run each directed case on every lane and
pipe, and to read the status registers right after each reset.

Follow-up, bench-2
------------------

The directed cases now run on every lane and pipe: the full window stalls
all four lanes, the held-back header case covers each lane with each pipe,
a new block sends packets one at a time so that each lane's head waits at
every one of its 64 entries, and the one-cycle core reset runs once per
lane. ``PACKETS`` is read in sequence right after each reset. Each change
was checked against a hand-made copy of the mutant in a scratch copy of the
RTL. The mutation check then gave::

    PASS  mutants      2 of 2 items passed, 474 s
            pass all: 93.333 % (at least 85), 28 of 30 caught
            pass control: 95 % (at least 70), 19 of 20 caught

Three survivors remain, each a weakness of the bench against a specification
that leaves the behaviour open:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Seen at the pins
   * - ``u_status_receiver.settled`` inverted
     - The first snapshot after a fabric reset lands three ``hclk`` cycles
       sooner. The specification gives no earliest time.
   * - ``u_status_sender.settle_count[2]`` stuck at 1
     - The reset state shows about four ``clk`` cycles sooner after a core
       reset. The specification says only "from the next snapshot on".
   * - ``u_lane2.u_splicer.wait_first`` reset value inverted
     - Only ``stream2_first`` while ``stream2_valid`` is 0, which the
       specification leaves undefined.

The first two need a snapshot timing in the specification before a test can
hold the design to it. The settle delays guard against a snapshot being
loaded while it is replaced, which no simulation shows.

Follow-up, long-step select
---------------------------

With the long step's select moved to the lane input ``skip_select``
(commit ``45d221a``), the mutants were drawn again. The function checks at
commit ``9ca6545`` gave::

    PASS  bench        16 of 16 items passed, 181 s
    PASS  coverage     3 of 3 items passed, 317 s
            lines 100 % (at least 90), 748 of 748 covered
            branches 99.371 % (at least 90), 316 of 318 covered
    PASS  mutants      2 of 2 items passed, 618 s
            all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
            control 95 % (at least 70), 19 of 20 caught

The three survivors above remain, and one is new:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Seen at the pins
   * - ``u_west_reset_synchronizer.sync_stage1`` stuck at 1
     - Nothing. The west synchronizer then releases its gate of
       ``header*_ready`` and ``fetch*_valid`` one ``clk`` cycle early, but
       the partitions hold those outputs low for longer after reset, so no
       pin changes. What the mutant removes is the second flop against
       metastability, which no simulation shows.

It stays open as a weakness of the bench, since no run at the pins can
catch it.

Revision B's bench, run by ``eco/revb_bench.sh`` on a copy with both changes
and the bench's revision B checks, passed 16 of 16 at the same commit.
