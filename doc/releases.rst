Releases
========

Release 1.6
-----------

Release 1.6 is commit 95e53c9, laid out and signed off there. It adds a third
top, ``dsl_master_x64``, with the frame memory in eight
RM_IHPSG13_1P_256x64_c2_bm_bist SRAMs, each holding two lanes of a quad, in
place of sixteen RM_IHPSG13_1P_256x32_c2_bm_bist, for a slot of at most
2,200 x 1,850 um. ``dsl_master`` and ``dsl_master_compact`` stay as released,
and all three tops instantiate release 1.4's partition. ``make signoff``
rebuilds the partition's final DEF (sha256 d00d9114da60...), the 2:1 top's
(abf1be7031cc...) and the compact derivative's (ad36c59d4474...) byte for
byte, and their synthesized netlists (partition cbb913eefe0a..., both
released tops 7998b9f97420...). It contains, beside release 1.5:

- the memory chosen at elaboration by the define ``MEMORY_256X64``, which
  makes ``rtl/dsl_master.sv`` the module ``dsl_master_x64`` with eight pair
  units (``xbar_pair`` behind the ``sram_pair`` wrapper), whose command
  register takes one row, 64 data bits and a 64-bit mask, and the crossbar's
  pair rule for the bridge (`Interface specification <interface.rst>`__,
  Frame memory arbitration); without the define the sources elaborate to the
  released logic;
- the derivative's level: design file, flow settings, constraints (the 2:1
  top's), locked limits (the compact derivative's with the slot at 2,200 x
  1,850 um) and configuration with the setup and power goals;
- its floorplan derived by query from its netlist, 2,177.76 x 1,810.62 um
  (1.20:1, 3.943 mm2), with the lookup's region sized from its own cells
  (R31); pins on the released edges in the released north order; the grid
  over the new outline; 17 spare groups placed for the reach aim above the
  partition row (R32) (runs dsl_master_x64-1 and -3, `specification <specification.rst>`__,
  Derivative with 256x64 SRAMs);
- the compact derivative's designed clock trunk with its taps found for the
  new columns, a register tap at each spare group and a buffer of its own
  for each SRAM's clock, which reaches the partitions' clock pins at 0.79 to
  0.82 ns, 31 ps apart, with a register skew of 0.373 ns, above its aim of
  0.35 ns, and 2.760 mW of clock network power (run clock-trunk-2);
- hold delay cells at the SRAM inputs sized from the 256x64's own views
  (R33);
- the bench and the reference model on the derivative's RTL and netlists,
  the model with the pair rule, and a case that writes a parameter word to
  one lane while the bridge takes its pair mate at another row, seen to fail
  on the derivative with the released rule (run bench-pair-1); sign-off's
  list again holding every run in twelve, with the polarity run as the
  second part of ``counters+polarity`` and the pair run as the second part
  of ``stall+pair``, and ``make mutant-caught``, which sees the polarity
  select's mutant fail that list (T1, run survivors-2); the stall run
  holding a record write of every partition in turn;
- the floorplan gate judging a stage's DEF by content (T2), and a change's
  synthesis, equivalence, stages and own checks taking the module, defines,
  macro views and check names of the top that it is made on (T3);
