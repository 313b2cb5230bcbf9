diff --git a/tb/bench.mk b/tb/bench.mk
index 12b4ec3..7f56817 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -1,6 +1,6 @@
 BENCH_DIR ?= $(BUILD)/tb
 BENCH_TOP := dsl_master_tb
-BENCH_RUNS := workload latency core_reset fabric_reset ahb rx_errors baud stall bypass registers counters
+BENCH_RUNS := workload latency core_reset fabric_reset ahb rx_errors baud stall bypass registers counters polarity
 BENCH_PERIOD_NS := 6.666
 BENCH_SEED ?= 1
 
diff --git a/tb/dsl_master_tb.sv b/tb/dsl_master_tb.sv
index 459018c..03239af 100644
--- a/tb/dsl_master_tb.sv
+++ b/tb/dsl_master_tb.sv
@@ -46,7 +46,7 @@ module dsl_master_tb;
   localparam int TOP_FAULT = 6;
   localparam int TOP_SLOT_COUNT = 7;
   localparam int TOP_AXIS = 8;
-  localparam logic [31:0] ID_VALUE = 32'h44534C02;
+  localparam logic [31:0] ID_VALUE = 32'h44534C03;
 
   localparam int TARGET_NONE = 0;
   localparam int TARGET_MEMORY = 1;
@@ -234,9 +234,13 @@ module dsl_master_tb;
   bit fault_previous [AXES];
   int trigger_latency_min = 1000;
   int trigger_latency_max = 0;
+  bit ch_trigger_falling [AXES];
+  int edge_latency_min [2] = '{1000, 1000};
+  int edge_latency_max [2] = '{0, 0};
 
   // top model
   bit top_sync_enable = 1'b1;
+  bit top_sync_falling = 1'b0;
   int unsigned last_sync_edge = 0;
   bit sync_seen = 1'b0;
   int unsigned sync_changed_edge = 0;
@@ -477,6 +481,7 @@ module dsl_master_tb;
       mem_other_valid[w] = 1'b0;
     end
     top_sync_enable = 1'b1;
+    top_sync_falling = 1'b0;
     for (int counter = 0; counter < 2; counter++) begin
       count_events[counter].delete();
       count_clear[counter] = '0;
@@ -700,8 +705,8 @@ module dsl_master_tb;
   endfunction
 
   // sync strobe and time base
-  function automatic void model_sync(int unsigned sample_edge);
-    if (!core_up || !top_sync_enable) return;
+  function automatic void model_sync(int unsigned sample_edge, bit falling);
+    if (!core_up) return;
     if (sync_delay < 0) count_events[COUNT_SYNC].push_back(span(sample_edge, sample_edge + SYNC_DELAY_MAX));
     else count_events[COUNT_SYNC].push_back(span(sample_edge + sync_delay, sample_edge + sync_delay));
     sync_seen = 1'b1;
