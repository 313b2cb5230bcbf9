Specification
=============

``dsl_master`` is the encoder interface of the robot-drive ASIC. It runs eight
HIPERFACE DSL channels, one for each servo axis, and keeps their decoded frames
in a 16 KB banked frame memory that the motion-control core reads through a
fixed-latency port. Software reaches the memory and the registers through an
AHB-Lite slave on the fabric clock. The block is built in IHP SG13G2 at
150 MHz as a top level that holds four hardened copies of one partition,
``dsl_partition``, and sixteen RM_IHPSG13_1P_256x32_c2_bm_bist SRAMs. Two
derivatives of the top instantiate the same hardened partition:
``dsl_master_compact`` lays out the same netlist for a slot of at most
2,350 x 1,850 um, and ``dsl_master_x64`` holds the frame memory in eight
RM_IHPSG13_1P_256x64_c2_bm_bist SRAMs for a slot of at most 2,200 x 1,850 um
(Compact derivative, Derivative with 256x64 SRAMs).

Its ports, registers and line protocol, and the outcome of requests that meet
on one resource, are given in the `Interface specification <interface.rst>`__.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 11 15 19 31 12 12

   * - Level
     - Module
     - Instances
     - Contents
     - Planned cells
     - Synthesized cells
   * - partition
     - ``dsl_partition``
     - ``u_partition0`` to ``u_partition3``
     - ``CHANNELS`` channels, their write port and channel registers
     - 26,000
     - 8,627
   * - top
     - ``dsl_master``
     - one
     - crossbar, 16 SRAM banks, control-loop port, AHB-Lite bridge, top
       registers, time base, reset synchronisers
     - 22,000
     - 9,928

The synthesized figures count logic cells, flops and clock gates, and leave
out buffers and ties. The partition's come from run dsl_partition-2 (2,429
flops, 58 clock gates) and the top's from run dsl_master-3 (4,456 flops, 60
clock gates). The four partitions and the top together have about 44,400 cells
against the plan's 126,000.

``CHANNELS``, the number of channels in a partition, sets the size. It is
planned at 2, may be 1 or 2, and is fixed at the first synthesis to the value
that comes nearest the planned size. That value is 2, the largest allowed.
The difference from the plan lies in its estimate. The function that the
interface specification defines needs a third of the cells planned for the
partition and less than half of those planned for the top. No logic was added
to approach the planned size, and no part of the specified function was left
out. The frame memory and the top-level ports are for eight axes whatever the
value of ``CHANNELS``. It is defined in ``dsl_pkg``, and the partition is
instantiated with no parameter override.

Partition
---------

A partition runs on ``clk_core`` alone. Each channel has a receive path, an
estimator and comparator, a record builder with its queue, a transmit path and
its registers. The channels share the write port and the register bus.

Receive path
~~~~~~~~~~~~

``enc_rx`` goes from the pin straight into a ``sync_cell``. The oversampled
receiver after it takes 16 samples per bit. Its DPLL keeps a bit-phase counter
that is corrected in the cycle after each line transition, and the bit is
sampled at mid-phase. The phase update is a one-cycle loop. It is timed as a
single-cycle path at the slow corner with OCV, and it is neither pipelined nor
given a multicycle exception. The receiver ignores the line while its channel
transmits.

The 8b/10b decoder looks for K28.5, takes the running disparity from it, and
decodes the next 20 characters, flagging invalid codes, disparity errors and K
codes among the data. The frame parser runs the response window, checks the
CRC-8 and CRC-16, and sets the status bits of the record. It also reassembles
the parameter channel. Each valid parameter byte is appended to the channel's
stream, and every fourth byte completes a 32-bit word for the record queue.

Estimator, comparator and record builder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the end of each frame cycle the 40-bit position estimator updates its
estimate, extrapolating the fast channel by the last velocity when no fast
position arrived. The safety comparator checks safe channel 2 against the
complement of channel 1, and channel 1 against the estimate, and latches the
fault. The record builder then assembles one 128-bit record (estimated
position, safe position, time stamp, status). The 40-bit arithmetic may be
spread over several cycles, because frames are thousands of cycles apart.

Record queue and write port
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel has a two-entry queue that takes its records and parameter words.
When the queue is full the item is dropped and counted. A stalled write port
therefore does not stop a channel, and records written plus records dropped
equal records built. Under the frame memory's wait bound a partition holds
at most four items, two a channel, and a full queue needs five, so in every
sequence that this specification allows no item is dropped and OVERRUNS
stays 0 (run survivors-1). The write port takes the channels' queues in
turn. Its output register (``wr_valid``, ``wr_addr``, ``wr_mask``, ``wr_data``) sits at
the north pins and advances on ``wr_ready`` taken straight from the pin, so a
transfer is ``wr_valid`` and ``wr_ready`` high at one edge on both sides of the
boundary. ``wr_ready`` enables the whole 141-bit output register, which makes
it the partition's heaviest input within its 2.5 ns budget.

Transmit path
~~~~~~~~~~~~~

On a ``tb_sync`` pulse, or on its timer in timer mode, an idle channel
sends a master frame. The 8b/10b encoder starts each frame at negative running
disparity, the CRC-8 is computed over the three payload characters, and the
serialiser holds each bit for 16 cycles. ``enc_tx`` and ``enc_tx_en`` come
from registers at the south pins.

Channel registers
~~~~~~~~~~~~~~~~~

The register bus (``reg_*``) is registered at the north pins and decoded by
channel and register number. Reads have the fixed latency that the interface
specification gives, and ``fault`` carries each channel's latched fault to the
top through a register.

Top
---

Write path
~~~~~~~~~~

Each partition's write port lands in a three-entry buffer in the landing strip
above that partition, where the top adds the partition number to the quad
address. ``wr_ready`` is a register that is set at an edge only if at least two
entries were free just before it. Both sides of the port are registered, so
two writes can transfer before the top sees the first one, and both always
fit.

In each cycle the write select chooses one write, in round-robin order, among
the buffers whose oldest write touches no bank of the read being looked up in
that cycle, since that read takes the banks at the next edge. The chosen write
loads the write select register at the centre of the landing strip, and is
issued at the next edge, which loads the bank command registers of its quad:
lanes 1 and 2 through the spine, lanes 0 and 3 along the landing strip to
their columns. A record write is atomic, since its four words are written at
one edge on one row. The path from the lookup in the north strip down to the
write select is a single-cycle path across the north block. The lookup
therefore sits above the spine, and only the read's bank quad and valid bit
travel down.

Bank channel and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM has its bank command register (row, enable, write, data and bit
mask) and its read-data register beside it, in its pair channel or in the
north block's bank channel. The
``sram_bank`` wrapper ties A_DLY to 1 and the BIST port inactive. The crossbar
chooses each bank's command at each edge, with
the control-loop read first, then the selected partition write, then the
bridge access. Byte and halfword writes from the bridge use the SRAM's bit
mask.

Latest-index table and bypass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The north strip keeps, for each axis, the latest index L and the fill count F.
Both change at the edge at which a record's bank command is issued. The lookup
for a control-loop read, which loads the quad and row at edge 1, uses L and F
as a record write issued at that same edge leaves them. The write issued at an
edge is the content of the write select register, and the bypass takes its
axis, slot and valid bit from that register. Without this bypass, an age-63
read of a full ring looked up at the edge of a write to that axis's oldest slot
would return the newest record. A write issued one edge later meets the read
at the quad and waits.

Bounded wait
~~~~~~~~~~~~

The control-loop read has priority at every bank, so requests on consecutive
cycles return on consecutive cycles. Each landing buffer and the bridge count
the consecutive edges at which their oldest request was refused. When a count
reaches 32, ``cl_req_ready`` is held 0 for one cycle, so that two edges later
no read uses the banks and the oldest waiting requests take the free slot.
Accepted reads keep their latency. SLOT_COUNT counts these cycles.

Lane select and response
~~~~~~~~~~~~~~~~~~~~~~~~

The read's bank quad travels down the pipeline with it. Between edges 4 and 5
the lane select chooses, for each 32-bit lane j, among the read-data registers
of banks j, 4+j, 8+j and 12+j, and carries the lane to the response register
at its pins. A read whose age is not below F returns the zero record from the
same register.

Each lane's select sits beside its banks (see Floorplan), so that only the
selected 32 wires leave the lane. The bridge takes its memory word from the
same lanes. Each lane registers its own bank of the bridge's quad at the edge
after the read data, three edges after the bank grant, and the bridge's
result register takes the selected lane at the next edge. A single 16-to-1
select of the bridge's word spanned the whole memory band of the first
floorplan and missed setup after routing, as recorded in run dsl_master-3.

AHB-Lite bridge
~~~~~~~~~~~~~~~

The fabric side decodes the address phase straight from the pins into its
``ahb_hreadyout`` and ``ahb_hresp`` registers. IDLE and BUSY get a zero-wait
OKAY, and a NONSEQ or SEQ transfer gets wait states from its first data phase.
For a valid transfer the fabric side loads its held address, size and
direction registers, takes the write data in the first data-phase cycle, and
raises a request level. The level crosses to the core side through a
``sync_cell``. The core side copies the held fields, performs one memory word
access (lowest priority at its bank) or one register access, loads the held
read-data register and raises an acknowledge level, which crosses back
through another ``sync_cell``. The fabric side then ends the transfer with
OKAY and lowers the request, and the core side lowers the acknowledge. Since
the handshake has four phases, neither side can mistake a reset value for a new
transfer.

