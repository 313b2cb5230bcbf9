Sign-off, run 3
===============

``make signoff`` in a fresh clone of commit 876788c, with an empty build
folder and eight threads: the release run of release 1.1. It rebuilt both
levels of release 1.0 from the RTL to GDS, the partition first, then ran the
ECO of release 1.1 on that top (patched synthesis, points, patch, routing and
final views). It ran the whole sign-off of each of the three to the release
bars (``--release``, nothing open), then the scan, reset, flat-timing and
per-bank latency checks on release 1.0's top and on the ECO's, and the
stricter antenna deck on the three merged GDS files. The whole run took
85 minutes.

::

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

The three reports carry ``"release": true`` and an empty list of checks not
run. The record check compared each one's main figures with
``runs/signoff.csv`` and every figure came out equal. The ECO's were written
by its recording run on the same flow at the same thread count (run
dsl_master_count_clear-1), so the ECO repeats exactly on a rebuilt release
1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - dsl_partition
     - dsl_master (release 1.0)
     - ECO (release 1.1)
   * - setup slack, slow corner (ns)
     - +0.508
     - +0.412
     - +0.352
   * - hold slack, fast corner (ns)
     - +0.047
     - +0.113
     - +0.113
   * - static IR drop, worst rail (% of supply)
     - 0.044
     - 0.23
     - 0.23
   * - power on the workload (mW)
     - 3.41
     - 22.96
     - 22.94
   * - synthesized cells
     - 8,932
     - 10,419
     - 10,537
   * - cells added, removed, moved, resized; nets rerouted
     -
     -
     - 344, 141, 0, 0; 805
   * - flat timing, setup (slow) and hold (fast), all paths (ns)
     -
     - +0.462, +0.099
     - +0.373, +0.099
   * - read latency of each of the 16 banks, slow and fast corners
     -
     - 6 cycles
     - 6 cycles
   * - worst ratio of the stricter antenna deck
     - 189.7
     - 199.3
     - 199.3

The own checks passed on both tops: all 20 chains shifted and captured (chain
lengths unchanged by the ECO), no control output unknown after either reset,
and all 16 banks at 6 cycles on the routed netlists with the layout's delays.

DRC ran the kit's main rules at the three. Its extra rules did not run at
any of them, the partition included: its log notes that a release of over
10,000 cells leaves them out (this record first said that they ran at the
partition). The density
rules and metal fill were not run. The stricter antenna deck found no net at
its limit of 200 on any of the three GDS files; the worst ratios above are
those of its ``judged.log`` in ``build/checks/antenna/<level>/``.
