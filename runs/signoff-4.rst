Sign-off, run 4
===============

``make signoff`` in a fresh clone of commit ad3a9e3, with an empty build
folder and eight threads: the release run of release 1.2. It built both
levels from the RTL to GDS, the partition first, ran each level's whole
sign-off to the release bars (``--release``, nothing open), then the project's
own checks on the top (scan, reset, flat timing, per-bank latency), the
stricter antenna deck on both merged GDS files, the flow's timing against
sign-off's, the hand-off views with their check, the SDC views check, and the
self-test of the project's own checks on this layout. The whole run took
61 minutes.

::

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

Both levels' final DEF files are byte for byte those of runs dsl_partition-7
and dsl_master-12, whose sign-off figures were recorded in
``runs/signoff.csv``, and the record check found every figure equal. The
mutant check caught 29 of 30 mutants and 17 of 20 control mutants at the top
(survivors 17, 100, 105 and 106) and 26 of 30 and 17 of 20 in the partition.
The SDC views agreed with the constraints read through the helper within
4.4 ps at the top and 0.2 ps in the partition.

A first release run, on commit c28b9a5, gave the same two verdicts and passed
every own check but the SDC views check. There the top's views counted the
``clk_fabric`` budgets from the mean of every register's earliest and latest
arrival, which lay 11.2 ps from the helper's reference register at the slow
corner, over the check's 10 ps. The views now write the arrivals of the
register nearest the mean, as the reference pin does (commit 927252c). The
self-test of the own checks, which that run did not include, then showed two
of the per-bank latency check's cases naming release 1.0's clock nets. They
were renewed, and ``make signoff`` now ends with the self-test.

.. list-table::
   :header-rows: 1

   * - Figure
     - dsl_partition
     - dsl_master
   * - setup slack, slow corner (ns)
     - +0.750
     - +0.667
   * - hold slack, fast corner (ns)
     - +0.093
     - +0.102
   * - static IR drop, worst rail (% of supply)
     - 0.049
     - 0.23
   * - power on the workload (mW)
     - 3.65
     - 24.48
   * - synthesized cells
     - 8,932
     - 10,664
   * - spare cells and ties
     - 168 and 60
     - 254 and 85
   * - flat timing, setup (slow) and hold (fast), all paths (ns)
     -
     - +0.675, +0.103
   * - read latency of each of the 16 banks, slow and fast corners
     -
     - 6 cycles
   * - worst ratio of the stricter antenna deck
     - 184.6
     - 198.8

The flow's final worst slack against sign-off's (``make timing-compare``),
with the largest optimistic error at a single endpoint among sign-off's 100
worst:

.. list-table::
   :header-rows: 1

   * - Level, mode, corner, check
     - Flow (ns)
     - Sign-off (ns)
     - Worst slack apart (ps)
     - Most optimistic endpoint (ps)
   * - partition, func, slow, setup
     - +0.735
     - +0.750
     - -15
     - -6
   * - partition, func, slow, hold
     - +0.302
     - +0.298
     - +4
     - +9
   * - partition, func, fast, hold
     - +0.093
     - +0.093
     - +1
     - +3
   * - partition, shift, slow, setup
     - +5.429
     - +5.430
     - -1
     - 0
   * - top, func, slow, setup
     - +0.675
     - +0.667
     - +8
     - +50, ``u_fanout.channel_read_data[21]``
   * - top, func, slow, hold
     - +0.332
     - +0.329
     - +3
     - +15
   * - top, func, fast, hold
     - +0.103
     - +0.102
     - +1
     - +5
   * - top, shift, slow, setup
     - +1.810
     - +1.824
     - -14
     - -12

Hold in ``shift`` equals hold in ``func`` at both levels. Setup at the fast
corner is printed and not judged: the top's reads 74 ps low in the flow, all
of it at output ports, whose budgets the two timers count from different
arrivals of the reference register (integration notes, Port budgets). The
endpoint that reads most optimistic at the top is on the register bus
read-back, which the top's setup margin of 0.39 ns allows for (specification,
Repair margins).

DRC ran the kit's main rules at both levels. A release run of over 10,000
cells leaves out the extra rules at both; they ran once outside this run on
the same layouts (runs dsl_partition-7 and drc-extra-1). The density rules and
metal fill were not run.
