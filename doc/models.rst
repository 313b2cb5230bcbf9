Protocol models
===============

The ordering rules of the frame memory and the four-phase handshake of the
AHB-Lite bridge are checked with two explicit-state models written in Murphi
before their RTL. ``model/frame_messages.m`` describes the messages that pass
between the requesters, the tables and the banks, and the two sides of the
bridge. ``model/xbar_pipeline.m`` describes the crossbar cycle by cycle, with
its stage registers, tables and landing buffer. Both are run by ``make model``
with rumur (Debian package ``rumur``), whose C output is compiled with
``gcc -O2 -mcx16`` and run on two threads. The target runs outside CI and
fails when a model finds an error, when it cannot be built or run, or when a
model with one of its fixes taken out does not fail as expected.

Message model
-------------

The frame memory and the bridge are explored from two start states of the same
model, so that their state spaces add instead of multiplying. Where they meet,
each sees the other as a free agent: the frame memory sees a bridge word access
that can be raised at any time, and the core side of the bridge is granted its
bank at any core edge.

Frame memory. One partition writes records of one axis through its three-entry
landing buffer. A write is issued from the buffer head, which loads the bank
command and moves the latest index L and fill count F at the same step, and is
performed later, when the SRAM latches it. A control-loop read is accepted,
looked up (L and F give the slot, or the zero record when the age is F or
more), issued to its quad, performed and answered, in request order. A read
that has been looked up holds its quad against writes until it issues, which is
the control-loop priority. Each quad takes one command at a time. The bridge
access has the lowest priority on its quad. A partition write or bridge access
counts the reads and writes that take its quad while it waits, and once that
count reaches the limit no further read is accepted until it has been served.
A core reset clears the tables, buffers and requests at any point and leaves
the memory undefined.

Bridge. The fabric side takes an address phase, either answers ERROR at once
(the core is in reset as far as it can see) or loads the held fields and
raises the request, and completes when it sees the acknowledge. The core side
copies the held fields when it sees the request and the fabric out of reset,
performs the access, raises the acknowledge and lowers it after the request
falls. Each level crosses through a two-flop synchroniser whose first stage may
take one extra edge, and so does each domain's internal reset. The clocks are
free to slip, with one or two core edges in every fabric period. Either reset
can be asserted and released at any point, up to twice per domain, and the
internal reset ends a fixed number of edges after the port rises. The AHB-Lite
master issues three transfers, each named by a number that the held fields and
the core's read-data register carry.

.. list-table:: Checks of the message model
   :header-rows: 1
   :widths: 25 75

   * - Property
     - Check
   * - ownership
     - No quad ever holds two commands. Records of the axis are committed in
       slot order, starting at slot 0 after a reset.
   * - data
     - A read returns the record committed at its slot when it was looked up,
       or the zero record when the age was F or more, and never reaches a slot
       not written since the last reset.
   * - order
     - Responses come in request order. The bridge never performs an access
       for fields that no transfer loaded, nor a transfer twice between two
       core resets.
   * - bounded wait
     - A partition write is passed over at most REFUSALS + READS - 1 times and
       the bridge access at most REFUSALS + READS times.
   * - bridge
     - A transfer completes OKAY only if it was performed, and with its own
       read data. An access answered ERROR is never performed after that
       answer, nor after the reset that caused it. No acknowledge arrives
       while the fabric side has no transfer in flight.
   * - progress
     - From every state the buffer, the reads and the bridge access can drain,
       and every transfer can close. This is checked once the reset budget is
       spent, so that a reset cannot stand in for a stuck request.

Pipeline model
--------------

One rule is one rising edge of ``clk_core``. The registers are those of the
interface specification (Control-loop port, Frame memory arbitration): the
request register at edge 0, the lookup at edge 1, the read bank command at
edge 2 and the SRAM latch at edge 3, the write bank commands of each quad, the
latest-index, fill-count and committed-record tables, and the ``cl_req_ready``
register. The lookup at edge 1 takes L and F as a write issued at the same
edge leaves them. Partition 0 has its output register, its ``wr_ready`` pin,
the top's landing register and the three-entry buffer behind it, and a write
transfers at an edge where ``wr_valid`` and ``wr_ready`` are both 1. The write
select issues at most one partition write per edge, never on the quad of the
read looked up at the previous edge, with the longest waiter past the limit
first and round robin otherwise. A write at the head of its buffer counts the
edges at which it is not issued. While a count is at or past the limit, a slot
request register is set at every second edge and clears ``cl_req_ready`` at
the next one, so that no request is accepted in that cycle and, two edges
later, no read bank command is issued. Partition 1 is a source of writes
that may reach its arbiter at any edge, on either quad. Every edge also chooses
freely whether partition 0 offers a record and which age, if any, the control
loop requests.

