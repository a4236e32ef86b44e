diff -ruN pristine/tb/merge_core_tb.sv edited/tb/merge_core_tb.sv
--- pristine/tb/merge_core_tb.sv	2026-12-23 23:46:46.934073740 +0000
+++ edited/tb/merge_core_tb.sv	2026-12-23 23:46:46.938331120 +0000
@@ -51,6 +51,7 @@
 
   // SETTINGS
   string test_name;
+  string test_list[$];
   int seed;
   real period_ns;
   bit eco;                                 // CORE_CTRL bit 0 selects internal keys
@@ -115,6 +116,10 @@
   always @(posedge clk)
     cycle <= cycle + 1;
 
+  realtime last_clk_rise;
+  always @(posedge clk)
+    last_clk_rise = $realtime;
+
   // Reset pins move at least 20 ps away from either clock's edges, so that
   // the edge counts below are exact
   task automatic away_from_edges();
@@ -216,6 +221,8 @@
   // JOB STATE
   run_input runs[$];
   merge_model model = new();
+  merge_model other_model = new();
+  bit either_mode;                         // the job may run in either compare mode
   output_checker scoreboard = new("core");
   bit job_active;
   bit last_taken;
@@ -448,6 +455,11 @@
     model.merge(runs);
     scoreboard.clear();
     scoreboard.add(model);
+    if (either_mode) begin
+      other_model.internal_key = !internal_key;
+      other_model.merge(runs);
+      scoreboard.add(other_model);
+    end
     for (int w = 0; w < WAYS; w++) begin
       fetched[w] = 0;
       final_cycle[w] = -1;
@@ -631,7 +643,11 @@
     real figure;
     settings(96, 1, 0, 0, 100, 100);
     workload.streak_runs(WAYS, 1600, job_runs);