The held address, data, size, direction and read-data registers have no
functional reset (their flops' reset pins are tied inactive) and load only for
a new transfer. An asynchronous reset of one domain therefore cannot change
them while the other side is copying them.

Each side sees the other's reset through a synchroniser. While the core domain
is in reset, the fabric side answers ERROR and lowers its request. While the
fabric domain is in reset, ``ahb_hreadyout`` is 0, and the core side ignores
the request. An access that the core side is performing when the fabric reset
arrives is completed with the fields it was issued with, and no acknowledge is
raised for it. Two details keep the first access after a fabric reset legal.
The fabric side's synchronised copy of the core reset state has settled by the
edge that ends the two-cycle ERROR, so an address phase at that edge sees the
core's true state. A fabric reset drops the request at once, and the core side
lowers a raised acknowledge within three core cycles (20 ns), well inside the
160 ns that the fabric reset lasts at least. No stale acknowledge is then left
to complete the next transfer.

Registers take 32-bit accesses only. Top registers are in the north strip.
Channel registers are in the partitions and are reached over the register bus,
which fans out in the landing strip, where the read-back select also sits.

Time base
~~~~~~~~~

The time base is a free-running 32-bit counter on ``clk_core``. ``sync_strobe``
is registered at its pin. A rising edge of the registered strobe, while CONTROL
bit 0 is set, captures the counter into SYNC_TIME, increments SYNC_COUNT, and
sends a one-cycle ``tb_sync`` with ``tb_time`` to the four partitions through
registers.

Reset synchronisers
~~~~~~~~~~~~~~~~~~~

``rst_core_n`` and ``rst_fabric_n`` each have a synchroniser in their
domain at the top. The internal reset asserts as soon as the port falls. Its
release passes two flops and a counter and ends 16 to 20 edges after the port
rises, however short the pulse. The synchronised core reset reaches the
partitions through their ``rst_core_n`` pins. In ``test_mode`` both
synchronisers are bypassed and the ports act directly on all flops with a
reset.

The stretch is what lets the other domain see a short reset. A core reset
lasts at least 16 x 6.666 = 107 ns inside, while the fabric side needs about
three fabric cycles (30 ns) to see it and lower its request, and the core
side two more core cycles to see the request low. Without the stretch a short
core reset could end before the request fell, and the core would perform an
access that the fabric side had already answered with ERROR.

Control-loop read pipeline
--------------------------

A request is accepted at edge 0. Each row below is the register loaded at that
edge.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Edge
     - Register
     - Place
   * - 0
     - request (axis, age)
     - north strip, at the pins
   * - 1
     - quad and row, from L, F and the age, with the same-edge bypass
     - north strip, above the spine
   * - 2
     - bank command (row, enables)
     - bank channel, beside each SRAM of the quad
   * - 3
     - SRAM read (the SRAM latches its command)
     - SRAM
   * - 4
     - read data, at each SRAM's DOUT pins
     - bank channel
   * - 5
     - response, after the lane select
     - north strip, at the pins

The core samples the response at edge 6. The lane select is the path that
crosses the north SRAM row. If it cannot close, stages 1 and 2 are merged (the
quad and row register drives the SRAM inputs through the crossbar) and the
freed stage goes to the return.

Memory map
----------

Sixteen 256x32 single-port SRAMs form a 4096-word memory. Word w is in bank
w mod 16, row w / 16, so a 128-bit record occupies one row of one bank quad
and is written or read in one cycle. In ``dsl_master_x64`` lanes 0 and 1, and
lanes 2 and 3, of each quad share one 256x64 SRAM (Derivative with 256x64
SRAMs). The byte map of records, parameter buffers and registers, and the
register fields, are in the interface specification (Frame memory, AHB-Lite
slave, Top registers and Channel registers).

The SRAMs power up with random contents. The fill count makes the control-loop
port return the zero record for any slot not written since reset. A core reset
leaves the whole frame memory undefined, parameter buffers included, because
its asynchronous assertion can change a bank command inside the SRAM's hold
window.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 28 22 36

   * - Clock
     - Frequency
     - Uncertainty setup / hold
     - Reaches
   * - ``clk_core``
     - 150 MHz (6.666 ns)
     - 190 / 50 ps
     - partitions, SRAMs, crossbar, control-loop port, time base, core side of
       the bridge
   * - ``clk_fabric``
     - 100 MHz (10 ns), asynchronous to ``clk_core``
     - 300 / 50 ps
     - fabric side of the bridge

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 and both clocks run at 25 MHz (40 ns).

Each domain can be reset alone. The behaviour at the ports during and after a
reset of either domain, and the first legal access after each, are given in
the interface specification (Resets). A core reset clears each core register
that has a reset value, including the latest-index table and all channel
registers. A fabric reset leaves the control-loop port, the channels and the
frame memory running.

Test
----

Full scan has four chains in each partition and four at the top, twenty at the
top's pins. Chains are stitched by location, so their lengths follow the
layout. The lengths below are those of runs dsl_master-5 and dsl_partition-2.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Chains
     - Flops
     - Length
   * - 0 to 2
     - top, ``clk_core``
     - 1,453, 1,454 and 1,450
   * - 3
     - top, ``clk_fabric``, so that no chain mixes clocks
     - 99
   * - 4p+4 to 4p+7
     - ``u_partition<p>``, through its ``scan_in[3:0]`` and ``scan_out[3:0]``
     - 607, 608, 607 and 607

Revision 3 stitches its spare register into chain 1 by metal, between
``u_north.u_bridge_core.result[10]`` and ``result[1]``, so that chain holds
1,455 flops in release 1.3 (run dsl_master_sync_falling-1). The change's
scan check and its hand-off take the chains traced through the changed
netlist (``scripts/scan/trace_chains.py``). Every other spare flop stays out
of the chains.

Flops are swapped for scan flops (``sg13g2_sdfrbpq_1``) after the floorplan and
stitched by location after the first global placement. No chain ends on a
synchroniser's first stage. ``scan_en`` is buffered as a tree, built for the
fanout limit and not timed at speed, because neither mode times it (4,392 pins
behind 953 buffers in run dsl_master-2).

Every register group with an enable is clock-gated through the
``clock_gate`` wrapper (``sg13g2_slgcp_1``), with ``scan_en`` on its test
enable. Synchronisers are placed only behind the ``sync_cell`` wrapper, and
SRAMs only behind ``sram_bank``. The SRAMs are not covered by scan, and their
BIST port is not used.

Model checking
--------------

The frame memory's ordering rules and the bridge handshake are model-checked
in Murphi, at the smallest size at which requests collide. ``make model`` runs
both models outside CI.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Model
     - Scope
     - Checks
   * - ``frame_messages``
     - the bridge's four-phase handshake with a reset of either domain at any
       step, where a message that a state does not expect is an error
     - each transfer performed once, with its data, and no deadlock
   * - ``xbar_pipeline``
     - the read pipeline cycle by cycle with the latest-index and fill-count
       tables, the same-edge bypass, read priority and the bounded wait
     - one owner for each bank at each edge, data, order, no deadlock

Their sizes, what they leave out, their results and the decisions they forced
are given in `Protocol models <models.rst>`__, which also names the bench run
that covers each counterexample.

RTL freeze
----------

The RTL was frozen at commit 70478db, after the bridge's memory word was
registered in the lane blocks for the top's routed timing. From then on the
bench's coverage runs in CI, and an RTL change needs a reason from a report,
a review or a failing test.

Revision 2 and functional ECOs
------------------------------

Revision 2 clears SYNC_COUNT and SLOT_COUNT on a write and reads ID
0x44534C02 (`Interface specification <interface.rst>`__, Top registers). It
was first made as the ECO of release 1.1 on release 1.0's routed top, with
the RTL and bench changes as patches. From release 1.2 on, ``rtl/`` and
``tb/`` hold those patches applied unchanged, and the base is laid out again
from them. Releases 1.0 and 1.1 are rebuilt from their own commits
(`Releases <releases.rst>`__).

In the RTL, a write to SYNC_COUNT or SLOT_COUNT decodes to a clear, and each
counter's clock gate opens for its increment or its clear. SYNC_TIME shares
SYNC_COUNT's clock gate, so it loads only on a sync and holds its value on a
clear. A clear at the edge of an increment keeps the increment, so the
counter reads 1.

The ECO scripts stay for the next functional change on a routed top. A
change is named by ``ECO_NAME`` and brings its RTL and bench patches
(``eco/<name>_*.patch``), its sign-off configuration
(``signoff/dsl_master_<name>.toml``) and its design file. Nothing is run
while ``ECO_NAME`` is unset. The steps (``eco.mk``, ``flow/eco``) are:

#. Synthesis of the patched RTL with the release's script and settings, so
   that registers keep their names.
#. The equivalence checker compares the release's synthesis with the patched
   one register by register and lists the inputs that differ, each with start
   values that show the difference. For revision 2 it listed 100 points: the
   data inputs of SYNC_TIME, SYNC_COUNT and SLOT_COUNT (32 each) and of the
   bridge's read-data bits 0 and 1 (the ID), and the enables of the two clock
   gates.
#. ``flow/eco/patch.py`` copies the new cone of each point from the patched
   synthesis. A net of the cone is taken from the routed database instead only
   where both cones have the same start points, 16 at most, and agree over
   every assignment of them. Equal values over random start values alone are
   not enough, since a counter's next bit differs from its present one only
   when every bit below it is 1.
#. ``flow/eco/patch.tcl`` applies the patch to the released final database
   between the two halves of an incremental global route. Released cells that
   the new cones leave unloaded are removed. Each new cell is placed at the
   middle of its drivers and loads and legalized with every released cell
   locked. Repair then sizes the new cells and buffers the touched nets, with
   released cells and untouched nets held dont-touch. Fill goes back, and
   every net whose pins changed loses its wires.
#. ``flow/eco/route.tcl`` routes those nets in detail and stops if a net
   still breaks the antenna rule (``flow/eco/antennas.tcl``), and
   ``flow/eco/final.tcl`` writes the change's database, DEF, netlist, LEF and
   parasitics, from which make writes its GDS, timing views and hand-off
   views.
#. The equivalence checker proves the change's routed netlist equal to the
   patched RTL.

Release 1.0 held no spare cells, so the ECO of release 1.1 added 344 cells
and changed the base layers (run dsl_master_count_clear-1). A change on
release 1.2 maps its gates onto the spare cells below instead and keeps the
base layers.

Spare and revision cells
------------------------

Release 1.2 places spare cells at both levels and revision cells at the top,
so that a later change of function or revision needs only metal and via
masks.

Revision cells
~~~~~~~~~~~~~~

Bits 7:0 of ID come from eight ``revision_cell`` instances in the top
registers (``u_north.g_revision[N].u_cell``). Each holds a ``sg13g2_tiehi``
(``u_high``) and a ``sg13g2_tielo`` (``u_low``). The bit's net leaves one of
them and the other output is open. Synthesis keeps both ties, so the bits are
not folded into the read select, and the layout holds them and their nets
dont-touch, since repair otherwise merges ties that drive the same value.
Bits 31:8 are constants in the RTL.

The sixteen ties stand as one row of abutting pairs, 30.7 um long, in the
north strip's region, in the cell row nearest the gates of the read select
that read the bits. The pairs run from west to east in the order of their
readers. The
router keeps each bit's net on Metal2, so it leaves its tie by Via1 and
Metal2. A new revision moves, for each changed bit, the via and a Metal2
segment from one tie of the pair to its neighbour.

Spare groups
~~~~~~~~~~~~

Each spare group holds the cells below with its own ties. Every gate input is
tied low and every output is left open. Spare flops have D, SCD, SCE and CLK
tied low and RESET_B tied high.

.. list-table::
   :header-rows: 1

   * - Cell
     - In every group
     - In bank and pair channels, added
   * - ``sg13g2_inv_2``, ``sg13g2_buf_2``, ``sg13g2_nand2_2``,
       ``sg13g2_nor2_2``
     - 2 each
     -
   * - ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_2``,
       ``sg13g2_xor2_1``
     - 1 each
     -
   * - ``sg13g2_sdfrbpq_1``
     - 2
     -
   * - ``sg13g2_dlygate4sd3_1``
     -
     - 2
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 and 1
     - 1 ``sg13g2_tielo``

A group ties 31 inputs low (33 with the delay cells) and 2 high. The cells'
Liberty limits fanout to 8, so a group needs four tie-low cells (five with
the delay cells) and one tie-high. A group takes 297.6 um2, or 337.5 um2 with
the delay cells.

A register brought in by metal in a bank or pair channel that feeds an SRAM
input needs about 0.67 ns of hold after its clock at the slow corner (the
SRAM's 1.02 ns hold, less the 0.4 ns early SRAM clock, plus the uncertainty
of 0.05 ns). A spare flop's clock-to-output and two spare buffers fall short
of that, so the groups in those channels carry two delay cells.

A spare flop's clock pin waits on a tie-low, so that it draws no clock power
and the tree does not reach out to it while it is spare. For each group the
tree stage keeps a leaf of the group's clock (``clk_core`` in every group but
the one at the bridge's fabric side, which takes ``clk_fabric``) to which a
change joins the flops by metal. The leaf is ungated, its loads are registers
alone, so that it arrives with them, and it holds at most 6 loads, so that
both flops of the group can join it within the fanout limit of 8. Spare flops
are in no scan chain. Power, Spare flops gives the choice and the skew of a
joined flop.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells and ties
     - Area
     - Places
   * - partition
     - 12, ``g0`` to ``g11``
     - 168 and 60
     - 3,571 um2, 1.1% of the core
     - the middle of each cell of a 3 x 4 grid over the core: x 80.8, 234.7
       and 388.6 um, y 90.7, 264.6, 438.5 and 612.4 um
   * - top
     - 17
     - 254 and 93
     - 5,378 um2
     - ``north0`` to ``north3`` along the north pins' span, one at the
       middle of each quarter; ``bridge`` under the
       fabric side's port registers; ``landing0`` to ``landing3`` above each
       partition's landing region; ``spine0`` to ``spine3`` along the north
       bank channel; ``pair0a``, ``pair0b``, ``pair3a`` and ``pair3b`` in the
       pair channels of each column

In the partition every logic cell must lie within about 120 um of a group. A
3 x 4 grid over the 469.44 x 703.08 um core leaves a corner cell 118 um from
its group's centre. The top's groups follow the logic that a change is likely
to touch. The four bank-channel groups stand along the whole channel rather
than in the spine, since the bank registers spread along the channel and the
spine is free only in the channel's band. The bridge's group stands at the
middle of the ``clk_fabric`` registers, under the fabric side's fixed port
registers.

``flow/lib/spares.tcl`` inserts the groups after global placement and the
scan stitch, and before repair and the tree. Each cell goes on the nearest
legal free site to its group's place, clear of blockages, fixed cells and
other regions, and is then locked, so detailed placement moves the logic
around it. Gates, flops, ties and tie nets are dont-touch. Each flop carries
its group's clock as a database property, and after the tree is built
``flow/lib/spare_leaves.tcl`` keeps each group's leaf. It takes the nearest
register leaf of the clock within 60 um that no other group has, and makes
room on it where it holds more than 6 loads, by moving its registers farthest
from the group to a neighbouring register leaf with room within 40 um, or to
a copy of its buffer driven from the same net. A group with no such leaf gets
a leaf buffer of its own at the group (``clkleaf_spare_<group>``, net
``clknet_spare_<group>``), with no loads, driven from the nearest net with
room that drives register leaves. The leaf is recorded on the flops and
listed in ``reports/spare_leaves.txt`` with its loads, distance and arrival,
before timing repair, so that repair sees it. Instances are named ``spare_<group>_<index>``, ties
``spare_<group>_tie<index>``. A metal-only change must clear the dont-touch
flag of the spares it uses.

Reach at the north strip's ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cells of the north ports run along nearly the whole north edge. The four
north groups therefore share the span of the north pins,
each at the middle of its quarter and at the height of the north strip's
region, so that a change at any north port has a north group within about an
eighth of the span. ``make spare-wire`` measures the wires from the groups to
the port cells on the routed top (``scripts/spare_wire/reach.tcl``) and times
them at the slow corner (``scripts/spare_wire/delay.tcl``). A wire runs from
the nearer ``sg13g2_buf_2`` of a group to the centre of a port cell, one of
the 237 cells on the north ports, by the shortest route that crosses a macro
only east-west on Metal5. The timer takes the kit's slow Liberty (1.08 V,
125 C) and the flow's slow wire RC (``flow/lib/wire_rc.tcl``: 0.4385 ohm and
0.1931 fF a micron) in 20 segments, with a spare buffer feeding each driver.
The figures below are those of release 1.4's routed top (commit e4b5bc9, the
layout of run signoff-6).

