Own checks, run 1
=================

The scan, reset and flat-timing checks (``make scan-check reset-check
flat-timing``) on the routed partition of run dsl_partition-2 and the routed
top of run dsl_master-3, at commit cbae943. All three pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, partition
     - 4 chains of 607 to 608 flops each return their input after exactly
       their length
   * - scan shift, top
     - all 20 chains (top chains 0 to 3 and the partitions' 16) shift
   * - scan capture
     - every chain's capture matches the RTL's next state for every register
   * - reset from X (RTL and netlist, both levels)
     - no control output unknown after either reset, in traffic or alone
   * - flat timing, func, slow
     - setup +0.529 ns, hold +0.332 ns, partition boundary setup +1.201 ns,
       SRAM read +0.803 ns, return path +4.114 ns
   * - flat timing, func, fast
     - hold +0.113 ns, SRAM input hold +0.136 ns
   * - flat timing, shift, both corners
     - setup +3.984 ns or more, hold +0.113 ns or more

Before the reset-stretch counter was cleared from the port in test mode
(ec8d3f6), top chains 0 and 3 broke at their 38th and 42nd flops, because the
counter's clear came from the reset synchroniser, itself a scan flop. The
check found it, and it now passes.

What the checks leave out: the simulations are zero-delay, and flat timing
reads the flow's one extracted SPEF at both corners, where sign-off scales
the RC to its maximum and minimum. The mean clock arrival that the port
budgets count from is taken over all registers of both levels.