@@ -717,9 +722,15 @@ module dsl_master_tb;
       start_frame(a, 1'b1, sample_edge);
       ch_expect_frame[a] = 1'b1;
       ch_trigger_edge[a] = sample_edge;
+      ch_trigger_falling[a] = falling;
     end
   endfunction
 
+  // an edge of the sampled strobe, judged under the CONTROL bits given
+  function automatic void model_strobe(int unsigned sample_edge, bit level, bit enable, bit falling);
+    if (enable && level != falling) model_sync(sample_edge, falling);
+  endfunction
+
   // master frame seen on the line
   function automatic bit model_frame_seen(int a, int unsigned start_edge);
     int latency;
@@ -729,6 +740,8 @@ module dsl_master_tb;
       latency = int'(start_edge - ch_trigger_edge[a]);
       if (latency < trigger_latency_min) trigger_latency_min = latency;
       if (latency > trigger_latency_max) trigger_latency_max = latency;
+      if (latency < edge_latency_min[ch_trigger_falling[a]]) edge_latency_min[ch_trigger_falling[a]] = latency;
+      if (latency > edge_latency_max[ch_trigger_falling[a]]) edge_latency_max[ch_trigger_falling[a]] = latency;
       if (latency < 1 || latency > 24) fail($sformatf("axis %0d master frame %0d cycles after its sync", a, latency));
       return 1'b1;
     end
@@ -954,6 +967,10 @@ module dsl_master_tb;
     return 1'b0;
   endfunction
 
+  function automatic logic [31:0] control_word(bit enable, bit falling);
+    return {30'b0, falling, enable};
+  endfunction
+
   function automatic void check_top_read(int index, ahb_result_t result);
     logic [31:0] data = result.rdata;
     logic [31:0] expected;
@@ -972,7 +989,8 @@ module dsl_master_tb;
         end
         if (data != 32'h80 + channels) fail($sformatf("CONFIG read %h with %0d channels a partition", data, channels));
       end
-      TOP_CONTROL: if (data[0] != top_sync_enable) fail($sformatf("top CONTROL read %h, sync_enable is %0d", data, top_sync_enable));
+      TOP_CONTROL: if (data != control_word(top_sync_enable, top_sync_falling))
+        fail($sformatf("top CONTROL read %h, expected %h", data, control_word(top_sync_enable, top_sync_falling)));
       TOP_TIME: begin
         low = int'(result.from_edge) + time_offset - (time_exact ? 2 : 8);
         high = int'(result.to_edge) + time_offset + (time_exact ? 2 : 8);
@@ -1134,7 +1152,10 @@ module dsl_master_tb;
           mem_other_valid[index] = 1'b0;
         end
         TARGET_TOP: begin
-          if (index == TOP_CONTROL) top_sync_enable = request.wdata[0];
+          if (index == TOP_CONTROL) begin
+            top_sync_enable = request.wdata[0];
+            top_sync_falling = request.wdata[1];
+          end
           if (counter_at(target, index) >= 0) begin
             clear_count(counter_at(target, index), result.from_edge, result.to_edge, 1'b1);
             counter_clears++;
@@ -1921,14 +1942,23 @@ module dsl_master_tb;
     ahb_read(15'(parameter_word(0, 255) * 4), value);
   endtask
 
-  // sync strobe
+  // sync strobe, driven after a clk_core falling edge and judged under CONTROL as the model has it
+  function automatic void strobe_drive(bit level);
+    sync_strobe = level;
+    model_strobe(cyc + 1, level, top_sync_enable, top_sync_falling);
+  endfunction
+
   task automatic strobe_at(int unsigned edge_number, int high_cycles = 3);
     if (cyc + 2 > edge_number) fail($sformatf("bench: strobe planned for edge %0d, which has passed", edge_number));
     while (cyc + 1 < edge_number) @(negedge clk_core);
-    sync_strobe = 1'b1;
-    model_sync(cyc + 1);
+    strobe_drive(1'b1);
     repeat (high_cycles) @(negedge clk_core);
-    sync_strobe = 1'b0;
+    strobe_drive(1'b0);
+  endtask
+
+  // a strobe of three cycles whose selected edge is sampled at the given edge
+  task automatic sync_at(int unsigned sample_edge);
+    strobe_at(top_sync_falling ? sample_edge - 3 : sample_edge);
   endtask
 
   task automatic sync_pulse(int high_cycles = 3);
@@ -3049,9 +3079,10 @@ module dsl_master_tb;
     map_accesses(mapped);
     if (!mapped) return;
     at_fabric = map_fabric[1] + MAP_STEP;
-    while (int'(access_at(at_fabric)) - offset - sync_delay < int'(cyc) + 4) at_fabric += 2;
+    // a falling sync needs its rise three edges earlier
+    while (int'(access_at(at_fabric)) - offset - sync_delay < int'(cyc) + (top_sync_falling ? 7 : 4)) at_fabric += 2;
     issue_clear(COUNT_SYNC, at_fabric, write_id, read_id);
-    strobe_at(access_at(at_fabric) - offset - sync_delay);
+    sync_at(access_at(at_fabric) - offset - sync_delay);
     finish_clear(COUNT_SYNC, at_fabric, write_id, read_id, access);
     top_read(TOP_SYNC_TIME, sync_time);
     top_read(TOP_SYNC_COUNT, count);
@@ -3282,6 +3313,268 @@ module dsl_master_tb;
     read_top_registers();
   endtask
 
+  // CONTROL bit 1 and the edge that takes a sync
+  localparam int JUDGE_DELAY = 1;
+
+  int polarity_placed = 0;
+  int polarity_attempts = 0;
+
+  function automatic logic [31:0] control_write(logic [1:0] bits);
+    return (random_word() & 32'hFFFFFFFC) | control_word(bits[0], bits[1]);
+  endfunction
+
+  function automatic string strobe_edge_name(bit level);
+    if (level) return "rise";
+    return "fall";
+  endfunction
+
+  function automatic string strobe_level_name(bit level);
+    if (level) return "high";
+    return "low";
+  endfunction
+
+  task automatic strobe_level(bit level);
+    if (sync_strobe == level) return;
+    @(negedge clk_core);
+    strobe_drive(level);
+    wait_core(3);
+  endtask
+
+  // CONTROL set, the strobe at its level, and SYNC_COUNT cleared after any sync that the strobe made
+  task automatic polarity_start(logic [1:0] bits, bit level);
+    strobe_level(level);
+    ahb_write(top_address(TOP_CONTROL), control_write(bits));
+    wait_core(SYNC_DELAY_MAX + 2);
+    ahb_write(top_address(TOP_SYNC_COUNT), random_word());
+  endtask
+
+  task automatic expect_syncs(string name, int expected);
+    logic [31:0] count;
+    logic [31:0] value;
+    wait_core(SYNC_DELAY_MAX + 2);
+    top_read(TOP_SYNC_COUNT, count);
+    top_read(TOP_SYNC_TIME, value);
+    top_read(TOP_CONTROL, value);
+    $display("CASE %s: SYNC_COUNT %0d", name, count);
+    if (count != expected) fail($sformatf("%s: SYNC_COUNT %0d, expected %0d", name, count, expected));
+  endtask
+
+  // A write with the strobe held makes no sync, and the next strobe edge is judged under the new bits.
+  task automatic polarity_steady(bit level, logic [1:0] old_bits, logic [1:0] new_bits);
+    string name = $sformatf("CONTROL %b to %b with the strobe held %s", old_bits, new_bits, strobe_level_name(level));
+    polarity_start(old_bits, level);
+    ahb_write(top_address(TOP_CONTROL), control_write(new_bits));
+    expect_syncs(name, 0);
+    strobe_level(!level);
+    expect_syncs($sformatf("%s, then a strobe %s", name, strobe_edge_name(!level)), new_bits[0] && !level != new_bits[1]);
+  endtask
+
+  // A strobe edge sampled at edge S is judged at edge S + JUDGE_DELAY, by CONTROL as it was before that
+  // edge. The write is placed on a mapped access edge and the strobe edge offset edges before it, so a
+  // write one edge before the judging edge acts on that strobe edge and one at it does not.
+  task automatic polarity_edge(logic [1:0] old_bits, logic [1:0] new_bits, bit level, int offset, output bit placed);
+    bit mapped;
+    bit expected;
+    int write_id;
+    int read_id;
+    int unsigned at_fabric;
+    int unsigned sample;
+    int unsigned check;
+    logic [1:0] judged;
+    logic [31:0] value;
+    ahb_request_t request;
+    ahb_result_t result;
+    string place = offset == 0 ? "at" : (offset < 0 ? "one edge before" : "one edge after");
+    placed = 1'b0;
+    polarity_attempts++;
+    polarity_start(old_bits, !level);
+    map_accesses(mapped);
+    if (!mapped) return;
+    at_fabric = map_fabric[1] + MAP_STEP;
+    while (at_fabric < fabric_cyc + 2 || int'(access_at(at_fabric)) - offset - JUDGE_DELAY < int'(cyc) + 4) at_fabric += 2;
+    sample = access_at(at_fabric) - offset - JUDGE_DELAY;
+    request = transfer(top_address(TOP_CONTROL), 1'b1, control_write(new_bits));
+    request.at_fabric = at_fabric;
+    ahb_issue(request, write_id);
+    timed_access(TOP_TIME, 1'b0, at_fabric + CHECK_STEP, read_id);
+
+    wait_until(sample);
+    judged = offset < 0 ? new_bits : old_bits;
+    expected = judged[0] && level != judged[1];
+    sync_strobe = level;
+    model_strobe(sample, level, judged[0], judged[1]);
+
+    ahb_wait(write_id, result);
+    wait_time_read(read_id, at_fabric + CHECK_STEP, check);
+    if (result.error || result.phase_fabric != at_fabric || check != access_at(at_fabric) + 3 * CHECK_STEP / 2) begin
+      // the sync that the model took or left may be wrong, so a new sync and a clear set both right
+      note($sformatf("CONTROL write planned for clk_fabric edge %0d, edge %0d: taken at clk_fabric edge %0d, TIME check %0d",
+                     at_fabric, access_at(at_fabric), result.phase_fabric, check));
+      strobe_level(1'b0);
+      ahb_write(top_address(TOP_CONTROL), control_write(2'b01));
+      sync_pulse();
+      ahb_write(top_address(TOP_SYNC_COUNT), random_word());
+      top_read(TOP_SYNC_TIME, value);
+      return;
+    end
+    expect_syncs($sformatf("CONTROL %b to %b %s the edge that judges a strobe %s", old_bits, new_bits, place, strobe_edge_name(level)), expected);
+    placed = 1'b1;
+    polarity_placed++;
+  endtask
+
+  function automatic void first_control_case(string reset, ahb_request_t request, ahb_result_t result);
+    if (request.write) $display("CASE CONTROL written with bits %b by the first accepted access after a %s reset", request.wdata[1:0], reset);
+    else $display("CASE CONTROL read %h by the first accepted access after a %s reset", result.rdata, reset);
+  endfunction
+
+  // the first access after a fabric reset, at the edge that ends its ERROR
+  task automatic fabric_first_control(ahb_request_t request);
+    ahb_result_t result;
+    ahb_do(request, result);
+    if (result.error || result.phase_fabric != fabric_first_edge)
+      fail($sformatf("bench: CONTROL access after the fabric reset taken at clk_fabric edge %0d, the ERROR ended at %0d",
+                     result.phase_fabric, fabric_first_edge));
+    first_control_case("fabric", request, result);
+  endtask
+
+  // accesses from the release of a core reset until the slave accepts one
+  task automatic core_first_control(ahb_request_t request);
+    ahb_result_t result;
+    for (int k = 0; k < 40; k++) begin
+      ahb_do(request, result);
+      if (!result.error) begin
+        first_control_case("core", request, result);
+        return;
+      end
+    end
+    fail("no CONTROL access accepted after the core reset");
+  endtask
+
+  // frames on every axis, control-loop reads and a memory write in its data phase when a reset asserts
+  task automatic polarity_traffic(logic [1:0] held, output int id);
+    for (int a = 0; a < live_axes; a++) configure_axis(a, 32'h1 | (32'(8'h50 + a) << 8), 32'd16);
+    ahb_write(top_address(TOP_CONTROL), control_write(2'b11));
+    ahb_write(top_address(TOP_SYNC_COUNT), random_word());
+    cl_poll_mode = 1;
+    sync_pulse();
+    wait_core(pick(100, 600));
+    if (held != 2'b11) ahb_write(top_address(TOP_CONTROL), control_write(held));
+    ahb_issue(transfer(15'(parameter_word(pick(0, live_axes - 1), pick(160, 250)) * 4), 1'b1, random_word()), id);
+    while (!ahb_results[id].taken && !ahb_results[id].done) @(negedge clk_fabric);
+    #(pick(0, 60) * 0.1);
+  endtask
+
+  task automatic run_polarity();
+    int unsigned start;
+    int id;
+    bit placed;
+    logic [1:0] old_bits;
+    logic [31:0] value;
+    ahb_result_t result;
+    bring_up();
+    read_top_registers();
+
+    // rising edges, then falling edges of several widths, on every axis
+    for (int a = 0; a < live_axes; a++) begin
+      encoder_defaults(a);
+      enc_answer[a] = 1'b0;
+      configure_axis(a, 32'h1 | (32'(a + 1) << 8), 32'd16);
+    end
+    for (int k = 0; k < 2; k++) begin
+      start = cyc + 1;
+      sync_pulse();
+      wait_until(start + 1000);
+    end
+    ahb_write(top_address(TOP_CONTROL), control_write(2'b11));
+    for (int k = 0; k < 4; k++) begin
+      start = cyc + 1;
+      sync_pulse(2 + 2 * k);
+      top_read(TOP_SYNC_TIME, value);
+      top_read(TOP_SYNC_COUNT, value);
+      wait_until(start + 1000);
+    end
+    for (int a = 0; a < live_axes; a++) channel_write(a, REG_CONTROL, 32'h0);
+    note($sformatf("master frames %0d to %0d cycles after a rising sync, %0d to %0d after a falling one",
+                   edge_latency_min[0], edge_latency_max[0], edge_latency_min[1], edge_latency_max[1]));
+    if (edge_latency_max[1] == 0 || edge_latency_min[0] != edge_latency_min[1] || edge_latency_max[0] != edge_latency_max[1])
+      fail("master frames after a falling sync differ in latency from those after a rising sync");
+
+    // SYNC_COUNT cleared one edge before, at and one edge after a falling sync
+    clear_cases[COUNT_SYNC] = '{0, 0, 0};
+    for (int trial = 0; trial < 8 && missing_case(clear_cases[COUNT_SYNC]) != 2; trial++)
+      sync_clear(missing_case(clear_cases[COUNT_SYNC]));
+    if (missing_case(clear_cases[COUNT_SYNC]) != 2) fail("could not place a SYNC_COUNT clear about a falling sync");
+    read_records(0, live_axes - 1, 6);
+
+    // polarity writes with the strobe held low and high, sync enabled and disabled
+    for (int level = 0; level < 2; level++)
+      for (int enable = 1; enable >= 0; enable--)
+        for (int falling = 0; falling < 2; falling++)
+          polarity_steady(level, {1'(falling), 1'(enable)}, {1'(!falling), 1'(enable)});
+
+    // writes of either bit about the edge that judges a strobe rise or fall
+    for (int bit_index = 1; bit_index >= 0; bit_index--)
+      for (int bits = 0; bits < 4; bits++)
+        for (int level = 1; level >= 0; level--)
+          for (int offset = -1; offset <= 1; offset++) begin
+            old_bits = 2'(bits ^ 1);
+            placed = 1'b0;
+            for (int trial = 0; trial < 3 && !placed; trial++)
+              polarity_edge(old_bits, old_bits ^ 2'(1 << bit_index), level, offset, placed);
+            if (!placed) fail($sformatf("could not place a CONTROL write %0d edges from a judging edge", offset));
+          end
+    note($sformatf("%0d CONTROL writes placed about a strobe edge in %0d attempts", polarity_placed, polarity_attempts));
+    strobe_level(1'b0);
+
+    // core reset alone in mid-traffic, then the first accepted read and a strobe: bit 1 is 0 again
+    polarity_traffic(2'b11, id);
+    core_reset(pick(1, 40) * 1.0);
+    ahb_wait(id, result);
+    core_first_control(transfer(top_address(TOP_CONTROL), 1'b0));
+    strobe_level(1'b1);
+    expect_syncs("a strobe rise after a core reset from CONTROL 11", 1);
+    strobe_level(1'b0);
+    expect_syncs("a strobe rise and fall after a core reset from CONTROL 11", 1);
+
+    // the same with bit 0 cleared before, and a write of both bits as the first accepted access
+    polarity_traffic(2'b10, id);
+    core_reset(pick(1, 40) * 1.0);
+    ahb_wait(id, result);
+    core_first_control(transfer(top_address(TOP_CONTROL), 1'b1, control_write(2'b11)));
+    strobe_level(1'b1);
+    expect_syncs("a strobe rise after a core reset and CONTROL 11", 0);
+    strobe_level(1'b0);
+    expect_syncs("a strobe rise and fall after a core reset and CONTROL 11", 1);
+
+    // fabric reset alone in mid-traffic with a falling sync inside it: bit 1 kept
+    polarity_traffic(2'b11, id);
+    fork
+      fabric_reset(120.0);
+      begin
+        wait_core(2);
+        sync_pulse();
+      end
+    join
+    ahb_wait(id, result);
+    fabric_first_control(transfer(top_address(TOP_CONTROL), 1'b0));
+    expect_syncs("a strobe before and one during a fabric reset with CONTROL 11", 2);
+
+    // and a write that clears bit 1 as the first access after the next one
+    wait_core(1000);
+    polarity_traffic(2'b11, id);
+    fabric_reset(pick(1, 80) * 1.0);
+    ahb_wait(id, result);
+    fabric_first_control(transfer(top_address(TOP_CONTROL), 1'b1, control_write(2'b01)));
+    wait_core(1000);
+    sync_pulse();
+    expect_syncs("a strobe before a fabric reset with CONTROL 11 and one after it with CONTROL 01", 2);
+
+    cl_poll_mode = 0;
+    cl_wait_idle();
+    wait_core(1000);
+    final_reads();
+  endtask
+
   function automatic void report_figures();
     close_burst();
     if (cl_checked > 0) $display("FIGURE cl_latency %0d", cl_max_latency);
@@ -3349,6 +3642,7 @@ module dsl_master_tb;
       "bypass": run_bypass();
       "registers": run_registers();
       "counters": run_counters();
+      "polarity": run_polarity();
       default: fail($sformatf("no run called %s", test_name));
     endcase
     cl_wait_idle();
