Clock tree, run 1
=================

Both levels' trees had been left at the tree builder's own aim: clusters of 8,
a ``sg13g2_buf_8`` root, ``sg13g2_buf_4`` and ``sg13g2_buf_8`` for the rest,
and a slew of 84 ps at the registers, which the builder takes from the
libraries' speed and which lies far inside sign-off's 150 ps at the typical
corner. This run built the tree stage again with other settings on one placed
database of each level (the gated sources with spare flops tied low, commit
93095e8) and compared the router's power estimate with the workload's
activity, from sign-off's power run of the gated design, given to it by
``scripts/power_estimate.tcl``. These figures are the router's estimates at
the typical corner with the platform's wire values, and serve only as
differences.

.. list-table:: Tree stage on one placement
   :header-rows: 1

   * - Level and settings
     - Buffers
     - Insertion delay, slow
     - Slew at registers, slow
     - Estimate, total
     - Estimate, clock group
   * - partition, as before
     - 442
     - 1.24 to 1.37 ns
     - 100 ps
     - 2.08 mW
     - 1.37 mW
   * - partition, slew aim 140 ps
     - 418
     - 1.22 to 1.36 ns
     - 137 ps
     - 1.98 mW
     - 1.27 mW
   * - partition, slew aim 200 ps
     - 406
     - 1.21 to 1.42 ns
     - 185 ps
     - not kept
     -
   * - partition, slew aim 140 ps and ``sg13g2_buf_2``
     - 465
     - 1.21 to 1.35 ns
     - 140 ps
     - 1.83 mW
     - 1.13 mW
   * - top, as before
     - 988 and 22
     - 1.27 to 2.68 ns
     - 98 ps
     - 6.60 mW
     - 3.55 mW
   * - top, slew aim 140 ps
     - 852 and 29
     - 1.14 to 2.55 ns
     - 139 ps
     - 6.15 mW
     - 3.05 mW
   * - top, slew aim 140 ps and ``sg13g2_buf_2``
     - 1,006 and 21
     - 1.40 to 2.82 ns
     - 158 ps
     - 5.94 mW
     - 2.88 mW
   * - top, as the last with a ``sg13g2_buf_16`` root
     - 963 and 21
     - 1.08 to 2.51 ns
     - 167 ps
     - 6.38 mW
     - 3.33 mW
   * - top, 100 um at most between buffers
     - 1,875 and 21
     - 4.65 to 6.14 ns
     - 96 ps
     - not kept
     -

At 200 ps the partition's tree left one group with no net of room to drive its
kept leaf, and a bound on the distance between buffers more than doubled the
top's insertion delay, so neither was estimated. The top's buffers are those
of ``clk_core`` and ``clk_fabric``.

An aim of 140 ps with the smallest buffer saved 0.25 mW in the partition and
0.66 mW at the top by this estimate, and is kept at both levels (commit
7e10bf2). Laid out in full, the partition's clock network drew 1.071 mW
against 1.300 mW and the top's 2.738 mW against 3.393 mW in sign-off's power
check: 1.62 mW less over the block. The top's slew at the registers reached
164 ps at the slow corner in the tree builder's report; sign-off's clocks
check reads 93 ps at typical, within its 150 ps, and passes at both levels.
The sign-off skew rose from 0.29 to 0.49 ns at the top and the setup slack
fell from +0.739 to +0.646 ns, still above the base's reserve of 0.3 ns.

Most of the top's insertion delay is the partitions': the trunk reaches their
clock pins at 1.3 to 1.45 ns through five ``sg13g2_buf_8`` stages of about
0.3 ns each across the die, and the top's registers are balanced to the
partitions' registers behind them, at 2.6 to 2.8 ns.
