Flat timing, run 1
==================

The first flat timing with parasitics extracted for each corner, on the
layouts of both levels before the top's new floorplan: the partition and the
top on its first floorplan (3721.92 x 1564.92 um), built from commit e13f581.
Their ``6_final.def`` files have the sha256 sums b61c8ef7a40e... (partition)
and 4d65afefb979... (top). The extraction, ``make flat-timing`` and
``make timing-reports`` ran from a checkout of commit d3ecfa0 on a rebuild of
those layouts in a separate build folder, whose DEF and netlists equal the
ones in ``build/`` to the byte. The layouts were not rebuilt with the new
scripts, so the top is still the one laid out around the partition's old
timing views.

Extraction
----------

Sign-off extracts each level with the flow's rules file
(``IHP_rcx_patterns.rules``), which holds nominal values only, and takes the
maximum and minimum RC as the nominal capacitance times 1.12 and 0.88, with
the resistance unchanged. ``make <level>-spef`` now does the same: one
extraction, written as ``<level>_nominal.spef`` and scaled to
``<level>_slow.spef`` and ``<level>_fast.spef``. It first puts back the via
resistance of the technology LEF (20 ohm for a cut of Via1 to Via4), because
the platform's RC script leaves its estimation values (2 ohm) in the
database, and the flow's own extractions ran with those. The kit also ships
minimum, nominal and maximum rules for another flow
(``ihp-sg13g2.*.magic.rules``). They read 2.6 times the capacitance of the
rules above on the partition and are not what sign-off uses.

.. list-table:: Partition parasitics, sums over all nets
   :header-rows: 1

   * - SPEF
     - Capacitance (pF)
     - Resistance (kohm)
   * - ``6_final.spef`` (one extraction, before)
     - 95.4
     - 418
   * - ``dsl_partition_nominal.spef``
     - 95.4
     - 1,929
   * - ``dsl_partition_slow.spef``
     - 106.9
     - 1,929
   * - ``dsl_partition_fast.spef``
     - 84.0
     - 1,929

The extraction takes 4 s for the partition and 9 s for the top, the partition's
three timing views 6 s, ``make flat-timing`` 18 s and ``make timing-reports``
(twelve sessions) 33 s.

Flat results
------------

Each session reads both levels' SPEF of its corner. The flow's one SPEF is
the check as it stood at e13f581, run on the same layouts. The last column
reads sign-off's own SPEF files of each level in the same sessions.

.. list-table:: Worst slack over both levels (ns)
   :header-rows: 1

   * - Mode, corner
     - Check
     - One SPEF
     - Corner SPEF
     - Sign-off's SPEF
   * - func, slow
     - setup
     - +0.529
     - +0.462
     - +0.523
   * - func, slow
     - hold
     - +0.332
     - +0.355
     - +0.343
   * - func, fast
     - setup
     - +2.474
     - +2.509
     - +2.535
   * - func, fast
     - hold
     - +0.113
     - +0.112
     - +0.113
   * - shift, slow
     - setup
     - +1.145
     - +0.942
     - +0.975
   * - shift, slow
     - hold
     - +0.332
     - +0.355
     - +0.343
   * - shift, fast
     - setup
     - +3.984
     - +3.999
     - +4.009
   * - shift, fast
     - hold
     - +0.113
     - +0.112
     - +0.113

::

   PASS  all_setup_func_slow   0.462 ns, 0 failing endpoints, worst u_partition1/g_channel[1].u_channel.u_estimator.estimate[0]$_DFF_PN0_/Q -> u_partition1/g_channel[1].u_channel.u_estimator.difference[31]$_DFF_P_/D
   PASS  all_hold_func_fast   0.112 ns, 0 failing endpoints, worst ahb_haddr[1] -> u_bridge_fabric.held_addr[1]$_DFF_P_/D
   PASS  boundary_setup_func_slow   1.022 ns, 0 failing endpoints, worst u_partition2/g_channel[1].u_channel.u_tx.enc_tx$_DFF_PN1_/Q -> enc_tx[5]

Every check passes. The worst setup path stays in the partition's position
estimator and loses 67 ps. The capacitance scaling accounts for it:
the nominal SPEF with the restored via resistance gives +0.534 ns there, so
the via resistance moves it by less than 10 ps. In shift the worst path is
``rst_core_n`` into partition 2 under its 6.0 ns bound, 0.203 ns closer to it
than before. Hold at the fast corner moves by 1 ps. Hold at the slow corner
gains, since the larger capacitance slows the data paths into the SRAMs.

Sign-off's SPEF gives 61 ps more setup slack on the same path. On the same
rules the flow's extraction reads about 3% more capacitance in total (5% at
the median net), so these figures stay slightly pessimistic against
sign-off's.

Levels alone
------------

.. list-table:: Worst slack of the timing reports against sign-off's runs on the same layouts (ns)
   :header-rows: 1

   * - Level
     - Check
     - Reports
     - Sign-off
   * - partition
     - setup or recovery, func, slow
     - +0.462
     - +0.508
   * - partition
     - hold, slow / fast
     - +0.198 / +0.047
     - +0.198 / +0.047
   * - top, partition at its views
     - setup or recovery, func, slow
     - +0.675
     - +0.756
   * - top, partition at its views
     - hold, slow / fast
     - +0.355 / +0.112
     - +0.343 / +0.113

The clock report of the flat design puts the partitions' registers within
0.12 ns of the top's at the slow corner:

::

   pins                                  count early min  late min late mean  late max    spread
   registers of dsl_master                4357     2.186     2.416     2.556     2.696     0.280
   SRAM clock pins                          16     1.599     1.767     1.836     1.893     0.125
   registers of u_partition0              2429     2.152     2.378     2.440     2.484     0.106
   registers of u_partition3              2429     2.241     2.477     2.539     2.582     0.106
   dsl_partition clock pins                  4     1.109     1.225     1.289     1.330     0.105

Open points
-----------

With the same SPEF and partition views, the top's output ``enc_tx[5]`` has
+1.061 ns in these sessions and +1.199 ns in sign-off. The reference
registers of the port budgets lie within 3 ps of each other in arrival, so
the difference is in the port path itself and is not yet explained. The
reports' port slacks of the top may read up to 0.14 ns low. Run
port-timing-1 found the cause in the reference register's clock arrival,
which the two timers take from opposite sides of the derate.

In these sessions sign-off's SPEF leaves the net of the input
``ahb_htrans[0]`` without parasitics, so its column failed the check's
annotation item. Its slack figures are kept for comparison only.

The partition's timing views now read the parasitics of their own corner,
which makes the arcs of its slow view about 5% slower on average. The top has not been laid
out against them yet. The views cover ``func`` only, and the top alone is
timed with them in ``shift`` too.

``make timing-reports`` fails on a session that stops or a report that is
empty, and was seen to fail on a missing SPEF, but has no test case of its
own in ``tests/cases/``.
