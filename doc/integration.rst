Integration notes
=================

``dsl_master`` is placed in the robot-drive ASIC as one hard block between the
pad ring and the motion-control core. It contains four instances of the
hardened partition ``dsl_partition`` and sixteen
RM_IHPSG13_1P_256x32_c2_bm_bist SRAMs. Its function, ports and registers are
given in the `Interface specification <interface.rst>`_, and its floorplan in
the `specification <specification.rst>`_ (Floorplan).

The top's layout is still being finished. Its figures below come from run
dsl_master-3 and may change with the next run, and the partition's come from
run dsl_partition-2.

Hand-off views
--------------

``make views`` builds the views of both levels from their final databases and
copies them to ``build/views/<level>/``. The partition's views are those the
top was built with.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - File
     - Contents
   * - GDS
     - ``<level>.gds``
     - the layout, for the top with the four partitions and the SRAMs merged
       in
   * - LEF
     - ``<level>.lef``
     - abstract for placement in the parent
   * - Liberty
     - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - timing model at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C,
       each written in a session with one corner loaded, from the functional
       constraints without their driving cells
   * - netlist
     - ``<level>.v``
     - final Verilog, with the scan chains stitched
   * - SPEF
     - ``<level>.spef``
     - parasitics of the final layout, one extraction with the kit's nominal
       rules
   * - SDC
     - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - the constraints the level is built and signed off with

The SRAM's fast view is characterised at fast_1p32V_m55C and is used for the
fast corner. The Liberty views cover ``func`` only, and the SPEF is not a
corner extraction.

Pins
----

.. list-table:: Top level
   :header-rows: 1
   :widths: 12 12 76

   * - Edge
     - Layer
     - Pins
   * - north
     - Metal4
     - AHB-Lite at the west end, then ``sync_strobe``, then the control-loop
       port with ``cl_rsp_data`` from bit 0 to bit 127, then ``cl_fault``,
       west to east, at a 1.92 um pitch. Each 32-bit lane of ``cl_rsp_data``
       is centred over the gap that its return climbs through.
   * - south
     - Metal2
     - the 24 encoder signals under their partitions, per axis ``enc_rx``,
       ``enc_tx``, ``enc_tx_en``, axis 0 westmost, at a 4.8 um pitch
   * - west
     - Metal3
     - ``clk_fabric``, ``rst_fabric_n`` and chain 3 level with the north
       strip, ``clk_fabric`` northernmost. ``clk_core``, ``rst_core_n``,
       ``test_mode``, ``scan_en`` and chains 0 to 2 level with the bank
       channel. The partitions' chains 4 to 19 level with the landing strip.

The north edge order is the motion-control core's placed pin order. It is
written once, in ``flow/dsl_master/north_pin_order.tcl``, and is kept. A
change to it is a change to the core's placement as well, and is made in both
blocks together. The pin positions along each edge follow the floorplan and
move when it changes.

The partition has its clock, reset, scan, time base, register bus, fault and
write port pins on its north edge, on Metal4 at a 1.44 um pitch, in that
order from 47.04 um (``clk_core``) to 422.88 um (``wr_data[127]``). Its
encoder pins are on its south edge, on Metal4 at a 2.40 um pitch, each
channel's three under its half of the partition. All four instances share one
abstract, so their pins sit at the same offsets.

Port budgets
------------

The top's budgets are the ASIC's, given as the delay outside the block. They
count from the mean clock arrival at the block's registers, and minimum input
and output delays are 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 28 14 12 12 18 16

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
     - Driver
     - Load
   * - ``cl_*`` (control-loop port)
     - ``clk_core``
     - 2.4
     - 2.8
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``sync_strobe``
     - ``clk_core``
     - 2.5
     -
     - ``sg13g2_buf_4``
     -
   * - ``ahb_*``
     - ``clk_fabric``
     - 4.5
     - 5.0
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``enc_tx``, ``enc_tx_en``
     - ``clk_core``
     -
     - 3.1
     -
     - 25 fF
   * - ``scan_in``, ``scan_out``
     - ``clk_core``, ``clk_fabric`` for chain 3
     - 1.0
     - 1.0
     - ``sg13g2_buf_4``
     - 10 fF

