Port timing against sign-off, run 1
===================================

The top's output ``enc_tx[5]`` reads +1.242 ns of setup in ``func`` at the
slow corner in the project's timing reports and +1.417 ns in sign-off, on the
same layouts: the partition of run dsl_partition-2 and the top of run
dsl_master-5, as built for release 1.0 (c3c77ea) and signed off in run
signoff-2. The sign-off figure is the endpoint slack of the top's slack check.
``make timing-reports`` ran from commit 946544e on a copy of that build, whose
databases, parasitics and timing views equal the release build's, and its
twelve sessions passed in 30 s. No layout was rebuilt and no sign-off was run.

Sign-off keeps the full report of its five worst paths only. The path to
``enc_tx[5]`` was therefore reported in two further sessions, one in OpenROAD,
the timer that sign-off runs, and one in the router, each reading sign-off's
own DEF, its slow-corner SPEF, the partition's slow Liberty view and the top's
``func`` SDC, in that order, with the clocks then propagated. The OpenROAD
session gives sign-off's endpoint slack at every output port of both levels,
at both corners, to under 0.01 ps.

Path to ``enc_tx[5]``
---------------------

.. list-table:: Setup, ``func``, slow corner (ns)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Term
     - Sign-off
     - Router, sign-off's files
     - Timing reports
   * - clock at ``u_partition2/clk_core``, late
     - 1.291
     - 1.291
     - 1.284
   * - ``u_partition2`` arc to ``enc_tx[1]`` (Liberty view)
     - 2.508
     - 2.507
     - 2.509
   * - wire, ``output6778`` (``sg13g2_buf_2``), wire
     - 0.695
     - 0.696
     - 0.692
   * - data arrival
     - 4.494
     - 4.494
     - 4.486
   * - reference register of the budget
     - ``u_landing2.g_entry[0].value[35]``
     - ``u_landing2.g_entry[1].value[11]``
     - ``u_north.sync_count[2]``
   * - its clock arrival as timed
     - 2.535 (late)
     - 2.291 (early)
     - 2.289 (early)
   * - clock reconvergence pessimism
     - 0.000
     - +0.095
     - +0.063
   * - uncertainty, output delay
     - -0.190, -3.100
     - -0.190, -3.100
     - -0.190, -3.100
   * - required
     - 5.911
     - 5.762
     - 5.727
   * - slack
     - +1.417
     - +1.268
     - +1.242

The data side agrees to 1 ps between the two timers on the same files, with
the same 5% late derate on the launch clock, the cells and the wires. The
terms that differ are the reference register's clock arrival and the
reconvergence credit.

::

   sign-off's timer
                    0.0565    0.0027    9.2010 ^ u_landing2.g_entry[0].value[35]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                             -0.1900    9.0110   clock uncertainty
                              0.0000    9.0110   clock reconvergence pessimism
                             -3.1000    5.9110   output external delay
   router
                    0.0641    0.0073    8.9569 ^ u_landing2.g_entry[1].value[11]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                             -0.1900    8.7669   clock uncertainty
                              0.0953    8.8622   clock reconvergence pessimism
                             -3.1000    5.7622   output external delay

Cause
-----

The SDC counts each output budget from the clock arrival of one register,
the one that ``at_mean_arrival`` finds nearest the mean arrival (2.414 ns at
the slow corner), given as the output delay's reference pin. The two timers
take that arrival from opposite sides of the derate. Sign-off's timer uses
the side of the data path, the late arrival for setup and the early one for
hold, and gives no reconvergence credit. The router times the reference as a
capturing register, with its early arrival for setup and its late one for
hold, and credits the clock buffers that it shares with the launching
register (here up to ``clkbuf_3_2__f_clk_core``, 0.095 ns). The gap is the
derate spread at the reference less that credit: 2.535 - 2.291 - 0.095 =
0.149 ns.

Against the budget as the specification defines it, from the mean arrival,
sign-off's setup check counts from 0.121 ns after the mean and the router's
from 0.028 ns before it. At hold sign-off counts from 0.121 ns before the
mean (2.294 ns) and the router from 0.023 ns after it. The project's sessions
are the closer reading of the budget, so no script was changed, and the
difference is listed in the integration notes (Hand-off views).

The remaining 0.027 ns between the timing reports and the router on
sign-off's files comes from the project's extraction: the data arrive 8 ps
earlier, and the register nearest the mean is ``u_north.sync_count[2]``,
whose clock leaves the launch's one level sooner, so its credit is 0.063 ns.

All ports
---------

The same two sessions were run at both levels and both corners in ``func``.
Every output port reads lower in the router, in setup and in hold alike, and
every input port agrees.

.. list-table:: Sign-off's slack less the router's, on sign-off's files (ns)
   :header-rows: 1
   :widths: 18 22 18 14 28

   * - Level, corner
     - Outputs, ``clk_core``
     - Outputs, ``clk_fabric``
     - Inputs
     - Worst output setup, sign-off and router
   * - partition, slow
     - 0.091 to 0.092
     -
     - within 0.001
     - +1.259 and +1.168 (``wr_data[120]``)
   * - partition, fast
     - 0.029 to 0.038
     -
     - within 0.001
     - +2.045 and +2.015 (``wr_data[120]``)
   * - top, slow
     - 0.142 to 0.182
     - 0.043
     - within 0.004
     - +1.252 and +1.102 (``enc_tx_en[5]``)
   * - top, fast
     - 0.059 to 0.075
     - 0.018 to 0.019
     - within 0.001
     - +2.617 and +2.557 (``enc_tx_en[5]``)

The spread within a row follows the reconvergence credit, which depends on
where each launching register's clock leaves the reference's. The worst
output hold is +0.085 ns in the router at the partition's fast corner
(``enc_tx_en[0]``, +0.123 ns in sign-off) and +0.084 ns at the top's
(``cl_fault[6]``, +0.155 ns in sign-off), below the top's sign-off hold of
+0.113 ns. Both readings meet every budget.

Not compared: ``shift``, the typical corner, and flat timing, which times the
ports in the router as the timing reports do and was not rerun. The note in
run flat-timing-1 that put the gap in the port path compared the reference
registers' midway arrivals, which agree, and not the arrivals that each timer
uses.
