dsl_master_sync_falling, run 1
==============================

Revision 3 (CONTROL bit 1, ``sync_falling``, and ID 0x44534C03) made in
metal on release 1.2's routed top, run dsl_master-12, whose database make
rebuilt from the release's scripts with a DEF equal to the release's. The
layout scripts are those of commit 54fd3c7; four threads for the layout,
eight for sign-off. The stages are those of the specification's section on
revision 3.

.. image:: dsl_master_sync_falling-1-cells.png

``make dsl_master_sync_falling-picture`` draws the used spares in red, the
other cells of their groups in orange and every wire of the touched nets, one
colour a metal layer, in a frame of 1,093 x 416 um from (543, 1,138) um. The
long wires at the left and bottom are nets that the change joined and kept:
the sampled strobe's buffered net on Metal5 from its buffer at x 583 um, and
the core reset leaf.

What was connected
------------------

The change's script took each cell as the nearest free spare of its type to
the logic it joins. Of the top's spare cells and ties, 28 were passed over
because passing Metal2 of another net covers one of their pins; among them
both of ``north0``'s flops, whose Q pins lie under another net's Metal2,
which is why the register came from ``north1``.

.. list-table::
   :header-rows: 1

   * - Spare
     - Group
     - Function
     - Joined
   * - ``spare_north1_12`` (``sg13g2_sdfrbpq_1``)
     - ``north1``
     - ``u_north.sync_falling``
     - D from the mux, RESET_B on core reset leaf ``net7603``, SCD on
       ``result[10]``'s Q net, SCE on scan enable leaf ``net1295``, Q to the
       mux, both XORs, the read term and ``result[1]``'s SCD
   * - ``spare_north1_10`` (``sg13g2_mux2_2``)
     - ``north1``
     - write path
     - A1 ``access_wdata[1]``, S the CONTROL write select ``_07332_``
   * - ``spare_north0_11`` (``sg13g2_xor2_1``)
     - ``north0``
     - polarity of the sampled strobe
     - between ``net2433`` and ``_07586_/A``
   * - ``spare_north1_11`` (``sg13g2_xor2_1``)
     - ``north1``
     - polarity of the previous value
     - between ``u_north.strobe_last`` and ``_07587_/B``
   * - ``spare_north2_8`` (``sg13g2_a21oi_2``)
     - ``north2``
     - read term
     - A2 the decode ``net3371``, B1 bit 1's group ``_02458_``
   * - ``spare_north2_7`` (``sg13g2_nor2_2``)
     - ``north2``
     - read group
     - B the clear ``net7567``, Y to ``_08603_/A``

Revision cell 0's bit net ``_02320_`` moved from its tie-low to its tie-high,
and the ID reads 0x44534C03. The register joined chain 1 at position 55,
between ``u_north.u_bridge_core.result[10]`` and ``result[1]``, 2.9 um longer
than the link it replaced; the chain holds 1,455 flops. Spare cells left in
the north groups: ``north0`` 13 of 14, ``north1`` 11, ``north2`` 12,
``north3`` 14.

The 22 touched nets are those the specification counts: 6 new, 5 spare tie
nets left, 6 logic nets joined and 5 that lost a pin. The scratch session held
the other 21,997 nets as special wiring and the router finished the touched
nets with no violation. It kept their wires, cut the branches to pins that
left and drew the new branches on Metal2 to Metal4. The router's rules then
found no violation in the spliced layout and no net broke the antenna rule.

Earlier tries shaped the stage. The first took ``spare_north0_13`` and the
scratch session stopped on its Q pin, which another net's Metal2 covers
(DRT-0073), so the script now passes over such spares. A rule that passed
over every spare with any covered pin shape left only a bank-channel XOR for
the previous strobe value, 340 um away, whose 2.3 ns of delay left the path
0.057 ns; the rule now asks for one open place on a pin. The tries that drew
every net that lost a pin anew removed the sampled strobe's released Metal5
trunk, so the change altered Metal5 and Via4 as well (9 masks), and drawing
the new branches below Metal5 alone cut that path to 0.461 ns of setup.
Keeping the touched nets' wires gave the 7 masks below and 0.848 ns.

Frozen check
------------

Sign-off's frozen check against release 1.2's final DEF:

::

   PASS  frozen       7 of 7 items passed
   base_layers 0 changes, placement 0 changes, ports 0 changes, pins 0 changes,
   pin_order 0 changes, outline 0 changes, clock_tree 0 changes
   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 22 (at most 22)

