Register gating, run 1
======================

Release 1.2's flow on revision 3's sources drew 3.653 mW in each partition
and 9.967 mW in the top's own cells and SRAMs on the workload, 24.58 mW in
all. Sign-off's instance table showed where the registers' 1.933 and 4.209 mW
went: in each partition 208 flops with an enable and 89 without drew 1.73 mW
between them, 5.7 to 6.7 uW each, while the 2,132 flops behind clock gates
drew 42 uW. An enable had been built as a multiplexer in front of the flop,
so the flop's clock ran in every cycle. At the top, 256 flops of the response
data and the bridge's lane words drew 1.55 mW while they reloaded in every
cycle.

Each group whose data changes in few cycles was put behind a clock gate in
the RTL, opened only in the cycles in which its value can change (the
specification's Power, Registers). The sources are commits ef158c5 to
7e145e4; the layouts were built with release 1.2's flow settings, four
threads, and each level's power was measured by ``signoff run ... --only
power`` in a folder of its own.

.. list-table:: Power on the workload (mW)
   :header-rows: 1

   * - Level
     - Group
     - Before
     - After
   * - partition
     - clock network
     - 1.595
     - 1.516
   * - partition
     - registers
     - 1.933
     - 0.975
   * - partition
     - combinational
     - 0.125
     - 0.133
   * - partition
     - total
     - 3.653
     - 2.625
   * - top's own
     - clock network
     - 4.259
     - 3.142
   * - top's own
     - registers
     - 4.209
     - 2.017
   * - top's own
     - combinational
     - 0.617
     - 0.668
   * - top's own
     - SRAMs
     - 0.881
     - 0.881
   * - top's own
     - total
     - 9.967
     - 6.708

Over the block the gates save 7.37 mW, from 24.58 to 17.21 mW. The group
table is in the specification. The locked bench passed its 12 runs on the
gated RTL, the four-state reset check passed on RTL and netlist, and the
equivalence checker proved both routed netlists equal to the gated RTL.
Setup stayed at +0.577 ns in the partition and +0.753 ns at the top (slow
corner, the flow's figures), hold at +0.085 and +0.097 ns (fast corner).

Found later
-----------

The gate of the AHB read data first opened on its own data being non-zero,
to return it to 0 the cycle after a read. In the per-bank latency check, which
simulates the routed netlist in four states, a read of an unwritten memory
word loaded an unknown value, which held the gate's enable unknown, so the
AHB outputs stayed unknown from 61.1 us on and the check failed at both
corners. The gate now opens on a flag of the returning cycle, and the read
data returns to 0 the next cycle as before. The RTL simulations, which run in
two states, could not show it.

Not done
--------

The lookup's read row and request age and the fault registers at the top,
about 0.3 mW, were left ungated: their enables would lie on the control-loop
read path or need a compare of next and present values. The time count and
the DPLL's phase change in every cycle.