The model checks that no quad takes two commands at one edge, that a read
returns the record its lookup named, that records commit in slot order, that
no write lands in a full buffer, and that a write is issued within
REFUSALS + 3 refusals, or REFUSALS + 5 when the other partition's write went
first while it waited. With the specification's limit of 32 the single waiter
is issued within 36 edges of reaching its arbiter, as stated there.

Sizes
-----

.. list-table:: Design and model sizes
   :header-rows: 1

   * - Item
     - Design
     - Message model
     - Pipeline model
   * - axes written and read
     - 8
     - 1
     - 1, and a second that is only written
   * - partitions
     - 4
     - 1 and the bridge access
     - 2, the second as a free source
   * - ring slots
     - 64
     - 4
     - 4
   * - quads
     - 4
     - 2, slot s on quad s mod 2
     - 2, slot s on quad s mod 2
   * - landing buffer entries
     - 3
     - 3
     - 3
   * - refusals before a slot (REFUSALS)
     - 32
     - 2
     - 2
   * - reads in flight
     - 6 stages
     - 2 (READS)
     - edges 0 to 3
   * - record numbers
     - the record itself
     - modulo 8
     - modulo 8
   * - AHB transfers
     - unbounded
     - 3
     -
   * - resets per domain
     - unbounded
     - 2
     - none

The reductions leave out the following. Parameter-word writes with a partial
mask, and bridge words on other banks of a quad, are treated as whole-quad
accesses, which can only add conflicts. The return stages after the SRAM latch
(read data at edge 4, response at edge 5) are a fixed delay with no shared
resource and are not modelled. The second partition's tables are not
modelled, because its reads follow the same rules as the first. The pipeline
model has no reset and no bridge. The message model has no cycle timing in the
frame memory part, which is the pipeline model's job, and its bank grant in
the bridge part is unbounded in time, which only widens the behaviours
checked. Record numbers modulo 8 tell apart the two records that can share a
slot within the few edges of one read.

Results
-------

.. list-table:: Run of ``make model`` with two threads
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``frame_messages``
     - 5,509,879
     - 35,897,043
     - 76 s
     - no error
   * - ``xbar_pipeline``
     - 818,284
     - 24,548,520
     - 63 s
     - no error

The whole target, with the seven variants below, took 4 minutes. The
smallest internal reset that passes the message model is 11 core edges after
``rst_core_n`` rises and 7 fabric edges after ``rst_fabric_n`` rises, with the
clocks allowed anywhere between one and two core edges per fabric period. The
specification's 16 to 20 edges leaves margin for both.

Counterexamples
---------------

Each variant takes one fix out of a model and must fail. ``make model`` builds
it on one thread, so that the trace is the shortest one, and keeps the trace in
``build/model/NAME.log``.

.. list-table:: Variants and their counterexamples
   :header-rows: 1
   :widths: 18 27 40 15

   * - Variant
     - Fix taken out
     - Failure
     - Bench case
   * - ``held_fields_reset``
     - held fields have no functional reset
     - A fabric reset clears the held fields after the request has entered
       the core's synchroniser. The core copies them before it sees the reset
       and performs an access with the address and data of no transfer
       (8 steps).
     - ``bridge_fabric_reset_during_copy``
   * - ``result_reset``
     - the core's read-data register has no functional reset
     - A core reset clears the read data while the acknowledge is still in the
       fabric's synchroniser, and the fabric completes the read OKAY with zero
       data (13 steps).
     - ``bridge_core_reset_during_acknowledge``
   * - ``short_core_reset``
     - the core's internal reset lasts 16 edges (2 here)
     - A write is issued just after a short core reset. The core, out of reset
       again, performs it, and then the fabric sees the reset and answers
       ERROR (10 steps).
     - ``bridge_short_core_reset_write``
   * - ``short_fabric_reset``
     - the fabric's internal reset lasts 16 edges (2 here)
     - The fabric leaves reset while the core still acknowledges the transfer
       that the reset cut off, and sees an acknowledge with nothing in flight
       (14 steps).
     - ``bridge_access_after_fabric_reset``
   * - ``no_bypass``
     - the lookup takes L and F as a write at the same edge leaves them
     - With a full ring, an age-3 request is looked up at the edge at which the
       write to the oldest slot is issued, and the read gets the new record in
       place of the oldest (12 steps).
     - ``cl_oldest_record_at_write_edge``
   * - ``registered_ready``
     - the partition uses ``wr_ready`` straight from its pin
     - The partition registers ``wr_ready`` and sends one more write after it
       has fallen, while a read and the other partition's write hold its quad.
       That write lands in the full buffer (10 steps).
     - ``landing_buffer_back_to_back``
   * - ``no_slot``
     - ``cl_req_ready`` falls for a write that waited REFUSALS edges
     - A read of one quad at every edge holds a waiting write past its bound
       (10 steps).
     - ``quad_starvation_slot``

