dsl_master, run 1
=================

The first run of the top from its synthesized netlist (commit 6216c58, 10,203
cells of which 4,328 flops and 60 clock gates) to a detailed-routed database,
at 150 MHz at the slow corner with 5% OCV, the fast corner loaded for hold
repair, and scan flops stitched into four chains. The partitions are read from
their abstract of 469.44 um by 703.08 um and their slow and fast timing views,
about a third of the planned size, so the die follows the memory band and
comes out 2.7:1 rather than 2:1.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Derived from
   * - die
     - 3696.00 x 1368.36
     - memory band plus 28.8 um each side, bands plus 7.56 um top and bottom
   * - partition row
     - 1997.76 wide, 703.08 tall
     - four abstracts, channels of 39.84
   * - landing strip
     - 181.44
     - 428 wires west of the spine at 2.38 wires per um
   * - south SRAM row
     - 118.78
     - eight SRAMs placed MX
   * - bank channel
     - 196.56
     - 424 wires at 2.38 wires per um, two pin keep-outs of 7.56
   * - north SRAM row
     - 118.78
     - eight SRAMs placed R0
   * - north strip
     - 30.24
     - 44,939 um2 at 55%, at least eight rows
   * - spine
     - 210.24
     - 257 wires from the partition's pins, times 1.7, at 2.08 wires per um
   * - lane and pair gaps
     - 15.84
     - one lane's 32 return wires at 2.08 wires per um

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Overflow
     - Cell area (um2)
     - Time (s)
   * - placed
     - +0.489
     - -0.247
     -
     - 372,112
     - 16
   * - clock tree
     - +0.596
     - +0.100
     -
     - 399,159
     - 17
   * - global route
     - +0.447
     - +0.100
     - 6
     - 401,220
     - 7
   * - detailed route, extracted
     - -0.065
     - +0.067
     -
     - 401,650
     - 18

Synthesis takes 21 s. The router ends with no violations and check_antennas
with none, after 17 diodes. At the slow corner after the tree the SRAM clock
pins arrive 0.63 to 0.70 ns ahead of their bank's registers, the SRAM read
path has +0.66 ns and the SRAM inputs have +0.26 ns of hold at the slow corner
and +0.10 ns at the fast corner::

  u_bank9.read_data[11]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.337    7.678    0.658 (MET)
  u_bank12.u_sram.u_sram/A_DIN[3] (RM_IHPSG13_1P_256x32_c2_bm_bist)    2.481    2.743    0.262 (MET)
  u_bank7.u_sram.u_sram/A_DIN[5] (RM_IHPSG13_1P_256x32_c2_bm_bist)    1.219    1.318    0.099 (MET)

Decisions
---------

**Bands sized by area.** With the landing strip and bank channel sized for
their cells alone (79 and 106 um), global routing overflowed on 59,878 tracks,
up to 370% near the spine. Both bands carry the buses that converge on the
spine, about 430 wires on each side, and were a third of the height those need.
The bands are now sized for the larger of their cells and their wires.

**Narrow gaps.** 438 nets crossed the south row after placement against 257
counted from the partition's pins, the rest being the clock tree, scan chains,
reset and scan-enable trees and repair buffers. Many took the 4.8 um gaps
between lane blocks and the 14.4 um west margin. The gaps between lane blocks
now match the lane gaps, the spine takes 1.7 times the counted wires, the west
margin is 28.8 um, and Metal2 to Metal5 keep more of their tracks for global
routing.

**Fences and closed gaps, tried and dropped.** Regions holding each band's
registers left the unnamed logic no room inside the bands, and setup fell to
-3.35 ns. Closing the south row's gaps other than the spine to Metal2 and
Metal4 drove the detours into the landing strip (2,275 tracks of overflow).

**Grid at the SRAM edges.** The router reported 72 TopMetal1 spacing
violations where the core grid's stripes stopped 1.55 um from the SRAMs' own
stripes. The SRAM grid now keeps the core grid 2 um away.

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow before
     - Overflow after
   * - bands sized for their wires, Metal2 and Metal3 adjustments 0.5 and 0.3
     - 59,878
     - 1,488
   * - west margin of 28.8 um, Metal2 adjustment 0.3
     - 1,488
     - 77 placed, 1,604 after the tree
   * - pair gaps as wide as lane gaps
     - 1,604
     - 652
   * - spine for 1.7 times the counted wires
     - 652
     - 302
   * - adjustments 0.2, 0.1, 0.05 and 0.05 on Metal2 to Metal5
     - 302
     - 4
   * - SRAM grid halo of 2 um (router violations)
     - 72
     - 0

The last change moved the placement a little, and the run ends with 6 tracks
of overflow in the bank channel.

Paths for the RTL
-----------------

The routed miss is the bridge's read word, from
``u_north.u_bridge_core.access_addr`` through the 16-to-1 select of
``xbar_lanes`` (``bridge_data = bank_data[bridge_bank]``) to
``u_north.u_bridge_core.result``: 2.16 ns of logic and 3.22 ns of wire over
1,259 um. The same select gathers all 512 read-data bits into one place, which
is most of the bank channel's horizontal load. Taking the bridge's word from
the lane selects in the north strip, or registering it in the bank channel,
would remove both. The tightest placed paths are the 32-bit counters
``u_north.sync_count`` and ``u_north.time_count`` (+0.45 to +0.55 ns), each a
25-gate carry chain.

Not checked
-----------

No sign-off run was made but ``--early``, on a copy of the configuration whose
typical partition view was the slow one, since the partition has no typical
view yet. Its exceptions and constrained checks passed. Its sdc check failed
on every port that no ``[[timing.port]]`` entry covers (scan ports, clocks,
resets, ``enc_rx``, test controls, and every port in shift). The placer put
most of ``u_north`` and ``u_bridge_fabric`` in the bank channel, so the north
strip stays mostly empty. IR drop, power, DRC and LVS were not run.
