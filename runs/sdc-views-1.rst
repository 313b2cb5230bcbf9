SDC views, run 1
================

The SDC views of release 1.0's layouts, the partition of run dsl_partition-2
and the top of run dsl_master-5, written by ``make dsl_partition-handoff`` and
``make views`` at commit 2e173f4 on two threads, and compared by ``make
sdc-views-check``. Until this run the views were copies of ``constraints/``,
which source the sign-off command's helper for ``at_mean_arrival`` and so
could not be read by a timer without it.

``make views`` ran the corner extraction and the Liberty views again, because
their scripts were newer in the checkout than their outputs. The partition's
new Liberty views have the SHA-256 sums that the top's floorplan inputs
record, and no layout stage ran. The views check passed all 77 views and
reports, among them the 8 SDC views, each of which reads no other file.

Mean arrivals
-------------

Each SDC view names the arrivals that it counts from. Over the same
registers, sign-off's clocks check gives the midpoint, which is 1.264 ns in
the partition and 2.414 ns for the top's ``clk_core`` at the slow corner
(Integration notes, Results). The views read 1.270 and 2.412 ns on the
project's own extraction.

.. list-table::
   :header-rows: 1

   * - Level, clock
     - Corner
     - Earliest (ns)
     - Latest (ns)
     - Registers
   * - partition, ``clk_core``
     - slow
     - 1.2061
     - 1.3330
     - 2,429
   * - partition, ``clk_core``
     - fast
     - 0.4794
     - 0.5299
     - 2,429
   * - top, ``clk_core``
     - slow
     - 2.2912
     - 2.5324
     - 4,357
   * - top, ``clk_core``
     - fast
     - 0.9208
     - 1.0177
     - 4,357
   * - top, ``clk_fabric``
     - slow
     - 0.5501
     - 0.6080
     - 99
   * - top, ``clk_fabric``
     - fast
     - 0.2308
     - 0.2551
     - 99

A first version counted output delays from the other side of the mean (the
earliest arrival in setup), as a capturing register would. Every output then
read 127 ps worse than with the helper in both setup and hold, the spread
between the partition's latest and earliest mean at the slow corner, because
the timer counts a delay from a reference register's clock pin at its latest
arrival in setup and its earliest in hold, at outputs as at inputs. The views
now do the same.

Against the helper
------------------

``make sdc-views-check`` timed each view in a plain OpenSTA session with the
level's views and the kit's Liberty, and the level's constraints with the
helper in a second session on the same views:

.. code-block:: text

   PASS  dsl_partition_slow_1p08V_125C.func 267 ports, 514 slacks, largest difference -0.4 ps (enc_tx_en[0] setup)
   PASS  dsl_partition_fast_1p32V_m40C.func 267 ports, 514 slacks, largest difference -0.3 ps (reg_addr[5] setup)
   PASS  dsl_master_slow_1p08V_125C.func 306 ports, 596 slacks, largest difference -5.0 ps (ahb_hrdata[19] setup)
   PASS  dsl_master_fast_1p32V_m40C.func 306 ports, 596 slacks, largest difference +2.6 ps (ahb_haddr[11] setup)

The ``shift`` views gave the same largest differences (0.4, 0.3, 5.0 and
2.6 ps). The helper counts from the register nearest the mean, and at the
top's 99 ``clk_fabric`` registers that register is 5 ps from it, which every
``ahb_*`` port shows.

Against sign-off
----------------

``signoff run signoff/dsl_partition.toml --only slack`` on the same layout
passed its 42 items (setup +0.508 ns, hold +0.047 ns). An OpenSTA session with
that run's own netlist and parasitics and the partition's constraints with the
helper gave the 366 output slacks that the run lists per port, each within
0.05 ps, so it stands for sign-off at the inputs as well. The partition's SDC
views in the session above differ from it as follows (view minus sign-off,
worst ports of each side, ``func``; ``shift`` within 0.1 ps of these):

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - slow
     - -13.4 to +6.6 ps
     - -5.8 to +7.5 ps
     - -11.7 to +24.6 ps
     - -19.9 to +9.5 ps
   * - fast
     - -4.3 to +1.2 ps
     - -0.9 to +2.8 ps
     - -3.6 to +9.2 ps
     - -7.0 to +2.8 ps

.. list-table:: Worst port slack, ``func``
   :header-rows: 1

   * - Check
     - Slow, view
     - Slow, sign-off
     - Fast, view
     - Fast, sign-off
   * - input setup and recovery (``rst_core_n``)
     - +0.495 ns
     - +0.508 ns
     - +1.671 ns
     - +1.675 ns
   * - input hold (``scan_in[2]``)
     - +0.198 ns
     - +0.198 ns
     - +0.047 ns
     - +0.047 ns
   * - output setup (``wr_data[120]``)
     - +1.265 ns
     - +1.259 ns
     - +2.048 ns
     - +2.045 ns
   * - output hold (``enc_tx_en[0]``)
     - +0.386 ns
     - +0.383 ns
     - +0.123 ns
     - +0.123 ns

The constraints with the helper on the SPEF views differ from sign-off by the
same amounts, to 0.4 ps, so none of it comes from the SDC views. It is the
difference between the project's extraction, which writes the SPEF views, and
the sign-off command's own extraction on the same rules: the mean arrival
alone reads 6 ps later at the slow corner on the SPEF view. The views
therefore agree with sign-off within 25 ps at the slow corner and 10 ps at the
fast corner.

Not checked
-----------

The top's views were compared with the helper only, since no sign-off run of
the top was made. There is no SDC view for the typical corner, which has no
SPEF view. The comparison covers the worst path from each input and to each
output. Paths between registers do not depend on the port delays and keep
the exceptions that the timer writes back, and they were not compared one by
one. Of the project's own self-test cases, only the four views cases were
run (``check_views/missing_view``, ``unbudgeted_port``, ``sourced_sdc`` and
``sdc_views/edge_budget``), and all four failed their broken copies as
expected.