Decisions for the specification
-------------------------------

The models had to fix the following points, and the specification must state
each of them.

1. A transfer on the partition write port happens at an edge where
   ``wr_valid`` and ``wr_ready`` are both 1, and the partition uses
   ``wr_ready`` from its pin with no register between. ``wr_ready`` is loaded
   with 1 at an edge only if the buffer entries in use plus the write held in
   the landing register, as they were before that edge, leave at least two of
   the three entries free.
2. A control-loop read whose age is F or more issues no bank command in the
   model. The RTL still holds that quad at its bank edge, as the interface
   specification states, which can only delay a write by one edge and does
   not change the order that the model checks.
3. A refusal is any edge at which a partition write at the head of its buffer,
   or the bridge access, reaches its arbiter and is not issued, whatever the
   cause (a read, another write or the round robin).
4. While any write or bridge access has been refused for 32 or more
   consecutive edges, ``cl_req_ready`` is dropped for single cycles. The model
   drops it in every second cycle; the RTL asks for a slot at most once in
   four edges, because a slot reaches the banks three edges after it is asked
   for. In the slot, the waiter refused longest goes first, and among equals a
   partition write goes before the bridge and partitions take turns.
5. The bound of 36 edges holds for an access that only reads block. Each other
   waiter on the same quad that is served first adds one slot interval (2
   edges in the model, 4 in the RTL). The model shows this for two writers;
   the bench measures the RTL's bound.
6. The fabric's held address, data, size and direction have no functional
   reset and load only when a transfer raises the request. The core's read-data
   register has no functional reset and loads only when the core completes an
   access.
7. Each synchroniser of the other domain's reset is set to "in reset" when its
   own domain's reset asserts, and the request and acknowledge synchronisers
   are cleared. All of them keep sampling during the stretched reset, so that
   the first access after the two-cycle ERROR sees the true state of the
   core.
8. When the core side sees the fabric in reset while an access is in progress,
   it completes the access, discards the result and returns to idle without
   raising the acknowledge. It takes a request only when it sees the request
   high and the fabric out of reset.
9. When the fabric side sees the acknowledge and the core reset at the same
   edge, the transfer completes OKAY, because the access was performed.
10. A transfer cut off by a fabric reset ends with the two-cycle ERROR, yet may
    have been performed once, with its own fields. An access performed just
    before a core reset can end with ERROR, and its effect is then lost with
    the reset. The rule that an access answered ERROR is never performed holds
    for the address-phase errors and for transfers that the core had not
    begun when its reset asserted.

Bench cases
-----------

Each counterexample is a case for the top-level testbench. Below each case is
the run that covers it and the part of the case that the run checks. The runs
sweep a reset across a transfer at points a few nanoseconds apart, with up to
1 ns added at random, rather than once for each ``clk_core`` cycle. A write
takes 8 wait states in these runs, so each sweep covers 12 fabric cycles (18
core cycles) from the address phase. Where the bench checks less than the
case asks, the rest rests on the model alone, as stated under each case.

``bridge_fabric_reset_during_copy``
   Fill frame memory word 0 with a known pattern. Start an AHB write to
   another word and assert ``rst_fabric_n`` in one run for each ``clk_core``
   cycle from the address phase to the end of the transfer. Word 0 must keep
   its pattern, and the target word must hold its old value or the written
   one.

   ``fabric_reset`` asserts the reset at 15 points across such transfers,
   12 of them memory writes of a word or a byte and 3 reads of a channel
   register. After each, the word of that step is read back and must hold
   its old or its written value. The bench keeps no pattern in word 0, so an
   access made at a cleared address is seen only if it lands on a word that
   is read later. That part rests on the model.

