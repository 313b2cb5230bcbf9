dsl_master, run 5
=================

The top on the floorplan split by return lane after its review (review table,
F1 to F5), on the partition of run 2, on four threads. Synthesis is that of
the freeze: 10,419 cells, of which 4,456 are flops and 60 clock gates. The
layout below is the one that sign-off passed; the steps that led to it are
given after it.

.. image:: dsl_master-5-place.png

The picture is written by ``make dsl_master-picture`` from the placed layout.
Each top-level unit has its own colour: the four partitions are the grey
blocks of the partition row, every SRAM is drawn in its bank's colour, each
lane's select and its registers sit in its upper pair channel or bank channel,
the landing buffers stand over their partitions, and the lookup and the core
side of the bridge form the block over the spine in the north strip.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Derived from
   * - die
     - 3075.36 x 1553.58 (1.98:1, 4.78 mm2)
     - partition row and two columns, plus 28.8 each side
   * - column gap
     - 93.60
     - 216 wires beside the top SRAM at 70% of 3.64 tracks per um, plus a tenth
   * - pair channel
     - 109.62 (29 rows)
     - 21,274 um2 at 55% and two keep-outs of 7.56
   * - column
     - 700.90
     - pair channels on whole rows, pairs a row apart
   * - partition channels
     - 39.84
     - 83 sites, the widest on the grid within 40 um
   * - north block
     - 1954.56 wide
     - spine 210.24 (437 wires), inner gaps 38.88 (64 wires)
   * - bank channel
     - 204.12
     - 353 nets along it, 1.25 times, and two keep-outs
   * - landing strip
     - 291.06
     - 686 wires west of the select
   * - north strip
     - 98.28
     - the region over the spine, 20,573 um2 at 55%, and two rows

Global route
------------

The stage report counts the nets through each gap and along each strip from
the global routes, against the tracks left by the layer adjustments::

   flow: gap column west at y 649, 93.60 um, 240 nets on 341 tracks (70%)
   flow: gap column east at y 649, 93.60 um, 205 nets on 341 tracks (60%)
   flow: gap column west at y 421, 93.60 um, 129 nets on 341 tracks (38%)
   flow: gap block at x 977 y 1061, 38.88 um, 74 nets on 142 tracks (52%)
   flow: gap block at x 1433 y 1386, 210.24 um, 269 nets on 767 tracks (35%)
   flow: strip landing strip at x 1433, 291.06 um, 848 nets on 1282 tracks (66%)
   flow: strip north strip at x 1433, 100.46 um, 251 nets on 443 tracks (57%)

Global routing ends with no overflow and no edge over its adjusted capacity.
Its tightest area, at the spine's mouth in the landing strip, is at 115% of
what detailed routing can fill on 0.8% of the die, and the router ends with no
violation. Metal5 over the SRAM rows carries no overflow (review table, R15).

The report was later extended to count each strip's guides by layer and to
group the landing strip's nets at the spine by the units that their logic
joins (specification, Strips). A session of the router that reads this run's
global-route database with the top's settings gives::

   flow: strip landing strip at x 1433, guides Metal3 420 of 624 (67%), Metal5 434 of 658 (66%), fullest row 28 of 32 at y 961
   flow: strip north strip at x 1433, guides Metal3 119 of 215 (55%), Metal5 132 of 227 (58%), fullest row 30 of 32 at y 1465
   flow: strip landing strip at x 1433, 848 nets from 755 signals
   flow: strip landing strip at x 1433, landing buffers to the write select, eastward, 310 nets
   flow: strip landing strip at x 1433, landing buffers to the write select, westward, 182 nets
   flow: strip landing strip at x 1433, scan, 45 nets
   flow: strip landing strip at x 1433, register bus to the partitions, 42 nets
   flow: strip landing strip at x 1433, control of the write select and the register fan-out, 41 nets
   flow: strip landing strip at x 1433, register read data, 33 nets
   flow: strip landing strip at x 1433, write ports into their landing buffers, 32 nets
   flow: strip landing strip at x 1433, time base, 32 nets
   flow: strip landing strip at x 1433, tie-offs, 30 nets
   flow: strip landing strip at x 1433, lookup and bridge to the banks and the register fan-out, 28 nets
   flow: strip landing strip at x 1433, both ends on one side, 27 nets
   flow: strip landing strip at x 1433, write select to the banks, 20 nets
   flow: strip landing strip at x 1433, clock tree, 19 nets
   flow: strip landing strip at x 1433, faults, 4 nets
   flow: strip landing strip at x 1433, resets, 3 nets

The global-route stage, run again from this run's clock-tree database with the
extended report on two threads, wrote the same database byte for byte.

Stage paths and port wires
--------------------------

