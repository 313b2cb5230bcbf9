dsl_partition, run 7
====================

The partition of release 1.2, at commit 0a1c960 on eight threads
(``make dsl_partition-final dsl_partition-views dsl_partition-spef``). It is
revision 2's RTL on the floorplan, pins and grid of release 1.0, with twelve
spare groups, the repair round after routing on the corners' extraction and
the margins of run timing-correlation-1.

Placement puts the groups at the middle of each cell of a 3 x 4 grid over the
core, after the scan stitch and before repair and the tree. Every spare and
tie is still in place, with its cell unchanged, in the final layout, and no
spare flop is in a chain (chains of 607, 608, 607 and 607 flops, as before)::

   flow: spares 168 cells and 60 ties in 12 groups
   PASS  spare_reach    10254 logic cells, the farthest _08752_ 107.8 um from group g3, limit 120 um and 5 um for the legalizer's moves
   PASS  spare_clocks   ungated: 24 spare flops on clk_core, through at most 0 buffers

.. list-table:: Against release 1.0's partition (run dsl_partition-2)
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 7
   * - utilization at the floorplan, after placement, final
     - 67.6%, 71.0%, 73.7%
     - 67.6%, 72.1%, 77.0%
   * - flow setup, slow corner, after the tree, global route, final
     - +0.499, +0.428, +0.510 ns
     - +0.480, +0.495, +0.636 ns
   * - sign-off setup, slow corner
     - +0.508 ns
     - +0.750 ns
   * - sign-off hold, fast corner
     - +0.047 ns
     - +0.093 ns
   * - power on the workload
     - 3.41 mW
     - 3.65 mW
   * - global route, tracks over the adjusted capacity; router DRC
     - 15 tracks on 15 edges; 0
     - 6 tracks on 6 edges; 0

The flow's stage figures time ``scan_en`` free, as its repair does. The
final stage's own session in ``func`` reads +0.735 ns. The repair round after
routing routed 88 nets again. The higher final
utilization comes from the spares (3,571 um2) and from repair to the new
setup margin of 0.3 ns and to 10% below the slew and capacitance limits. The
flow's final timing lies within 15 ps of sign-off's at every judged mode and
corner (``make timing-compare``). Power rises by 0.25 mW: 0.16 mW in the
spare flops' clock pins and 0.08 mW in the clock tree, whose branches to the
spare flops draw 0.22 mW (run power-split-1).

Sign-off (not the release bars, figures recorded) gave SIGNOFF PASS with 28
checks. The structure, equiv, rtl, crossings and power checks pass with the
spares in and no entry for them. The layout's picture is
``runs/dsl_partition-7-place.png``.