``bridge_core_reset_during_acknowledge``
   Write a channel register with a value other than 0 and its reset value,
   start an AHB read of it, and pulse ``rst_core_n`` low for 2 to 5 ns in one
   run for each ``clk_core`` cycle from the address phase to the end of the
   read. The read must end OKAY with the written value, or with ERROR, and
   never OKAY with other data.

   ``core_reset`` asserts the reset at 24 points across a transfer, and every
   fourth point is a read of channel register TIMEOUT with a pulse of 1 to
   120 ns. A read that ends OKAY with any value but the register's is a
   failure, so a read completed with cleared data is seen. TIMEOUT holds its
   reset value there, so a read wrongly performed after the reset would pass
   unseen. That part rests on the model.

``bridge_short_core_reset_write``
   Pulse ``rst_core_n`` low for 2 to 5 ns with an AHB write to top register
   CONTROL (0 written over its reset value 1) pending, and with its address
   phase in each of the 3 fabric cycles after the pulse. If the write ends with
   ERROR, CONTROL must read 1 once the core is out of reset.

   ``core_reset`` pulses the reset for 0.3 ns at every fourth of its points,
   during writes of channel register TOLERANCE, and for 1 to 120 ns during
   writes of CONTROL. After the release both registers are read and checked
   against the ERROR or OKAY that the write got. The pulses fall at points
   from the address phase onward, so the first of them reach the core while
   the request is still on its way to it, as in the counterexample. Address
   phases placed after the pulse are not driven.

``bridge_access_after_fabric_reset``
   Assert ``rst_fabric_n`` while a write waits for the core, release it, and
   issue a read in the first address phase allowed after the two-cycle ERROR.
   The read must complete with the data of its own word.

   ``fabric_reset`` does this at the 12 points whose transfer is a memory
   write. After the two-cycle ERROR it reads the same word first, then
   writes and reads it again.

``cl_oldest_record_at_write_edge``
   Fill an axis to 64 records and request age 63 and age 0 so that their
   lookups fall on the edge at which the next record is issued, and on the
   edges around it. Time stamps must match the reference model for each
   quad.

   ``bypass`` fills every ring to 64 and finds the edge at which each record
   write shows. For eight frames it then requests, on one axis of each
   partition, one record on each of the 13 edges around the write, with age
   63 on one of them (from 3 edges before the write to 3 after) and age 0 on
   the others. Each response must match the ring just before or just after
   the write. The slot moves one quad each frame, so every quad is met.

``landing_buffer_back_to_back``
   Let a partition offer a write at every edge while control-loop reads and
   another partition's writes hold the head's quad. No write may be lost or
   repeated, and ``wr_ready`` must follow the rule of decision 1 at every
   edge.

   ``stall`` lets the records of all eight channels land in one cycle on a
   quad that the control loop reads without pause. Records written plus
   overruns must equal records built on every axis, and every record read
   back must match the model. The overflow assertion of each landing buffer
   (``no_overflow`` in ``xbar_landing``) fails any bench run in which a write
   lands in a full buffer. ``wr_ready`` is not a port of the top, so its rule
   at every edge is checked by the pipeline model only.

``quad_starvation_slot``
   Poll one quad at every edge while one partition write and, in a second run,
   one bridge access wait for it. Each must be issued within 36 edges, and
   every accepted request keeps its six-cycle latency.

   ``stall`` polls one idle axis at every edge while a bridge read of its
   ring, a bridge write of its parameter buffer and the other channels'
   record writes wait on the polled quad. It requires at least one slot
   cycle, every response at six cycles, the bridge accesses within 30 fabric
   cycles of their wait without reads, and every record in memory within
   1,200 cycles of its response. Those limits are looser than 36 edges, so
   the bound itself rests on the pipeline model.

``quad_starvation_two_writers``
   As above with writes from two partitions and the bridge waiting on the same
   quad. The k-th to be served must be issued within 36 + 4(k - 1) edges of
   reaching its arbiter.

   No bench run measures the issue edge of each waiter. The polling part of
   ``stall`` has several waiters on the polled quad and checks the limits
   given above, and the bound for each waiter rests on the pipeline model,
   which shows it for two writers at its reduced size.

Strobe polarity model
---------------------

Revision 3 adds CONTROL bit 1 (``sync_falling``), which selects the edge of
the sampled strobe that makes a sync. A third model, ``model/sync_polarity.m``,
checks that selection against the writes that can meet a strobe edge. It is
part of the change, not of ``rtl/``, so it stands in the change's model patch
(``eco/sync_falling_model.patch``) with its lines in ``model/model.mk``.
``make ECO_NAME=sync_falling eco-model`` applies the change's patches to a copy
of ``rtl/``, ``tb/`` and ``model/`` and runs ``make model`` there, with all
three models and their variants.

