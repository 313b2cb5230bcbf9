Flow and sign-off timing correlation, run 1
===========================================

The layout flow's final timing of both levels against sign-off's timing checks
on the same layouts, endpoint by endpoint, in ``func`` and ``shift`` at the slow
and fast corners. Each layout was built with ``make dsl_partition-final
dsl_partition-views dsl_partition-spef`` and ``make dsl_master-final`` on four
threads, and sign-off ran its timing group alone (``--only timing``) on it.
``make timing-compare`` reads the flow's ``reports/final_endpoints`` and
sign-off's ``sta.tsv`` of every mode and corner.

Before
------

The flow of release 1.1 on this release's sources (429c1db, runs
dsl_partition-4 and dsl_master-6) extracted its routed layout once with the
platform's via resistance (2 ohm a Via1 to Via4 cut, against 20 in the
technology LEF) and read that nominal SPEF for both corners. Sign-off times the
slow corner at 1.12 times the capacitance and the fast one at 0.88. The top's
last repair used the router's own command on the same nominal extraction, to a
setup margin of 0.4 ns with nets buffered to half the slew limit. The flow's
last report gave +0.512 ns of setup at the top, and sign-off +0.277 ns, below
the 0.3 ns that the base must keep:

::

   dsl_master func slow setup: flow +0.512 sign-off +0.277 difference +235 ps
        1    +0.277    +0.548   +271  u_select.selected_data[46]$_DFF_P_/D
        2    +0.379    +0.898   +519  u_fanout.channel_read_data[30]$_DFF_P_/D

The partition read 20 ps optimistic. The figures
before are the flow's endpoint sessions run on the flow's own nominal SPEF,
so that both columns time one mode and one corner a session.

Changes
-------

The route and final stages now extract with the technology LEF's via
resistance, scale the capacitance by 1.12 and 0.88 as sign-off does, and read
each corner's SPEF for that corner only (``flow/lib/parasitics.tcl``). The
repair after routing is the flow's own round in OpenROAD commands at both
levels (``flow/lib/routed_repair.tcl``): repair_design and repair_timing on
those parasitics, detailed placement, and detailed routing of the nets whose
pins were added, resized or moved. The final stage times each mode and corner
in a session of its own, with the mode's case analysis, and writes every
endpoint's slack. The estimates before routing take each layer's resistance
and capacitance from a fit to the extraction (below).

Results
-------

.. list-table:: Worst slack, flow and sign-off (ns), before (dsl_partition-4, dsl_master-6) and after (dsl_partition-6, dsl_master-11)
   :header-rows: 1
   :widths: 16 24 15 15 15 15

   * - Level
     - Mode, corner, check
     - Flow before
     - Sign-off before
     - Flow after
     - Sign-off after
   * - partition
     - func, slow, setup
     - +0.529
     - +0.508
     - +0.644
     - +0.661
   * - partition
     - func, slow, hold
     - +0.197
     - +0.198
     - +0.303
     - +0.297
   * - partition
     - func, fast, hold
     - +0.050
     - +0.047
     - +0.094
     - +0.093
   * - partition
     - shift, slow, setup
     - +5.439
     - +5.430
     - +5.445
     - +5.445
   * - top
     - func, slow, setup
     - +0.512
     - +0.277
     - +0.706
     - +0.718
   * - top
     - func, slow, hold
     - +0.311
     - +0.315
     - +0.348
     - +0.332
   * - top
     - func, fast, hold
     - +0.111
     - +0.106
     - +0.102
     - +0.101
   * - top
     - shift, slow, setup
     - +0.874
     - +0.783
     - +1.748
     - +1.774

Hold in ``shift`` is within 1 ps of hold in ``func`` at both levels. Setup at the fast
corner is not judged: at the top it reads 60 to 70 ps low in the flow, all of
it at output ports (below). Every worst slack that the comparison judges now
lies within 26 ps of sign-off's. Cell area grew from 236,690 to 239,893 um2 in
the partition and from 448,939 to 452,970 um2 at the top. The repair round
routed 92 nets again in the partition and 3,213 at the top, with no router DRC
violation and no antenna violation.

Margins
-------

A first build of both levels kept release 1.1's margins (dsl_partition-5,
dsl_master-7). The partition's margins were then set (dsl_partition-6), and
the top was built four times on it (dsl_master-8 to -11), with a capacitance
margin of 10%. The settings of runs dsl_partition-5 and dsl_master-7 to -10
were not committed, so the run table lists only the builds before and after.
Among sign-off's 100 worst endpoints of each mode and corner, the flow's
largest error on the optimistic side was:

