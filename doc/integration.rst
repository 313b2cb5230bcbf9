Integration notes
=================

``dsl_master`` is placed in the robot-drive ASIC as one hard block between the
pad ring and the motion-control core. It contains four instances of the
hardened partition ``dsl_partition`` and sixteen
RM_IHPSG13_1P_256x32_c2_bm_bist SRAMs. Its function, ports and registers are
given in the `Interface specification <interface.rst>`_, and its floorplan in
the `specification <specification.rst>`_ (Floorplan). Two derivatives with
the same ports and partition can be placed in its stead: ``dsl_master_compact``
(release 1.5) and ``dsl_master_x64`` (release 1.6), which holds the frame
memory in eight RM_IHPSG13_1P_256x64_c2_bm_bist SRAMs.

Figures that follow the layout, such as the die, the slacks, the IR drop, the
clock arrival and skew and the chain lengths, are collected under Results,
each with the run that gave it.

Changes in release 1.6
----------------------

Release 1.6 adds a derivative for a slot of at most 2,200 um by 1,850 um,
``dsl_master_x64``, with the frame memory in eight 256x64 SRAMs, each holding
two lanes of a quad. The 2:1 block and the compact derivative stay as release
1.5 laid them out, byte for byte. An integrator takes one of the three.

- What stays: the ports and their names, the function, registers and
  revision (ID 0x44534C03), the hardened partition and its views (release
  1.4's layout byte for byte), the pin edges and the north pin order, the
  port budgets, clock uncertainties and constraints (the derivative's are the
  2:1 block's), the power grid's layers and pitch, the scan chains' count,
  and the spare and revision cell scheme.
- The top module is ``dsl_master_x64``, and its LEF macro, GDS top cell,
  netlist module and Liberty cell carry that name, where the compact
  derivative's are named ``dsl_master``. A chip netlist that takes this
  derivative instantiates ``dsl_master_x64`` with the same port list. The RTL
  is the same sources with ``MEMORY_256X64`` defined, which the views' RTL
  file list (``dsl_master_x64_rtl.f``) carries.
- The memory macros are eight RM_IHPSG13_1P_256x64_c2_bm_bist (784.48 x
  118.78 um), merged into the GDS, in place of sixteen 256x32. Their
  figures against the 256x32's are in the specification (Derivative with
  256x64 SRAMs, Memory).
- The bridge's wait differs. A memory access from AHB-Lite also waits while
  a partition writes a parameter word to the other lane of its SRAM, so
  under partition traffic it can take more wait states than at the other
  tops, within the same bound (`Interface specification <interface.rst>`_,
  Frame memory arbitration). The data seen at every port is the same.
- New for the derivative: its outline (2,177.76 x 1,810.62 um, 1.20:1), its
  pin positions (``dsl_master_x64_pins.csv``), its grid over the new outline
  with the feed points at both ends of its 24 TopMetal2 stripes of each
  net, its clock trunk, its spare groups' places and all its top views.
- The derivative's clock reaches the partitions' clock pins at 0.79 to 0.82 ns at
  the slow corner, against 1.12 to 1.23 ns in the 2:1 block and 0.80 ns in
  the compact derivative (Results).

Changes in release 1.5
----------------------

Release 1.5 adds a derivative of the block for a slot of at most 2,350 um by
1,850 um, ``dsl_master_compact``, beside the 2:1 block, which stays as
release 1.4 laid it out. An integrator takes one of the two.

- What stays: the RTL and netlist module ``dsl_master`` with its ports,
  function, registers and revision (ID 0x44534C03), the hardened partition
  and its views (release 1.4's layout byte for byte), the pin edges and the
  north pin order, the port budgets, clock uncertainties and SDC sources,
  the power grid's layers and pitch, the scan chains' count, and the spare
  and revision cell scheme.
- What is new for the derivative: its outline (2,308.80 x 1,825.74 um,
  1.26:1), its pin positions (table in ``build/views/dsl_master_compact/``),
  its grid over the new outline with the feed points at both ends of its 24
  TopMetal2 stripes of each net, its clock trunk, its spare groups' places
  and all its top views: GDS, LEF, netlist, SPEF, Liberty, SDC views, pin
  table, spare and revision lists, and scan chains.
- Both views carry the module name ``dsl_master``: the LEF macro, the GDS
  top cell, the netlist and the Liberty cell of the derivative are named as
  the 2:1 block's, so a chip netlist instantiates either without change. The
  file names carry ``dsl_master_compact``.
- The derivative's clock reaches the partitions' clock pins at 0.80 ns at the
  slow corner, against 1.12 to 1.23 ns in the 2:1 block, so its insertion
  delay at the ``clk_core`` pin is about 0.3 ns less (Results).

Changes in release 1.4
----------------------

Release 1.4 is a new base of revision 3, laid out again at both levels to
draw less power on the workload (specification, Power). Its function, ports
and registers are release 1.3's, and ID reads 0x44534C03. For integration:

- The pins, pin order, outline, power grid and clock structure of both levels
  are those of releases 1.0 to 1.3, so the LEF abstracts have the same pins
  and size and the placement in the ASIC needs no change.
- The GDS, netlists, SPEF, Liberty and SDC views of both levels are new. The
  placement and the clock trees are new, and the scan chains are stitched
  again by location, so their order changes (lengths under Results).
- Register groups that hold their value in most cycles are clock-gated in the
  RTL, so the partition has more clock gates behind its ``clk_core`` pin and
  its Liberty views give its new insertion delay (1.21 to 1.35 ns at the slow
  corner, at the tree stage). The top balances its registers to it.
- Spare flops wait with their clock pins on a tie-low, and each spare group
  has a kept leaf of its clock to which a change joins them by metal (see
  Metal-only changes). The spare list names each flop's tie and leaf.
- The top's sign-off configuration holds a goal of at most 22.0 mW on the
  workload, and every later change on this base carries it.

Changes in release 1.3
----------------------

Release 1.3 is revision 3: the sync strobe may be active low, selected by top
register CONTROL bit 1 (``sync_falling``), and ID reads 0x44534C03 (`Interface
specification <interface.rst>`_, Top registers and Sync strobe and time
base). With bit 1 at 0, its reset value, the block behaves as revision 2. The
change is made in metal on release 1.2's routed top, with six of its spare
cells and one revision cell (specification, Revision 3 and metal-only
changes). For integration:

- The partition is release 1.2's, with all its views.
- The top's pins, pin order, outline, power grid, placement and clock tree
  are release 1.2's, so its LEF abstract has the same pins and size. No cell
  was added, removed, moved or resized (sign-off's frozen check against
  release 1.2's routed top).
- The top's GDS, netlist, SPEF, Liberty and SDC views are new. In the GDS only
  Metal1 to Metal4 and Via1 to Via3 differ from release 1.2's; the base
  layers, Metal5 and the top metals are unchanged. ``dsl_master_layers.csv``
  lists each layer with its shape counts and the area of its difference.
- The register is stitched into scan chain 1, which holds 1,455 flops; the
  other chains are unchanged. The chain list of the hand-off is traced from
  the changed netlist.
- The spare list marks the six spares used, with their new function, and the
  revision list reads 0x03.

Changes in release 1.2
----------------------

Release 1.2 has the function of release 1.1 (revision 2: ID reads 0x44534C02,
and SYNC_COUNT and SLOT_COUNT are cleared by a write, see `Interface
specification <interface.rst>`_, Top registers). Both levels are laid out
again with spare cells and revision cells, so that later changes of function
or revision need only metal and via masks. For integration:

- The pins, pin order, outline, power grid and clock structure of both levels
  are those of releases 1.0 and 1.1, so the LEF abstracts have the same pins
  and size and the placement in the ASIC needs no change.
- The GDS, netlists, SPEF, Liberty and SDC views of both levels are new. The
  placement and the clock trees are new, and the scan chains are stitched
  again by location, so their order changes (lengths under Results).
- Each level holds spare cells, and the top holds eight revision cells for ID
  bits 7:0. ``make views`` lists them (see Hand-off views and Metal-only
  changes).
- The flow's last repair and its final timing read each corner's extraction,
  as sign-off does, and the base keeps at least 0.3 ns of setup slack at the
  slow corner at both levels for later changes.

Release 1.1 was an ECO on release 1.0's routed top, with release 1.0's
partition. Its views come from its own commit (`Releases <releases.rst>`_).

Metal-only changes
------------------

A later change of function or revision on a base (release 1.2, and now
release 1.4) keeps the base layers and changes only metal and via masks.
Revision 3 was the first such change, on release 1.2.

A new revision changes ID bits 7:0 at the eight revision cells. Each bit's net
leaves one of two abutting ties (``u_north.g_revision[N].u_cell.u_high`` or
``u_low``) by a Via1 and a Metal2 wire, and the router holds the net on
Metal2. For each bit that changes, the via and the Metal2 segment are moved
from one tie of the pair to the other. Nothing else changes: no cell moves,
and no other net is touched. Bits 31:8 of ID are not revision cells. The
revision list (``dsl_master_revision.csv``) gives each tie's position and
which one drives its bit.

A change of function uses the spare groups (specification, Spare and revision
cells). Each group holds two inverters, two buffers, two nand2, two nor2, an
a21oi, an o21ai, a mux2, an xor2 and two scan flops, and in the top's bank and
pair channels two delay cells as well, with inputs tied and outputs open. A
change brings its own layout script (``flow/eco/<name>.tcl``, specification,
Revision 3 and metal-only changes): the changed logic is mapped onto the
nearest free spares, their inputs are taken off the ties and joined to the
logic, dont-touch is cleared where the edits need it, and only the touched
nets are routed again, in a session that holds every other net fixed. Its
sign-off keeps the base layers frozen. On release 1.4 a spare flop's clock
pin sits on a tie-low of its group. A change that uses a flop moves its clock
pin by metal from the tie to its group's kept leaf, an ungated leaf of
``clk_core`` (``clk_fabric`` in the top's ``bridge`` group) whose loads are
registers and which holds at most 6 of them, so that both flops of a group
can join it within the fanout limit of 8. The spare list gives the leaf, its
loads, its distance from the group and its arrival at the slow corner; a
joined flop runs up to 0.24 ns ahead of the register mean, and its clock tree
check lists it under ``clock_tree`` in the change's frozen table (run
spare-join-1 joins both flops of the farthest group and passes sign-off's
electrical, slack and clocks checks). The change stitches the register into a
scan chain by metal. A register brought in by metal that feeds an
SRAM input needs about 0.67 ns of hold at the slow corner; the group's delay
cells give it. The spare list (``<level>_spares.csv``) gives every spare's cell,
group, position, orientation and, for flops, the clock, the tie that the
clock pin sits on, and the kept leaf with its loads, distance and arrival.

A change is made on the routed top that ``ECO_BASE`` names, the 2:1 block
unless another is named. Its patched RTL is synthesized and proved equal as
that top's module, with its defines and macro views, and its own checks run
under that top's check
names with the change's files, so the kinds of change that each top takes
are:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Change
     - ``dsl_master``
     - ``dsl_master_compact``
     - ``dsl_master_x64``
   * - revision or function in metal, with its script in ``flow/eco``
     - yes (scratch change ``spare_join``, run spare-join-2)
     - yes (scratch change ``spare_join``, run spare-join-3)
     - yes (scratch change ``spare_join``, run spare-join-4)
   * - the change's RTL patches synthesized, proved equal to the routed
       change and checked (scan, reset, flat timing, latency)
     - yes (release 1.3's change, on release 1.2)
     - yes, since its module is ``dsl_master``; not yet run
     - yes, as ``dsl_master_x64`` with ``MEMORY_256X64`` and the 256x64
       views; not yet run

Hand-off views
--------------

``make views`` writes the views of the partition and the three tops from
their final databases into ``build/views/<level>/`` and the timing reports
into ``build/views/reports/``. ``make <level>-handoff`` writes the views of
one level. None of them is committed. The compact derivative's files are
named ``dsl_master_compact*``, and the cell, macro and module inside them are
``dsl_master``, as in the 2:1 block's. The 256x64 derivative's files are
named ``dsl_master_x64*``, and so are the cell, macro and module inside them.
Its views add the RTL file list ``dsl_master_x64_rtl.f``, written by
``scripts/views/rtl_list.py`` from its design file: the define
``MEMORY_256X64`` and the sources that its synthesis reads.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - View
     - File
     - Contents, and the target that makes it
   * - GDS
     - ``<level>.gds``
     - The final layout, streamed by ``<level>-final``. A top's file has the
       four partitions and its SRAMs (sixteen 256x32, or eight 256x64 at
       ``dsl_master_x64``) merged in, with one top cell.
   * - LEF
     - ``<level>.lef``
     - Abstract for placement in the parent, written by ``<level>-final``
       (``flow/lib/final.tcl``) with its pins, obstructions on the layers
       that the level uses and the supply pins VDD and VSS.
   * - Liberty
     - ``<level>_slow_1p08V_125C.lib``, ``<level>_typ_1p20V_25C.lib``,
       ``<level>_fast_1p32V_m40C.lib``
     - Timing model in ``func``, written by ``<level>-views``
       (``flow/lib/views.tcl``) on the final database with that corner's
       parasitics, in one session a corner, from the functional constraints
       without their ``set_driving_cell`` line.
   * - netlist
     - ``<level>.v``
     - Final Verilog from ``<level>-final``, with the scan chains stitched.
   * - scan chains
     - ``<level>_scan_chains.txt``
     - Chain, position from ``scan_in`` and flop, one line a flop, as
       stitched after the first global placement.
   * - SPEF
     - ``<level>_slow_1p08V_125C.spef``, ``<level>_fast_1p32V_m40C.spef``
     - Parasitics of the final layout at maximum RC for the slow corner and
       minimum RC for the fast corner, written by ``<level>-spef``
       (``flow/lib/extract.tcl``).
   * - SDC
     - ``<level>_slow_1p08V_125C.func.sdc``, ``_slow_1p08V_125C.shift.sdc``,
       ``_fast_1p32V_m40C.func.sdc``, ``_fast_1p32V_m40C.shift.sdc``
     - The constraints that the level is built and signed off with, for
       each mode and each corner of the SPEF, with the port budgets written
       from the clock edge, by ``scripts/views/sdc_view.tcl`` (see SDC
       views).
   * - port budgets
     - ``dsl_partition.func.budgets.csv``, ``dsl_partition.shift.budgets.csv``
     - One row a partition port, written by ``scripts/views/budgets.tcl`` from
       the partition's SDC of each mode (see Port budgets).
   * - pins
     - ``dsl_master_pins.csv``
     - One row a top-level signal pin (pin, edge, layer, position in um),
       written by ``scripts/views/pin_table.py`` from the top's final DEF
       (see Pins).
   * - spare cells
     - ``<level>_spares.csv``
     - One row a spare cell or tie (instance, cell, group, position in um,
       orientation, for a flop its clock and leaf net, and whether it is
       used), written by ``scripts/views/spare_list.py`` from the final DEF
       (see Metal-only changes). A spare that a change uses also carries its
       new function and, for a flop, the RTL register that it holds, from the
       change's list of the spares it uses.
   * - revision cells
     - ``dsl_master_revision.csv``
     - One row a revision tie (instance, cell, bit, value, whether it drives
       the bit, position and net), written by the same script.
   * - changed layers
     - ``dsl_master_layers.csv``, for a change only
     - One row a GDS layer of the top (layer, datatype, the kit's name, metal
       or base, flat shape count in the base and in the change, XOR area in
       um\ :sup:`2`, and whether it differs), written by
       ``scripts/views/gds_layers.py`` from the change's merged GDS against
       the base's. The layers that differ are the masks that the change
       needs.
   * - timing reports
     - ``reports/<design>_<mode>_<corner>_paths.rpt``, ``_ports.rpt``,
       ``_clocks.rpt``
     - Worst paths by group, the port paths of each interface and the clock
       arrivals, for the partition alone, the top with the partitions as
       their Liberty views (``dsl_master``) and the flat design
       (``dsl_master_flat``), in both modes at both corners, written by
       ``make timing-reports`` (``scripts/timing_reports.tcl``).

``make views`` ends with ``scripts/views/check_views.py``. It fails unless
each view above was written and is not empty, each LEF holds its VDD and VSS
pins and its obstructions, each Liberty file is characterised at the corner of
its name, each macro of a level's netlist is placed as often in that level's
GDS and carries its layout there, the two SPEF files of a level are two
extractions, no SDC view sources or reads another file, and each spare list
has its rows with a clock for every flop and the revision list drives each bit
from exactly one tie. The revision list must read the low byte of ID in the
RTL that the top is built from (0x02 for release 1.2, 0x03 for revision 3),
every used spare must carry its function and every used flop its register, and
a change's layer list must show at least one layer that differs and no base
layer that does.

The layer comparison takes the two layouts cell by cell. Where a cell's shapes
or placements differ, the boxes of the differences are carried up to the top,
and each layer is XORed only inside those boxes, since the two layouts are
equal outside them. Its result is exact, and with four threads it took 17 to
21 s on release 1.2's top against copies of it with shapes added on Metal2,
Metal3 and Activ (``make check-selftest-own``, cases ``gds_layers``). A layer counts as changed when its XOR area or its flat
shape count differs. Every layer that is neither metal nor via (Activ,
GatPoly, Cont, the wells and implants, and the marker layers) is a base layer,
and the script fails if one of them differs, if either file cannot be read, or
if the two top cells differ.

The SRAM's fast view is characterised at fast_1p32V_m55C and is used for the
fast corner. The kit's extraction rules are nominal only, so the maximum and
minimum RC are the nominal capacitance times 1.12 and 0.88, with the
resistance unchanged, as sign-off takes them. The typical Liberty view is
timed with the nominal extraction.

The timing reports read every output port lower than sign-off does, in setup
and in hold alike, and flat timing times the ports in the same way. On
sign-off's own parasitics the gap at the slow corner is 0.14 to 0.18 ns on
``clk_core`` and 0.04 ns on ``clk_fabric`` at the top, and 0.09 ns in the
partition, and at the fast corner 0.02 to 0.08 ns. The top's ``enc_tx[5]``,
for example, has +1.242 ns of setup in the reports and +1.417 ns in sign-off.
Input ports agree within 4 ps (run port-timing-1). Both timers count an output
budget from the clock arrival of the reference register that
``at_mean_arrival`` names, but take it from opposite sides of the derate.
Sign-off's timer uses the late arrival for setup and the early one for hold,
with no clock reconvergence credit. The router, which the project's sessions
run in, times the reference as a capturing register, early for setup and late
for hold, less the pessimism of the clock buffers that it shares with the
launching register. At the top's slow corner sign-off's setup reference lies
0.12 ns after the mean arrival and the router's 0.03 ns before it, so the
reports are the closer reading of the budgets. The slacks under Results are
sign-off's, but for those of flat timing.

The Liberty views are written in ``func`` only and serve ``shift`` as well,
because the func view holds every arc that ``shift`` uses. A scan flop keeps
its scan-input arcs whatever ``scan_en`` holds, so setup and hold at
``scan_in`` and the clock to ``scan_out`` are in the view. The functional arcs
that ``shift`` disables stay in it and only add paths, which the parent times
at the 40 ns shift period. ``scan_en`` and ``test_mode`` are static in each
mode and have no arcs. The top's sign-off in ``shift`` reads the partition's
func views, and flat timing checks the same paths on both levels' netlists
and parasitics, in both modes at both corners.

SDC views
---------

The constraints in ``constraints/`` count each port budget from the mean
clock arrival at the level's registers, through the sign-off command's
``at_mean_arrival``, so they can only be read where that command is
installed. The SDC views carry the same constraints with that arrival written
in as numbers. Because the arrival differs between corners (in the
partition 1.206 ns at the slow corner and 0.482 ns at the fast, see Results),
there is one view for each mode and each corner of the SPEF views, to be read
with the Liberty and SPEF of the same corner.

``scripts/views/sdc_view.tcl`` reads the level's constraints of one mode on
its final database, with that corner's parasitics and the clocks propagated.
For each clock that a budget counts from, it takes the arrival of the rising
edge at the clock pins of the clock's registers, leaving out the SRAMs, the
partitions and the clock gates, and picks the register whose arrival, midway
between earliest and latest, lies nearest the mean of them all, as the
constraints' reference pin does. Each budget is then written from the clock
edge. That register's latest arrival is added to the maximum input delays and
taken off the maximum output delays, and its earliest arrival is used in the
same way for the minimum delays, because a delay from a register's clock pin
counts from its latest arrival in setup and its earliest in hold. The timer
writes the constraints back with every list resolved and the clocks
propagated. The first lines of each view name the script, the constraints,
the layout with its SHA-256 sum, the parasitics, the register and its
arrivals, and the mean.

``make sdc-views-check`` reads each level's views in a plain OpenSTA session
(the netlist, the SPEF, the partition's Liberty views for the top, the kit's
Liberty and the SDC view), and again with the level's constraints and the
sign-off command's helper in place of the SDC view, and compares the setup and
hold slack of every port. They must agree within 10 ps, a tenth of the 0.1 ns
to which the specification gives the budgets. Up to release 1.1 the views
wrote the mean of every register's earliest and latest arrival. On release
1.2's top that differed from the helper by 11.2 ps on the ``ahb_*`` ports at
the slow corner, since the register nearest the mean on ``clk_fabric`` has a
narrower spread between its earliest and latest arrival than the average, and
the check failed in the release run's first attempt. With the register's own
arrivals the largest difference is 0.2 ps in the partition and 4.4 ps at the
top, on ``cl_fault``, where the helper picks another register of
``clk_core`` near the mean (run signoff-4).

Against the partition's own sign-off, the port slacks of its SDC views were
within 25 ps at the slow corner and 10 ps at the fast corner in run
sdc-views-1. The difference comes from the SPEF views, which the project's
extraction writes and which read slightly differently from the sign-off
command's own extraction. The constraints with the helper on the same SPEF
views differ from sign-off by as much. The top's views were not compared with
a sign-off run of the top.

Pins
----

.. list-table:: Top level
   :header-rows: 1
   :widths: 12 12 76

   * - Edge
     - Layer
     - Pins
   * - north
     - Metal4
     - AHB-Lite at the west end, then ``sync_strobe``, then the control-loop
       port with ``cl_rsp_data`` from bit 0 to bit 127, then ``cl_fault``,
       west to east. The pitch is 1.92 um, and 3.84 um within each 32-bit
       lane of ``cl_rsp_data``, which is centred over the gap that its
       return climbs through.
   * - south
     - Metal2
     - the 24 encoder signals under their partitions, per axis ``enc_rx``,
       ``enc_tx``, ``enc_tx_en``, axis 0 westmost, at a 4.8 um pitch
   * - west
     - Metal3
     - ``clk_fabric``, ``rst_fabric_n`` and chain 3 level with the north
       strip, ``clk_fabric`` northernmost. ``clk_core``, ``rst_core_n``,
       ``test_mode``, ``scan_en`` and the chains of the core domain (0 to 2
       and 4 to 19) level with the landing strip, which the partitions'
       scan pins face.

The north edge order is the motion-control core's placed pin order. It is
written once, in ``flow/dsl_master/north_pin_order.tcl``, and is kept. A
change to it is a change to the core's placement as well, and is made in both
blocks together. The pin positions along each edge follow the floorplan and
move when it changes.

``dsl_master_pins.csv`` lists the top's signal pins with their edge, their
layer and their position in um from the die's lower left corner, x on the north
and south edges and y on the west edge, sorted by edge and position. It is
written from the final DEF, and ``scripts/views/pin_table.py`` writes no table
if the north pins, read west to east, leave the order of
``north_pin_order.tcl``, or if a signal pin is off the die's edge. The
floorplan check of CI holds the placed design to the same order.

The compact derivative has the same edges, layers, pitches and north order.
Its lanes of ``cl_rsp_data`` are centred over gaps whose middles lie at
492.24, 1,002.48, 1,306.32 and 1,816.56 um (the pins 0.24 um east of them, on
the site grid), from ``cl_rsp_data[0]`` at 373.44 um, and its north pins end
at 1,997.28 um (``cl_fault[7]``) on a 2,308.80 um edge;
``dsl_master_compact_pins.csv`` gives every position.

The 256x64 derivative has the same edges, layers, pitches and north order,
with AHB-Lite at the west end. Its lanes of ``cl_rsp_data`` cannot all stand
over their gaps, since lane 0's gap at the west edge lies under the AHB-Lite
pins, so they stand in order at least 245.76 um apart, centred at 433.92,
964.32, 1,210.56 and 1,960.32 um, and its north pins end at 2,140.80 um
(``cl_fault[7]``) on a 2,177.76 um edge;
``dsl_master_x64_pins.csv`` gives every position.

The partition has its clock, reset, scan, time base, register bus, fault and
write port pins on its north edge, on Metal4 at a 1.44 um pitch, in that
order from 47.04 um (``clk_core``) to 422.88 um (``wr_data[127]``). Its
encoder pins are on its south edge, on Metal4 at a 2.40 um pitch, each
channel's three under its half of the partition. All four instances share one
abstract, so their pins sit at the same offsets.

Port budgets
------------

The top's budgets are the ASIC's, given as the delay outside the block. They
count from the mean clock arrival at the block's registers, and minimum input
and output delays are 0 ns.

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
   * - ``scan_in``, ``scan_out``
     - ``clk_core``, ``clk_fabric`` for chain 3
     - 1.0
     - 1.0
     - ``sg13g2_buf_4``
     - 10 fF

In ``shift`` the scan ports get 16.0 ns outside, 40% of the period, and all
other ports 10.0 ns. ``enc_rx`` and the resets are asynchronous and are bounded
by a ``set_max_delay`` of 6.0 ns from the pin, with hold cut. ``test_mode``
and ``scan_en`` are static in each mode.

Each partition port is given 60% of the period outside the partition, as the
specification derives under Partition port budgets. The tables
``dsl_partition.func.budgets.csv`` and ``dsl_partition.shift.budgets.csv`` are
generated from the partition's SDC by ``scripts/views/budgets.tcl``, which
reads the constraints in a timing session, writes them back one port at a
time and fails if any port other than the clock is left without a delay.
Their columns are the port, its direction, its kind (``budget``, ``bound`` or
``clock``), the clock, the maximum and minimum delay outside, the time left
inside the partition and that time as a share of the period, and the
``set_max_delay`` bound where one applies.

.. list-table:: Partition
   :header-rows: 1
   :widths: 34 12 12 14 14 14

   * - Ports
     - Mode
     - Outside (ns)
     - Inside (ns)
     - Share inside
     - Bound (ns)
   * - all inputs and outputs but ``clk_core`` and ``enc_rx``
     - ``func``
     - 4.000
     - 2.666
     - 40%
     -
   * - the same
     - ``shift``
     - 24.000
     - 16.000
     - 40%
     -
   * - ``enc_rx``
     - both
     - 0.000
     -
     -
     - 6.000

The setup uncertainty (0.19 ns in ``func``) comes off the time inside, which
leaves 2.5 ns for one register and its pin wire. The partition's ports are
timed with a ``sg13g2_buf_4`` driver and a 10 fF load, and its views are
written without the driver, since the parent drives the pins with its
cells.

The budgets of the two levels are checked together by flat timing
(``make flat-timing``). It reads the top's netlist with each partition
instance as the partition's netlist and parasitics, in both modes at both
corners, with each corner's extraction and the top's SDC. Its ``boundary``
group holds the paths through the partition pins, so a path whose two sides
together miss the period fails there, whatever the budgets on each side gave.

Clocks
------

The clocks, their uncertainties and the modes are given in the specification
(Clocks, resets and modes). Both clock pins are on the west edge.
``clk_core`` reaches the partitions, the SRAMs and the top's core-side
registers, and ``clk_fabric`` stays in the north strip's bridge.

The top's ``clk_core`` tree is balanced against each partition's insertion
delay, which the partition's clock pin carries in its Liberty views
(``min_clock_tree_path`` and ``max_clock_tree_path``), so that the top's
registers and the partitions' registers see the same mean arrival. The top's
views carry the top's insertion delays for both clocks in the same way. Port
budgets count from the mean arrival at each level's registers, so the port
registers must lie close to that mean. Sign-off bounds their distance from
the mean at 0.3 ns in the partition and 0.5 ns at the top in ``func``, and at
0.8 ns and 1.2 ns in ``shift``. The arrivals and distances of the present
layouts are given under Results.

The SRAM clock pins are tapped ahead of their bank's registers, as the
specification gives under Clock distribution, so they are no sinks of the
balanced tree and are left out of the mean arrival.

Resets
------

``rst_core_n`` and ``rst_fabric_n`` are asynchronous and active low. Each is
synchronised in its domain at the top, so either can be asserted alone,
and its release is stretched to 16 to 20 edges of the domain's clock however
short the pulse was. The behaviour at the ports, cycle by cycle, is given in
the interface specification (Resets). The first legal access after each
reset is:

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Reset
     - While asserted
     - First legal access after release
   * - ``rst_core_n``
     - ``cl_req_ready``, ``cl_rsp_valid``, ``cl_rsp_data`` and ``cl_fault``
       are 0, the encoder lines are idle, the partitions' write ports are
       refused, and AHB transfers end with ERROR
     - A control-loop request at the first edge at which ``cl_req_ready`` is
       1, at most 22 ``clk_core`` edges after the pin rises. An AHB access
       once the fabric side has seen the core reset end, at most 4
       ``clk_fabric`` edges after the core's internal reset ends. Accesses
       before then end with ERROR.
   * - ``rst_fabric_n``
     - ``ahb_hreadyout`` and ``ahb_hresp`` are 0, so no address phase is
       accepted, and the control loop and the channels run on
     - The AHB address phase sampled at the edge that ends the two-cycle
       ERROR that follows the release.

While its fabric domain is in reset the slave holds ``ahb_hreadyout`` low, so
that no transfer is accepted while the logic behind the port is in reset. This
differs from the AHB-Lite convention of a slave holding HREADYOUT high during
reset. A fabric bus whose master runs while ``rst_fabric_n`` alone is low is
stalled until the release and its two-cycle ERROR.

A core reset leaves the whole frame memory undefined, because the bank
commands can change inside the SRAMs' hold window as it asserts. The
control-loop port still returns the zero record for any slot not written
since the reset. After a reset in ``test_mode`` the release timing is not
specified.

The partition has one reset, ``rst_core_n``, which the top drives from its
synchronised core reset. Its release is timed as data on ``clk_core`` against
the partition's budget, so a parent must release it synchronously to
``clk_core``.

Power
-----

The block has one supply, VDD and VSS. The top's grid is TopMetal1 (vertical)
and TopMetal2 (horizontal), stripes 2.2 um wide at a 75.6 um pitch, and both
layers carry its supply pins in its LEF. Signals stay on Metal1 to Metal5.
Inside, the SRAMs' VDD! and VDDARRAY! are joined to VDD and VSS! to VSS. The
partition's grid is its Metal1 rails and Metal5 straps 1.6 um wide. The
Metal5 straps are the partition's supply pins, and the top's TopMetal1
stripes cross and join them.

Static IR drop is at most 3% per rail. The drops of the two levels add, so the
limit is shared as 1.5% at the top, from its pins to the partitions' pins and
its cells, and 1.5% in each partition, from its Metal5 pins to its cells.
At the typical corner's 1.20 V that is 18 mV for each level. The sign-off of
each level checks that level's share.

Sign-off feeds the top at both ends of each TopMetal2 strap, at the core's
west and east edges (40 points on VDD, 42 on VSS), where the ASIC's
TopMetal2 straps are to join it. The drop in the ASIC's grid up to those
points is outside the block's budget. The top's drop counts each partition at
the power of the partition's run, so it is an estimate. The partition's drop
is taken with the partition fed over all of its Metal5 straps, and the points
at which the top's stripes cross them are not modelled.

The derivatives are fed in the same way at the ends of their own TopMetal2
stripes: 24 of each net at the compact derivative, and 24 of each net, 48
points a net, at the 256x64 derivative (``signoff/dsl_master_x64.power.toml``).

Scan
----

Full scan has twenty chains on ``scan_in[19:0]`` and ``scan_out[19:0]``, all
on the west edge. The chain files among the views give each chain's flops in
order from ``scan_in``. The top's file holds chains 0 to 3, and the
partition's file holds its chains 0 to 3, which are the top's chains 4p+4 to
4p+7 in ``u_partition<p>``.

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 32

   * - Chains
     - Clock
     - Flops
     - Ports
   * - 0 to 2
     - ``clk_core``
     - the top's
     - ``scan_in[2:0]``, ``scan_out[2:0]``
   * - 3
     - ``clk_fabric``
     - the top's fabric-side flops
     - ``scan_in[3]``, ``scan_out[3]``
   * - 4p+4 to 4p+7
     - ``clk_core``
     - ``u_partition<p>``, through its ``scan_in[3:0]`` and ``scan_out[3:0]``
     - ``scan_in[4p+7:4p+4]``, ``scan_out[4p+7:4p+4]``

No chain mixes clocks, and no chain ends on a synchroniser's first stage.
Chains are stitched by location, so their lengths follow the layout and are
given under Results. In ``shift``, ``scan_en`` and ``test_mode`` are 1 and both
clocks run at 25 MHz. In ``test_mode`` the reset synchronisers are bypassed
and the reset ports act directly on the flops, so the resets must be held
inactive during shift and capture unless they are under test. The SRAMs are
not covered by scan, and the block offers no memory test of them.

Results
-------

The figures below are those of release 1.4's release run, signoff-6, which
built both levels from a clean checkout of commit 3056978; its layouts are
those of runs dsl_partition-8 and dsl_master-13, which release 1.5's run
(signoff-7) rebuilt byte for byte with the same figures. The compact
derivative's figures and the 256x64 derivative's follow in tables of their
own. Release 1.2's figures follow
in parentheses where they changed. Release 1.3's change on release 1.2's top
follows in its own table.

.. list-table::
   :header-rows: 1
   :widths: 34 20 24 22

   * - Figure
     - Partition
     - Top
     - Run
   * - outline
     - 469.44 x 703.08 um (1.50:1)
     - 3,075.36 x 1,553.58 um (1.98:1, 4.78 mm2)
     - signoff-6
   * - setup slack, slow corner, sign-off
     - +0.753 ns (+0.750 ns)
     - +0.765 ns (+0.667 ns)
     - signoff-6
   * - hold slack, fast corner, sign-off
     - +0.104 ns (+0.093 ns)
     - +0.107 ns (+0.102 ns)
     - signoff-6
   * - flat timing across both levels, setup at the slow corner (all
       paths, paths through a partition pin) and hold at the fast corner
       (all paths, paths through a partition pin)
     -
     - +0.750 and +1.071 ns, +0.105 and +0.215 ns (+0.675 and +0.941 ns,
       +0.103 and +0.169 ns)
     - signoff-6
   * - static IR drop
     - 0.036% (0.049%)
     - 0.18% (0.23%)
     - signoff-6
   * - mean ``clk_core`` arrival at the registers, slow, typical and fast
     - 1.235, 0.764 and 0.493 ns (1.206, 0.746 and 0.482 ns)
     - 2.295, 1.427 and 0.932 ns (2.244, 1.410 and 0.937 ns)
     - signoff-6
   * - mean ``clk_fabric`` arrival at the registers, slow, typical and fast
     -
     - 0.584, 0.368 and 0.246 ns (0.582, 0.366 and 0.244 ns)
     - signoff-6
   * - register skew and port skew, sign-off's clocks check
     - 0.328 ns and 0.221 ns
     - 0.567 ns and 0.271 ns
     - signoff-6
   * - scan chain lengths
     - 608, 607, 608 and 606
     - 1,453, 1,454, 1,451 and 100
     - signoff-6
   * - spare cells and ties, groups
     - 168 and 60 in 12 groups
     - 254 and 93 in 17 groups
     - signoff-6
   * - farthest logic cell from a spare group
     - 107.6 um
     - 489.9 um (581.3 um)
     - signoff-6
   * - kept spare leaf farthest from its group
     - 30.1 um
     - 53.6 um
     - signoff-6, spare-join-1
   * - farthest north port cell from its nearest north group, wire
     -
     - 391.9 um (1,392 um)
     - signoff-6 layout, ``make spare-wire``
   * - power on the bench's workload
     - 2.02 mW (3.65 mW)
     - 14.20 mW, partitions included (24.48 mW)
     - signoff-6
   * - control-loop read latency, each of the 16 banks, routed netlists with
       the layout's delays at the slow and fast corners
     -
     - 6 cycles
     - signoff-6
   * - worst ratio of the stricter antenna deck
     - 195.6
     - 199.3
     - signoff-6

The arrivals and the port registers' distance from them are those of the
sign-off's clocks check, in ``func``. The SDC views carry the arrivals of the
release's own layout.

.. list-table:: The compact derivative, release 1.5
   :header-rows: 1
   :widths: 50 30 20

   * - Figure
     - Value
     - Run
   * - outline
     - 2,308.80 x 1,825.74 um (1.26:1, 4.22 mm2)
     - signoff-7
   * - setup slack at the slow corner, hold slack at the fast corner,
       sign-off
     - +0.566 ns and +0.108 ns
     - signoff-7
   * - flat timing, setup at the slow corner (all paths, paths through a
       partition pin) and hold at the fast corner (all paths, paths through
       a partition pin)
     - +0.576 and +1.186 ns, +0.105 and +0.183 ns
     - signoff-7
   * - static IR drop
     - 0.15%
     - signoff-7
   * - mean ``clk_core`` arrival at the registers, slow, typical and fast
     - 1.926, 1.240 and 0.849 ns
     - signoff-7
   * - mean ``clk_fabric`` arrival at the registers, slow, typical and fast
     - 0.590, 0.372 and 0.249 ns
     - signoff-7
   * - register skew and port skew, sign-off's clocks check
     - 0.332 ns and 0.126 ns
     - signoff-7
   * - ``clk_core`` at the partitions' clock pins, slow
     - 0.800 to 0.804 ns
     - clock-trunk-1
   * - scan chain lengths
     - 1,453, 1,454, 1,451 and 100
     - signoff-7
   * - spare cells and ties, groups
     - 254 and 93 in 17 groups
     - signoff-7
   * - farthest logic cell from a spare group
     - 955.3 um (an encoder port cell beside the partition row)
     - ``make spare-wire``
   * - kept spare leaf farthest from its group
     - 59.5 um
     - signoff-7, spare-join-3
   * - farthest north port cell from its nearest north group, wire
     - 302.3 um
     - ``make spare-wire``
   * - power on the bench's workload, partitions included
     - 14.72 mW
     - signoff-7
   * - control-loop read latency, each of the 16 banks
     - 6 cycles
     - signoff-7
   * - worst ratio of the stricter antenna deck
     - 199.0
     - signoff-7

The derivative's ``clk_core`` reaches its registers about 0.37 ns earlier
than the 2:1 block's at the slow corner, since its trunk reaches the
partitions' pins in four stages; its SDC views carry its own arrivals.

.. list-table:: The 256x64 derivative, release 1.6
   :header-rows: 1
   :widths: 50 30 20

   * - Figure
     - Value
     - Run
   * - outline
     - 2,177.76 x 1,810.62 um (1.20:1, 3.94 mm2)
     - dsl_master_x64-3
   * - setup slack at the slow corner, hold slack at the fast corner,
       sign-off
     - +0.487 ns and +0.097 ns
     - dsl_master_x64-3
   * - flat timing, setup at the slow corner (all paths, paths through a
       partition pin) and hold at the fast corner (all paths, paths through
       a partition pin)
     - +0.509 ns and +1.426 ns, +0.100 ns and +0.191 ns
     - signoff-8
   * - static IR drop
     - 0.14%
     - dsl_master_x64-3
   * - mean ``clk_core`` arrival at the registers, slow, typical and fast
     - 2.010, 1.283 and 0.870 ns
     - dsl_master_x64-3
   * - mean ``clk_fabric`` arrival at the registers, slow, typical and fast
     - 0.595, 0.374 and 0.250 ns
     - dsl_master_x64-3
   * - register skew and port skew, sign-off's clocks check
     - 0.373 ns (aim 0.35 ns, open in ``signoff/pending``) and 0.109 ns
     - dsl_master_x64-3, clock-trunk-2
   * - ``clk_core`` at the partitions' clock pins, slow
     - 0.789 to 0.820 ns
     - clock-trunk-2
   * - scan chain lengths
     - 1,424, 1,425, 1,421 and 100
     - dsl_master_x64-3
   * - spare cells and ties, groups
     - 254 and 93 in 17 groups
     - spare-join-4
   * - farthest logic cell above the partition row from a spare group; the
       encoder outputs' cells beside the row
     - 363.4 um; 882.3 um
     - floorplan gate, spare-join-4
   * - kept spare leaf farthest from its group
     - 59.3 um
     - dsl_master_x64-3, spare-join-4
   * - farthest north port cell from its nearest north group
     - 263.1 um straight; the wire was not measured (``make spare-wire``
       not run)
     - floorplan gate on dsl_master_x64-3
   * - power on the bench's workload, partitions included; the SRAMs' share
     - 13.655 mW; 0.611 mW
     - dsl_master_x64-3
   * - control-loop read latency, each of the 16 banks
     - 6 cycles at both corners
     - signoff-8
   * - worst ratio of the stricter antenna deck
     - 199.6
     - signoff-8

The derivative's figures are those of its layout at commit 5f601ae (run
dsl_master_x64-3, final DEF sha256 292fff5632cd...), which the release run
rebuilds. Its arrivals at the partitions' pins were measured on the
four-thread build of the same trunk and placement.

.. list-table:: Release 1.3's change on the top
   :header-rows: 1
   :widths: 50 30 20

   * - Figure
     - Value
     - Run
   * - cells added, removed, moved and resized
     - 0, 0, 0 and 0
     - dsl_master_sync_falling-1
   * - nets rerouted (the specification's count)
     - 22 (22)
     - dsl_master_sync_falling-1
   * - spare cells used, by north group
     - ``north0`` 1, ``north1`` 3, ``north2`` 2, ``north3`` 0
     - dsl_master_sync_falling-1
   * - GDS layers that differ from release 1.2's
     - Metal1 to Metal4, Via1 to Via3
     - dsl_master_sync_falling-1
   * - new paths, worst setup at the slow corner and hold at the fast corner
     - +0.848 ns and +0.174 ns
     - dsl_master_sync_falling-1
   * - setup and hold of the top, sign-off
     - +0.667 ns and +0.102 ns, as release 1.2
     - dsl_master_sync_falling-1
   * - flat timing across both levels, setup at the slow corner and hold at
       the fast corner
     - +0.675 ns and +0.103 ns, as release 1.2
     - dsl_master_sync_falling-1
   * - power on the workload, static IR drop
     - 24.48 mW, 0.23%, as release 1.2
     - dsl_master_sync_falling-1
   * - revision list
     - 0x03
     - ``make views``

Sign-off status
---------------

One ``make signoff`` run from a clean checkout of commit 95e53c9 beside the
locked limits, which holds each level to the release bars, built the
partition and the three tops and gave SIGNOFF PASS at all four levels, with
every own-check line passing (runs/signoff-8.rst)
(release 1.6 in `Releases <releases.rst>`__). The register skew of the
256x64 derivative, 0.373 ns against its aim of 0.35 ns, is listed as open
in ``signoff/pending``. Each
top's goals include the base's setup reserve of 0.3 ns and the power goal of
22.0 mW, the compact derivative's the slot of 2,350 x 1,850 um and the 256x64
derivative's the slot of 2,200 x 1,850 um. Release 1.5's run is
runs/signoff-7.rst, release 1.4's runs/signoff-6.rst and release 1.3's
runs/signoff-5.rst.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Check
     - Partition
     - 2:1 top
     - Compact derivative
     - 256x64 derivative
   * - testbench on RTL and netlists, coverage, mutants
     - pass (signoff-8)
     - pass (signoff-8)
     - pass (signoff-8)
     - pass (signoff-8)
   * - equivalence, structure, clock-domain crossings, with the spares in
     - pass (signoff-8)
     - pass (signoff-8)
     - pass (signoff-8)
     - pass (signoff-8)
   * - setup and hold in ``func`` and ``shift``, slow and fast corners, port
       budgets, clock skew and slew, electrical limits
     - pass (signoff-8)
     - pass (signoff-8)
     - pass (signoff-8)
     - pass (signoff-8)
   * - placement, routing, antennas, grid, static IR drop, power
     - pass (signoff-8)
     - pass (signoff-8)
     - pass (signoff-8)
     - pass (signoff-8)
   * - DRC (main rules), LVS
     - pass (signoff-8)
     - pass (signoff-8)
     - pass (signoff-8)
     - pass (signoff-8)
   * - DRC (the kit's extra rules), outside the release run
     - pass (release 1.4's layout)
     - pass (release 1.4's layout)
     - pass (release 1.5's layout)
     - not run
   * - outline goals, setup slack at least +0.3 ns, power at most 22.0 mW
     - pass (signoff-8)
     - pass (signoff-8)
     - pass (signoff-8)
     - pass (signoff-8)
   * - flat timing across both levels, scan shift and capture, four-state
       reset simulation, read latency of every bank on the routed netlists
     -
     - pass (signoff-8)
     - pass (signoff-8)
     - pass (signoff-8)

Not run
-------

A release run of over 10,000 cells leaves out the kit's extra DRC rules at
both levels. They ran once on each level's layout of release 1.2 outside the
release run: at the partition in the run that recorded its figures
(dsl_partition-7), and at the top by hand, in 52 minutes (runs/drc-extra-1.rst).
Neither found a marker that sign-off counts. On release 1.3's changed top
they ran once after the release run and passed (runs/signoff-5.rst). On
release 1.4's partition and 2:1 top and on release 1.5's derivative they ran
once outside the release run and found no marker (runs/drc-extra-2.rst). On
the 256x64 derivative's top they were not run. No
metal fill is drawn, so the density rules, which only a filled layout can
meet, were not run either. The fill and its density check are left to the
ASIC's assembled GDS. The
partitions enter the top's timing by their Liberty views, and only flat
timing reads their netlists and parasitics.

The stricter antenna deck counts a layer's metal until the net reaches a
driver or diode through that layer or the ones below it, which sign-off's own
antenna check does not. ``make signoff`` runs it on the merged GDS of each
level: no net reached the limit of 200 in release 1.5 (worst 195.6 in the
partition, 199.3 at the 2:1 top and 199.0 at the compact derivative,
runs/signoff-7.rst), and none at the 256x64 derivative in release 1.6
(worst 199.6, runs/signoff-8.rst). A
ratio up to 220 may stand.

A spare flop's hold into an SRAM input, with the bank and pair channels'
delay cells, is first timed by the metal-only change that uses one; the base
only places the cells (review table, R18).