.. list-table:: Longest wire from the nearest north group in each half of the strip, slow corner
   :header-rows: 1

   * - Wire
     - Length
     - Driven by
     - Delay
     - Slew at the end
   * - ``north0`` to the ``ahb_hsize[2]`` input cell, west
     - 391.9 um
     - one buffer
     - 0.271 ns
     - 0.255 ns
   * - ``north3`` to the ``cl_fault[7]`` output cell, east
     - 388.1 um
     - one buffer
     - 0.267 ns
     - 0.250 ns
   * -
     -
     - two in parallel
     - 0.184 ns
     - 0.250 ns

Every north port cell lies within 391.9 um of wire (349.5 um straight) of a
north group, against 1,392 um in release 1.2. One spare buffer drives the
longest of these wires in 0.27 ns, 4% of the 6.666 ns clock, well within the
kit's slew limit of 2.51 ns, so a change at a north port needs no second
buffer for reach. The run covers the slow corner only; hold at the fast
corner, coupling and the router's detours around other wiring are not
estimated.

Revision 3 and metal-only changes
---------------------------------

Revision 3 adds bit 1 of the top register CONTROL, ``sync_falling``, which
selects the falling edge of the sampled strobe for a sync (`Interface
specification <interface.rst>`__, Sync strobe and time base). The sync event
becomes ``(strobe ^ sync_falling) && !(strobe_last ^ sync_falling) &&
sync_enable``. Both sampled values are compared under the bit's present
value, so a write of the bit with the strobe steady makes no sync, and an
edge that the strobe shows in the access cycle is judged by the value before
the access edge, as for bit 0. The bit is reset to 0 by the core reset and
kept through a fabric reset alone. ID reads 0x44534C03.

``rtl/`` and ``tb/`` stay revision 2, so that release 1.2 rebuilds from
them. Revision 3 is ``eco/sync_falling_rtl.patch``, with the model and bench
patches beside it, applied by make to a copy under the change's build folder.
In the RTL the register write passes access data bits 1:0 to the top
registers.

Release 1.3 makes the change in metal on release 1.2's routed top
(``make ECO_NAME=sync_falling``, the default). No cell is added, removed,
moved or resized. The stages (``flow/eco``, ``tools/eco.mk``) are:

#. ``edit.tcl`` reads the routed top and runs the change's script,
   ``sync_falling.tcl``. The script finds the logic it joins by query from
   the registers' RTL names, and takes for each function the nearest free
   spare cell of the type it needs. A spare is passed over where the base's
   wires cover one of its pins so that no via to it can stand 0.36 um clear
   of them (28 cells of the top's 339, most of them tie-fed gates whose
   pins carry passing Metal2). A used spare's inputs leave their tie nets.
   Every touched net keeps its wires.
#. ``scratch_def.py`` writes a scratch DEF in which every net that the
   change leaves alone is special wiring of the same shapes. The router
   works only on the touched nets there (``scratch_route.tcl``): it keeps
   their wires, cuts each branch that led to a pin that left the net, and
   draws the new branches, below Metal5, so that Metal5 and Via4 stay as
   released. ``splice_def.py`` puts their wiring into the changed DEF. The
   router's incremental mode would also move neighbouring nets and clock
   trunks.
#. ``relink.tcl`` reads the spliced DEF, sets dont-touch back on what the
   change left spare, and stops on any violation of the router's rules in
   the whole layout and on any net that breaks the antenna rule.
#. ``final.tcl`` writes the database, netlist, LEF and parasitics, and
   times every endpoint in each mode and corner, as for the base.

The base holds the spare ties, their nets, both revision ties and each
revision bit's net dont-touch, and the database refuses to connect to or
disconnect from such a net. The script therefore clears the flag on each
cell it uses and each net it joins or leaves, and sets it again at the end on
every net that still holds a free spare or a revision cell.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cell
     - Joined to
   * - CONTROL bit 1 register (``u_north.sync_falling``)
     - ``sg13g2_sdfrbpq_1``
     - D from the write mux, RESET_B on the core reset's nearest leaf,
       SCD and SCE in the scan chain (below)
   * - write path
     - ``sg13g2_mux2_2``
     - A0 the register, A1 access data bit 1, S the CONTROL write select
       (the partner of access data bit 0 in bit 0's next-state gate)
   * - polarity of the sampled strobe and of its previous value
     - ``sg13g2_xor2_1``, two
     - between each sampled value and the one gate of the sync event that
       reads it
   * - read-back
     - ``sg13g2_a21oi_2`` and ``sg13g2_nor2_2``
     - ``nor2(a21oi(sync_falling, decode, group), clear)`` in place of bit
       1's group term, where decode and clear are the nets that bit 0's
       CONTROL term uses
   * - ID bit 0
     - revision cell 0
     - its loads' net moves from the tie-low to the tie-high

The register joins the ``clk_core`` chain link of the top that it lengthens
least: its SCD takes the net that fed the next flop's SCD, its Q feeds that
flop's SCD, and SCE joins the nearest leaf of the scan enable. The chain is
then one flop longer than release 1.2's list, so the change's scan check
traces its chains from the changed netlist and maps the used spare to its
RTL register. A register left out of the chains would read X in the check's
capture.

The change touches 22 nets, which bounds ``nets_rerouted`` in its sign-off
configuration:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
   * - new: the register's output and each used gate's output
     - 6
   * - spare tie nets that the used cells leave (one or two a group used)
     - 5
   * - logic nets joined: access data bit 1, the write select, the
       decode, the clear, the core reset leaf, the scan enable leaf
     - 6
   * - logic nets that lose a pin: the sampled strobe's buffered net, the
       previous value's net, bit 1's group net, the chain link's net and ID
       bit 0's net
     - 5

The other tie of revision bit 0 changes drivers but keeps no wire, so it is
not rerouted.


Power
-----

The block's power is judged by sign-off's power check on the locked bench's
``workload`` run (seed 1), in the functional mode at the typical corner
(1.20 V, 25 C), over the whole run with ``clk_core`` at 6.666 ns. Each
partition's figure comes from its own run, and the top's figure adds the four
partitions' reports to its own cells and SRAMs. These settings are those of
release 1.3. Release 1.2 drew 24.48 mW. Release 1.4 must draw at most
22.0 mW, a goal in the top's sign-off configuration and in that of every change
on this base. It plans for 21.5 mW, since whole rebuilds moved the top's tree
by 0.48 mW with no change aimed at it.

.. list-table:: Power by level and group on the workload (mW)
   :header-rows: 1

   * - Group
     - Release 1.2, partition
     - Release 1.2, top's own
     - Budget 1.4, partition
     - Budget 1.4, top's own
   * - clock network
     - 1.60
     - 4.20
     - 1.35
     - 3.60
   * - registers
     - 1.93
     - 4.21
     - 1.00
     - 2.10
   * - combinational
     - 0.12
     - 0.59
     - 0.13
     - 0.65
   * - SRAMs
     -
     - 0.88
     -
     - 0.88
   * - total
     - 3.65
     - 9.87
     - 2.48
     - 7.23
   * - block (four partitions and the top)
     - 24.48
     -
     - 17.15
     -

Release 1.2's figures are run power-split-1's. The budget is set from what
each measure was measured to save, below, and lies 4.35 mW under the plan, so
that a spread of a tenth of the block between rebuilds still meets it. The
measures were applied in the order of the table below, each on the sources and
flow of the one before, and each total is sign-off's ``power_mw`` on a laid-out
build (the partition's own run, and the top's own cells and SRAMs).

.. list-table:: Measures and their savings on the workload (mW)
   :header-rows: 1

   * - Build
     - Partition
     - Top's own
     - Block
     - Saving
   * - revision 3 on release 1.2's flow
     - 3.653
     - 9.967
     - 24.58
     -
   * - register gates (Registers)
     - 2.625
     - 6.708
     - 17.21
     - 7.37
   * - spare flops' clocks tied low, leaves kept (Spare flops)
     - 2.255
     - 6.721
     - 15.74
     - 1.47
   * - clock tree settings (Clock tree)
     - 2.018
     - 6.046
     - 14.12
     - 1.62
   * - release 1.4: kept leaves locked, the AHB read data's gate on a flag,
       the released channel and gap held
     - 2.019
     - 6.122
     - 14.20
     - -0.08

Run power-split-2 splits release 1.4's power by group and cell class against
release 1.2, and run signoff-6 gives the release's figure.

Registers
~~~~~~~~~

Sign-off's instance table ranks the registers by power. A flop whose clock
runs every cycle draws about 6.4 uW on the workload whatever its data does,
and one behind a closed clock gate almost nothing. Release 1.2's registers
with an enable were built as a multiplexer in front of the flop, so their
clocks ran in every cycle. A group whose data cannot change in most cycles now
has a clock gate (``clock_gate``, one ``sg13g2_slgcp_1`` with its test enable
on ``scan_en``) opened only in the cycles in which its value can change. The
ports and the registers that the interface specifies stay cycle-exact: the
response data and the AHB read data load in the cycle that returns a value
and the cycle after it, in which they return to 0. The gate of the AHB read
data opens by a flag of that cycle rather than by the data, since an
undefined memory word would otherwise hold the gate unknown in a four-state
simulation. The bridge's lane words load only while the bridge waits on a
memory read and are not seen at any port outside that wait.

.. list-table:: Gated register groups, power on the workload (mW, run register-gating-1)
   :header-rows: 1

   * - Level
     - Group
     - Flops
     - Opened by
     - Before
     - After
   * - top
     - ``u_lanes.cl_rsp_data``
     - 128
     - a returned record, and the cycle after it
     - 0.828
     - 0.007
   * - top
     - ``u_lanes.bridge_lane``
     - 128
     - the bridge waiting on a memory read
     - 0.726
     - 0.046
   * - top
     - ``u_fanout.tb_time``
     - 32
     - the sync pulse
     - 0.192
     - 0.000
   * - top
     - ``u_fanout.channel_read_data``
     - 32
     - the bridge waiting on a channel access
     - 0.187
     - 0.011
   * - top
     - ``u_select.wait_count``
     - 24
     - a partition's head valid or its count not 0
     - 0.155
     - 0.000
   * - top
     - ``u_select.bridge_wait``
     - 6
     - the bridge asking for a bank or its count not 0
     - 0.039
     - 0.001
   * - top
     - ``u_bridge_fabric.ahb_hrdata``
     - 32
     - a completed access, and the cycle after it
     - 0.140
     - 0.013
   * - partition
     - ``u_sequencer.countdown``
     - 32
     - timer mode or a timer restart
     - 0.207
     - 0.000
   * - partition
     - ``u_rx.u_dpll.step``
     - 32
     - a line transition, or the loop unlocked
     - 0.132
     - 0.018
   * - partition
     - ``u_parser`` frame window
     - 40
     - the frame's start, or listening
     - 0.248
     - 0.175
   * - partition
     - ``u_parser.index`` and status
     - 16
     - the start, or a character taken
     - 0.086
     - 0.000
   * - partition
     - ``u_record`` counters
     - 32
     - a parameter byte or a record taken
     - 0.190
     - 0.000
   * - partition
     - ``u_regs.status``
     - 16
     - an event or a clearing write
     - 0.104
     - 0.000
   * - partition
     - ``u_tx.sample``
     - 8
     - a frame's start, or active
     - 0.054
     - 0.014
   * - partition
     - ``u_tx`` bit count, slot and flags
     - 18
     - a frame's start, or a bit's end
     - 0.107
     - 0.001
   * - partition
     - ``u_aligner`` bit count and flags
     - 12
     - a received bit, or disabled
     - 0.067
     - 0.026

Partition figures are for one partition, both channels. Left ungated are the
free-running time count (0.21 mW), the DPLL's phase, which advances in every
cycle of an enabled channel (0.18 mW per partition) and stops with the
channel's own loop gate, single flags, and three small top groups (the
lookup's read row and request age, and the fault registers, about 0.3 mW in
all), whose enables would lie on the control-loop read path or need a compare
of the next value with the present one.

Spare flops
~~~~~~~~~~~

Release 1.2 put the spare flops' clock pins on ungated leaves of the tree, so
that they drew 0.84 mW over the block and the tree that reached them about
1.1 mW more. Two ways keep every spare flop usable by a metal-only change.
Both were laid out on the gated sources and the tree settings below and
measured by sign-off's power check (run spare-clocks-1).

.. list-table:: Spare clock options (mW on the workload)
   :header-rows: 1

   * - Option
     - Partition
     - Top's own
     - Block
   * - A, a spare clock gate per group with its enable on a tie-low
     - 2.134
     - 6.021
     - 14.56
   * - B, clock pins on a tie-low, a leaf kept for each group
     - 2.018
     - 6.046
     - 14.12

Option B is chosen: it draws 0.44 mW less over the block, and a change joins
a flop to a leaf that runs with the registers rather than behind a gate. Each
group's kept leaf is ungated, its loads are registers alone and it holds at
most 6 loads (Spare groups). The tree stage locks the kept leaves' buffers and
registers, since timing repair once moved a kept leaf's register 70 um from
its group.

