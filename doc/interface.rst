Interface specification
=======================

This document gives everything that can be seen at the ports and registers of
``dsl_master`` and ``dsl_partition``, cycle by cycle where it matters. The
testbench and the reference model are written from it. ``CHANNELS`` is 2
unless stated otherwise.

The two derivatives have ``dsl_master``'s ports, registers and function.
``dsl_master_compact`` is the same netlist laid out again. ``dsl_master_x64``
holds the frame memory in eight 256x64 SRAMs, and differs only in the edges
at which the bridge is given a bank (Frame memory arbitration), which is seen
at the AHB-Lite port as the length of the bridge's wait.

Conventions
-----------

Cycle n is the clock period that ends with rising edge n. A signal "at edge n"
is its value sampled by that edge. A transfer on a valid/ready pair happens at
an edge where both are 1. All multi-bit fields are little-endian: bit 0 is the
least significant, and byte k of a word holds bits 8k+7 to 8k.

Axis ``a`` (0 to 7) is channel ``a mod CHANNELS`` of partition
``a / CHANNELS``. With ``CHANNELS`` = 1 only axes 0 to 3 exist. The ports,
memory and registers of axes 4 to 7 are then present but inert, as described
under each item.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - 150 MHz core clock
   * - ``clk_fabric``
     - in
     -
     - 100 MHz AHB-Lite clock, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - async
     - core-domain reset, active low
   * - ``rst_fabric_n``
     - in
     - async
     - fabric-domain reset, active low
   * - ``test_mode``
     - in
     - static
     - 1 in test: both resets bypass their synchronisers
   * - ``scan_en``
     - in
     - static
     - scan shift enable and clock-gate test enable
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in/out
     -
     - scan chains; chains 0 to 3 are the top's, chains 4p+4 to 4p+7 are those of
       partition p
   * - ``cl_req_valid``
     - in
     - core
     - control-loop request valid
   * - ``cl_req_ready``
     - out
     - core
     - control-loop request ready
   * - ``cl_req_axis[2:0]``
     - in
     - core
     - axis of the request
   * - ``cl_req_age[5:0]``
     - in
     - core
     - age of the record requested, 0 being the latest
   * - ``cl_rsp_valid``
     - out
     - core
     - response valid, for exactly one cycle per accepted request
   * - ``cl_rsp_data[127:0]``
     - out
     - core
     - response record; 0 in every cycle in which ``cl_rsp_valid`` is 0
   * - ``cl_fault[7:0]``
     - out
     - core
     - latched safety fault of each axis
   * - ``sync_strobe``
     - in
     - core
     - sync input; each rising edge starts a frame cycle, or from revision 3
       each falling edge while CONTROL bit 1 is 1
   * - ``ahb_*``
     - 
     - fabric
     - AHB-Lite slave, 32-bit data, 15-bit byte address
   * - ``enc_rx[7:0]``
     - in
     - async
     - receive data from each axis's RS-485 receiver
   * - ``enc_tx[7:0]``
     - out
     - core
     - transmit data to each axis's RS-485 driver; 1 while idle
   * - ``enc_tx_en[7:0]``
     - out
     - core
     - driver enable of each axis

Every output is driven from a register. ``scan_out`` is 0 in functional mode
until the chains are stitched in the layout.

Resets
------

Each domain has its own reset. Assertion is asynchronous and immediate.
Release is synchronised to the domain's clock and stretched: the internal
reset ends 16 to 20 rising edges of the domain's clock after the reset port
rises, however short the low pulse was. The reset of one domain is passed to
the other through a synchroniser, so each side of the bridge knows when the
other is in reset.

From the fall of ``rst_core_n`` until the core's internal reset ends:

- ``cl_req_ready``, ``cl_rsp_valid``, ``cl_rsp_data`` and ``cl_fault`` are 0;
  no request is accepted, and requests accepted before the reset get no
  response;
- ``enc_tx`` is 1 and ``enc_tx_en`` is 0;
- partitions accept no trigger and their write ports are refused
  (``wr_ready`` is 0);
- every AHB NONSEQ or SEQ transfer gets an ERROR response; an access that was
  waiting for the core side ends with ERROR and is not performed after the
  reset ends.

