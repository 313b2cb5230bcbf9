Design review
=============

The plan was reviewed by reading, before any design work. Each review worked
concrete cases through it (area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's hazards), recomputed its budgets, and reported only faults that a
failing case shows. Rows R1 to R12 come from that review, and rows S1 to S5
from a second reading of the corrected plan. The fixes below are in the
specification.

The last column names bench runs (``workload``, ``latency``, ``reset_core``,
``reset_fabric``, ``ahb``, ``stall``, ``bypass``, ``registers``), the Murphi
models ``frame_messages`` and ``xbar_pipeline``, which ``make model`` runs, and
layout and sign-off checks.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - critical
     - A toggle handshake in the bridge falls out of step when one domain is
       reset alone. After a core reset the held toggle looks new and the last
       write is repeated. After a fabric reset the core starts an access
       nobody issued, and a stale acknowledge completes the next transfer at
       once with old data.
     - Four-phase level handshake. Each domain's reset is passed to the other.
       The fabric side answers ERROR and lowers its request while the core is
       in reset, and the core side ignores the request while the fabric is in
       reset.
     - ``reset_core`` and ``reset_fabric``, with the reset in each phase of
       the handshake and an access in the first cycle after it,
       ``frame_messages``
   * - R2
     - critical
     - With both sides of the write port registered, the partition sees
       ``wr_ready`` one edge late. A one-entry landing register then refuses
       a write that the partition has already counted as sent, and the record
       is lost without an overrun count.
     - Three-entry landing buffer, with ``wr_ready`` 1 only while two entries
       are free.
     - ``stall``, in which all eight channels finish a frame together while
       the control loop reads the target quad, and records written plus
       overruns must equal records built. An assertion that no landing buffer
       overflows.
   * - R3
     - critical
     - At an 840 um partition pitch two SRAMs leave 6.7 um (14 wires) above
       each partition for about 260 wires. Widening the gaps breaks the 40 um
       channel limit or widens the die by 16%, and the common abstract puts
       all partitions' pins at the same offsets.
     - A landing strip turns the buses to a central spine, and only the
       selected write and the common buses cross the south SRAM row. Spine
       and gap widths come from the netlist's wire counts.
     - Floorplan check in CI (channel widths, nets per gap at 2.08 wires per
       um, pin sides). Global-route overflow of the top at floorplan and
       placement.
   * - R4
     - major
     - The read pipeline loaded the request register at edge 1, so
       back-to-back requests each got the next request's response. Moving the
       pin register to edge 0 with all six stages gave seven cycles.
     - Edges renumbered, with the request register at edge 0 and the response
       register at edge 5, sampled at edge 6. Stages 1 and 2 may merge to give
       the return a spare stage.
     - ``latency`` on RTL and on both netlists, for each bank, with each
       response checked against its request (``FIGURE cl_latency``, at
       most 6)
   * - R5
     - major
     - An age-63 read of a full ring, looked up at the edge of a write to that
       axis's oldest slot, computes the slot from the old index, reaches the
       quad after the write and returns the newest record as the oldest.
     - The lookup bypasses L and F from a record write issued at the same
       edge. A write one edge later meets the read at the quad and waits.
     - ``bypass``, for each quad with a full ring and ages 63 and 0 on the
       write's edge and the edges around it, ``xbar_pipeline``
   * - R6
     - major
     - The control loop has priority at every bank, so polling one idle axis
       on each cycle holds its quad for ever, and an AHB access to that quad
       holds ``ahb_hreadyout`` low for ever.
     - A partition write or bridge access refused for 32 edges gets one slot,
       with ``cl_req_ready`` 0 for one cycle. Accepted reads keep their
       latency.
     - ``stall``, with continuous polling of one axis and an AHB read and a
       partition write to its quad. ``workload`` keeps
       ``bench_cl_records_per_cycle`` at 1.0. ``xbar_pipeline``.
   * - R7
     - major
     - A pin-registered ``ahb_hreadyout`` is loaded from the IDLE cycle before
       a NONSEQ transfer and cannot stall its first data phase, so the master
       samples ``ahb_hrdata`` before the access is made.
     - The fabric side decodes ``hsel``, ``htrans`` and ``hready`` from the
       pins straight into the ``hreadyout`` and ``hresp`` registers. IDLE and
       BUSY get a zero-wait OKAY.
     - ``ahb``, with protocol assertions and IDLE then NONSEQ reads back to
       back. ``reset_fabric``, with a read in the first cycle after reset.
   * - R8
     - major
     - Registering every port at its pin, applied to ``scan_en``, the resets
       and ``enc_rx``, breaks capture, makes reset assertion wait for a clock
       and puts a one-stage synchroniser on a partition pin that the crossing
       check rejects.
     - Clocks, resets, ``scan_en``, ``test_mode``, the scan ports and
       ``enc_rx`` are not registered at the pins. ``enc_rx`` goes straight
       into the partition's ``sync_cell``.
     - Sign-off crossings at both levels. Scan shift simulation through each
       chain, with one capture pattern per chain.
   * - R9
     - major
     - The partition outline was sized before the scan swap, which turns
       ``sg13g2_dfrbpq_1`` (49.0 um2) into ``sg13g2_sdfrbpq_1`` (63.5 um2).
       Placement would start at about 74.5%, and routing near 88% after the
       tree and repair.
     - The outline is sized with all flops at their scan cell's area, and 68%
       is counted after the swap.
     - Floorplan check in CI of utilisation after the swap (at most 68% at the
       start). Global-route overflow of the partition.
   * - R10
     - major
     - SRAM input hold was budgeted at the fast corner (0.34 ns). At the slow
       corner A_ADDR, A_DIN and A_BM need 0.76 to 1.02 ns, and about 1,200
       inputs miss by several hundred ps. The enables' setup is positive, and
       the read path leaves about 0.67 ns for its wire, not 0.9 ns.
     - SRAM clock pins tapped about 0.4 ns ahead of the bank-channel
       registers, delay cells beside each SRAM for the rest (20,000 to 38,000
       um2 counted), hold repaired with both corners loaded.
     - Sign-off hold at the slow and fast corners in both modes. The
       min-delay report at the SRAM pins in the top's run record.
   * - R11
     - minor
     - The Metal1 rails and the Metal5 straps both run horizontally, so a
       strap at a pitch wider than the row joins only the rail beneath it and
       the other rails float.
     - A Metal5 strap over every rail, joined by via stacks at a stated
       pitch, with the tracks they take counted.
     - Grid check after the partition's grid step in CI. Sign-off grid and IR
       drop at the partition.
   * - R12
     - minor
     - The register bus has no byte strobes, so a byte write to a channel
       register overwrites the other three bytes with undefined data.
     - Registers take 32-bit writes only. Byte and halfword writes to a
       register get ERROR and change nothing.
     - ``registers``, with byte and halfword writes to registers and to
       memory
   * - S1
     - critical
     - An asynchronous fabric reset clears the held address and data while the
       core side copies them, so the core performs an access at a cleared or
       half-cleared address. A core reset can likewise clear the held read
       data while the fabric side loads it.
     - The held address, data, size, direction and read-data registers have
       no functional reset and load only for a new transfer.
     - ``reset_fabric`` and ``reset_core``, with the reset at each step of the
       handshake and the core-side access checked against the model
   * - S2
     - major
     - With ``ahb_hreadyout`` 1 during the internal fabric reset, the master
       can place an address phase that the slave never processes, and its
       data phase completes with OKAY after the release although no access
       was made.
     - ``ahb_hreadyout`` is 0 throughout the internal fabric reset, and a
       two-cycle ERROR follows its release.
     - ``reset_fabric``, with address phases offered during the reset and in
       the first cycle after it. ``ahb`` protocol assertions.
   * - S3
     - critical
     - With both sides of the write port registered, a partition that advances
       on a registered copy of ``wr_ready``, or counts a transfer at another
       edge than the top does, sends a third write into a buffer sized for two
       in flight, and the buffer overflows.
     - A transfer is ``wr_valid`` and ``wr_ready`` high at one edge, and the
       partition uses ``wr_ready`` from its pin.
     - ``stall``, with the landing-buffer overflow assertion
   * - S4
     - major
     - A core reset shorter than the fabric side's synchroniser delay ends
       before the fabric lowers its request. The core then takes the request
       and performs an access that the fabric side has already answered with
       ERROR.
     - Each domain's internal reset lasts at least 16 cycles of its clock after
       the port rises.
     - ``reset_core``, with a short reset pulse during a waiting access.
       ``frame_messages``.
   * - S5
     - major
     - A core reset asserts asynchronously and can change a bank command
       inside the SRAM's hold window, and a write to an arbitrary row can
       corrupt words, parameter buffers included.
     - None in the hardware. Because the reset asserts asynchronously, a
       change inside the window cannot be ruled out. The whole frame memory is
       specified as undefined after a core reset, and the fill counts reset
       to 0, and the control-loop port returns only records written since.
     - ``reset_core``, whose control-loop reads after the reset return the zero
       record until a record is written, and whose AHB reads of unwritten
       words are not checked
