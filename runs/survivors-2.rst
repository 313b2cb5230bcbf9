Survivors, run 2
================

Sign-off's coverage and mutant checks ran on the 256x64 derivative
(``dsl_master_x64``) for the first time, with the twelve runs of sign-off's
list that commit 744b5f0 made (runs bench-pair-1). The polarity run, which
sign-off's list had left out since release 1.4, is now the second part of
``counters+polarity``.

Coverage
--------

``signoff run signoff/dsl_master_x64.toml --only coverage -j 1 --out
build/signoff-coverage-x64-1`` passed in 260 s::

   lines     99.578 % (at least 90), 943 of 947 covered
   branches  99.074 % (at least 90), 428 of 432 covered

The lines not reached are the ``default`` arms of the bridge's two state
machines (``bridge_core.sv`` 200 and 201, ``bridge_fabric.sv`` 154 and 155),
and the branches not reached are those two arms, the timer's countdown
``else`` in ``ch_sequencer.sv`` 46 and the unused top register offsets'
``else`` in ``top_north.sv`` 236. Every line and branch of ``xbar_pair``,
``sram_pair`` and the pair rule in ``xbar_select`` is covered.

Mutants
-------

``signoff run signoff/dsl_master_x64.toml --only mutants -j 1 --out
build/signoff-mutants-x64-1`` passed in 1,784 s::

   all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 2 set aside)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   note: all: set aside by rule, without proof, and redrawn: 13, 27. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   note: survivor 15 (all): rtl/top_north.sv:144: u_north.sync_pulse is never reset
   note: survivor 20 (all): rtl/xbar_select.sv:199: '!head_valid[p] || grant[p]' stuck at 1 as the condition of 'wait_count[p] <= '0;', in the logic of u_select.wait_count
   note: survivor 93 (control): rtl/ch_aligner.sv:45: 'enable && bit_valid && !aligned' stuck at 1, in the logic of u_partition0.g_channel[0].u_channel.u_rx.u_aligner.comma_found
   note: survivor 107 (control): rtl/part_register_bus.sv:46: u_partition3.u_register_bus.writing is never reset

The merged runs catch mutants of their own: ``counters+polarity`` caught
16, 22, 105 and 108 first.

.. list-table:: The derivative's survivors
   :header-rows: 1
   :widths: 12 34 54

   * - Mutant
     - Change
     - Verdict
   * - 20
     - one partition's refusal counter cleared at every edge
     - killed by a better test. That partition never reaches the refusal
       limit, so its writes wait under continuous reads until another
       request's slot or the end of the reads. The stall run held a record write of axis 0 alone, and
       the limits and pair runs hold writes of partition 0 or of every
       partition at once, where the others' slots free the quad. The stall
       run now holds one record write of the first axis of every partition
       in turn (commit ec67a5d), which catches it in sign-off's second run
       and, with the mutant written into a copy of the RTL, fails on axis 2
       (see below).
   * - 15
     - the sync pulse register taken out of reset
     - still listed, as release 1.4's top mutant 16. The register is
       clocked through every reset, and the strobe register is reset, so it
       differs from the released one only in the first cycle of a core
       reset, while the channels and every output are held in reset. No
       proof was tried.
   * - 93
     - the comma search's enable, bit and alignment term stuck at 1
     - still listed, as release 1.4's top mutant 94
       (``tests/mutants/dsl_master-94.patch``, run survivors-1): no
       equivalent at ``ch_channel``'s ports with ``scan_en`` free, and
       undecided after 1,200 s with ``scan_en`` at 0.
   * - 107
     - the register bus's writing flag taken out of reset
     - proved equivalent by ``make mutant-proofs``
       (``tests/mutants/dsl_master-105.patch``, release 1.0's top mutant
       105), which sign-off's check could not decide this time.

After the stall run's change (commit ec67a5d) the check ran again
(``--out build/signoff-mutants-x64-2``) and passed in 1,817 s with the same
rates, 28 of 30 (1 equivalent, 1 set aside) and 18 of 20::

   20,all,caught,"test=stall+pair,seed=1","rtl/xbar_select.sv:199: '!head_valid[p] || grant[p]' stuck at 1 as the condition of 'wait_count[p] <= '0;', in the logic of u_select.wait_count"
   note: survivor 13 (all): rtl/part_write_port.sv:62: u_partition0.u_write_port.wr_addr is never reset

