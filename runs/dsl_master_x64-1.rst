256x64 derivative, run 1
========================

The first layout of ``dsl_master_x64``, the derivative with eight 256x64
SRAMs in a slot of at most 2,200 x 1,850 um, at commit a51bc80 with eight
threads, around release 1.4's partition (final DEF sha256 d00d9114da60...).
``flow/dsl_master_x64/floorplan.tcl`` derives every size from the netlist by
query, and global routing was held against the derivation before the design
was routed in detail. The clock trunk at this run is the compact
derivative's, run over the 256x64's macros; the spare groups are those of
``flow/dsl_master_x64/spares.tcl`` at 1f3dad4.

.. image:: dsl_master_x64-1-place.png

The picture was drawn from ``2_place.def`` by
``flow/dsl_master_x64/picture.py``.

Derivation
----------

Lines of the floorplan stage's log:

::

   floorplan: RM_IHPSG13_1P_256x64_c2_bm_bist hold at A_DIN and A_BM, slow corner, 0.76 to 1.11 ns
   floorplan: RM_IHPSG13_1P_256x64_c2_bm_bist hold at A_DIN and A_BM, fast corner, 0.27 to 0.43 ns
   floorplan: RM_IHPSG13_1P_256x32_c2_bm_bist hold at A_DIN and A_BM, slow corner, 0.67 to 0.96 ns
   floorplan: RM_IHPSG13_1P_256x32_c2_bm_bist hold at A_DIN and A_BM, fast corner, 0.24 to 0.38 ns
   floorplan: hold delay, 0.76 ns needed, sg13g2_dlygate4sd3_1 at least 0.538 ns slow, 1.5 cells (24.5 um2) an input
   floorplan: lane 0 gap 100.80 um, 233 wires beside the top SRAM, 176 beside the lower pair, 367 tracks
   floorplan: lane 1 gap 100.32 um, 232 wires beside the top SRAM, 177 beside the lower pair, 365 tracks
   floorplan: lane 2 gap 104.16 um, 241 wires beside the top SRAM, 173 beside the lower pair, 379 tracks
   floorplan: lane 3 gap 101.76 um, 235 wires beside the top SRAM, 172 beside the lower pair, 370 tracks
   floorplan: column 0 pair channel 1, 866 cells, 40501 um2 with 6760 um2 of hold cells, 94.50 um of rows
   floorplan: pair channel 109.62 um, column 700.90 um tall
   floorplan: spine 143.52 um, 257 crossing wires need 111.36 um, lanes 1 and 2's pins 143.52 um
   floorplan: lane 0 pins 314.88 to 552.96 um, middle 433.92 um, 354.72 um from its gap's middle
   floorplan: lane 1 pins 845.28 to 1083.36 um, middle 964.32 um, 0.08 um from its gap's middle
   floorplan: lane 2 pins 1091.52 to 1329.60 um, middle 1210.56 um, 0.40 um from its gap's middle
   floorplan: lane 3 pins 1841.28 to 2079.36 um, middle 1960.32 um, -137.44 um from its gap's middle
   floorplan: landing strip 291.06 um for 686 nets and 128037 um2
   floorplan: north strip 98.28 um for 231 nets (west 231, east 121), region 503.04 x 90.72 um
     for 25073 um2 of 923 cells with 64 response registers under it
   floorplan: die 2177.76 x 1810.62 um, 1.20:1, 3.943 mm2
   floorplan: die 2177.76 = 57.60 + 100.80 + 100.32 + 104.48 + 102.08 + 2 x 784.48 + 143.52 um wide
   floorplan: die 1810.62 = 7.56 + 703.08 + 291.06 + 703.08 + 98.28 + 7.56 um tall

Each gap is sized by the released rule (70% of its Metal2 and Metal4 tracks
with a tenth more) from its own lane's count, and comes out 100.32 to
104.16 um; the east column then starts on the site grid, so lane 2's gap is
104.48 um and lane 3's 102.08 um in the die. The spine's 257 crossing wires
need 111.36 um, but lanes 1 and 2 of ``cl_rsp_data`` centred over their gaps
need their middles 245.76 um apart, which sets it at 143.52 um. The
lookup's region is sized from its own cells at 55% in the wire-set strip
less its top two rows, 503.04 um wide, not at twice the spine (R31). The
pair channels hold both lanes' registers of two pairs with 1.5 delay cells
for each register-driven SRAM input, and come out at the compact
derivative's 109.62 um, because a pair has one command row where two banks
had two. The die lies 22.2 um inside the slot's width and 39.4 um inside its
height; it is 7.8 um wider than the plan's estimate, since the gaps by the
rule are wider than the released 93.60 um, and 30.2 um lower, since the
channels and the north strip come out smaller.

