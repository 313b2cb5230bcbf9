dsl_master, run 4
=================

The first layouts of the floorplan split by return lane (specification,
Floorplan), from the RTL of the freeze on the partition of run 2, on four
threads, from commit f1c5aa1 with the trials below. Lanes 0 and 3 stand in bank
columns beside the partition row and lanes 1 and 2 in a north block around
the spine. Each trial was judged at global route, and two of them were routed.
The run decided how the column gap is counted, where the landing buffers sit,
and how the port registers are held at their pins.

Column gap
----------

The first trial counted every net at the boundary of a lane's cells (its four
banks and its select): 354 beside the top SRAM, and a gap of 153.12 um at 70%
of the router's tracks. The die came out at 3,194.88 x 1,553.58 um, 2.06:1
and 4.96 mm2, 0.7% under the area goal. The global route then carried far
fewer nets than counted::

   flow: gap column west at y 646, 153.12 um, 224 nets on 558 tracks (40%)
   flow: gap column east at y 646, 153.12 um, 215 nets on 558 tracks (39%)
   flow: gap column west at y 418, 153.12 um, 122 nets on 558 tracks (22%)

The cause is synthesis. It merges each bank's input selects (the row, the
partition's write word and the bridge's word and mask) into the logic in front
of them, so a bank's boundary has more nets than the RTL has wires, and the
placer keeps that logic beside the banks. The count now takes, for each lane,
the registers outside it that feed its cells and the nets its cells drive out:
216 wires beside the top SRAM and 178 beside the lower pair, a gap of
93.60 um. The global route filled it to 67% and 61%, and the die came to
3,075.84 x 1,553.58 um.

Landing strip
-------------

Without a region the placer put all four landing buffers over the middle two
partitions, and global routing was tightest (112% of what detailed routing can
fill) over partition 2's north pins. Regions over each partition at 55% made
it worse: the heads of the outer buffers pass through the inner ones on Metal3
and Metal5, and ten gcell edges stayed over. At 40% the edges cleared, and
setup at global route rose from +0.386 to +0.737 ns.

Port registers
--------------

Regions under each interface's pins, 20 um beyond them, held the port
registers but not beside their own pins: the lookup pulled the request
registers to the east end of theirs. The floorplan check measured them::

   FAIL  port_registers ... control u_lanes.cl_rsp_valid$_DFF_PP0_ 91.6 um from
         cl_rsp_valid (limit 60) ... u_north.u_lookup.request_axis\[2\]$_DFF_P_
         87.6 um from cl_req_axis[2]

They are now placed under their pins before global placement and kept there
(run dsl_master-5).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4, first trial
     - Run 4, registers counted
   * - die (um)
     - 3721.92 x 1564.92
     - 3194.88 x 1553.58
     - 3075.84 x 1553.58
   * - aspect, area
     - 2.38:1, 5.82 mm2
     - 2.06:1, 4.96 mm2
     - 1.98:1, 4.78 mm2
   * - column gap (um)
     -
     - 153.12
     - 93.60
   * - global route, overflow
     - 0
     - 0 (2 edges over the adjusted capacity)
     - 0 (3 edges over the adjusted capacity)
   * - setup, slow, flow (ns)
     - +0.778
     - +0.492
     - +0.552
   * - hold, slow / fast, flow (ns)
     - +0.332 / +0.113
     - +0.329 / +0.101
     - +0.319 / +0.116
   * - router DRC
     - 0
     - 0
     - 0
   * - setup, sign-off slack check (ns)
     - +0.756
     - not run
     - -0.082

The sign-off's slack check on the last layout failed on the register bus
read-back select::

   fail setup/func/slow_1p08V_125C: -0.081703 ns (at least 0),
        u_fanout.read_partition[1]$_DFF_P_/Q to u_fanout.channel_read_data[31]$_DFF_P_/D

Its ``sg13g2_a22oi_1`` drives a long wire at 1.8 ns of slew, and sign-off's
1.12 times the capacitance at the slow corner costs such a path far more than
the flow sees. Run dsl_master-5 buffers those nets and repairs to a margin.
The review of the specification's Floorplan section (review table, F1 to F5)
also ran on this layout. Not run: the whole sign-off, the scan, reset and
flat-timing checks.