Mutant 13, set aside in the first run, survived in the second, since
whether the check's analysis sets a mutant aside varies from run to run. It
is release 1.2's mutant 13 (tb/README.rst): ``wr_addr`` is loaded at the
edge at which ``wr_valid`` rises, so a stale address never reaches a landing
buffer. It stays listed, with that argument and no proof. The survivors of
the second run are 13, 15, 93 and 107.

Mutant 20 in the stall run
--------------------------

The mutant was written into a copy of the RTL outside the repository for
partition 1 (``|| p == 1`` added to the clearing condition of
``wait_count``; the mutated netlist appears to clear partition 1's count,
though its names do not say so) and the
stall run was run alone on the derivative in Verilator without
optimization::

   [108489.1 ns] record write of axis 0 held 34 edges by reads of its quad, 1 slot cycles
   ERROR at 121541.178 ns, core edge 18233: record write of axis 2 not seen within 100 edges of its timeout (quad read)
   [134593.2 ns] record write of axis 4 held 34 edges by reads of its quad, 1 slot cycles
   [147651.9 ns] record write of axis 6 held 34 edges by reads of its quad, 1 slot cycles
   BENCH FAIL

Sign-off's design and bench checks passed again at both tops with the
extended stall run, each partition's record write held 34 edges with one
slot cycle:

.. list-table:: ``signoff run ... --only design,bench -j 2``
   :header-rows: 1

   * - Configuration, run
     - design
     - bench
     - Twelve runs together
   * - ``signoff/dsl_master_x64.toml``, signoff-bench-x64-2
     - 14 of 14
     - 16 of 16, 163 s
     - 29.9 s
   * - ``signoff/dsl_master.toml``, signoff-bench-pair-2
     - 14 of 14
     - 16 of 16, 177 s
     - 33.9 s
   * - ``signoff/dsl_master_compact.toml``, signoff-bench-compact-1 (``-j 1``)
     - 14 of 14
     - 16 of 16, 252 s
     - 31.6 s

The 2:1 top's figure is 4.4 s above its run of bench-pair-1, whose runs
differ only by the three held writes (40 us of simulated time, under half a
second), so most of the rise is the machine's load. It leaves 6 s to the
bench's 40 s.

Polarity select
---------------

Sign-off's draw takes no mutant of the strobe polarity select at either top,
so the polarity part is shown to catch one by the project's own flow.
``make mutant-caught`` applies ``tests/mutants/dsl_master-polarity.patch``
(``sync_falling`` stuck at 0 in ``strobe ^ sync_falling``, one operand as
sign-off changes it) to a copy of the RTL under ``build/mutants/``, builds
the bench on it with ``dsl_master``'s design file and runs sign-off's list.
It passes when the bench builds and some run fails (commit a766073)::

     PASS  workload             3.487 s
     PASS  latency              0.908 s
     PASS  core_reset           4.792 s
     PASS  fabric_reset         1.240 s
     PASS  ahb                  1.090 s
     PASS  rx_errors            3.128 s
     PASS  baud                 4.804 s
     PASS  stall+pair           5.259 s
     PASS  bypass               5.569 s
     PASS  registers            3.011 s
     FAIL  counters+polarity    2.355 s
     PASS  limits               4.636 s
   PASS  caught dsl_master-polarity       1418.5 s

The polarity part fails at its first falling syncs::

   [65740.1 ns] part polarity
   ERROR at 94372.371 ns, core edge 14157: SYNC_COUNT read 6, expected 4
   ERROR at 101052.371 ns, core edge 15159: SYNC_COUNT read 11, expected 5
   ERROR at 107522.580 ns, core edge 16130: axis 0 sent a master frame that no trigger asked for

With bit 1 set the mutant makes a sync at every edge at which the strobe
stays high. The other eleven runs leave bit 1 at 0, where the mutant is the
released logic, and pass. Most of the 1,418 s was the compiler on the
bench's largest file, on a machine loaded by other work.

The rule was also run on a patch that changes one comment of
``top_north.sv`` (``make mutant-caught MUTANT_PATCH=...``, bench of commit
744b5f0). All twelve runs passed, and the rule failed as it must::

     12 passed, 0 failed
   FAIL  caught dsl_master-polarity       1380.2 s

Gate simulation
---------------

``signoff run signoff/dsl_master_x64.toml --only gatesim -j 1 --out
build/signoff-gatesim-x64-1`` passed 24 of 24 items in 588 s: all twelve
runs on ``build/dsl_master_x64/synth.v`` and on the final netlist of the
layout in ``build/dsl_master_x64`` (written at 08:47), each from three random
starts and from all ones.
