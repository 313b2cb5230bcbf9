dsl_master, run 3
=================

The top from the RTL of a0f8da4 with the bridge's read word registered in
the lane blocks, on the partition of run 2 (469.44 um by 703.08 um, north
pins at 1.44 um), to a routed database and GDS, and through the sign-off's
timing and layout groups and a whole run. Synthesis gives 9,928 logic cells
apart from buffers and ties, of which 4,456 are flops and 60 clock gates.

.. image:: dsl_master-3-place.png

The picture is written by ``make dsl_master-picture``. The four partitions are
the grey blocks of the south row, each SRAM is drawn in its bank's colour, and
the cells held over the spine form the pink block at the top.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 2 (um)
     - Run 3 (um)
     - Derived from
   * - die
     - 3696.00 x 1368.36
     - 3721.92 x 1564.92
     - memory band plus 28.8 each side, bands plus 7.56 top and bottom
   * - landing strip
     - 181.44
     - 272.16
     - 428 wires counted from the pins, times 1.5 as routed
   * - bank channel
     - 196.56
     - 196.56
     - 424 wires, two pin keep-outs of 7.56
   * - north strip
     - 30.24
     - 136.08
     - 29,410 um2 over the spine at 55% in 420.48 um, plus two rows
   * - lane and pair gaps
     - 15.84
     - 20.16
     - 1.3 times one lane's 32 return wires at 2.08 wires per um

The die is 2.38:1 rather than 2:1. Its width is the memory band's (eight
SRAMs, six gaps and the spine), and its height follows the partition, which
is 703 um tall against the plan's 1,260 um. A 2:1 die of this width would add
about 300 um of empty rows.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, slow / fast (ns)
     - Overflow
     - Cell area (um2)
     - Time (s)
   * - placed
     - +0.511
     - -0.578 / -0.246
     -
     - 379,455
     - 14
   * - clock tree
     - +0.546
     - +0.223 / +0.100
     -
     - 411,020
     - 13
   * - global route
     - +0.672
     - +0.246 / +0.100
     - 0
     - 422,713
     - 5
   * - detailed route, extracted
     - +0.782
     - +0.221 / +0.074
     -
     - 422,713
     - 10
   * - repaired on extracted wires (final)
     - +0.778
     - +0.332 / +0.113
     -
     - 430,677
     - 8
   * - sign-off (max and min RC, both modes)
     - +0.756
     - +0.343 / +0.113
     -
     - 430,677
     -

Synthesis takes 23 s, the floorplan 3 s and the GDS merge 18 s. The router
ends with no violations, before and after the repair, and with no antenna
violation. The repair on extracted wires kept its first round: 1,045 hold
buffers and 211 resized cells for 42 endpoints, mostly SRAM inputs, whose
routed hold at the fast corner was under the flow's margin of 0.10 ns.

SRAM pins
---------

The SRAM clock pins arrive 0.64 to 0.72 ns ahead of their bank's registers
at the slow corner, and 958 delay cells (``sg13g2_dlygate4sd1`` to ``sd3``)
stand at the SRAM inputs. Worst min-delay slack at the SRAM pins, routed and
extracted:

.. list-table::
   :header-rows: 1

   * - Pins
     - Slow (ns)
     - Fast (ns)
   * - ``A_ADDR``
     - +0.390
     - +0.143
   * - ``A_DIN``
     - +0.335
     - +0.137
   * - ``A_BM``
     - +0.332
     - +0.136
   * - ``A_MEN``
     - +0.466
     - +0.167
   * - ``A_WEN``
     - +0.487
     - +0.153
   * - ``A_REN``
     - +0.516
     - +0.163

::

   0.005    1.608 ^ u_bank3.u_sram.u_sram/A_CLK (RM_IHPSG13_1P_256x32_c2_bm_bist)
   0.880    2.405   library hold time
           -2.721   data arrival time
            0.316   slack (MET)

The read path from ``A_CLK`` to the read-data register is the tightest
setup path of the memory band at +0.803 ns (``u_bank1.read_data[5]``).

Decisions
---------

