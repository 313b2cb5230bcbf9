Spare join, run 1
=================

A scratch change outside the release, ``spare_join``, shows that a metal-only
change can clock a spare flop on this base. It joins both flops of the group
whose kept leaf lies farthest from it to that leaf, on the routed top of the
release's sources (commit d0de534, the layout that make rebuilt, ten threads
for the layout and three for sign-off), and runs sign-off's electrical, slack
and clocks checks on it (``make spare-join-check``).

The farthest group over both levels is the top's ``pair3a``, 59.0 um from its
leaf ``clknet_leaf_65_clk_core``, which drives one register
(``u_bank3.read_pending``); the partition's farthest is 30.1 um. The change
moved the clock pins of ``spare_pair3a_12`` and ``spare_pair3a_13`` from
their group's tie-low nets to the leaf. Three nets were routed again, the leaf
and the two tie nets, in the scratch session with every other net held, and
the router reported no violation.

::

   eco: group pair3a on clk_core, leaf clknet_leaf_65_clk_core with 1 loads, 59.0 um away
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed

.. list-table:: The joined flops, slow corner, with the change's extracted parasitics
   :header-rows: 1

   * - Pin
     - Clock arrival
     - Slew
   * - leaf buffer's output
     - 2.392 ns
     - 77 ps
   * - ``u_bank3.read_pending`` clock pin
     - 2.393 ns
     - 77 ps
   * - ``spare_pair3a_12`` and ``_13`` clock pins
     - 2.393 ns
     - 77 ps

The top's registers arrive at 2.546 ns on the mean at the slow corner, so a
joined flop runs 0.15 ns early, within the skew that sign-off's clocks check
passes (0.383 ns at the top). Sign-off's figures are those of the base: setup
+0.808 ns and hold +0.337 ns at the slow corner, hold +0.112 ns at the fast
corner, skew 0.383 ns, clock slew 104 ps at typical. The joined flops' D pins
stay tied, so no path of theirs is timed here; a change that uses one times
its new paths in its own sign-off.

An earlier try of the same change, on a build in which the farthest leaf was
the top's ``spine3`` at 57.9 um, passed the same checks with the leaf's
other loads and the joined flops at 2.343 and 2.344 ns.
