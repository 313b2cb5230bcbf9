Design review
=============

The plan was reviewed by reading, before any design work. Each review worked
concrete cases through it (area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's hazards), recomputed its budgets, and reported only faults that a
failing case shows. Rows R1 to R12 come from that review. Rows S1 to S5 come
from a second reading of the corrected plan, and each of them held against
it. Each fix below was made in the specification before the RTL was written.

The top's floorplan was replaced after the first layouts, when the partitions
came out at a third of their first estimate (specification, Floorplan). Rows
R13 to R15 come from the review of the plan's new floorplan. Rows F1 to F5 come
from a review of the specification's Floorplan section, by a reviewer who had
only the requirements and that section, and were fixed before the layout of
run dsl_master-5. Rows H1 to H6 come from a review of release 1.0's hand-off
and were fixed or answered for release 1.1. Rows R16 to R20 come from the
review of the plan's section on release 1.2, and rows K1 to K4 from the review
of release 1.1, and were fixed for release 1.2. Rows R21 to R24 come from the
review of the plan's section on release 1.3, and rows L1 and L2 from the
review of release 1.2. Rows R25 to R28 come from the review of the plan's
section on release 1.4, and rows M1 to M3 from the review of release 1.3.
Rows R29 and R30 come from the review of the plan's section on release 1.5,
and rows N1 to N6 from the review of release 1.4. Rows R31 to R33 come from
the review of the plan's section on release 1.6, and rows T1 to T4 from the
review of release 1.5.

The last column names the runs and checks that cover each row:

- runs of the `top-level testbench <../tb/README.rst>`__ (``workload``,
  ``latency``, ``core_reset``, ``fabric_reset``, ``ahb``, ``stall``,
  ``bypass``)
- the Murphi models ``frame_messages`` and ``xbar_pipeline`` and the variants
  that each take one fix out, described in `Protocol models <models.rst>`__
  and run by ``make model``
- the floorplan check of CI, ``scripts/check_floorplan.py``, run by
  ``make ci`` on each level's placed layout
- the scan and reset checks of the project (``make scan-check``,
  ``make reset-check``)
- the top's stage reports at global route (``flow/dsl_master/gaps.tcl``,
  ``flow/dsl_master/paths.tcl``), which count the nets through each gap and
  along each strip against its tracks and time the read's stage paths, as
  recorded in runs dsl_master-4 and dsl_master-5
- checks of the sign-off command, by name

