Sign-off, run 1
===============

``make signoff`` in a fresh clone of commit 8394af1, with an empty build
folder and four threads. It rebuilt both levels from the RTL to GDS, the
partition first, ran the whole sign-off of each, and then the scan, reset and
flat-timing checks. Every part passed, and the figures equal those of runs
dsl_partition-2 and dsl_master-3, which the record check holds to
runs/signoff.csv.

::

   SIGNOFF PASS dsl_partition: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS dsl_master: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  scan-check
   PASS  reset-check
   PASS  flat-timing
   5 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - dsl_partition
     - dsl_master
   * - setup slack, slow corner (ns)
     - +0.508
     - +0.756
   * - hold slack, fast corner (ns)
     - +0.047
     - +0.113
   * - static IR drop (% of supply)
     - 0.045
     - 0.70
   * - power on the workload (mW)
     - 3.40
     - 22.6, partitions included
   * - synthesized cells, all
     - 8,932
     - 10,419, and 44,436 over both levels
   * - whole run (min)
     - 16
     - 23

The top's drop counts each partition at its own run's power. DRC ran the
kit's main rules; the extra rules and the density rules were left out, as
sign-off does at this size, and no metal fill was drawn. The stricter antenna
deck was not run on the top's merged GDS.