A joined flop's clock arrives with the leaf's other loads. A kept leaf's
buffer arrives up to 0.07 ns ahead of the register mean in the partition and
0.24 ns at the top at the slow corner (``reports/spare_leaves.txt``), since
the leaves of their own drive no load. In the scratch change ``spare_join``
(run spare-join-1), which joins both flops of the farthest group, the top's
``pair0a``, 53.6 um from its leaf, the flops arrive at 2.294 ns at the slow
corner with the leaf's register, 0.12 ns ahead of the register mean, with a
clock-pin slew of 111 ps. Sign-off's electrical, slack and clocks checks pass
on it with the base's slack unchanged (setup +0.765 ns, hold +0.107 ns at
the fast corner), since a spare flop's D stays tied until a change uses it.
The hold of a flop that a change brings into use is that of its new path,
timed by the change's own sign-off with the joined flop's early clock.
Sign-off's frozen check holds ``spare_join`` to the routed top as a
metal-only change, with the two joined flops as the clock tree's only
exceptions, and finds no cell added, removed, moved or resized and 3 nets
rerouted at either top (runs spare-join-2 and spare-join-3).

Clock tree
~~~~~~~~~~

Both trees are built from their sinks by the tree builder, which clusters
sinks up to the Liberty's fanout limit of 8 and balances the gated branches
against the ungated ones. Release 1.2 left it at its own slew aim, 84 ps at
the registers, which the libraries' speed sets and which lies far inside
sign-off's limit of 150 ps at the typical corner. Release 1.4 aims at 140 ps
at the slow corner and lets the leaves use the smallest buffer,
``sg13g2_buf_2``, beside ``sg13g2_buf_4`` and ``sg13g2_buf_8``. On one
placement, with the workload's activity given to the router's estimate
(``scripts/power_estimate.tcl``), this drew 0.25 mW less in the partition
and 0.66 mW less at the top (run clock-tree-1). A ``sg13g2_buf_16`` root drew
more, and a bound of 100 um between buffers more than doubled the top's
insertion delay.

The partition presents an insertion delay of 1.21 to 1.35 ns at the slow
corner, and the top matches it: its trunk reaches the partitions' clock pins
at 1.3 to 1.45 ns, and its own registers arrive with the partitions'
registers. The register gates of Registers stand at the root of their groups.
No gate above them was added, since the DPLL of each enabled channel runs in
every cycle and its channel's loop gate already stops it when the channel is
disabled.

