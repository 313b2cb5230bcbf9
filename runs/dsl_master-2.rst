dsl_master, run 2
=================

The floorplan of run 1 on the partition views rebuilt at 08:36 (same outline,
469.44 um by 703.08 um), with two changes to how the asynchronous inputs and
the scan controls are timed. It runs from the same netlist to a detailed-routed
database.

.. image:: dsl_master-place.png

The picture is written by ``make dsl_master-picture`` and copied here. Registers
are drawn in the colour of their unit. The partitions are missing from it,
because the picture script takes the partition as an empty macro.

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
     - +0.429
     - -0.251
     -
     - 369,639
     - 11
   * - clock tree
     - +0.623
     - +0.100
     -
     - 399,856
     - 15
   * - global route
     - +0.468
     - +0.100
     - 2
     - 402,160
     - 7
   * - detailed route, extracted
     - +0.340
     - +0.062
     -
     - 402,606
     - 16

Synthesis takes 21 s and the floorplan 2 s. The router ends with no
violations. The SRAM read path has +0.80 ns and the SRAM inputs +0.24 ns of
hold at the slow corner. At global route the port registers lie within 103 ps
of their mean clock arrival on ``clk_core`` (149 registers) and 14 ps on
``clk_fabric`` (86). ``scan_en`` reaches its 4,392 pins through 953 buffers.
The worst routed path is still the bridge's read word::

  Startpoint: u_north.u_bridge_core.access_write$_DFF_P_
  Endpoint: u_north.u_bridge_core.result[21]$_DFF_P_
                                       0.340   slack (MET)

The same scripts on the partition views rebuilt at 08:45 ended at -0.277 ns on
this path after routing (+0.311 ns at global route), with 3.42 ns of wire over
1,072 um. The route stage repairs nothing after extraction, and the 16-to-1
select of ``xbar_lanes`` spreads the path over the whole memory band, so the
path swings by some 0.6 ns between placements until the RTL changes.

Decisions
---------

**Reset bound spent on the tree.** With the new views the tree stage failed
by 0.456 ns on ``rst_core_n`` to ``u_partition3/rst_core_n``. The zero input
delay of the asynchronous inputs was taken against the registers' mean clock
arrival, so after the tree it started the path at 2.348 ns, and the
``set_max_delay`` of 6.0 ns kept only 3.65 ns for the wire::

      0.000    2.348 ^ input external delay
      0.000    2.348 ^ rst_core_n (in)

``enc_rx``, the resets and the test controls now take their zero delay on the
clock alone.

**scan_en timed at speed.** The flow released ``scan_en`` as well as
``test_mode`` from case analysis, which timed the scan-enable tree at 150 MHz
against the clock gates' test enables. After routing the path to
``u_landing3.g_entry[0].u_gate.u_cell/SCE`` missed by 0.359 ns through a long
net behind an ``sg13g2_inv_1`` (1.017 ns). Neither sign-off mode times
``scan_en``, and the chains' SCD paths are timed and repaired with it held
low, so the flow now releases ``test_mode`` only. The tree is still built
for the fanout limit.

.. list-table::
   :header-rows: 1

   * - Change
     - Worst setup before
     - Worst setup after
   * - asynchronous inputs on the clock alone
     - -0.456 (clock tree)
     - +0.024 (clock tree), -0.359 (routed)
   * - ``scan_en`` held low in the flow
     - -0.359 (routed)
     - +0.340 (routed)

Not checked
-----------

Sign-off ran only as ``--early`` on this run's placed DEF, with the project's
configuration. Lock, exceptions and constrained passed, and sdc failed only on
the ports that no ``[[timing.port]]`` entry covers, as in run 1. The die stays
2.7:1 until the partition reaches its planned size. IR drop, power, DRC and LVS
were not run, and the shift mode was timed only by a read of its constraints on
the global-routed database (setup +1.135 ns and hold +0.096 ns there).