A core reset clears every register of the core domain that has a reset value,
including the latest-index and fill-count tables and all channel registers,
so every channel is disabled after it. The whole frame memory, records and
parameter buffers alike, is undefined after a core reset, because the bank
commands may change inside the SRAMs' hold window as the reset asserts. The
control-loop port still never returns unwritten data (see below), but AHB
reads of words not written since the reset return undefined values.

From the fall of ``rst_fabric_n`` until the fabric's internal reset ends:

- ``ahb_hreadyout`` is 0 and ``ahb_hresp`` is 0, so no address phase is
  accepted;
- the control-loop port, the channels and the frame memory go on;
- an access that the core side was performing completes, with the address
  and data it was issued with, and its result is discarded. The core side
  raises no acknowledge for an access during which it saw the fabric in
  reset, because that access can outlast the fabric's reset and its
  acknowledge would otherwise complete the next transfer.

When the fabric reset ends, the slave drives a two-cycle ERROR response
(``hreadyout`` 0 with ``hresp`` 1, then ``hreadyout`` 1 with ``hresp`` 1)
before its first OKAY, so that a data phase that was cut off by the reset ends
with ERROR. An address phase sampled at the edge that ends that ERROR is then
processed normally.

The first legal control-loop request is at the first edge at which
``cl_req_ready`` is 1, which is at most 22 edges after ``rst_core_n`` rises,
since its register adds one edge to the internal reset's release. After a
reset in ``test_mode`` the release timing is not specified. The first AHB access after a fabric reset is the
address phase sampled at the edge that ends the two-cycle ERROR; after a core
reset, accesses succeed once the fabric side has seen the core reset end,
which is at most 4 ``clk_fabric`` edges after it ends. Until then they get
ERROR.

In ``test_mode`` both reset synchronisers are bypassed, so that the reset
ports act directly on every flop.

Control-loop port
-----------------

A request names an axis and an age. It is accepted at an edge where
``cl_req_valid`` and ``cl_req_ready`` are both 1. Call that edge 0. The
response is driven in cycle 6: ``cl_rsp_valid`` is 1 and ``cl_rsp_data``
holds the record during the cycle between edges 5 and 6, and the requester
samples them at edge 6. The latency is exactly six cycles for any axis, age
and bank, and for any mix of requests. One request can be accepted at every
edge, and responses come back in request order, one per cycle.

The record returned is found from the axis's latest index L and fill count F,
taken at edge 1 as a record write issued at that same edge leaves them:

- if the age is less than F, the record at ring slot (L - age) mod 64 of the
  axis;
- otherwise, an all-zero record. Its valid flag (status bit 0) is 0.

A read that returns the zero record still holds the quad of slot
(L - age) mod 64 in the arbitration at its bank edge, although the SRAMs are
not enabled, so it delays writes exactly as a real read would.

A record write to the axis's ring is issued at the same edge as the table
update, and the SRAM performs it before any read that was looked up at or
after that edge, so a read never sees a slot half-written, and a read that
sees the new latest index also sees the new record. For axes 4 to 7 with
``CHANNELS`` = 1, F stays 0, so every read returns the zero record.

``cl_req_ready`` is 1 while the core domain is out of reset, except for single
cycles that open a memory slot for a waiting partition write or bridge access
(see Frame memory arbitration). A request held with ``cl_req_valid`` 1 while
``cl_req_ready`` is 0 waits and is accepted at a later edge. Requests may
change or be withdrawn freely while not accepted.

``cl_fault[a]`` follows axis a's latched fault (channel register FAULT bit 0)
with a delay of at most 4 cycles.

Sync strobe and time base
-------------------------

The time base is a 32-bit counter on ``clk_core``, reset to 0, that
increments at every edge. ``sync_strobe`` is sampled by a register at its pin.
At each rising edge of the sampled strobe, while top register CONTROL bit 0
is 1, the counter's value after the edge that samples the new level (one
more than a TIME read at that edge returns) is captured into SYNC_TIME,
SYNC_COUNT increments, and a one-cycle ``tb_sync`` pulse carrying that value
on ``tb_time`` reaches every partition a fixed number of cycles later. A
strobe must stay low for at least 2 cycles and high for at least 2 cycles.
Two strobes are therefore at least 4 cycles apart; a channel only starts a
frame on a strobe when it is idle.

