diff --git a/tb/README.rst b/tb/README.rst
index 327ebc6..3e6b135 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -11,7 +11,9 @@ out in ``line_code.sv`` from the code tables, independently of the RTL.
 
 Each run ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run that
 hangs. ``CHANNELS`` is read from the CONFIG register at bring-up, so the bench
-needs no RTL package.
+needs no RTL package. The top registers are checked as revision 2 has them
+(interface specification, Top registers), with ID 0x44534C02 and SYNC_COUNT
+and SLOT_COUNT cleared by a write.
 
 Runs
 ----
@@ -30,9 +32,9 @@ with the banks idle, which gives the reference for the bank wait below.
    * - workload
      - Ten sync periods on all eight channels, with parameter bytes, new CMD
        and PARAM_REQUEST bytes every frame, deviations at exactly TOLERANCE,
-       control-loop bursts of eight and AHB traffic. Prints
-       ``FIGURE cl_records_per_cycle``, ``FIGURE cl_latency`` and
-       ``FIGURE longest_wait``.
+       control-loop bursts of eight and AHB traffic that also reads and clears
+       SYNC_COUNT and SLOT_COUNT. Prints ``FIGURE cl_records_per_cycle``,
+       ``FIGURE cl_latency`` and ``FIGURE longest_wait``.
    * - latency
      - Every quad and bank of every axis read back to back, with distinct data
        in every lane, zero records among them and nothing else at the banks,
@@ -67,18 +69,26 @@ with the banks idle, which gives the reference for the bank wait below.
    * - stall
      - Eight records landing in one cycle on a quad that is read without
        pause (R2), one idle axis polled while writes and bridge accesses wait
-       for their slot (R6), bursts of eight that never drop ``cl_req_ready``,
-       and one record write held by reads of its own quad. Prints
-       ``FIGURE longest_wait``.
+       for their slot (R6), with a SLOT_COUNT clear among their slot cycles,
+       bursts of eight that never drop ``cl_req_ready``, and one record write
+       held by reads of its own quad. Prints ``FIGURE longest_wait``.
    * - bypass
      - Every ring filled to 64, then age 63 requested on the edges around each
        record write on every quad (R5), each response matching the ring just
        before or just after the write, never going back.
    * - registers
-     - Reset values, read-back of every field, read-only and unused offsets,
+     - Reset values, read-back of every field, writes to every top register
+       but CONTROL (which clear both counters), read-only and unused offsets,
        sync disabled, timer mode with its time stamps, enable cleared
        mid-frame, sticky STATUS bits cleared one at a time, resets in
        ``test_mode``.
+   * - counters
+     - SYNC_COUNT and SLOT_COUNT cleared one edge before, at and one edge
+       after a sync or a slot cycle, a sync or a slot cycle during a fabric
+       reset followed by a read or a clear as the first address phase, and
+       clears from the release of a core reset until one is accepted, with a
+       sync before, at and after its access edge. Prints a ``CASE`` line for
+       each.
 
 Bank wait
 ---------
@@ -149,13 +159,151 @@ The first burst of the run reads every quad of every axis with no write or
 bridge access at the banks, and the run fails if a bank got no read in it. No
 other line of the bench contains ``LATENCY`` in capitals.
 