.. list-table:: Clock trees, before (revision 3 on release 1.2's flow) and after (release 1.4)
   :header-rows: 1

   * - Level
     - Buffers
     - ``clk_core`` wire
     - Insertion delay, slow
     - Clock network power
   * - partition, before
     - 466
     - 67,204 um
     - 1.20 to 1.31 ns
     - 1.595 mW
   * - partition, after
     - 465, and 10 for spare leaves
     - 58,869 um
     - 1.21 to 1.35 ns
     - 1.069 mW
   * - top, before
     - 979 on ``clk_core``, 20 on ``clk_fabric``
     - 183,394 um
     - 1.13 to 2.41 ns
     - 4.259 mW
   * - top, after
     - 934 on ``clk_core``, 22 on ``clk_fabric``, and 9 for spare leaves
     - 181,192 um
     - 1.34 to 2.78 ns
     - 2.840 mW

Buffers, wire and insertion delay are the tree builder's report at the tree
stage; the top's insertion delay runs from the partitions' clock pins to its
latest register. The skew that sign-off reads at the registers is given with
the release's figures (release notes). The clock network's power is sign-off's group, on the
workload, and falls mostly with the register gates, since gated branches
switch only while their gates are open.

Floorplan
---------

The top is built around the crossbar, with the frame memory split by return
lane. Lanes 0 and 3 stand in bank columns at the two ends of the partition
row, lanes 1 and 2 in a north block above the landing strip, and the four
lanes' returns reach the north edge west to east in the order of
``cl_rsp_data``. The write side of the crossbar sits at the centre of the
landing strip, its read side (the lookup) at the centre of the north strip,
and the banks lie around both. Every size below is derived in
``flow/dsl_master/floorplan.tcl`` from the netlist, by query, so it follows
the design when the netlist changes. The figures are those of run
dsl_master-5. The compact derivative stands all four lanes in
columns above the landing strip (Compact derivative).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Contents
   * - west bank column
     - lane 0's banks 0, 4, 8 and 12, south to north, west of
       ``u_partition0``, as two stacked facing pairs. In each pair the lower
       SRAM is placed MX (pins on its north edge) and the upper R0 (pins on
       its south edge). The pair channel between them holds both banks'
       command, write-data and read-data registers and their hold delay cells,
       and the upper pair's channel also holds the lane's four-way select and
       bridge word. A routing gap lies between the column and the partition.
   * - partition row
     - ``u_partition0`` to ``u_partition3``, west to east, with plain
       channels of 39.84 um between them
   * - east bank column
     - lane 3's banks 3, 7, 11 and 15, east of ``u_partition3``, arranged as
       the west column with the gap on its west side
   * - landing strip
     - over the partition row and both columns: each landing buffer over its
       partition, the write select at the centre, the register bus fan-out
       and read-back select, fault collection
   * - north block
     - lanes 1 and 2 as 2x2 blocks either side of the spine (banks 1, 5, 9
       and 13 west of it, banks 2, 6, 10 and 14 east of it), south row MX,
       bank channel, north row R0. In each lane quads 0 and 2 form the west
       SRAM column and quads 1 and 3 the east one, with the lane's inner gap
       between them.
   * - north band sides
     - beside the north block: the fabric side of the bridge under the AHB-Lite
       pins in the west, the time base and top registers
   * - north strip
     - the port registers under their pins, the lookup and the core side of
       the bridge over the spine

Each lane's select sits beside its banks, where all four of its read words
meet, so only the selected 32 wires and the lane's 32-bit bridge word leave a
lane. No return crosses an SRAM on Metal1 to Metal4. The response registers
sit under the lane's pins.

Routing resources
~~~~~~~~~~~~~~~~~

The SRAMs block Metal1 to Metal4. Metal2 and Metal4 run vertically at a
0.48 um pitch, 2.08 tracks per um each, and Metal3 and Metal5 horizontally at
0.42 um, 2.38 tracks per um each. The global router keeps back 0.2 of Metal2,
0.1 of Metal3 and 0.05 of Metal4 and Metal5, so a gap through an SRAM row
offers it 2.08 x (0.8 + 0.95) = 3.64 tracks per um, and a strip
2.38 x (0.9 + 0.95) = 4.40 tracks per um. The floorplan stage lays the tracks
of Metal1 to Metal5 at exactly these pitches (0.48 um in x, 0.42 um in y, on the
cells' grid), and every north pin lies on them. The spine and the inner gaps
are sized, as in the first floorplan, for 2.08 wires per um (half the tracks
of two layers), and strips for 2.38 wires per um. The via stacks from the
SRAMs' Metal4 supply stripes to TopMetal1 land on Metal5, so no size counts
Metal5 over the SRAMs.

Partition outline
~~~~~~~~~~~~~~~~~

The outline is sized from the partition's synthesized area with all flops
counted at the scan flop's area (63.5 um2), because the swap comes after the
floorplan. Run dsl_partition-2 gives 217,014 um2 so counted. At 68% that needs
319,100 um2 of core, or 461.3 x 691.9 um standing at 1.5:1. The core is set
to 962 sites by 184 rows (461.76 x 695.52 um), and the outline with its
margins is 469.44 x 703.08 um (330,053 um2, 1.50:1). It is 67.6% full after
the scan swap and 73.7% after routing. The plan's first estimate was 0.84 x
1.26 mm.

Channel placement
~~~~~~~~~~~~~~~~~

The partition is placed without regions. Each channel has 3 nets to its
encoder pins on the south edge and about 420 to the write port, the register
bus and the time base on the north edge. Another 95 nets reach both channels
(the time base, the register write data and its decode, the clock, reset and
scan enable). The placer therefore lays each channel along its data flow,
from its receiver at the south edge to its record queue beside the write
port, and keeps the registers and sequencers of both channels together under
the register bus. The channels interleave in height, with channel 0's parser
and estimator below channel 1's. Channel 1's transmitter sits about 270 um
west of its pins, and its ``enc_tx_en`` keeps 1.6 ns of slack.

Holding each channel in a region of its own half, over its own pins, was
placed and routed in run dsl_partition-3 and is not used. A region is closed
to every other cell, so the buffers of the shared nets and part of the
register bus are pushed out beside the regions. Each arrangement was placed
and routed five times, with five placement seeds:

.. list-table::
   :header-rows: 1

   * - Routed, mean (range)
     - Placer's arrangement
     - Channel regions
   * - setup, slow
     - +0.464 ns (0.356 to 0.557)
     - +0.504 ns (0.449 to 0.578)
   * - hold, fast
     - +0.065 ns (0.056 to 0.078)
     - +0.082 ns (0.070 to 0.099)
   * - wire length
     - 569,746 um
     - 587,504 um
   * - global routing tracks used
     - 43.4%
     - 45.0%
   * - cell area
     - 236,720 um2
     - 236,312 um2

The regions cost wire length and routing tracks in every placement and gain
nothing in setup, hold or area beyond the spread between placements.

Bank columns
~~~~~~~~~~~~

Synthesis merges each bank's input selects (row, write word, bridge word and
mask) into the logic in front of them, so the nets at a bank's boundary are
not the bus wires of the RTL. The placed top keeps that logic with the banks,
and the wires through a gap are therefore counted as the registers outside a
lane that feed its cells, plus the nets that its cells drive outside. Beside
the lower pair's upper SRAM and the upper pair's lower SRAM the gap carries
the lower pair's wires on their way to the landing strip and the north strip,
its two read words among them. Beside the top SRAM it carries the whole
lane's, with its selected return and bridge word.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Wires counted
     - Lane 0
     - Lane 3
     - Global route (dsl_master-4)
   * - beside the lower pair
     - 178
     - 173
     - 125 to 130 nets
   * - beside the top SRAM
     - 216
     - 215
     - 240 and 205 nets

The gap is sized to fill 70% of the router's tracks with a tenth more wires
for the clock tree and the chains: 1.1 x 216 / (0.7 x 3.64) = 93.3 um,
93.60 um on the site grid. The global routes fill it to 70% and 60%. A count of
every net at the lanes' boundary, without the merged logic, gives 354 and a
gap of 153 um, which the first trial of run dsl_master-4 routed at 40%. The
die's margin of 28.8 um outside each column has the same free tracks and is
left as reserve. Release 1.4's synthesis puts 226 wires beside
a column's top SRAM, where revision 3 in release 1.2's flow put 237, which the
rule would give 97.92 um. The floorplan keeps the released 93.60 um at any
count that fills at most 70% of its tracks, 238 wires, so that the outline
stays as released.

A pair channel holds both banks' registers at 55% with their hold delay
cells, one and a half ``sg13g2_dlygate4sd3_1`` for each SRAM input driven from
a register, and the upper one the lane's select and bridge word as well. The
fuller upper channel has 21,274 um2, which needs 94.50 um of the SRAM's
416.64 um width, and a hard keep-out of two rows (7.56 um) at each SRAM's pin
edge makes it 109.62 um, 29 whole rows. Each pair's lower SRAM is placed with
its top edge on a row boundary, so that both channels hold whole rows, and the
pairs are at least a row apart. The column is 700.90 um tall from the row's
foot, within the partition's 703.08 um.

North block
~~~~~~~~~~~

The spine carries what crosses the block between the landing strip and the
north strip. Counted from the partition's pins that is one selected write port
(142), the register bus (74), the time base (33) and the faults of four
partitions (8), 257 wires. The first floorplan's routes crossed the south row
with 1.7 times that count (the clock, scan, reset and scan-enable trees and
repair), so the spine is sized for 437 wires, 210.24 um. Each lane's select
drives 64 wires out of the lane (its return and bridge word), which climb
through the lane's inner gap. At 1.25 times that count, the margin that the
first floorplan's lane gaps needed, an inner gap is 38.88 um. The block is
4 x 416.64 + 2 x 38.88 + 210.24 = 1,954.56 um wide.

The bank channel holds the eight banks' registers, their hold cells and two
lanes' selects, 77,234 um2, which would need 84 um at 55%. Along it run, from
the spine into each half, the nets of that half's lane, 353 at most, which at
1.25 times the count and 2.38 wires per um need 189.00 um. With the pin
keep-outs it is 204.12 um. Revision 2's synthesis puts 366 nets on a lane's
side, which by the same rule would add a row, and release 1.4's 350 nets
would take one row less. The floorplan keeps the released 204.12 um either way,
so that the outline stays as released, while the nets fit the channel's 450
usable tracks, at 1.23 times revision 2's count. Global route of run
dsl_master-12 shows no overflow along the channel.

Strips
~~~~~~

The landing strip is sized from the partitions' pins. West of the write select
it carries the write ports, register buses, time base and faults of partitions
0 and 1, 428 nets counted from their pins, and one wire for every register of
the write select that feeds lane 0's column (44). The first floorplan's routes
showed 1.5 times the partitions' count beside the select, so the strip is
sized for 1.5 x 428 + 44 = 686 wires, 291.06 um.

The global route of run dsl_master-5 carries 848 nets (755 signals, since a
buffer tree can cross more than once) across the strip at the spine's west
edge (x = 1,432.80 um), where the stage report measures it. That line runs through
partition 1's write port (27 of its 142 pins lie east of it), through landing
buffer 1 (118 of its 420 entry registers) and through the write select (77 of
its 128 data registers). Synthesis also merges each landing buffer's head
select into the write select's, so the buffers' entries feed the select, not
a 141-bit head. The table sets the derivation's terms against the route's
nets, grouped by the units that their logic joins as the top's stage report at
global route (``flow/dsl_master/gaps.tcl``) groups them, read from the run's
global-route database.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Nets across the strip at the spine
     - Derivation
     - Global route (dsl_master-5)
   * - write ports of partitions 0 and 1, eastward from their landing buffers
       to the write select
     - 284
     - 310
   * - landing buffers' entries westward to the select's registers west of the
       line, mostly from buffers 2 and 3
     -
     - 182
   * - partition 1's write port into its own landing buffer
     -
     - 32
   * - register bus to the partitions
     - 43
     - 42
   * - register read data
     - 64
     - 33
   * - time base
     - 33
     - 32
   * - faults
     - 4
     - 4
   * - write select to the banks
     - 44
     - 20
   * - lookup and bridge to the banks and the register fan-out
     -
     - 28
   * - control of the write select and the register fan-out
     -
     - 41
   * - scan chains and scan enable
     -
     - 45
   * - clock tree
     -
     - 19
   * - resets and tie-offs
     -
     - 33
   * - both ends on one side of the line
     -
     - 27
   * - margin of 0.5 x 428
     - 214
     -
   * - total
     - 686
     - 848

The partitions' own buses come close to their pin count. The western buffers'
write ports cross about once per bit (150 nets for each buffer's 142 pins), as
an entry's bit or a partly selected one, and the read data of partitions 0 and
1 are merged bit by bit before the line. Most of the select's registers that
feed lane 0 lie west of the line, so that term hardly crosses it, and 16 of
the 20 nets from the select to the banks are bound for other lanes. The
derivation leaves out the following:

- The eastern buffers' entries cross westward to the select's western
  registers (182 nets), and partition 1's bits east of the line cross into its
  own buffer (32).
- The lookup and the bridge send 28 nets down the spine and along the strip,
  23 of them to lane 0's column and the rest to the register fan-out and other
  lanes, beside those that come down the west side from the north strip.
- The select's own control (its pops to the landing buffers and its state),
  its links with the lookup and the bridge, and the fan-out's read-back select
  take 41 nets.
- The scan chains (45), the clock tree (19) and the resets (3) take 67 nets.
  The 30 tie-offs are branches of one tie cell's buffer tree, which holds the
  reset pins of the 1,770 registers that have no reset.
- 27 nets have both ends on one side of the line. Of these, 22 reach the bank
  channel through the spine, since bank 5's SRAM blocks Metal1 to Metal4 west
  of it.

Global routing leaves 4.40 tracks per um in the strip, 1,282 across it at the
spine: 624 on Metal3 and 658 on Metal5. The 848 nets take 854 of them, because
six cross twice, 420 on Metal3 (67%) and 434 on Metal5 (66%). Each 7.2 um row
of the router's grid has about 32 tracks at the line, of which 15 to 28 are taken
(47% to 88%), the most in the top 60 um under the spine's mouth, and no row is
over. The derivation's 2.38 wires per um stand for 54% of the tracks. The
route fills 67%, within the 70% to which the column gaps are sized, and at 70%
its nets would need 277 um, so the strip keeps its 291.06 um with a third of
its tracks free. The tightest area of the whole global route (115% of what
detailed routing can fill, over 28.8 um square) lies just west of the line at
the top of the strip, and detailed routing ended there without a violation.

The north strip holds a region over the spine, twice its width, with the
lookup, the core side of the bridge and the logic that feeds only their
registers (900 cells, 20,573 um2), at 55%, and two rows above it for the port
buffers and the clock tree: 98.28 um. Along it, west of the spine, run the bus
between the two sides of the bridge (86), the request (11), the strobe (1),
the faults (8), lane 0's nets from the lookup and the bridge (63) and its
bridge word (32), 201 wires, which need 84 um.

Placement regions
~~~~~~~~~~~~~~~~~

A placement region closes its rows to every cell that is not in its group,
clock and repair buffers included, so each region is only as large as its
cells need.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Region
     - Cells
     - Box
   * - ``lane_select0`` to ``3``
     - each lane's response registers' private logic and its bridge word
       registers with theirs (about 230 cells, 3,900 um2)
     - at the gap end of a column's upper pair channel, or at the middle of
       the lane's half of the bank channel, at 55%
   * - ``landing0`` to ``3``
     - each landing buffer's registers and private logic (about 445 cells,
       27,400 um2)
     - over its partition, at the foot of the landing strip, at 40%, because
       the heads of the buffers farther out pass through it
   * - ``north_spine``
     - the lookup and the core side of the bridge
     - over the spine in the north strip

Port registers
~~~~~~~~~~~~~~

Every register that drives a north output, or that a north input reaches
through at most three gates (233 in all), is placed before global placement
and kept there. A register goes under the mean position of its pins, in the
row below the top two (which are kept for the port buffers and the clock tree)
where it lands nearest, at the width of its scan flop. The strobe, the
request, ``cl_rsp_valid``, the response lanes and ``cl_fault`` have their pins
16 sites (7.68 um) apart, so their registers fit under their own pins.

Every register of a north port must lie within 60 um of its pin (Manhattan,
pin centre to cell centre) for the control loop, ``sync_strobe``, the
response lanes and ``cl_fault``, and within 250 um for AHB-Lite, whose
address-phase registers decode pins that span 170 um. The floorplan check
holds the placed top to these bounds. In run dsl_master-5 the worst are
24.5 um for the lanes and faults, 41.4 um for the control loop and 111.4 um
for AHB-Lite, and the wires from pin to register add at most 0.016 ns to any
north port path at the slow corner.

Die
~~~

The partition row is 4 x 469.44 + 3 x 39.84 = 1,997.28 um, and each column
adds 416.64 + 93.60 um. A margin of 28.8 um on each side gives 3,075.36 um. The
height is the partition row (703.08), the landing strip (291.06), the north
block (two SRAM rows of 118.78 um, each aligned up to whole cell rows, and the
bank channel of 204.12 um), the north strip (98.28) and 7.56 um at the north
and south edges, 1,553.58 um in all. The die is 3,075.36 x 1,553.58 um,
1.98:1 and 4.78 mm2 (4,777,818 um2), against the plan's first estimate of
3.07 x 1.56 mm.

The first floorplan
~~~~~~~~~~~~~~~~~~~

The first floorplan (runs dsl_master-1 to dsl_master-3) put all sixteen SRAMs
in two rows of eight above the landing strip, with each lane's four banks in
a 2x2 block under its pins, and the partition row centred below. The
partitions came out at a third of their first estimate, so the 3,664.32 um
memory band set a die of 3,721.92 x 1,564.92 um: 2.38:1 against about 2:1,
5.82 mm2, with the band beside the partitions and most of the landing strip
empty. A 2:1 die of that width would only have added about 300 um of empty
rows. Three rows of six SRAMs (about 2.87 x 1.71 mm, 1.68:1) and partitions
lying down (a 2.93 mm row under a 3.66 mm band, about 2.8:1) were rejected on
the same arithmetic.

Pins and layers
~~~~~~~~~~~~~~~

The pins of both levels, their layers and the fixed order of the top's north
edge are given in the `integration notes <integration.rst>`__ (Pins). On the
north edge the AHB-Lite pins come first from the west at a 1.92 um pitch, then
``sync_strobe``, the request and ``cl_rsp_valid`` at 7.68 um. Each lane of
``cl_rsp_data`` is centred over the gap that its return climbs through, at
7.68 um, and ``cl_fault`` follows the last lane. The west column takes
the west edge up to the landing strip, so ``clk_core``, the core reset, the
test controls and every core-domain chain sit level with the landing strip,
and ``clk_fabric``, the fabric reset and chain 3 level with the bridge in the
north strip.

Signals use Metal1 to Metal5 at the top and Metal1 to Metal4 in the partitions.

Power grid
----------

The top's grid is TopMetal1 (vertical) and TopMetal2 (horizontal), stripes
2.2 um wide at a 75.6 um pitch, joined to the Metal1 rails by stacked vias.
The partition's grid is its Metal1 rails and Metal5 straps 1.6 um wide. Both
of those layers run horizontally, so a Metal5 strap lies over every rail and
is joined to it by via stacks every 20.16 um, each of which takes one track
on Metal2, Metal3 and Metal4. The Metal4 stripes under
the stacks are cut back to pads, but for every fifth stripe of each net, which
stays whole (100.8 um apart) so that the rows are joined inside the partition
as well. The Metal5 straps are the partition's supply pins, and the top's
TopMetal1 stripes cross and join them.

The SRAMs' supply pins (VDD!, VDDARRAY! and VSS!) are vertical Metal4
stripes. TopMetal1 stripes are placed over them and joined by stacked vias, so
that Metal5 over the SRAMs stays free for signals. VDD! and VDDARRAY! are
joined to VDD, and VSS! to VSS. The core grid keeps 2 um from the SRAMs' own
stripes.

Static IR drop is at most 3% per rail. Because the drops of the two levels add,
the limit is split as 1.5% at the top (from its pins to the partitions' pins
and its cells) and 1.5% in each partition (from its Metal5 pins to its cells).
At the typical corner's 1.20 V that is 18 mV for each level.

.. list-table::
   :header-rows: 1
   :widths: 30 15 25 30

   * - Level
     - Rail
     - Worst static drop
     - Run
   * - partition
     - VDD
     - 0.044% (0.53 mV)
     - dsl_partition-2
   * - partition
     - VSS
     - 0.038% (0.46 mV)
     - dsl_partition-2
   * - top
     - VDD
     - 0.22% (2.65 mV)
     - dsl_master-5
   * - top
     - VSS
     - 0.23% (2.72 mV)
     - dsl_master-5

The top's figures count each partition at its own run's power, so they are
estimates. The partition's drop is taken with the partition fed over all of
its Metal5 straps, and the points at which the top's stripes cross them are
not modelled.

Clock distribution
------------------

``clk_core`` enters on the west edge. The top's tree is balanced against each
partition's internal insertion delay, which the partition's clock pin carries
in its timing views, so that the top's registers and the partitions'
registers see the same mean arrival. ``clk_fabric`` stays in the north strip's
bridge.

The SRAM clock pins are taken off the clock net while the tree is built and
are then joined to the clock input of their bank's command gate
(``u_command_gate``), which runs ahead of the bank's registers by the gate and
its subtree. A leaf buffer that would then drive more than the fanout limit of
8 gets a copy, driven from the same net, for its SRAMs, so they keep its
arrival. In run dsl_master-5 the SRAM clocks arrive 0.58 to 0.85 ns ahead of
the mean of their bank's command registers at the slow corner, against the
0.4 ns that the plan asked for.

Timing budgets
--------------

SRAM read
~~~~~~~~~

The read from the SRAM to its read-data register is the tightest path. The
slow Liberty view (``RM_IHPSG13_1P_256x32_c2_bm_bist``, slow_1p08V_125C) gives
a clock-to-A_DOUT delay of 5.13 to 5.30 ns for clock slews up to 107 ps and
loads up to the pin's 64 fF limit. The scan flop's setup on D is 0.32 ns
(rise) and 0.34 ns (fall) at the smallest slews (``sg13g2_sdfrbpq_1``,
slow_1p08V_125C).

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Read budget, register within 100 um of DOUT
     - ns
   * - period
     - 6.666
   * - setup uncertainty
     - -0.190
   * - clock to A_DOUT at 20 fF and 62 ps clock slew, 5.20 ns, with the 5%
       late derate
     - -5.461
   * - ``sg13g2_sdfrbpq_1`` setup
     - -0.342
   * - left for the DOUT net, clock skew and the derate of unshared clock
       paths
     - 0.673

A register within 100 um of its DOUT pin loads it with about 20 fF (17 fF of
wire at the IHP platform's 0.173 fF per um, and 2.6 fF of D pin), which is what
the table assumes. At a clock slew of 107 ps 0.66 ns is left, and at the pin's
full 64 fF the delay reaches 5.30 ns and only 0.57 ns is left. The read-data
register therefore sits within about 100 um of its DOUT pin, with no logic
between. Since the DOUT pins are spread over the SRAM's whole 416.64 um width,
each bit's register sits at its pin rather than in a cluster. The early SRAM
clock adds to this margin. In run dsl_master-5 the tightest read path has
+0.877 ns in flat timing with the slow corner's parasitics
(``u_bank4.read_data[6]``).

SRAM input hold
~~~~~~~~~~~~~~~

Paths into the SRAM are short and fail hold, not setup. The slow view asks for
0.76 to 1.02 ns of hold on A_ADDR and 0.82 to 0.96 ns on A_DIN and A_BM, for
clock slews up to 192 ps and data slews up to 107 ps. The fast view
(fast_1p32V_m55C) asks for 0.34 ns on A_ADDR and 0.36 ns on A_DIN at the
smallest slews. The enables need 0.32 to 0.97 ns of setup and up to 0.57 ns of
hold at the slow corner.

A bank-channel register gives at least 0.26 ns of clock to Q at the slow
corner with the 5% early derate, against the 1.07 ns that the worst A_ADDR
bit needs with the hold uncertainty. The early SRAM clock covers most of the
difference, and delay cells beside each SRAM the rest. The plan counted one or
two ``sg13g2_dlygate4sd3_1`` on each of the 1,152 inputs of A_ADDR, A_DIN and
A_BM, 20,000 to 38,000 um2, and the bank channel keeps 38,000 um2 for them.
Hold is repaired with both corners loaded, because the tap is less early at
the fast corner, and with a margin of 0.10 ns at the top.

In run dsl_master-5, 850 delay cells (``sg13g2_dlygate4sd1_1`` to
``sg13g2_dlygate4sd3_1``) stand in the top, almost all at the SRAM inputs.
The worst min-delay slack at the SRAM inputs, in flat timing with each
corner's parasitics, is +0.343 ns at the slow corner
(``u_bank13.command_mask[5]`` to ``A_BM[5]``) and +0.118 ns at the fast corner
(``u_bank1.command_row[5]`` to ``A_ADDR[5]``).

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The inputs and outputs of both levels come from, or reach, a register next
to their pin through at most a few gates. Each budget is then a wire, a few
gates and one register. Clocks, resets, ``scan_en``, ``test_mode``, the scan
ports and ``enc_rx`` are not registered at the pins.

Each partition input and output is given 60% of the period outside the
partition in both modes, with a minimum of 0 ns. In ``func`` that is
0.6 x 6.666 = 4.0 ns, which leaves 6.666 - 4.0 - 0.19 = 2.5 ns inside for one
register and its pin wire. In ``shift`` it is 24.0 ns of the 40 ns period.
``rst_core_n`` and the scan ports are budgeted like the others, since the top
releases the reset on ``clk_core``. ``enc_rx`` is bounded only by a
``set_max_delay`` of 6.0 ns. Budgets count from the mean clock arrival at the
registers. In run dsl_partition-2 the partition meets them with +0.51 ns of
setup at the slow corner, on ``wr_ready``, and +0.047 ns of hold at the fast
corner. Flat timing across both levels with extracted parasitics
(``make flat-timing``) checks that the two sides add up.

The top's port budgets are the ASIC's and are listed, with the drivers and
loads they are timed with, in the `integration notes <integration.rst>`__.

Crossings
~~~~~~~~~

Paths between ``clk_core`` and ``clk_fabric``, and from the asynchronous
inputs (``enc_rx`` and the resets), are bounded by ``set_max_delay`` of at most
6.0 ns with hold cut. The bridge's held fields are qualified crossings, whose
load follows from the synchronised request or acknowledge.

Repair margins
~~~~~~~~~~~~~~

The flow's last repair and its final timing read the routed layout's
extraction as sign-off does: the technology LEF's via resistance, the
capacitance times 1.12 for the slow corner and 0.88 for the fast one, setup on
the first and hold on the second. The repair after routing is one round at
each level (``flow/lib/routed_repair.tcl``), after which the nets whose pins
were added, resized or moved are routed again. Before routing, each layer's
resistance and capacitance per micron come from a least-squares fit to the
extracted nets of both levels (``make wire-rc``, ``flow/lib/wire_rc.tcl``),
about 0.44 ohm/um on Metal2 to Metal5, with the capacitance scaled for each
corner. Setup at global routing then reads about 0.15 ns below the extracted
figure, so repair before routing errs on the safe side.

The margins come from the difference between the flow's final timing and
sign-off's, endpoint by endpoint (``make timing-compare``, run
timing-correlation-1):

- Single nets read up to 5% light in capacitance, so slew and capacitance are
  repaired to 10% below their limits at both levels.
- At the top, the error is largest where a weak gate drives a long net at a
  slow slew. The register bus read-back (``u_fanout.read_partition`` to
  ``u_fanout.channel_read_data``) read up to 86 ps optimistic in setup, so the
  top's setup is repaired to 0.39 ns, the base's reserve of 0.3 ns plus that
  error.
- The partition's flow never read setup optimistic, so its setup margin is the
  base's 0.3 ns.
- Hold read at most 18 ps optimistic. Hold is repaired to 0.10 ns at the top,
  for the SRAM inputs, and to 0.05 ns in the partition.

An output's budget counts from a reference register. The router times that
register as a capturing one, with its early arrival for setup and its late
arrival for hold and with reconvergence credit, and sign-off's timer takes the
opposite arrivals without credit. The flow therefore reads every output port
lower than sign-off, by up to 0.23 ns, which errs on the safe side and is
left as it is (``flow/timing_causes.txt``).

Compact derivative
------------------

``dsl_master_compact`` lays out the same netlist as ``dsl_master`` (module
``dsl_master``, the same RTL, bench and revision) around the same hardened
partition, in a slot of at most 2,350 um wide and 1,850 um tall. At the 2:1
top the columns of lanes 0 and 3 stand at the two ends of the partition row,
and the die is as wide as the row and both columns. The derivative stands
all four lanes in columns above the landing strip instead, so the die is as
wide as four columns, their gaps and the spine. Only the top's floorplan,
pins, grid, clock tree, spare groups and layout are new.
``flow/dsl_master_compact/floorplan.tcl`` derives every size from the
netlist by query with the 2:1 top's rules, which both tops share in
``flow/lib/top_floorplan.tcl``. The figures are those of run
dsl_master_compact-1.

Regions
~~~~~~~

From the south:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Region
     - Contents
     - Size and what sets it
   * - partition row
     - ``u_partition0`` to ``u_partition3`` west to east, R0, with plain
       channels of 39.84 um, centred under the columns; the encoder pins
       under their partitions
     - 1,997.28 um of the core's 2,251.20 um, 703.08 um tall
   * - landing strip
     - over the full width: each landing buffer over its partition at 40%,
       the write select at the centre, the register fan-out and read-back
       select, fault collection
     - 291.06 um, for the 686 nets counted west of the write select at 2.38
       per um (its 128,037 um2 of cells need 124 um at 55%)
   * - lane columns
     - lanes 0 to 3 west to east, each the 2:1 top's side column: quads 0
       (MX) and 1 (R0) facing their pair channel, then quads 2 and 3; the
       banks' registers and hold cells in the pair channels, the lane's
       select and bridge word at the gap end of the upper pair channel.
       Lanes 0 and 1 have their gaps east of their columns, lanes 2 and 3
       west.
     - 416.64 um SRAMs and gaps of 93.60 um, held at the released width (the
       rule gives 97.92 um for 226 wires beside a column's top SRAM, and the
       released gap offers 238 usable tracks); pair channels of 109.62 um for
       up to 21,292 um2 with hold cells; columns 700.90 um tall
   * - spine
     - between lane 1's gap and lane 2's, from the landing strip to the north
       strip: one selected write port, the register bus, the time base and
       the faults
     - 210.24 um, the released width: 1.7 times the 257 crossing pins at
       2.08 per um. The north pins need at least 152.16 um (R29).
   * - north strip
     - the port registers under their pins, the fabric side of the bridge and
       the top registers under the AHB-Lite pins at the west end, the lookup
       and the core side of the bridge over the spine in twice its width
     - 113.40 um from the row boundary at 1,704.78 um: the lookup's region
       holds 20,800 um2 and the 48 response registers of lanes 1 and 2 whose
       pins lie over it (3,048 um2), 105.84 um at 55%, and two rows above it
       for the port buffers and the tree (R30); its 233 nets west of the
       spine need 98.28 um

The die is 57.60 + 4 x (416.64 + 93.60) + 210.24 = 2,308.80 um wide and
7.56 + 703.08 + 291.06 + 703.08 (the 700.90 um columns, up to the next row
boundary) + 113.40 + 7.56 = 1,825.74 um tall: 1.26:1 and 4.215 mm2,
against the 2:1 top's 4.778 mm2, and 41.2 um and 24.3 um inside the slot.

Global routing of run dsl_master_compact-1 ended with no overflow and
these counts across each opening:

.. list-table::
   :header-rows: 1

   * - Opening
     - Derived
     - Global route, fullest cut
     - Tracks
   * - lane gaps
     - 226 wires
     - 189 nets (lane 0)
     - 341 (55%)
   * - spine
     - 257 wires
     - 169 nets
     - 767 (22%)
   * - landing strip
     - 686 nets
     - 854 at lane 1's gap, 978 at the spine
     - 1,292 (66%, 76%)
   * - north strip
     - 233 nets
     - 208 at lane 1's gap
     - 509 (41%)

The landing strip carries more nets than the rule counts, since lanes 0 and
1 both take their writes west of the select where the 2:1 top's rule counts
lane 0's alone, and they use 66% of its tracks. ``flow/dsl_master_compact/gaps.tcl``
prints these counts at global routing.

Pins
~~~~

Every pin stays on its released edge, and the north edge keeps the released
order (``flow/dsl_master/north_pin_order.tcl``). The AHB-Lite pins run from
38.40 um at 1.92 um, and ``sync_strobe``, the request and ``cl_rsp_valid``
follow at 7.68 um. Each lane of ``cl_rsp_data`` spans 238.08 um at 7.68 um,
centred over its gap, whose middles lie at 492.24, 1,002.48, 1,306.32 and
1,816.56 um (the pins 0.24 um east of them, on the site grid), and
``cl_fault`` follows lane 3 up to 1,997.28 um. Lane 2 takes the gap west of
its column: with the gap east, lane 3 would take the gap east of its own
column and ``cl_fault[7]`` would fall beyond the die. The encoder pins sit
under their partitions on the south edge as at the 2:1 top. ``clk_core``,
the core reset, the test controls and the core-domain chains sit on the west
edge level with the landing strip, and ``clk_fabric``, the fabric reset and
chain 3 level with the bridge in the north strip. The port registers stand
under their pins, the farthest 37.9 um from them on the control loop and
103.8 um on AHB-Lite, within the 60 um and 250 um that the floorplan gate
holds them to.

Power grid
~~~~~~~~~~

The grid is the 2:1 top's (Power grid) over the new outline: 24 TopMetal2
stripes of each net, fed at both ends 1.2 um inside the core's west and east
edges (``signoff/dsl_master_compact.power.toml``). The worst static drop is
0.14% (1.72 mV) on VDD and 0.15% (1.77 mV) on VSS at the typical corner (run
signoff-7), within 1.5%; like the 2:1 top's, it counts each partition at its own run's
power.

Clock trunk
~~~~~~~~~~~

The trunk from ``clk_core``'s pin is built by ``flow/dsl_master_compact/clock.tcl``
from ``sg13g2_buf_16`` cells, which it places by query and keeps from the
tree builder and from repair. Its nets run on Metal4 and Metal5 at twice the
width and spacing.

- A root at the pin drives two centres along the landing strip, just above
  the landing buffers' regions.
- The partitions' centre, over the middle of the four clock pins (47.04 um
  from each partition's west edge), drives one buffer over each pair of
  partitions, whose net reaches both pins at equal length.
- The registers' centre, at the middle of the core, drives a tap over each
  partition and a hub for the columns and one for the north strip. The
  columns' hub drives a tap in each lane's gap at the columns' middle
  height, and the north hub a tap at the middle of each quarter of the
  strip.
- Every other clock pin of the port's net, registers and clock gates, moves
  to its nearest tap, and the tree builder builds and balances the rest
  below the taps, through the clock gates, at its own slew aim and with its
  skew bounded to 150 ps.
- The partitions' clock pins are kept off the tree builder, as the SRAMs'
  are, and their branch joins the root once the registers' tree stands.
  Built from the port with the rest, the tree builder put a leaf buffer
  between each pair buffer and its partitions, which cost 0.2 ns at the
  pins.

The trunk reaches the partitions' pins at 0.800 to 0.804 ns at the slow
corner, 4 ps apart, in four stages of about 0.2 ns (the port's driver, the
root, the centre and the pair buffer). The partitions' registers then arrive
at 1.76 to 2.09 ns by their views' clock-tree path, and the top's at 1.81 to
2.16 ns. Each kept spare leaf, with both flops of its group joined, arrives
within 0.087 ns of the register mean (``make clock-tree``, run clock-trunk-1).

.. list-table:: Clock trees of the three tops, slow corner
   :header-rows: 1

   * - Figure
     - 2:1 top (release 1.4)
     - Compact derivative
     - Derivative with 256x64 SRAMs
   * - buffers
     - 934 on ``clk_core``, 22 on ``clk_fabric``, 9 for spare leaves
     - 19 in the trunk, 1,081 below the taps on ``clk_core``, 21 on
       ``clk_fabric``, 8 for spare leaves
     - 21 in the trunk and 8 SRAM clock buffers, 911 below the taps on
       ``clk_core``, 22 on ``clk_fabric``, 9 for spare leaves
   * - ``clk_core`` wire, tree builder
     - 181,192 um
     - 169,193 um below the taps
     - 165,329 um below the taps
   * - insertion to the partitions' clock pins
     - 1.12 to 1.23 ns, 109 ps apart
     - 0.80 to 0.80 ns, 4 ps apart
     - 0.789 to 0.820 ns, 31 ps apart
   * - insertion to the top's registers
     - 2.13 to 2.77 ns
     - 1.81 to 2.16 ns
     - 1.925 to 2.303 ns
   * - register skew, sign-off
     - 0.567 ns
     - 0.332 ns (run signoff-7)
     - 0.373 ns (run clock-trunk-2), above its aim of 0.35 ns
   * - joined spare flops from the register mean
     - up to 0.195 ns early
     - within 0.087 ns
     - within 0.095 ns
   * - clock network power, workload
     - 2.840 mW
     - 3.412 mW
     - 2.760 mW

The insertion delays are ``make clock-tree`` on each routed top with its slow
extraction, the 256x64 derivative's on the four-thread build of its trunk
and placement in run clock-trunk-2; its buffer counts and wire are the tree
stage's of run dsl_master_x64-3; the 2:1 top's tree builder reported 1.34 to 2.78 ns at its tree
stage. The 2:1 top stays as released: its trunk is the tree builder's, five
``sg13g2_buf_8`` stages, and its registers reach 164 ps of slew at the slow
corner in the tree builder's report against the aim of 140 ps.

The compact derivative stays as released as well, and release 1.6 rebuilds
it byte for byte (final DEF ad36c59d4474...). Its clock network draws
0.572 mW more than the 2:1 top's, with 1,081 buffers below its taps, and its
register skew of 0.332 ns lies 18 ps inside its aim of 0.35 ns. The
derivative with 256x64 SRAMs is held to its clock power of 3.412 mW.

Spare groups
~~~~~~~~~~~~

The derivative has the 2:1 top's 17 groups of cells and scheme: 34 flops,
two of them on ``clk_fabric``, clock pins on a tie-low, a kept leaf of at most
6 loads for each group.

.. list-table::
   :header-rows: 1

   * - Groups
     - Place
   * - ``north0`` to ``north3``
     - north strip, at the middle of each quarter of the north pins' span
       (283, 773, 1,263 and 1,752 um)
   * - ``pair0a`` to ``pair3b``
     - each lane column's lower (a) and upper (b) pair channel, at the
       middle of its SRAMs' width
   * - ``landing0`` to ``landing3``
     - landing strip, over each partition between its landing buffers and
       the columns
   * - ``bridge``
     - on ``clk_fabric``, under the fabric side's port registers

The farthest north port cell lies 302.3 um of wire from its nearest north
group (``ahb_hsize[1]``'s input cell from ``north0``) and 298.4 um at the east
end (``cl_fault[7]``'s output cell from ``north3``). The farthest logic cell
from any group is a hold buffer of an encoder output beside partition 3 at
the die's south-east corner, 955.3 um direct from ``landing3`` (``make
spare-wire``): the encoder pins' port cells stand beside the partition row,
where no group lies. The 2:1 top's farthest is 489.9 um. The revision cells
read 0x03.

Derivative with 256x64 SRAMs
----------------------------

``dsl_master_x64`` has the function, ports, registers and revision of
``dsl_master`` and holds the frame memory in eight
RM_IHPSG13_1P_256x64_c2_bm_bist SRAMs in place of sixteen
RM_IHPSG13_1P_256x32_c2_bm_bist, around the same hardened partition, in a
slot of at most 2,200 um wide and 1,850 um tall. The logic still sees sixteen
word-interleaved banks (bank b = 4 x quad + lane). One macro holds lanes 0
and 1, or lanes 2 and 3, of one quad side by side, and its bit mask selects
the half. Its top module is named apart because the bridge is given a bank at
other edges than in ``dsl_master`` (interface specification, Frame memory
arbitration).

The memory is chosen at elaboration. ``rtl/dsl_master.sv`` elaborates as
module ``dsl_master_x64`` with its eight pair units when ``MEMORY_256X64`` is
defined, which the derivative's design file (``designs/dsl_master_x64.json``)
and its flow settings pass, and as ``dsl_master`` with its sixteen banks
otherwise. Without the define, synthesis gives the released netlists byte for
byte: the partition's ``synth.v`` has sha256 cbb913eefe0a... and the 2:1
top's 7998b9f97420..., as in release 1.5. The derivative's own synthesis has
10,211 cells, of which 9,714 are logic cells, flops and clock gates without
buffers and ties, 4,370 flops and 54 clock gates (``make
dsl_master_x64-synth``). That is 88 flops and 16 clock gates fewer than
``dsl_master``, since each pair has one command register with its row,
control flops and two clock gates where its two banks had two.

Memory
~~~~~~

The figures below are read from the kit's LEF and Liberty views of both
macros (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram``), over the slews and
loads that the released budgets use: clock slews up to 107 ps and loads up to
64 fF for A_DOUT, clock slews up to 192 ps and data slews up to 107 ps for
the hold.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 256x32
     - 256x64
   * - size, area
     - 416.64 x 118.78 um, 49,488 um2
     - 784.48 x 118.78 um, 93,181 um2
   * - signal pins, all on the south edge on Metal2, BIST port included
     - 186
     - 346
   * - A_DIN, A_BM and A_DOUT pins, x from the west edge
     - 3.29 to 413.09 um
     - 3.29 to 780.93 um
   * - A_ADDR and the controls, x
     - 192.28 to 224.41 um
     - 376.20 to 408.33 um
   * - clock to A_DOUT, slow, rise and fall
     - 5.02 to 5.30 ns (rise 5.13 to 5.30)
     - 5.04 to 5.32 ns (rise 5.15 to 5.32)
   * - hold on A_DIN and A_BM, slow
     - 0.82 to 0.96 ns
     - 0.96 to 1.11 ns
   * - hold on A_DIN and A_BM, fast, smallest slews
     - 0.36 ns
     - 0.41 ns
   * - hold on A_ADDR, slow; fast at the smallest slews
     - 0.76 to 1.02 ns; 0.34 ns
     - the same
   * - clock pin energy at the typical corner: read, write, an idle edge
       (A_MEN 0, A_REN 1)
     - 26.0, 33.4 and 0.30 pJ
     - 49.6, 63.4 and 0.31 pJ

Every entry of the 256x64's clock-to-output tables lies 24.7 to 24.8 ps above
the 256x32's at the slow corner, and 8 ps above at the fast corner. The hold
figures are the rising data constraint, the larger of the two. A_ADDR and
the enables have the same constraints in both views. Both macros block
Metal1 to Metal4, have their supply pins (VDD!, VDDARRAY!, VSS!) as Metal4
stripes 2.81 um wide at a 5.62 um pitch, and have the symmetry X Y R90.

With the read budget of the 256x32 (Timing budgets, SRAM read), the 256x64's
5.226 ns at 20 fF and 62 ps of clock slew leaves 0.647 ns for the DOUT net,
clock skew and the derate of unshared clock paths, against 0.673 ns, and
0.543 ns at 64 fF and 107 ps, against 0.569 ns. The read-data register
therefore still sits at its DOUT pin, within about 100 um, with no logic
between, and the DOUT pins spread over 763 um of the macro's width.

The data and mask inputs, 128 of the 136 registered inputs of each macro,
ask 0.14 ns more hold at the slow corner and 0.05 ns more at the fast corner,
at every entry of the tables. The pair channels' hold delay cells are
therefore sized from the 256x64's own views, with both corners loaded and the
top's margin of 0.10 ns.
A register brought in by metal in a pair channel that feeds A_DIN or A_BM
needs about 0.76 ns of hold after its clock at the slow corner (1.11 ns less
the 0.40 ns early SRAM clock, plus 0.05 ns of uncertainty), where release 1.2
derived 0.67 ns for the 256x32 (review table, R18 and R33). The two delay
cells of each pair channel group must give it.

In run dsl_master_x64-3, 992 delay cells stand in the top, 16 of them in
the pair channel groups. The flow's final timing gives the SRAM data and
mask inputs a worst hold slack of +0.374 ns at the slow corner
(``u_pair2.u_sram.u_sram/A_DIN[5]``) and +0.129 ns at the fast corner
(``u_pair7.u_sram.u_sram/A_DIN[5]``). A pair channel group's flop and two
delay cells give at least 1.28 ns at the slow corner against the 0.81 ns
that the hold asks with the margin of 0.10 ns, read from the Liberty tables
at their smallest entries (run spare-join-4); no change that uses them was
timed.

Pair command register
~~~~~~~~~~~~~~~~~~~~~

Pair k (``u_pair0`` to ``u_pair7``, module ``xbar_pair``) holds banks 2k and
2k+1, that is lanes 0 and 1 of quad k/2 for even k and lanes 2 and 3 for odd
k. Its macro is ``u_pairK.u_sram.u_sram`` behind the ``sram_pair`` wrapper,
which ties A_DLY to 1 and the BIST port inactive, as ``sram_bank`` does. The
command register takes one row for both lanes.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Field
     - Bits
     - Loaded with
   * - ``command_enable``
     - 1
     - a read, a write or the bridge on either bank
   * - ``command_write``
     - 1
     - a partition write, or a bridge write
   * - ``command_row``
     - 8
     - the read's row, else the write's, else the bridge's
   * - ``command_data``
     - 64
     - per lane, the write's word if the write takes that lane, else the
       bridge's word
   * - ``command_mask``
     - 64
     - per lane, all ones for a written lane, the bridge's bit mask on the
       bridge's lane, and zero on a lane that neither takes
   * - ``read_data``
     - 64
     - A_DOUT, at the edge after the macro takes a read

A lane under a zero mask keeps its bits, so a parameter word or a bridge
write changes only its own bank. A read returns both lanes, and the lane
select takes the read's quad as before. At every edge a macro gets at most
one command at one row. The read takes a whole quad, and the write select
never issues a write to the read's quad. Only one partition write is issued
an edge, and it takes one row. The bridge is issued only at an edge at which
neither bank of its pair is read or written.

Arbitration, refusal limit and record queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The priority stays the released one: the control-loop read, then one
partition write, then the bridge. Only the third rule changes. At the
256x32 tops the bridge is issued on bank b at an edge where neither a read of
b's quad nor a write to b is issued, so a parameter word to b xor 1 at
another row and the bridge on b can be issued at one edge, which a pair
cannot take. The derivative issues the bridge only when neither bank of b's
pair is read or written, and a bridge access at the refusal limit holds back
the writes to its quad whose mask touches either bank of its pair
(``rtl/xbar_select.sv``). Reads and partition writes are arbitrated as in
``dsl_master``, since a read takes a whole quad at one row and only one write
is issued an edge.

The refusal limit keeps its form and its bounds. A refusal is any edge at
which a request at its arbiter is not issued, whatever the cause, so the
bridge now also counts the edges of a parameter word to its pair mate. A
request refused at 32 consecutive edges makes ``cl_req_ready`` 0 for one
cycle, the slot reaches the banks two edges later, and a request blocked only
by reads is issued within 36 edges of reaching its arbiter. Each other
request at the limit that is served before it adds at most 4 edges, since a
further slot follows at most once in four cycles. For a write these are at
most the three other partitions and the bridge, as the bound counts them at
the 256x32 tops. For the bridge they are the partitions' writes to its pair,
since a write to the quad's other pair is issued at the same edge as the
bridge. Both wait at most 36 + 4 x 4 = 52 edges, as at the 256x32 tops.

The record queue's argument (Partition, Record queue and write port) rests on
the partition, the landing buffer and that bound, and none of them changes.
A channel offers at most two items in a frame cycle (a parameter word and,
four cycles later, the record), and the next frame cycle's items come at
least 52 bit times (832 cycles) later. The write port passes one item a cycle
while ``wr_ready`` is 1, and ``wr_ready`` is 0 only while the landing buffer
holds at least two writes. With each write issued within 52 edges, every
item has left the partition within about 300 cycles of its frame's end, so a
partition holds at most four items, two of each channel. A queue is full only
when its two entries wait behind a held output register and two writes in the
landing buffer, which makes five items. No sequence that this specification
allows fills a queue at the derivative either, and OVERRUNS stays 0.

Regions
~~~~~~~

``flow/dsl_master_x64/floorplan.tcl`` derives every size from the
derivative's netlist by query. The figures are those of its floorplan log,
the same in runs dsl_master_x64-1 to -3. From the south:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Region
     - Contents
     - Size and what sets it
   * - partition row
     - ``u_partition0`` to ``u_partition3`` west to east, R0, with plain
       channels of 39.84 um, centred under the columns; the encoder pins
       under their partitions
     - 1,997.28 um of the core's 2,120.16 um, 703.08 um tall
   * - landing strip
     - over the full width: the landing buffers over their partitions, the
       write select at the centre, the register fan-out and read-back
       select, fault collection
     - 291.06 um, for the 686 nets counted west of the write select at 2.38
       per um (its 128,037 um2 of cells need 124.74 um at 55%)
   * - pair columns
     - lanes 0 and 1 west, lanes 2 and 3 east, each four 256x64 macros
       (quads 0 to 3, FS, N, FS and N from the south) facing their pair
       channels; both
       lanes' bank registers, hold cells, selects and bridge words in the
       channels
     - 784.48 um macros; pair channels of 109.62 um for up to 40,501 um2
       with hold cells at 55%; columns 700.90 um tall
   * - lane gaps
     - lane 0 west and lane 3 east of their columns, lanes 1 and 2 beside
       the spine; each carries its lane's return, write word, commands,
       clock and scan past its column's top macro
     - 100.32 to 104.16 um by the rule (70% of the Metal2 and Metal4
       tracks, with a tenth more) for the 232 to 241 wires beside a
       column's top macro; 100.80, 100.32, 104.48 and 102.08 um in the die,
       since the east column starts on the site grid
   * - spine
     - between lane 1's gap and lane 2's: one selected write port, the
       register bus, the time base and the faults
     - 143.52 um, set by the north pins' span (lane centres at least
       245.76 um apart); the 257 crossing wires need 111.36 um
   * - north strip
     - the port registers under their pins, the fabric side of the bridge
       and the top registers under the AHB-Lite pins at the west end, the
       lookup and the core side of the bridge in a region sized from its own
       cells
     - 98.28 um from the row boundary at 1,704.78 um: the lookup's region,
       503.04 um wide over the spine and the inner gaps' tops, holds its
       21,009 um2 of cells and the 64 response registers whose pins lie
       over it, 25,073 um2 in 90.72 um of rows at 55% (R31); its 231 nets
       west of the spine need 98.28 um

The die is 57.60 + 100.80 + 100.32 + 104.48 + 102.08 + 2 x 784.48 + 143.52
= 2,177.76 um wide and 7.56 + 703.08 + 291.06 + 703.08 (the 700.90 um
columns, up to the next row boundary) + 98.28 + 7.56 = 1,810.62 um tall:
1.20:1 and 3.943 mm2, against the compact derivative's 4.215 mm2 and the
2:1 top's 4.778 mm2, and 22.24 um and 39.38 um inside the slot.

Global routing of run dsl_master_x64-3 ended with no edge short of tracks
(two Metal3 edges one track over their adjusted capacity, with free tracks
left) and these counts across each opening, which
``flow/dsl_master_x64/gaps.tcl`` prints:

.. list-table::
   :header-rows: 1

   * - Opening
     - Derived
     - Global route, fullest cut
     - Tracks
   * - lane gaps
     - 232 to 241 wires
     - 230 nets (lane 1, beside quad 2)
     - 366 (63%)
   * - spine
     - 257 wires
     - 172 nets (beside the top macros)
     - 523 (33%)
   * - landing strip
     - 686 nets
     - 639 at lane 1's gap, 820 at the spine, 681 at lane 2's gap
     - 1,292 (49%, 63%, 53%)
   * - north strip
     - 231 nets west of the spine, 121 east
     - 204 at lane 1's gap, 187 at the spine
     - 443 (46%, 42%)

The outer gaps carry at most 143 nets, 39% of their tracks, since the
writes and commands of lanes 0 and 3 reach their columns through the inner
gaps and along the channels.

Pins
~~~~

Every pin stays on its released edge, and the north edge keeps the released
order (``flow/dsl_master/north_pin_order.tcl``, unchanged), with AHB-Lite at
the west end. Each lane of ``cl_rsp_data`` spans 238.08 um at 7.68 um, so
lane centres lie at least 245.76 um apart. Lane 0's gap at the west edge lies
under the AHB-Lite pins, so the lanes cannot all stand over their gaps. They
stand in order, as near their gaps as the order allows, centred at 433.92,
964.32, 1,210.56 and 1,960.32 um, and each lane's return runs along the
north strip to its response registers. Lanes 1 and 2 stand within 0.40 um
of their gaps' middles. ``cl_fault`` follows lane 3 up to 2,140.80 um on a
2,177.76 um edge. The encoder pins sit under their partitions on the south
edge. ``clk_core``, the core reset, the test controls and the core-domain
chains sit on the west edge from 994.98 um down to 719.46 um, level with the
landing strip, and ``clk_fabric``, the fabric reset and chain 3 from
1,799.28 um down to 1,776.60 um, level with the bridge in the north strip.
The channels between partitions are 39.84 um, and the port registers stand
under their pins, the farthest 40.8 um from them on the control loop and
108.3 um on AHB-Lite, within the 60 um and 250 um that the floorplan gate
holds them to (its check on the layout of run dsl_master_x64-3).

Power grid
~~~~~~~~~~

The grid is the 2:1 top's (Power grid) over the new outline: 24
TopMetal2 stripes of each net, fed at both ends 1.2 um inside the core's
west and east edges, 48 points a net (``signoff/dsl_master_x64.power.toml``).
The worst static drop is 0.13% (1.61 mV) on VDD and 0.14% (1.71 mV) on VSS
at the typical corner (run dsl_master_x64-3), within 1.5%, counting each
partition at its own run's power.

Clock trunk
~~~~~~~~~~~

The trunk is the compact derivative's design (Compact derivative, Clock
trunk), built by ``flow/dsl_master_x64/clock.tcl``, with its taps found by query for the
two pair columns, their gaps and the north strip. Its aims are those of the
compact derivative: the partitions' clock pins within 1.0 ns at the slow
corner and 50 ps of each other, sign-off's register skew at most 0.35 ns,
each kept spare leaf within 0.1 ns of the register mean with both flops of
its group joined, and a clock network that draws no more than the compact
derivative's 3.412 mW on the workload.

