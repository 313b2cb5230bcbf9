Sign-off, run 7
===============

``make signoff`` in a fresh clone of commit 4a3e617 beside the locked limits,
with an empty build folder and eight threads: the release run of release 1.5.
It built the partition, the 2:1 top and the compact derivative from the RTL
to GDS, ran each level's whole sign-off to the release bars (``--release``,
nothing open, the lock check applying), then the project's own checks at
every level they apply to, a line each, and the self-test of those checks.
The whole run took 1 hour 51 minutes.

::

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

All three levels signed off with the lock check passing, and every own-check
line passed, the self-test included. The final DEF files equal the
development builds' byte for byte: the partition's and the 2:1 top's are
release 1.4's (sha256 d00d9114da60... and abf1be7031cc...), and the
derivative's is run dsl_master_compact-1's (ad36c59d4474...). The record
check compared every recorded figure of the three levels with
``runs/signoff.csv``, where sign-off's ``--record`` wrote the derivative's on
its development build.

.. list-table:: Figures of the release
   :header-rows: 1

   * - Figure
     - Partition
     - 2:1 top
     - Compact derivative
   * - die
     - 469.44 x 703.08 um
     - 3,075.36 x 1,553.58 um
     - 2,308.80 x 1,825.74 um (4.215 mm2)
   * - setup slack, slow corner (tops: goal at least +0.3 ns)
     - +0.753 ns
     - +0.765 ns
     - +0.566 ns
   * - hold slack, fast corner
     - +0.104 ns
     - +0.107 ns
     - +0.108 ns
   * - power on the workload (tops: goal at most 22.0 mW)
     - 2.019 mW
     - 14.196 mW, partitions included
     - 14.717 mW, partitions included
   * - clock network, registers, combinational (tops' own)
     - 1.069, 0.815, 0.135 mW
     - 2.840, 1.802, 0.598 mW
     - 3.412, 1.834, 0.515 mW
   * - static IR drop, worst rail
     - 0.036%
     - 0.18%
     - 0.15%
   * - register skew, port skew, clock slew at typical
     - 0.328 ns, 0.221 ns, 85 ps
     - 0.567 ns, 0.271 ns, 101 ps
     - 0.332 ns, 0.126 ns, 58 ps
   * - mutants, all and control
     - 90% and 90%
     - 96.7% and 90%
     - 96.7% and 90%
   * - bench: latency, records per cycle, longest wait
     - 6, 1.0, 3
     - 6, 1.0, 3
     - 6, 1.0, 3

.. list-table:: The own checks' figures
   :header-rows: 1

   * - Figure
     - Partition
     - 2:1 top
     - Compact derivative
   * - flat timing, setup (slow) and hold (fast), all paths
     -
     - +0.750 ns, +0.105 ns
     - +0.576 ns, +0.105 ns
   * - read latency of every bank, slow and fast corners
     -
     - 6 cycles
     - 6 cycles
   * - stricter antenna deck, worst ratio
     - 195.6
     - 199.3
     - 199.0
   * - flow's final slack against sign-off's, judged modes and corners
     - within 20 ps
     - within 29 ps
     - within 33 ps
   * - scan chains at the level
     - 4
     - 4
     - 4

The derivative draws 0.52 mW more than the 2:1 top, 0.57 mW of it in its
clock network: its tree holds the tree builder's own slew aim, for the skew
and the kept leaves, with 1,081 buffers below its taps against the 2:1 top's
934 at an aim of 140 ps (run clock-trunk-1).

CI's test command (``.ci/run``) on another clean clone of the same commit,
side by side with this run, passed 20 of 20 parts in 21 minutes, the two
tops' parts at once.
