Bench pair, run 1
=================

The 256x64 derivative keeps lanes 0 and 1, or 2 and 3, of a quad in one
macro, which takes one row at an edge. Its crossbar therefore issues the
bridge access only when neither bank of its pair is read or written, where
the released crossbar needs only the bridge's own bank free. The bench's new
pair run (tb/README.rst, Pair rule) writes a parameter word to one lane of
quad 0 while a bridge access to the other bank of its pair, at another row,
waits for the same free edge: a read of word 64 beside word 1 and a write of
word 67 beside word 2, both in axis 0's parameter buffer. It checks both rows
and the bridge's wait and slot cycles under the rule that the define
``MEMORY_256X64`` selects. The run is the second part of sign-off's
``stall+pair`` run (commit 744b5f0).

Released bridge rule on the derivative
--------------------------------------

A copy of ``rtl/`` was made outside the repository, and both
``MEMORY_256X64`` blocks of its ``xbar_select.sv`` were reduced to their
released branch (the bridge's bank alone, and at the refusal limit only the
writes to that bank held back). The bench was built on that copy with the
derivative's design file, its define and the 256x64's kit model, in
Verilator without optimization. Run alone (``+test=pair +seed=1``), the pair
run failed with 7 errors::

   [134213.2 ns] parameter word 0 took the slot cycle 4262 edges after the strobe
   ERROR at 254962.371 ns, core edge 38248: AHB read of memory word 2112 returned 00000000, expected 217f280c (known lanes 1111)
   [257834.2 ns] parameter word 1 beside a bridge read of word 64: slot cycles 4262 edges and 4262 edges after the strobe, bridge wait about 21 cycles
   ERROR at 257834.214 ns, core edge 38679: parameter word 1 beside a bridge read of its pair mate took 1 slot cycles, expected 2
   ERROR at 258082.371 ns, core edge 38716: AHB read of memory word 2048 returned 6bae933c, expected 32bcf51d (known lanes 1111)
   [381581.8 ns] parameter word 2 beside a bridge write of word 67: slot cycles 4262 edges and 4262 edges after the strobe, bridge wait about 18 cycles
   ERROR at 381581.838 ns, core edge 57243: parameter word 2 beside a bridge write of its pair mate took 1 slot cycles, expected 2
   ERROR at 381822.371 ns, core edge 57279: AHB read of memory word 2051 returned 6bed9f7c, expected a8122972 (known lanes 1111)
   ERROR at 381952.371 ns, core edge 57299: AHB read of memory word 2115 returned 66d95bed, expected dcb393f1 (known lanes 1111)
   ERROR at 385262.371 ns, core edge 57795: AHB read of memory word 2048 returned 6bae933c, expected 32bcf51d (known lanes 1111)
   7 errors
   BENCH FAIL

In sign-off's whole list on that copy, ``stall+pair`` failed with the same
seven errors, all in its pair part, and the other eleven runs passed, so the
pair run is the only one that tests the rule.

With the released rule the bridge is issued at the word's edge, and the pair's
command register takes the word's row for both lanes. The bridge read of word
64 (2112) returns no read data, since the macro is written at that edge, and
its lane writes over word 0 (2048), the word's pair mate in the word's row.
The bridge write of word 67 (2115) lands on word 3 (2051) in the word's row
instead, and word 67 keeps its old value. The slot check fails in both cases
because the bridge took the word's slot.

Pair rule on both memories
--------------------------

.. list-table:: Pair run, seed 1
   :header-rows: 1

   * - RTL
     - Bridge read of word 64
     - Bridge write of word 67
     - Verdict
   * - ``dsl_master`` (256x32 banks)
     - 21 cycles, 1 slot cycle
     - 18 cycles, 1 slot cycle
     - BENCH PASS
   * - ``dsl_master_x64``
     - 33 cycles, 2 slot cycles
     - 34 cycles, 2 slot cycles
     - BENCH PASS
   * - ``dsl_master_x64``, released bridge rule
     - 21 cycles, 1 slot cycle
     - 18 cycles, 1 slot cycle
     - BENCH FAIL, 7 errors

On the derivative the second slot cycle came 12 and 17 edges after the
word's, which is the bridge's own refusal limit, 32 edges after it reached
its arbiter. The wait stays within the bound of 36 + 4 + 2 cycles for one
partition writing to the quad. Inside sign-off's bench (below) the write
waited 36 cycles and its slot came 19 edges after the word's, since sign-off
starts the memories and the bench's variables from other values. At the 2:1
top it gave 21 and 16 cycles with one slot cycle each.

Sign-off's bench
----------------

Sign-off's list now holds all thirteen runs of release 1.5 in twelve, plus
the pair run::

   workload, latency, core_reset, fabric_reset, ahb, rx_errors, baud,
   stall+pair, bypass, registers, counters+polarity, limits

Both design files name it. The polarity part, run after the counters part in
one simulation, printed the same 77 CASE lines as the polarity run alone, and
the counters part the same lines as the counters run alone.

.. list-table:: ``signoff run ... --only design,bench -j 2``
   :header-rows: 1

   * - Configuration, run
     - design
     - bench
     - Twelve runs together
   * - ``signoff/dsl_master_x64.toml``, signoff-bench-x64-1
     - 14 of 14
     - 16 of 16, 173 s
     - 29.2 s
   * - ``signoff/dsl_master.toml``, signoff-bench-1
     - 14 of 14
     - 16 of 16, 171 s
     - 29.5 s

At the derivative the longest run was ``stall+pair`` (4.5 s), then bypass
(4.0 s) and baud (3.9 s), and ``counters+polarity`` took 1.4 s.
