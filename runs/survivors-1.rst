Survivors, run 1
================

Release 1.4's mutant draw left six survivors that had neither a better test
nor a proof: partition mutants 4, 94 and 95 and top mutants 16, 94 and 107.
The bench gained a thirteenth run, ``limits`` (commit 69c866e), which both
design files now name (commit 5157d53). It holds a channel's record queue at
the most that the wait bound lets it reach, sweeps the decode of a response's
last character across its TIMEOUT boundary, and writes every other channel
register while a STATUS bit is set (tb/README.rst, Limits).

Each mutant was reproduced by applying its change to a copy of the RTL in a
scratch folder and running the limits run in the four-state simulator, about
9 s a run. The copy changes every instance of the module, where sign-off's
mutant changes one, so the run sweeps every axis alike. Partition mutant 94
and top mutant 107 fail it, the other four pass it, and the RTL passes it in
the four-state simulator and in Verilator (``make bench``, all thirteen
runs)::

   p94 limits: BENCH FAIL 40 errors
   ERROR at 401922.371 ns, core edge 60294: axis 0 channel register 7 read 0000000d, expected 0000000c (mask ffffffff)
   t107 limits: BENCH FAIL 32 errors
   ERROR at 423382.371 ns, core edge 63514: axis 0 STATUS read 00 after writes of the other registers, expected 04

In mutant 94 the fifth boundary frame's last character is decoded in the
cycle after its timeout. The parser has stopped listening, but the mutant
still takes the character as the twentieth and ends the response a second
time, so FRAMES and RECORDS count 13 for 12 frames. In mutant 107 every
write to a channel register clears the STATUS bits set in its low byte.

.. list-table:: Release 1.4's survivors without a test or proof
   :header-rows: 1
   :widths: 12 34 54

   * - Mutant
     - Change
     - Verdict
   * - partition 4
     - bit 0 of the dropped-record count's increment stuck at 1
     - still listed. It acts only when a record is dropped, and no sequence
       that the specification allows fills a queue: a partition holds at
       most four items, and a full queue needs five (tb/README.rst, Limits).
       The limits run holds a queue at one entry and passes on the mutant.
   * - partition 94
     - the parser's listening flag stuck at 1 where a character is taken
     - killed by the limits run's boundary frames
   * - partition 95
     - the record builder's ready flag stuck at 1 where a record is dropped
     - still listed. It counts a drop in every cycle of a full queue, which
       no legal sequence makes, as for mutant 4; passes the limits run.
   * - top 16
     - ``u_north.sync_pulse`` never reset
     - still listed. A functional core reset lasts 16 edges, which clear the
       pulse. Only a ``test_mode`` reset with no clock edge passes a stale
       pulse to the channels, which are all disabled after it. The proof at
       ``top_north`` differs at its port (release 1.4); the limits run
       passes on the mutant.
   * - top 94
     - the aligner's comma search term stuck at 1
     - still listed. The extra pulses load the running disparity during the
       search, before the comma loads it again, or while a K28 character,
       itself a code error, is received. The proof at ``ch_channel``'s ports
       found a difference whose witness raises ``scan_en`` (11 min); with
       ``scan_en`` held at 0, set by hand in a copy of its job, it was
       undecided after 1,200 s. The limits run passes on the mutant.
   * - top 107
     - the STATUS address compare stuck at 1 in a channel's clear
     - killed by the limits run's writes beside STATUS

Sign-off's mutant check then ran at both levels with four threads
(``signoff run signoff/<level>.toml --only mutants -j 4 --out
build/signoff/s1-<level>-mutants``). At the partition, in 421 s of the run's
7.0 min::

   PASS  mutants      2 of 2 items passed, 421 s
   94,control,caught,"test=limits,seed=1","rtl/ch_parser.sv:50: g_channel[1].u_channel.u_parser.listening stuck at 1 in 'listening && char_valid', in the logic of g_channel[1].u_channel.u_parser.take"