From revision 3, CONTROL bit 1 (``sync_falling``) selects the edge. With bit 1
at 0 the block behaves as revision 2. With bit 1 at 1 a sync is taken at each
falling edge of the sampled strobe in place of each rising edge, with the same
latency to the SYNC_TIME capture, the SYNC_COUNT increment and the
``tb_sync`` pulse, and the same gating by bit 0. The width rule is the same
for both polarities.

An edge of the sampled strobe belongs to the clock edge e at which the
register first samples the new level. It is judged once, by CONTROL as it
stands after clock edge e (both bits, including a write whose access edge is
e), and is a sync if bit 0 is 1 and its direction is the one that bit 1
selects. A write to CONTROL therefore never makes a sync while the sampled
strobe is steady, and no edge gives two syncs. A core reset sets the strobe
register to 0 and CONTROL to 0x1, so a strobe that is high when the core
reset ends gives a rising edge, and a sync, at its first sample. A fabric
reset alone leaves CONTROL unchanged.

The table gives the outcome of a write with access edge a that changes bit 1,
with bit 0 at 1 before and after. The strobe is given by the levels that the
register samples at edges a-2, a-1 and a. The width rule excludes 0, 1, 0 and
1, 0, 1. An edge that the sampled strobe shows in the access cycle (cycle a)
is judged by the value before the write, and an edge sampled at the access
edge by the written value.

.. list-table::
   :header-rows: 1
   :widths: 30 16 27 27

   * - Strobe in cycles a-1 to a+1
     - Sampled at a-2, a-1, a
     - Write sets bit 1
     - Write clears bit 1
   * - steady high
     - 1, 1, 1
     - no sync; the next falling edge is taken
     - no sync; the next rising edge is taken
   * - steady low
     - 0, 0, 0
     - no sync; the next falling edge is taken
     - no sync; the next rising edge is taken
   * - rising in the access cycle
     - 0, 1, 1
     - sync (rising edge, old value)
     - no sync
   * - falling in the access cycle
     - 1, 0, 0
     - no sync
     - sync (falling edge, old value)
   * - rising at the access edge
     - 0, 0, 1
     - no sync
     - sync (rising edge, written value)
   * - falling at the access edge
     - 1, 1, 0
     - sync (falling edge, written value)
     - no sync

Frame memory
------------

The frame memory holds 4096 32-bit words in 16 banks. Word w is in bank
w mod 16, row w / 16. A 128-bit record is four consecutive words, one quad,
held in banks 4q to 4q+3 of one row; it is written and read in one cycle.

.. list-table::
   :header-rows: 1

   * - Byte address
     - Contents
   * - 0x0000 + 0x400·a
     - axis a record ring: 64 records of 16 bytes, slot s at +16·s
   * - 0x2000 + 0x400·a
     - axis a parameter-channel buffer: 256 words, word p at +4·p

A record's words are in little-endian order: word k of a record holds record
bits 32k+31 to 32k.

In ``dsl_master`` and ``dsl_master_compact`` each bank is one 256x32 SRAM. In
``dsl_master_x64`` banks b and b xor 1 (lanes 0 and 1, or lanes 2 and 3, of
one quad) are the two halves of one 256x64 SRAM, the pair of b, which takes
one command at an edge, so both banks of a pair are accessed at one row. The
addresses, the bank of each word and the rows are the same in both memories.

For each axis the top keeps the latest index L (0 to 63) and the fill count F
(0 to 64), both reset to 0. A record write to slot s of axis a sets L to s
and increments F up to 64, at the edge at which its bank command is issued.
Parameter words and AHB writes change neither.

Frame record
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 39:0
     - estimated position
   * - 79:40
     - safe position (safe channel 1 of the latest fresh safe sample)
   * - 111:80
     - time stamp: ``tb_time`` of the sync that started the frame; in timer
       mode, of the latest sync received (0 if none)
   * - 127:112
     - status

