dsl_master, run 12
==================

The top of release 1.2, at commit 0a1c960 on eight threads (``make
dsl_master-final dsl_master-spef``), around the partition of run
dsl_partition-7. It is revision 2's RTL with the eight revision cells, on
release 1.0's floorplan, pins and grid, with 17 spare groups, the repair
round after routing on the corners' extraction and the margins of run
timing-correlation-1.

Floorplan
---------

The first build of this release came out 3.78 um taller than release 1.0's
die. The bank channel is sized from the nets that leave a lane's cells, and
revision 2's synthesis gives 366 where release 1.0's gave 353, which the
channel's rule of 1.25 times the usable tracks rounds up by one row. The
floorplan now keeps the released channel while its nets fit its usable
tracks, so the outline stays as released::

   floorplan: bank channel held at the released 204.12 um, 366 nets on 450 usable tracks
   floorplan: die 3075.36 x 1553.58 um, 1.98:1, 4.778 mm2

Spare and revision cells
------------------------

::

   flow: revision row of 16 ties at 1508.64 1466.64, 8 loads
   flow: spare group bridge, 14 cells and 5 ties at 138.59 1479.77 on clk_fabric
   flow: spare group spine0, 16 cells and 5 ties at 804.96 1223.63 on clk_core
   flow: spares 254 cells and 85 ties in 17 groups
   PASS  spare_clocks   ungated: 32 spare flops on clk_core, 2 spare flops on clk_fabric, through at most 0 buffers
   PASS  spare_reach    15098 logic cells, the farthest output5817 581.3 um from group spine3, reported without a limit at this level
   PASS  revision       16 of 16 revision ties, bits 7:0 read 0x02, wants 0x02

Each revision bit's net is routed on Metal1 and Metal2 alone, from its tie
to the gate of the read select that reads it. The farthest logic cell from a
group is the output buffer of ``cl_fault[7]``, on the north edge east of the
north strip. The scan chains hold
1,453, 1,454, 1,450 and 99 flops, as in release 1.0, with the 34 spare flops
in none.

Results
-------

.. list-table:: Against release 1.0's top (run dsl_master-5) and release 1.1's ECO (run dsl_master_count_clear-1)
   :header-rows: 1

   * - Figure
     - Run 5
     - ECO
     - Run 12
   * - flow setup, slow corner, final (report)
     - +0.879 ns
     - +0.628 ns
     - +0.608 ns
   * - sign-off setup, slow corner
     - +0.412 ns
     - +0.352 ns
     - +0.667 ns
   * - sign-off hold, fast corner
     - +0.113 ns
     - +0.113 ns
     - +0.102 ns
   * - cell area
     - 459,412 um2
     - 460,986 um2
     - 457,818 um2
   * - power on the workload, partitions included
     - 22.96 mW
     - 22.94 mW
     - 24.48 mW
   * - landing strip at the spine, global route
     - 848 nets on 1,282 tracks
     -
     - 958 nets on 1,282 tracks
   * - router DRC
     - 0
     - 0
     - 0

The flow's final figure no longer reads above sign-off's: its session in
``func`` gives +0.675 ns against sign-off's +0.667 ns, and every judged worst
slack of both modes and corners lies within 15 ps (``make timing-compare``).
The repair round after routing routed 3,262 nets again. Global routing ends
with 9 tracks over the adjusted capacity on 9 edges and no edge short of
tracks. The congestion report places the edges beside each bank column
(x 439 and 2,671 um) and at the spine's mouth in the landing strip (x 1,548
to 1,663 um, y 705 to 914 um), each one track over. None lies along the held
bank channel. The landing strip carries 958 nets at the spine, 75% of its tracks,
where release 1.0 had 848 (66%). Of the rise in power, 0.98 mW is the four
partitions (3.65 mW each, against 3.41) and 0.56 mW the top's own cells, of
which the clock tree before its gates is 0.40 mW and the spare flops' clock
pins 0.22 mW (run power-split-1).

Sign-off (not the release bars, figures recorded, drc left to run
drc-extra-1) passed 29 checks. The structure, equiv, rtl, crossings and power
checks pass with the spares in and no entry for them. The layout's picture is
``runs/dsl_master-12-place.png``.
