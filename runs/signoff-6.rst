Sign-off, run 6
===============

``make signoff`` in a fresh clone of commit 3056978, with an empty build
folder and eight threads: the release run of release 1.4. It built both
levels from the RTL to GDS, ran each level's whole sign-off to the release
bars (``--release``, nothing open), then the project's own checks: scan,
reset, flat timing and per-bank latency on the top, the stricter antenna deck
on both merged GDS files, the flow's timing against sign-off's, the hand-off
views with their check, the SDC views check, and the self-test of the
project's own checks. The whole run took 66 minutes.

::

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

Both levels signed off, and eight of the project's own checks passed. The
last line, the self-test of those checks, failed on five of its cases, which still
named release 1.2's layout or patches that release 1.4's RTL no longer takes:
the traced chain cases named the partition's chain 0 positions and flops of
release 1.2 (the cut flop at 589, the mapped spare flop at 590 of 607, a loop
of ``tb_time_pin`` flops), and the mutant proof cases applied release 1.0's
mutants 107 and 33 to transmitter lines that the register gates rewrote. Each
case checks the project's own scripts, not the design. Commit 3c48d79 renews
them for this layout and RTL, and ``make check-selftest-own`` at that commit,
run alone on this run's build, passed all 43 cases. No second whole run was made.

The clone stands where no copy of the locked limits lies beside it, so the
lock check was not applicable there; in the development tree, which has it,
the partition's release-bar run on the same layout passed it with 29 checks. The record check found every recorded figure of both levels equal to
``runs/signoff.csv`` within its tolerance; the records were written by
sign-off's ``--record`` on the development build of commit e4b5bc9, whose
final DEF files are byte for byte this run's (sha256 d00d9114da60... for the
partition and abf1be7031cc... for the top). An earlier release run, on commit
e109d4b, was stopped after its partition verdict when CI's flow check was
found to count the spare flops' tied clock pins as unclocked; commit 3056978
changes that check alone.

.. list-table:: Figures of the release
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup slack, slow corner (goal at least +0.3 ns)
     - +0.753 ns
     - +0.765 ns
   * - hold slack, fast corner
     - +0.104 ns
     - +0.107 ns
   * - power on the workload (top: goal at most 22.0 mW)
     - 2.019 mW
     - 14.196 mW, partitions included
   * - clock network, registers, combinational, SRAMs
     - 1.069, 0.815, 0.135 mW
     - 2.840, 1.802, 0.598, 0.881 mW (top's own)
   * - static IR drop
     - 0.036%
     - 0.18%
   * - register skew, port skew, clock slew at typical
     - 0.328 ns, 0.221 ns, 86 ps
     - 0.567 ns, 0.271 ns, 101 ps
   * - coverage, lines and branches
     - 100% and 98.9%
     - 99.6% and 98.6%
   * - mutants, all and control
     - 90% and 85%
     - 96.7% and 85%
   * - flat timing, setup (slow) and hold (fast)
     -
     - +0.750 ns and +0.105 ns
   * - read latency of every bank, slow and fast corners
     -
     - 6 cycles
   * - stricter antenna deck, worst ratio
     - 195.6
     - 199.3
   * - DRC (main rules), LVS
     - pass, pass
     - pass, pass

.. image:: dsl_master-13-place.png

.. image:: dsl_partition-8-place.png

The placed pictures are ``make <level>-picture`` of this layout (runs
dsl_master-13 and dsl_partition-8 in the run table).

The flow's final worst slack lies within 29 ps of sign-off's at every judged
mode and corner (``make timing-compare``): partition ``func`` slow setup
+0.732 against +0.753 ns, top +0.750 against +0.765 ns, top ``shift`` slow
setup +1.804 against +1.833 ns, hold within 11 ps. Fast-corner setup is
printed and not judged; there the top's output ports read 16 to 84 ps lower in
the flow.

Not run
-------

The kit's extra DRC rules, which a release run of this size leaves out, the
density rules and metal fill. The hold of a spare flop into an SRAM input,
which a change that uses one times first.