-    run_job(job_runs, 0, 40000);
+    if (eco) begin
+      ring.write(0, CORE_CTRL, 128'h1);
+      expect_mode(1, "before the workload");
+    end
+    run_job(job_runs, eco, 40000);
     if (window_end_cycle > window_start_cycle) begin
       figure = real'(window_end_records - window_start_records) * 1000.0 / real'(window_end_cycle - window_start_cycle);
       $display("FIGURE records_per_kcycle %0.1f", figure);
@@ -1049,6 +1065,421 @@
     run_job(job_runs, 0, 40000);
   endtask
 
+  // INTERNAL KEYS
+  task automatic expect_mode(bit value, string when);
+    logic [127:0] read_value;
+    ring.read(0, CORE_CTRL, read_value);
+    check(read_value == 128'(value), $sformatf("CORE_CTRL %s reads %0x, expected %0d", when, read_value, value));
+  endtask
+
+  function automatic bytes_t text_bytes(string text);
+    bytes_t result;
+    for (int i = 0; i < text.len(); i++)
+      result.push_back(byte_t'(text[i]));
+    return result;
+  endfunction
+
+  function automatic bytes_t trailer(logic [63:0] value);
+    bytes_t result;
+    for (int i = 7; i >= 0; i--)
+      result.push_back(value[8 * i +: 8]);
+    return result;
+  endfunction
+
+  // The model against the worked examples of the internal-key order
+  function automatic void check_model_examples();
+    bytes_t first[$];
+    bytes_t second[$];
+    int raw_order[$];
+    int internal_order[$];
+    bytes_t user;
+    bytes_t short_key;
+    bytes_t high;
+    bytes_t low;
+
+    first.push_back({text_bytes("acct:00042"), trailer(64'h05)});
+    second.push_back({text_bytes("acct:00042"), trailer(64'h09)});
+    raw_order.push_back(-1);
+    internal_order.push_back(1);
+    first.push_back({text_bytes("acct:0004"), trailer(64'h7f00_0000_0000_0001)});
+    second.push_back({text_bytes("acct:00042"), trailer(64'h01)});
+    raw_order.push_back(1);
+    internal_order.push_back(-1);
+    first.push_back({text_bytes("acct:00042"), trailer(64'h05)});
+    second.push_back({text_bytes("acct:00042"), trailer(64'h05)});
+    raw_order.push_back(0);
+    internal_order.push_back(0);
+    first.push_back({text_bytes("acct:00042"), trailer(64'h05)});
+    second.push_back({text_bytes("acct:00043"), trailer('1)});
+    raw_order.push_back(-1);
+    internal_order.push_back(-1);
+    first.push_back({text_bytes("acct:00042"), 8'h09});
+    second.push_back({text_bytes("acct:00042"), 8'h05});
+    raw_order.push_back(1);
+    internal_order.push_back(1);
+    foreach (first[i]) begin
+      check(compare_keys(first[i], second[i], 0) == raw_order[i], $sformatf("model orders example %0d wrongly with the bit at 0", i + 1));
+      check(compare_keys(first[i], second[i], 1) == internal_order[i], $sformatf("model orders example %0d wrongly with the bit at 1", i + 1));
+    end
+
+    // The cycle of a short key with two long ones
+    user = text_bytes("acct:004");
+    short_key = {user, 8'h05};
+    high = {user, trailer(64'h0900_0000_0000_0000)};
+    low = {user, trailer(64'h0100_0000_0000_0000)};
+    check(compare_keys(short_key, high, 1) < 0 && compare_keys(low, short_key, 1) < 0 && compare_keys(high, low, 1) < 0,
+          "model does not give the cycle of the short key example");
+    check(breaks_order(short_key, high) && breaks_order(short_key, low) && !breaks_order(high, low),
+          "model does not find the pairs that leave the order undefined");
+  endfunction
+
+  // Every pair keeps the order that it was built for
+  function automatic void check_pairs(string label);
+    foreach (workload.pair_first[i]) begin
+      check(compare_keys(workload.pair_first[i], workload.pair_second[i], 1) == workload.pair_internal[i],
+            $sformatf("%s: model orders pair %0d against its build with the bit at 1", label, i));
+      check(compare_keys(workload.pair_first[i], workload.pair_second[i], 0) == workload.pair_raw[i],
+            $sformatf("%s: model orders pair %0d against its build with the bit at 0", label, i));
+    end
+  endfunction
+
+  function automatic bit order_defined(run_input job_runs[$]);
+    record records[$];
+    bytes_t keys[$];
+    bit error;
+    foreach (job_runs[r]) begin
+      parse_run(job_runs[r], r, records, error);
+      foreach (records[i])
+        keys.push_back(records[i].key);
+    end
+    foreach (keys[i])
+      foreach (keys[j])
+        if (breaks_order(keys[i], keys[j]))
+          return 0;
+    return 1;
+  endfunction
+
+  task automatic internal_job(run_input job_runs[$], bit internal_key, string label);
+    note($sformatf("job: %s, bit at %0d", label, internal_key));
+    check_pairs(label);
+    check(!internal_key || order_defined(job_runs), {label, ": a key pair leaves the internal order undefined"});
+    run_job(job_runs, internal_key, 80000);
+  endtask
+
+  // A short job whose every pair goes the other way round in the two modes
+  function automatic void mode_runs(ref run_input job_runs[$]);
+    int users[$];
+    users = '{8, 11, 16, 20, 29};
+    workload.new_groups(WAYS, job_runs);
+    workload.trailer_pairs(users, job_runs);
+    workload.close_groups(job_runs);
+  endfunction
+
+  task automatic require_eco();
+    if (!eco)
+      fail({test_name, " tests the internal-key revision and needs +eco"});
+  endtask
+
+  function automatic void order_runs(int kind, ref run_input job_runs[$]);
+    int users[$];
+    shape s;
+    users = '{8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 31, 32, 33, 40, 64, 120, 247};
+    workload.new_groups(WAYS, job_runs);
+    case (kind)
+      0: workload.trailer_pairs(users, job_runs);
+      1: workload.last_user_pairs(job_runs);
+      2: workload.prefix_pairs(job_runs);
+      3: workload.wide_groups(job_runs);
+      4: workload.short_pairs(job_runs);
+      5: begin
+        workload.internal_key = 1;
+        s = new();
+        s.records_max = 16;
+        workload.new_key_space();
+        random_job(job_runs, s, 10, 0);
+        workload.internal_key = 0;
+      end
+      6: workload.trailer_runs(WAYS, WAYS, job_runs);
+      7: workload.tier_tie_runs(WAYS, 6 % WAYS, 1, 3, 24, job_runs);
+      default: workload.full_length_tie_runs(WAYS, job_runs);
+    endcase
+    if (kind <= 4)
+      workload.close_groups(job_runs);
+  endfunction
+
+  // Orders of keys with trailers, each kind in a job of its own so that a
+  // failure names its kind. The keys of the random kinds are all 16 bytes
+  // or longer.
+  task automatic test_internal_order();
+    run_input job_runs[$];
+    string labels[$];
+    bytes_t user;
+    int picked[$];
+    merge_model order;
+    int orders[6][3];
+
+    require_eco();
+    check_model_examples();
+    settings(96, 0, 1, 10, 90, 70);
+    ring.write(0, CORE_CTRL, 128'h1);
+
+    labels = '{"equal user parts, trailers both ways round", "user parts that differ in their last byte",
+               "user parts that are prefixes of each other", "equal keys and ties across many ways",
+               "keys under 16 bytes", "random keys", "random trailers", "long ties in one tier",
+               "keys of 249 to 255 bytes"};
+    foreach (labels[kind]) begin
+      order_runs(kind, job_runs);
+      internal_job(job_runs, 1, labels[kind]);
+    end
+
+    // A short key between two long ones that share its first 8 bytes: any
+    // order of the three records keeps each record once and each run in order
+    note("job: a short key that leaves the order undefined, bit at 1");
+    user = text_bytes("acct:004");
+    workload.pick_ways(WAYS, 3, picked);
+    job_runs.delete();
+    for (int w = 0; w < WAYS; w++)
+      job_runs.push_back(workload.empty_run());
+    workload.append_record(job_runs[picked[0]], {user, 8'h05}, 3);
+    workload.append_record(job_runs[picked[1]], {user, trailer(64'h0900_0000_0000_0000)}, 0);
+    workload.append_record(job_runs[picked[2]], {user, trailer(64'h0100_0000_0000_0000)}, 5);
+    workload.close_groups(job_runs);
+    check(!order_defined(job_runs), "the short key job does not hold the pair that it is built for");
+    begin_job(job_runs, 1);
+    orders = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
+    foreach (orders[p]) begin
+      order = new();
+      foreach (orders[p][i])
+        foreach (job_runs[picked[orders[p][i]]].data[b])
+          order.output_bytes.push_back(job_runs[picked[orders[p][i]]].data[b]);
+      order.records = 3;
+      order.error_bits = '0;
+      scoreboard.add(order);
+    end
+    wait_job(20000);
+    check_status();
+  endtask
+
+  // Writes the bit and starts a job whose job_start is sampled on the given
+  // rising clk edge after the ring_clk edge that takes the frame's last
+  // byte. From the fourth edge on the job must take the new value. Before
+  // that it may take either, but whole.
+  task automatic write_then_start(bit value, int start_edge, run_input job_runs[$]);
+    realtime last_byte;
+    realtime distance;
+    int taken;
+
+    // The frame's first byte is driven half a ring cycle after this edge and its last one taken
+    // 18 cycles later. That edge must lie 30 ps or more from every clk edge.
+    forever begin
+      @(posedge ring_clk);
+      last_byte = $realtime + 180.0;
+      distance = last_byte - last_clk_rise;
+      distance = distance - period_ns * $floor(distance / period_ns);
+      if (distance > 0.03 && distance < period_ns - 0.03)
+        break;
+    end
+    fork
+      ring.send(make_frame(1'b1, 0, CORE_CTRL, 128'(value), 3'b0), 18);
+      begin
+        taken = 0;
+        while (taken < 18) begin
+          @(posedge ring_clk);
+          if (ring_in_valid === 1'b1)
+            taken++;
+        end
+        check($realtime - last_byte < 0.001 && last_byte - $realtime < 0.001, "CORE_CTRL frame ended off its planned edge");
+        repeat (start_edge - 1)
+          @(posedge clk);
+        either_mode = start_edge < 4;
+        begin_job(job_runs, value);
+        either_mode = 0;
+      end
+    join
+    ring.wait_cycles(10);
+    ring.returned.delete();
+    wait_job(60000);
+    check_status();
+  endtask
+
+  // MODE STEPS
+  // The control test is a list of steps, so that each access and job
+  // appears once in the bench
+  typedef enum {STEP_WRITE, STEP_READ, STEP_JOB, STEP_TIMED_START, STEP_WRITE_IN_RESET, STEP_MID_JOB_WRITE,
+                STEP_MID_JOB_CORE_RESET, STEP_MID_JOB_RING_RESET, STEP_MID_JOB_BOTH_RESETS} step_kind;
+
+  class mode_step;
+    step_kind kind;
+    logic [127:0] data;                    // written value
+    bit mode;                              // value read back, or mode of the job
+    int start_edge;
+    realtime reset_delay;                  // from the write's call to the fall of rst_n
+    realtime reset_low;
+    string label;
+  endclass
+
+  mode_step steps[$];
+
+  function automatic void add_step(step_kind kind, logic [127:0] data, bit mode, string label, int start_edge = 0);
+    mode_step step;
+    step = new();
+    step.kind = kind;
+    step.data = data;
+    step.mode = mode;
+    step.label = label;
+    step.start_edge = start_edge;
+    steps.push_back(step);
+  endfunction
+
+  // The bit against the jobs: read-back, set and cleared between jobs,
+  // written in mid-job and just before a start, and through each reset
+  task automatic test_internal_control();
+    run_input job_runs[$];
+    int edges[$];
+    mode_step step;
+    bit value;
+
+    require_eco();
+    settings(96, 0, 1, 10, 90, 70);
+    mode_runs(job_runs);
+    steps.delete();
+
+    // Bit 0 alone is kept
+    add_step(STEP_READ, '0, 0, "at the start");
+    add_step(STEP_WRITE, '1, 0, "");
+    add_step(STEP_READ, '0, 1, "after writing all ones");
+    add_step(STEP_WRITE, ~128'h1, 0, "");
+    add_step(STEP_READ, '0, 0, "after writing all ones but bit 0");
+
+    // Set and cleared between jobs
+    add_step(STEP_JOB, '0, 0, "bit cleared");
+    add_step(STEP_WRITE, 128'h1, 0, "");
+    add_step(STEP_READ, '0, 1, "after writing 1");
+    add_step(STEP_JOB, '0, 1, "bit set");
+    add_step(STEP_WRITE, 128'h1, 0, "");
+    add_step(STEP_JOB, '0, 1, "bit set again");
+    add_step(STEP_WRITE, 128'h0, 0, "");
+    add_step(STEP_READ, '0, 0, "after writing 0");
+    add_step(STEP_JOB, '0, 0, "bit cleared again");
+
+    // Written in mid-job, it acts from the next job on
+    add_step(STEP_WRITE, 128'h1, 0, "");
+    add_step(STEP_MID_JOB_WRITE, 128'h0, 1, "bit written to 0 in mid-job");
+    add_step(STEP_READ, '0, 0, "written in mid-job");
+    add_step(STEP_MID_JOB_WRITE, 128'h1, 0, "bit written to 1 in mid-job");
+    add_step(STEP_READ, '0, 1, "written in mid-job");
+    add_step(STEP_JOB, '0, 1, "after the write in mid-job");
+
+    // Written just before a start
+    add_step(STEP_WRITE, 128'h0, 0, "");
+    edges = '{2, 4, 3, 5, 4, 6};
+    value = 0;
+    foreach (edges[i]) begin
+      value = !value;
+      add_step(STEP_TIMED_START, 128'(value), value, $sformatf("bit written to %0d, job_start on clk edge %0d after it", value, edges[i]), edges[i]);
+    end
+
+    // rst_n alone keeps the bit, and a write while it is low is taken
+    add_step(STEP_WRITE, 128'h1, 0, "");
+    add_step(STEP_MID_JOB_CORE_RESET, '0, 1, "rst_n in mid-job");
+    add_step(STEP_READ, '0, 1, "after rst_n");
+    add_step(STEP_JOB, '0, 1, "after rst_n");
+    add_step(STEP_WRITE, 128'h0, 0, "");
+    add_step(STEP_WRITE_IN_RESET, 128'h1, 0, "");
+    steps[$].reset_low = RESET_MIN_NS * 4;
+    add_step(STEP_READ, '0, 1, "written while rst_n was low");
+    add_step(STEP_JOB, '0, 1, "after a write while rst_n was low");
+
+    // rst_n at its minimum length swept across the end of the write, which
+    // reaches the register in each case
+    for (int offset = 0; offset < 6; offset++) begin
+      add_step(STEP_WRITE, 128'h0, 0, "");
+      add_step(STEP_WRITE_IN_RESET, 128'h1, 0, "");
+      steps[$].reset_delay = 130.0 + 20.0 * offset;
+      steps[$].reset_low = RESET_MIN_NS;
+      add_step(STEP_READ, '0, 1, $sformatf("after rst_n fell %0d ns into the write", 130 + 20 * offset));
+      add_step(STEP_JOB, '0, 1, $sformatf("after rst_n fell %0d ns into the write", 130 + 20 * offset));
+    end
+
+    // ring_rst_n alone clears the bit, and the running job keeps its mode
+    add_step(STEP_MID_JOB_RING_RESET, '0, 1, "ring_rst_n in mid-job");
+    add_step(STEP_READ, '0, 0, "after ring_rst_n");
+    add_step(STEP_JOB, '0, 0, "after ring_rst_n");
+
+    // Both resets clear the bit and abandon the job
+    add_step(STEP_WRITE, 128'h1, 0, "");
+    add_step(STEP_MID_JOB_BOTH_RESETS, '0, 1, "both resets in mid-job");
+    add_step(STEP_READ, '0, 0, "after both resets");
+    add_step(STEP_JOB, '0, 0, "after both resets");
+
+    foreach (steps[i]) begin
+      step = steps[i];
+      case (step.kind)
+        STEP_WRITE:
+          ring.write(0, CORE_CTRL, step.data);
+        STEP_READ:
+          expect_mode(step.mode, step.label);
+        STEP_JOB:
+          internal_job(job_runs, step.mode, step.label);
+        STEP_TIMED_START: begin
+          note({"job: ", step.label});
+          write_then_start(step.data[0], step.start_edge, job_runs);
+        end
+        STEP_WRITE_IN_RESET: begin
+          fork
+            begin
+              #(step.reset_delay);
+              core_reset(step.reset_low);
+            end
+            ring.write(0, CORE_CTRL, step.data);
+          join
+          abandon_job();
+        end
+        default: begin
+          note($sformatf("job: %s, bit at %0d", step.label, step.mode));
+          begin_job(job_runs, step.mode);
+          while (beats_taken < 2 && !last_taken)
+            @(posedge clk);
+          case (step.kind)
+            STEP_MID_JOB_WRITE: begin
+              ring.write(0, CORE_CTRL, step.data);
+              check(!last_taken, "the job ended before the write in mid-job");
+            end
+            STEP_MID_JOB_CORE_RESET:
+              core_reset(RESET_MIN_NS);
+            STEP_MID_JOB_RING_RESET:
+              ring_reset(RESET_MIN_NS);
+            default:
+              both_resets(RESET_MIN_NS);
+          endcase
+          repeat (4)
+            @(posedge ring_clk);
+          ring.returned.delete();
+          if (step.kind == STEP_MID_JOB_WRITE || step.kind == STEP_MID_JOB_RING_RESET) begin
+            wait_job(60000);
+            check_status();
+          end else begin
+            abandon_job();
+            bursts.delete();
+            check_idle_status();
+          end
+        end
+      endcase
+    end
+  endtask
+
+  // A run may name several tests, separated by commas
+  function automatic void split_tests(string names, ref string list[$]);
+    int start;
+    list.delete();
+    start = 0;
+    for (int i = 0; i <= names.len(); i++)
+      if (i == names.len() || names[i] == ",") begin
+        list.push_back(names.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
   // Frames: registers, hops beyond the core, partial and back-to-back frames,
   // from the state after reset
   task automatic ring_frames();
@@ -1099,6 +1530,7 @@
     longint limit_ns;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "random_merge";
+    split_tests(test_name, test_list);
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     eco = $test$plusargs("eco");
@@ -1144,21 +1576,25 @@
     repeat (4)
       @(posedge ring_clk);
 
-    case (test_name)
-      "workload":      test_workload();
-      "random_merge":  test_random_merge();
-      "long_records":  test_long_records();
-      "run_errors":    test_run_errors();
-      "tier_ties":     test_tier_ties();
-      "refill_tie":    test_refill_tie();
-      "ones_prefix":   test_ones_prefix();
-      "fill_bursts":   test_fill_bursts();
-      "core_reset":    test_core_reset();
-      "ring_reset":    test_ring_reset();
-      "both_resets":   test_both_resets();
-      "compare_mode":  test_compare_mode();
-      default:         fail({"unknown test ", test_name});
-    endcase
+    foreach (test_list[t]) begin
+      case (test_list[t])
+        "workload":      test_workload();
+        "random_merge":  test_random_merge();
+        "long_records":  test_long_records();
+        "run_errors":    test_run_errors();
+        "tier_ties":     test_tier_ties();
+        "refill_tie":    test_refill_tie();
+        "ones_prefix":   test_ones_prefix();
+        "fill_bursts":   test_fill_bursts();
+        "core_reset":    test_core_reset();
+        "ring_reset":    test_ring_reset();
+        "both_resets":   test_both_resets();
+        "compare_mode":  test_compare_mode();
+        "internal_order": test_internal_order();
+        "internal_control": test_internal_control();
+        default:         fail({"unknown test ", test_list[t]});
+      endcase
+    end
     finish_bench();
   end
 
diff -ruN pristine/tb/merge_model.sv edited/tb/merge_model.sv
--- pristine/tb/merge_model.sv	2026-12-23 23:46:46.934226186 +0000
+++ edited/tb/merge_model.sv	2026-12-23 23:46:46.937898680 +0000
@@ -54,19 +54,27 @@
   endfunction
 
   // Internal keys: user part raw and shorter first, then the 8-byte trailer
-  // descending. A key under 8 bytes is taken as all user part with no trailer.
+  // descending. A pair in which either key is under 16 bytes compares raw.
   function automatic int compare_keys(input bytes_t a, input bytes_t b, input bit internal_key);
-    int user_a;
-    int user_b;
     int order;
-    if (!internal_key)
+    if (!internal_key || a.size() < 16 || b.size() < 16)
       return compare_raw(a, b, 0, a.size(), 0, b.size());
-    user_a = (a.size() >= 8) ? a.size() - 8 : a.size();
-    user_b = (b.size() >= 8) ? b.size() - 8 : b.size();
-    order = compare_raw(a, b, 0, user_a, 0, user_b);
+    order = compare_raw(a, b, 0, a.size() - 8, 0, b.size() - 8);
     if (order != 0)
       return order;
-    return -compare_raw(a, b, user_a, a.size(), user_b, b.size());
+    return -compare_raw(a, b, a.size() - 8, a.size(), b.size() - 8, b.size());
+  endfunction
+
+  // A key under 16 bytes that starts with the whole user part of a longer
+  // key and runs past it makes the internal order cyclic
+  function automatic bit breaks_order(input bytes_t short_key, input bytes_t long_key);
+    int user;
+    if (short_key.size() >= 16 || long_key.size() < 16)
+      return 0;
+    user = long_key.size() - 8;
+    if (short_key.size() <= user)
+      return 0;
+    return compare_raw(short_key, long_key, 0, user, 0, user) == 0;
   endfunction
 
   // RUN PARSING
diff -ruN pristine/tb/merge_stimulus.sv edited/tb/merge_stimulus.sv
--- pristine/tb/merge_stimulus.sv	2026-12-23 23:46:46.934289655 +0000
+++ edited/tb/merge_stimulus.sv	2026-12-23 23:46:46.937960035 +0000
@@ -416,6 +416,225 @@
       internal_key = saved;
     endfunction
 
+    // KEY GROUPS
+    // Every group of keys has an 8-byte prefix of its own, rising with the
+    // group, so the tie resolver only ever compares keys of one group. The
+    // builders below add groups to the runs that new_groups cleared. Each
+    // pair keeps the order that it was built for in both modes, for the
+    // bench to hold the model to.
+    int group_index;
+    bytes_t group_stem;
+    bytes_t pair_first[$];
+    bytes_t pair_second[$];
+    int pair_internal[$];                  // -1 when the first key goes first
+    int pair_raw[$];
+
+    function void new_groups(int ways, ref run_input runs[$]);
+      group_index = 0;
+      group_stem = random_bytes(7, 0);
+      pair_first.delete();
+      pair_second.delete();
+      pair_internal.delete();
+      pair_raw.delete();
+      runs.delete();
+      for (int w = 0; w < ways; w++)
+        runs.push_back(empty_run());
+    endfunction
+
+    function void close_groups(ref run_input runs[$]);
+      foreach (runs[w])
+        close_run(runs[w]);
+    endfunction
+
+    function bytes_t group_prefix();
+      bytes_t prefix;
+      prefix = {byte_t'(group_index), group_stem};
+      return prefix;
+    endfunction
+
+    // Key i of the group goes to run ways[i]
+    function void add_group(ref run_input runs[$], input bytes_t keys[$], input int ways[$]);
+      foreach (keys[i])
+        append_record(runs[ways[i]], keys[i], rng.range(0, 6));
+      group_index++;
+    endfunction
+
+    function void pick_ways(int ways, int count, ref int picked[$]);
+      bit taken[$];
+      int way;
+      picked.delete();
+      repeat (ways)
+        taken.push_back(0);
+      while (picked.size() < count) begin
+        way = rng.range(0, ways - 1);
+        if (!taken[way])
+          picked.push_back(way);
+        taken[way] = 1;
+      end
+    endfunction
+
+    function bytes_t head(bytes_t value, int count);
+      bytes_t result;
+      for (int i = 0; i < count; i++)
+        result.push_back(value[i]);
+      return result;
+    endfunction
+
+    // Two keys after the group prefix, each in both places: the first key in
+    // the lower way, then in the higher one
+    function void add_pair(ref run_input runs[$], input bytes_t first_tail, input bytes_t second_tail,
+                           input int internal_order, input int raw_order);
+      bytes_t keys[$];
+      int ways[$];
+      for (int swap = 0; swap < 2; swap++) begin
+        pick_ways(runs.size(), 2, ways);
+        ways.sort();
+        keys.delete();
+        keys.push_back({group_prefix(), swap ? second_tail : first_tail});
+        keys.push_back({group_prefix(), swap ? first_tail : second_tail});
+        pair_first.push_back(keys[0]);
+        pair_second.push_back(keys[1]);
+        pair_internal.push_back(swap ? -internal_order : internal_order);
+        pair_raw.push_back(swap ? -raw_order : raw_order);
+        add_group(runs, keys, ways);
+      end
+    endfunction
+
+    function bytes_t with_byte(bytes_t value, int index, byte_t replacement);
+      bytes_t result;
+      result = value;
+      result[index] = replacement;
+      return result;
+    endfunction
+
+    // Equal user parts, trailers that differ in their first, a middle or
+    // their last byte
+    function void trailer_pairs(int users[$], ref run_input runs[$]);
+      bytes_t middle;
+      bytes_t trailer;
+      int position;
+      foreach (users[u]) begin
+        middle = random_bytes(users[u] - 8, rng.chance(50));
+        trailer = random_bytes(8, 0);
+        for (int kind = 0; kind < 3; kind++) begin
+          position = (kind == 0) ? 0 : (kind == 1) ? rng.range(1, 6) : 7;
+          trailer[position] = byte_t'(rng.range(0, 254));
+          add_pair(runs, {middle, trailer}, {middle, with_byte(trailer, position, trailer[position] + 8'd1)}, 1, -1);
+        end
+      end
+    endfunction
+
+    // User parts of 9 to 33 bytes that differ only in their last byte, so
+    // that byte takes every lane of chunks 1 to 3. The second key's last
+    // user byte is lower, and its trailer lower or its user part longer, so
+    // a compare that lost that byte would put the first key first.
+    function void last_user_pairs(ref run_input runs[$]);
+      bytes_t middle;
+      bytes_t extra;
+      byte_t low;
+      for (int user = 9; user <= 33; user++) begin
+        middle = random_bytes(user - 9, rng.chance(50));
+        low = byte_t'(rng.range(0, 254));
+        add_pair(runs, {middle, low + 8'd1, 8'hc0, random_bytes(7, 0)}, {middle, low, 8'h40, random_bytes(7, 0)}, 1, 1);
+        extra = random_bytes(1 + (user % 9), 0);
+        add_pair(runs, {middle, low + 8'd1, random_bytes(8, 0)}, {middle, low, extra, random_bytes(8, 0)}, 1, 1);
+      end
+    endfunction
+
+    // The first key's user part is a proper prefix of the second's. Its
+    // trailer starts above the byte that follows in the second key, so the
+    // raw order is the other way round. The lengths include 16 against 30
+    // and 25 against 40.
+    function void prefix_pairs(ref run_input runs[$]);
+      int users[$];
+      int extras[$];
+      bytes_t middle;
+      bytes_t extra;
+      users = '{8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 40, 100, 8, 17};
+      extras = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 15, 16, 17, 1, 7, 8, 9, 2, 3, 5, 14, 15};
+      foreach (users[i]) begin
+        middle = random_bytes(users[i] - 8, rng.chance(50));
+        extra = random_bytes(extras[i], 0);
+        extra[0] = byte_t'(rng.range(0, 127));
+        add_pair(runs, {middle, 8'(extra[0] + 1 + rng.range(0, 126)), random_bytes(7, 0)}, {middle, extra, random_bytes(8, 0)}, -1, 1);
+      end
+    endfunction
+
+    // Ties across many ways at once: one key in every way, one user part
+    // with a few trailers, and user parts that are prefixes of one stem,
+    // each with its own trailer
+    function void wide_groups(ref run_input runs[$]);
+      int lengths[$];
+      bytes_t keys[$];
+      bytes_t trailers[$];
+      bytes_t stem;
+      int picked[$];
+      int ways;
+      ways = runs.size();
+      lengths = '{16, 20, 24, 31, 100};
+      foreach (lengths[i]) begin
+        stem = random_bytes(lengths[i] - 8, 0);
+        pick_ways(ways, ways, picked);
+        keys.delete();
+        foreach (picked[w])
+          keys.push_back({group_prefix(), stem});
+        add_group(runs, keys, picked);
+      end
+      repeat (6) begin
+        stem = random_bytes(rng.range(0, 30), 1);
+        trailers.delete();
+        repeat (4)
+          trailers.push_back(random_bytes(8, 1));
+        pick_ways(ways, rng.range(3, ways), picked);
+        keys.delete();
+        foreach (picked[w])
+          keys.push_back({group_prefix(), stem, trailers[rng.range(0, 3)]});
+        add_group(runs, keys, picked);
+      end
+      repeat (6) begin
+        stem = random_bytes(40, 1);
+        pick_ways(ways, rng.range(3, ways), picked);
+        keys.delete();
+        foreach (picked[w])
+          keys.push_back({group_prefix(), head(stem, rng.range(0, 40)), random_bytes(8, 0)});
+        add_group(runs, keys, picked);
+      end
+    endfunction
+
+    // Keys of 9 to 15 bytes tied on the prefix with keys of 16 bytes or more
+    // whose user part is at least as long, and with each other. They compare
+    // raw in both modes. Cutting a trailer off the short key would reverse
+    // every pair but the first.
+    function void short_pairs(ref run_input runs[$]);
+      bytes_t long_tail;
+      bytes_t short_tail;
+      bytes_t other_tail;
+      int position;
+      byte_t low;
+      for (int length = 9; length <= 15; length++) begin
+        long_tail = random_bytes(length + rng.range(0, 8), 0);
+        add_pair(runs, head(long_tail, length - 8), long_tail, -1, -1);
+
+        position = rng.range(0, length - 9);
+        low = byte_t'(rng.range(0, 254));
+        long_tail[position] = low;
+        short_tail = head(long_tail, length - 8);
+        short_tail[position] = low + 8'd1;
+        add_pair(runs, short_tail, long_tail, 1, 1);
+
+        short_tail = random_bytes(length - 8, 0);
+        low = byte_t'(rng.range(0, 254));
+        short_tail[length - 9] = low + 8'd1;
+        other_tail = head(short_tail, length - 9);
+        other_tail.push_back(low);
+        add_pair(runs, short_tail, other_tail, 1, 1);
+        if (length < 15) begin
+          other_tail = {other_tail, random_bytes(rng.range(1, 15 - length), 0)};
+          add_pair(runs, short_tail, other_tail, 1, 1);
+        end
+      end
+    endfunction
+
     // Keys that begin with eight 0xFF bytes, in runs that end at different
     // times, some of them absent
     function void ones_runs(int ways, ref run_input runs[$]);
diff -ruN pristine/tb/neuse_mrg_tb.sv edited/tb/neuse_mrg_tb.sv
--- pristine/tb/neuse_mrg_tb.sv	2026-12-23 23:46:46.934527510 +0000
+++ edited/tb/neuse_mrg_tb.sv	2026-12-23 23:46:46.938434242 +0000
@@ -58,8 +58,10 @@
 
   // SETTINGS
   string test_name;
+  string test_list[$];
   int seed;
   real period_ns;
+  bit eco;                                 // CORE_CTRL bit 0 selects internal keys
 
   prng traffic;                            // read responses
   prng pacing;                             // ARREADY and TREADY
@@ -249,6 +251,7 @@
     int outstanding;
     bit optional;                          // a start cut by a reset
     bit confirmed;
+    bit [3:0] internal_keys;               // CORE_CTRL bit 0 of each core at the start
   endclass
 
   job_plan jobs[$];                        // started or pending, oldest first
@@ -301,6 +304,7 @@
     for (int c = 0; c < 4; c++) begin
       plan.outputs[c] = new($sformatf("core %0d", c));
       plan.models[c] = new();
+      plan.models[c].internal_key = plan.internal_keys[c];
       core_runs = {};
       for (int w = 0; w < WAYS; w++)
         core_runs.push_back(plan.runs[c * WAYS + w]);
@@ -320,6 +324,7 @@
     c = run / WAYS;
     plan.optional_run[run] = 1;
     without = new();
+    without.internal_key = plan.internal_keys[c];
     for (int w = 0; w < WAYS; w++)
       core_runs.push_back((c * WAYS + w == run) ? workload.empty_run() : plan.runs[c * WAYS + w]);
     without.merge(core_runs);
@@ -790,6 +795,11 @@
       runs = {runs, core_runs};
     end
     plan = listed_plan(runs);
+    if (eco) begin
+      write_modes(4'b1111);
+      expect_modes(4'b1111, "before the workload");
+      use_modes(plan, 4'b1111);
+    end
     expected_total_records = 0;
     for (int c = 0; c < 4; c++)
       expected_total_records += plan.models[c].records;
@@ -1420,6 +1430,229 @@
     check_after_jobs(plan, 7'b0000100);
   endtask
 
+  // INTERNAL KEYS
+  // Bit c of a mode vector is core c's CORE_CTRL bit 0
+  task automatic write_modes(logic [3:0] modes);
+    for (int c = 0; c < 4; c++)
+      ring.write(c + 1, CORE_CTRL, 128'(modes[c]));
+  endtask
+
+  task automatic expect_modes(logic [3:0] modes, string when);
+    logic [127:0] value;
+    for (int c = 0; c < 4; c++) begin
+      ring.read(c + 1, CORE_CTRL, value);
+      check(value == 128'(modes[c]), $sformatf("core %0d CORE_CTRL %s reads %0x, expected %0d", c, when, value, modes[c]));
+    end
+  endtask
+
+  function automatic void use_modes(job_plan plan, logic [3:0] modes);
+    plan.internal_keys = modes;
+    expect_outputs(plan);
+  endfunction
+
+  // Trailer pairs on two ways of each core, which go the other way round
+  // in the two modes
+  function automatic job_plan mode_plan(logic [3:0] modes);
+    run_input runs[$];
+    run_input pairs[$];
+    int picked[$];
+    int users[$];
+    job_plan plan;
+    users = '{8, 20, 33};
+    for (int c = 0; c < 4; c++) begin
+      workload.new_groups(2, pairs);
+      workload.trailer_pairs(users, pairs);
+      workload.close_groups(pairs);
+      workload.pick_ways(WAYS, 2, picked);
+      for (int w = 0; w < WAYS; w++)
+        runs.push_back(workload.empty_run());
+      foreach (picked[i])
+        runs[c * WAYS + picked[i]] = pairs[i];
+    end
+    plan = new_plan(runs);
+    use_modes(plan, modes);
+    return plan;
+  endfunction
+
+  task automatic require_eco();
+    if (!eco)
+      fail({test_name, " tests the internal-key revision and needs +eco"});
+  endtask
+
+  // MODE STEPS
+  // The test is a list of steps, so that each access and job appears once in the bench
+  typedef enum {STEP_WRITE, STEP_WRITE_WORD, STEP_READ, STEP_JOB, STEP_WRITE_IN_RESET, STEP_JOB_BEHIND_WRITES,
+                STEP_JOB_PENDING, STEP_MID_JOB_WRITE, STEP_MID_JOB_CORE_RESET, STEP_MID_JOB_RING_RESET,
+                STEP_MID_JOB_BOTH_RESETS} step_kind;
+
+  class mode_step;
+    step_kind kind;
+    bit [3:0] modes;                       // read back, or modes of the job
+    bit [3:0] written;                     // modes written during the step
+    int core;
+    logic [127:0] data;                    // a whole CORE_CTRL word
+    string label;
+  endclass
+
+  mode_step steps[$];
+
+  function automatic void add_step(step_kind kind, bit [3:0] modes, bit [3:0] written, string label);
+    mode_step step;
+    step = new();
+    step.kind = kind;
+    step.modes = modes;
+    step.written = written;
+    step.label = label;
+    steps.push_back(step);
+  endfunction
+
+  function automatic void add_word(int core, logic [127:0] data);
+    add_step(STEP_WRITE_WORD, '0, '0, "");
+    steps[$].core = core;
+    steps[$].data = data;
+  endfunction
+
+  // Each core's bit: read-back, set and cleared between jobs, written right
+  // before a START, while a start is pending, in mid-job, and through each
+  // reset. The partition bench runs a job after each reset; here the bits
+  // are read back, to keep the run short.
+  task automatic test_internal_keys();
+    job_plan plan;
+    job_plan running;
+    logic [143:0] frames[$];
+    mode_step step;
+
+    require_eco();
+    settings(96, 0, 1, 0, 100, 100);
+    steps.delete();
+    add_step(STEP_READ, 4'b0000, '0, "after reset");
+    add_step(STEP_WRITE, '0, 4'b0101, "");
+    add_step(STEP_READ, 4'b0101, '0, "after a write");
+    add_word(3, '1);
+    add_word(0, ~128'h1);
+    add_step(STEP_READ, 4'b1100, '0, "after writes of all ones and of all ones but bit 0");
+
+    // Written right before a START, then set and cleared between jobs
+    add_step(STEP_JOB_BEHIND_WRITES, 4'b1010, 4'b1010, "modes written with no gap before START");
+
+    // While a start is pending, and in mid-job
+    add_step(STEP_JOB_PENDING, 4'b1010, 4'b0101, "modes written while a start is pending");
+    add_step(STEP_MID_JOB_WRITE, 4'b0101, 4'b1010, "modes written in mid-job");
+    add_step(STEP_READ, 4'b1010, '0, "written in mid-job");
+    add_step(STEP_JOB, 4'b1010, '0, "after the write in mid-job");
+
+    // rst_n alone keeps every bit, and writes while it is low are taken
+    add_step(STEP_MID_JOB_CORE_RESET, 4'b1010, '0, "rst_n in mid-job");
+    add_step(STEP_READ, 4'b1010, '0, "after rst_n");
+    add_step(STEP_WRITE_IN_RESET, '0, 4'b1001, "");
+    add_step(STEP_READ, 4'b1001, '0, "written while rst_n was low");
+    add_step(STEP_JOB, 4'b1001, '0, "after writes while rst_n was low");
+
+    // ring_rst_n alone clears every bit, and the job runs on in its modes
+    add_step(STEP_MID_JOB_RING_RESET, 4'b1001, '0, "ring_rst_n in mid-job");
+    add_step(STEP_READ, 4'b0000, '0, "after ring_rst_n");
+
+    // Both resets clear every bit and abandon the job
+    add_step(STEP_WRITE, '0, 4'b1111, "");
+    add_step(STEP_MID_JOB_BOTH_RESETS, 4'b1111, '0, "both resets in mid-job");
+    add_step(STEP_READ, 4'b0000, '0, "after both resets");
+
+    foreach (steps[i]) begin
+      step = steps[i];
+      case (step.kind)
+        STEP_WRITE:
+          write_modes(step.written);
+        STEP_WRITE_WORD:
+          ring.write(step.core + 1, CORE_CTRL, step.data);
+        STEP_READ:
+          expect_modes(step.modes, step.label);
+        STEP_WRITE_IN_RESET: begin
+          fork
+            core_reset(RESET_MIN_NS * 15);
+            begin
+              #(10.0);
+              write_modes(step.written);
+            end
+          join
+          abandon_jobs();
+        end
+        default: begin
+          plan = mode_plan(step.modes);
+          note($sformatf("job: %s, modes %b", step.label, step.modes));
+
+          // Descriptor frames go out with no gap, to keep the run short
+          write_descriptors_batch(plan);
+          jobs.push_back(plan);
+          if (step.kind == STEP_JOB_BEHIND_WRITES) begin
+            frames.delete();
+            for (int c = 0; c < 4; c++)
+              frames.push_back(make_frame(1'b1, c + 1, CORE_CTRL, 128'(step.written[c]), 3'b0));
+            frames.push_back(make_frame(1'b1, 0, TOP_CTRL, 128'h1, 3'b0));
+            ring.returned.delete();
+            ring.send_frames(frames);
+            ring.wait_cycles(12);
+            check(ring.returned.size() == 5, $sformatf("%0d of 5 frames came back", ring.returned.size()));
+            ring.returned.delete();
+          end else begin
+            write_start();
+          end
+
+          // The stream is held from the job's first beat, so that it cannot end before the event
+          if (step.kind != STEP_JOB && step.kind != STEP_JOB_BEHIND_WRITES) begin
+            running = plan;
+            while (!running.confirmed)
+              @(posedge clk);
+            tready_percent = 0;
+            case (step.kind)
+              STEP_JOB_PENDING: begin
+                plan = mode_plan(step.written);
+                note($sformatf("job: %s, the pending job, modes %b", step.label, step.written));
+                write_descriptors_batch(plan);
+                jobs.push_back(plan);
+                write_start();
+              end
+              STEP_MID_JOB_CORE_RESET:
+                core_reset(RESET_MIN_NS);
+              STEP_MID_JOB_RING_RESET:
+                ring_reset(RESET_MIN_NS);
+              STEP_MID_JOB_BOTH_RESETS:
+                both_resets(RESET_MIN_NS);
+              default: ;
+            endcase
+            if (step.kind == STEP_JOB_PENDING || step.kind == STEP_MID_JOB_WRITE) begin
+              write_modes(step.written);
+              repeat (8)
+                @(posedge clk);
+              check(jobs.size() > 0 && jobs[0] == running, "the running job ended before the writes were in");
+            end
+            repeat (4)
+              @(posedge ring_clk);
+            ring.returned.delete();
+            tready_percent = 100;
+          end
+
+          // The stream checks give the order, so the status registers are left to the other tests
+          if (step.kind == STEP_MID_JOB_CORE_RESET || step.kind == STEP_MID_JOB_BOTH_RESETS)
+            abandon_jobs();
+          else
+            wait_jobs(80000);
+        end
+      endcase
+    end
+  endtask
+
+  // A run may name several tests, separated by commas
+  function automatic void split_tests(string names, ref string list[$]);
+    int start;
+    list.delete();
+    start = 0;
+    for (int i = 0; i <= names.len(); i++)
+      if (i == names.len() || names[i] == ",") begin
+        list.push_back(names.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
   // Back-to-back bursts for one core, then responses reordered and
   // interleaved across IDs for all four
   task automatic test_fill_bursts();
@@ -1453,8 +1686,10 @@
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "random_merge";
+    split_tests(test_name, test_list);
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    eco = $test$plusargs("eco");
     traffic = new(longint'(seed) * 8 + 1);
     pacing = new(longint'(seed) * 8 + 2);
     choices = new(longint'(seed) * 8 + 3);
@@ -1496,7 +1731,7 @@
     total_records = 0;
     expected_total_records = 0;
     settings(96, 0, 1, 0, 100, 100);
-    $display("neuse_mrg_tb test %s seed %0d WAYS %0d period %0.3f ns", test_name, seed, WAYS, period_ns);
+    $display("neuse_mrg_tb test %s seed %0d WAYS %0d period %0.3f ns%s", test_name, seed, WAYS, period_ns, eco ? " eco" : "");
 
     #(RESET_MIN_NS + 3.1);
     rst_n = 1'b1;
@@ -1504,22 +1739,25 @@
     repeat (4)
       @(posedge ring_clk);
 
-    case (test_name)
-      "workload":      test_workload();
-      "random_merge":  test_random_merge();
-      "run_errors":    test_run_errors();
-      "back_to_back":  test_back_to_back();
-      "core_reset":    test_core_reset();
-      "start_sweep":   test_start_sweep();
-      "ring_reset":    test_ring_reset();
-      "both_resets":   test_both_resets();
-      "ties_long":     test_ties_long();
-      "fill_bursts":   test_fill_bursts();
-      "late_beats":    test_late_beats();
-      "unwritten_runs": test_unwritten_runs();
-      "run_map":       test_run_map();
-      default:         fail({"unknown test ", test_name});
-    endcase
+    foreach (test_list[t]) begin
+      case (test_list[t])
+        "workload":      test_workload();
+        "random_merge":  test_random_merge();
+        "run_errors":    test_run_errors();
+        "back_to_back":  test_back_to_back();
+        "core_reset":    test_core_reset();
+        "start_sweep":   test_start_sweep();
+        "ring_reset":    test_ring_reset();
+        "both_resets":   test_both_resets();
+        "ties_long":     test_ties_long();
+        "fill_bursts":   test_fill_bursts();
+        "late_beats":    test_late_beats();
+        "unwritten_runs": test_unwritten_runs();
+        "run_map":       test_run_map();
+        "internal_keys": test_internal_keys();
+        default:         fail({"unknown test ", test_list[t]});
+      endcase
+    end
     finish_bench();
   end
 
