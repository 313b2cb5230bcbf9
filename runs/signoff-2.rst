Sign-off, run 2
===============

``make signoff`` in a fresh clone of commit c3c77ea, with an empty build
folder and four threads: the release run of release 1.0. It rebuilt both
levels from the RTL to GDS, the partition first, ran the whole sign-off of
each level to the release bars (``--release``, nothing open), and then the
scan, reset, flat-timing and per-bank latency checks. The whole run took 47
minutes, of which 17 went to the partition's sign-off and 26 to the top's.

::

   SIGNOFF PASS dsl_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS dsl_master: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  scan-check
   PASS  reset-check
   PASS  flat-timing
   PASS  bank-latency
   6 passed, 0 failed

Both reports carry ``"release": true`` and an empty list of checks not run.
The record check compared each level's 19 main figures with
``runs/signoff.csv``, which the recording runs of dsl_partition-2's layout and
run dsl_master-5 wrote, and every figure came out equal: the flow repeats its
layouts exactly at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - Figure
     - dsl_partition
     - dsl_master
   * - setup slack, slow corner (ns)
     - +0.508
     - +0.412
   * - hold slack, fast corner (ns)
     - +0.047
     - +0.113
   * - static IR drop, worst rail (% of supply)
     - 0.044
     - 0.23
   * - power on the workload (mW)
     - 3.41
     - 22.96, partitions included
   * - die (um2), aspect
     - 330,054, 1.50
     - 4,777,818, 1.98
   * - synthesized cells
     - 8,932
     - 10,419
   * - longest read latency, records per cycle, longest wait
     - 6, 1.0, 3
     - 6, 1.0, 3

The own checks passed on the same layouts: all 20 chains shifted and captured,
no control output unknown after either reset at either level, flat timing at
+0.462 ns setup (slow) and +0.099 ns hold (fast) with each corner's
parasitics, and all 16 banks at 6 cycles on the routed netlists.

DRC ran the kit's main rules at both levels and its extra rules at the
partition; a release run of the top's size leaves them out. The density
rules, metal fill and the stricter antenna deck on the top's merged GDS were
not run.