What has passed so far at each level is kept in the `integration notes
<integration.rst>`__ (Sign-off status).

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
     - ``core_reset`` (24 points across a transfer) and ``fabric_reset`` (15
       points), each with an access in the first cycle allowed after the
       release. ``frame_messages`` and its variants ``short_core_reset`` and
       ``short_fabric_reset``. Sign-off crossings at the top.
   * - R2
     - critical
     - With both sides of the write port registered, the partition sees
       ``wr_ready`` one edge late. A one-entry landing register then refuses
       a write that the partition has already counted as sent, and the record
       is lost without an overrun count.
     - Three-entry landing buffer, with ``wr_ready`` 1 only while two entries
       are free.
     - ``stall``, in which eight records land in one cycle on a quad that the
       control loop reads without pause, and records written plus overruns
       must equal records built. The overflow assertion of each landing
       buffer (``no_overflow`` in ``xbar_landing``) in each bench run.
       ``xbar_pipeline``.
   * - R3
     - critical
     - At an 840 um partition pitch two SRAMs leave 6.7 um (14 wires) above
       each partition for about 260 wires. Widening the gaps breaks the 40 um
       channel limit or widens the die by 16%, and the common abstract puts
       all partitions' pins at the same offsets.
     - A landing strip turns the buses to a central spine, and only the
       selected write and the common buses cross the south SRAM row. Spine
       and gap widths come from the netlist's wire counts.
     - ``scripts/check_floorplan.py`` (channel widths, nets per gap at 2.08
       wires per um, pin sides). Global-route overflow of the top in its run
       records.
   * - R4
     - major
     - The read pipeline loaded the request register at edge 1, so
       back-to-back requests each got the next request's response. Moving the
       pin register to edge 0 with all six stages gave seven cycles.
     - Edges renumbered, with the request register at edge 0 and the response
       register at edge 5, sampled at edge 6. Stages 1 and 2 may merge to give
       the return a spare stage.
     - ``latency``, reading every bank back to back with each response checked
       against its own request, on the RTL (sign-off bench) and on the
       synthesized and final netlists (sign-off gatesim). Sign-off goal
       ``bench_max_cl_latency``, at most 6.
   * - R5
     - major
     - An age-63 read of a full ring, looked up at the edge of a write to that
       axis's oldest slot, computes the slot from the old index, reaches the
       quad after the write and returns the newest record as the oldest.
     - The lookup bypasses L and F from a record write issued at the same
       edge. A write one edge later meets the read at the quad and waits.
     - ``bypass``, with all rings full and age 63 requested on the edges
       around record writes on each quad. ``xbar_pipeline`` and its variant
       ``no_bypass``.
   * - R6
     - major
     - The control loop has priority at every bank, so polling one idle axis
       on each cycle holds its quad for ever, and an AHB access to that quad
       holds ``ahb_hreadyout`` low for ever.
     - A partition write or bridge access refused for 32 edges gets one slot,
       with ``cl_req_ready`` 0 for one cycle. Accepted reads keep their
       latency.
     - ``stall``, with one axis polled at every edge while bridge accesses and
       record writes wait for a slot, and bursts of eight that must not drop
       ``cl_req_ready``. The bench's bounded-wait check in every run, which
       holds each partition write and bridge access to 32 edges plus one slot
       and reports ``FIGURE longest_wait``. ``workload`` against the sign-off goal
       ``bench_cl_records_per_cycle``, at least 1.0. ``xbar_pipeline`` and
       its variant ``no_slot``.
   * - R7
     - major
     - A pin-registered ``ahb_hreadyout`` is loaded from the IDLE cycle before
       a NONSEQ transfer and cannot stall its first data phase, so the master
       samples ``ahb_hrdata`` before the access is made.
     - The fabric side decodes ``hsel``, ``htrans`` and ``hready`` from the
       pins straight into the ``hreadyout`` and ``hresp`` registers. IDLE and
       BUSY get a zero-wait OKAY.
     - ``ahb``, with IDLE, BUSY and back-to-back transfers and another slave's
       wait states. ``fabric_reset``, with an access in the first cycle
       allowed after the release.
   * - R8
     - major
     - Registering every port at its pin, applied to ``scan_en``, the resets
       and ``enc_rx``, breaks capture, makes reset assertion wait for a clock
       and puts a one-stage synchroniser on a partition pin that the crossing
       check rejects.
     - Clocks, resets, ``scan_en``, ``test_mode``, the scan ports and
       ``enc_rx`` are not registered at the pins. ``enc_rx`` goes straight
       into the partition's ``sync_cell``.
     - Sign-off crossings at both levels. ``make scan-check``, which shifts
       every chain of the final netlists and judges one capture against the
       RTL. ``make reset-check``.
   * - R9
     - major
     - The partition outline was sized before the scan swap, which turns
       ``sg13g2_dfrbpq_1`` (49.0 um2) into ``sg13g2_sdfrbpq_1`` (63.5 um2).
       Placement would start at about 74.5%, and routing near 88% after the
       tree and repair.
     - The outline is sized with all flops at their scan cell's area, and 68%
       is counted after the swap.
     - ``scripts/check_floorplan.py``, utilization after the swap at most
       68%. Global-route overflow of the partition in its run records.
   * - R10
     - major
     - SRAM input hold was budgeted at the fast corner (0.34 ns). At the slow
       corner A_ADDR, A_DIN and A_BM need 0.76 to 1.02 ns, and about 1,200
       inputs miss by several hundred ps. The enables' setup is positive, and
       the read path leaves about 0.67 ns for its wire, not 0.9 ns.
     - SRAM clock pins tapped about 0.4 ns ahead of the bank-channel
       registers, delay cells beside each SRAM for the rest (20,000 to 38,000
       um2 counted), hold repaired with both corners loaded.
     - Sign-off slack, hold in ``func`` and ``shift`` at the slow and fast
       corners. The min-delay table at the SRAM pins in the record of run
       dsl_master-3.
   * - R11
     - minor
     - The Metal1 rails and the Metal5 straps both run horizontally, so a
       strap at a pitch wider than the row joins only the rail beneath it and
       the other rails float.
     - A Metal5 strap over every rail, joined by via stacks at a stated
       pitch, with the tracks they take counted.
     - The grid check after the partition's grid step, and again by
       ``make ci`` on the routed partition. Sign-off grid and ir at the
       partition.
   * - R12
     - minor
     - The register bus has no byte strobes, so a byte write to a channel
       register overwrites the other three bytes with undefined data.
     - Registers take 32-bit writes only. Byte and halfword writes to a
       register get ERROR and change nothing.
     - ``ahb``, with byte and halfword writes to registers, which must end
       with ERROR, and to memory, which must change only their bytes
   * - S1
     - critical
     - An asynchronous fabric reset clears the held address and data while the
       core side copies them, so the core performs an access at a cleared or
       half-cleared address. A core reset can likewise clear the held read
       data while the fabric side loads it.
     - The held address, data, size, direction and read-data registers have
       no functional reset and load only for a new transfer.
     - ``fabric_reset`` and ``core_reset``, with the reset at points across
       the transfer and the result checked against the model.
       ``frame_messages`` and its variants ``held_fields_reset`` and
       ``result_reset``. Sign-off crossings, which take the held fields as
       qualified crossings.
   * - S2
     - major
     - With ``ahb_hreadyout`` 1 during the internal fabric reset, the master
       can place an address phase that the slave never processes, and its
       data phase completes with OKAY after the release although no access
       was made.
     - ``ahb_hreadyout`` is 0 throughout the internal fabric reset, and a
       two-cycle ERROR follows its release.
     - ``fabric_reset``, with transfers cut off by the reset, the two-cycle
       ERROR and the first access after it. ``make reset-check``, which holds
       ``ahb_hreadyout`` and ``ahb_hresp`` known through each reset.
   * - S3
     - critical
     - With both sides of the write port registered, a partition that advances
       on a registered copy of ``wr_ready``, or counts a transfer at another
       edge than the top does, sends a third write into a buffer sized for two
       in flight, and the buffer overflows.
     - A transfer is ``wr_valid`` and ``wr_ready`` high at one edge, and the
       partition uses ``wr_ready`` from its pin.
     - ``stall``, with the overflow assertion of each landing buffer.
       ``xbar_pipeline`` and its variant ``registered_ready``.
   * - S4
     - major
     - A core reset shorter than the fabric side's synchroniser delay ends
       before the fabric lowers its request. The core then takes the request
       and performs an access that the fabric side has already answered with
       ERROR.
     - Each domain's internal reset lasts at least 16 cycles of its clock after
       the port rises.
     - ``core_reset``, whose reset pulses of 0.3 ns fall during register
       writes. ``frame_messages`` and its variant ``short_core_reset``.
   * - S5
     - major
     - A core reset asserts asynchronously and can change a bank command
       inside the SRAM's hold window, and a write to an arbitrary row can
       corrupt words, parameter buffers included.
     - None in the hardware. Because the reset asserts asynchronously, a
       change inside the window cannot be ruled out. The whole frame memory is
       specified as undefined after a core reset, and the fill counts reset
       to 0, and the control-loop port returns only records written since.
     - ``core_reset``, whose control-loop reads after the reset return the
       zero record until a record is written. AHB reads of words not written
       since the reset are not judged.
   * - R13
     - major
     - With lanes 0 and 3's return select in the north band, the gap beside a
       column's top SRAM carries four read words (128), the write word and
       mask (36), rows (16), enables (8), clock and scan (3): 191 wires against
       a 60 um gap's 125. With the select beside the banks, the gap beside the
       lower pair still carries 123 of 125.
     - Each column's four-way select sits in its upper pair channel, held
       there by a placement region, and only the response registers sit under
       the pins. The gap is derived from the netlist: 216 wires beside the top
       SRAM and 178 beside the lower pair (the count above leaves out the
       bridge's word, mask and row, which reach every bank), 93.60 um at 70%
       of the router's tracks.
     - Global route of run dsl_master-5: 240 and 205 nets on 341 tracks
       beside the top SRAMs, 125 to 130 beside the lower pairs, with no
       overflow. The floorplan check's gap rule.
   * - R14
     - minor
     - The stage distances were understated: the bank command runs about
       2.6 mm from the lookup to a column's lower pair, and the read data
       climbs about 1.9 mm.
     - Distances corrected. Both fit one period with buffers.
     - The top's stage reports at placement, global route and final for
       banks 0 and 3, the farthest: edge 1 to 2, edge 3 to 4 and edge 4 to 5,
       in run dsl_master-5.
   * - R15
     - minor
     - Metal5 over the SRAMs is not wholly free: the via stacks from the
       SRAMs' Metal4 supply stripes to TopMetal1 land on it.
     - No size counts Metal5 over the SRAMs.
     - Global-route overflow over the SRAM rows in runs dsl_master-4 and
       dsl_master-5 (none).
   * - F1
     - major
     - With channels of 40.00 um (83.33 sites) the partitions' origins fall a
       third of a site apart, so two of the four instances of the one
       abstract have their pins off the top's vertical tracks. Snapping them
       gives a 40.32 um channel, over the limit.
     - Channels of 83 sites, 39.84 um. The die is 3,075.36 um wide.
     - The floorplan check's channel rule. Router DRC of run dsl_master-5.
   * - F2
     - minor
     - With one row between the pairs, the column's two pair channels are
       124.27 rows apart, so one of them holds only 24 whole rows after its
       keep-outs and its cells would sit at 56% against 55%.
     - Each pair's lower SRAM is placed with its top edge on a row boundary,
       and the pairs are at least a row apart. The column is 700.90 um tall.
     - Placed density in the pair channels of run dsl_master-5.
   * - F3
     - minor
     - The north strip's count (106 nets) leaves out lane 0's nets from the
       lookup and the bridge and its bridge word, which run along the strip
       to its column, and the spine's count leaves out lanes 1 and 2's
       commands.
     - Lane 0's nets from the north side (63) and its bridge word (32) are
       added: 201 wires, 84 um, within the 98.28 um that the strip's region
       sets. The spine is sized for 437 wires, above the 298 that the review
       counted.
     - Global route of run dsl_master-5: 251 nets on 443 tracks along the
       north strip at the spine, 250 to 269 nets on 767 tracks in the spine.
   * - F4
     - minor
     - The sizes use the technology LEF's pitches, while the platform's
       default track script lays Metal2 and Metal4 at 0.42 um and Metal3 and
       Metal5 at 0.48 um, so the router would see fewer tracks and pins would
       fall off them.
     - None needed: the floorplan stage lays the tracks of Metal1 to Metal5
       at 0.48 um in x and 0.42 um in y, the pitches the sizes use, and the
       north pins at 4 and 16 sites lie on them. The specification now says
       so.
     - Router DRC of run dsl_master-5 (none at the pins).
   * - F5
     - minor
     - The specification said that the via stacks over the SRAMs stand at a
       5.62 um pitch, so only the tracks between them carry signals; but that
       pitch runs along x, and Metal5 runs along y.
     - Statement corrected: no size counts Metal5 over the SRAMs.
     - As R15.

Hand-off of release 1.0
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - major
     - The SDC views source sign-off's helper for the mean clock arrival, so
       an integrator's timer cannot read them.
     - ``make views`` writes each level's SDC for each corner and mode with
       the arrival as numbers from the final layout: the mean up to release
       1.1, and from release 1.2 that of the register nearest the mean, as
       the constraints' reference pin takes it.
     - ``make sdc-views-check`` (within 5 ps of the helper), the views
       check's case ``sourced_sdc``, run sdc-views-1.
   * - H2
     - major
     - The per-bank latency check is a zero-delay simulation, so its result
       could rest on the order of delta cycles.
     - The check simulates the routed netlists with the layout's delays at
       the slow and fast corners. The zero-delay result did not change with
       more buffers on an SRAM's clock in the project's simulator, which
       updates a flop's output after every flop of the time step has
       sampled.
     - ``make bank-latency``, cases ``late_sram_clock`` and
       ``sram_clock_buffers``, run bank-latency-1.
   * - H3
     - major
     - The stricter antenna deck was not run on the top's merged GDS, where
       sign-off does not see the partitions' edges.
     - ``make antenna-strict`` on every level's merged GDS, in
       ``make signoff``. No net reaches the deck's limit of 200 (worst 199.3
       at the top, 189.7 in the partition), so the ECO needed no diode.
     - Runs antenna-strict-1 and signoff-3, cases ``ratio_over_limit`` and
       ``unreadable_report``.
   * - H4
     - minor
     - One ``enc_tx[5]`` port path reads 0.14 ns lower in the project's
       timing sessions than in sign-off.
     - None in the scripts. The two timers take the budget's reference
       register from opposite sides of the derate, and the project's reading
       is the closer one; the integration notes list the difference.
     - Run port-timing-1.
   * - H5
     - minor
     - Three mutants are called equivalent by reasoning only, and mutant 8's
       argument rests on a model that is not committed.
     - Top mutant 105 and partition mutants 33 and 108 are proved by the
       equivalence checker. Mutant 8 is shown by a committed test to move
       the end of some responses by one cycle, within the specification's
       margin, so the claim that it changes no port was dropped.
     - ``make mutant-proofs``, ``make dpll-pair``, both in CI.
   * - H6
     - minor
     - The landing strip is sized for 686 wires, and global route counts 848
       nets at the spine.
     - The derivation is set against the global route term by term. The
       strip keeps its 291.06 um, with 854 of 1,282 tracks used at the
       spine and no row over.
     - The global-route report of the top, run dsl_master-5.

