top-clock: the east output registers on a trunk of their own
=============================================================

The top's ``clk`` port registers were clocked over a spread of 117.2 ps at
SS in ``backend-9`` against the specification's 47.2 ps, worst at the east
output registers, and two spare flops in one scan chain were clocked about
100 ps apart, which broke hold at FF by 84.9 ps. Removal from ``rst_n`` to
the west reset synchronizer missed by 61.5 ps in shift mode. The tree
builder balances sinks that lie in thin channels around the partitions
poorly: the east registers fill a 12 um channel over the die's whole height,
and the spare flops are spread through every channel.

This trial changed only the top's clock settings, on the placed top of
commit ``c067651`` with the partitions' views of ``backend-9``, on four
threads, and was judged at the tree stage on placement wires. It is kept
on the branch ``top-clock`` (commits ``5318606`` and ``e454517``) and was not
merged.

- The 2,088 east registers get a binary trunk of ``BUFx12`` buffers up the
  east channel, five levels from the ``clk`` port, ending in 16 taps. Each
  tap takes an equal share of the registers by height, and each trunk
  buffer stands halfway between the two it drives. Taps of equal channel
  length left some taps with one register or none, since the registers
  bunch beside the lanes.
- The tree builder runs with ``-clk_nets`` on the taps, the root nets and
  the clock gates' outputs, and each branch is then delayed at its root to
  meet the latest one, in two passes around the partitions' delay buffers.
- The reset synchronizer's flops move up their branch to the net whose
  arrival lies closest to 150 ps before the mean.

.. list-table::
   :header-rows: 1

   * - At the tree stage, placement wires
     - Before
     - After
   * - east registers' clock spread at SS
     - 124.9 ps
     - 89.4 ps
   * - ``spare_106_flop`` to ``spare_103_flop``, clock difference at SS
     - 65.4 ps
     - 5.6 ps
   * - removal, ``rst_n`` to the synchronizer, shift mode, SS
     - -36.9 ps
     - +32.6 ps
   * - hold at FF after repair, WNS / TNS
     - -21.5 / -43.9 ps
     - -1.0 / -6.6 ps
   * - hold buffers
     - 226
     - 608
   * - partition registers against the top's mean
     - within 4.9 ps
     - +6.2 to +10.2 ps
   * - clock slew at TT, worst
     - 161.7 ps
     - 314.7 ps
   * - clock pins over 60 ps at TT
     - 14
     - 138

The east spread fell but stays over the limit, and was not broken down
between the taps' trees and the trunk's wires. Without the east registers
the builder's register tree holds mostly spare flops, one buffer drove up
to 14 of them over about 110 um, and clock slew at TT rose to 314.7 ps.
``hclk`` lost the balance that the builder had given it (branches from 229
to 310 ps), and the balancing loop, whose target is the latest branch read
again each round, climbed to about 760 ps in one run with other clustering
options. With these regressions the change did not go into the release
run. Nothing of it was routed or put through sign-off.