Two parts differ from the compact derivative's trunk. Registers join a tap
at their nearest spare group of ``clk_core``, made where the group's flops
stand when its first register comes (14 of 16 groups get one), and each
tap then takes the buffer size, ``sg13g2_buf_2`` to ``sg13g2_buf_16``, that
brings its registers' mean nearest the mean of all the top's registers.
Clock gates join their nearest hub. Each SRAM's clock pin joins its pair's
command gate clock through a ``sg13g2_buf_8`` of its own, because on the
gate's net its wire slowed a leaf buffer that the tree builder had sized
without it and held two pairs' registers 0.5 ns late.

The trunk reaches the partitions' pins at 0.789 to 0.820 ns at the slow
corner, 31 ps apart, in four stages (the port's driver, the root, the centre
and the pair buffer). The top's registers arrive at 1.925 to 2.303 ns, and
each kept spare leaf, with both flops of its group joined, within 0.095 ns
of the register mean on the placement estimate (``make clock-tree``, run
clock-trunk-2). With the routed extraction the joined flops of ``landing0``,
the farthest group, arrive 0.042 ns ahead of the mean of 2.111 ns (run
spare-join-4). Sign-off's register skew is 0.373 ns, which misses the aim of
0.35 ns and is listed as open in ``signoff/pending``: the tree builder leaves
registers behind one clock gate up to 0.18 ns apart, and the one trunk of
those tried that met the aim (0.293 ns) put a joined spare flop 0.38 ns
late. The clock network draws 2.760 mW on the workload, within the compact
derivative's 3.412 mW (run clock-trunk-2). The tree's other figures stand
beside the other tops' in the table of the compact derivative's Clock
trunk.

