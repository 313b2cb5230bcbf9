Spare join, run 1
=================

A scratch change outside the release, ``spare_join``, shows that a metal-only
change can clock a spare flop on this base. It joins both flops of the group
whose kept leaf lies farthest from it to that leaf, on the routed top of the
release's sources (commit e4b5bc9, eight threads for the layout and three for
sign-off), and runs sign-off's electrical, slack and clocks checks on it
(``make spare-join-check``).

The farthest group over both levels is the top's ``pair0a``, 53.6 um from its
leaf ``clknet_leaf_44_clk_core``, which drives one register
(``u_bank0.read_pending``); the partition's farthest is 30.1 um. The change
moved the clock pins of ``spare_pair0a_12`` and ``spare_pair0a_13`` from
their group's tie-low nets to the leaf. Three nets were routed again, the leaf
and the two tie nets, in the scratch session with every other net held, and
the router reported no violation.

::

   eco: group pair0a on clk_core, leaf clknet_leaf_44_clk_core with 1 loads, 53.6 um away
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed

.. list-table:: The joined flops, slow corner, with the change's extracted parasitics
   :header-rows: 1

   * - Pin
     - Clock arrival
     - Slew
   * - leaf buffer's output
     - 2.289 ns
     - 111 ps
   * - ``u_bank0.read_pending`` clock pin
     - 2.293 ns
     - 111 ps
   * - ``spare_pair0a_12`` and ``_13`` clock pins
     - 2.294 ns
     - 111 ps

The top's registers arrive at 2.416 ns on the mean at the slow corner in the
flow's final report, so a joined flop runs 0.12 ns early, within the skew
that sign-off's clocks check passes (0.567 ns at the top). Sign-off's figures
are those of the base: setup +0.765 ns and hold +0.330 ns at the slow corner,
hold +0.107 ns at the fast corner, clock slew 101 ps at typical. The joined
flops' D pins stay tied, so no path of theirs is timed here; a change that
uses one times its new paths in its own sign-off.

Two earlier tries of the same change, on builds before the kept leaves were
locked and before the released bank channel was held, joined ``spine3``
(57.9 um) and ``pair3a`` (59.0 um) and passed the same checks, the joined
flops arriving within 1 ps of the leaf's register.