One rule is one rising edge of ``clk_core``. The state is that of the time
base in the patched ``top_north``: the strobe register, its previous value and
CONTROL bits 0 and 1. At every edge the strobe register takes either level,
but keeps a level for at least two edges (the width rule as sampled), CONTROL
may be written with any of its four values, and a core reset may come instead.
The sync of the cycle that an edge ends is computed as the RTL computes it,
``(strobe ^ sync_falling) && !(strobe_last ^ sync_falling) && sync_enable``,
and is taken at that edge.

A reference judges every change of the strobe register, at the edge that
samples it, by CONTROL as that edge leaves it. A write at the same edge
therefore counts, and a write at the next edge does not.

.. list-table:: Checks of the strobe polarity model
   :header-rows: 1
   :widths: 25 75

   * - Property
     - Check
   * - selected edges
     - A sync is taken at the edge after each change of the strobe register
       in the direction that bit 1 selects while bit 0 is 1, and at no other
       edge.
   * - steady strobe
     - A write that changes bit 1, with the strobe register steady in the
       access cycle and the next, makes no sync.
   * - one sync an edge
     - No change of the strobe register gives two syncs.
   * - write and edge
     - A write that changes bit 1, with bit 0 at 1 before and after, has the
       outcome that the interface specification's table gives for each of the
       six strobe cases around its access edge. Twelve cover properties (six
       cases, bit 1 set and cleared) must each be reached.

``make ECO_NAME=sync_falling eco-model`` explored 36 states and fired 336
rules in under a second, with no error and every cover property reached. The
whole target took 4 minutes 31 seconds, almost all of it in the two models
of revision 2 (``frame_messages`` 83 s, ``xbar_pipeline`` 65 s).

.. list-table:: Variants of the strobe polarity model
   :header-rows: 1
   :widths: 18 27 40 15

   * - Variant
     - Fix taken out
     - Failure
     - Bench case
   * - ``stored_polarity``
     - both samples are compared under the present bit 1
     - The previous sample keeps the polarity under which it was the new
       one. Bit 1 is set while the strobe is low and steady after a core
       reset, and a sync is taken at the next edge (2 steps).
     - ``sync_polarity_write_steady``
   * - ``written_polarity``
     - CONTROL as it was before the access edge judges the access cycle
     - The written bit 1 judges the cycle that ends at its access edge. The
       strobe register rises at edge 1, which CONTROL at its reset value
       selects, and a write of 0x2 at edge 2 loses the sync of that rising
       edge (2 steps).
     - ``sync_polarity_write_at_edge``

The model leaves out the bridge, so writes may come at consecutive edges,
which the bridge never does. A core reset takes one edge instead of the
stretched 16 to 20, during which nothing is sampled. The fabric reset is not
modelled, because CONTROL belongs to the core domain and keeps its value
through it. SYNC_TIME, SYNC_COUNT and ``tb_sync`` follow the sync at a fixed
latency that revision 3 does not change, and are not modelled.

The model fixed two points for the specification. An edge of the sampled
strobe is judged once, at the edge after the one that sampled it, by both
CONTROL bits as they stand then, so a write at the sampling edge counts and a
write one edge later does not. A core reset returns bit 1 to 0, and the
strobe register to 0, so a strobe that is high when the reset ends gives a
rising edge at its first sample, as in revision 2.

``sync_polarity_write_steady``
   Hold the strobe high, write CONTROL with bit 1 set, then cleared, and
   repeat with the strobe low. SYNC_COUNT must not change, and the next sync
   must come at the first edge of the newly selected direction.

``sync_polarity_write_at_edge``
   Write CONTROL with bit 1 set, and in another run cleared, with the access
   edge placed at each edge from two before to two after the strobe's change
   of level, rising and falling. SYNC_COUNT and SYNC_TIME must follow the
   interface specification's table.

The change's bench patch runs both cases in its ``polarity`` run: the eight
steady-strobe writes, and the 48 writes placed one edge before, at and one
edge after the edge that judges a strobe rise or fall (`testbench notes
<../tb/README.rst>`__, Revision 3). It places writes at three edges about the
judging edge, not at five as the second case asks, so the model alone covers
writes two edges away.