Release 1.2 base
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R16
     - major
     - ``sg13g2_sdfrbpq_1`` has five inputs. With only D, SCE and RESET_B
       tied, each spare flop's SCD floats.
     - D, SCD and SCE are tied low and RESET_B high. A group has four
       tie-low cells and a tie-high, since the cells' Liberty limits fanout
       to 8.
     - Sign-off's structure check at both levels with no entry for spares;
       the floorplan check's ``spare_ties`` rule and its case
       ``floating_spare_input``; run signoff-4.
   * - R17
     - major
     - Every spare flop was on ``clk_core``, so a fix in the bridge's fabric
       side that needs one more state bit has no flop on ``clk_fabric``.
     - The top's ``bridge`` group stands at the middle of the ``clk_fabric``
       registers, and its flops are on a ``clk_fabric`` leaf.
     - The floorplan check's ``spare_clocks`` rule and its cases
       ``gated_spare_clock`` and ``wrong_spare_clock``; the spare list names
       each flop's clock and leaf.
   * - R18
     - major
     - A register brought in by metal in a bank channel that feeds an SRAM
       input needs about 0.67 ns of hold at the slow corner, more than a
       spare flop and two spare buffers give.
     - The groups in the bank and pair channels (``spine*`` and ``pair*``)
       carry two ``sg13g2_dlygate4sd3_1`` more.
     - The floorplan check's ``spares`` rule and its case
       ``missing_spare_cell``; the spare list gives the delay cells. Hold in
       the first metal-only ECO that uses them is not yet run.
   * - R19
     - minor
     - A 3 x 4 grid over the partition leaves corner cells 118 um from their
       group, not 100 um.
     - The rule is about 120 um.
     - The floorplan check's ``spare_reach`` rule (120 um and 5 um for the
       legalizer) and its case ``far_spare_group``.
   * - R20
     - minor
     - Revision cells inserted after synthesis would find the ID bits already
       folded into the read select, so a revision change would need new
       gates.
     - ``rtl/revision_cell.sv`` holds a tie-high and a tie-low, instantiated
       for ID bits 7:0, kept by synthesis and the layout.
     - Sign-off's equiv and rtl checks, the equivalence checker's proof of
       the routed top against ``rtl/``, the bench's ID check (``registers``
       run), the floorplan check's ``revision`` rule and its case
       ``revision_bit``; run signoff-4.
   * - K1
     - minor
     - The ECO routing stage's stop on nets that still break the antenna rule
       had never acted.
     - The stop stands in ``flow/eco/antennas.tcl``, which the routing stage
       sources.
     - Self-test cases ``eco_antenna/metal3_hop`` (stops) and
       ``eco_antenna/clean_route`` (passes), in CI.
   * - K2
     - minor
     - The kit's extra DRC rules had never run on the top's GDS.
     - The top's configuration no longer turns them off, so a run of the drc
       check without the release bars includes them.
     - Run drc-extra-1 on release 1.2's top; run drc-extra-2 on release
       1.4's partition and 2:1 top and on the compact derivative's top.
   * - K3
     - minor
     - The README's picture was 500 x 250 pixels with no names.
     - ``make <level>-picture`` draws the placed layout 1600 pixels wide with
       the partitions, banks by lane, strips, spine and spare groups named.
     - The pictures of runs dsl_partition-7 and dsl_master-12 in ``runs/``.
   * - K4
     - minor
     - ``flow/eco/patch.py`` opened with a summary that still described
       matching nets over random start values.
     - The summary is cut; the rule (agreement over every assignment of at
       most 16 shared start points) stands where the script applies it. No
       other script opens with a summary of its steps.
     - Reading of the scripts in ``flow/``, ``scripts/``, ``tools/`` and
       ``tests/``.

