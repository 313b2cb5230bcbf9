Clock trunk, run 1
==================

The derivative's trunk from ``clk_core``'s pin to the four partitions' clock
pins and to the register taps of the lane columns and strips, designed in
``flow/dsl_master_compact/clock.tcl`` on one placement of the derivative
(run dsl_master_compact-1) and judged at the tree stage with ``make
clock-tree CLOCK_TREE_STAGE=cts`` (slow corner, the placement estimate),
then on the routed layout with the slow extraction. The aims: the
partitions' pins within 1.0 ns and at most 50 ps apart, sign-off's register
skew at most 0.35 ns, each kept spare leaf within 0.1 ns of the register mean
with both flops of its group joined, and the top's registers arriving with
the partitions' registers.

The trunk cells are ``sg13g2_buf_16``. Each stage costs 0.25 to 0.3 ns at
the slow corner, mostly in the cell: the estimate puts 0.44 ohm/um on every
signal layer, so a millimetre of trunk adds about 0.05 ns, and the pins'
arrival is set by the number of stages.

.. list-table:: Trunk variants at the tree stage
   :header-rows: 1

   * - Variant
     - Partitions' pins
     - Registers
     - Joined spare flops, worst
   * - A: one centre for partitions and taps, tree builder from the port
     - 1.049 to 1.053 ns
     - 2.386 to 2.729 ns, 343 ps
     - +0.146 ns
   * - B: the partitions' and registers' centres apart
     - 0.997 to 1.001 ns
     - 302 ps
     - -0.175 ns
   * - C: trees on the taps' and gates' nets alone (-clk_nets)
     - 0.828 to 0.829 ns
     - 1.275 to 3.191 ns, 1,916 ps
     - not measured
   * - D: partitions joined after the registers' tree, slew aim 140 ps
     - 0.917 to 0.918 ns
     - 2.009 to 2.452 ns, 443 ps
     - +0.194 ns
   * - D, slew aim 100 ps
     - 0.917 to 0.918 ns
     - 274 ps
     - -0.142 ns
   * - D, slew aim 120 ps
     - 0.917 to 0.918 ns
     - 344 ps
     - +0.191 ns
   * - D, the builder's own slew aim, skew bound 150 ps
     - 0.918 to 0.919 ns
     - 2.095 to 2.360 ns, 264 ps
     - -0.086 ns

In A and B the tree builder, run from the port, built its own branches
below the trunk's cells: a buffer under the root and a leaf buffer between
each pair buffer and its partitions, which cost 0.2 ns at the pins. In C it
built only the listed nets and left the gated branches unbalanced. In D the
partitions' clock pins are kept off the tree builder, as the SRAMs' are, and
their branch (a centre over the pins and one buffer per pair) joins the root
once the registers' tree stands; the tree builder balances the registers
through the clock gates below the twelve taps. Per tap the register means
lay within 114 ps of each other, so the spread is the gated branches' own.
A slew aim of 140 ps, as at the 2:1 top, drew 971 buffers and a 443 ps
spread; the builder's own aim (86 ps at the registers) drew 1,081 and
264 ps, and only it kept every joined spare flop within 0.1 ns. Variant D
with the builder's own aim was taken.

Routed, with the slow extraction (commit 50e2064):

::

   pins   0.800 to   0.804,     4 ps apart
   registers 4358,   1.811 to   2.155, mean   2.028, spread   344 ps
   joined flops at most -0.087 ns from their clock's register mean

Sign-off's clocks check on the same layout reads a register skew of
0.332 ns and a latency of 1.926 ns. The partitions' registers arrive at the
pin's 0.80 ns and their view's clock-tree path of 0.96 to 1.29 ns, so at
1.76 to 2.09 ns, with the top's registers at 1.81 to 2.16 ns.

The same measurement on release 1.4's 2:1 top: pins 1.123 to 1.232 ns
(109 ps apart), registers 2.127 to 2.766 ns (640 ps; sign-off reads
0.567 ns), joined spare flops up to 0.195 ns early.

Two faults were found on the way. The trunk's nets first carried their cells'
names, and sign-off's extraction left every such net open (parasitics failed
on the 19 trunk nets and the SRAM copy of a tap); the nets are now named
``clknet_trunk_*`` and ``clknet_tap_*``. A rule of twice the width and
spacing on Metal4 and Metal5 was tried off and on: without it the pins
arrived at 0.841 to 0.846 ns, with it at 0.800 to 0.804 ns, and sign-off's
parasitics, routing and clocks checks pass either way, so it stays.
