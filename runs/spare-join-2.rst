Spare join, run 2
=================

The scratch change ``spare_join`` of run spare-join-1, judged this time as a
metal-only change. Its sign-off configuration (commit 6d07dc5) gained a
``[frozen]`` table against release 1.4's routed top, whose final DEF is the
release's (sha256 abf1be7031cc...). The table keeps base layers, placement,
ports, pins, pin order, outline and clock tree, as the metal-only change of
revision 3 did on release 1.2. New goals ask for no cell added, removed, moved
or resized and for at most 3 nets rerouted, which is the change's own count
(the leaf and the two tie nets).

The change was built again with four threads by the first step of ``make
spare-join-check`` with the base's database held as it is::

   make -o build/dsl_master/6_final.odb ECO_NAME=spare_join THREADS=4 dsl_master_spare_join-final

Without ``-o``, make lays out the base again whenever the flow scripts differ
from those that its build recorded, and the release's layout must stay as it
was built. The change took 59 s, joined the same flops of ``pair0a`` (53.6 um
from leaf ``clknet_leaf_44_clk_core``) and touched the same 3 nets. The router
reported no violation and no antenna fault. Its final DEF equals run 1's byte
for byte (sha256 9452a68c4c93...).

Frozen check
------------

``signoff run signoff/dsl_master_spare_join.toml --only frozen -j 4 --out
build/signoff/s4-frozen``, first with the keep list alone::

   FAIL  frozen       6 of 7 items passed, 77 s
           fail clock_tree: 2 changes: spare_pair0a_12 (was on spare_pair0a_tie2.L_LO, is on clkbuf_leaf_44_clk_core.X), spare_pair0a_13 (was on spare_pair0a_tie3.L_LO, is on clkbuf_leaf_44_clk_core.X)

The check counts every new sink of the tree as a change of the clock tree,
and these two sinks are what the change exists to show. They are therefore
listed as the table's exceptions, with the reason that the change joins both
spare flops of the farthest group to its kept leaf. ``clock_tree`` stays in
the keep list, so any other change of the tree still fails, and the check's
item ``listed`` counts exceptions that match no change. With the exceptions::

   PASS  frozen       8 of 8 items passed, 76 s
           note: clock_tree: frozen.except allows 2 changes

Each of the seven kept items found 0 changes and ``listed`` found 0 names. The
figures were ``cells_added`` 0, ``cells_removed`` 0, ``cells_moved`` 0,
``cells_resized`` 0 and ``nets_rerouted`` 3.

A run with ``--only frozen,goals`` judged the five new goals on these figures,
and all five passed (``nets_rerouted`` 3, at most 3). The configuration's other
six goals take figures from checks that were not run with it (bench, die,
slack and power), so that run reported them as errors.

Electrical, slack and clocks
----------------------------

The second step of ``make spare-join-check``, the same groups as run 1::

   signoff run signoff/dsl_master_spare_join.toml --only electrical,slack,clocks -j 4 --out build/signoff/spare-join

::

   PASS  electrical   19 of 19 items passed, 132 s
   PASS  slack        45 of 45 items passed, 133 s
   PASS  clocks       16 of 16 items passed, 196 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (signoff-6)
     - Run 1
     - Run 2
   * - setup, ``func``, slow corner
     - +0.765 ns
     - +0.765 ns
     - +0.765 ns
   * - hold, slow and fast corners
     - +0.330 and +0.107 ns
     - +0.330 and +0.107 ns
     - +0.330 and +0.107 ns
   * - register skew, port skew
     - 0.567, 0.271 ns
     - 0.567, 0.271 ns
     - 0.567, 0.271 ns
   * - clock slew at typical
     - 101 ps
     - 101 ps
     - 101 ps
   * - frozen check
     -
     - not run
     - pass, 2 exceptions
   * - cells added, removed, moved, resized; nets rerouted
     -
     -
     - 0, 0, 0, 0; 3

Not run
-------

The function, logic (frozen aside), layout, decks and project checks were not
run on the change, so its power goal, bench goals and DRC and LVS are not
judged here. The joined flops' D pins stay tied, so they start and end no
timed path.
