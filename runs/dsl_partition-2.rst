dsl_partition, run 2
====================

The partition from the RTL of a0f8da4, in which the channel registers and
counters stand in ``ch_setting`` and ``ch_counter``, routed and taken through
whole sign-off runs at 150 MHz with ``CHANNELS`` = 2. Synthesis gives 8,627
logic cells apart from buffers and ties (2,429 flops, 58 clock gates) and
217,014 um2 with every flop at its scan cell's area, so the outline of run 1
still holds: 67.6% after the scan swap and 73.7% routed.

.. image:: dsl_partition-place.png

Changes
-------

**North pins.** Run 1 set the 262 north pins 2.40 um apart, which needs
626 um of a 469 um edge. The pin placer pushed the excess into both ends at
0.48 um and put the last 42 bits of ``wr_data`` out of order (``wr_data[127]``
at 449.28 um, ``wr_data[86]`` at 449.76 um, ``wr_data[126]`` at 450.24 um).
The pitch is now the widest whole number of Metal4 tracks at which every pin
fits, 1.44 um, and the pins run in order from 47.04 um (``clk_core``) to
422.88 um (``wr_data[127]``). The abstract changed with them, so the top must
be placed again.

**GDS.** The merge read every cell of the kit's libraries, and the 33 that
the design does not use (the SRAM among them) stood as top cells beside
``dsl_partition``. They are now pruned. The file holds the design's cells,
wires and vias, the pins on the pin datatype over their drawn metal, the
labels, and fill of ``sg13g2_fill_1`` to ``sg13g2_fill_8`` only.

**Input diodes.** The top reaches the partition's pins through an abstract
that has no antenna values, so neither level's own check sees the top's metal
on the gates behind them. An ``sg13g2_antennanp`` is placed beside each of the
85 inputs, the clock included, and legalized before global routing. Outputs
leave through buffers, whose drains already protect the top's wires.

**Views.** ``dsl_partition_typ.lib`` is written like the slow and fast views,
by ``flow/lib/views.tcl`` in a session of its own from the functional SDC
without its ``set_driving_cell`` line. Make has no rule for it yet, so it was
written outside make from the same routed database.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 1
     - Run 2
   * - setup, slow, routed (flow)
     - +0.382 ns
     - +0.510 ns
   * - hold, fast, routed (flow)
     - +0.074 ns
     - +0.056 ns
   * - setup or recovery, sign-off
     - +0.314 ns
     - +0.508 ns
   * - hold, sign-off
     - +0.069 ns
     - +0.047 ns
   * - cell area
     - 238,441 um2
     - 236,690 um2
   * - north pin pitch
     - 2.40 um (overflowing)
     - 1.44 um
   * - top cells in the GDS
     - 34
     - 1
   * - DRC, LVS
     - not run
     - pass
   * - static IR drop, VDD
     - not run
     - 0.045%

The flow runs from synthesis to the views in under a minute on four
threads. The first decks run, on run 1's GDS with its extra top cells, already
passed (DRC in 598 s, LVS in 441 s), so the pruning is for the top's merge and
not for a marker.

Sign-off
--------

Three whole runs (``signoff run signoff/dsl_partition.toml -j 4``) were made
on the same layout while the RTL's file list and the testbench were being
finished, each in 16 to 19 minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Failed
   * - 1
     - FAIL
     - rtl, mutants (design file without ``ch_setting`` and ``ch_counter``),
       gatesim (final netlist from the third random start), record
   * - 2, with ``--record``
     - FAIL
     - bench and coverage (channel TIMER read 0 for 0x1800), gatesim (the
       pending rows of run 1 no longer failed); rtl and mutants open
   * - 3
     - PASS
     - none

In run 1 the final netlist failed every bench run but one from the third
random start, with the top's registers reading their start values plus the
right count (``SYNC_COUNT read 2922722914, expected 10``). The same netlist
passed from the other starts, and the synthesized one from all four. The
partition's own records arrived in order, so these rows were listed as
pending and not chased. With the top's reset stretcher and the testbench
changed, runs 2 and 3 passed every start.

Run 3 took 19 minutes (DRC 849 s, mutants 1,158 s) and ended
``SIGNOFF PASS dsl_partition: 28 passed``. Some of its lines:

.. code-block:: text

   drc deck pass ran 862 KLayout rules
   lvs top/dsl_partition pass compared 21848 instances, 10891 nets and 270 ports
   antenna nets pass 0 nets break an antenna rule
   ir drop/VDD pass 0.0445 % (at most 1.5), 0.534 mV
   crossings synchroniser/enc_rx pass 2 crossings
   slack setup/func/slow_1p08V_125C pass 0.51351 ns, wr_ready to u_queue.count[1]
   slack recovery/func/slow_1p08V_125C pass 0.50847 ns, rst_core_n to u_tx.sample[3]
   slack hold/func/fast_1p32V_m40C pass 0.046735 ns, scan_in[2] to wr_data[13]/SCD
   mutants control pass 70 % (at least 70), 14 of 20 caught

The figures of run 2 were written to ``runs/signoff.csv`` with ``--record``,
and run 3 matched them.

Not checked
-----------

Density is not checked by the decks. Crossings were searched in ``func``
only, since ``shift`` only shifts the chains. The stricter antenna deck that
counts only diodes and drivers joined on the pin's own layer was not run on
this GDS, and it belongs to the top's GDS, where the partition's pins meet
the top's wires. The IR drop is taken with the partition fed over all of its
Metal5 straps, and the points at which the top's TopMetal1 stripes cross them
are not modelled.