The read's stages for banks 0 and 3, the farthest from the lookup, and the
wire delay of each north interface's worst port, at the slow corner on the
final layout's extraction::

   flow: path bank 0 edge 1 to 2, slack 1.501 ns, wires 0.086 ns
   flow: path bank 0 edge 3 to 4, slack 1.215 ns, wires 0.002 ns
   flow: path bank 0 edge 4 to 5, slack 3.093 ns, wires 0.043 ns
   flow: path bank 3 edge 1 to 2, slack 1.911 ns, wires 0.053 ns
   flow: path bank 3 edge 3 to 4, slack 1.149 ns, wires 0.003 ns
   flow: path bank 3 edge 4 to 5, slack 3.184 ns, wires 0.047 ns
   flow: port wires ahb, worst ahb_hwdata[31], slack 4.398 ns, wires 0.015 ns
   flow: port wires control, worst sync_strobe, slack 2.532 ns, wires 0.003 ns
   flow: port wires response, worst cl_rsp_data[31], slack 2.602 ns, wires 0.001 ns
   flow: port wires fault, worst cl_fault[7], slack 2.776 ns, wires 0.001 ns

The 233 port registers stand under their pins. The floorplan check puts the
worst at 24.5 um for the lanes and faults, 41.4 um for the control loop and
111.4 um for AHB-Lite (``ahb_hreadyout`` from ``ahb_hsel``), against 60 and
250 um. In run dsl_master-3 the control-loop request and fault registers sat
between their pins and the spine.

How it got here
---------------

Three faults were found and fixed on this floorplan before the layout above.

- **Read-back select.** The sign-off's slack check gave +0.29 ns where the flow
  gave +0.85 ns, on ``u_fanout.read_partition[1]`` to
  ``u_fanout.channel_read_data[29]``. Its ``sg13g2_a22oi_1`` drove 150 fF at
  1.9 ns of slew, and the 1.12 times capacitance that sign-off takes at the
  slow corner cost it 0.55 ns. The top's nets are now buffered to half the
  slew limit, and setup is repaired to a margin of 0.4 ns (specification,
  Repair margins); the path has +1.44 ns in the flow.
- **Feed points.** The IR check stopped on feed points east of the die, left
  from the first trial's wider die. They now stand 1.2 um inside the core's
  east edge.
- **Wells.** DRC found 536 markers of NW.b1 (1.8 um of PWell between wells of
  different nets) along the north SRAM row: the first row above it began
  2.18 um from the SRAM's edge, and a cell's NWell reaches 0.39 um beyond its
  row. Rows are now cut 2.2 um above and below every macro.

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin of 0.4 ns only
     - Slew margin added
     - Rows cut 2.2 um (final)
   * - setup, slow, flow (ns)
     - +0.840
     - +0.723
     - +0.879
   * - setup, slow, sign-off (ns)
     - +0.295
     - +0.514
     - +0.412
   * - hold, slow / fast, flow (ns)
     - +0.326 / +0.107
     - +0.310 / +0.104
     - +0.279 / +0.110
   * - cell area (um2)
     - 448,266
     - 450,940
     - 459,412
   * - NW.b1 markers
     - not run
     - 536
     - 0
   * - router DRC
     - 0
     - 0
     - 0

Sign-off
--------

The whole sign-off of the final layout, on the partition's run of the same
commit, with ``--record``::

   PASS  slack        45 of 45 items passed, 475 s
   PASS  ir           2 of 2 items passed, 753 s
   PASS  lvs          11 of 11 items passed, 917 s
   PASS  drc          3 of 3 items passed, 1232 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... die_area_um2=4.7778e+06 ... power_mw=22.957 period_ns=6.666
     setup_slack_ns=0.41237 hold_slack_ns=0.11321 ... die_aspect=1.9795
   SIGNOFF PASS dsl_master: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check item
     - Figure
   * - setup, ``func``, slow corner
     - +0.412 ns, ``u_fanout.read_partition[0]`` to
       ``u_fanout.channel_read_data[28]``
   * - hold, ``func``, fast corner
     - +0.113 ns, ``u_landing2.g_entry[0].value[103]`` to
       ``g_entry[1].value[103]`` (scan input)
   * - hold, ``func``, slow corner
     - +0.334 ns, ``u_bank13.command_mask[5]`` to ``A_BM[5]``
   * - output setup, slow corner
     - +1.252 ns, ``enc_tx_en[5]``
   * - static IR drop, VDD and VSS
     - 0.22% (2.65 mV) and 0.23% (2.72 mV)
   * - ``clk_core`` port registers from the mean arrival, slow
     - 190 ps (at most 500), 151 registers
   * - mutants
     - 28 of 30 (17 of 20 control), survivors listed in tb/README.rst
   * - power on the workload
     - 22.96 mW, partitions at 3.41 mW each

The scan, reset, flat-timing and per-bank latency checks passed on this
layout: flat setup +0.462 ns at the slow corner (inside
``u_partition2``'s estimator) and hold +0.099 ns at the fast corner
(``cl_fault[6]``), and all 16 banks at 6 cycles. Not run: the kit's extra DRC
rules and density rules at the top, metal fill, and the stricter antenna deck
on the merged GDS.