**Bridge read word.** Run 2's worst routed path was the bridge's read word,
``bridge_data = bank_data[bridge_bank]`` in ``xbar_lanes``, a 16-to-1 select
over the whole memory band with 3.42 ns of wire (-0.277 ns routed). Each lane
block now registers its own bank of the bridge's quad
(``bridge_lane[j] <= bank_data[4*quad + j]``), and the 4-to-1 select of the
lane goes to the bridge a cycle later, so ``MEMORY_WAIT`` in ``bridge_core``
is 3. The control-loop return is unchanged. The path to the bridge's result
register now has +1.210 ns and the lane registers +1.341 ns. The bench gave
the same verdicts with and without the change (below), and the routed netlist
is proved equal to the RTL.

**North strip.** The placer put the lookup, the bridge's core side and the
time base in the bank channel, where their commands fan out to the banks. A
region now holds their 1,064 cells (registers and the logic that feeds only
them) in the north strip over the spine, in twice the spine's width, and the
strip's height follows from their area. The port registers of the control
loop, the strobe and the faults are left to their pins, and the select of the
lanes' bridge words to the bank channel. A first region as wide as the two
SRAM columns beside the spine left the bridge at its west edge, and its
commands to the western banks climbed lane gap 1 next to the return (3 tracks
of overflow). Twice the spine's width took them into the spine.

**Landing strip.** With the taller north strip, global routing overflowed on
47 tracks at both edges of the spine in the landing strip. The global routes
carried 660 wires there against the 428 counted from the western partitions'
pins; the rest are the clock, scan and reset trees and the eastern landing
buffers, which the placer puts beside the spine. The strip is sized for 1.5
times the counted wires, and now carries at most 703 of its 1,058 tracks.

**Lane gaps.** The floorplan check of CI put 38 nets in the south row's lane
gap at 1310 um, 115% of its 33 wires. They are the write words and scan
chains of a lane block's banks that do not reach the spine. Every gap now
carries 1.3 times one lane's return (20.16 um), and the fullest is at 93%. A
region holding the write select under the spine was tried and dropped: the
four landing buffers' 564 head wires then met in the spine's 210 um, and
global routing failed at 156%.

**SRAM clock leaves.** Two leaves of the clock tree fed four command gates,
one buffer and then the four SRAMs joined after the tree, nine pins against
the limit of 8 (``clkbuf_leaf_4_clk_core``, ``clkbuf_leaf_11_clk_core``). A
copy of the leaf buffer, driven from the same net, now feeds the SRAMs of
such a leaf, so they keep its arrival.

**Antennas.** An ``sg13g2_antennanp`` stands beside each partition input
(328) and each gate that a partition drives (1,604), before global routing.
The eight ``enc_rx`` inputs, on the partitions' south edge with no rows
below it, and the clock inputs are left to the partition's own input diodes.
The first diodes took their names from the registers they stand by, with the
``$`` of the register names, and sign-off's timer stopped on the SPEF
(``STA-1670 ... syntax error``). The names now keep letters, digits and
underscores only.

**Repair on extracted wires.** The route stage repaired nothing after
extraction. The final stage now runs the router's own repair on the
extracted layout (``flow/dsl_master/eco.tcl``, with fill taken out around it),
which reroutes what it changes and keeps a round only if it gains.

**Feed points.** The top is fed at both ends of each TopMetal2 strap, at the
core's west and east edges, where the chip's own TopMetal2 straps join it
(40 points on VDD, 42 on VSS).

.. list-table::
   :header-rows: 1

   * - Item
     - Run 2
     - Run 3
   * - setup, slow, routed (flow)
     - -0.277 ns
     - +0.778 ns
   * - hold, fast, routed (flow)
     - +0.076 ns
     - +0.113 ns
   * - global-route overflow
     - 9
     - 0
   * - fanout above the limit
     - 2 clock leaves
     - none
   * - die
     - 3696.00 x 1368.36 um (2.70:1)
     - 3721.92 x 1564.92 um (2.38:1)
   * - cell area
     - 403,158 um2
     - 430,677 um2

Bench
-----