.. list-table:: Status bits (bit n of the status is record bit 112+n)
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - valid
     - 1 in every record written by a channel
   * - 1
     - fast_ok
     - the fast part was received: no timeout, no code error, CRC-8 good
   * - 2
     - safe_fresh
     - fast_ok, the encoder flagged a safe sample, and CRC-16 good
   * - 3
     - crc8_error
     - a complete response whose CRC-8 over the decoded d0 to d7 failed;
       free when one of them has a code error
   * - 4
     - crc16_error
     - a complete response whose CRC-16 over the decoded d8 to d19 failed;
       free when one of them has a code error
   * - 5
     - code_error
     - an invalid 10-bit code, a disparity error or a K code anywhere among
       the 20 data characters (a code error in the safe part also clears
       fast_ok)
   * - 6
     - timeout
     - no complete response within the TIMEOUT register's cycles
   * - 7
     - mismatch
     - safe_fresh, and safe channel 2 is not the complement of channel 1
   * - 8
     - deviation
     - safe_fresh, and safe channel 1 differs from the estimate by more than
       TOLERANCE
   * - 9
     - fault
     - the channel's latched fault after this frame
   * - 10
     - extrapolated
     - the estimate was extrapolated, not measured
   * - 11
     - warning
     - the encoder's warning flag (response status bit 2), when fast_ok
   * - 15:12
     - sequence
     - the channel's frame count modulo 16, 0 for the first frame after reset

Line protocol
-------------

Each axis uses one RS-485 pair, half duplex, at 9.375 Mbaud, which is exactly
16 ``clk_core`` cycles a bit. The line is idle at 1. Characters use the IBM
8b/10b code (Widmer and Franaszek); a character's ten bits are sent in the
order a, b, c, d, e, i, f, g, h, j. Each frame begins with the comma K28.5
and with the running disparity negative. A receiver takes the running
disparity from the comma it detects.

Frame cycle. A channel that is enabled and idle starts a frame cycle on a
trigger: a ``tb_sync`` pulse in sync mode, or its own timer in timer mode. A
trigger that arrives while the channel is busy is ignored and sets the STATUS
bit missed_trigger. While enable is 0 a trigger is ignored and sets nothing,
also while a frame cycle finishes. The cycle is:

1. The master frame. ``enc_tx_en`` rises within 8 cycles of the trigger and
   stays 1 for 52 bit times: one idle bit, the five characters K28.5, CMD,
   PREQ0, PREQ1 and CRC8, and one idle bit. CMD is CONTROL bits 15:8, PREQ0
   and PREQ1 are PARAM_REQUEST bits 7:0 and 15:8, and CRC8 covers CMD, PREQ0
   and PREQ1. ``enc_tx`` is 1 whenever ``enc_tx_en`` is 0.
2. The response. The receiver ignores ``enc_rx`` while ``enc_tx_en`` is 1.
   From the cycle after ``enc_tx_en`` falls it searches for K28.5 and then
   takes the next 20 characters. The whole response, comma included, must be
   complete within TIMEOUT cycles of ``enc_tx_en`` falling. A response counts
   as complete when its last character is decoded, up to 16 cycles after that
   character's last bit ends, so a test keeps at least that margin from the
   boundary. When the response is not complete in time, the frame ends with
   timeout at that point. A response that stops early and leaves the line
   idle still completes, because the idle line decodes as invalid
   characters, and ends with code_error rather than timeout.
3. The record. At the end of the response, or at the timeout, the channel
   updates its estimator and comparator and builds one record. Every frame
   cycle builds exactly one record.

.. list-table:: Encoder response, after the comma
   :header-rows: 1

   * - Data character
     - Contents
   * - d0
     - status: bit 0 safe sample present, bit 1 parameter byte valid, bit 2
       warning, other bits 0
   * - d1 to d5
     - fast position, bits 7:0 in d1 up to 39:32 in d5
   * - d6
     - parameter-channel byte
   * - d7
     - CRC-8 of d0 to d6
   * - d8 to d12
     - safe channel 1 position, bits 7:0 first
   * - d13 to d17
     - safe channel 2 position, the bitwise complement of channel 1
   * - d18, d19
     - CRC-16 of d8 to d17, bits 15:8 in d18

