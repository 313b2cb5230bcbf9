Spare join, run 3
=================

The scratch change ``spare_join`` on the compact derivative's routed top, at
commit 50e2064 with four threads (``make spare-join-check-dsl_master_compact``).
A change's stages now take the top that it is made on, so the same script
(``flow/eco/spare_join.tcl``) joins the farthest group of either top. Its
configuration, ``signoff/dsl_master_compact_spare_join.toml``, freezes base
layers, placement, ports, pins, pin order, outline and clock tree against the
derivative's routed top, with the two joined flops as the clock tree's only
exceptions, and asks for no cell added, removed, moved or resized and at most
3 nets rerouted.

::

   eco: group pair3a on clk_core, leaf clknet_leaf_6_clknet_tap_column3 with 1 loads, 59.5 um away
   eco: 3 nets touched, 2 spare cells used

   PASS  frozen       8 of 8 items passed, 75 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  electrical   19 of 19 items passed, 132 s
   PASS  slack        45 of 45 items passed, 133 s
   PASS  clocks       16 of 16 items passed, 206 s

Cells added, removed, moved and resized are 0, and 3 nets were rerouted.
Setup (+0.566 ns at the slow corner), hold (+0.108 ns at the fast corner) and
the register skew (0.332 ns) are the base's. The router reported no
violation. ``pair3a`` is the derivative's farthest group from its leaf, a
register leaf of the lane 3 column's tap 59.5 um away, just inside the 60 um
at which a group gets a leaf of its own. With both flops joined, the flops
arrive at 2.298 ns at the slow corner, 0.056 ns after the register mean, in
``make clock-tree`` on the base's placement estimate.

Not run on the change: function, power, DRC, LVS, equivalence and the rest of
sign-off.
