Sign-off, run 5
===============

``make signoff`` in a fresh clone of commit 35ae667, with an empty build
folder and eight threads: the release run of release 1.3. It built release
1.2's partition and top from the RTL to GDS, made revision 3's metal-only
change on that top, ran each of the three levels' whole sign-off to the
release bars (``--release``, nothing open), then the project's own checks on
release 1.2's top and on the changed top (scan, reset, flat timing, per-bank
latency), the stricter antenna deck on the three merged GDS files, the flow's
timing against sign-off's, the hand-off views with their check, the SDC views
check, and the self-test of the project's own checks. The whole run took
104 minutes.

::

   SIGNOFF PASS dsl_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS dsl_master: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS dsl_master-sync_falling: 32 passed; not applicable: rebuilt, faults
   PASS  scan-check
   PASS  reset-check
   PASS  flat-timing
   PASS  bank-latency
   PASS  eco-scan-check-dsl_master
   PASS  eco-reset-check-dsl_master
   PASS  eco-flat-timing
   PASS  eco-bank-latency
   PASS  antenna-strict
   PASS  timing-compare
   PASS  views
   PASS  sdc-views-check
   PASS  check-selftest-own

The record check found every recorded figure of the three levels equal to
``runs/signoff.csv`` within its tolerance. The final DEF files have the
sha256 sums c8e6b5269cdb... (partition), c82e82326c86... (release 1.2's top)
and aef96df82de9... (changed top). A first release run, on commit 63fb6ce,
whose later commits change documents only, stopped when the machine
restarted after the three verdicts (all ``SIGNOFF PASS``) and part of the own
checks; its build folder was lost, so this run's files were not compared
with it.

Figures of the changed top (``dsl_master-sync_falling``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - frozen check: base layers, placement, ports, pins, pin order,
       outline, clock tree
     - 0 changes each
   * - cells added, removed, moved, resized (goal at most 0)
     - 0, 0, 0, 0
   * - nets rerouted (goal at most 22)
     - 22
   * - setup slack, slow corner (goal at least +0.3 ns)
     - +0.667 ns
   * - hold slack, fast corner
     - +0.102 ns
   * - flat timing, setup (slow) and hold (fast)
     - +0.675 ns, +0.103 ns
   * - power on the workload
     - 24.48 mW
   * - mutants, all and control
     - 28 of 30 (1 proved equivalent), 17 of 20; survivors 13, 17, 100,
       105 and 106
   * - coverage, lines and branches
     - 99.56%, 98.80%
   * - scan chains at the top
     - 1,453, 1,455, 1,450 and 99
   * - layers that differ from release 1.2's GDS
     - Metal1 to Metal4, Via1 to Via3 (7 of 40); the 10 base layers
       unchanged
   * - revision list
     - bits 7:0 read 0x03
   * - worst ratio of the stricter antenna deck
     - 198.8

The partition and release 1.2's top gave release 1.2's figures: setup
+0.750 / +0.667 ns, hold +0.093 / +0.102 ns, mutants 26 of 30 and 17 of 20
(partition), 29 of 30 and 17 of 20 (top), stricter antenna deck 184.6 and
198.8. The flow's timing against sign-off's is within 15 ps on every judged
mode and corner at all three levels; the changed top reads as release 1.2's
top (+8 ps func slow setup, -14 ps shift slow setup).

The kit's extra DRC rules
-------------------------

A release run of over 10,000 cells leaves them out. They ran once after the
release run, on its changed top, without the release bars: ``signoff run
signoff/dsl_master_sync_falling.toml --only drc -j 4 --out
build/signoff/drc-extra-change``, in 48 minutes::

   PASS  drc          3 of 3 items passed, 2873 s
           note: black boxes, not checked inside: dsl_partition (passed in build/signoff/dsl_partition/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The density rules and metal fill were not run.
