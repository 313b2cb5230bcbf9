Sign-off, run 8
===============

``make signoff`` in a fresh clone of commit 95e53c9 beside the locked limits,
with an empty build folder: the release run of release 1.6. Layouts ran at
eight threads; after the partition's sign-off the three tops' sign-offs ran
side by side with 12 threads between them, each at the release bars
(``--release``, the lock check applying), then the project's own checks at
every level they apply to, a line each, and their self-test. The whole run
took 2 hours 10 minutes (7,807 s), with CI running beside it.

::

   SIGNOFF PASS dsl_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS dsl_master: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS dsl_master_compact: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS dsl_master_x64: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  scan-check-dsl_partition
   PASS  scan-check-dsl_master
   PASS  scan-check-dsl_master_compact
   PASS  scan-check-dsl_master_x64
   PASS  reset-check-dsl_partition
   PASS  reset-check-dsl_master
   PASS  reset-check-dsl_master_compact
   PASS  reset-check-dsl_master_x64
   PASS  flat-timing-dsl_master
   PASS  flat-timing-dsl_master_compact
   PASS  flat-timing-dsl_master_x64
   PASS  bank-latency-dsl_master
   PASS  bank-latency-dsl_master_compact
   PASS  bank-latency-dsl_master_x64
   PASS  antenna-strict-dsl_partition
   PASS  antenna-strict-dsl_master
   PASS  antenna-strict-dsl_master_compact
   PASS  antenna-strict-dsl_master_x64
   PASS  timing-compare-dsl_partition
   PASS  timing-compare-dsl_master
   PASS  timing-compare-dsl_master_compact
   PASS  timing-compare-dsl_master_x64
   PASS  views
   PASS  sdc-views-check-dsl_partition
   PASS  sdc-views-check-dsl_master
   PASS  sdc-views-check-dsl_master_compact
   PASS  sdc-views-check-dsl_master_x64
   PASS  check-selftest-own
   32 passed, 0 failed

All four levels signed off with the lock check passing, and every own-check
line passed, the self-test included. The final DEF files equal the
development builds' byte for byte: the partition's and the 2:1 top's are
release 1.4's (sha256 d00d9114da60... and abf1be7031cc...), the compact
derivative's is release 1.5's (ad36c59d4474...), and the 256x64
derivative's is run dsl_master_x64-3's (292fff5632cd...). The record check
compared every recorded figure of the four levels with ``runs/signoff.csv``,
where sign-off's ``--record`` wrote the 256x64 derivative's on its
development build.

The register skew of the 256x64 derivative, 0.373 ns, misses its 0.35 ns
aim. The aim is the project's, not a sign-off bar, so it stands as an open
row of the project's own in ``signoff/pending`` (run clock-trunk-2 gives what
was tried).

.. list-table:: Figures of the release
   :header-rows: 1

   * - Figure
     - Partition
     - 2:1 top
     - Compact derivative
     - 256x64 derivative
   * - die
     - 469.44 x 703.08 um
     - 3,075.36 x 1,553.58 um
     - 2,308.80 x 1,825.74 um (4.215 mm2)
     - 2,177.76 x 1,810.62 um (3.943 mm2)
   * - setup slack, slow corner (tops: goal at least +0.3 ns)
     - +0.753 ns
     - +0.765 ns
     - +0.566 ns
     - +0.487 ns
   * - hold slack, fast corner
     - +0.104 ns
     - +0.107 ns
     - +0.108 ns
     - +0.097 ns
   * - power on the workload (tops: goal at most 22.0 mW)
     - 2.019 mW
     - 14.196 mW, partitions included
     - 14.717 mW, partitions included
     - 13.655 mW, partitions included
   * - clock network, registers, combinational (tops' own)
     - 1.069, 0.815, 0.135 mW
     - 2.840, 1.802, 0.598 mW
     - 3.412, 1.834, 0.515 mW
     - 2.760, 1.653, 0.557 mW
   * - static IR drop, worst rail
     - 0.036%
     - 0.18%
     - 0.15%
     - 0.14%
   * - register skew, port skew, clock slew at typical
     - 0.328 ns, 0.221 ns, 85 ps
     - 0.567 ns, 0.271 ns, 101 ps
     - 0.332 ns, 0.126 ns, 58 ps
     - 0.373 ns, 0.109 ns, 56 ps
   * - mutants, all and control
     - 90% and 90%
     - 96.7% and 90%
     - 96.7% and 90%
     - 93.3% and 90%
   * - bench: latency, records per cycle, longest wait
     - 6, 1.0, 3
     - 6, 1.0, 3
     - 6, 1.0, 3
     - 6, 1.0, 3
   * - wire length
     - 587,020 um
     - 3,838,864 um
     - 3,373,420 um
     - 3,058,360 um

.. list-table:: The 256x64 derivative's own-check figures
   :header-rows: 1

   * - Figure
     - 256x64 derivative
   * - flat timing, setup (slow) and hold (fast), all paths
     - +0.509 ns, +0.100 ns
   * - read latency of every bank, slow and fast corners
     - 6 cycles
   * - stricter antenna deck, worst ratio
     - 199.6
   * - flow's final slack against sign-off's, judged modes and corners
     - within 47 ps (``shift`` setup, slow corner)

CI's test command (``.ci/run``) on another clean clone of the same commit,
with CI_THREADS=6 beside this run on a loaded machine, passed 26 of 26 parts
in 2,383 s. No CI run at its default of 14 threads alone on the machine was
made, so the 30-minute aim is not shown here.