Release 1.3 change
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R21
     - major
     - The base marks every spare tie net, both revision ties and each
       revision bit's net dont-touch, and the database neither connects to
       nor disconnects from such a net, so the change stops at its first
       edit.
     - ``flow/eco/edit.tcl`` clears the flag on each spare it uses and each
       net it joins or leaves, and sets it again on every net that still
       holds a free spare or a revision cell; ``relink.tcl`` restores the
       flags after the splice.
     - The change's stage on release 1.2's routed top (run
       dsl_master_sync_falling-1); sign-off's frozen check; the spare list
       (six used, the rest tied) and the revision list (0x03) of the
       changed top, checked by ``make views``.
   * - R22
     - major
     - Stitched into a chain, the new flop makes that chain one longer than
       the base's list, so a check that reads the base's list shifts one bit
       late, and a list rewritten from the changed top fails the rule
       against spare flops in chains. Left out, the flop reads X in the
       capture.
     - The change stitches the flop into chain 1. The change's scan check
       traces the chains through the changed netlist
       (``scripts/scan/trace_chains.py``) and maps the used spare to
       ``u_north.sync_falling`` from the change's spare list.
     - ``make ECO_NAME=sync_falling eco-scan-check-dsl_master``: shift and
       capture through all 20 chains (chain 1 at 1,455 flops); cases
       ``traced_cut_chain``, ``traced_loop``, ``unenabled_flop``,
       ``mapped_spare_flop`` (passes), ``unmapped_spare_flop`` and
       ``unchained_used_spare``.
   * - R23
     - major
     - The router's incremental mode rips up and moves neighbouring nets and
       clock trunks, so a bound on rerouted nets counted from the change's
       own nets fails and the changed masks grow.
     - The touched nets are routed in a scratch session from the DEF with
       every other net held as special wiring, and their wiring is spliced
       into the changed DEF. The touched nets keep their wires, and new
       branches stay below Metal5.
     - Sign-off's frozen check: 22 nets rerouted against the specification's
       22; the list of changed GDS layers (Metal1 to Metal4, Via1 to Via3).
   * - R24
     - major
     - Every bench run reads ID while it waits for the bridge and checks it
       against 0x44534C02, so the locked runs fail on revision 3 at their
       first access, and sign-off's power and IR checks stop with them.
     - The bench patch sets the expected ID to 0x44534C03; with that edit
       alone the eleven locked runs pass on revision 3.
     - The change's bench on its RTL and routed netlist, and sign-off's power
       and IR on the changed top (run dsl_master_sync_falling-1).
   * - L1
     - minor
     - The four north groups stand within about 420 um at the middle of the
       3,075 um north strip, so port cells at its ends are up to 581 um from a
       group, and a change there has no spares nearby.
     - The specification gives the longest wire from the nearest group at
       each end and the spare buffers that it needs at 150 MHz (Reach at the
       north strip's ends); the next base spreads the north groups along the
       strip (listed in the release notes).
     - ``make spare-wire`` (``scripts/spare_wire``) on release 1.2's routed
       top, with cases ``no_north_group`` and ``unreadable_wire``.
   * - L2
     - minor
     - Power at the top rose from 22.94 to 24.48 mW in release 1.2, and no
       report split the rise.
     - The rise is measured by the power report's groups and by cell class
       against release 1.1: the spare flops' clock pins draw 0.84 mW over the
       block and the clock tree that reaches them about 1.1 mW; repair to the
       new margins draws 0.05 mW less. Release 1.2's records and the release
       notes state it.
     - Run power-split-1 (``scripts/power_split.py`` and its case
       ``missing_column``).

Release 1.4 base
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R25
     - major
     - With spare flops' clock pins on a tie-low, the tree is built without
       them and fills its leaves to the fanout limit of 8, so a change that
       joins one flop to the nearest leaf makes 9 loads, both flops 10, and
       no buffer may be added in metal. A gated leaf clocks the flop only
       while its gate is enabled.
     - The tree stage keeps for each group a leaf of registers alone, ungated,
       with at most 6 loads (``flow/lib/spare_leaves.tcl``): the nearest
       register leaf within 60 um, given room by moving a register to a
       neighbouring leaf or to a copy of its buffer, or else a leaf buffer of
       its own at the group. ``reports/spare_leaves.txt`` and the spare list
       name each leaf with its loads, distance and arrival.
     - The floorplan gate's ``spare_clocks`` rule on the laid-out tree, with
       cases ``full_spare_leaf``, ``gated_spare_clock``, ``far_spare_leaf``,
       ``shared_spare_leaf``, ``missing_leaf_line``, ``unread_leaf_line``,
       ``unbuilt_spare_leaf`` and ``clocked_spare_flop``; sign-off's
       electrical, slack and clocks checks on the scratch change
       ``spare_join``, which joins both flops of the farthest group (run
       spare-join-1), and its frozen check against release 1.4's routed top
       with the two joined flops as the clock tree's only exceptions (run
       spare-join-2).
   * - R26
     - major
     - The 22.51 mW figure is the build with spare clocks tied low. A spare
       clock gate per group keeps a sink at each group, so the branches stay,
       and the gate's clock pin draws about a third of the pair it replaces.
     - Both options were laid out on the same sources and measured by
       sign-off's power check before the specification chose the tie-low
       with kept leaves (Power, Spare flops).
     - Run spare-clocks-1.
   * - R27
     - major
     - After the spare clocks, 0.51 mW remains to find while whole rebuilds
       moved the top's tree by 0.48 mW, and the router's estimate with
       default activity reads 1.4 to 1.8 times sign-off's.
     - The plan aims at 21.5 mW. Tree settings are judged on one placement
       with the workload's activity given to the router's estimate
       (``scripts/power_estimate.tcl``); register gates are chosen from
       sign-off's instance table and measured by sign-off's power check.
     - Runs clock-tree-1, register-gating-1 and power-split-2; the release
       run's ``power_mw`` (run signoff-6).
   * - R28
     - minor
     - The goal of 22.0 mW stands in the project's configuration, and a later
       change's configuration would not carry it.
     - The goal stands in ``signoff/dsl_master.toml`` and in the scratch
       change's configuration; every later change on this base carries it.
       It is not a locked limit.
     - The goals in the release run's report (run signoff-6).