Placement and global route
--------------------------

Placement: setup +0.450 ns at the slow corner, 21.5% of the core. Global
route: Metal2 16.4%, Metal3 22.4%, Metal4 19.2%, Metal5 22.2% of the
resources, setup +0.506 ns, hold +0.293 ns slow and +0.100 ns fast. One
Metal3 gcell edge at (907, 1469) um, where lane 1's nets turn from its gap
into its select at the east end of the west column's upper channel, takes
one track over its adjusted capacity with free tracks left (18 of 18 in the
congestion report); no edge is short of tracks. The densest spot, 117% of
what detailed routing can fill, lies at (1,094, 720) um over the channel
between partitions 1 and 2, as at the compact derivative; 1.0% of the die
is above 100%.

.. list-table:: Global route against the derivation
   :header-rows: 1

   * - Opening
     - Derived
     - Global route, fullest cut
     - Tracks
   * - lane 0 gap, 100.80 um
     - 233 wires
     - 143 nets beside quads 1 and 2
     - 368 (39%)
   * - lane 1 gap, 100.32 um
     - 232 wires
     - 233 nets beside quad 2
     - 366 (64%)
   * - lane 2 gap, 104.48 um
     - 241 wires
     - 163 nets beside quad 1
     - 381 (43%)
   * - lane 3 gap, 102.08 um
     - 235 wires
     - 138 nets beside quad 1
     - 372 (37%)
   * - spine, 143.52 um
     - 257 wires
     - 169 nets beside the top SRAMs
     - 523 (32%)
   * - landing strip, 291.06 um
     - 686 nets west of the write select
     - 641 at lane 1's gap, 829 at the spine, 680 at lane 2's gap
     - 1,292 (50%, 64%, 53%)
   * - north strip, 98.28 um
     - 231 nets west of the spine, 121 east
     - 218 at lane 1's gap, 190 at the spine, 178 at lane 2's gap
     - 443 (49%, 43%, 40%)

Lane 1's gap carries its derived count. The outer gaps carry 60% of theirs,
because the writes and commands of lanes 0 and 3 come from the middle of
the top and reach their columns through the inner gaps and along the
channels, so they could be narrower than the rule gives. The fullest cuts
lie beside quads 1 and 2, not beside the top SRAM. Some of the lookup's
shared logic was placed in the spine and the inner gaps beside the top
SRAMs, whose soft blockages let it in; the spine still uses 32% of its
tracks there.

Routing and sign-off figures
----------------------------

Detailed routing finished with no violation and no antenna violation. The
routed repair of the final stage routed 3,188 nets again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - place
     - +0.450
     - -0.727
     - -0.304
   * - cts
     - +0.652
     - +0.263
     - +0.100
   * - groute
     - +0.506
     - +0.293
     - +0.100
   * - route
     - +0.676
     - +0.163
     - +0.044
   * - final
     - +0.676
     - +0.294
     - +0.108

The final stage's endpoint reports give setup +0.676 ns and hold +0.087 ns
(fast) in the functional mode. Sign-off's slack, electrical, power, IR,
placement, macros, grid, routing, antenna and clocks checks passed on this
layout (run signoff-x64-layout-3): setup +0.673 ns, hold +0.109 ns,
14.029 mW on the workload, static drop 0.14% (1.62 mV) on VDD and 0.15%
(1.75 mV) on VSS. The flow's setup is 3 ps from sign-off's and its hold
22 ps. The final netlist holds 836 delay cells, 106 to 264 in each pair
channel against the 414 that the derivation allows for. Four scan chains
stand at the top (100, 1,424, 1,425 and 1,421 flops), and the floorplan
gate passes every item on the placed derivative.

Earlier tries on the way to a51bc80: with the last north pin at the core's
edge the register under ``cl_fault[7]`` fell outside the rows and placement
stopped; the east column stood 0.16 um off the site grid and the partition
row 0.64 um off the columns' middle. 418464f, e1ddfb9 and a51bc80 mend these.

Not run here: the remaining sign-off checks (DRC, LVS, function, logic,
goals), which the release run makes, and the derivative's own clock trunk.