At the top, in 533 s of the run's 8.9 min::

   PASS  mutants      2 of 2 items passed, 533 s
   107,control,caught,"test=limits,seed=1","rtl/ch_registers.sv:52: 'address == CREG_STATUS' stuck at 1, in the logic of u_partition1.g_channel[0].u_channel.u_regs.clear_status"

.. list-table:: Mutant check, release 1.4's run and this one
   :header-rows: 1

   * - Level
     - All mutants
     - Control mutants
     - Survivors
     - Time
   * - ``dsl_partition``, release 1.4
     - 27 of 30, 2 equivalent, 1 set aside
     - 18 of 20, 1 set aside
     - 4, 7, 15, 94, 95
     -
   * - ``dsl_partition``, this run
     - 27 of 30, 2 equivalent, 1 set aside
     - 18 of 20
     - 4, 7, 15, 92, 95
     - 421 s
   * - ``dsl_master``, release 1.4
     - 29 of 30, 1 equivalent, 1 set aside
     - 17 of 20, 1 set aside
     - 16, 94, 107, 109
     -
   * - ``dsl_master``, this run
     - 29 of 30, 1 equivalent, 1 set aside
     - 18 of 20, 1 equivalent
     - 16, 94, 103
     - 533 s

Sign-off's design and bench checks also passed at both levels with the new
lists (``--only design,bench -j 4``: 14 of 14 and 16 of 16 items at the top,
14 of 14 and 14 of 14 in the partition).

The top's control rate rose from 17 to 18 of 20. The rates did not move at
the partition, because control mutant 92 (the comma search's ``code_next ==
COMMA_POSITIVE`` stuck at 1), which release 1.4's run had set aside, survived
this time. At the top, 109 was proved by
the check itself this time, and 103 (bank 11's ``read_pending`` stuck at 1),
set aside before, survived. Whether the check's analysis sets a mutant aside
varies from run to run. Both act where release 1.2's 106 and 100 did, and
tb/README.rst gives why no port shows them.

The limits run took 4.4 s in the partition's check and 4.2 s in the top's,
and the top's twelve runs 25.8 s together. Sign-off's list of the top's runs
is now at its limit of twelve, and it does not hold the polarity run, which
``make bench`` runs. No proof was tried for top mutant 16 above
``top_north``, nor for partition mutants 4 and 95, whose argument is the
queue arithmetic alone.

The own checks' self-test case ``mutant_proof/undecided`` now proves a patch
that makes the channel counters wrap to 1 instead of 0. The counters part
only after 2^32 counts, so the proof is undecided under any budget, and the
case no longer depends on the machine's speed. Given 1,200 s and four
threads, the check stopped by itself after 127 s with neither a proof nor a
difference (``no-proof``), and given 30 s it was still searching when the
budget ended. The parser patch that it replaces was proved equivalent in
1.7 s on a faster machine, within the case's budget of 2 s. Both proof cases alone (``make check-selftest-own
OWN_CASES="mutant_proof/undecided mutant_proof/caught_mutant" THREADS=2``,
3.4 s) gave::

   PASS  selftest mutant_proof/undecided
   PASS  selftest mutant_proof/caught_mutant

The whole self-test (``make check-selftest-own THREADS=4``, 4 min 44 s)
passed 35 of its 43 cases. The eight ``check_views`` and ``sdc_views`` cases
failed because this build has no ``build/views``, from which they copy the
views they break. The ``flat_timing`` cases make every level's parasitics
first, and ``LEVELS`` now names the compact derivative, so the run was given
``FLAT_SPEF_TARGETS="dsl_partition-spef dsl_master-spef"`` to keep to the
released levels. No other case rests on the machine's speed: the checks' own
time-outs (600 s for the latency simulation, 7,200 s for the antenna deck)
are guards that no case is meant to reach, and ``mutant_proof/caught_mutant``
finds its difference in under a second against a budget of 900 s.