Release 1.5 derivative
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R29
     - major
     - A spine sized for its wires alone (about 94 um, a die 2,192 um wide)
       cannot hold the north pins. Each 32-bit lane of ``cl_rsp_data`` spans
       238.08 um, so lane centres must lie 245.76 um apart; lane 2 beside
       such a spine starts 58 um west of lane 1's last pin, and with its gap
       east instead ``cl_fault[7]`` falls beyond the edge.
     - The spine stays at the released 210.24 um, and the floorplan script
       derives its least width from the north pins (a lane's span less one
       gap, 152.16 um). Lanes 0 and 1 take gaps east of their columns,
       lanes 2 and 3 west. The die is 2,308.80 um wide, 1.26:1.
     - The floorplan gate's ``north_lanes`` and ``pin_order`` items on the
       placed derivative, with cases ``compact_lane_off_gap`` and
       ``compact_ahb_east``; the specification's derivation (Compact
       derivative, Regions; run dsl_master_compact-1).
   * - R30
     - minor
     - With the 210.24 um spine the lookup's region spans 944.16 to
       1,364.64 um, under lanes 1 and 2's pins, whose 48 response registers
       are fixed in its rows (3,048 um2), so the lookup sits at 61% against
       55%. The column's top is off the 3.78 um row grid.
     - The region counts the response registers under it, and the north
       strip starts at the next row boundary (1,704.78 um): 113.40 um tall,
       one row more than the plan's 109.62 um; the die is 1,825.74 um tall,
       24.3 um inside the slot.
     - The floorplan stage's derivation and the die in sign-off's figures
       (run dsl_master_compact-1 and the release run).