In ``shift`` the scan ports get 16.0 ns outside, 40% of the period, and all
other ports 10.0 ns. ``enc_rx`` and the resets are asynchronous and are bounded
by a ``set_max_delay`` of 6.0 ns from the pin, with hold cut. ``test_mode``
and ``scan_en`` are static in each mode.

The partition's pins are budgeted as the specification gives under Partition
port budgets, which also says what a budget covers inside the block. They are
timed with a ``sg13g2_buf_4`` driver and a 10 fF load.

In run dsl_master-3 the port registers lie within 134 ps of the mean clock
arrival on ``clk_core`` (152 registers) and 8 ps on ``clk_fabric`` (86). The
mean ``clk_core`` arrival at the top's registers is 2.42 ns at the slow
corner.

Clocks and resets
-----------------

The clocks, their uncertainties and the modes are in the specification
(Clocks, resets and modes). Both clock pins are on the west edge, and each
level's clock insertion delay is in its Liberty views.

``rst_core_n`` and ``rst_fabric_n`` are asynchronous and active low, and are
synchronised inside the block. Either may be asserted alone. A core reset
stops the control-loop port and the encoder channels, idles the encoder lines,
makes every AHB transfer end with ERROR, and leaves the frame memory
undefined. A fabric reset stops only the AHB-Lite port, and the control loop
and the channels run on. The cycle-level rules, and the first legal access
after each reset, are in the interface specification (Resets).

While its fabric domain is in reset the slave holds ``ahb_hreadyout`` low, so
that no transfer is accepted while the logic behind the port is in reset. This
differs from the AHB-Lite convention of a slave holding HREADYOUT high during
reset. A fabric bus whose master runs while ``rst_fabric_n`` alone is low is
stalled until the release and its two-cycle ERROR.

Power
-----

The block has one supply, VDD and VSS. Its grid is TopMetal1 (vertical) and
TopMetal2 (horizontal), stripes 2.2 um wide at a 75.6 um pitch, and both
layers carry its supply pins. Signals stay on Metal1 to Metal5. Inside, the
SRAMs' VDD! and VDDARRAY! are joined to VDD and VSS! to VSS, and the
partitions' Metal5 straps are joined to the top's TopMetal1.

The static IR drop inside the block is budgeted from its pins, as the
specification gives under Power grid. Sign-off feeds the top at both ends of
each TopMetal2 strap, at the core's west and east edges (40 points on VDD, 42
on VSS), where the ASIC's own TopMetal2 straps are to join it. The drop in
the ASIC's grid up to those points is outside the budget. Run dsl_master-3
gives 9.09 mW on the bench's workload, an estimate that counts each partition
at its own run's power. The drop figures of both levels are in the
specification (Power grid).

Scan
----

The twenty scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]`` are
assigned as the specification gives under Test, which also lists their
lengths. Chains 0 to 2 and the partitions' chains are on ``clk_core``, and
chain 3 is on ``clk_fabric``. In ``test_mode`` the reset synchronisers are
bypassed and the reset ports act directly on the flops, so the resets must be
held inactive during shift and capture unless they are under test. The block
offers no memory test of its SRAMs.

Sign-off status
---------------

Both levels passed a whole sign-off run on the layouts of commit cbae943:
the partition with ``SIGNOFF PASS`` over 28 checks (run dsl_partition-2) and
the top with ``SIGNOFF PASS`` over 30 checks (run dsl_master-3), whose levels
check took the partition's passing run on the same GDS. The project's own
checks pass on the same layouts (run own-checks-1).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Check
     - Partition
     - Top
   * - testbench on RTL and netlists, coverage, mutants
     - pass
     - pass
   * - equivalence, structure, clock-domain crossings
     - pass
     - pass
   * - setup and hold in ``func`` and ``shift``, slow and fast corners, port
       budgets
     - pass
     - pass
   * - placement, routing, antennas, grid, static IR drop
     - pass
     - pass
   * - DRC (main rules), LVS
     - pass
     - pass
   * - flat timing across both levels, scan shift and capture, four-state
       reset simulation
     - pass
     - pass

Not run: the kit's extra DRC rules and its density rules (left out at this
size), metal fill, and the stricter antenna deck on the top's merged GDS.
The partitions enter the top's own timing by their Liberty views, and the
flat-timing check reads one extracted parasitics file at both corners. One
``make signoff`` run from a clean checkout of commit 8394af1 repeated these
results at both levels (runs/signoff-1.rst), so the block is signed off.
