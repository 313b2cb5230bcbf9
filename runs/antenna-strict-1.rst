Strict antenna deck, run 1
==========================

The stricter copy of the kit's antenna deck on release 1.0's merged GDS: the
top of run dsl_master-5, which holds the partition of run dsl_partition-2, and
that partition alone. Both ran with ``make antenna-strict-dsl_master`` and
``make antenna-strict-dsl_partition`` at commit 19b5419, on four threads.

Sign-off does not see antennas across a partition's edge, and the kit's own
deck counts any source or drain on a net as its protection diode, even where
only a metal above the charged one joins it. The copy that the
check writes under the build folder counts a layer's metal until the net has
reached more than 0.16 um2 of diffusion through that layer and the ones below
it, and holds every net to the rule for nets without a diode (a cumulative
metal ratio of 200). A ratio up to 220 may stand. The copy lists every net
from half of each limit up, so that the worst ratios show.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Nets from 100
     - At 200 or more
     - Above 220
     - Worst ratio
     - Time, peak memory
   * - top (merged)
     - 787
     - 0
     - 0
     - 199.3
     - 1,082 s, 2.3 GB
   * - partition
     - 46
     - 0
     - 0
     - 189.7
     - 194 s, 0.9 GB

No net reached a cumulative via ratio of 10, half of the deck's 20, and the
rules that the copy leaves as they are (Ant.a, Ant.c, Ant.g to Ant.i) gave no
marker. From the top's report::

   PASS  metal          worst 199.3, 0 nets at or above the deck's 200, 0 above 220
         metal 1: ratio 199.3 (within 220); Metal1 0.4, Metal2 2.2, Metal3 27.4, Metal4 169.2; gate at (450.00, 501.60)
         metal 2: ratio 199.0 (within 220); Metal1 0.7, Metal2 18.5, Metal3 48.1, Metal4 131.7; gate at (450.60, 441.24)
   PASS  via            no net at or above 10, half of the deck's 20
   PASS  strict antenna dsl_master        1081.6 s

The worst nets of each kind are below. The check prints each gate's position
only. The net and pin names were read from the final DEF of each level at
those positions, with the cell's own layout to tell its inputs apart.

.. list-table::
   :header-rows: 1
   :widths: 22 10 38 30

   * - Kind (nets from 100)
     - Ratio
     - Net, gate
     - Metal (ratio by layer)
   * - top net (689)
     - 199.3
     - ``net3647``, ``rebuffer3650/A`` at (450.00, 501.60)
     - Metal3 27.4, Metal4 169.2
   * - top net
     - 199.0
     - ``u_bank0.command_data[4]``, ``load_slew8106/A`` at (450.60, 441.24)
     - Metal2 18.5, Metal3 48.1, Metal4 131.7
   * - top net at a partition pin (27)
     - 194.4
     - ``_00248_`` from ``u_partition1/wr_data[37]``, ``hold15036/A`` at
       (1198.20, 808.12)
     - Metal3 188.7
   * - top net into an SRAM (25)
     - 172.8
     - ``net5561``, ``u_bank0.u_sram.u_sram/A_ADDR[4]`` at (242.22, 87.54)
     - Metal2 64.7, Metal4 94.0
   * - top net into a partition's gate (2)
     - 146.5
     - ``net5535`` at ``u_partition1/tb_time[17]``, ``input1878/A`` inside it
       at (1320.61, 704.10)
     - Metal3 143.1
   * - inside the partition (44)
     - 189.7
     - ``net2068``, ``output2072/A`` at (338.05, 696.54) in the partition
     - Metal3 186.8

The partition's 44 inner nets give the same ratios in the top as alone. The
two pin nets that reach a gate inside a partition keep the ratios that the
partition alone gave them, because the top's wires join them on Metal4 at the
pin, where the net already reaches a driver. A net that leaves a partition
counts the top's metal below Metal4 for the same reason.

The first attempt gave the deck a relative report path, which it took from
the layout's folder. The deck logged an error, wrote no report and still
exited 0. The check now passes absolute paths, fails on an error line in the
deck's log, and fails on a missing or unreadable report.

Not checked
-----------

The top's tail is close to the limit. Twenty nets lie between 195 and 199.3
and 70 at 180 or more, so rerouting near them (an ECO) can take a net past
200. The report gives
one placement of a cell that is placed more often, so a partition's net is
printed at ``u_partition0`` and stands for all four instances. Every pin
shape of the top's GDS lies over drawn metal of its layer (the flow's layer
map writes a pin to both datatypes), so no pins were copied before the run.
