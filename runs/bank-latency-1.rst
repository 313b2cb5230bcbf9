Per-bank latency, run 1
=======================

``make bank-latency`` at commit c5c3134 with four threads, on the release 1.0
layouts: the partition of run dsl_partition-2 and the top of run
dsl_master-5. It wrote one flat SDF file for each corner from the top's
routed database and the partition's routed netlist with each level's
extracted parasitics, and ran the testbench's ``latency`` run on the routed
netlists with the maximum delays of the slow corner and the minimum delays of
the fast corner. Both runs passed, and the whole check took 38 s. The tools'
own lines are in ``tools/logs/bank-latency-1.txt``.

Cause
-----

A review of release 1.0 held that the zero-delay run passed only because the
SRAMs, with fewer clock buffers ahead of them than the bank registers, latch
their commands in an earlier delta cycle. Before the check was changed, the
zero-delay target of release 1.0 ran on three edited copies of the top's
netlist. Five buffers more on the clock of bank 5's SRAM (twelve in all,
against eleven ahead of its command registers), forty buffers more, and the
SRAM's clock taken from its command registers' leaf through one buffer more
all gave BENCH PASS and 6 cycles at every bank. On a netlist of two kit flops
with four buffers between their clocks, the simulator gives the second flop
the first one's old value, and Icarus Verilog gives it the new one
(``tools/README.rst``, Timed simulation). The delta cycle of the review's
finding does not decide the result in the project's simulator, but the
result still rested on how one simulator settles a time step, and the run
showed neither the early SRAM clock nor the hold cells.

Fix
---

The check now runs with the layout's delays. The first timed runs sampled
the ports at the testbench's own clock edges. With the flat SDF the slow run
passed, but the testbench saw some frames start 7 cycles after the sync
strobe instead of 6, because the encoder outputs reach the port after the
testbench samples them. With the other SDF arrangement below, the
encoder's line bits were no longer 16 cycles long (``axis 1 master frame bits
are not 16 cycles long``) and the AHB outputs were still unknown 2.4 ns into
the bring-up reset.
The port budgets count from the mean clock arrival at the registers, 2.33 ns
after the clock port's edge at the slow corner, while the testbench drives
and samples half a period after the port's edge. The design's clocks now lag
the testbench's by one period less that arrival, and both resets are held
from the start until the testbench asserts them. That first arrangement wrote
one SDF file for each level and laid the partition's on its four instances,
which the simulator could not combine with the top's without counting the
partition's pin arcs twice or dropping 340 wires into partition pins, so the
file is now flat.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, zero-delay
     - Slow corner
     - Fast corner
   * - latency of each of the 16 banks
     - 6 cycles
     - 6 cycles
     - 6 cycles
   * - SDF cells and wires applied
     - none
     - 63,191 and 172,502
     - 63,191 and 172,502
   * - mean clock arrival, ``clk_core`` and ``clk_fabric``
     - 0
     - 2.33 and 0.53 ns
     - 0.94 and 0.23 ns
   * - timing check violations after the resets
     - not checked
     - 42, all at synchroniser inputs
     - 4, all at synchroniser inputs
   * - time
     - 4.5 s
     - 14.4 s
     - 13.9 s

The violations after the resets were setup violations at the first flops of
the bridge's request synchroniser (31 at the slow corner) and acknowledge
synchroniser (11), whose inputs come from the other clock. Two more at the
slow corner, on ``u_fanout.channel_read_data[13]`` and a partition's queue
index at about 10 ns, fell while both resets were held and were not judged.

Cases
-----

The self-test cases of ``tests/cases/bank_latency`` against both targets:

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.0 target, zero-delay
     - This check
   * - ``sram_clock_buffers``: five buffers more on the clock of bank 5's
       SRAM, one more than ahead of its command registers
     - PASS, 6 cycles at every bank
     - PASS at both corners, 6 cycles at every bank, the 5 buffers counted as
       not in the layout
   * - ``late_sram_clock``: bank 5's SRAM clocked from its command registers'
       leaf through one buffer more, 0.68 ns later at the slow corner
     - PASS, 6 cycles at every bank
     - FAIL at both corners on the SRAM's timing checks (129 hold and 93 setup
       violations at the slow corner, 1 hold violation at the fast one),
       latencies still 6 cycles
   * - ``unloaded_bank``: the read-data gate of bank 9 tied off
     - FAIL on the testbench's verdict, banks 8 to 11 passed at 0 cycles
     - FAIL at both corners, banks 8 to 11 failed at 0 cycles, which now
       means that no correct response was counted

``make check-selftest-own`` passed every case but ``check_views/missing_view``,
which needs ``build/views``, not built in this build folder.

Not done and not checked
------------------------

The review asked for a case in which the zero-delay run changes its result
when an SRAM's clock gets one more buffer than its registers. In this
simulator it does not change, so ``sram_clock_buffers`` shows only that the
check keeps its result. The runs apply no OCV derate and leave out crosstalk
and the typical corner. The simulator applies none of the 208 wires that end
at the top's output ports, at most 34 ps each at the slow corner. At the slow
corner it could meet the negative setup and hold limits of 16 instances only
in part. The SRAMs' BIST clock paths keep the model's delay, since the
library has no arc for them and the BIST clock does not run. Only the
``latency`` run of the testbench is timed.
