Compact derivative, run 1
=========================

The first layout of ``dsl_master_compact``, the derivative top in a slot of
at most 2,350 x 1,850 um, at commit 50e2064 with eight threads. It lays out
the 2:1 top's netlist around release 1.4's partition (final DEF sha256
d00d9114da60...). The floorplan script derives every size from the netlist
by the 2:1 top's rules, and global routing was then held against the
derivation before the design was routed in detail.

.. image:: dsl_master_compact-1-place.png

Derivation
----------

Lines of the floorplan stage's log:

::

   floorplan: column gap held at the released 93.60 um (97.92 um by the rule), 226 wires on 238 tracks
   floorplan: pair channel 109.62 um, column 700.90 um tall
   floorplan: spine 210.24 um for 257 wires, at least 152.16 um for lanes 1 and 2's pins
   floorplan: landing strip 291.06 um for 686 nets and 128037 um2, north strip 113.40 um for 233 nets
     (west 233, east 126) and 23848 um2 with 48 response registers under the region
   floorplan: die 2308.80 x 1825.74 um, 1.26:1, 4.215 mm2

The die lies 41.2 um inside the slot's width and 24.3 um inside its height.
The north strip came out one row taller than the plan's 109.62 um: the
lookup's region needs 105.84 um at 55% for its 20,800 um2 and the 3,048 um2
of the 48 response registers of lanes 1 and 2 whose pins lie over it, and
the two rows above the region for the port buffers and the tree make
113.40 um.

Placement and global route
--------------------------

Placement: setup +0.423 ns at the slow corner, 19.8% of the core. Global
route ended with no overflow on any layer (Metal2 15.6%, Metal3 22.2%,
Metal4 18.6%, Metal5 21.9% of the resources), setup +0.446 ns and hold
+0.101 ns. Its densest spot, 116% of what detailed routing can fill, lies
at (1,166, 749) um over the channel between partitions 1 and 2 where the
write ports of the middle partitions climb into the landing strip; 1.6% of
the die is above 100%. Detailed routing then finished with no violation.

.. list-table:: Global route against the derivation
   :header-rows: 1

   * - Opening
     - Derived
     - Global route, fullest cut
     - Tracks
   * - lane gaps, 93.60 um
     - 226 wires beside a column's top SRAM (lane 0)
     - 189 nets (lane 0, beside the lower pair's upper SRAM)
     - 341 (55%)
   * - spine, 210.24 um
     - 257 wires (1.7 times the partitions' crossing pins)
     - 169 nets beside the top SRAMs
     - 767 (22%)
   * - landing strip, 291.06 um
     - 686 nets west of the write select
     - 854 at lane 1's gap, 978 at the spine
     - 1,292 (66%, 76%)
   * - north strip, 113.40 um
     - 233 nets west of the spine, 126 east
     - 208 at lane 1's gap, 190 at lane 2's
     - 509 (41%, 37%)

The gaps and the north strip carry fewer nets than derived. The landing
strip carries more: the 2:1 top's rule counts lane 0's write nets alone,
while at the derivative lanes 0 and 1 both take their writes west of the
select, so 854 nets pass lane 1's gap against 686 counted. The strip was
sized by that count (686 / 2.38 per um is 288 um; its cells need 124 um),
and the nets use 66% of its tracks. The spine is twice what its wires need
and is held at the released width, which the north pins also need down to
152.16 um (R29).

Not run here: sign-off, which the release run makes.
