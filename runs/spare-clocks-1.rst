Spare clocks, run 1
===================

Release 1.2 put every spare flop's clock pin on an ungated leaf, so that the
tree reached out to 24 sinks in each partition and 34 at the top that never
switch data, and their pins drew 0.84 mW over the block. This run measured the
two ways of keeping the spare flops usable by a metal-only change, each laid
out in full on the gated sources (commit 7e145e4) with the tree settings of
run clock-tree-1, and judged by sign-off's power check on the workload.

- Option A: one ``sg13g2_slgcp_1`` per group, its clock pin on the group's
  clock, its enable and test enable on the group's tie-low, and the two flops
  on its gated clock. A change would move the enable to the tie-high. The
  layout was a scratch edit of ``flow/lib/spares.tcl`` in a checkout of its
  own, not kept.
- Option B: the flops' clock pins on the group's tie-low, and for each group
  a leaf kept by the tree stage with room for both flops (commit 93095e8 and
  later).

.. list-table:: Power on the workload (mW)
   :header-rows: 1

   * - Option
     - Partition
     - Partition clock network
     - Top's own
     - Top's clock network
     - Block
   * - A, spare clock gates
     - 2.1336
     - 
     - 6.0212
     - 2.7278
     - 14.556
   * - B, tied clock pins and kept leaves
     - 2.0182
     - 1.0709
     - 6.0460
     - 2.7378
     - 14.119

Option B draws 0.115 mW less in each partition, where nine of the twelve
groups get a leaf buffer of their own that drives nothing, and 0.025 mW more
at the top, where seven groups do, 0.44 mW less over the block. Before the
tree settings, on the same gated sources, option B drew 2.2545 mW in the
partition and 6.7207 mW at the top against 2.6246 and 6.7076 with the flops
on the clock as in release 1.2 (run register-gating-1): 1.47 mW less over the
block, 0.37 mW in each partition. At the top the flops' 0.21 mW went, but the
tree drew 0.25 mW more, within the spread between rebuilds that run
power-split-1 found there.

The tree stage's first version took the nearest register leaf of any load
count and made room on it. Once the registers were gated, few ungated register
leaves were left, and the partition's farthest group lay 436 um from one;
making room by a copy of a leaf's buffer on a net already at 8 loads broke the
fanout limit there (sign-off's electrical check, 9 loads on
``clkbuf_3_3__f_clk_core``). A group with no register leaf within 60 um now
gets a leaf buffer of its own, driven from a net with room, and the nearest
leaf is at most 30.1 um away in the partition and 53.6 um at the top in the
release's layout.

A later build found a kept leaf's register moved 70 um from its group by
timing repair, which put the top's ``pair0a`` 90 um from its leaf at the final
stage. The kept leaves' buffers and registers are now locked in place once the
tree stage has placed them.