The GDS differs from release 1.2's on Metal1 to Metal4 and Via1 to Via3
(``dsl_master_layers.csv``); the base layers, Metal5, Via4 and the top
metals are unchanged.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes, release 1.2
     - Shapes, change
     - Area of the difference
   * - Metal1
     - 4,833,852
     - 4,833,858
     - 0.002 um2
   * - Via1
     - 1,761,115
     - 1,761,121
     - 0.467 um2
   * - Metal2
     - 2,514,373
     - 2,514,440
     - 53.5 um2
   * - Via2
     - 969,291
     - 969,319
     - 1.66 um2
   * - Metal3
     - 1,227,362
     - 1,227,495
     - 297.6 um2
   * - Via3
     - 527,427
     - 527,458
     - 1.19 um2
   * - Metal4
     - 300,649
     - 300,699
     - 57.4 um2

New paths
---------

Worst slack of the paths through each touched net, from the flow's final
timing of release 1.2's top and of the change (``make
dsl_master_sync_falling-paths``), in ns:

.. list-table::
   :header-rows: 1

   * - Net
     - Setup, slow, before
     - Setup, slow, after
     - Hold, fast, before
     - Hold, fast, after
   * - ``u_north.sync_falling`` (new register)
     -
     - +1.869
     -
     - +0.236
   * - ``net2433``, ``eco_strobe_polarity`` (sampled strobe)
     - +1.894
     - +0.848
     - +0.421
     - +0.481
   * - ``u_north.strobe_last``, ``eco_strobe_last_polarity``
     - +3.088
     - +1.720
     - +0.182
     - +0.283
   * - ``access_wdata[1]``
     - +2.286
     - +1.863
     - +0.203
     - +0.272
   * - ``_07332_`` (write select), ``eco_sync_falling_next``
     - +3.388
     - +2.337
     - +0.487
     - +0.362
   * - ``_02458_``, ``eco_read_control_1``, ``eco_read_group_1`` (read-back)
     - +3.482
     - +2.967
     - +0.455
     - +0.507
   * - ``net3371`` (decode)
     - +1.802
     - +1.628
     - +0.720
     - +0.764
   * - ``net7567`` (clear)
     - +1.650
     - +1.536
     - +0.487
     - +0.624
   * - ``result[10]`` (chain link, shift path)
     - +4.197
     - +4.196
     - +0.187
     - +0.174
   * - ``net7603`` (core reset leaf)
     - +2.904
     - +2.854
     - +1.022
     - +1.038

The worst new path runs from the strobe register through its buffer
``rebuffer2433``, which drives the Metal5 trunk and now the branch to the
XOR as well, to SYNC_TIME. The scan enable leaf and the tie nets carry no
timed path.

Sign-off
--------

``signoff run signoff/dsl_master_sync_falling.toml --record`` with every
check but drc, on the change's build at commit e9eadc2: 30 passed, and the
goals hold.

::

   PASS  bench        16 of 16 items passed   (12 runs, polarity among them)
   PASS  gatesim      24 of 24 items passed   (synthesized and routed netlists)
   PASS  coverage     3 of 3 items passed     (lines 99.561 %, branches 98.795 %)
   PASS  mutants      2 of 2 items passed     (28 of 30 caught, 1 proved equivalent; control 17 of 20)
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  power        4 of 4 items passed     (24.48 mW)
   PASS  ir           2 of 2 items passed     (0.229 % VDD, 0.230 % VSS)
   PASS  lvs          11 of 11 items passed
   PASS  goals        12 of 12 items passed
   SIGNOFF PARTIAL dsl_master-sync_falling (not signed off): 30 passed; not applicable: rebuilt, faults, record; not run: drc

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (dsl_master-12)
     - Change
   * - setup, ``func``, slow corner
     - +0.667 ns
     - +0.667 ns
   * - hold, fast corner
     - +0.102 ns
     - +0.102 ns
   * - power on the workload
     - 24.48 mW
     - 24.48 mW
   * - static IR drop, worst rail
     - 0.23%
     - 0.23%

The worst setup and hold endpoints are release 1.2's; the new paths have
more slack. The surviving mutants (13, 17, 100, 105 and 106) are those of
revision 2 with their reasons in tb/README.rst; none is in the new logic.

The project's own checks on the change passed: scan shift and capture through
all 20 chains with ``spare_north1_12`` mapped to ``u_north.sync_falling``, the
four-state reset check with CONTROL read after each reset, flat timing across
both levels (+0.675 ns setup at the slow corner, +0.103 ns hold at the fast),
and the per-bank latency at both corners (6 cycles at all 16 banks). The
equivalence checker proved the change's routed netlist equal to the patched
RTL.

Not run here: the drc check (it runs in the release run), and hold of a spare
flop into an SRAM input, which this change does not have.
