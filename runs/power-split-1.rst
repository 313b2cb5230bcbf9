Power split, run 1
==================

Release 1.2 draws 24.48 mW on the sign-off workload, where release 1.1 drew
22.94 mW. Each partition rose from 3.41 to 3.65 mW and the top's own cells
from 9.31 to 9.87 mW. This run splits both rises by the power report's groups
and by cell class, and then rebuilds release 1.2 with one change at a time to
find what the clock tree's share follows.

What was compared
-----------------

Release 1.2 is the release run of commit ad3a9e3 (run signoff-4). Release
1.1's top is the ECO's layout of run dsl_master_count_clear-1, which the
release run (signoff-3) rebuilt byte for byte, with a sign-off report of that
layout outside the release bars that gives the recorded 22.9437 mW. Release
1.1's partition is release 1.0's, whose power report is not kept. It was
rebuilt from commit 876788c in a clean checkout on four threads (``make
dsl_partition-final``, 48 s) and its power check was run alone (``signoff run
signoff/dsl_partition.toml --only power``, 3 minutes). The rebuilt partition
draws 3.4073 mW, the figure recorded for release 1.1, and its LEF and its
Liberty views at all three corners are byte for byte those that release 1.1's
top sign-off read.

The power check writes each cell's power on the workload (``instances.tsv``)
and the lists from which it forms its groups (``clocks.log``).
``scripts/power_split.py`` reads both with the level's final netlist. A macro
is any cell outside the kit's standard cells, a clock cell drives a clock, a
register is a sequential cell, and the rest is combinational. The sums agree
with each report's clock, sequential and combinational figures, which the
script checks. At the top the four partitions carry no power in the table,
because sign-off counts each with its own run, so the top's figures below are
its own cells and the SRAMs.

Cells are classed by name: spare cells (``spare_*``), revision cells, the
clock tree before and after its clock gates (traced in the netlist), port
buffers, the buffers that repair names after its step (``rebuffer``, ``hold``,
``load_slew``, ``fanout``, ``max_cap``, and ``remap`` for logic that repair
rebuilt), release 1.1's ECO cells and the synthesized cells. A synthesized
cell counts as resized where the same instance name holds another cell in the
other release. Both partitions come from one synthesized netlist (their
``synth.v`` files are identical), so every name is compared there, and 8,464
of release 1.1's 8,539 match. The top was synthesized again from revision 2,
which numbers the unnamed cells afresh, so only the 5,704 cells named after
the RTL are compared, and 4,441 of them match (4,424 of the 4,456 registers).
With ``old`` the checkout of release 1.1, the partition was compared by::

   scripts/power_split.py --labels 1.1 1.2 --same-synthesis \
     --old old/build/signoff/dsl_partition/power old/build/dsl_partition/6_final.v \
     --new build/signoff/dsl_partition/power build/dsl_partition/6_final.v

and the top in the same way, without ``--same-synthesis``, from
``build/signoff/dsl_master-count_clear/power`` and
``build/dsl_master_count_clear/6_final.v``. Each comparison takes about 10 s.

By group and class
------------------

