Flat timing, run 2
==================

Flat timing of both levels together on their final layouts: the partition of
run dsl_partition-2 and the top of run dsl_master-5, built from commit
140d91b. ``make flat-timing`` times the top with each partition instance as
its routed netlist and parasitics, in one session for each mode and corner,
with the maximum-RC parasitics of both levels at the slow corner and the
minimum-RC ones at the fast corner (run flat-timing-1 gives the extraction).
Every net of both levels was annotated.

Worst paths
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Mode, corner
     - Check
     - Slack (ns)
     - Worst path
   * - func, slow
     - setup
     - +0.462
     - ``u_partition2`` estimator, ``estimate[0]`` to ``difference[3]``
   * - func, slow
     - hold
     - +0.343
     - ``u_bank13.command_mask[5]`` to ``A_BM[5]``
   * - func, fast
     - setup
     - +2.577
     - ``u_partition2`` transmitter, ``enc_tx_en`` to ``enc_tx_en[5]``
   * - func, fast
     - hold
     - +0.099
     - ``u_north.cl_fault[6]`` to ``cl_fault[6]``
   * - shift, slow
     - setup
     - +0.887
     - ``rst_core_n`` to ``u_partition3``'s reset pins (bounded at 6.0 ns)
   * - shift, slow
     - hold
     - +0.343
     - as in func
   * - shift, fast
     - setup
     - +3.985
     - as at the slow corner
   * - shift, fast
     - hold
     - +0.099
     - as in func

Paths that cross a partition's pins, at the slow corner in func, have
+1.092 ns of setup (``enc_tx_en[5]`` out of ``u_partition2``) and +0.609 ns of
hold (``scan_in[5]`` into ``u_partition0``'s write port); at the fast corner
+2.577 and +0.178 ns. The read's stages in flat timing at the slow corner:
SRAM to read-data register +0.877 ns (``u_bank4``), read data to response
register +2.846 ns (``u_bank0`` to ``cl_rsp_data[5]``), and SRAM inputs +0.343
ns of hold. Both levels' budgets add up: every path through a partition pin
closes with more slack than the worse of the two levels alone (+0.412 ns at
the top and +0.508 ns in the partition, from sign-off).

The worst setup path of the whole design lies inside a partition, as in run
flat-timing-1, and reads 46 ps lower than the partition's own sign-off
figure, because the project's extraction reads about 3% more capacitance than
sign-off's on the same rules. Not checked in flat timing: ``shift`` at the
typical corner, and crosstalk.