+Clear-on-write counters
+-----------------------
+
+The model keeps the edge of every sync and every slot cycle since the last
+clear, and the span of edges in which that clear fell. A sync lies at the
+edge that samples the strobe plus the capture delay, which the first
+SYNC_TIME read gives. Until then it may lie anywhere in the 12 edges after
+the strobe. A slot cycle lies at the edge that begins a cycle in which
+``cl_req_ready`` is 0. A clear lies between the core edges at which its
+address phase and its OKAY are sampled. A read of a counter must return at
+least the events that lie surely after the clear and before the read, and at
+most those that may. Every read of either counter in every run is checked
+this way, whatever the clears around it. A core reset empties both.
+
+Where a case needs the exact access edge of a clearing write, it is found at
+the ports as follows:
+
+- A TIME read returns its own access edge, counted from the end of the core
+  reset, which is one edge before ``cl_req_ready`` is first 1.
+- Two ``clk_fabric`` periods are three ``clk_core`` periods less 2 ps, so an
+  access whose address phase is two ``clk_fabric`` edges later is performed
+  three ``clk_core`` edges later, until the phase has drifted across a
+  sampling edge. TIME reads at an even and at an odd ``clk_fabric`` edge
+  map both sequences, so every edge that an access can reach is known.
+- Reads and writes take the same number of edges through the bridge, so a
+  clearing write placed on a mapped edge is performed there. A TIME read 16
+  ``clk_fabric`` edges after the write must then read exactly 24 more than
+  the map gives for the write, or the attempt does not count.
+- SYNC_TIME gives the edge of a sync, and ``cl_req_ready`` the edge of a slot
+  cycle.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 48 22
+
+   * - Case (counters run)
+     - How it is arranged
+     - Read after it
+   * - SYNC_COUNT cleared one edge before, at and one edge after a sync
+     - A write is placed on a mapped edge and the strobe is driven so that
+       the sync falls where wanted. One sync is counted before each case.
+     - 1, 1, 0
+   * - SLOT_COUNT cleared one edge before, at and one edge after a slot cycle
+     - Axis 0 alone runs, with a silent encoder and TIMEOUT 16, while the
+       quad of its next record is read at every edge, so that each frame has
+       one record write held until one slot cycle. The first frame gives the
+       slot's distance from the strobe. Each later frame's strobe is chosen
+       so that the wanted edge is within reach, the map is made again just
+       before the slot, and the write is placed on it.
+     - 1, 1, 0
+   * - a sync, then a slot cycle, during a fabric reset
+     - The first address phase after the two-cycle ERROR reads the counter,
+       and after the next such reset clears it. The bench checks that the
+       access was taken at the edge that ends the ERROR.
+     - the count with the event, then 0
+   * - SYNC_COUNT after a core reset
+     - Clears are issued from the release until one is accepted, the first
+       of them delayed by 0 to 2 ``clk_fabric`` edges so that the ERRORs fall
+       at different points. Two TIME reads after the accepted clear give its
+       access edge, and the sync is moved from one core reset to the next
+       until it has been one edge before, at and one edge after that edge.
+       At least one clear must have got ERROR after the core reset ended.
+     - 1, 1, 0
+   * - SLOT_COUNT after a core reset
+     - The first accepted write clears it. No slot cycle can come before that
+       write, because a slot cycle needs 32 refused edges and every channel is
+       disabled after the reset.
+     - 0
+
+A case that could not be arranged within its trials fails the run. With seed
+1 the run prints::
+
+   CASE SYNC_COUNT clear at the sync edge (clear at TIME 368, sync at TIME 368): read 1
+   CASE SYNC_COUNT clear one edge after the sync edge (clear at TIME 483, sync at TIME 482): read 0
+   CASE SYNC_COUNT clear one edge before the sync edge (clear at TIME 597, sync at TIME 598): read 1
+   CASE SLOT_COUNT clear at the slot edge (clear at TIME 3194, slot at TIME 3194): read 1
+   CASE SLOT_COUNT clear at the slot edge (clear at TIME 4211, slot at TIME 4211): read 1
+   CASE SLOT_COUNT clear one edge after the slot edge (clear at TIME 5228, slot at TIME 5227): read 0
+   CASE SLOT_COUNT clear one edge before the slot edge (clear at TIME 6242, slot at TIME 6243): read 1
+   CASE SLOT_COUNT read by the first address phase after a fabric reset, with an event during the reset: read 2
+   CASE SLOT_COUNT cleared by the first address phase after a fabric reset, with an event during the reset: read 0
+   CASE SYNC_COUNT read by the first address phase after a fabric reset, with an event during the reset: read 9
+   CASE SYNC_COUNT cleared by the first address phase after a fabric reset, with an event during the reset: read 0
+   CASE SYNC_COUNT clear at the sync edge (clear at TIME 9, sync at TIME 9): read 1
+   CASE SYNC_COUNT clear one edge after the sync edge (clear at TIME 9, sync at TIME 8): read 0
+   CASE SYNC_COUNT clear one edge before the sync edge (clear at TIME 10, sync at TIME 11): read 1
+   CASE SLOT_COUNT cleared by the first accepted write after a core reset: read 0
+
+The rules of revision 2 and the checks that cover them:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 45 55
+
+   * - Rule (interface specification)
+     - Checked by
+   * - ID reads 0x44534C02
+     - every read of ID, in all runs but latency and baud
+   * - a write of any value clears the counter at its access edge
+     - the model at every counter read of the workload, stall, registers and
+       counters runs, and the placed cases of the counters run
+   * - an increment at the access edge of a clear is kept
+     - the cases at the sync and the slot edge, and the core reset case at
+       the access edge of the first accepted clear
+   * - a core reset sets both counters to 0
+     - the model at every counter read after a core reset, in the core_reset,
+       registers and counters runs
+   * - a clear before the fabric side has seen the core reset end gets ERROR
+       and has no effect, and the first accepted write clears
+     - the counters run's core reset cases, with the ERRORs checked as for
+       every transfer in a core reset
+   * - a fabric reset leaves both counters counting, and its first access is
+       performed like any other
+     - the counters run's fabric reset cases
+
+On release 1.0's RTL (revision 1) the bench fails in nine runs. Latency and
+baud pass, since they read neither ID nor a counter. Every read of ID fails,
+and so does every counter read that follows a clear with an event before it:
+the workload, stall and counters runs. The counters run begins::
+
+   ERROR at 3702.371 ns, core edge 555: SYNC_COUNT read 2, expected 1
+   CASE SYNC_COUNT clear at the sync edge (clear at TIME 368, sync at TIME 368): read 2
+   ERROR at 3712.371 ns, core edge 557: SYNC_COUNT read 2 after a clear at the sync edge, expected 1
+   ERROR at 4462.371 ns, core edge 669: SYNC_COUNT read 4, expected 0
+   CASE SYNC_COUNT clear one edge after the sync edge (clear at TIME 483, sync at TIME 482): read 4
+   ERROR at 4472.371 ns, core edge 671: SYNC_COUNT read 4 after a clear one edge after the sync edge, expected 0
+   ERROR at 5222.371 ns, core edge 783: SYNC_COUNT read 6, expected 1
+   CASE SYNC_COUNT clear one edge before the sync edge (clear at TIME 597, sync at TIME 598): read 6
+   ERROR at 5232.371 ns, core edge 785: SYNC_COUNT read 6 after a clear one edge before the sync edge, expected 1
+   ERROR at 22442.371 ns, core edge 3367: SLOT_COUNT read 2, expected 1
+   CASE SLOT_COUNT clear at the slot edge (clear at TIME 3194, slot at TIME 3194): read 2
+
+and ends with 28 errors, the last of them::
+
+   ERROR at 64102.371 ns, core edge 9616: ID read 44534c01, expected 44534c02
+
 Running it
 ----------
 
 ``make bench`` builds the bench in Verilator under ``$(BUILD)/tb`` and runs
 every run, and ``make bench-four-state`` runs them in the simulator named in
 ``tools/sim.mk``. Each prints one line per run and a closing
-``N passed, N failed``. The ten runs take about 25 s.
+``N passed, N failed``. The eleven runs take about 25 s. ``make eco-bench``
+applies the ECO's patches to a copy under the ECO's build folder and runs the
+bench there on the revision 2 RTL.
 
 Readings of the specification
 -----------------------------
@@ -176,15 +324,27 @@ The model takes these readings where the specification leaves room:
   the bridge.
 - Line activity ahead of the comma is passed over, as long as no ten bits of
   it, alone or with the start of the comma, read as K28.5.
+- The end of the core reset, from which TIME counts, is the edge before the
+  first edge at which ``cl_req_ready`` is 1.
+- Until SYNC_TIME has been read after a sync, that sync may have been
+  captured at any of the 12 edges after the edge that sampled the strobe.
+- A clearing write cut off by a fabric reset may be performed at any edge up
+  to 40 after the cut, or not at all.
 
 Known weaknesses
 ----------------
 
-Sign-off's mutant check was run on this bench at both levels
+Sign-off's mutant check was run on the release 1.0 bench at both levels
 (``signoff run signoff/<level>.toml --only bench,mutants -j 4``, seed 1 of the
 draw, about 8 minutes each). Neither result changed with the checks above.
 The rate flips of the baud run added one control mutant at the partition
-level.
+level. This bench was run by sign-off on the ECO design alone (run
+bench-eco), with a configuration that differs from ``signoff/dsl_master.toml``
+only in naming ``designs/dsl_master_count_clear.json`` (``--only
+lock,design,bench,coverage,mutants -j 4``, about 10 minutes). All eleven runs
+passed, coverage reached 99.56 % of lines (905 of 909) and 98.79 % of
+branches (408 of 413), and the mutant check passed as the table gives. The
+partition was not run with this bench.
 
 .. list-table::
    :header-rows: 1
