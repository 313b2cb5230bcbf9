dsl_master_count_clear, run 1
=============================

The ECO of release 1.1 (clear-on-write SYNC_COUNT and SLOT_COUNT, ID
0x44534C02) on release 1.0's routed top, run dsl_master-5, whose database make
rebuilt from the release's scripts with a DEF equal to the release's. Eight
threads. The steps are those of the specification's section on the ECO.

.. image:: dsl_master_count_clear-1-cells.png

The picture is written by ``make dsl_master_count_clear-picture`` from the
ECO's final DEF. It frames the middle 90% of the added cells, 618 x 295 um
from (1227, 1258) um, which holds 328 of the 344: the north block on both
sides of the spine and the spine itself down to the partition row. Added cells
are red, released cells grey, and fill is left out. The other 16 are buffers
and gates on long nets that the change touches (the sync time's capture muxes
between the time base and SYNC_TIME, and slew buffers on the register
decode).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (dsl_master-5)
     - ECO
   * - setup, ``func``, slow corner, sign-off
     - +0.412 ns
     - +0.352 ns
   * - setup, ``func``, fast corner, sign-off
     - +2.617 ns
     - +2.618 ns
   * - hold, slow corner, sign-off
     - +0.334 ns
     - +0.334 ns
   * - hold, fast corner, sign-off
     - +0.113 ns
     - +0.113 ns
   * - setup and hold, slow corner, flow's extraction
     - +0.879 and +0.279 ns
     - +0.628 and +0.279 ns
   * - setup and hold, fast corner, flow's extraction
     - +2.496 and +0.110 ns
     - +2.497 and +0.110 ns
   * - placed cells, cell area
     - 23,406, 459,412 um2
     - 23,609, 460,986 um2
   * - router violations, antenna violations
     - 0, 0
     - 0, 0

The frozen check against release 1.0's final DEF kept ports, pins, pin order,
outline, placement and clock tree, with 141 exceptions::

    figures: cells_added=344 cells_removed=141 cells_resized=0 cells_moved=0 nets_rerouted=805
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 141 changes

Of the 344 added cells, 262 are copied from the patched synthesis and 82 were
added by repair (49 rebuffers, 14 slew buffers, 10 rebuilt gates, 9 fanout
buffers). The 141 removed cells are the released gates and hold buffers that
fed only the old next-state logic of the changed registers. The ECO's own
record counts 546 nets whose pins changed; sign-off counts 805 nets whose
wires differ, since the router also moved wires of neighbouring nets. The
equivalence checker proved the ECO's routed netlist equal to the patched RTL
(``make dsl_master_count_clear-equiv``), and sign-off's equiv and rtl checks
passed against the patched synthesis and the patched RTL.

Sign-off's worst setup path at the slow corner moved from the fan-out's read
data (``u_fanout.read_partition[0]`` to ``channel_read_data[28]``, +0.412 ns)
to a released path that the ECO loads more, from ``u_select.wait_count[18]``
to ``u_north.u_lookup.cl_req_ready`` (+0.352 ns). The slot request that this
path ends in now also drives the clear of SLOT_COUNT and its clock gate's
enable. In the flow's own timing the ECO's logic is the worst, from
``u_north.slot_count[2]`` to ``u_north.slot_count[31]`` through the
incrementer and the new clear (+0.628 ns), then the same path of SYNC_COUNT
(+0.712 ns).

This run was made with the release 1.0 bench, before the bench's patch, so
sign-off's power and IR checks stopped where the workload read ID 0x44534C02,
and the function checks were not run. LVS stopped at the partition's inside
because the partition's sign-off record was of an earlier GDS file of the
same layout. The full run on the patched bench is recorded in the release's
sign-off run.

How it got there
----------------

Four attempts on the way were judged from the patch report and the ECO's
first timing report, and each fix went into the next.

#. The first comparison of the two syntheses matched cones by structure. Its
   synthesis of the patched RTL maps the whole design anew, so 1,984
   endpoints differed in structure (every bank command, lane and select
   register among them) and the patch would have copied 5,443 cells. The
   comparison is now the equivalence checker's, register by register, which
   lists the 100 points that differ in function.
#. Nets were then taken from the routed design when they agreed over 4,160
   random start values. The first timing report showed SYNC_TIME bit 21
   arriving through the time base's incrementer: the capture mux had been
   given the time base's next value at bit 21, which differs from its present
   value only when bits 0 to 20 are all 1 and so agreed with it over every
   random value. A net is now taken only where both cones have the same start
   points, at most 16, and agree over every assignment of them. The patch grew
   from 258 to 268 cells.
#. The first repair ran on the whole database: it found 98 fanout and 22 slew
   violations on released nets at the placement estimate and inserted 206
   buffers in 197 nets, most of them nets that the ECO does not touch. Repair
   now holds every released cell and every untouched net dont-touch. Before
   repair the slow corner's setup was -1.694 ns (SLOT_COUNT's incrementer
   rebuilt from unit-size cells), after it +0.407 ns at the placement
   estimate.
#. New cells were placed at the middle of every cell on their nets, so a gate
   on a long released net went to that net's far end (cells at x 513 and
   2,636 um). A cell is now placed between the cells that drive its inputs
   and those that read its outputs.

Not checked in this run
-----------------------

The stricter antenna deck ran on the ECO's merged GDS separately (see the
release's sign-off run). The kit's extra DRC rules and density were not run,
as at release 1.0.