Release 1.6 derivative
----------------------

The review found the pair rule sound. The only new meeting is a parameter
word on one lane with the bridge on its pair mate at another row, which the
256x32 rule grants and the derivative's rule closes; the refusal limit keeps
its form, the half of a pair that is not accessed is never selected stale,
and masks, resets and scan are unaffected.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R31
     - major
     - The width of about 2,150 to 2,170 um must come out of the spine,
       since the inner gaps need 97.6 um for 226 wires, which leaves 149 to
       169 um. The released rule sets the lookup's region at twice the
       spine's width at 55%. At 169.04 um it is 338.08 um wide with 42
       response registers over it and needs (20,800 + 2,667) / 0.55 /
       338.08 = 126.2 um, 34 rows and a die 1,863.5 um tall; at 149.04 um,
       38 rows and 1,878.7 um. The stack leaves the strip two rows of growth
       (1,848.42 um).
     - The lookup's region is sized from its own cells and the response
       registers whose pins lie over it, not from the spine, and the
       specification derives the north strip with the derivative's own spine
       and shows the height within 1,850 um (Derivative with 256x64 SRAMs,
       Regions).
     - The derivation, a region of 503.04 x 90.72 um for 25,073 um2 at 55%
       (run dsl_master_x64-1); ``die_height_um`` of 1,810.62 um in sign-off's
       figures (run dsl_master_x64-3). The placed density in the region was
       not measured.
   * - R32
     - minor
     - The encoder outputs' hold buffers stand beside the partition row near
       the south edge, for example ``enc_tx_en[7]``'s at about (2,100, 20)
       um, 691 um from the nearest point of the landing strip, so no group at
       or above the strip reaches within 600 um of them. Groups in the row's
       side margins would need kept leaves brought down about 700 um, which
       neither the trunk nor the clock aims count.
     - The 600 um aim holds for the logic cells above the partition row. The
       encoder outputs' cells get their reach stated on their own, no worse
       than the compact derivative's 955.3 um (Derivative with 256x64 SRAMs,
       Spare groups).
     - The floorplan gate's reach on the layout of run dsl_master_x64-3:
       363.4 um above the row, 882.3 um for the encoder outputs' cells (run
       spare-join-4). ``make spare-wire`` was not run on the derivative.
   * - R33
     - minor
     - The plan quoted the 256x64's clock to output as 5.15 to 5.29 ns. Its
       slow view gives 5.04 to 5.32 ns over the released slews and loads,
       25 ps over the 256x32's at every entry, which leaves 0.54 to 0.65 ns
       for the data-out net. It also asks more hold on A_DIN and A_BM, 0.96
       to 1.11 ns at the slow corner against 0.82 to 0.96 ns, and 0.41
       against 0.36 ns at the fast corner. Delay cells sized by the 256x32's
       figures, and release 1.2's 0.67 ns rule for a pair channel spare
       group, would leave hold short at those inputs.
     - The figures are read from the kit's views and stated in the
       specification (Derivative with 256x64 SRAMs, Memory). The pair
       channels' hold delay cells are sized from the 256x64's views with
       both corners loaded, and a pair channel group's delay cells give the
       0.76 ns that a register brought in there needs before A_DIN or A_BM.
     - Sign-off's hold at both corners on the derivative, with the delay
       cells and the min-delay slacks at the SRAM inputs in the
       specification (run dsl_master_x64-3; the delay cells, run
       spare-join-4).