@@ -201,6 +361,34 @@ level.
      - 26 of 30 (87 %, at least 85), 3 proved equivalent
      - 17 of 20 (85 %, at least 70)
      - 7
+   * - ``dsl_master``, ECO design, this bench
+     - 29 of 30 (97 %, at least 85), 1 proved equivalent, 1 set aside
+     - 17 of 20 (85 %, at least 70)
+     - 4
+
+On the ECO design the survivors are 17, 100, 105 and 106, which survive the
+release bench as well, for the reasons below. Mutant 13 was set aside by the
+check's own rule and drawn again. None of the draw falls in the clear logic of
+revision 2, so five faults were inserted into a copy of the revision 2 RTL
+instead: the increment at a clear's access edge lost, once for each counter,
+SYNC_COUNT never cleared, a write to SLOT_COUNT clearing SYNC_COUNT, and a
+SLOT_COUNT clear that does not enable the counter's clock gate. Each made the
+counters run fail. The copy is not kept.
+
+The counter checks have these limits:
+
+- In the traffic of the other runs a clear is known only to lie within its
+  transfer, about 15 edges, so a read accepts any count that the span allows.
+  Only the counters run places a clear on an exact edge.
+- The slot cycle cases rest on the reading that the core reset ends one edge
+  before ``cl_req_ready`` is first 1. If it did not hold, the three cases
+  would not read 1, 1 and 0, so the run would fail rather than pass.
+- After a core reset the access edge of the first accepted clear is taken
+  from two TIME reads after it, 16 and 32 ``clk_fabric`` edges later. A drift
+  of the phase across a sampling edge in the first 16 of them, which is
+  16 ps, would move that edge by one unseen.
+- After a core reset SLOT_COUNT can only read 0, since no slot cycle can come
+  before the first accepted write.
 
 The top's survivors, as the check reports them::
 
diff --git a/tb/bench.mk b/tb/bench.mk
index 9169def..12b4ec3 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -1,6 +1,6 @@
 BENCH_DIR ?= $(BUILD)/tb
 BENCH_TOP := dsl_master_tb
-BENCH_RUNS := workload latency core_reset fabric_reset ahb rx_errors baud stall bypass registers
+BENCH_RUNS := workload latency core_reset fabric_reset ahb rx_errors baud stall bypass registers counters
 BENCH_PERIOD_NS := 6.666
 BENCH_SEED ?= 1
 
diff --git a/tb/dsl_master_tb.sv b/tb/dsl_master_tb.sv
index f917941..459018c 100644
--- a/tb/dsl_master_tb.sv
+++ b/tb/dsl_master_tb.sv
@@ -46,6 +46,7 @@ module dsl_master_tb;
   localparam int TOP_FAULT = 6;
   localparam int TOP_SLOT_COUNT = 7;
   localparam int TOP_AXIS = 8;
+  localparam logic [31:0] ID_VALUE = 32'h44534C02;
 
   localparam int TARGET_NONE = 0;
   localparam int TARGET_MEMORY = 1;
@@ -164,6 +165,7 @@ module dsl_master_tb;
   int fabric_state = 0;
   bit fabric_up = 1'b0;
   int unsigned fabric_release_edge = 0;
+  int unsigned fabric_first_edge = 0;
 
   // frame memory image
   logic [31:0] mem_value [4096];
@@ -235,13 +237,31 @@ module dsl_master_tb;
 
   // top model
   bit top_sync_enable = 1'b1;
-  logic [31:0] sync_count = '0;
   int unsigned last_sync_edge = 0;
   bit sync_seen = 1'b0;
   int unsigned sync_changed_edge = 0;
   int time_offset = 0;
   bit time_exact = 1'b0;
   int unsigned slot_cycles = 0;
+  int unsigned last_slot_edge = 0;
+
+  // SYNC_COUNT and SLOT_COUNT keep the edges of their events and the span of edges in which their
+  // last clear fell, all as bench edges. TIME reads the bench edge plus counter_offset.
+  localparam int COUNT_SYNC = 0;
+  localparam int COUNT_SLOT = 1;
+  localparam int SYNC_DELAY_MAX = 12;
+
+  typedef struct packed {
+    logic [31:0] low;
+    logic [31:0] high;
+  } span_t;
+
+  span_t count_events [2][$];
+  span_t count_clear [2];
+  int counter_offset = 0;
+  int sync_delay = -1;
+  int unsigned counter_clears = 0;
+  int unsigned counter_reads = 0;
 
   // encoder models
   int enc_ppm [AXES];
@@ -316,6 +336,7 @@ module dsl_master_tb;
     logic [31:0] wdata;
     logic [3:0] other_waits;
     logic cancel;
+    logic [31:0] at_fabric;
   } ahb_request_t;
 
   typedef struct packed {
@@ -330,7 +351,7 @@ module dsl_master_tb;
     logic [31:0] to_edge;
     logic [63:0] phase_ps;
     logic [63:0] done_ps;
-    logic [31:0] slots_from;
+    logic [31:0] phase_fabric;
   } ahb_result_t;
 
   ahb_request_t ahb_queue [$];
@@ -456,7 +477,10 @@ module dsl_master_tb;
       mem_other_valid[w] = 1'b0;
     end
     top_sync_enable = 1'b1;
-    sync_count = '0;
+    for (int counter = 0; counter < 2; counter++) begin
+      count_events[counter].delete();
+      count_clear[counter] = '0;
+    end
     sync_seen = 1'b0;
     time_exact = 1'b0;
     slot_cycles = 0;
@@ -615,10 +639,71 @@ module dsl_master_tb;
     frame_epoch[a] = core_epoch;
   endfunction
 
