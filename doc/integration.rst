Integration notes
=================

``dsl_master`` is placed in the robot-drive ASIC as one hard block between the
pad ring and the motion-control core. It contains four instances of the
hardened partition ``dsl_partition`` and sixteen
RM_IHPSG13_1P_256x32_c2_bm_bist SRAMs, on a die of about 3.51 x 1.85 mm (the
first estimate, derived in the `specification <specification.rst>`_ under
Floorplan). Its function, ports and registers are given in the `Interface
specification <interface.rst>`_.

Hand-off views
--------------

``make views`` builds the views of both levels from their final databases, in
each level's build folder (``build/dsl_master/`` and ``build/dsl_partition/``).
The partition views are those the top was built with.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - View
     - Corners
     - Contents
   * - GDS
     -
     - the top with the four partitions and the SRAMs merged in
       (``6_final.gds``)
   * - LEF
     -
     - abstract of the top for placement in the ASIC, and of the partition
   * - Liberty
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
     - timing model of each level, each corner written in a separate session
   * - netlist
     -
     - final Verilog of each level (``6_final.v``)
   * - SPEF
     - slow with maximum RC, typical, fast with minimum RC
     - extracted parasitics of each level
   * - SDC
     - modes ``func`` and ``shift``
     - the constraints each level is built and signed off with

The SRAM's fast view is characterised at fast_1p32V_m55C and is used for the
fast corner.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pins
   * - north
     - AHB-Lite at the west end, then ``sync_strobe``, then the control-loop
       port with ``cl_rsp_data`` from bit 0 to bit 127, west to east
   * - south
     - the 24 encoder signals under their partitions, per axis ``enc_rx``,
       ``enc_tx``, ``enc_tx_en``, axis 0 westmost
   * - west
     - clocks, resets, ``test_mode``, ``scan_en`` and the scan chains, with
       ``clk_fabric`` northernmost

The north edge order is the motion-control core's placed pin order. It is
written once, in the top's pin script, and is kept. A change to it is a change
to the core's placement as well, and is made in both blocks together.

Port budgets
------------

The budgets are the ASIC's, given as the delay outside the block. They count
from the mean clock arrival at the block's registers, and minimum input and
output delays are 0 ns.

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

``enc_rx`` is asynchronous and enters through a synchroniser. The resets are
asynchronous, and ``test_mode`` and ``scan_en`` are static in each mode. What
a budget covers inside the block, and the partition's budgets, are in the
specification (Partition port budgets).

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
TopMetal2 (horizontal), and its supply pins are the TopMetal2 stripes, which
the ASIC's grid joins. Signals stay on Metal1 to Metal5. Inside, the SRAMs'
VDD! and VDDARRAY! are joined to VDD and VSS! to VSS.

The static IR drop inside the block is budgeted from its pins, as the
specification gives under Power grid. The drop in the ASIC's grid up to the
block's pins is outside that budget.

Scan
----

The twenty scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]`` are
assigned as the specification gives under Test. They are stitched by location,
and their lengths are known once a layout is stitched. In ``test_mode`` the
reset synchronisers are bypassed and the reset ports act directly on the
flops, so the resets must be held inactive during shift and capture unless
they are under test. The block offers no memory test of its SRAMs.

Sign-off status
---------------

Sign-off has not yet run at either level, and none of the hand-off views has
yet been built from a signed-off database. This section is updated with the
run, its verdict at each level and the items still open.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check
     - Status
   * - testbench on RTL and netlists, coverage, mutants
     - not run
   * - equivalence, structure, clock-domain crossings
     - not run
   * - setup and hold in ``func`` and ``shift``, slow and fast corners, port
       budgets
     - not run
   * - placement, routing, grid, static IR drop, DRC, LVS
     - not run
   * - flat timing across both levels, scan shift simulation, latency of each
       bank in netlist simulation
     - not run