Release 1.5 review items
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - major
     - Sign-off's bench list holds at most twelve runs, and since release
       1.4 the polarity run (revision 3's strobe polarity select) is not in
       it. Neither sign-off's bench on the RTL and netlists, nor its
       mutants, nor CI exercise the polarity select, which only ``make
       bench`` runs, by hand.
     - Runs are merged so that every run's sequence and checks stand in
       sign-off's list at every top, none dropped or loosened, and a mutant
       of the polarity select is caught by that list. The polarity run is
       the second part of ``counters+polarity`` and the new pair run the
       second part of ``stall+pair``, each part bringing the design up
       afresh (commit 744b5f0), and ``make mutant-caught`` must see the
       polarity mutant fail a run (commit a766073).
     - Sign-off's bench at the three tops and its mutants at the derivative
       (run survivors-2), at every top in the release run (signoff-8); the
       polarity select's mutant (run survivors-2).
   * - T2
     - minor
     - The floorplan gate decides which stage's DEF is current by file
       times, so a byte-identical rewrite of ``2_place.def`` makes it judge
       the placed DEF instead of the tree's.
     - The gate decides by content, as the flow rebuilds a stage when its
       inputs' content changes.
     - The self-test case ``rewritten_placement``, which rewrites the placed
       DEF and database byte for byte after the tree and expects the tree's
       DEF to be judged, and ``stale_tree`` (``make check-selftest-own``, in
       the release run, signoff-8).
   * - T3
     - minor
     - A functional change on a derivative is not wired: the change's
       synthesis, equivalence and stages in ``tools/eco.mk`` name the 2:1
       top's module.
     - A change's synthesis, equivalence, stages, views and own checks take
       the module, defines, macro views and check names of the top that
       ``ECO_BASE`` names (commits 497fecc and 52ffa29), and the integration
       notes say
       which tops take which kind of change (Metal-only changes).
     - ``make -n`` of the 2:1 top's change commands, unchanged; the scratch
       change on the derivative (run spare-join-4). No change of function was
       run on a derivative.
   * - T4
     - minor
     - The compact derivative's clock network draws 0.57 mW more than the
       2:1 top's, with 1,081 buffers below its taps, and its register skew
       is 0.332 ns against its aim of 0.35 ns.
     - The compact derivative stays as released, and its notes say so
       (specification, Compact derivative, Clock trunk). The derivative with
       256x64 SRAMs is held to the compact derivative's 3.412 mW of clock
       network power.
     - The compact derivative's final DEF byte for byte (ad36c59d4474...) in
       the release run, and the derivative's clock network power, 2.760 mW
       (run clock-trunk-2).

Release 1.4 review items
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - N1
     - major
     - Six survivors of release 1.4's mutant draw had neither a test nor a
       proof, and partition mutant 94's argument missed a last character
       decoded in the cycle after its timeout, which ends a response twice.
     - The bench's limits run kills partition mutant 94 and top mutant 107.
       Partition 4 and 95 act only at a full record queue, which no
       sequence that the specification allows makes (a partition holds at
       most four items, two a channel, and a full queue needs five); top 16
       and 94 change no port by the arguments in the testbench notes, and
       94's proof was tried and left undecided.
     - Sign-off's mutants check at both levels with the limits run (run
       survivors-1).
   * - N2
     - major
     - The own checks' self-test case for an undecided proof rested on a 2 s
       budget that a faster machine beat, so no whole run of release 1.4
       passed every line.
     - Its patch makes the channel counters wrap to 1 instead of 0, which
       differs only after 2^32 counts, so no budget decides it; the cases
       that name a layout's positions are renewed with the layout.
     - ``make check-selftest-own`` and the release run's self-test line.
   * - N3
     - minor
     - Release 1.4's release run stood where the lock check does not apply.
     - The release run is made in a checkout beside the locked limits.
     - The release run's lock check.
   * - N4
     - minor
     - The scratch change ``spare_join`` had no frozen table, so sign-off
       never judged it as a metal-only change.
     - Its configuration freezes base layers, placement, ports, pins, pin
       order, outline and clock tree against the routed top, with the two
       joined flops as the clock tree's only exceptions, and asks for no
       cell added, removed, moved or resized and at most its 3 nets
       rerouted. It runs on both tops.
     - ``make spare-join-check`` (runs spare-join-2 and spare-join-3).
   * - N5
     - minor
     - Release 1.4's top reaches 164 ps of slew at its registers against its
       aim of 140 ps, and sign-off's register skew rose from 0.29 to
       0.57 ns.
     - The 2:1 top stays as released. The derivative's trunk is designed
       and its tree keeps the builder's own slew aim under a skew bound
       (Compact derivative, Clock trunk).
     - Run clock-trunk-1; the clocks check of the release run.
   * - N6
     - minor
     - The kit's extra DRC rules had not run on release 1.4's layouts.
     - They ran once on release 1.4's partition and 2:1 top and on the
       derivative's top.
     - Run drc-extra-2.

Release 1.3 review items
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - minor
     - The mutants of release 1.3's change took none in revision 3's logic,
       so its test strength rested on the polarity run alone.
     - On this base the draw takes no mutant in the strobe polarity logic
       either (the nearest, mutant 16 of the top's draw, leaves
       ``u_north.sync_pulse`` without reset and survives). The polarity run's
       inserted faults stand as written in the testbench notes, not as
       mutants.
     - Sign-off's mutants check on this base's RTL.
   * - M2
     - minor
     - The four-state reset check showed the landing buffer's
       ``no_overflow`` assertion firing before the first reset, which hides a
       real firing.
     - The assertion is disabled while its reset is low or unknown.
     - ``make reset-check``: the RTL run no longer shows it.
   * - M3
     - minor
     - The README and release 1.3's notes counted "own checks 16 of 16",
       where the release run's results hold 13 own checks beside the three
       verdicts.
     - The count is stated as the run has it.
     - Release 1.3's section of the release notes and the README.