+  // clear-on-write counters
+  function automatic string counter_name(int counter);
+    return counter == COUNT_SYNC ? "SYNC_COUNT" : "SLOT_COUNT";
+  endfunction
+
+  function automatic int counter_index(int counter);
+    return counter == COUNT_SYNC ? TOP_SYNC_COUNT : TOP_SLOT_COUNT;
+  endfunction
+
+  function automatic int counter_at(int target, int index);
+    if (target != TARGET_TOP) return -1;
+    if (index == TOP_SYNC_COUNT) return COUNT_SYNC;
+    if (index == TOP_SLOT_COUNT) return COUNT_SLOT;
+    return -1;
+  endfunction
+
+  function automatic span_t span(int unsigned low, int unsigned high);
+    span_t value;
+    value.low = low;
+    value.high = high;
+    return value;
+  endfunction
+
+  // a clear that may not have been performed leaves the start of the span where it was
+  function automatic void clear_count(int counter, int unsigned from_edge, int unsigned to_edge, bit performed);
+    if (performed) count_clear[counter].low = from_edge;
+    count_clear[counter].high = to_edge;
+    while (count_events[counter].size() > 0 && count_events[counter][0].high < count_clear[counter].low)
+      void'(count_events[counter].pop_front());
+  endfunction
+
+  // a clear whose access edge the bench has found from TIME reads
+  function automatic void clear_at(int counter, int unsigned access_edge);
+    if (access_edge < count_clear[counter].low || access_edge > count_clear[counter].high)
+      fail($sformatf("bench: access edge %0d lies outside the clearing write, edges %0d to %0d", access_edge, count_clear[counter].low, count_clear[counter].high));
+    clear_count(counter, access_edge, access_edge, 1'b1);
+  endfunction
+
+  // an event at the access edge of a clear is kept, and one at the access edge of a read is not yet counted
+  function automatic void count_bounds(int counter, int unsigned from_edge, int unsigned to_edge, output int low, output int high);
+    low = 0;
+    high = 0;
+    foreach (count_events[counter][i]) begin
+      if (count_events[counter][i].low >= count_clear[counter].high && count_events[counter][i].high < from_edge) low++;
+      if (count_events[counter][i].high >= count_clear[counter].low && count_events[counter][i].low < to_edge) high++;
+    end
+  endfunction
+
+  // syncs counted before their capture edge was known are placed exactly once it is
+  function automatic void learn_sync_delay(int delay);
+    if (sync_delay >= 0) begin
+      if (delay != sync_delay) fail($sformatf("SYNC_TIME captured %0d edges after the strobe was sampled, earlier %0d", delay, sync_delay));
+      return;
+    end
+    if (delay < 1 || delay > SYNC_DELAY_MAX) fail($sformatf("SYNC_TIME captured %0d edges after the strobe was sampled", delay));
+    sync_delay = delay;
+    foreach (count_events[COUNT_SYNC][i])
+      count_events[COUNT_SYNC][i] = span(count_events[COUNT_SYNC][i].low + delay, count_events[COUNT_SYNC][i].low + delay);
+  endfunction
+
   // sync strobe and time base
   function automatic void model_sync(int unsigned sample_edge);
     if (!core_up || !top_sync_enable) return;
-    sync_count++;
+    if (sync_delay < 0) count_events[COUNT_SYNC].push_back(span(sample_edge, sample_edge + SYNC_DELAY_MAX));
+    else count_events[COUNT_SYNC].push_back(span(sample_edge + sync_delay, sample_edge + sync_delay));
     sync_seen = 1'b1;
     last_sync_edge = sample_edge;
     sync_changed_edge = sample_edge;
@@ -876,8 +961,9 @@ module dsl_master_tb;
     logic [7:0] fault_care;
     int low;
     int high;
+    int counter;
     case (index)
-      TOP_ID: if (data != 32'h44534C01) fail($sformatf("ID read %h", data));
+      TOP_ID: if (data != ID_VALUE) fail($sformatf("ID read %h, expected %h", data, ID_VALUE));
       TOP_CONFIG: begin
         if (!config_seen && (data == 32'h81 || data == 32'h82)) begin
           channels = int'(data[3:0]);
@@ -899,15 +985,21 @@ module dsl_master_tb;
           time_offset = int'(data) - int'(last_sync_edge);
           if (time_offset + int'(core_up_edge) < -6 || time_offset + int'(core_up_edge) > 10)
             fail($sformatf("SYNC_TIME %0d does not fit a counter started at the end of reset (edge %0d, strobe sampled at edge %0d)", data, core_up_edge, last_sync_edge));
+          learn_sync_delay(int'(data) - counter_offset - int'(last_sync_edge));
           time_exact = 1'b1;
         end else if (!overlaps(result.from_edge, result.to_edge, sync_changed_edge, sync_changed_edge + 12)) begin
           expected = 32'(last_sync_edge + time_offset);
           if (data != expected) fail($sformatf("SYNC_TIME read %0d, expected %0d", data, expected));
         end
       end
-      TOP_SYNC_COUNT: begin
-        if (data != sync_count && !(overlaps(result.from_edge, result.to_edge, sync_changed_edge, sync_changed_edge + 12) && data == sync_count - 1))
-          fail($sformatf("SYNC_COUNT read %0d, expected %0d", data, sync_count));
+      TOP_SYNC_COUNT, TOP_SLOT_COUNT: begin
+        counter = counter_at(TARGET_TOP, index);
+        count_bounds(counter, result.from_edge, result.to_edge, low, high);
+        counter_reads++;
+        if (int'(data) < low || int'(data) > high) begin
+          if (low == high) fail($sformatf("%s read %0d, expected %0d", counter_name(counter), data, low));
+          else fail($sformatf("%s read %0d, expected %0d to %0d", counter_name(counter), data, low, high));
+        end
       end
       TOP_FAULT: begin
         fault_care = '1;
@@ -917,9 +1009,6 @@ module dsl_master_tb;
         end
         if (((data[7:0] ^ fault_bits) & fault_care) != '0) fail($sformatf("top FAULT read %h, expected %h", data, fault_bits));
       end
-      TOP_SLOT_COUNT: begin
-        if (data < result.slots_from || data > slot_cycles) fail($sformatf("SLOT_COUNT read %0d, the bench counted %0d to %0d", data, result.slots_from, slot_cycles));
-      end
       default: begin
         if (!axis_register_match(index - TOP_AXIS, data, result.to_edge))
           fail($sformatf("AXIS %0d read %h, expected latest %0d fill %0d", index - TOP_AXIS, data, ring_latest[index - TOP_AXIS], ring_fill[index - TOP_AXIS]));
@@ -1044,8 +1133,12 @@ module dsl_master_tb;
           mem_dontcare[index] = mem_dontcare[index] & ~mask;
           mem_other_valid[index] = 1'b0;
         end
-        TARGET_TOP: if (index == TOP_CONTROL) begin
-          top_sync_enable = request.wdata[0];
+        TARGET_TOP: begin
+          if (index == TOP_CONTROL) top_sync_enable = request.wdata[0];
+          if (counter_at(target, index) >= 0) begin
+            clear_count(counter_at(target, index), result.from_edge, result.to_edge, 1'b1);
+            counter_clears++;
+          end
         end
         TARGET_CHANNEL: model_channel_write(axis, index, request.wdata, result);
         default: ;
@@ -1060,12 +1153,17 @@ module dsl_master_tb;
     end
   endfunction
 
-  // a write cut off by a fabric reset may or may not have been performed
-  function automatic void ahb_cut(ahb_request_t request);
+  // a write cut off by a fabric reset may or may not have been performed, and the core side may
+  // still perform it some edges later
+  function automatic void ahb_cut(ahb_request_t request, ahb_result_t result);
     int axis;
     int index;
+    int target;
     logic [31:0] mask;
-    if (!request.write || decode_target(request.address, axis, index) != TARGET_MEMORY) return;
+    if (!request.write) return;
+    target = decode_target(request.address, axis, index);
+    if (counter_at(target, index) >= 0) clear_count(counter_at(target, index), result.from_edge, cyc + 40, 1'b0);
+    if (target != TARGET_MEMORY) return;
     mask = lane_mask(byte_lanes(request.address, request.size));
     mem_other[index] = (mem_value[index] & ~mask) | (request.wdata & mask);
     mem_other_valid[index] = 1'b1;
@@ -1081,7 +1179,7 @@ module dsl_master_tb;
     if (dp_valid) begin
       result = ahb_results[dp_id];
       result.cut = 1'b1;
-      ahb_cut(dp);
+      ahb_cut(dp, result);
       ahb_finish(dp_id, result);
       dp_valid = 1'b0;
     end
@@ -1136,6 +1234,7 @@ module dsl_master_tb;
         if (ahb_hrdata != 0) fail("hrdata not 0 in an ERROR cycle");
         fabric_state = 3;
         fabric_up = 1'b1;
+        fabric_first_edge = fabric_cyc + 1;
       end
       default: begin
         if (ready && response && !(previous_hresp && !previous_hreadyout)) fail("ERROR second cycle without its first");
@@ -1191,7 +1290,7 @@ module dsl_master_tb;
     end
 
     if (!(bus_presented_id >= 0 && !bus_taken)) begin
-      if (ahb_queue.size() > 0 && rst_fabric_n === 1'b1) begin
+      if (ahb_queue.size() > 0 && rst_fabric_n === 1'b1 && ahb_queue[0].at_fabric <= fabric_cyc + 1) begin
         bus_presented = ahb_queue.pop_front();
         bus_presented_id = ahb_queue_id.pop_front();
       end else begin
@@ -1227,7 +1326,7 @@ module dsl_master_tb;
       result.taken = 1'b1;
       result.from_edge = cyc + 1;
       result.phase_ps = 64'(longint'(($realtime + FABRIC_PERIOD / 2.0) * 1000.0));
-      result.slots_from = slot_cycles;
+      result.phase_fabric = fabric_cyc + 1;
       if (!bus_presented.trans[1]) begin
         ahb_finish(bus_presented_id, result);
       end else if (bus_presented.select) begin
@@ -1366,7 +1465,9 @@ module dsl_master_tb;
         core_up_time = $realtime + period_ns / 2.0;
         latency = int'(now - core_release_edge);
         if (test_mode ? latency > 4 : (latency < 16 || latency > 22)) fail($sformatf("cl_req_ready rose %0d edges after the core reset was released", latency));
-        if (!time_exact) time_offset = 1 - int'(now);
+        // TIME counts edges from the end of the core reset, one edge before cl_req_ready is first 1
+        counter_offset = 1 - int'(now);
+        if (!time_exact) time_offset = counter_offset;
       end
 
       // a reset that falls in this very time step has not reached the flops yet
@@ -1378,6 +1479,8 @@ module dsl_master_tb;
       end else if (core_up) begin
         if (cl_req_ready !== 1'b1) begin
           slot_cycles++;
+          last_slot_edge = now - 1;
+          count_events[COUNT_SLOT].push_back(span(now - 1, now - 1));
           if (cl_req_ready !== 1'b0) fail("cl_req_ready unknown");
           else if (!slots_allowed) fail("cl_req_ready dropped with nothing waiting long enough");
         end
@@ -1819,13 +1922,18 @@ module dsl_master_tb;
   endtask
 
   // sync strobe
-  task automatic sync_pulse(int high_cycles = 3);
-    logic [31:0] value;
-    @(negedge clk_core);
+  task automatic strobe_at(int unsigned edge_number, int high_cycles = 3);
+    if (cyc + 2 > edge_number) fail($sformatf("bench: strobe planned for edge %0d, which has passed", edge_number));
+    while (cyc + 1 < edge_number) @(negedge clk_core);
     sync_strobe = 1'b1;
     model_sync(cyc + 1);
     repeat (high_cycles) @(negedge clk_core);
     sync_strobe = 1'b0;
+  endtask
+
+  task automatic sync_pulse(int high_cycles = 3);
+    logic [31:0] value;
+    strobe_at(cyc + 2, high_cycles);
     if (core_up && top_sync_enable && !time_exact) begin
       wait_core(8);
       top_read(TOP_SYNC_TIME, value);
@@ -1955,6 +2063,10 @@ module dsl_master_tb;
     return transfer(15'(parameter_word(a, pick(128, 255)) * 4 + lane), 1'b1, random_word(), 3'(size));
   endfunction
 
+  function automatic ahb_request_t counter_clear(int counter);
+    return transfer(top_address(counter_index(counter)), 1'b1, random_word());
+  endfunction
+
   function automatic ahb_request_t filler(logic [1:0] trans);
     ahb_request_t request = '0;
     request.select = 1'b1;
@@ -1971,10 +2083,12 @@ module dsl_master_tb;
     while (cyc + 1 < to_edge) begin
       requests.delete();
       for (int k = pick(1, 4); k > 0; k--) begin
-        case (pick(0, 9))
+        case (pick(0, 10))
           0: requests.push_back(filler(IDLE));
           1: requests.push_back(filler(BUSY));
           2, 3: requests.push_back(random_scratch_write());
+          4: requests.push_back(memory_only ? random_read_request(1'b1)
+                                : transfer(top_address(counter_index(pick(0, 1))), pick(0, 2) == 0, random_word()));
           default: requests.push_back(random_read_request(memory_only));
         endcase
       end
@@ -2562,6 +2676,8 @@ module dsl_master_tb;
       ahb_write(15'(parameter_word(polled, 132) * 4), random_word());
     join
     ahb_read(15'(parameter_word(polled, 132) * 4), value);
+    ahb_write(top_address(TOP_SLOT_COUNT), random_word());
+    top_read(TOP_SLOT_COUNT, value);
     wait_until(start + 1500);
     cl_poll_mode = 0;
     cl_wait_idle();
@@ -2821,6 +2937,351 @@ module dsl_master_tb;
     read_channel_registers(0);
   endtask
 
+  // clearing writes placed on the edge of a sync or a slot cycle
+  localparam int MAP_STEP = 13;
+  localparam int CHECK_STEP = 16;
+
+  int unsigned map_fabric [2];
+  int unsigned map_access [2];
+  int clear_cases [2][3] = '{'{0, 0, 0}, '{0, 0, 0}};
+  int slot_distance = 0;
+  int reset_access [3] = '{0, 0, 0};
+
+  task automatic timed_access(int index, bit write, int unsigned at_fabric, output int id);
+    ahb_request_t request = transfer(top_address(index), write, random_word());
+    request.at_fabric = at_fabric;
+    ahb_issue(request, id);
+  endtask
+
+  // the bench edge at which a TIME read was performed, or 0 when it missed its clk_fabric edge
+  task automatic wait_time_read(int id, int unsigned at_fabric, output int unsigned access);
+    ahb_result_t result;
+    ahb_wait(id, result);
+    access = 0;
+    if (result.error || result.phase_fabric != at_fabric)
+      note($sformatf("TIME read planned for clk_fabric edge %0d was taken at edge %0d", at_fabric, result.phase_fabric));
+    else
+      access = int'(result.rdata) - counter_offset;
+  endtask
+
+  // Two clk_fabric periods are three clk_core periods less 2 ps, so an access issued two clk_fabric
+  // edges later is performed three clk_core edges later, until the drift carries the phase across
+  // a sampling edge. A TIME read at an even and one at an odd clk_fabric edge map both sequences.
+  task automatic map_accesses(output bit mapped);
+    int id [2];
+    int unsigned first = fabric_cyc + 3;
+    for (int p = 0; p < 2; p++) begin
+      map_fabric[p] = first + MAP_STEP * p;
+      timed_access(TOP_TIME, 1'b0, map_fabric[p], id[p]);
+    end
+    for (int p = 0; p < 2; p++) wait_time_read(id[p], map_fabric[p], map_access[p]);
+    mapped = map_access[0] != 0 && map_access[1] != 0;
+  endtask
+
+  function automatic int map_index(int unsigned at_fabric);
+    return int'(at_fabric - map_fabric[0]) % 2;
+  endfunction
+
+  function automatic int unsigned access_at(int unsigned at_fabric);
+    int p = map_index(at_fabric);
+    return map_access[p] + 3 * (at_fabric - map_fabric[p]) / 2;
+  endfunction
+
+  // the clk_fabric edge, not before earliest, whose access falls on the target edge, or 0
+  function automatic int unsigned fabric_for(int unsigned target, int unsigned earliest);
+    int steps;
+    int unsigned at_fabric;
+    for (int p = 0; p < 2; p++) begin
+      steps = int'(target) - int'(map_access[p]);
+      at_fabric = map_fabric[p] + 2 * (steps / 3);
+      if (steps >= 0 && steps % 3 == 0 && at_fabric >= earliest) return at_fabric;
+    end
+    return 0;
+  endfunction
+
+  // The access edge of a clearing write is that of the map read of its parity plus three edges
+  // for every two clk_fabric edges, confirmed by a TIME read CHECK_STEP clk_fabric edges after it.
+  task automatic issue_clear(int counter, int unsigned at_fabric, output int write_id, output int read_id);
+    timed_access(counter_index(counter), 1'b1, at_fabric, write_id);
+    timed_access(TOP_TIME, 1'b0, at_fabric + CHECK_STEP, read_id);
+  endtask
+
+  task automatic finish_clear(int counter, int unsigned at_fabric, int write_id, int read_id, output int unsigned access);
+    ahb_result_t result;
+    int unsigned check;
+    ahb_wait(write_id, result);
+    wait_time_read(read_id, at_fabric + CHECK_STEP, check);
+    access = 0;
+    if (result.error || result.phase_fabric != at_fabric) begin
+      note($sformatf("%s clear planned for clk_fabric edge %0d was taken at edge %0d", counter_name(counter), at_fabric, result.phase_fabric));
+    end else if (check != access_at(at_fabric) + 3 * CHECK_STEP / 2) begin
+      note($sformatf("%s clear: TIME reads %0d clk_fabric edges apart are %0d edges apart", counter_name(counter),
+                     at_fabric + CHECK_STEP - map_fabric[map_index(at_fabric)], check - map_access[map_index(at_fabric)]));
+    end else begin
+      access = access_at(at_fabric);
+      clear_at(counter, access);
+    end
+  endtask
+
+  // a count read after a clear whose access edge lies offset edges after the counter's event
+  function automatic void clear_case(int counter, string where, int offset, int unsigned access, logic [31:0] count);
+    string place = offset == 0 ? "at" : (offset < 0 ? "one edge before" : "one edge after");
+    int expected = offset <= 0 ? 1 : 0;
+    if (offset < -1 || offset > 1) begin
+      note($sformatf("%s clear %0d edges from the %s edge", counter_name(counter), offset, where));
+      return;
+    end
+    $display("CASE %s clear %s the %s edge (clear at TIME %0d, %s at TIME %0d): read %0d", counter_name(counter), place, where,
+             int'(access) + counter_offset, where, int'(access) - offset + counter_offset, count);
+    clear_cases[counter][offset + 1]++;
+    if (count != expected) fail($sformatf("%s read %0d after a clear %s the %s edge, expected %0d", counter_name(counter), count, place, where, expected));
+  endfunction
+
+  task automatic sync_clear(int offset);
+    bit mapped;
+    int write_id;
+    int read_id;
+    int unsigned at_fabric;
+    int unsigned access;
+    logic [31:0] sync_time;
+    logic [31:0] count;
+    sync_pulse();
+    map_accesses(mapped);
+    if (!mapped) return;
+    at_fabric = map_fabric[1] + MAP_STEP;
+    while (int'(access_at(at_fabric)) - offset - sync_delay < int'(cyc) + 4) at_fabric += 2;
+    issue_clear(COUNT_SYNC, at_fabric, write_id, read_id);
+    strobe_at(access_at(at_fabric) - offset - sync_delay);
+    finish_clear(COUNT_SYNC, at_fabric, write_id, read_id, access);
+    top_read(TOP_SYNC_TIME, sync_time);
+    top_read(TOP_SYNC_COUNT, count);
+    if (access != 0) clear_case(COUNT_SYNC, "sync", int'(access) - (int'(sync_time) - counter_offset), access, count);
+  endtask
+
+  // Axis 0 runs alone with a silent encoder, and the quad of its next record (slot 0 in an empty
+  // ring, else the slot after L) is read at every edge from the strobe, or from 80 edges before the
+  // predicted slot cycle. Each frame then has one slot cycle at a fixed distance from its strobe.
+  task automatic slot_frame_start(int unsigned strobe, bit predicted, output int unsigned slots_before);
+    slots_before = slot_cycles;
+    strobe_at(strobe);
+    if (predicted) wait_until(strobe + slot_distance - 80);
+    slots_allowed = 1'b1;
+    cl_poll_axis = 0;
+    cl_poll_age = ring_fill[0] == 0 ? 0 : 3;
+    cl_poll_mode = 2;
+  endtask
+
+  task automatic slot_frame_end(int unsigned slots_before, int unsigned limit, output int unsigned slot_edge);
+    while (slot_cycles == slots_before && cyc + 1 < limit) @(negedge clk_core);
+    cl_poll_mode = 0;
+    cl_wait_idle();
+    wait_core(8);
+    slots_allowed = 1'b0;
+    slot_edge = last_slot_edge;
+    if (slot_cycles != slots_before + 1) begin
+      fail($sformatf("a frame with one record write held by reads made %0d slot cycles", slot_cycles - slots_before));
+      slot_edge = 0;
+    end
+  endtask
+
+  task automatic slot_clear(int wanted);
+    bit mapped;
+    int write_id;
+    int read_id;
+    int unsigned strobe;
+    int unsigned slots_before;
+    int unsigned slot_edge;
+    int unsigned at_fabric = 0;
+    int unsigned access = 0;
+    int offset;
+    int order [3];
+    logic [31:0] count;
+
+    // a strobe that puts the wanted edge within reach of the present map
+    map_accesses(mapped);
+    strobe = cyc + 40;
+    for (int k = 0; k < 3; k++) if (fabric_for(cyc + 40 + k + slot_distance + wanted, 0) != 0) strobe = cyc + 40 + k;
+    slot_frame_start(strobe, 1'b1, slots_before);
+
+    // the map is made again just before the slot, since the phases drift over a frame
+    map_accesses(mapped);
+    order = '{wanted, wanted == 0 ? 1 : 0, wanted == -1 ? 1 : -1};
+    foreach (order[i]) begin
+      if (mapped && at_fabric == 0) begin
+        at_fabric = fabric_for(strobe + slot_distance + order[i], fabric_cyc + 2);
+        offset = order[i];
+      end
+    end
+    if (at_fabric != 0) issue_clear(COUNT_SLOT, at_fabric, write_id, read_id);
+    slot_frame_end(slots_before, strobe + slot_distance + 40, slot_edge);
+    if (at_fabric != 0) finish_clear(COUNT_SLOT, at_fabric, write_id, read_id, access);
+    top_read(TOP_SLOT_COUNT, count);
+    if (slot_edge != strobe + slot_distance) begin
+      note($sformatf("slot cycle at %0d edges after the strobe, %0d before", slot_edge - strobe, slot_distance));
+      slot_distance = slot_edge - strobe;
+    end else if (access != 0) begin
+      clear_case(COUNT_SLOT, "slot", int'(access) - int'(slot_edge), access, count);
+    end
+  endtask
+
+  // the first address phase after a fabric reset reads or clears a counter that counted during it
+  task automatic fabric_first_access(int counter, bit clearing, output int unsigned first_edge);
+    ahb_result_t result;
+    logic [31:0] count;
+    string action = "read";
+    if (clearing) action = "cleared";
+    ahb_do(clearing ? counter_clear(counter) : transfer(top_address(counter_index(counter)), 1'b0), result);
+    first_edge = result.from_edge;
+    if (result.error || result.phase_fabric != fabric_first_edge)
+      fail($sformatf("bench: %s access after the fabric reset taken at clk_fabric edge %0d, the ERROR ended at %0d",
+                     counter_name(counter), result.phase_fabric, fabric_first_edge));
+    if (clearing) top_read(counter_index(counter), count);
+    else count = result.rdata;
+    $display("CASE %s %s by the first address phase after a fabric reset, with an event during the reset: read %0d",
+             counter_name(counter), action, count);
+    if (clearing ? count != 0 : count == 0) fail($sformatf("%s read %0d after the first access after a fabric reset", counter_name(counter), count));
+  endtask
+
+  // writes until one is accepted after a core reset, counting the ERRORs after its end; the first
+  // write waits some clk_fabric edges, which moves the train of ERRORs against the end of the reset
+  task automatic first_accepted_clear(int counter, int delay, output ahb_result_t result, inout int late_errors);
+    repeat (delay) @(negedge clk_fabric);
+    for (int k = 0; k < 40; k++) begin
+      ahb_do(counter_clear(counter), result);
+      if (!result.error) return;
+      if (core_up && result.phase_ps / 1000.0 > core_up_time - period_ns) late_errors++;
+    end
+    fail($sformatf("no %s clear accepted after the core reset", counter_name(counter)));
+  endtask
+
+  // A sync is placed about the access edge of the first clear that the slave accepts after a core
+  // reset, at the distance from cl_req_ready rising that the last core reset with the same delay
+  // gave. That access edge comes from two TIME reads after it.
+  task automatic core_reset_clear(int delay, int wanted, inout int late_errors, output int offset);
+    ahb_result_t result;
+    int id [2];
+    int unsigned check [2];
+    int unsigned access;
+    int unsigned strobe;
+    logic [31:0] sync_time;
+    logic [31:0] count;
+    offset = 99;
+    sync_pulse();
+    core_reset(20.0);
+    fork
+      first_accepted_clear(COUNT_SYNC, delay, result, late_errors);
+      begin
+        wait_core_up();
+        strobe = core_up_edge + 2;
+        if (reset_access[delay] != 0 && reset_access[delay] - wanted - sync_delay > 2)
+          strobe = core_up_edge + reset_access[delay] - wanted - sync_delay;
+        strobe_at(strobe);
+      end
+    join
+    for (int k = 0; k < 2; k++) timed_access(TOP_TIME, 1'b0, result.phase_fabric + CHECK_STEP * (k + 1), id[k]);
+    for (int k = 0; k < 2; k++) wait_time_read(id[k], result.phase_fabric + CHECK_STEP * (k + 1), check[k]);
+    top_read(TOP_SYNC_TIME, sync_time);
+    if (check[0] == 0 || check[1] != check[0] + 3 * CHECK_STEP / 2) begin
+      note("TIME reads after the first accepted clear do not fix its access edge");
+      top_read(TOP_SYNC_COUNT, count);
+      return;
+    end
+    access = check[0] - 3 * CHECK_STEP / 2;
+    reset_access[delay] = access - core_up_edge;
+    clear_at(COUNT_SYNC, access);
+    top_read(TOP_SYNC_COUNT, count);
+    offset = int'(access) - (int'(sync_time) - counter_offset);
+    if (offset >= -1 && offset <= 1) clear_case(COUNT_SYNC, "sync", offset, access, count);
+    else note($sformatf("first accepted clear after the core reset %0d edges after the sync: SYNC_COUNT %0d", offset, count));
+  endtask
+
+  // the first of the offsets 0, 1 and -1 not yet arranged, or 2 when all have been
+  function automatic int missing_case(int cases [3]);
+    if (cases[1] == 0) return 0;
+    if (cases[2] == 0) return 1;
+    if (cases[0] == 0) return -1;
+    return 2;
+  endfunction
+
+  task automatic run_counters();
+    int unsigned strobe;
+    int unsigned slots_before;
+    int unsigned slot_edge;
+    int unsigned assert_edge;
+    int unsigned first_edge;
+    int wanted;
+    int late_errors = 0;
+    int offset;
+    int reset_cases [3] = '{0, 0, 0};
+    ahb_result_t result;
+    logic [31:0] value;
+    bring_up();
+    ahb_write(top_address(TOP_SYNC_COUNT), random_word());
+    ahb_write(top_address(TOP_SLOT_COUNT), random_word());
+
+    // sync on the access edge, one edge before and one after
+    for (int trial = 0; trial < 8 && missing_case(clear_cases[COUNT_SYNC]) != 2; trial++)
+      sync_clear(missing_case(clear_cases[COUNT_SYNC]));
+
+    // slot cycles, the first frame finding their distance from the strobe
+    for (int a = 0; a < live_axes; a++) begin
+      encoder_defaults(a);
+      enc_answer[a] = 1'b0;
+      configure_axis(a, a == 0 ? 32'h1 : 32'h0, 32'd16);
+    end
+    strobe = cyc + 20;
+    slot_frame_start(strobe, 1'b0, slots_before);
+    slot_frame_end(slots_before, strobe + 2000, slot_edge);
+    slot_distance = slot_edge - strobe;
+    note($sformatf("slot cycle %0d edges after the strobe", slot_distance));
+    top_read(TOP_SLOT_COUNT, value);
+    for (int trial = 0; trial < 8 && missing_case(clear_cases[COUNT_SLOT]) != 2; trial++)
+      slot_clear(missing_case(clear_cases[COUNT_SLOT]));
+
+    // events during a fabric reset, then its first address phase
+    for (int clearing = 0; clearing < 2; clearing++) begin
+      strobe = cyc + 20;
+      slot_frame_start(strobe, 1'b1, slots_before);
+      wait_until(strobe + slot_distance - 12);
+      assert_edge = cyc;
+      fabric_reset(60.0);
+      fork
+        slot_frame_end(slots_before, strobe + slot_distance + 40, slot_edge);
+        fabric_first_access(COUNT_SLOT, clearing, first_edge);
+      join
+      if (slot_edge <= assert_edge || slot_edge >= first_edge)
+        fail($sformatf("bench: slot cycle at edge %0d, outside the fabric reset from edge %0d to the first access at %0d", slot_edge, assert_edge, first_edge));
+    end
+    channel_write(0, REG_CONTROL, 32'h0);
+    for (int clearing = 0; clearing < 2; clearing++) begin
+      fork
+        fabric_reset(120.0);
+        sync_pulse();
+      join
+      fabric_first_access(COUNT_SYNC, clearing, first_edge);
+    end
+
+    // core resets, with the sync moved about the first accepted clear
+    for (int trial = 0; trial < 12 && !(missing_case(reset_cases) == 2 && late_errors > 0); trial++) begin
+      wanted = missing_case(reset_cases);
+      core_reset_clear(trial % 3, wanted == 2 ? 0 : wanted, late_errors, offset);
+      if (offset >= -1 && offset <= 1) reset_cases[offset + 1]++;
+    end
+    if (late_errors == 0) fail("bench: no clear got ERROR after the core reset had ended");
+    if (missing_case(reset_cases) != 2)
+      fail($sformatf("could not place a sync on and beside the first accepted clear after a core reset (%0d, %0d, %0d)", reset_cases[0], reset_cases[1], reset_cases[2]));
+    note($sformatf("%0d clears got ERROR after a core reset had ended", late_errors));
+    core_reset(20.0);
+    first_accepted_clear(COUNT_SLOT, 0, result, late_errors);
+    top_read(TOP_SLOT_COUNT, value);
+    $display("CASE SLOT_COUNT cleared by the first accepted write after a core reset: read %0d", value);
+
+    for (int counter = 0; counter < 2; counter++)
+      for (int k = 0; k < 3; k++)
+        if (clear_cases[counter][k] == 0) fail($sformatf("could not place a %s clear %0d edges from its event", counter_name(counter), k - 1));
+    read_top_registers();
+  endtask
+
   function automatic void report_figures();
     close_burst();
     if (cl_checked > 0) $display("FIGURE cl_latency %0d", cl_max_latency);
@@ -2829,6 +3290,7 @@ module dsl_master_tb;
     if (burst_cycles > 0) $display("FIGURE cl_records_per_cycle %0.3f", real'(burst_records) / real'(burst_cycles));
     $display("responses %0d (%0d zero records), AHB transfers %0d (%0d ERROR), longest AHB wait %0d, slot cycles %0d, master frames after sync %0d to %0d cycles",
              cl_checked, cl_zero_records, ahb_transfers, ahb_errors_seen, ahb_max_waits, slot_cycles, trigger_latency_min, trigger_latency_max);
+    $display("SYNC_COUNT and SLOT_COUNT: %0d clears, %0d reads", counter_clears, counter_reads);
   endfunction
 
   task automatic end_run(string reason = "");
@@ -2886,6 +3348,7 @@ module dsl_master_tb;
       "stall": run_stall();
       "bypass": run_bypass();
       "registers": run_registers();
+      "counters": run_counters();
       default: fail($sformatf("no run called %s", test_name));
     endcase
     cl_wait_idle();
