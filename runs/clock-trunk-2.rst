Clock trunk, run 2
==================

The 256x64 derivative's trunk from ``clk_core``'s pin, designed in
``flow/dsl_master_x64/clock.tcl`` from the compact derivative's (run
clock-trunk-1) with its places found by query for the two pair columns. The
aims: the partitions' clock pins within 1.0 ns at the slow corner and at most
50 ps apart, sign-off's register skew at most 0.35 ns, each kept spare leaf
within 0.1 ns of the register mean with both flops of its group joined, and
clock power no more than the compact derivative's 3.41 mW.

Why the compact derivative's tree draws more
--------------------------------------------

Sign-off's power run of the compact derivative (3.412 mW in the clock group)
was split by instance and by where each buffer of the tree stands, against the
2:1 top's (2.840 mW):

.. list-table::
   :header-rows: 1

   * - Part of the clock network
     - 2:1 top
     - Compact derivative
   * - trunk, ``sg13g2_buf_16``
     -
     - 20 cells, 1.038 mW (0.444 internal)
   * - buffers that always switch (below the taps, above any gate)
     - 162, 2.625 mW
     - 203, 2.075 mW
   * - buffers behind clock gates
     - 803, 0.057 mW
     - 900, 0.061 mW
   * - clock gates
     - 70, 0.158 mW
     - 70, 0.159 mW

The gated branches cost almost nothing on the workload. The difference is the
trunk: a ``sg13g2_buf_16`` takes about 22 uW of internal power at 150 MHz
whatever it drives, and several taps drove only three gates and one buffer.
Below the taps, 87 of the 203 buffers that always switch drive one load. The
registers behind a gate arrive up to 1.1 ns after it, so an ungated register
on a tap with gates waited for them behind a chain of buffers of its own.

The derivative's trunk
----------------------

A root at the port drives the registers' hub in the spine above the landing
buffers' regions, which drives the columns' hub (in the spine at the columns'
middle height) and the north strip's hub. Clock gates join their nearest hub.
Registers join a tap at their nearest spare group of ``clk_core``, made when
its first register comes (14 of 16 groups got one), so one chain in front of
a tap delays all its registers, and every group's kept leaf hangs off a tap.
After the tree, each tap takes the buffer size (``sg13g2_buf_2`` to
``sg13g2_buf_16``) that brings its registers' mean nearest the mean of all
the top's registers. The partitions' centre and pair buffers join the root
after the registers' tree, as in the compact derivative.

Each SRAM's clock pin joins its pair's command gate clock through a
``sg13g2_buf_8`` of its own. Joined to the gate's net itself, as the 2:1 top's
script does, the SRAM's wire slowed a ``sg13g2_buf_2`` leaf that the tree
builder had sized without it, and two pairs' gated registers came 0.5 ns late
(registers 2.188 to 2.976 ns at the tree stage, ``u_pair4.u_command_gate``
1.31 ns deep).

Variants on one placement
-------------------------

All on the floorplan and placement of commit 472c5d9, four threads, the
flow through the final stage. Arrivals are ``make clock-tree`` at the slow
corner (routed with the slow extraction; joined flops on the placement
estimate); power is the router's estimate of the clock group on the final
database with the workload's activity (``scripts/power_estimate.tcl``),
which read 3.57 mW for the compact derivative's final database against
sign-off's 3.41 mW.

.. list-table::
   :header-rows: 1

   * - Trunk
     - Tree buffers
     - Pins (ns)
     - Registers, routed (ns)
     - Joined flops, worst
     - Clock estimate
   * - compact's, over the 256x64's columns
     - 973
     - 0.775 to 0.790
     - 1.878 to 2.277, 399 ps
     - +0.215 ns
     - 3.28 mW
   * - gates on hubs, registers on eight taps, taps sized (473b0a0)
     - 1,048
     - 0.762 to 0.767
     - 2.269 to 2.600, 330 ps
     - +0.377 ns
     - 3.26 mW
   * - taps at the spare groups
     - 911
     - 0.793 to 0.820
     - 1.924 to 2.704, 780 ps
     - +0.095 ns
     - 2.68 mW
   * - and each SRAM on a buffer of its own (5f601ae)
     - 911
     - 0.789 to 0.820
     - 1.925 to 2.303, 378 ps
     - +0.095 ns
     - 2.80 mW

Sign-off's parasitics, clocks and power checks on the layouts of the first,
second and fourth rows built with eight threads (runs dsl_master_x64-1 to -3;
build/signoff-x64-layout-3,
signoff-x64-clock-1 and signoff-x64-clock-2; the flow's figures equal those of
the four-thread runs):

.. list-table::
   :header-rows: 1

   * - Trunk
     - Clock power
     - Register skew
     - Latency
     - Power on the workload
   * - compact's
     - 3.114 mW
     - 0.393 ns
     - 1.999 ns
     - 14.029 mW
   * - 473b0a0
     - 3.157 mW
     - 0.293 ns
     - 2.297 ns
     - 14.051 mW
   * - 5f601ae
     - 2.760 mW
     - 0.373 ns
     - 2.010 ns
     - 13.655 mW

::

   PASS  parasitics   3 of 3 items passed, 292 s
   PASS  clocks       16 of 16 items passed, 371 s
   figures: power_mw=13.655

The trunk of 473b0a0 balanced the registers better but put them 0.3 ns later,
and the extra chains ate its saving. With 5f601ae the buffers that always
switch fall from 171 (compact's trunk) and 190 (473b0a0) to 115, and the
registers arrive at 2.11 ns on the mean, with the partitions' registers
(0.79 ns at the pins and 0.96 to 1.29 ns inside).

Tried on top of 5f601ae and not kept, on the same placement (tree stage:
spread of the estimate, 254 ps for 5f601ae; routed: ``make clock-tree``, 378
ps for 5f601ae):

.. list-table::
   :header-rows: 1

   * - Change
     - Registers apart
     - Else
   * - skew bound 0.10 ns
     - 400 ps routed
     - registers 0.41 ns later
   * - every clock net held to Metal3 to Metal5
     - 387 ps routed
     -
   * - the 473b0a0 trunk with the SRAM buffers
     - 349 ps routed
     - joined flop 0.38 ns late
   * - the tree builder's buffers in front of the gates sized as the taps
     - 275 ps
     - estimate +0.11 mW
   * - clusters of at most 6 sinks
     - 327 ps
     -
   * - slew aim 70 ps
     - 257 ps
     - estimate +0.23 mW
   * - cluster diameter 40 or 80 um
     - 845 or 314 ps
     -

On the placement of the floorplan before commit e1ddfb9, a slew aim of 140 ps saved
0.46 mW in the estimate but left the registers 524 ps apart and a joined flop
0.26 ns early, and the trunk without the wider rule routed 409 ps apart
against 373 ps with it. The registers' spread is the tree builder's: behind
single gates they lie up to 0.18 ns apart (``u_select.u_selected_gate``), and
from the estimate to the routed layout the gated subtrees move 0.21 ns
earlier with a deviation of 37 ps.

Not checked here
----------------

The register skew of 5f601ae, 0.373 ns, misses the aim of 0.35 ns, which
473b0a0 met at 0.293 ns with 0.40 mW more clock power and a joined spare flop
0.38 ns late. Hold, setup and the rest of sign-off are the layout's runs.