``make bench`` was run on the RTL with and without the bridge change, each in
a build folder of its own. Both end with the same 9 failed and 1 passed runs,
and every error in both is a read of channel register 1, 3 or 4 returning 0
instead of its reset value (``axis 0 channel register 1 read 00000000,
expected 00001800``). The errors come one fabric cycle later with the change,
since each memory read before them waits a cycle longer. ``cl_latency`` is 6
and ``cl_records_per_cycle`` 1.000 in both. On the tree of the whole sign-off
runs below, where those reads had been mended outside this run, the bench
passed all its runs.

Sign-off
--------

``signoff run signoff/dsl_master.toml --only timing,layout -j 4`` passed all
15 checks in 514 s::

   PASS  slack        45 of 45 items passed, 261 s
   PASS  clocks       16 of 16 items passed, 360 s
   PASS  ir           2 of 2 items passed, 514 s
   figures: power_mw=9.0863 period_ns=6.666 setup_slack_ns=0.75602 hold_slack_ns=0.11286

Port registers lie within 134 ps of the mean clock arrival on ``clk_core``
(152 registers) and 8 ps on ``clk_fabric`` (86). The partition's own run had
no report yet, so this power and drop leave the partitions out: 0.30% on VDD
and 0.65% on VSS (7.83 mV near ``clkbuf_10_1_0_clk_core`` at the west end of
the north strip), against the locked 1.5%.

The first whole run (``signoff run signoff/dsl_master.toml -j 4 --record``)
took 28 minutes and failed two checks of the configuration, with the other 28
passed (DRC in 1,434 s with the extra rules left out, LVS in 1,172 s,
mutants 93% and 85% of the control mutants)::

   FAIL  structure    5 of 6 items passed, 28 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
   FAIL  crossings    1 of 3 items passed, 464 s
           fail unlisted/func: 90 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_reset_core.u_sync.stage1 (clk_core), ...
           fail synchroniser/enc_rx: enc_rx[0] reaches u_partition0.enc_rx[0], which is no flip-flop, ...
   PASS  ir           2 of 2 items passed, 1369 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=22.68 period_ns=6.666 setup_slack_ns=0.75602 hold_slack_ns=0.11286

``ahb_htrans[0]`` is listed as unread, since IDLE and BUSY, and NONSEQ and
SEQ, are handled alike. The bridge's request and acknowledge levels and the
resets passed to the other domain are listed as synchronisers, the reset ports
as resets in ``func``, and the held fields and the read result as qualified by
them. ``enc_rx`` reaches only the partitions' pins, so the top lists it with
its reason and the partition's own run checks its synchroniser. Both checks
then passed alone (``--only crossings,structure``). With each partition at the
3.405 mW of its own run, the drop is 0.34% on VDD and 0.70% on VSS.

A whole run started by ``make signoff`` on the corrected configuration was
stopped by hand after its routing check, because it shared its output folder
with the run below, and left no verdict. The second whole run, on the same layout streamed again (the DEF
and netlist equal to the first), passed every check in 25 minutes (DRC in
1,276 s, LVS in 770 s, mutants in 1,516 s)::

   PASS  crossings    8 of 8 items passed, 338 s
   PASS  slack        45 of 45 items passed, 372 s
   PASS  ir           2 of 2 items passed, 813 s
   PASS  drc          3 of 3 items passed, 1276 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=22.642 period_ns=6.666 setup_slack_ns=0.75602 hold_slack_ns=0.11286
   SIGNOFF PASS dsl_master: 30 passed; not applicable: frozen, rebuilt, faults, record

The levels check took the partition's own whole run (SIGNOFF PASS) on the
same GDS. Its figures are recorded in ``runs/signoff.csv``.

Not checked
-----------

The partitions enter the top's timing by their Liberty views only. Flat
timing across both levels was not run here. The top's power and IR drop count
the partitions at their own run's power and are estimates. The stricter
antenna deck was not run on the merged GDS. The control-loop request and
fault registers, left out of the region, sit between their pins and the
spine rather than at their pins; their paths keep +2.04 ns (``cl_req_age``)
and +1.51 ns (``cl_fault``) at the slow corner.
