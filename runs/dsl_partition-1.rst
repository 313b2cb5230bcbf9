dsl_partition, run 1
====================

The first full-size run of the partition, from the RTL in the working tree
on 15ce249 (before the channel RTL was committed) to a routed and extracted
layout, at 150 MHz with ``CHANNELS`` = 2.

Synthesis gives 8,690 logic cells apart from buffers and ties (the plan
estimated 26,000), of which 2,431 are flops and 58 clock gates. With every
flop counted at ``sg13g2_sdfrbpq_1``'s 63.5 um2 the cells take 217,431 um2,
so the core is 461.76 um by 695.52 um (962 sites by 184 rows), 67.7% full
after the scan swap. The clock tree added 518 buffers at a latency of 1.23
to 1.33 ns, and the design ends at 74.2%.

.. image:: dsl_partition-place.png

Registers are drawn in the colour of their unit (channel 0 blue, channel 1
orange, write port green, register bus red) and all other cells in grey. The
picture is written by ``make dsl_partition-picture`` and copied here. The
placer put channel 0 in the south and channel 1 above it rather than each
above its own encoder pins. Regions that held each channel's registers to its
half were tried and refused by the placer, since the regions, taken as fences,
left no room for the channels' logic, whose names carry no hierarchy.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Utilization
   * - placed
     - +0.621
     - +0.048
     - 71.1%
   * - clock tree
     - +0.504
     - +0.051
     - 74.0%
   * - routed, extracted
     - +0.382
     - +0.074
     - 74.2%
   * - sign-off (max RC, every mode)
     - +0.314
     - +0.069
     -

Global routing ended without overflow (Metal2 58%, Metal3 42%, Metal4 40%),
and the router reported no violations. Sign-off's timing and layout groups
(``--only timing,layout``) passed slack, clocks, electrical, sdc, placement,
grid, antenna and routing, with a clock skew of 143 ps and a port skew of
77 ps. Each stage takes under 11 s on four threads; synthesis takes 20 s.

Decisions
---------

**Grid islands.** With Metal4 cut back to pads under every stack, each
Metal1 rail, its stacks and its Metal5 strap formed a part of its own, and
check_power_grid failed with 166 parts of VDD cut off from the rest (the
log lines are in ``tools/logs/dsl_partition-1.txt``). The top would join the straps, but the partition's own check, and sign-off's
at this level, need one net. Every fifth Metal4 stripe of each net now stays
whole (100.8 um apart), which joins the rows for two Metal4 tracks in 210.

**Asynchronous input.** ``enc_rx`` bounded by ``set_max_delay`` alone left
check_setup with two inputs missing a delay and two unconstrained endpoints
(the synchronisers' first stages). A zero input delay on ``clk_core`` gives
the port a clock, and the maximum delay still decides the path.

**Routed timing.** The routing stage's own report after extract_parasitics
read 0.33 ns better than a timer reading the SPEF that the same extraction
wrote. Both the routing and final stages now time from the written SPEF.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - check_power_grid, VDD and VSS
     - 166 parts of VDD cut off
     - connected
   * - check_setup, func and shift
     - 2 inputs without delay, 2 unconstrained endpoints
     - clean
   * - routed setup, slow
     - +0.716 (stage) against +0.382 (SPEF)
     - +0.382 in both

Not checked
-----------

Sign-off's power and drop checks did not run, because the partition's design
file lists ``sram_bank.sv``, whose SRAM has no macro entry at this level, and
the testbench then does not build. DRC, LVS, crossings and the bench were not
run. The routed netlist was proved equal to the RTL with ``scan_en`` held at 0
and the scan outputs taken off both sides (``make dsl_partition-equiv``). The partition is about a third of its planned size, so
the outline will be recomputed when the RTL is complete.
