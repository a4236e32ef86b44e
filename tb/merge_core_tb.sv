module merge_core_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import neuse_pkg::*;
  import merge_model_pkg::*;
  import merge_stimulus_pkg::*;
  import bench_pkg::*;

  // PORTS
  logic                clk;
  logic                rst_n;
  logic                ring_clk;
  logic                ring_rst_n;
  logic                ring_in_valid;
  logic [7:0]          ring_in_data;
  logic                ring_out_valid;
  logic [7:0]          ring_out_data;
  logic                scan_en;
  logic [8:0]          scan_in;
  logic [8:0]          scan_out;
  logic                fill_valid;
  logic                fill_ready;
  logic [WAY_BITS-1:0] fill_way;
  logic [255:0]        fill_data;
  logic                fill_error;
  logic                fill_final;
  logic [5:0]          fill_bytes;
  logic                refill_valid;
  logic                refill_ready;
  logic [WAY_BITS-1:0] refill_way;
  logic                out_valid;
  logic                out_ready;
  logic [255:0]        out_data;
  logic [31:0]         out_keep;
  logic                out_last;
  logic                job_start;
  logic [WAYS-1:0]     job_ways;
  logic                job_done;

  merge_core dut (.*);

  ring_agent ring (
    .ring_clk(ring_clk),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // SETTINGS
  string test_name;
  int seed;
  real period_ns;
  bit eco;                                 // CORE_CTRL bit 0 selects internal keys

  prng traffic;                            // fill server
  prng pacing;                             // out_ready
  prng choices;                            // test sequences
  prng workload_rng;
  generator workload;

  int latency;
  bit in_order;
  bit interleave;
  int fill_gap_percent;
  int refill_ready_percent;
  int out_ready_percent;
  bit beat_past_end;                       // one more beat after each final beat
  bit okay_after_error;                    // beats after a way's error beat come back OKAY
  int beat_wait[int];                      // cycles after the way's last beat, by way * 4096 + beat

  // CLOCKS
  longint cycle;
  realtime last_clk_edge;
  realtime last_ring_edge;

  initial begin
    int high_ps;
    int low_ps;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.851;
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    #(0.1);
    forever begin
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
      #(low_ps * 1ps);
    end
  end

  // The ring clock starts at an offset drawn from the seed
  initial begin
    int offset_ps;
    ring_clk = 1'b0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    offset_ps = 1000 + (seed * 7919) % 4000;
    #(offset_ps * 1ps);
    forever begin
      ring_clk = 1'b1;
      #5;
      ring_clk = 1'b0;
      #5;
    end
  end

  always @(posedge clk or negedge clk)
    last_clk_edge = $realtime;

  always @(posedge ring_clk or negedge ring_clk)
    last_ring_edge = $realtime;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Reset pins move at least 20 ps away from either clock's edges, so that
  // the edge counts below are exact
  task automatic away_from_edges();
    realtime clock_half;
    clock_half = period_ns / 2.0;
    while ($realtime - last_clk_edge < 0.02 || $realtime - last_clk_edge > clock_half - 0.03 ||
           $realtime - last_ring_edge < 0.02 || $realtime - last_ring_edge > 4.97)
      #(0.007);
  endtask

  // RESET WINDOWS
  // From the fourth edge after a pin falls to the third edge after it rises,
  // no transfer may be offered.
  int clk_low_edges;
  int clk_high_edges;
  int ring_low_edges;
  int ring_high_edges;
  bit clk_reset_seen;
  bit ring_reset_seen;

  wire core_in_service = clk_reset_seen && rst_n === 1'b1 && clk_high_edges >= 3;
  wire ring_in_service = ring_reset_seen && ring_rst_n === 1'b1 && ring_high_edges >= 3;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (clk_low_edges >= 4)
        check(fill_ready === 1'b0 && out_valid === 1'b0 && refill_valid === 1'b0,
              $sformatf("transfer offered in reset: fill_ready %b out_valid %b refill_valid %b", fill_ready, out_valid, refill_valid));
      clk_low_edges++;
      clk_high_edges = 0;
      if (clk_low_edges >= 3)
        clk_reset_seen = 1;
    end else begin
      if (clk_reset_seen && clk_high_edges < 3)
        check(fill_ready === 1'b0 && out_valid === 1'b0 && refill_valid === 1'b0,
              $sformatf("transfer offered %0d edges after reset: fill_ready %b out_valid %b refill_valid %b", clk_high_edges + 1, fill_ready, out_valid, refill_valid));
      clk_low_edges = 0;
      if (clk_high_edges < 1000)
        clk_high_edges++;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      if (ring_low_edges >= 4)
        check(ring_out_valid === 1'b0, "ring byte left the core in ring reset");
      ring_low_edges++;
      ring_high_edges = 0;
      if (ring_low_edges >= 3)
        ring_reset_seen = 1;
    end else begin
      if (ring_reset_seen && ring_high_edges < 3)
        check(ring_out_valid === 1'b0, "ring byte left the core before ring reset ended");
      ring_low_edges = 0;
      if (ring_high_edges < 1000)
        ring_high_edges++;
    end
  end

  // Controls must be known once the level is out of reset
  always @(posedge clk) begin
    if (core_in_service) begin
      if ($isunknown({fill_ready, out_valid, refill_valid, job_done}))
        fail("unknown control output on clk");
      else if (out_valid && $isunknown({out_keep, out_last}))
        fail("unknown out_keep or out_last");
      else if (refill_valid && $isunknown(refill_way))
        fail("unknown refill_way");
    end
    if (ring_in_service && $isunknown(ring_out_valid))
      fail("unknown ring_out_valid");
  end

  task automatic core_reset(realtime low_ns);
    away_from_edges();
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(realtime low_ns);
    away_from_edges();
    ring_rst_n = 1'b0;
    #(low_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_resets(realtime low_ns);
    away_from_edges();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  localparam realtime RESET_MIN_NS = 80.0;

  // JOB STATE
  run_input runs[$];
  merge_model model = new();
  output_checker scoreboard = new("core");
  bit job_active;
  bit last_taken;
  bit done_seen;
  bit output_failed;
  longint job_start_cycle;
  longint last_beat_cycle;
  int beats_taken;
  int fetched[WAYS];
  longint final_cycle[WAYS];
  longint error_cycle[WAYS];
  int requests[WAYS];

  // Throughput between a quarter and three quarters of the records
  int records_done;
  longint window_start_cycle;
  longint window_end_cycle;
  int window_start_records;
  int window_end_records;

  // FILL SERVER
  // Each refill request becomes one burst of up to eight beats that is due
  // a latency after the request. Bursts of one way keep request order.
  class burst;
    int way;
    int offset;
    int beats;
    int sent;
    longint due;
  endclass

  burst bursts[$];
  longint way_beat_cycle[WAYS];
  bit beat_in_reset;
  longint request_since;
  bit request_held;
  logic [WAY_BITS-1:0] request_way;
  burst current;
  burst presented;
  int presented_beat;

  task automatic offer_beat(burst source);
    run_input run;
    int offset;
    logic [255:0] data;
    bit error;
    bit past_end;
    run = runs[source.way];
    offset = source.offset + 32 * source.sent;
    for (int i = 0; i < 32; i++)
      data[8 * i +: 8] = (offset + i < run.data.size()) ? run.data[offset + i] : traffic.value();
    error = 0;
    past_end = offset >= run.length;
    if (run.error_beat >= 0 && offset / 32 >= run.error_beat)
      error = (offset / 32 == run.error_beat) || (!okay_after_error && traffic.chance(50));
    if (error)
      for (int i = 0; i < 32; i++)
        data[8 * i +: 8] = traffic.value();
    presented = source;
    presented_beat = source.sent;
    fill_valid <= 1'b1;
    fill_way <= WAY_BITS'(source.way);
    fill_data <= data;
    fill_error <= error;
    fill_final <= !past_end && offset + 32 >= run.length;
    fill_bytes <= (!past_end && offset + 32 >= run.length) ? 6'(run.length - offset) : 6'd32;
  endtask

  function automatic bit beat_due(burst source);
    int index;
    index = source.way * 4096 + (source.offset + 32 * source.sent) / 32;
    return !beat_wait.exists(index) || cycle >= way_beat_cycle[source.way] + beat_wait[index];
  endfunction

  function automatic burst pick_burst();
    burst eligible[$];
    bit way_seen[WAYS];
    for (int w = 0; w < WAYS; w++)
      way_seen[w] = 0;
    if (in_order)
      return (bursts.size() > 0 && bursts[0].due <= cycle) ? bursts[0] : null;
    if (!interleave && current != null && current.sent < current.beats)
      return current;
    foreach (bursts[i]) begin
      if (!way_seen[bursts[i].way] && bursts[i].due <= cycle)
        eligible.push_back(bursts[i]);
      way_seen[bursts[i].way] = 1;
    end
    if (eligible.size() == 0)
      return null;
    current = eligible[traffic.range(0, eligible.size() - 1)];
    return current;
  endfunction

  always @(posedge clk) begin
    burst next;
    burst request;
    int way;

    if (rst_n !== 1'b1) begin
      bursts.delete();
      current = null;
      presented = null;
      fill_valid <= beat_in_reset;
      refill_ready <= 1'b0;
    end else begin
      // Beat taken
      if (fill_valid && fill_ready === 1'b1 && presented != null) begin
        if (fill_final) begin
          if (final_cycle[presented.way] < 0)
            final_cycle[presented.way] = cycle;
        end
        if (fill_error && error_cycle[presented.way] < 0)
          error_cycle[presented.way] = cycle;
        way_beat_cycle[presented.way] = cycle;
        presented.sent++;
        if (presented.sent == presented.beats)
          foreach (bursts[i])
            if (bursts[i] == presented) begin
              bursts.delete(i);
              break;
            end

        // Bytes past the run's end, which the core must discard
        if (fill_final && beat_past_end) begin
          request = new();
          request.way = presented.way;
          request.offset = (runs[presented.way].length + 31) / 32 * 32;
          request.beats = 1;
          request.due = cycle;
          bursts.push_back(request);
        end
        presented = null;
        fill_valid <= 1'b0;
      end

      // Request taken. Only a request first offered in the cycle after the
      // final beat may follow it, since it was decided in the beat's cycle.
      if (refill_valid === 1'b1 && !(request_held && refill_way === request_way))
        request_since = cycle;
      if (refill_valid === 1'b1 && refill_ready) begin
        way = refill_way;
        if (!job_active || done_seen)
          fail($sformatf("refill request for way %0d outside a job", way));
        else if (way >= runs.size() || !runs[way].present)
          fail($sformatf("refill request for way %0d, which is not live", way));
        else begin
          requests[way]++;
          if (final_cycle[way] >= 0 && request_since > final_cycle[way] + 1)
            fail($sformatf("way %0d asked for a refill after its final beat", way));
          if (fetched[way] < runs[way].length) begin
            request = new();
            request.way = way;
            request.offset = fetched[way];
            request.beats = (runs[way].length - fetched[way] >= 256) ? 8 : (runs[way].length - fetched[way] + 31) / 32;
            request.due = cycle + latency;
            bursts.push_back(request);
            fetched[way] += 256;
          end
        end
      end
      refill_ready <= traffic.chance(refill_ready_percent);

      request_held = refill_valid === 1'b1 && !refill_ready;
      request_way = refill_way;

      // Next beat; a presented beat stays until taken
      if (presented == null) begin
        next = pick_burst();
        if (next != null && !traffic.chance(fill_gap_percent) && beat_due(next))
          offer_beat(next);
        else
          fill_valid <= 1'b0;
      end
    end
  end

  // OUTPUT CHECKS
  function automatic void take_beat();
    bit matched;
    int count;
    if (!job_active || last_taken) begin
      fail("output beat outside a job");
      return;
    end
    if (!out_last) begin
      check(out_keep == '1, $sformatf("beat %0d is not the last but out_keep is %08x", beats_taken, out_keep));
    end else if (out_keep == '0) begin
      check(beats_taken == 0 && scoreboard.expects_empty(), "null beat from a core with records to send");
    end else begin
      count = $countones(out_keep);
      check(out_keep == 32'((64'd1 << count) - 1), $sformatf("last beat has out_keep %08x", out_keep));
    end

    for (int i = 0; i < 32; i++) begin
      if (out_keep[i] && !output_failed) begin
        if ($isunknown(out_data[8 * i +: 8]) || !scoreboard.push(out_data[8 * i +: 8])) begin
          output_failed = 1;
          fail({"output differs from the model: ", scoreboard.describe()});
        end
      end
    end

    while (records_done < model.record_ends.size() && model.record_ends[records_done] <= scoreboard.position)
      records_done++;
    if (window_start_cycle < 0 && records_done >= model.records / 4) begin
      window_start_cycle = cycle;
      window_start_records = records_done;
    end
    if (window_end_cycle < 0 && records_done >= (3 * model.records) / 4) begin
      window_end_cycle = cycle;
      window_end_records = records_done;
    end

    beats_taken++;
    if (out_last) begin
      last_taken = 1;
      last_beat_cycle = cycle;
      if (!output_failed && scoreboard.complete() < 0) begin
        output_failed = 1;
        fail({"output ended early: ", scoreboard.describe()});
      end
    end
  endfunction

  always @(posedge clk) begin
    if (core_in_service) begin
      if (out_valid === 1'b1 && out_ready)
        take_beat();
      if (job_done === 1'b1) begin
        if (!job_active || done_seen)
          fail("job_done without a running job");
        else if (!last_taken)
          fail("job_done before the last beat was taken");
        done_seen = 1;
      end
    end
    out_ready <= pacing.chance(out_ready_percent);
  end

  // JOBS
  function automatic logic [WAYS-1:0] live_ways();
    logic [WAYS-1:0] mask;
    mask = '0;
    foreach (runs[w])
      mask[w] = runs[w].present;
    return mask;
  endfunction

  task automatic begin_job(run_input job_runs[$], bit internal_key);
    runs = job_runs;
    model.internal_key = internal_key;
    model.merge(runs);
    scoreboard.clear();
    scoreboard.add(model);
    for (int w = 0; w < WAYS; w++) begin
      fetched[w] = 0;
      final_cycle[w] = -1;
      requests[w] = 0;
      error_cycle[w] = -1;
    end
    last_taken = 0;
    done_seen = 0;
    output_failed = 0;
    beats_taken = 0;
    records_done = 0;
    window_start_cycle = -1;
    window_end_cycle = -1;
    @(negedge clk);
    job_start = 1'b1;
    job_ways = live_ways();
    job_active = 1;
    job_start_cycle = cycle;
    @(negedge clk);
    job_start = 1'b0;
    job_ways = WAYS'(choices.next());
  endtask

  task automatic wait_done(longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (!done_seen && cycle < deadline)
      @(posedge clk);
    if (!done_seen)
      fail($sformatf("job did not finish in %0d cycles: %0d beats taken, %s, %0d bursts due, fill beat %s, fill_ready %b, out_valid %b",
                     limit, beats_taken, last_taken ? "last beat taken" : "last beat not taken", bursts.size(),
                     presented == null ? "none" : $sformatf("for way %0d", presented.way), fill_ready, out_valid));
  endtask

  // Long ties take many cycles a record, so the limit grows with the job
  task automatic wait_job(longint limit);
    longint deadline;
    wait_done(limit + 300 * model.records);
    job_active = 0;

    // Beats still due for ended ways are taken and dropped
    deadline = cycle + 4000;
    while ((bursts.size() > 0 || presented != null) && cycle < deadline)
      @(posedge clk);
    check(bursts.size() == 0 && presented == null, "fill beats not taken after the job");
  endtask

  task automatic check_status();
    logic [127:0] status;
    logic [127:0] records;
    int match;
    ring.wait_cycles(10);
    match = scoreboard.complete();
    if (match < 0)
      match = 0;
    ring.read(0, CORE_STATUS, status);
    check(status[WAYS-1:0] == scoreboard.expected_errors[match][WAYS-1:0],
          $sformatf("CORE_STATUS error bits %04x, expected %04x", status[WAYS-1:0], scoreboard.expected_errors[match][WAYS-1:0]));
    check(status[16] == 1'b0 && status[17] == 1'b1 && status[127:18] == '0,
          $sformatf("CORE_STATUS after the job is %0x", status));
    ring.read(0, CORE_RECORDS, records);
    check(records == 128'(scoreboard.expected_records[match]),
          $sformatf("CORE_RECORDS %0d, expected %0d", records, scoreboard.expected_records[match]));
  endtask

  task automatic run_job(run_input job_runs[$], bit internal_key, longint limit);
    begin_job(job_runs, internal_key);
    wait_job(limit);
    check_status();
  endtask

  // Mid-job status: busy once the start has crossed, unless the job ended
  task automatic check_busy();
    logic [127:0] status;
    longint frame_start;
    frame_start = cycle;
    ring.read(0, CORE_STATUS, status);
    if (!last_taken && frame_start > job_start_cycle + 120)
      check(status[16] == 1'b1 && status[17] == 1'b0, $sformatf("CORE_STATUS during a job is %0x", status));

    // A run's error bit is set only as that run ends with an error
    check((status[WAYS-1:0] & ~scoreboard.expected_errors[0][WAYS-1:0]) == '0,
          $sformatf("CORE_STATUS during a job has error bits %04x, of which only %04x may be set",
                    status[WAYS-1:0], scoreboard.expected_errors[0][WAYS-1:0]));
  endtask

  // Drops the bench's side of a job cut by rst_n
  task automatic abandon_job();
    job_active = 0;
    done_seen = 0;
    last_taken = 0;
    scoreboard.clear();
  endtask

  function automatic void settings(int new_latency, bit new_in_order, bit new_interleave, int gaps, int refill_percent, int out_percent);
    latency = new_latency;
    in_order = new_in_order;
    interleave = new_interleave;
    fill_gap_percent = gaps;
    refill_ready_percent = refill_percent;
    out_ready_percent = out_percent;
    beat_past_end = 0;
    okay_after_error = 0;
    beat_wait.delete();
  endfunction

  function automatic void random_job(ref run_input job_runs[$], input shape s, input int absent_percent, input int damage_percent);
    job_runs.delete();
    for (int w = 0; w < WAYS; w++) begin
      if (workload_rng.chance(absent_percent)) begin
        job_runs.push_back(workload.empty_run());
      end else begin
        job_runs.push_back(workload.random_run(s));
        if (workload_rng.chance(damage_percent))
          workload.damage(job_runs[w]);
      end
    end
  endfunction

  task automatic check_idle_status();
    logic [127:0] status;
    logic [127:0] records;
    ring.wait_cycles(10);
    ring.read(0, CORE_STATUS, status);
    check(status == '0, $sformatf("CORE_STATUS after rst_n is %0x", status));
    ring.read(0, CORE_RECORDS, records);
    check(records == '0, $sformatf("CORE_RECORDS after rst_n is %0d", records));
  endtask

  // Every record after the first starts at byte 22 of a beat, so the last key byte of its prefix
  // lies in the next beat. Keys share their first seven bytes and interleave across the ways at
  // byte 7, so a prefix taken before that beat is written breaks the order.
  function automatic void beat_edge_runs(int records, ref run_input job_runs[$]);
    bytes_t stem;
    bytes_t key;
    stem = workload.random_bytes(7, 0);
    stem[0] = 8'h80;
    job_runs.delete();
    for (int w = 0; w < WAYS; w++) begin
      job_runs.push_back(workload.empty_run());
      key = {8'h01, 8'(w), workload.random_bytes(6, 0)};
      workload.append_record(job_runs[w], key, 22 - 3 - key.size());
      for (int i = 0; i < records; i++) begin
        key = {stem, 8'(i * WAYS + w), workload.random_bytes(8, 0)};
        workload.append_record(job_runs[w], key, 32 - 3 - key.size());
      end
      workload.close_run(job_runs[w]);
    end
  endfunction

  // Odd ways absent and every even way's first key with a prefix of eight zero bytes. Right after
  // reset an absent way's head also shows a zero prefix, which must not count as a tie.
  function automatic void zero_prefix_runs(ref run_input job_runs[$]);
    job_runs.delete();
    for (int w = 0; w < WAYS; w++) begin
      if (w % 2 == 1)
        job_runs.push_back(workload.empty_run());
      else
        job_runs.push_back(zero_prefix_run());
    end
  endfunction

  // Blocks of ways alternate between live zero prefixes and runs whose first record has a key
  // length of 0. Such a run ends at once with a zero prefix of its own, and the block's ended entry
  // climbs to the node where it meets a live zero prefix, which must not count as a tie.
  function automatic void zero_prefix_blocks(int block, ref run_input job_runs[$]);
    job_runs.delete();
    for (int w = 0; w < WAYS; w++) begin
      job_runs.push_back(zero_prefix_run());
      if ((w / block) % 2 == 1)
        job_runs[w].data[0] = 8'h00;
    end
  endfunction

  function automatic run_input zero_prefix_run();
    run_input run;
    bytes_t key;
    shape s;
    s = new();
    s.records_max = 12;
    s.ones_percent = 0;
    workload.keys.delete();
    key = {8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    key = {key, workload.random_bytes(workload_rng.range(0, 6), 0)};
    workload.keys.push_back(key);
    repeat (workload_rng.range(1, 12)) begin
      key = workload.make_key(s);
      key[0] = key[0] | 8'h01;
      workload.keys.push_back(key);
    end
    workload.sort_keys();
    run = workload.empty_run();
    foreach (workload.keys[i])
      workload.append_record(run, workload.keys[i], workload_rng.range(0, 20));
    workload.close_run(run);
    return run;
  endfunction

  // Every run's length ends inside the value of its last record. Where the whole value would end in
  // the final beat, the beat still carries its bytes past the length, which must go out as zeros.
  // Elsewhere the value reaches past the final beat. The two cases alternate across the ways.
  function automatic void value_cut_runs(int first, ref run_input job_runs[$]);
    shape s;
    bytes_t key;
    int key_end;
    int length;
    int beat_end;
    int stop;
    s = new();
    s.records_max = 4;
    s.long_value_percent = 0;
    job_runs.delete();
    for (int w = 0; w < WAYS; w++) begin
      job_runs.push_back(workload.random_run(s));
      key = workload.random_bytes(workload_rng.range(1, 20), 0);
      key_end = job_runs[w].data.size() + 3 + key.size();
      length = key_end + workload_rng.range(0, 8);
      if ((w + first) % 2 == 0) begin
        if (length % 32 == 0)
          length++;
        beat_end = (length / 32 + 1) * 32;
        stop = workload_rng.range(length + 1, beat_end);
      end else begin
        beat_end = ((length + 31) / 32) * 32;
        stop = workload_rng.range(beat_end + 1, beat_end + 40);
      end
      workload.append_record(job_runs[w], key, stop - key_end);
      job_runs[w].length = length;
      job_runs[w].present = 1;
    end
  endfunction

  // Groups of three beats in one way, paced. A 16-byte record fills bytes 0 to 15 of the first beat,
  // the next record starts at byte 16 and needs two words only, and the third starts at byte 22 of
  // the second beat, so key byte 7 lies in the third beat. The second beat follows the first after
  // 1 to 12 cycles, one step more in each group, and the third comes 40 cycles later. A way in the
  // other tier holds, for each group, a key between the third record's key and the same key with
  // byte 7 taken from the second beat's first byte. A prefix built from that stale byte puts the
  // third record ahead of the other way's key.
  function automatic void beat_step_runs(int way, ref run_input job_runs[$]);
    bytes_t key;
    bytes_t other;
    int start;
    int partner;
    partner = way ^ (WAYS / 2);
    job_runs.delete();
    for (int w = 0; w < WAYS; w++)
      job_runs.push_back(workload.empty_run());
    for (int group = 0; group < 12; group++) begin
      key = {8'h10, 8'(group), workload.random_bytes(6, 0)};
      workload.append_record(job_runs[way], key, 16 - 3 - key.size());
      key = {8'h10, 8'(group), 8'h80, workload.random_bytes(workload_rng.range(5, 13), 0)};
      workload.append_record(job_runs[way], key, 38 - 3 - key.size());
      start = job_runs[way].data.size();
      job_runs[way].data[start - 22] = 8'h10;
      key = {8'h10, 8'(group), 8'hc0, workload.random_bytes(workload_rng.range(5, 13), 0)};
      key[7] = 8'he0;
      workload.append_record(job_runs[way], key, 42 - 3 - key.size());
      other = key[0:6];
      other = {other, 8'h80, workload.random_bytes(workload_rng.range(0, 4), 0)};
      workload.append_record(job_runs[partner], other, workload_rng.range(0, 4));
      beat_wait[way * 4096 + 3 * group] = (group == 0) ? 0 : 40;
      beat_wait[way * 4096 + 3 * group + 1] = group + 1;
      beat_wait[way * 4096 + 3 * group + 2] = 40;
    end
    workload.close_run(job_runs[way]);
    workload.close_run(job_runs[partner]);
  endfunction

  // Every run ends inside a key of 225 to 255 bytes that starts at byte 1,900 to 1,960 and reaches
  // past byte 2,112. The header is parsed from the eighth burst, while the key's tail and the run's
  // end come with the ninth, so the core must hold the record until the end is known. Key ends past
  // byte 2,048 also bring the upper bits of the key end into that wait.
  function automatic void late_key_cut_runs(ref run_input job_runs[$]);
    bytes_t key;
    int start;
    int key_end;
    job_runs.delete();
    for (int w = 0; w < WAYS; w++) begin
      job_runs.push_back(workload.empty_run());
      start = workload_rng.range(1900, 1960);
      key = workload.random_bytes(workload_rng.range(8, 20), 0);
      workload.append_record(job_runs[w], key, start - 3 - key.size());
      key = workload.random_bytes(workload_rng.range(225, 255), 0);
      key_end = start + 3 + key.size();
      workload.append_record(job_runs[w], key, workload_rng.range(0, 20));
      job_runs[w].length = workload_rng.range(2113, key_end - 1);
      job_runs[w].present = 1;
    end
  endfunction

  // One live way per job, whose error beat ends the run. Variant 0 holds 78 bytes in way 0: a
  // 29-byte record, then one whose key starts in beat 1, the error beat. Variant 1 holds 288 bytes in
  // the last way, read as two bursts: eight records end at byte 222, and the header there is cut
  // after two bytes by the error in beat 7. Byte 256 is 0x90, so the final beat written in the error
  // beat's place would complete that header with a value length of 36,884.
  function automatic int error_beat_runs(int variant, ref run_input job_runs[$]);
    bytes_t key;
    int way;
    way = (variant == 0) ? 0 : WAYS - 1;
    job_runs.delete();
    for (int w = 0; w < WAYS; w++)
      job_runs.push_back(workload.empty_run());
    if (variant == 0) begin
      key = {8'h10, workload.random_bytes(7, 0)};
      workload.append_record(job_runs[way], key, 18);
      key = {8'h20, workload.random_bytes(9, 0)};
      workload.append_record(job_runs[way], key, 36);
      job_runs[way].error_beat = 1;
    end else begin
      for (int i = 0; i < 7; i++) begin
        key = {8'h10, 8'(i), workload.random_bytes(6, 0)};
        workload.append_record(job_runs[way], key, 19);
      end
      key = {8'h18, workload.random_bytes(7, 0)};
      workload.append_record(job_runs[way], key, 1);
      key = {8'h20, workload.random_bytes(7, 0)};
      workload.append_record(job_runs[way], key, 20);
      key = {8'h90, workload.random_bytes(11, 0)};
      workload.append_record(job_runs[way], key, 20);
      job_runs[way].error_beat = 7;
    end
    workload.close_run(job_runs[way]);
    return way;
  endfunction

  // Runs of exactly 1,280 bytes: a 256-byte record that is sent early, a record at bytes 256 to 1,247
  // that is sent late, and a last record in the final beat. A beat past the end lands, if it is not
  // discarded, on the bank words that still hold the start of the second record.
  function automatic void past_end_runs(ref run_input job_runs[$]);
    bytes_t key;
    job_runs.delete();
    for (int w = 0; w < WAYS; w++) begin
      job_runs.push_back(workload.empty_run());
      key = {8'h10, 8'(w), workload.random_bytes(workload_rng.range(6, 20), 0)};
      workload.append_record(job_runs[w], key, 256 - 3 - key.size());
      key = {8'h20, 8'(w), workload.random_bytes(workload_rng.range(6, 20), 0)};
      workload.append_record(job_runs[w], key, 992 - 3 - key.size());
      key = {8'h30, 8'(w), workload.random_bytes(workload_rng.range(6, 20), 0)};
      workload.append_record(job_runs[w], key, 32 - 3 - key.size());
      workload.close_run(job_runs[w]);
    end
  endfunction

  // First keys with a prefix of eight zero bytes: the lowest in ways 2, 6, 10 and 14, the next in
  // ways 4, 8 and 12, and the highest in way 0, while the odd ways start above them. While the leaves
  // fill, an empty place in the tree carries run index 0. A placed zero prefix that meets it must not
  // be ordered against way 0's key, or way 4n climbs ahead of way 4n+2.
  function automatic void zero_prefix_fill_runs(ref run_input job_runs[$]);
    bytes_t zeros;
    bytes_t key;
    shape s;
    s = new();
    s.records_max = 8;
    s.ones_percent = 0;
    zeros = {8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    job_runs.delete();
    for (int w = 0; w < WAYS; w++) begin
      workload.keys.delete();
      if (w % 4 == 2)
        key = {zeros, 8'h10, 8'(w / 4)};
      else if (w == 0)
        key = {zeros, 8'hf0, 8'h00};
      else if (w % 4 == 0)
        key = {zeros, 8'h80, 8'(w / 4)};
      else
        key = {8'h01, 8'(w), workload.random_bytes(8, 0)};
      workload.keys.push_back({key, workload.random_bytes(workload_rng.range(0, 12), 0)});
      repeat (workload_rng.range(1, 8)) begin
        key = workload.make_key(s);
        key[0] = key[0] | 8'h02;
        workload.keys.push_back(key);
      end
      workload.sort_keys();
      job_runs.push_back(workload.empty_run());
      foreach (workload.keys[i])
        workload.append_record(job_runs[w], workload.keys[i], workload_rng.range(0, 20));
      workload.close_run(job_runs[w]);
    end
  endfunction

  // TESTS
  task automatic test_workload();
    run_input job_runs[$];
    real figure;
    settings(96, 1, 0, 0, 100, 100);
    workload.streak_runs(WAYS, 1600, job_runs);
    run_job(job_runs, 0, 40000);
    if (window_end_cycle > window_start_cycle) begin
      figure = real'(window_end_records - window_start_records) * 1000.0 / real'(window_end_cycle - window_start_cycle);
      $display("FIGURE records_per_kcycle %0.1f", figure);
    end else begin
      fail("no steady-state window in the workload");
    end
  endtask

  task automatic test_random_merge();
    run_input job_runs[$];
    shape s;
    s = new();
    settings(96, 0, 1, 20, 80, 70);
    repeat (3) begin
      workload.new_key_space();
      random_job(job_runs, s, 15, 0);
      begin_job(job_runs, 0);
      ring.wait_cycles(20);
      check_busy();
      wait_job(60000);
      check_status();
    end
  endtask

  task automatic test_long_records();
    run_input job_runs[$];
    shape s;
    s = new();
    s.records_max = 8;
    s.long_key_percent = 40;
    s.long_value_percent = 30;
    s.tie_percent = 30;
    s.short_key_percent = 10;
    settings(96, 0, 0, 10, 90, 50);
    repeat (2) begin
      random_job(job_runs, s, 25, 0);
      run_job(job_runs, 0, 80000);
    end

    // Keys of 249 to 255 bytes that agree for all but their last bytes, or whole
    settings(96, 0, 1, 10, 90, 80);
    workload.full_length_tie_runs(WAYS, job_runs);
    begin_job(job_runs, 0);
    ring.wait_cycles(20);
    check_busy();
    wait_job(40000);
    check_status();
  endtask

  task automatic test_run_errors();
    run_input job_runs[$];
    shape s;
    int way;
    s = new();
    s.records_max = 25;
    s.long_value_percent = 8;
    settings(96, 0, 1, 10, 90, 80);
    repeat (2) begin
      random_job(job_runs, s, 15, 80);
      run_job(job_runs, 0, 60000);
    end

    // No live way: one null beat
    job_runs.delete();
    for (int w = 0; w < WAYS; w++)
      job_runs.push_back(workload.empty_run());
    run_job(job_runs, 0, 2000);

    // Live ways whose runs end before their first record
    job_runs.delete();
    for (int w = 0; w < WAYS; w++) begin
      job_runs.push_back(workload.random_run(s));
      if (job_runs[w].length == 0)
        continue;
      case (w % 4)
        0: job_runs[w].data[0] = 8'h00;
        1: job_runs[w].error_beat = 0;
        2: job_runs[w].length = 2;
        default: job_runs[w].length = 3 + job_runs[w].data[0] - 1;
      endcase
      job_runs[w].present = job_runs[w].length > 0;
    end
    run_job(job_runs, 0, 4000);

    // Values cut by the length on every way, within the final beat and past it
    for (int first = 0; first < 2; first++) begin
      value_cut_runs(first, job_runs);
      run_job(job_runs, 0, 8000);
    end

    // Long keys cut by the length after the 2 KB point
    late_key_cut_runs(job_runs);
    run_job(job_runs, 0, 20000);

    // A beat past every run's end while the output is slow
    settings(96, 0, 1, 10, 90, 30);
    beat_past_end = 1;
    past_end_runs(job_runs);
    run_job(job_runs, 0, 40000);

    // An error beat followed in the next cycle by an OKAY final beat of the same way
    settings(96, 1, 0, 0, 100, 100);
    okay_after_error = 1;
    for (int variant = 0; variant < 2; variant++) begin
      way = error_beat_runs(variant, job_runs);
      run_job(job_runs, 0, 4000);
      check(model.output_bytes.size() == (variant == 0 ? 29 : 222) && model.error_bits[way],
            "error beat runs are not laid out as planned");
      check(error_cycle[way] >= 0 && final_cycle[way] == error_cycle[way] + 1,
            $sformatf("way %0d took its final beat in cycle %0d and its error beat in cycle %0d", way, final_cycle[way], error_cycle[way]));
    end
  endtask

  // A 700-byte winner at bytes 200 to 900 of its run is followed by a 200-byte key that ties with
  // another run's key for 150 bytes, so the tie reads reach bytes 1,024 to 1,102, which share
  // bank words with bytes 0 to 78 until the first quarter is refilled. Byte 121 of every tying key
  // is 0xff, and the old byte in its place is the first record's key length, so a read of the old
  // words orders the tie the wrong way. The window is held open twice: by holding the output back
  // while the winner is in the bank, and by a long read latency once the quarter is free.
  task automatic test_refill_tie();
    run_input job_runs[$];
    int pairs[2][2];
    int first;
    int second;
    int position;
    pairs = '{'{2, WAYS / 2 + 1}, '{WAYS - 4, 5}};

    for (int variant = 0; variant < 2; variant++) begin
      first = pairs[variant][0];
      second = pairs[variant][1];
      workload.refill_tie_runs(WAYS, first, second, job_runs);

      // Byte 121 of each key, in both runs
      position = 0;
      while (position + 3 <= job_runs[first].data.size()) begin
        if (job_runs[first].data[position] > 121)
          job_runs[first].data[position + 3 + 121] = 8'hff;
        position += 3 + job_runs[first].data[position] + (job_runs[first].data[position + 1] | (job_runs[first].data[position + 2] << 8));
      end
      position = 0;
      while (position + 3 <= job_runs[second].data.size()) begin
        job_runs[second].data[position + 3 + 121] = 8'hff;
        position += 3 + job_runs[second].data[position] + (job_runs[second].data[position + 1] | (job_runs[second].data[position + 2] << 8));
      end
      if (job_runs[first].data[903 + 121] != 8'hff || job_runs[first].data[0] == 8'hff)
        fail("refill tie runs are not laid out as planned");

      if (variant == 0) begin
        settings(96, 0, 1, 0, 100, 0);
        begin_job(job_runs, 0);
        repeat (3000)
          @(posedge clk);
        settings(96, 0, 1, 0, 100, 100);
      end else begin
        settings(700, 0, 1, 0, 100, 100);
        begin_job(job_runs, 0);
      end
      wait_job(20000);
      check_status();
    end
  endtask

  task automatic test_tier_ties();
    run_input job_runs[$];
    settings(96, 0, 1, 10, 90, 100);
    workload.refill_tie_runs(WAYS, 2, WAYS / 2 + 1, job_runs);
    run_job(job_runs, 0, 20000);
    settings(96, 0, 1, 10, 90, 40);
    workload.tier_tie_runs(WAYS, 6 % WAYS, 1, 3, 36, job_runs);
    run_job(job_runs, 0, 80000);
    workload.tier_tie_runs(WAYS, WAYS - 2, WAYS / 2 + 1, WAYS / 2 + 3, 24, job_runs);
    run_job(job_runs, 0, 60000);
  endtask

  task automatic test_ones_prefix();
    run_input job_runs[$];
    settings(96, 0, 1, 10, 90, 80);
    zero_prefix_runs(job_runs);
    run_job(job_runs, 0, 40000);
    repeat (3) begin
      workload.ones_runs(WAYS, job_runs);
      run_job(job_runs, 0, 40000);
    end

    // Ended runs beside zero prefixes at each level above the leaves
    for (int block = 2; block < WAYS; block *= 2) begin
      zero_prefix_blocks(block, job_runs);
      run_job(job_runs, 0, 40000);
    end

    // Zero prefixes met while the leaves fill
    zero_prefix_fill_runs(job_runs);
    run_job(job_runs, 0, 40000);
  endtask

  // Every way asks for four quarters at the start, so 64 bursts come due
  // together and arrive back to back
  task automatic test_fill_bursts();
    run_input job_runs[$];
    shape s;
    s = new();
    s.records_min = 40;
    s.records_max = 60;
    s.long_value_percent = 2;
    settings(96, 1, 0, 0, 100, 100);
    random_job(job_runs, s, 0, 0);
    run_job(job_runs, 0, 60000);
    settings(96, 0, 1, 0, 100, 100);
    random_job(job_runs, s, 0, 0);
    run_job(job_runs, 0, 60000);
    settings(96, 0, 0, 0, 100, 30);
    random_job(job_runs, s, 0, 0);
    run_job(job_runs, 0, 80000);

    // A trickle of beats, so that the parsers wait at the edge of the written words, with keys
    // whose order rests on the last two bytes of the prefix
    settings(20, 0, 1, 95, 100, 100);
    workload.near_prefix_runs(WAYS, 40, 60, job_runs);
    run_job(job_runs, 0, 80000);
    beat_edge_runs(256 / WAYS - 1, job_runs);
    run_job(job_runs, 0, 80000);

    // Beats of one way at steps of one cycle, for every way
    for (int way = 0; way < WAYS; way++) begin
      settings(20, 1, 0, 0, 100, 100);
      beat_step_runs(way, job_runs);
      run_job(job_runs, 0, 20000);
    end
  endtask

  // rst_n alone: in mid-traffic, a start offered before the level is out of
  // reset, a start in the first cycle after, and ring reads during reset
  task automatic test_core_reset();
    run_input job_runs[$];
    shape s;
    logic [127:0] value;
    longint stop_cycle;
    bit read_done;
    s = new();
    s.records_min = 20;
    s.long_value_percent = 10;
    settings(96, 0, 1, 10, 90, 60);

    random_job(job_runs, s, 10, 0);
    begin_job(job_runs, 0);
    while (beats_taken < 20 && !last_taken)
      @(posedge clk);
    check(bursts.size() > 0, "no fill traffic at the reset");
    read_done = 0;
    fork
      begin
        #(20.0);
        ring.read(0, CORE_CONFIG, value);
        check(value == 128'(WAYS), "CORE_CONFIG during rst_n");
        read_done = 1;
      end
    join_none
    core_reset(RESET_MIN_NS);
    abandon_job();

    // A start taken on the third edge would be inside reset
    repeat (2)
      @(posedge clk);
    @(negedge clk);
    job_start = 1'b1;
    job_ways = '1;
    @(negedge clk);
    job_start = 1'b0;
    stop_cycle = cycle + 200;
    while (cycle < stop_cycle) begin
      @(posedge clk);
      check(refill_valid !== 1'b1 && out_valid !== 1'b1, "a start offered in reset was taken");
    end
    while (!read_done)
      @(posedge ring_clk);
    check_idle_status();

    // A fill beat offered through the reset is not taken, and a start in
    // the first cycle out of reset is
    random_job(job_runs, s, 10, 0);
    beat_in_reset = 1;
    core_reset(RESET_MIN_NS);
    beat_in_reset = 0;
    repeat (3)
      @(posedge clk);
    begin_job(job_runs, 0);
    wait_job(60000);
    check_status();

    // Reset while the output is held and reads are in flight
    settings(96, 0, 1, 10, 90, 5);
    random_job(job_runs, s, 0, 0);
    begin_job(job_runs, 0);
    while (beats_taken < 3 && !last_taken)
      @(posedge clk);
    repeat (choices.range(0, 40))
      @(posedge clk);
    core_reset(RESET_MIN_NS + choices.range(0, 50));
    abandon_job();
    repeat (3)
      @(posedge clk);
    check_idle_status();
    settings(96, 0, 1, 10, 90, 60);
    random_job(job_runs, s, 10, 0);
    run_job(job_runs, 0, 60000);
    status_through_reset();
  endtask

  // Status copy through the end of rst_n. Each step first ends a short job, so that the crossing
  // holds DONE and a record count, then reads CORE_STATUS at an offset from the pin's rise. The
  // register is sampled three ring cycles after the read starts, and must show the state after
  // reset at every offset.
  task automatic status_through_reset();
    run_input job_runs[$];
    shape s;
    logic [127:0] value;
    s = new();
    s.records_min = 1;
    s.records_max = 3;
    s.long_value_percent = 0;
    settings(96, 0, 1, 0, 100, 100);
    for (int offset = 3; offset <= 12; offset++) begin
      random_job(job_runs, s, 50, 0);
      run_job(job_runs, 0, 4000);
      fork
        core_reset(RESET_MIN_NS);
        begin
          #(RESET_MIN_NS + 10.0 * (offset - 3));
          ring.read(0, CORE_STATUS, value);
        end
      join
      abandon_job();
      check(value == '0, $sformatf("CORE_STATUS read %0d ring cycles after rst_n rose is %05x, not the state after reset",
                                   offset, value[17:0]));
    end
  endtask

  // The ring's frames first, then ring_rst_n alone: the job runs on, ring
  // bytes are dropped in reset, and a frame in the first ring cycle after is
  // taken
  task automatic test_ring_reset();
    run_input job_runs[$];
    shape s;
    logic [127:0] value;
    logic [143:0] frame;

    ring_frames();

    s = new();
    s.records_min = 30;
    s.long_value_percent = 10;
    settings(96, 0, 1, 10, 90, 50);

    random_job(job_runs, s, 10, 0);
    begin_job(job_runs, 0);
    while (beats_taken < 10 && !last_taken)
      @(posedge clk);
    fork
      ring_reset(RESET_MIN_NS);
      begin
        #(12.0);
        ring.send(make_frame(1'b0, 0, CORE_STATUS, '0, 3'b0), 5);
      end
    join
    repeat (3)
      @(posedge ring_clk);
    ring.read(0, CORE_CONFIG, value);
    check(value == 128'(WAYS), "CORE_CONFIG read in the first ring cycle after reset");
    wait_job(60000);
    check_status();

    // Reset while idle: the status copy comes back from the clk side
    ring_reset(RESET_MIN_NS + 33.0);
    repeat (3)
      @(posedge ring_clk);
    check_status();

    // A long reset in the middle of a frame
    fork
      ring.send(make_frame(1'b0, 0, CORE_CONFIG, '0, 3'b0), 18);
      begin
        ring.wait_cycles(6);
        ring_reset(RESET_MIN_NS * 3);
      end
    join
    repeat (3)
      @(posedge ring_clk);
    ring.returned.delete();
    random_job(job_runs, s, 10, 0);
    run_job(job_runs, 0, 60000);

    // Every address after a job, and a job after writes to every unmapped one
    register_sweep();
    random_job(job_runs, s, 10, 0);
    run_job(job_runs, 0, 60000);
  endtask

  // Both resets at their minimum length from a random start, and each reset
  // swept across the status crossing at the end of a short job
  task automatic test_both_resets();
    run_input job_runs[$];
    shape s;
    int kind;
    s = new();
    s.records_min = 1;
    s.records_max = 3;
    s.long_value_percent = 0;
    settings(96, 0, 1, 0, 100, 100);
    for (int step = 0; step < 12; step++) begin
      kind = step % 3;
      random_job(job_runs, s, 60, 0);
      begin_job(job_runs, 0);
      wait_done(4000);
      #(step * 8.3);
      case (kind)
        0: core_reset(RESET_MIN_NS);
        1: ring_reset(RESET_MIN_NS);
        default: both_resets(RESET_MIN_NS);
      endcase
      repeat (4)
        @(posedge ring_clk);
      ring.returned.delete();
      if (kind == 1) begin
        wait_job(2000);
        check_status();
      end else begin
        abandon_job();
        bursts.delete();
        check_idle_status();
      end
    end
    random_job(job_runs, s, 10, 0);
    run_job(job_runs, 0, 20000);
  endtask

  // CORE_CTRL writes and ring_rst_n in mid-job change nothing until the
  // next job. Bit 0 is reserved in the base revision and reads as 0.
  task automatic test_compare_mode();
    run_input job_runs[$];
    logic [127:0] value;
    settings(96, 0, 1, 10, 90, 40);

    ring.write(0, CORE_CTRL, 128'h1);
    ring.read(0, CORE_CTRL, value);
    check(value == (eco ? 128'h1 : 128'h0), $sformatf("CORE_CTRL reads %0x", value));
    ring.wait_cycles(10);
    workload.trailer_runs(WAYS, WAYS, job_runs);
    begin_job(job_runs, eco);
    ring.wait_cycles(4);
    ring.write(0, CORE_CTRL, 128'h0);
    ring.wait_cycles(6);
    ring_reset(RESET_MIN_NS);
    repeat (4)
      @(posedge ring_clk);
    ring.write(0, CORE_CTRL, 128'h1);
    wait_job(40000);
    check_status();

    // The ring reset cleared the bit before the next start
    ring_reset(RESET_MIN_NS);
    repeat (4)
      @(posedge ring_clk);
    ring.read(0, CORE_CTRL, value);
    check(value == '0, $sformatf("CORE_CTRL after ring reset reads %0x", value));
    workload.trailer_runs(WAYS, WAYS, job_runs);
    run_job(job_runs, 0, 40000);
  endtask

  // Frames: registers, hops beyond the core, partial and back-to-back frames,
  // from the state after reset
  task automatic ring_frames();
    logic [127:0] value;
    logic [143:0] frames[$];

    ring.read(0, CORE_CONFIG, value);
    check(value == 128'(WAYS), $sformatf("CORE_CONFIG reads %0x", value));
    ring.read(0, CORE_STATUS, value);
    check(value == '0, $sformatf("CORE_STATUS before any job reads %0x", value));
    ring.read(0, CORE_CTRL, value);
    check(value == '0, "CORE_CTRL after reset");
    ring.write(0, 8'h10, {4{32'hdead_beef}});
    ring.read(0, 8'h10, value);
    check(value == '0, "unmapped register did not read as 0");
    ring.read(0, 8'hff, value);
    check(value == '0, "address 0xff did not read as 0");
    ring.write(0, CORE_CONFIG, '1);
    ring.read(0, CORE_CONFIG, value);
    check(value == 128'(WAYS), "CORE_CONFIG changed by a write");
    ring.read(1, CORE_CONFIG, value);
    ring.read(5, CORE_STATUS, value);
    ring.write(7, CORE_CTRL, 128'h1);

    // A partial frame is dropped, and a full one right after it is taken
    ring.returned.delete();
    ring.send(make_frame(1'b1, 0, CORE_CTRL, 128'h1, 3'b0), 17);
    ring.read(0, CORE_CTRL, value);
    check(value == '0, "partial write frame was applied");

    frames.delete();
    frames.push_back(make_frame(1'b0, 0, CORE_CONFIG, '0, 3'b101));
    frames.push_back(make_frame(1'b0, 2, CORE_CONFIG, 128'h55, 3'b010));
    frames.push_back(make_frame(1'b0, 0, CORE_RECORDS, '0, 3'b000));
    ring.returned.delete();
    ring.send_frames(frames);
    ring.wait_cycles(8);
    check(ring.returned.size() == 3, $sformatf("%0d of 3 back-to-back frames came back", ring.returned.size()));
    if (ring.returned.size() == 3) begin
      check(ring.returned[0][143:16] == 128'(WAYS) && ring.returned[0][7:0] == 8'b0100_0101, "first back-to-back frame");
      check(ring.returned[1][143:16] == 128'h55 && ring.returned[1][7:0] == 8'b0000_1010, "second back-to-back frame");
      check(ring.returned[2][7:0] == 8'b0100_0000, "third back-to-back frame");
    end
  endtask

  // Reads every core address after a job, so that an address that aliases a register shows that
  // register's value. The count and status are not zero here, unlike after reset. Every unmapped
  // address then takes a write with bit 0 set, which would set CORE_CTRL in the ECO revision if a
  // write reached it.
  task automatic register_sweep();
    logic [127:0] expected[256];
    logic [127:0] value;
    logic [7:0] addresses[$];
    logic [127:0] values[$];
    int match;

    // Values after the job
    match = scoreboard.complete();
    if (match < 0)
      match = 0;
    for (int address = 0; address < 256; address++)
      expected[address] = '0;
    expected[CORE_STATUS][WAYS-1:0] = scoreboard.expected_errors[match][WAYS-1:0];
    expected[CORE_STATUS][17] = 1'b1;
    expected[CORE_RECORDS] = 128'(scoreboard.expected_records[match]);
    expected[CORE_CONFIG] = 128'(WAYS);
    check(expected[CORE_RECORDS] != '0, "register sweep after a job without records");

    // CORE_CTRL set where it holds a bit
    ring.write(0, CORE_CTRL, 128'h1);
    expected[CORE_CTRL] = eco ? 128'h1 : 128'h0;
    ring.wait_cycles(10);
    for (int address = 0; address < 256; address++) begin
      ring.read(0, 8'(address), value);
      check(value == expected[address], $sformatf("address %02x after a job reads %0x, expected %0x", address, value, expected[address]));
    end
    ring.write(0, CORE_CTRL, 128'h0);
    expected[CORE_CTRL] = '0;

    // Writes to every unmapped address
    for (int address = 0; address < 256; address++) begin
      if (8'(address) inside {CORE_CTRL, CORE_STATUS, CORE_RECORDS, CORE_CONFIG})
        continue;
      addresses.push_back(8'(address));
      values.push_back({choices.next(), choices.next()} | 128'h1);
    end
    ring.write_batch(0, addresses, values);
    ring.wait_cycles(10);
    for (int address = 0; address < 256; address++) begin
      ring.read(0, 8'(address), value);
      check(value == expected[address], $sformatf("address %02x after the unmapped writes reads %0x, expected %0x", address, value, expected[address]));
    end
  endtask

  // MAIN
  initial begin
    longint limit_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random_merge";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    eco = $test$plusargs("eco");
    traffic = new(longint'(seed) * 8 + 1);
    pacing = new(longint'(seed) * 8 + 2);
    choices = new(longint'(seed) * 8 + 3);
    workload_rng = new(longint'(seed) * 8);
    workload = new(workload_rng);
    ring.nodes = 1;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fill_valid = 1'b0;
    fill_way = '0;
    fill_data = '0;
    fill_error = 1'b0;
    fill_final = 1'b0;
    fill_bytes = 6'd32;
    refill_ready = 1'b0;
    out_ready = 1'b0;
    job_start = 1'b0;
    job_ways = '0;
    cycle = 0;
    clk_low_edges = 0;
    clk_high_edges = 0;
    ring_low_edges = 0;
    ring_high_edges = 0;
    clk_reset_seen = 0;
    ring_reset_seen = 0;
    job_active = 0;
    beat_in_reset = 0;
    request_since = 0;
    request_held = 0;
    request_way = '0;
    settings(96, 0, 1, 0, 100, 100);
    $display("merge_core_tb test %s seed %0d WAYS %0d period %0.3f ns%s", test_name, seed, WAYS, period_ns, eco ? " eco" : "");

    #(RESET_MIN_NS + 3.1);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4)
      @(posedge ring_clk);

    case (test_name)
      "workload":      test_workload();
      "random_merge":  test_random_merge();
      "long_records":  test_long_records();
      "run_errors":    test_run_errors();
      "tier_ties":     test_tier_ties();
      "refill_tie":    test_refill_tie();
      "ones_prefix":   test_ones_prefix();
      "fill_bursts":   test_fill_bursts();
      "core_reset":    test_core_reset();
      "ring_reset":    test_ring_reset();
      "both_resets":   test_both_resets();
      "compare_mode":  test_compare_mode();
      default:         fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

  // WATCHDOG
  initial begin
    #(2_000_000.0);
    fail("watchdog: the test ran past 2 ms");
    finish_bench();
  end

  // A run ends early once it has failed often enough
  always @(posedge clk)
    if (failures >= 20)
      finish_bench();

endmodule