Spare groups
~~~~~~~~~~~~

The derivative has the 17 groups of cells and scheme of the other tops: 34
flops, two of them on ``clk_fabric``, clock pins on a tie-low, a kept leaf of
at most 6 loads for each group. The groups are placed so that every logic
cell of the top above the partition row lies within about 600 um of one.

.. list-table::
   :header-rows: 1

   * - Groups
     - Place
   * - ``north0`` to ``north3``
     - north strip, at the middle of each quarter of the north pins' span
       (300, 823, 1,346 and 1,870 um)
   * - ``pair0a`` to ``pair3b``
     - at the middle of each lane's half of its column's lower (a) and
       upper (b) pair channel, with the two delay cells
   * - ``landing0`` to ``landing3``
     - landing strip, on the top edge of each partition's landing buffers'
       region (858 um), over the partition's middle
   * - ``bridge``
     - on ``clk_fabric``, under its port registers (134 um)

The farthest logic cell above the partition row lies 363.4 um from its
nearest group (``_10391_``, from ``pair1a``). The encoder outputs' cells stand beside
the partition row, about 700 um below the landing strip, where no group can
reach within 600 um without a kept leaf brought down that far, which the
trunk and the clock aims would then count. Their reach is stated on its own
and must be no worse than the compact derivative's 955.3 um: the farthest is
882.3 um from ``landing0`` (``output5114``). Both figures are the floorplan
gate's on the layout of run dsl_master_x64-3 (run spare-join-4, review
table, R32). The farthest north port cell lies 263.1 um straight from its
nearest north group (``input4857``); ``make spare-wire``, which measures
the wire and its delay, was not run on the derivative. ``make
spare-join-check`` joins both flops of the farthest group, ``landing0``,
59.3 um from its leaf (run spare-join-4). The revision cells read 0x03.