.. list-table:: Flow less sign-off at single endpoints, the most optimistic of the 100 worst (ps)
   :header-rows: 1
   :widths: 16 36 16 16 16

   * - Run
     - Top's margins (setup, slew)
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - dsl_master-7
     - 0.4 ns, 50%
     - +30
     - +15
     - +5
   * - dsl_master-8
     - 0.35 ns, 10%
     - +61
     - +18
     - +7
   * - dsl_master-9
     - 0.37 ns, 10%
     - +77
     - +16
     - +8
   * - dsl_master-10
     - 0.35 ns, 50%
     - +86
     - +16
     - +5
   * - dsl_master-11
     - 0.39 ns, 10%
     - +73
     - +18
     - +6

The large figures are all at the register bus read-back
(``u_fanout.read_partition`` to ``u_fanout.channel_read_data``), where an
``sg13g2_a22oi_1`` and an ``sg13g2_nand2_1`` drive about 0.1 pF each at 1.05 to
1.4 ns of slew. The two timers agree on the same parasitics: OpenSTA reads
``channel_read_data[0]`` at +1.131 ns on the flow's SPEF, as the flow does, and
at +1.045 ns on sign-off's, as sign-off does. The flow's extraction gives the
nand2_1's net 0.112 pF at the slow corner and sign-off 0.118 pF. Over all
nets, the flow's nominal capacitance lies within 0.2% of sign-off's in sum at
the top and 2.5% above it in the partition, and 1% of nets read more than 5%
light. The slew margin made no difference to
this error, so the top's setup is repaired to 0.39 ns, 0.3 ns for the base and
86 ps for the worst error seen, and slew and capacitance to 10% below their
limits at both levels, twice the largest shortfall of a net. The partition's
flow was never optimistic in setup (its 100 worst read 0 to 59 ps low), so its
setup margin is the base's 0.3 ns. Hold read at most 18 ps optimistic, which
both levels' hold margins (0.05 and 0.10 ns) cover.

Wire estimates
--------------

``make wire-rc`` (``scripts/wire_rc.py``) fits each routing layer's
resistance and capacitance per micron to the extracted nets of both levels. A
net's wire length on each layer comes from the routed DEF, and its wire
capacitance and the sum of its resistors from the nominal SPEF. Capacitance is
fitted as the sum over layers of length times capacitance per micron, by least
squares over the 20,744 nets of 20 um or more. Resistance is fitted the same
way after the via cuts, at the LEF's resistance, are taken off each net's sum.
The fit was made to the layouts of runs dsl_partition-4 and dsl_master-6, and
written to ``flow/lib/wire_rc.tcl`` for each corner, with the capacitance times
1.12 and 0.88 and the resistance unchanged. The wire settings for placement
(set_wire_rc) are the layer values weighted by each kind of net's length on
each layer.

.. list-table:: Fitted per-micron values, nominal
   :header-rows: 1

   * - Layer
     - Resistance (ohm/um)
     - Capacitance (fF/um)
     - Platform's values before (ohm/um, fF/um)
   * - Metal2
     - 0.436
     - 0.145
     - 2.54, 0.169
   * - Metal3
     - 0.438
     - 0.208
     - 1.54, 0.183
   * - Metal4
     - 0.439
     - 0.129
     - 0.63, 0.166
   * - Metal5
     - 0.439
     - 0.183
     - 0.68, 0.086

The fit leaves a mean error of 17% on a single net's capacitance, since it
cannot see neighbours. With it, setup at global routing reads 0.15 ns below
the extracted figure at both levels (partition +0.476 against +0.627 after
routing, top +0.445 against +0.609 in run dsl_master-8), so repair before
routing now errs on the safe side.

Output ports
------------

An output's budget counts from a reference register that the SDC names. The
router times it as a capturing register, with its early arrival for setup and
late for hold and with reconvergence credit; sign-off's timer takes the late
arrival for setup and the early one for hold, without credit (review table,
H4). The router therefore reads every output lower than sign-off: by 31 to
227 ps at the top's slow corner and 45 to 111 ps in the partition's, and by up
to 90 ps at the fast corners. In run dsl_master-10 this made an output the
flow's worst slow-corner hold (``cl_rsp_data[111]``: router +0.249 ns, OpenSTA
on the flow's own SPEF +0.397 ns, sign-off +0.378 ns), 68 ps below sign-off.
The difference is on the safe side and is left as it is, and
``flow/timing_causes.txt`` lists the top's slow-corner hold with this cause.
The comparison prints the range over all output ports at every mode and
corner.

Not checked
-----------

Only sign-off's timing group ran. Routing, antennas, DRC, LVS, IR drop, the
project's own checks (flat timing, scan, per-bank latency) and the hand-off
views' consistency were not run on these layouts. The typical corner is not
compared. The spare cells that come with this release were not in these
layouts, and the margins will be read again on a layout that holds them.