CRC-8 uses the polynomial x^8+x^2+x+1 (0x07) with initial value 0; CRC-16 uses
x^16+x^12+x^5+1 (0x1021) with initial value 0xFFFF. Both shift the most
significant bit of each byte first and have no final inversion.

The receiver's DPLL recovers the bit timing from the line's transitions,
with a phase update in the cycle after each transition. It decodes every
response whose bit rate is within ±2% of 9.375 Mbaud, from any starting
phase, and whose turnaround (from ``enc_tx_en`` falling to the comma's first
bit) is at least 2 bit times.

Estimator and comparator
------------------------

Each channel keeps an estimate E and a velocity V (40 bits each, arithmetic
modulo 2^40, V in two's complement), a flag H that is 1 once a fast position
has been received, the safe position S and the latched fault. All are 0 after
reset. At the end of each frame cycle, with P the received fast position:

- if fast_ok: V becomes P - E if H is 1, and 0 otherwise; E becomes P; H
  becomes 1; the record's extrapolated bit is 0;
- otherwise: if H is 1, E becomes E + V and the record's extrapolated bit is
  1; if H is 0, E stays 0 and the bit is 0.

Then, if safe_fresh, with S1 and S2 the received safe channels: mismatch is
S2 ≠ ~S1; deviation is H = 1 and the signed difference S1 - E (taken modulo
2^40 and read as a 40-bit two's complement number) has a magnitude greater
than TOLERANCE; S becomes S1. The latched fault is set by mismatch or
deviation and stays set until software clears it. The record holds the new E
and S.

Parameter channel. When fast_ok and response status bit 1 are both set, d6
is appended to the channel's parameter byte stream. Every fourth byte
completes a 32-bit word (the first byte in bits 7:0), which is written to the
axis's parameter buffer at the word pointer, which then increments modulo
256. A core reset discards the bytes of a word not yet complete.

Record queue. Each channel has a two-entry queue in front of the partition's
write port. A record, or a completed parameter word, enters the queue when
there is room, judged from the queue's count at the start of the cycle, so a
pop in the same cycle makes no room. A parameter word completed by a response
is offered to the queue a few cycles before that frame's record. Otherwise it is dropped and counted in OVERRUNS; a dropped
record does not advance the ring slot, and a dropped word does not advance
the word pointer. The channel's next ring slot starts at 0 after reset and
increments modulo 64 for each record that enters the queue. So FRAMES equals
RECORDS plus OVERRUNS bits 15:0, at all times that the channel is idle.

Partition write port (``dsl_partition``)
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``wr_valid``
     - out
     - write request valid
   * - ``wr_ready``
     - in
     - the top accepts a write at this edge
   * - ``wr_addr[7:0]``
     - out
     - quad address within the partition's axes: bit 7 channel, bit 6
       region (0 ring, 1 parameter buffer), bits 5:0 slot or quad index
   * - ``wr_mask[3:0]``
     - out
     - word enables; 1111 for a record, one bit for a parameter word
   * - ``wr_data[127:0]``
     - out
     - data; word k is bits 32k+31 to 32k

A write transfers at an edge where ``wr_valid`` and ``wr_ready`` are both 1.
The partition holds ``wr_valid``, ``wr_addr``, ``wr_mask`` and ``wr_data``
unchanged from the cycle it raises ``wr_valid`` until the transfer. It reads
``wr_ready`` from its pin to advance its output register, so it can transfer
one write per cycle. A parameter word for pointer p goes to quad p / 4 with
mask bit p mod 4 set, and its data on word p mod 4; the other words are don't
care. With ``CHANNELS`` = 1, bit 7 of ``wr_addr`` is 0. The top adds the
partition number, so partition p writes only axes p·CHANNELS to
p·CHANNELS + CHANNELS - 1.

``wr_ready`` comes from a register in the top and is 1 only while the landing
buffer behind the port can take every write that might transfer before the
top sees it. The buffer never overflows, whatever the partition does.

Partition register bus
----------------------

``reg_sel``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` are registered at
the partition's pins at edge n. A write (``reg_sel`` and ``reg_write`` 1)
updates the register at edge n+1. A read (``reg_sel`` 1, ``reg_write`` 0)
drives the value on ``reg_rdata`` from edge n+1 until the next read; the top
samples it at edge n+2. ``reg_addr`` bits 7:6 select the channel and bits 5:0
the register. The top issues at most one access every 4 cycles.

The partition's ``tb_sync`` and ``tb_time`` are registered at its pins, and
``fault[c]`` is channel c's latched fault, registered.

AHB-Lite slave
--------------

The slave implements AHB-Lite with 32-bit data. An address phase is taken at
an edge where ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1 (NONSEQ
or SEQ). IDLE and BUSY transfers, and cycles with ``ahb_hsel`` 0, get a
zero-wait OKAY. ``ahb_hwdata`` is taken in the first cycle of the data phase.

.. list-table:: Address map
   :header-rows: 1

   * - Byte address
     - Target
     - Sizes
   * - 0x0000 to 0x3FFF
     - frame memory words
     - byte, halfword, word
   * - 0x4000 to 0x403F
     - top registers
     - word
   * - 0x6000 + 0x100·a + 4·r, a 0 to 7, r 0 to 63
     - channel register r of axis a
     - word

A transfer gets a two-cycle ERROR response and has no effect when any of
these holds: the address is outside the map, or belongs to an absent axis
(``CHANNELS`` = 1, a ≥ 4); the size is over 32 bits; the address is not
aligned to the size; or a byte or halfword targets a register. This decision
is made from the address phase alone, and the ERROR may follow one wait
state. A transfer also ends with ERROR while
the core domain is in reset (see Resets).

A valid transfer gets wait states from the first cycle of its data phase
until the core side has performed it, then a single OKAY cycle with
``ahb_hreadyout`` 1. ``ahb_hrdata`` carries the read data in the OKAY cycle
of a read and is 0 in every other cycle, a write's OKAY cycle included.
``ahb_hresp`` is 1 only in the two cycles of an ERROR. Byte and halfword
writes to memory change only their bytes. Reads of memory return the whole
word at any size. The bridge's held address, data, size,
direction and read-data registers have no functional reset and load only for
a new transfer, so a reset of either domain cannot change a transfer that the
other side is performing.

The core side performs one memory word access, at the lowest priority at its
bank, or one register access, for each transfer. A read of a memory word
returns the word as of its own bank access; a write and a control-loop read
or partition write to the same word can be performed in either order.

Top registers
-------------

The top registers below are those of revision 2, the design of releases 1.1
and 1.2, and of revision 3, the metal-only change of release 1.3. Entries
marked "from revision 3" are absent from revision 2, where CONTROL bit 1 reads
0 and ignores writes. Revision 1 (release 1.0) differs from revision 2 in two
ways: ID reads 0x44534C01, and SYNC_COUNT and SLOT_COUNT are read-only, so
writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x44534C02, from revision 3 0x44534C03
     - identification, bits 7:0 the design's revision
   * - 0x04
     - CONFIG
     - RO
     - 0x80 + CHANNELS
     - bits 3:0 CHANNELS, bits 7:4 axes (8)
   * - 0x08
     - CONTROL
     - RW
     - 0x1
     - bit 0 sync_enable: sync strobes act; from revision 3, bit 1
       sync_falling: syncs on the falling edge of the sampled strobe
   * - 0x0C
     - TIME
     - RO
     - 0
     - time base counter
   * - 0x10
     - SYNC_TIME
     - RO
     - 0
     - counter captured at the last sync
   * - 0x14
     - SYNC_COUNT
     - RW, clear on write
     - 0
     - syncs since reset or the last write
   * - 0x18
     - FAULT
     - RO
     - 0
     - bits 7:0 ``cl_fault``
   * - 0x1C
     - SLOT_COUNT
     - RW, clear on write
     - 0
     - cycles in which ``cl_req_ready`` was 0 to open a slot, since reset or
       the last write
   * - 0x20 + 4·a
     - AXIS a
     - RO
     - 0
     - bits 5:0 latest index L, bits 14:8 fill count F

Writes to read-only registers or to unlisted offsets inside 0x4000 to 0x403F
are OKAY and ignored, and reads of unlisted offsets and unlisted bits return
0.

The core side performs each top register access at one ``clk_core`` edge, its
access edge. A read returns the register as it was before that edge, so a
TIME read gives the number of edges from the end of the core reset to the
access edge, and a write takes effect at that edge. Reads and writes take the
same number of edges through the bridge.

A write of any value to SYNC_COUNT or SLOT_COUNT sets that counter to 0 at its
access edge. SYNC_COUNT increments at the edge at which SYNC_TIME captures a
sync, and SLOT_COUNT at each edge that begins a cycle in which
``cl_req_ready`` is 0 to open a slot. Where such an increment falls on the
access edge of a clearing write, the count before the edge is cleared and the
increment is kept, so the counter reads 1 afterwards. A clearing write
therefore loses no sync or slot.

A core reset sets both counters to 0. A clearing write issued before the
fabric side has seen the core reset end gets ERROR and has no effect (see
Resets), and the first write that the slave accepts after that clears as
described above, including an increment at its access edge. A fabric reset
leaves both counters counting, since they belong to the core domain. The
first access after it, the address phase sampled at the edge that ends the
two-cycle ERROR, is performed like any other, so a clearing write there
clears the syncs and slots counted during the fabric reset.

Channel registers
-----------------

.. list-table::
   :header-rows: 1

   * - r
     - Name
     - Access
     - Reset
     - Contents
   * - 0
     - CONTROL
     - RW
     - 0
     - bit 0 enable, bit 1 timer mode, bits 15:8 CMD
   * - 1
     - TIMER
     - RW
     - 6144
     - bits 15:0 timer period in cycles, at least 5000
   * - 2
     - PARAM_REQUEST
     - RW
     - 0
     - bits 15:0 PREQ1 and PREQ0
   * - 3
     - TOLERANCE
     - RW
     - 256
     - bits 23:0 allowed deviation
   * - 4
     - TIMEOUT
     - RW
     - 4096
     - bits 15:0 response window in cycles
   * - 5
     - STATUS
     - W1C
     - 0
     - sticky: bit 0 crc8_error, 1 crc16_error, 2 code_error, 3 timeout,
       4 mismatch, 5 deviation, 6 missed_trigger, 7 overrun
   * - 6
     - FAULT
     - W1C
     - 0
     - bit 0 latched fault
   * - 7
     - FRAMES
     - RO
     - 0
     - frame cycles completed (records built)
   * - 8
     - RECORDS
     - RO
     - 0
     - records that entered the queue
   * - 9
     - OVERRUNS
     - RO
     - 0
     - bits 15:0 records dropped, bits 31:16 parameter words dropped
   * - 10
     - POS_LO
     - RO
     - 0
     - E bits 31:0
   * - 11
     - POS_HI
     - RO
     - 0
     - E bits 39:32
   * - 12
     - SAFE_LO
     - RO
     - 0
     - S bits 31:0
   * - 13
     - SAFE_HI
     - RO
     - 0
     - S bits 39:32
   * - 14
     - POINTERS
     - RO
     - 0
     - bits 5:0 next ring slot, bits 15:8 parameter word pointer

Other r, and unlisted bits, read 0 and ignore writes. Counters wrap. In
timer mode the timer starts at a CONTROL write after which enable and timer
mode are both 1 and before which they were not, and triggers every TIMER
cycles from then on. A TIMER write applies from the next trigger, so the
period in progress keeps its old length. The time stamp of a timer-mode
frame is the ``tb_time`` of the latest sync received before its trigger.
When an event sets a STATUS or FAULT bit in the same cycle as software
clears it, the bit stays set. Clearing the enable bit lets a frame cycle in progress
finish.

Frame memory arbitration
------------------------

Three kinds of request reach the banks: control-loop reads (a whole quad),
partition writes (the words of one quad that the mask selects) and bridge
accesses (one word). At each edge the banks take at most one command each,
with this priority:

1. the control-loop read looked up at the previous edge;
2. one partition write, chosen round-robin among the four landing buffers
   whose oldest write touches no bank that the read uses;
3. the bridge access, if its bank is still free.

A bank is free for the bridge by a rule that follows from its memory:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Tops
     - The bridge is issued on bank b at an edge where
   * - ``dsl_master``, ``dsl_master_compact`` (256x32)
     - no read of b's quad and no write to b is issued
   * - ``dsl_master_x64`` (256x64)
     - neither bank of b's pair (b and b xor 1) is read or written: no read
       of b's quad and no write whose mask touches b or b xor 1 is issued

A read that returns the zero record counts as a read of its quad. A record
write touches all four banks of its quad and a parameter word one bank, so
the two rules differ only for a parameter word to b xor 1, at any row, which
the 256x32 banks take at the same edge as the bridge and the 256x64 pair does
not, since one SRAM takes one command at an edge. A bridge write to bank b
leaves b xor 1 unchanged.

A write transferred at edge t, with its landing buffer empty and no read on
its quad, is issued at edge t+2. Writes from one partition are issued in the
order they were transferred.

A refusal is any edge at which a partition write at the head of its buffer,
or the bridge access, reaches its arbiter and is not issued, whatever the
cause. A request that has been refused at 32 consecutive edges makes
``cl_req_ready`` 0 for one cycle, within 2 cycles. No read is then accepted
at that edge, so two edges later no read uses the banks, and the requests at
the limit take that slot ahead of newer ones: the one refused longest first,
a partition write before the bridge among equals, and partitions in turn.
While any request stays at the limit, a further such cycle follows at most
once in every four cycles. A burst of up to 31 back-to-back requests on one
quad therefore causes no such cycle. An access blocked only by control-loop
reads is issued within 36 edges of reaching its arbiter, and each other
request at the limit on the same quad that is served before it adds at most
4 edges. Accepted requests keep their six-cycle latency.

While the bridge access is at the limit, a partition write that is not at the
limit is held back if it would take the bridge's bank from it: in the 256x32
tops a write whose mask touches the bridge's bank, in ``dsl_master_x64`` a
write to the bridge's quad whose mask touches either bank of its pair. Writes
at the limit are not held back. The bounds above hold for both memories.

The bridge's wait is seen at the AHB-Lite port as wait states: ``ahb_hreadyout``
stays 0 from the first cycle of the data phase until the core side has
performed the access. In ``dsl_master_x64`` a memory access also waits at
each edge at which a parameter word to the other bank of its pair is issued,
so under partition writes its wait can be longer than in ``dsl_master`` by
those edges. It reaches the refusal limit in the same way and is then issued
within the same bounds. Register accesses wait alike in all three tops.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Control-loop read and record write on one axis, write issued at the
       read's lookup edge
     - the read uses L and F as the write leaves them, and sees the new
       record (same-edge bypass)
   * - Record write issued one edge after the read's lookup, same quad
     - the read goes first; the write waits one edge
   * - Control-loop read at age F or more
     - zero record, valid flag 0
   * - Control-loop read while a write to another quad is issued
     - both proceed at the same edge
   * - Bridge access and partition write on one word
     - order free; each is atomic, and a record's four words are written at
       one edge
   * - Bridge access and control-loop read on one word
     - the read goes first; order between the two is free for software
   * - Bridge access to bank b and a parameter word to bank b xor 1 at one
       edge
     - 256x32 tops: both are issued at that edge. ``dsl_master_x64``: the
       word is issued, and the bridge waits for a later edge at which neither
       bank of its pair is read or written. Each access takes its own row and
       bank, at another row or the same
   * - Bridge access and a partition write to the other pair of the same
       quad (``dsl_master_x64``)
     - both are issued at one edge
   * - Two partitions writing at once
     - round-robin, one per edge
   * - Trigger while an enabled channel is busy
     - ignored by that channel, missed_trigger set
   * - CONTROL write and an edge of the sampled strobe at one edge
     - the edge is judged by CONTROL as it stands after the edge that sampled
       it (see Sync strobe and time base)
   * - Channel register write while the channel runs
     - CMD, PARAM_REQUEST, TOLERANCE and TIMEOUT take effect at the next frame
       cycle. Enable and timer mode act at once, TIMER from the next trigger,
       and FAULT and STATUS clears at once.