- the own checks, hand-off views (with the derivative's RTL file list),
  sign-off and CI at the three tops.

For an integrator, the 256x64 derivative brings the same partition views,
pin order, port budgets and revision (ID 0x44534C03), and a different top
module (``dsl_master_x64``, with the same ports), memory macros, bridge wait,
outline, pin positions, grid and top views (GDS, LEF, Liberty, netlist, SPEF,
SDC views, pin table, spare and revision lists, RTL file list) (`Integration
notes <integration.rst>`__, Changes in release 1.6). The other tops' views
and figures are release 1.5's.

Release run
~~~~~~~~~~~

Run signoff-8 (runs/signoff-8.rst) built the release from a clean clone of
commit 95e53c9 with eight layout threads, the tops' sign-offs side by side
with 12 threads, in 2 hours 10 minutes: SIGNOFF PASS at the partition (29
checks) and at each of the three tops (31), and all 28 own-check lines passed,
the self-test included. It rebuilds the
derivative's final DEF of run dsl_master_x64-3 (sha256 292fff5632cd...), whose
figures follow.

.. list-table:: The 256x64 derivative against the other tops
   :header-rows: 1

   * - Figure
     - 2:1 top
     - Compact derivative
     - 256x64 derivative
   * - die
     - 3,075.36 x 1,553.58 um, 1.98:1, 4.778 mm2
     - 2,308.80 x 1,825.74 um, 1.26:1, 4.215 mm2
     - 2,177.76 x 1,810.62 um, 1.20:1, 3.943 mm2
   * - setup, slow; hold, fast
     - +0.765 ns; +0.107 ns
     - +0.566 ns; +0.108 ns
     - +0.487 ns; +0.097 ns
   * - power on the workload, partitions included; the SRAMs' share
     - 14.196 mW; 0.881 mW
     - 14.717 mW; not split out
     - 13.655 mW; 0.611 mW
   * - static IR drop
     - 0.18%
     - 0.15%
     - 0.14%
   * - read latency of every bank, both corners
     - 6 cycles
     - 6 cycles
     - 6 cycles
   * - ``clk_core`` at the partitions' pins, register skew
     - 1.12 to 1.23 ns, 0.567 ns
     - 0.80 ns (4 ps apart), 0.332 ns
     - 0.79 to 0.82 ns (31 ps apart), 0.373 ns
   * - clock network power
     - 2.840 mW
     - 3.412 mW
     - 2.760 mW
   * - farthest logic cell from a spare group
     - 489.9 um
     - 955.3 um (an encoder port cell)
     - 363.4 um above the partition row, 882.3 um for the encoder
       outputs' cells

The 2:1 top's and the compact derivative's figures are release 1.5's (run
signoff-7, and power-split-2 for the 2:1 top's SRAMs). The 256x64
derivative's are those of run dsl_master_x64-3, its clock's of run
clock-trunk-2 and its reach of the floorplan gate (run spare-join-4).

Open in this release
~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` lists one item: the 256x64 derivative's register skew of
0.373 ns against the aim of 0.35 ns (run clock-trunk-2). The tree builder
leaves registers behind one clock gate up to 0.18 ns apart, and of the
trunks tried the one that met the aim (0.293 ns) put a joined spare flop
0.38 ns late. The kit's extra DRC rules and ``make spare-wire`` were not run
on the derivative, nor was a change of function on a derivative. The
mutants 13, 15, 93 and 107 survive at the derivative with the reasons in
tb/README.rst (run survivors-2).

Release 1.5
-----------

Release 1.5 is commit 4a3e617, laid out and signed off there; the commits
after it change documents and run records only. It adds a second top, ``dsl_master_compact``,
whose outline fits a slot of at most 2,350 x 1,850 um, beside release 1.4's
``dsl_master``. Both tops hold the same RTL (revision 3 with release 1.4's
register gates) and instantiate release 1.4's partition, whose final DEF
``make signoff`` rebuilds byte for byte (sha256 d00d9114da60...), as it does
the 2:1 top's (abf1be7031cc...). It contains, beside release 1.4:

- the derivative's level, ``flow/dsl_master_compact/``: its floorplan derived
  by query from the netlist with the 2:1 top's rules, now shared in
  ``flow/lib/top_floorplan.tcl``, 2,308.80 x 1,825.74 um (1.26:1, 4.215 mm2);
  pins on the released edges in the released north order; the grid over the
  new outline; 17 spare groups in its own places (run
  dsl_master_compact-1, `specification <specification.rst>`__, Compact
  derivative);
- a designed clock trunk at the derivative, which reaches the partitions'
  clock pins at 0.80 ns, 4 ps apart, with a register skew of 0.332 ns at
  sign-off (run clock-trunk-1), and ``make clock-tree`` to measure either
  top's;
- the own checks, hand-off views, sign-off and CI at every level, the two
  tops side by side in CI;
- the bench's limits run, which kills partition mutant 94 and top mutant 107
  of release 1.4's draw; the other survivors stay listed with what was tried
  (run survivors-1);
- the own checks' self-test case for an undecided proof made undecided by
  construction;
- the scratch change ``spare_join`` on both tops with a frozen table (runs
  spare-join-2 and spare-join-3);
- the kit's extra DRC rules run once on release 1.4's partition and 2:1 top
  and on the derivative's top (run drc-extra-2).

For an integrator, the derivative brings the same RTL, partition views, pin
order, port budgets and revision (ID 0x44534C03), and a new outline, pin
positions, grid and top views (GDS, LEF, Liberty, netlist, SPEF, SDC views,
pin table, spare and revision lists), all with the module name
``dsl_master`` (`Integration notes <integration.rst>`__, Changes in release
1.5). The 2:1 top's views and figures are release 1.4's.

Release run
~~~~~~~~~~~

One ``make signoff`` from a clean checkout of commit 4a3e617 beside the
locked limits, on eight threads, built the partition and both tops from the
RTL to GDS, ran each level's whole sign-off to the release bars with the
lock check applying, then the project's own checks at every level they apply
to, in 1 hour 51 minutes (runs/signoff-7.rst)::

   SIGNOFF PASS dsl_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS dsl_master: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS dsl_master_compact: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  scan-check-dsl_partition
   PASS  scan-check-dsl_master
   PASS  scan-check-dsl_master_compact
   PASS  reset-check-dsl_partition
   PASS  reset-check-dsl_master
   PASS  reset-check-dsl_master_compact
   PASS  flat-timing-dsl_master
   PASS  flat-timing-dsl_master_compact
   PASS  bank-latency-dsl_master
   PASS  bank-latency-dsl_master_compact
   PASS  antenna-strict-dsl_partition
   PASS  antenna-strict-dsl_master
   PASS  antenna-strict-dsl_master_compact
   PASS  timing-compare-dsl_partition
   PASS  timing-compare-dsl_master
   PASS  timing-compare-dsl_master_compact
   PASS  views
   PASS  sdc-views-check-dsl_partition
   PASS  sdc-views-check-dsl_master
   PASS  sdc-views-check-dsl_master_compact
   PASS  check-selftest-own
   24 passed, 0 failed

Every line passed. The final DEFs of the partition and the 2:1 top are
release 1.4's byte for byte (sha256 d00d9114da60... and abf1be7031cc...), and
the derivative's is that of run dsl_master_compact-1 (ad36c59d4474...). CI
on a clean clone of the same commit passed 20 of 20 parts in 21 minutes.

.. list-table:: The derivative against the 2:1 top
   :header-rows: 1

   * - Figure
     - 2:1 top
     - Compact derivative
   * - die
     - 3,075.36 x 1,553.58 um, 1.98:1, 4.778 mm2
     - 2,308.80 x 1,825.74 um, 1.26:1, 4.215 mm2
   * - setup, slow; hold, fast
     - +0.765 ns; +0.107 ns
     - +0.566 ns; +0.108 ns
   * - power on the workload, partitions included
     - 14.196 mW
     - 14.717 mW
   * - static IR drop
     - 0.18%
     - 0.15%
   * - read latency of every bank, both corners
     - 6 cycles
     - 6 cycles
   * - ``clk_core`` at the partitions' pins, register skew
     - 1.12 to 1.23 ns, 0.567 ns
     - 0.80 ns (4 ps apart), 0.332 ns
   * - farthest north port cell from a north group, wire
     - 391.9 um
     - 302.3 um

Release 1.4
-----------

Release 1.4 is commit 3c48d79, laid out and signed off at commit 3056978. It is a new base of revision 3, the function of
release 1.3, laid out again at both levels to draw less power: 14.20 mW on
the sign-off workload against release 1.2's 24.48 mW, under the goal of
22.0 mW (`specification <specification.rst>`__, Power). It contains, beside
release 1.3:

- ``rtl/``, ``tb/`` and ``model/`` as revision 3, from release 1.3's patches;
  the locked bench is revision 3's, with ID 0x44534C03 and the polarity run;
- clock gates on the register groups that hold their value in most cycles,
  chosen from sign-off's instance table (run register-gating-1);
- spare flops with their clock pins on a tie-low, and a kept leaf for each
  spare group to which a change joins them (runs spare-clocks-1 and
  spare-join-1, the floorplan gate's ``spare_clocks`` rule);
- clock trees that aim at 140 ps of slew at the registers with three buffer
  sizes (run clock-tree-1);
- the four north spare groups spread along the north pins, each within 392 um
  of wire of the farthest north port cell;
- the power goal in the top's sign-off configuration, and the power estimate
  with a sign-off run's activity (``scripts/power_estimate.tcl``);
- the four-state reset check without the landing buffer's assertion firing
  before reset.

``make signoff`` builds the new base's two levels. The metal-only stages stay
in the flow for the next change on this base, and ``make spare-join-check``
runs a scratch change that joins the farthest group's flops to its leaf.

For an integrator, both levels have new GDS, netlists, parasitics and timing
views. The pins, pin order, outline, power grid and clock structure are those
of releases 1.0 to 1.3. A metal-only change on this base clocks a spare flop
by moving its clock pin from its tie to the group's kept leaf, which the
spare list names (`Integration notes <integration.rst>`__, Changes in release
1.4 and Metal-only changes).

Release run
~~~~~~~~~~~

One ``make signoff`` from a clean checkout of commit 3056978, on eight
threads, built both levels from the RTL to GDS, ran each level's whole
sign-off to the release bars, then the project's own checks, in 66 minutes
(runs/signoff-6.rst)::

   SIGNOFF PASS dsl_partition: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS dsl_master: 30 passed; not applicable: lock, frozen, rebuilt, faults
   PASS  scan-check
   PASS  reset-check
   PASS  flat-timing
   PASS  bank-latency
   PASS  antenna-strict
   PASS  timing-compare
   PASS  views
   PASS  sdc-views-check
   FAIL  check-selftest-own
   10 passed, 1 failed

Both levels signed off, and eight own checks passed. The self-test of the own
checks failed on five cases that still named release 1.2's chain order or
applied release 1.0's mutant patches to lines that the register gates
rewrote; commit 3c48d79 renews them, and the self-test at that commit, run
alone on the release run's build, passed all 43 cases. Release 1.4 is therefore
commit 3c48d79 for its sources and test cases, with the layouts and sign-off
of commit 3056978, which differs from it only in documents and these cases.

.. list-table:: Power on the workload by level and group (mW), release 1.2 against 1.4
   :header-rows: 1

   * - Group
     - Partition 1.2
     - Partition 1.4
     - Top's own 1.2
     - Top's own 1.4
   * - clock network
     - 1.595
     - 1.069
     - 4.197
     - 2.840
   * - registers
     - 1.933
     - 0.815
     - 4.207
     - 1.802
   * - combinational
     - 0.125
     - 0.135
     - 0.586
     - 0.598
   * - SRAMs
     -
     -
     - 0.881
     - 0.881
   * - total
     - 3.653
     - 2.019
     - 9.871
     - 6.122

Over the block the register gates saved 7.37 mW, the spare flops off the
clock 1.47 mW and the tree settings 1.62 mW, each measured on the flow of the
one before; the last changes (kept leaves locked, the AHB read data's gate on
a flag, the released channel held) added 0.08 mW (specification, Power, and
run power-split-2). Spare clock option B, chosen, drew 0.44 mW less over the
block than a spare clock gate per group (run spare-clocks-1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - outline
     - 469.44 x 703.08 um, as before
     - 3,075.36 x 1,553.58 um, as before
   * - setup (slow) and hold (fast) at sign-off
     - +0.753 ns and +0.104 ns
     - +0.765 ns and +0.107 ns
   * - flat timing, setup (slow) and hold (fast)
     -
     - +0.750 ns and +0.105 ns
   * - flow's final slack against sign-off's, judged modes and corners
     - within 20 ps
     - within 29 ps
   * - power on the workload
     - 2.019 mW
     - 14.196 mW with the partitions (goal at most 22.0)
   * - static IR drop
     - 0.036%
     - 0.18%
   * - kept spare leaves, farthest from its group
     - 12, 30.1 um
     - 17, 53.6 um
   * - farthest north port cell from a north group
     -
     - 391.9 um of wire
   * - read latency, every bank, both corners
     -
     - 6 cycles
   * - stricter antenna deck, worst ratio
     - 195.6
     - 199.3

All figures are those of run signoff-6, and the reach that of ``make
spare-wire`` on its layout.

Open in this release
~~~~~~~~~~~~~~~~~~~~

Nothing is listed in ``signoff/pending``, and no check of the locked bench
fails. Not run: the kit's extra DRC rules, which a release run of this size
leaves out, the density rules and metal fill. A spare flop's hold into an SRAM
input is still untimed, as release 1.2 states it. Setup at the fast corner is
printed and not judged at output ports. The mutant draw of the new RTL took no
mutant in the strobe polarity logic, so the polarity run's inserted faults
stand for it; its survivors are listed in the testbench notes. A joined spare
flop runs up to 0.24 ns ahead of the register mean at the top, where its kept
leaf is a leaf buffer of its own with no load.

Release 1.3
-----------

Release 1.3 is commit 35ae667. It is revision 3: the sync strobe may be
active low, selected by top register CONTROL bit 1 (``sync_falling``), and ID
reads 0x44534C03 (`Interface specification <interface.rst>`__, Sync strobe and
time base). It is the first change made on release 1.2's base with metal and
via masks alone, and it contains, beside release 1.2:

- revision 3's RTL, model and bench as patches in ``eco/``, applied by make to
  a copy, while ``rtl/`` and ``tb/`` stay revision 2 and rebuild release 1.2;
- the metal-only change's stages (``flow/eco``): six spare cells of the north
  strip joined by query and revision cell 0 moved, the touched nets routed
  with every other net held fixed and spliced into the changed DEF
  (`specification <specification.rst>`__, Revision 3 and metal-only changes);
- the change's sign-off configuration, with release 1.2's routed top as the
  start of its frozen check and goals of no cell added, removed, moved or
  resized and at most 22 rerouted nets;
- the scan check's chains traced through the changed netlist, the spare list
  with the used spares marked, the list of GDS layers that differ from release
  1.2's, and the estimate of the north strip's reach (``make spare-wire``);
- the measured cause of release 1.2's power rise (run power-split-1).

``make signoff`` builds release 1.2's partition and top and then the change.
For an integrator the partition is release 1.2's, and the top keeps its pins,
outline, placement, grid and clock tree; its GDS, netlist, parasitics and
timing views are new, and a mask order changes Metal1 to Metal4 and Via1 to
Via3 (`Integration notes <integration.rst>`__, Changes in release 1.3).

Release run
~~~~~~~~~~~

One ``make signoff`` from a clean checkout of commit 35ae667, on eight
threads, built release 1.2's two levels, made the change, ran the three
levels' whole sign-off to the release bars and the project's own checks on
both tops, in 104 minutes (runs/signoff-5.rst)::

   SIGNOFF PASS dsl_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS dsl_master: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS dsl_master-sync_falling: 32 passed; not applicable: rebuilt, faults
   16 passed, 0 failed

The results hold the three verdicts and 13 lines of the project's own checks,
16 lines in all.

.. list-table::
   :header-rows: 1

   * - Figure of the changed top
     - Value
     - Run
   * - cells added, removed, moved and resized
     - 0, 0, 0 and 0
     - signoff-5
   * - nets rerouted (the specification's count)
     - 22 (22)
     - signoff-5
   * - spare cells used and left, by north group
     - ``north0`` 1 used, 13 left; ``north1`` 3, 11; ``north2`` 2, 12;
       ``north3`` 0, 14
     - dsl_master_sync_falling-1
   * - masks changed
     - Metal1 to Metal4, Via1 to Via3
     - signoff-5
   * - new paths, setup (slow) and hold (fast)
     - +0.848 ns and +0.174 ns
     - dsl_master_sync_falling-1
   * - top, setup (slow) and hold (fast)
     - +0.667 ns and +0.102 ns, as release 1.2
     - signoff-5
   * - power on the workload
     - 24.48 mW, as release 1.2
     - signoff-5

Open in this release
~~~~~~~~~~~~~~~~~~~~

Nothing is listed in ``signoff/pending``, and no check of the locked bench
fails. The kit's extra DRC rules, which the release run leaves out, ran once
on the changed top after it and passed (runs/signoff-5.rst). Not run: the
density rules and metal fill. A spare flop's hold into an SRAM input is still
untimed; this change feeds no SRAM. The north strip's spare groups stand at
its middle, up to 1,392 um of wire from a port cell at the strip's ends; the
specification gives the buffering such a change needs, and the next base
spreads the groups along the strip. Setup at the fast corner is printed and
not judged at output ports (74 ps apart between the flow and sign-off).
Five mutants survive at the top (13, 17, 100, 105 and 106), all revision 2's;
the mutant draw took none in the new logic.

Rebuilding earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each release is rebuilt from its own commit, in a clean checkout with an empty
build folder::

   git checkout c3c77ea && make signoff THREADS=4    # release 1.0
   git checkout 876788c && make signoff THREADS=8    # release 1.1, with release 1.0's levels
   git checkout ad3a9e3 && make signoff THREADS=8    # release 1.2
   git checkout 35ae667 && make signoff THREADS=8    # release 1.3, with release 1.2's levels

Release 1.1's run also rebuilds release 1.0's two levels, on which its ECO is
made, and release 1.3's run rebuilds release 1.2's two levels, on which its
change is made. Each layout repeats exactly at the thread count given. For
release 1.4, release 1.2's two levels were rebuilt from commit ad3a9e3 on
three threads and release 1.3's change from commit 35ae667 on top of them;
all three final DEF files came out byte for byte as recorded in runs/signoff-5.rst
(c8e6b5269cdb..., c82e82326c86... and aef96df82de9...), and release 1.2's power
checks gave its recorded 3.653 and 9.8707 mW (run power-split-2).

Release 1.2
-----------

Release 1.2 is commit ad3a9e3. It is a new base of revision 2, the
function of release 1.1, laid out again at both levels with spare cells and
revision cells, so that later changes of function or revision need only metal
and via masks. It contains, beside release 1.1:

- ``rtl/`` and ``tb/`` as revision 2: release 1.0's files with release 1.1's
  patches applied unchanged, and one new file, ``rtl/revision_cell.sv``, from
  which ID bits 7:0 are built;
- the spare groups, 12 in the partition and 17 at the top, inserted by the
  flow after global placement, and the revision cells in one row in the north
  strip (`specification <specification.rst>`__, Spare and revision cells);
- a flow whose last repair and final timing read each corner's extraction,
  with wire estimates fitted to it and margins set from its measured
  difference against sign-off (``make timing-compare``, run
  timing-correlation-1);
- the spare and revision lists in ``make views``, the floorplan check's rules
  on them, and labelled pictures of both levels;
- the ECO scripts, kept for the next change without a run of their own.

For an integrator, both levels have new GDS, netlists, parasitics and timing
views. The pins, outline, power grid and clock structure are those of
releases 1.0 and 1.1 (`Integration notes <integration.rst>`__, Changes in
release 1.2).

Release run
~~~~~~~~~~~

One ``make signoff`` from a clean checkout of commit ad3a9e3, on eight
threads, built both levels from the RTL to GDS, ran each level's whole
sign-off to the release bars, then the project's own checks
(runs/signoff-4.rst)::

   SIGNOFF PASS dsl_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS dsl_master: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  scan-check
   PASS  reset-check
   PASS  flat-timing
   PASS  bank-latency
   PASS  antenna-strict
   PASS  timing-compare
   PASS  views
   PASS  sdc-views-check
   PASS  check-selftest-own
   11 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - outline
     - 469.44 x 703.08 um, 1.50:1
     - 3,075.36 x 1,553.58 um, 1.98:1, 4.78 mm2
   * - setup slack, slow corner (release 1.1)
     - +0.750 ns (+0.508 ns)
     - +0.667 ns (+0.352 ns)
   * - hold slack, fast corner (release 1.1)
     - +0.093 ns (+0.047 ns)
     - +0.102 ns (+0.113 ns)
   * - flow's final worst slack less sign-off's, judged modes and corners
     - -15 to +4 ps
     - -14 to +8 ps
   * - spare cells and ties, groups
     - 168 and 60, 12 groups
     - 254 and 85, 17 groups
   * - revision cells
     -
     - 8, ID bits 7:0, reading 0x02
   * - static IR drop, worst rail
     - 0.049%
     - 0.23%
   * - power on the workload (release 1.1)
     - 3.65 mW (3.41 mW)
     - 24.48 mW, partitions included (22.94 mW)
   * - control-loop read latency
     - 6 cycles
     - 6 cycles at every bank, both corners
   * - worst ratio of the stricter antenna deck
     - 184.6
     - 198.8

Power rises by 1.54 mW over release 1.1, and the spare flops account for it
(run power-split-1). Their clock pins draw 0.84 mW over the block, 6.3 to
6.5 uW each, and the clock tree that reaches them draws more again: rebuilt
with the spare flops' clocks tied low, each partition's tree draws 0.22 mW
less and the top's 0.26 mW less. Repair to the new margins draws 0.05 mW less,
and the fitted wire estimates move the tree by less than its spread from one
build to the next.

The layouts are those of runs dsl_partition-7 and dsl_master-12, whose final
DEF files the release run rebuilt byte for byte. The first release run, on
commit c28b9a5, failed the SDC views check by 1.2 ps over its limit; the
views now count from the register nearest the mean arrival, as the
constraints do (runs/signoff-4.rst).

Open in this release
~~~~~~~~~~~~~~~~~~~~

Nothing is listed in ``signoff/pending``, and no check of the locked bench
fails. A release run of this size leaves out the kit's extra DRC rules at
both levels; they ran once on each level's layout outside it and found no
marker that sign-off counts
(runs dsl_partition-7 and drc-extra-1). Not run: the density rules and metal
fill (`Integration notes <integration.rst>`__, Not run). A spare flop's hold
into an SRAM input is first timed by the metal-only change that uses it. The
top's spare groups leave the port cells at the east end of its north edge up
to 581 um from the nearest group, where the partition's rule of about 120 um
does not apply. Four mutants
of the RTL survive the testbench at the top (17, 100, 105 and 106), each
without an effect at any port that the testbench reads (tb/README.rst).

Release 1.1
-----------

Release 1.1 is commit 876788c. It is revision 2 of the design:
SYNC_COUNT and SLOT_COUNT are cleared by a write of any value and ID reads
0x44534C02 (`Interface specification <interface.rst>`__, Top registers). The
change is an ECO on release 1.0's routed top, and it contains, beside release
1.0:

- the RTL and bench changes as patches in ``eco/``, which ``make eco-sources``
  applies to a copy, while ``rtl/``, ``tb/`` and the release's flow scripts
  still rebuild release 1.0;
- the ECO's scripts (``eco.mk``, ``flow/eco``): synthesis of the patched RTL,
  the points that differ, the patch, its placement and repair, incremental
  routing and the final views, and the proof against the patched RTL;
- the ECO's sign-off configuration, with release 1.0's layout as the start of
  its frozen check and goals on the ECO's figures;
- the hand-off corrections: SDC views with the mean clock arrival as numbers,
  one for each corner and mode; the per-bank latency check with the layout's
  delays; the stricter antenna deck on every merged GDS; the mutant proofs and
  the DPLL pair test; the landing strip's derivation set against the global
  route.

``make views`` hands off the ECO's top with release 1.0's partition.

Release run
~~~~~~~~~~~

One ``make signoff`` from a clean checkout of commit 876788c, on eight
threads, rebuilt both levels of release 1.0 from the RTL to GDS, ran the ECO on
that top, ran each one's whole sign-off to the release bars, then the
project's own checks on both tops (runs/signoff-3.rst)::

   SIGNOFF PASS dsl_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS dsl_master: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS dsl_master-count_clear: 32 passed; not applicable: rebuilt, faults
   PASS  scan-check
   PASS  reset-check
   PASS  flat-timing
   PASS  bank-latency
   PASS  eco-scan-check-dsl_master
   PASS  eco-reset-check-dsl_master
   PASS  eco-flat-timing
   PASS  eco-bank-latency
   PASS  antenna-strict
   12 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 top
     - Release 1.1 top (ECO)
   * - setup slack, slow corner
     - +0.412 ns
     - +0.352 ns
   * - hold slack, fast corner
     - +0.113 ns
     - +0.113 ns
   * - static IR drop, worst rail
     - 0.23%
     - 0.23%
   * - power on the workload
     - 22.96 mW
     - 22.94 mW
   * - cells added, removed, moved and resized by the ECO
     -
     - 344, 141, 0 and 0
   * - nets rerouted by the ECO
     -
     - 805
   * - worst ratio of the stricter antenna deck
     - 199.3
     - 199.3

The partition is release 1.0's, with its figures unchanged.

After the release commit, the ECO's routing stage stops when a net still
breaks the antenna rule after detailed routing, where it had only written the
report. The router had repaired three nets of this ECO by hopping layers, and
none was left, so the ECO's final DEF came out byte for byte as in the release
run. The stop has not yet been seen to act.

Open in this release
~~~~~~~~~~~~~~~~~~~~

Nothing is listed in ``signoff/pending``. Not run: the kit's extra DRC rules,
which the release run left out at all three levels (run signoff-3), the
density rules and metal fill. The ECO changes the base layers, since release
1.0 holds no spare cells. Partition mutant 8 moves the end of about one
response in eight by a cycle, within the 16 cycles that the interface
specification allows; release 1.0's notes said that it changed no port.

Release 1.0
-----------

Release 1.0 is commit c3c77ea. It is the design as frozen at commit 70478db
(RTL), laid out on the floorplan split by return lane, with both levels signed
off to the release bars. It contains:

- the RTL of ``dsl_master`` and ``dsl_partition`` with ``CHANNELS`` = 2, the
  testbench and its reference model, and the protocol models;
- the constraints of both levels in ``func`` and ``shift``;
- the synthesis, floorplan, scan, power grid, placement, clock tree, routing,
  routed repair, extraction and view scripts that rebuild both layouts;
- the sign-off configurations and the locked limits;
- the specification, interface specification, review table and integration
  notes.

The hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF at two
corners, SDC by mode, the partition's budgets, the pin table and the timing
reports) are not committed. ``make views`` writes them from a checkout of the
release (`Integration notes <integration.rst>`__, Hand-off views).

Release run
~~~~~~~~~~~

One ``make signoff`` from a clean checkout of commit c3c77ea, on four threads,
rebuilt both levels from the RTL to GDS and ran each level's whole sign-off to
the release bars, then the project's own checks (runs/signoff-2.rst)::

   SIGNOFF PASS dsl_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS dsl_master: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  scan-check
   PASS  reset-check
   PASS  flat-timing
   PASS  bank-latency
   6 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - outline
     - 469.44 x 703.08 um, 1.50:1
     - 3,075.36 x 1,553.58 um, 1.98:1, 4.78 mm2
   * - setup slack, slow corner
     - +0.508 ns
     - +0.412 ns
   * - hold slack, fast corner
     - +0.047 ns
     - +0.113 ns
   * - static IR drop, worst rail
     - 0.044%
     - 0.23%
   * - power on the workload
     - 3.41 mW
     - 22.96 mW, partitions included
   * - control-loop read latency
     - 6 cycles
     - 6 cycles at every bank
   * - records per cycle
     - 1.0
     - 1.0

Open in this release
~~~~~~~~~~~~~~~~~~~~

Nothing is listed in ``signoff/pending``. Not run: the kit's extra DRC rules
at the top, the density rules, metal fill, and the stricter antenna deck on
the top's merged GDS (`Integration notes <integration.rst>`__, Not run). Five
mutants of the RTL survive the testbench at the top and eight at the
partition, none with an effect at any port that the testbench reads
(tb/README.rst).
