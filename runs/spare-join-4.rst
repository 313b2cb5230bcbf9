Spare join, run 4
=================

The scratch change ``spare_join`` on the 256x64 derivative's routed top, laid
out at commit 5f601ae with eight threads (run dsl_master_x64-3). The
same script as on the other tops (``flow/eco/spare_join.tcl``) joins both
flops of the group whose kept leaf lies farthest from it. Its configuration,
``signoff/dsl_master_x64_spare_join.toml``, freezes base layers, placement,
ports, pins, pin order, outline and clock tree against the derivative's
routed top, with the two joined flops as the clock tree's only exceptions,
and asks for no cell added, removed, moved or resized and at most 3 nets
rerouted. It names the 256x64 macro itself, since the frame memory's macro
no longer stands in the common settings.

The change was built with the base's database held as it is::

   make -o build/dsl_master_x64/6_final.odb ECO_BASE=dsl_master_x64 ECO_NAME=spare_join THREADS=4 dsl_master_x64_spare_join-final

::

   eco: group landing0 on clk_core, leaf clknet_leaf_1_clknet_tap_landing0 with 4 loads, 59.3 um away
   eco: 3 nets touched, 2 spare cells used

Sign-off's frozen, electrical, slack and clocks checks (``signoff run
signoff/dsl_master_x64_spare_join.toml --only frozen,electrical,slack,clocks -j 4
--out build/signoff/dsl_master_x64-spare-join``, the second step of ``make
spare-join-check-dsl_master_x64``)::

   PASS  frozen       8 of 8 items passed, 118 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  electrical   19 of 19 items passed, 184 s
   PASS  slack        45 of 45 items passed, 185 s
   PASS  clocks       16 of 16 items passed, 244 s
   figures: period_ns=6.666 setup_slack_ns=0.48744 hold_slack_ns=0.09677

Cells added, removed, moved and resized are 0, and 3 nets were rerouted (the
leaf and the two tie nets). The register skew (0.373 ns) and latency
(2.010 ns) are the base's (build/signoff-x64-clock-2). With the flow's slow
extraction of the change, the joined flops arrive at 2.069 ns, 0.042 ns ahead
of the register mean of 2.111 ns (the same layout built with four threads).

Groups and reach
----------------

The 17 groups (``flow/dsl_master_x64/spares.tcl``) hold release 1.4's cells
and ties, 254 spare cells and 93 ties, two flops on ``clk_fabric`` at the
bridge. The floorplan gate passed
``spares``, ``spare_ties``, ``spare_places``, ``spare_clocks`` and
``revision`` (bits 7:0 read 0x03) on the layout of run dsl_master_x64-3, and
measured the reach:

::

   PASS  spare_reach    13659 logic cells above the partition row, the farthest _10391_ 363.4 um from group pair1a, limit 600 um; 16 logic cells beside the partition row, the farthest output5114 882.3 um from group landing0, limit 955 um

.. list-table::
   :header-rows: 1

   * - Groups
     - Place
   * - ``north0`` to ``north3``
     - north strip's region height, middles of the quarters of the north
       pins' span (300, 823, 1,346 and 1,870 um)
   * - ``bridge``
     - under the ``clk_fabric`` port registers (134 um)
   * - ``landing0`` to ``landing3``
     - top edge of each partition's landing buffers' region (858 um), over
       the partition's middle
   * - ``pair0a`` to ``pair3b``
     - the middle of each lane's half of its column's lower (a) and upper
       (b) pair channel, with the two delay cells

The landing groups first stood midway between the landing buffers and the
columns, where the encoder outputs' farthest cell lay 953.8 um away. At the
foot of the strip, inside the landing buffers' regions, it lay 751.3 um away,
but the legalizer moved three groups' own kept leaves out of the regions,
137.5 um away. On the regions' top edge every group keeps a leaf within
60 um and the cell lies 882 to 889 um away.

Delay cells of the pair channels
--------------------------------

A spare flop brought in by metal to drive an SRAM data or mask input must hold
it for the SRAM's hold less the early SRAM clock. The 256x64's slow view
(1.08 V, 125 C) asks 0.96 to 1.11 ns on ``A_DIN`` and ``A_BM`` at clock slews
up to 192 ps and data slews up to 107 ps (rise; fall 0.84 to 0.98 ns),
against the 256x32's 0.82 to 0.96 ns; ``A_ADDR`` is the same on both, up to
1.02 ns. The fast view (1.32 V, -55 C) asks 0.41 ns against 0.36 ns at the
smallest slews.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, least, 5% early derate)
     - Value
   * - hold to cover: 1.11 - 0.40 (early SRAM clock) + 0.10 (hold margin)
     - 0.81 ns
   * - ``sg13g2_sdfrbpq_1`` clock to Q
     - 0.26 ns
   * - ``sg13g2_dlygate4sd3_1``
     - 0.51 ns
   * - flop and one delay cell
     - 0.77 ns
   * - flop and two delay cells
     - 1.28 ns

One delay cell falls 0.04 ns short, so the pair channels' groups keep release
1.2's two ``sg13g2_dlygate4sd3_1``. At the fast corner the two give at least
0.57 ns (0.11 and 2 x 0.23 ns). The figures are the kit's and the SRAM's
Liberty tables read at their smallest entries; no change that uses these
cells was timed.

Not run
-------

Function, power, DRC, LVS, equivalence and the rest of sign-off were not run
on the change. The joined flops' D pins stay tied, so they start and end no
timed path.