.. list-table:: Power by group on the workload (mW), release 1.1 against 1.2
   :header-rows: 1

   * - Group
     - Partition 1.1
     - Partition 1.2
     - Change
     - Top 1.1
     - Top 1.2
     - Change
   * - clock network
     - 1.5120
     - 1.5951
     - +0.0830
     - 3.7956
     - 4.1969
     - +0.4014
   * - registers
     - 1.7735
     - 1.9332
     - +0.1598
     - 4.0085
     - 4.2069
     - +0.1984
   * - combinational
     - 0.1218
     - 0.1246
     - +0.0028
     - 0.6291
     - 0.5856
     - -0.0435
   * - macros (the top's SRAMs)
     -
     -
     -
     - 0.8814
     - 0.8813
     - -0.0001
   * - total
     - 3.4073
     - 3.6530
     - +0.2456
     - 9.3145
     - 9.8707
     - +0.5562

.. list-table:: Power by class (mW), with cell counts in release 1.1 and 1.2
   :header-rows: 1

   * - Class
     - Partition cells
     - Partition change
     - Top cells
     - Top change
   * - spare cells
     - 0, 228
     - +0.1553
     - 0, 339
     - +0.2157
   * - revision cells
     -
     -
     - 0, 16
     - 0
   * - clock tree before the gates
     - 97, 77
     - +0.0701
     - 227, 248
     - +0.4008
   * - clock gates
     - 58, 58
     - -0.0005
     - 60, 60
     - -0.0001
   * - clock tree after the gates
     - 379, 389
     - +0.0135
     - 773, 802
     - +0.0006
   * - port buffers
     - 258, 258
     - 0
     - 294, 302
     - +0.0039
   * - repair buffers, every step
     - 1,473, 2,011
     - +0.0037
     - 9,608, 8,368
     - -0.0600
   * - release 1.1's ECO cells
     -
     -
     - 262, 0
     - -0.0034
   * - synthesized, same name and cell
     - 8,130
     - +0.0041
     - 3,451
     - -0.0131
   * - synthesized, resized
     - 334
     - +0.0007
     - 990
     - -0.0012
   * - synthesized, other
     - 75, 19
     - -0.0010
     - 5,754, 6,357
     - +0.0129
   * - SRAMs
     -
     -
     - 16, 16
     - -0.0001

Every spare cell's power is its flop's. The spare flops have D, SCD and SCE
tied low, so each draws only its clock pin's internal power on the workload
(0.1553 mW for the partition's 24 and 0.2157 mW for the top's 34), 6.3 to 6.5
uW each. The gates and ties draw nothing measurable, nor do the revision ties.
The other registers draw 4.5 uW more at the partition and 17 uW less at the
top.

Repair to the new margins draws less at the top, not more: fewer rebuffer
cells (5,324 against 4,413, -0.0315 mW), slew and load buffers (-0.0160 mW)
and rebuilt logic (-0.0090 mW), and 225 more hold buffers, which draw 0.0037
mW less. Of the top's 990 resized cells, 989 are registers that changed
between the scan flop's two sizes (521 down, 468 up) and one is a tie. The
partition's 334 are 91 registers and 243 gates, nearly all one size up, and
draw 0.7 uW more.

Most of the rest of both rises is the clock tree before its gates: 0.0701 mW
in each partition, where 20 fewer buffers hold 25 more of the larger cell (50
against 25 ``buf_8``), and 0.4008 mW at the top, with 21 more buffers, 29 of
them the larger cell. Its sinks are those of release 1.1 and the spare flops,
24 at the partition and 34 at the top (two of them on ``clk_fabric``).

What the clock tree follows
---------------------------

Release 1.2 was rebuilt from commit ad3a9e3 on four threads (``make
dsl_partition-final`` and ``make dsl_master-final``) in clean checkouts, one
for each change below, and each layout's power check was run alone. Unchanged,
both levels' final DEF files came out byte for byte as in the release run. The
changes are edits of a scratch checkout and are not kept.

.. list-table:: Release 1.1, release 1.2, and release 1.2 rebuilt with one change (mW on the workload)
   :header-rows: 1

   * - Build
     - Partition total
     - Partition tree before the gates (buffers)
     - Top's own total
     - Top tree before the gates (buffers)
   * - release 1.1
     - 3.4073
     - 1.2766 (97)
     - 9.3145
     - 3.6304 (227)
   * - release 1.2
     - 3.6530
     - 1.3466 (77)
     - 9.8707
     - 4.0312 (248)
   * - spare flops' clocks tied low
     - 3.2669
     - 1.1254 (71)
     - 9.4464
     - 3.7693 (207)
   * - no spare groups
     - 3.2893
     - 1.1079 (62)
     - 9.8241
     - 4.1207 (279)
   * - the platform's wire estimates, not the fitted ones
     - 3.6359
     - 1.3534 (90)
     - 9.5099
     - 3.6425 (187)

With the spare flops' clocks tied low, the spare groups stay and the flops'
clock pins join their ties (the top's groups take eight ties more), so the
tree loses its spare sinks alone. The partition then draws 0.386 mW less:
0.155 mW of spare flops and 0.221 mW of tree. The top draws 0.424 mW less:
0.216 mW of spare flops and 0.262 mW of tree. Without spare groups the
partition's tree draws 0.239 mW less, in line. The top's tree, however, draws
0.09 mW more without spare groups, and 0.39 mW less with the platform's wire
estimates. Over these four builds the top's tree spans 3.64 to 4.12 mW, as
wide as the rise, and does not follow the spare flops, so whole rebuilds
cannot part them from the tree builder's own spread at the top.

To separate the tree builder from placement, the tree stage alone
(``flow/lib/cts.tcl``) ran again on release 1.2's own placed database of each
level, unchanged, with the platform's wire estimates, and with the spare flops
taken off the clock net first. Each tree was then timed in one router session
with the nominal fitted estimates, the placement's parasitics and the default
activity. These figures are the router's estimates, above sign-off's by a
factor of 1.4 to 1.8, and serve only as differences. Unchanged, both levels
gave the release's tree stage byte for byte.

.. list-table:: Clock group by the router's estimate, tree stage on release 1.2's placement (mW)
   :header-rows: 1

   * - Level
     - As released
     - Platform's wire estimates
     - Spare flops off the clock
   * - partition
     - 2.84
     - 2.74
     - 2.49
   * - top
     - 6.03
     - 6.07
     - 5.70

On one placement, the spare flops' clocks alone move the tree by 0.35 mW at
the partition and 0.33 mW at the top, and the wire estimates by 0.10 and 0.04
mW.

Cause
-----

The rise of release 1.2 is the spare flops. Their clock pins draw 0.84 mW
over the block (the four partitions' 96 flops and the top's 34), and the clock
tree that reaches them draws about 1.1 mW more. The tree builder takes them as
24 more sinks in the partition and 34 at the top, spread in 12 and 17 groups,
and builds larger buffers to reach them. Rebuilt with the spare flops' clocks
tied low, each partition's tree draws 0.22 mW less and the top's 0.26 mW
less. At the top, whole rebuilds spread the tree by as much as its rise, and
only the tree stage on one placement parts the spare flops (0.33 mW of the
router's estimate) from the fitted wire estimates (0.04 mW). Repair to the
new margins draws 0.05 mW less over the block, and resized cells change
nothing measurable. With the spare flops' clocks tied low, release 1.2's flow
drew 3.27 mW in each partition and 9.45 mW at the top, 22.51 mW in all.

Not measured
------------

Glitch power is left out, because sign-off's activity comes from a run without
cell delays. Only the typical corner and the one workload were measured. The
top's power checks on the rebuilt layouts ended in an error, because no
partition report stood beside them. Their tables are complete (every pin
annotated), but sign-off gave no total for them, so the top's figures of those
builds are its own cells alone. The spread of the tree builder between
placements was seen only over the builds above, and no seed was varied. At the
top, 1,263 named cells in each release and every numbered cell have no
counterpart by name, so resizing was judged there on the 4,441 matched names
alone. The static IR drop was not run again.