Power
~~~~~

The power check's settings are the released ones (Power), and the
configuration holds the goal of at most 22.0 mW. The 2:1 top's figures are
release 1.4's (run power-split-2), and the derivative's those of sign-off's
power check on run dsl_master_x64-3. Its SRAMs are the macro group less the
four partitions at 2.019 mW each.

.. list-table:: The top's own cells and SRAMs on the workload (mW)
   :header-rows: 1

   * - Group
     - 2:1 top
     - Derivative
   * - clock network
     - 2.840
     - 2.760
   * - registers
     - 1.802
     - 1.653
   * - combinational
     - 0.598
     - 0.557
   * - SRAMs
     - 0.881
     - 0.611
   * - total
     - 6.122
     - 5.581
   * - block, four partitions included
     - 14.196
     - 13.655

In the typical views nearly all of an SRAM's power is its clock pin's energy
at each edge, and the views give no leakage. An idle edge (A_MEN 0, A_REN 1, as the wrappers drive it between accesses) costs
0.30 pJ on a 256x32 and 0.31 pJ on a 256x64, 0.73 mW for sixteen 256x32 and
0.37 mW for eight 256x64 at 150 MHz. A quad read costs 104.0 pJ on four 256x32
and 99.3 pJ on two 256x64, and a record write 133.8 and 126.9 pJ, while a
parameter word or a bridge access drives one macro, 33.4 pJ against 63.4 pJ
for a write.

Verification figures
--------------------

The testbench reports ``FIGURE cl_latency N``, the longest request-to-response
latency a run saw in cycles, with the goal of at most 6, and
``FIGURE cl_records_per_cycle X``, the records returned per cycle over the
workload's read bursts, with the goal of at least 1.0, and
``FIGURE longest_wait N``, the longest wait of a partition write or bridge
access for its bank. The sign-off runs of both levels recorded 6, 1.0 and 3
(runs dsl_partition-2 and dsl_master-5).

The latency is shown for each bank in netlist simulation. ``make
bank-latency`` runs the testbench's ``latency`` run, whose first burst reads
every quad with nothing else at the banks, on the routed netlists of the top
and its four partitions with the layout's delays, once at the slow corner with
the maximum delays and once at the fast corner with the minimum ones. It reads
one line for each bank from each run. The delays of a corner are one SDF file
for the whole design, written from the top's routed database and the
partition's routed netlist with each level's extracted parasitics of that
corner, as flat timing reads them. Every register and SRAM therefore takes
its inputs at the time that the layout gives its clock, and no result depends
on the order in which the simulator settles the events of one time step.
A clock-to-output delay on every register and on the SRAM model would also
have removed that dependence. The layout's delays were chosen because the
simulator annotated every cell of the design from them, and because they also
put the early SRAM clock, the hold cells and the port paths to work. It leaves
out only the wires into the top's output ports, at most 34 ps each at the slow
corner in run bank-latency-1.

The testbench drives and samples its ports half a period after its own clock
edges, and the port budgets count from the mean clock arrival at the
registers. The design's clock ports therefore get the testbench's clocks
delayed by one period less that arrival, so that its registers switch with
the testbench's edges. The arrival is measured on the same layout and corner
as the delays. Both resets are held asserted from the start of the run until
the testbench asserts them, because the testbench expects idle outputs half a
period into a reset, which the reset trees do not reach with delays.

Each corner's run fails when its SDF names a cell that the netlist lacks or a
wire that it cannot place, and on any timing check violation after the resets
are released, except at the first flop of a synchroniser, which samples
another clock's signal, and at the recovery and removal checks of a reset
synchroniser. Instances of the netlist that the layout lacks are counted and
switch without delay. The check takes the top's netlist, routed database and
parasitics as parameters, so that it runs on another routed top with the same
ports.

In run bank-latency-1, on the layouts of runs dsl_partition-2 and
dsl_master-5, every bank returns its reads in exactly 6 cycles at both
corners:

.. list-table::
   :header-rows: 1

   * - Banks
     - Lane
     - Place
     - Latency, slow (cycles)
     - Latency, fast (cycles)
   * - 0, 4, 8, 12
     - 0
     - west column
     - 6, 6, 6, 6
     - 6, 6, 6, 6
   * - 1, 5, 9, 13
     - 1
     - north block, west of the spine
     - 6, 6, 6, 6
     - 6, 6, 6, 6
   * - 2, 6, 10, 14
     - 2
     - north block, east of the spine
     - 6, 6, 6, 6
     - 6, 6, 6, 6
   * - 3, 7, 11, 15
     - 3
     - east column
     - 6, 6, 6, 6
     - 6, 6, 6, 6

The mean clock arrivals were 2.33 ns (``clk_core``) and 0.53 ns
(``clk_fabric``) at the slow corner and 0.94 and 0.23 ns at the fast corner.
After the resets, the only timing check violations were setup violations at
the first flops of the bridge's request and acknowledge synchronisers, 42 at
the slow corner and 4 at the fast one. The runs apply no OCV derate and leave
out crosstalk and the typical corner.

On the layouts of release 1.2 (runs dsl_partition-7 and dsl_master-12, in
the release run signoff-4) every bank again returns its reads in exactly 6
cycles at both corners. The only violations after the resets were again at
the first flops of the synchronisers, 48 at the slow corner and 3 at the fast
one.
