module neuse_mrg_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import neuse_pkg::*;
  import merge_model_pkg::*;
  import merge_stimulus_pkg::*;
  import bench_pkg::*;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [39:0]  m_axi_araddr;
  logic [5:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [255:0] m_axi_rdata;
  logic [5:0]   m_axi_rid;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [1:0]   m_axis_tid;
  logic         m_axis_tuser;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  neuse_mrg dut (.*);

  ring_agent ring (
    .ring_clk(ring_clk),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  localparam int RUN_COUNT = 4 * WAYS;
  localparam realtime RESET_MIN_NS = 80.0;
  localparam int STATUS_STEPS = 15;
  localparam int STATUS_FIRST = 4;

  // SETTINGS
  string test_name;
  int seed;
  real period_ns;

  prng traffic;                            // read responses
  prng pacing;                             // ARREADY and TREADY
  prng choices;                            // test sequences
  prng workload_rng;
  generator workload;

  int latency;
  bit in_order;
  bit interleave;
  int r_gap_percent;
  int arready_percent;
  int tready_percent;

  function automatic void settings(int new_latency, bit new_in_order, bit new_interleave, int gaps, int ar_percent, int t_percent);
    latency = new_latency;
    in_order = new_in_order;
    interleave = new_interleave;
    r_gap_percent = gaps;
    arready_percent = ar_percent;
    tready_percent = t_percent;
  endfunction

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

  // RESET WINDOWS
  // From the fourth edge after a pin falls to the third edge after it rises,
  // no transfer may be offered. rst_n is ARESETn of the read manager and the
  // stream, so ARVALID and TVALID must be low from the fall of the pin on.
  int clk_low_edges;
  int clk_high_edges;
  int ring_low_edges;
  int ring_high_edges;
  bit clk_reset_seen;
  bit ring_reset_seen;

  wire top_in_service = clk_reset_seen && rst_n === 1'b1 && clk_high_edges >= 3;
  wire ring_in_service = ring_reset_seen && ring_rst_n === 1'b1 && ring_high_edges >= 3;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      check(m_axi_arvalid === 1'b0 && m_axis_tvalid === 1'b0,
            $sformatf("valid at clk edge %0d with rst_n low: arvalid %b tvalid %b", clk_low_edges + 1, m_axi_arvalid, m_axis_tvalid));
      if (clk_low_edges >= 4)
        check(m_axi_rready === 1'b0, "m_axi_rready high in reset");
      clk_low_edges++;
      clk_high_edges = 0;
      if (clk_low_edges >= 3)
        clk_reset_seen = 1;
    end else begin
      if (clk_reset_seen && clk_high_edges < 3)
        check(m_axi_arvalid === 1'b0 && m_axi_rready === 1'b0 && m_axis_tvalid === 1'b0,
              $sformatf("transfer offered %0d edges after reset: arvalid %b rready %b tvalid %b", clk_high_edges + 1, m_axi_arvalid, m_axi_rready, m_axis_tvalid));
      clk_low_edges = 0;
      if (clk_high_edges < 1000)
        clk_high_edges++;
    end
  end

  // Reset pins move away from clk edges, so 10 ps after a pin moves is before the next edge
  always @(negedge rst_n) begin
    #(0.01);
    check(m_axi_arvalid === 1'b0 && m_axis_tvalid === 1'b0,
          $sformatf("valid just after rst_n fell: arvalid %b tvalid %b", m_axi_arvalid, m_axis_tvalid));
  end

  always @(posedge rst_n) begin
    #(0.01);
    check(m_axi_arvalid === 1'b0 && m_axis_tvalid === 1'b0,
          $sformatf("valid just after rst_n rose: arvalid %b tvalid %b", m_axi_arvalid, m_axis_tvalid));
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      if (ring_low_edges >= 4)
        check(ring_out_valid === 1'b0, "ring byte left the top in ring reset");
      ring_low_edges++;
      ring_high_edges = 0;
      if (ring_low_edges >= 3)
        ring_reset_seen = 1;
    end else begin
      if (ring_reset_seen && ring_high_edges < 3)
        check(ring_out_valid === 1'b0, "ring byte left the top before ring reset ended");
      ring_low_edges = 0;
      if (ring_high_edges < 1000)
        ring_high_edges++;
    end
  end

  always @(posedge clk) begin
    if (top_in_service) begin
      if ($isunknown({m_axi_arvalid, m_axi_rready, m_axis_tvalid}))
        fail("unknown control output on clk");
      else if (m_axi_arvalid && $isunknown({m_axi_araddr, m_axi_arid, m_axi_arlen, m_axi_arsize, m_axi_arburst}))
        fail("unknown read address fields");
      else if (m_axis_tvalid && $isunknown({m_axis_tkeep, m_axis_tlast, m_axis_tid, m_axis_tuser}))
        fail("unknown stream side fields");

      // TUSER marks a last beat, so it is never high without TLAST, valid or not
      if (m_axis_tuser === 1'b1 && m_axis_tlast !== 1'b1)
        fail($sformatf("m_axis_tuser high without m_axis_tlast, tvalid %b", m_axis_tvalid));
    end
    if (ring_in_service && $isunknown(ring_out_valid))
      fail("unknown ring_out_valid");
  end

  // JOB PLANS
  // Each job's runs lie in a region of their own, so an address names its
  // job and run. Odd regions set address bit 39.
  class job_plan;
    int region;
    run_input runs[$];
    bit written[$];                        // descriptor written before the start
    logic [127:0] descriptor[$];
    bit optional_run[$];                   // a write cut by a reset: applied whole or not at all
    output_checker outputs[4];
    merge_model models[4];
    bit core_finished[4];
    int records_done[4];
    int fetched[$];
    int reads[$];
    bit hold_late;                         // bursts after each run's first wait for release_late
    bit release_late;
    bit exact_errors;                      // SLVERR on each error beat alone, later beats OKAY
    int outstanding;
    bit optional;                          // a start cut by a reset
    bit confirmed;
  endclass

  job_plan jobs[$];                        // started or pending, oldest first
  job_plan regions[int];
  int next_region;
  int jobs_ended;

  function automatic logic [39:0] run_base(int region, int run);
    logic [39:0] base;
    base = (40'(region) << 26) | (40'(run) << 20);
    base[39] = region[0];
    return base;
  endfunction

  function automatic job_plan new_plan(run_input runs[$]);
    job_plan plan;
    plan = new();
    next_region++;
    plan.region = next_region;
    plan.runs = runs;
    for (int r = 0; r < RUN_COUNT; r++) begin
      plan.written.push_back(runs[r].present);
      plan.descriptor.push_back({1'b1, 31'h0, 32'(runs[r].length), 24'h0, run_base(plan.region, r) | 40'(choices.range(0, 255))});
      plan.optional_run.push_back(0);
      plan.fetched.push_back(0);
      plan.reads.push_back(0);
    end
    regions[plan.region] = plan;
    return plan;
  endfunction

  // Absent runs in all three forms: never written, written not valid, and
  // valid with length 0
  function automatic void vary_absent(job_plan plan, int percent);
    for (int r = 0; r < RUN_COUNT; r++) begin
      if (plan.runs[r].present || !choices.chance(percent))
        continue;
      plan.written[r] = 1;
      if (choices.chance(50))
        plan.descriptor[r][127] = 1'b0;
      else
        plan.descriptor[r][95:64] = '0;
      if (!plan.descriptor[r][127])
        plan.descriptor[r][95:64] = 32'(choices.range(1, 5000));
    end
  endfunction

  function automatic void expect_outputs(job_plan plan);
    run_input core_runs[$];
    for (int c = 0; c < 4; c++) begin
      plan.outputs[c] = new($sformatf("core %0d", c));
      plan.models[c] = new();
      core_runs = {};
      for (int w = 0; w < WAYS; w++)
        core_runs.push_back(plan.runs[c * WAYS + w]);
      plan.models[c].merge(core_runs);
      plan.outputs[c].add(plan.models[c]);
      plan.core_finished[c] = 0;
      plan.records_done[c] = 0;
    end
  endfunction

  // A run whose descriptor write may have been lost adds a second expected
  // output for its core, without the run
  function automatic void expect_optional(job_plan plan, int run);
    run_input core_runs[$];
    merge_model without;
    int c;
    c = run / WAYS;
    plan.optional_run[run] = 1;
    without = new();
    for (int w = 0; w < WAYS; w++)
      core_runs.push_back((c * WAYS + w == run) ? workload.empty_run() : plan.runs[c * WAYS + w]);
    without.merge(core_runs);
    plan.outputs[c].add(without);
  endfunction

  // READ SLAVE
  class read_burst;
    job_plan plan;
    int run;
    int offset;
    int beats;
    int sent;
    logic [5:0] id;
    longint due;
    bit held;

    function bit ready(longint now);
      return due <= now && !(held && !plan.release_late);
    endfunction
  endclass

  read_burst by_id[64][$];
  read_burst in_request_order[$];
  read_burst current;
  read_burst presented;
  bit ar_held;
  logic [53:0] ar_held_fields;

  task automatic clear_reads();
    for (int i = 0; i < 64; i++)
      by_id[i].delete();
    in_request_order.delete();
    current = null;
    presented = null;
  endtask

  function automatic void take_address();
    job_plan plan;
    read_burst request;
    int region;
    int run;
    int expected_beats;
    logic [39:0] address;
    address = m_axi_araddr;
    address[39] = 1'b0;
    region = int'(address >> 26);
    run = int'(address[25:20]);
    if (m_axi_arsize !== 3'd5 || m_axi_arburst !== 2'd1 || m_axi_araddr[7:0] !== 8'h00 || m_axi_arlen > 7) begin
      fail($sformatf("read address %010x size %0d burst %0d len %0d breaks the rules", m_axi_araddr, m_axi_arsize, m_axi_arburst, m_axi_arlen));
      return;
    end
    if (!regions.exists(region) || m_axi_araddr[39] !== regions[region].region[0]) begin
      fail($sformatf("read of %010x, which is in no run", m_axi_araddr));
      return;
    end
    plan = regions[region];
    if (jobs.size() == 0 || plan != jobs[0]) begin
      fail($sformatf("read of %010x for a job that is not the running one", m_axi_araddr));
      return;
    end
    if (run >= RUN_COUNT || !(plan.runs[run].present || plan.optional_run[run])) begin
      fail($sformatf("read for run %0d, which is absent", run));
      return;
    end
    check(m_axi_arid == {2'(run / WAYS), 4'(run % WAYS)}, $sformatf("run %0d read with ARID %02x", run, m_axi_arid));
    check(int'(m_axi_araddr[25:0] - 26'(run << 20)) == plan.fetched[run],
          $sformatf("run %0d read at offset %0d, expected %0d", run, m_axi_araddr[25:0] - 26'(run << 20), plan.fetched[run]));
    if (plan.fetched[run] >= plan.runs[run].length) begin
      fail($sformatf("run %0d read past its length %0d", run, plan.runs[run].length));
      return;
    end
    expected_beats = (plan.runs[run].length - plan.fetched[run] >= 256) ? 8 : (plan.runs[run].length - plan.fetched[run] + 31) / 32;
    check(m_axi_arlen == 8'(expected_beats - 1), $sformatf("run %0d read of %0d beats, expected %0d", run, m_axi_arlen + 1, expected_beats));
    check(by_id[m_axi_arid].size() < 4, $sformatf("run %0d has more than four reads outstanding", run));

    request = new();
    request.plan = plan;
    request.run = run;
    request.offset = plan.fetched[run];
    request.beats = m_axi_arlen + 1;
    request.sent = 0;
    request.id = m_axi_arid;
    request.due = cycle + latency;
    request.held = plan.hold_late && plan.reads[run] > 0;
    by_id[m_axi_arid].push_back(request);
    in_request_order.push_back(request);
    plan.fetched[run] += 256;
    plan.reads[run]++;
    plan.outstanding++;
  endfunction

  function automatic read_burst pick_burst();
    read_burst eligible[$];
    if (in_order)
      return (in_request_order.size() > 0 && in_request_order[0].ready(cycle)) ? in_request_order[0] : null;
    if (!interleave && current != null && current.sent < current.beats)
      return current;
    for (int i = 0; i < 64; i++)
      if (by_id[i].size() > 0 && by_id[i][0].ready(cycle))
        eligible.push_back(by_id[i][0]);
    if (eligible.size() == 0)
      return null;
    current = eligible[traffic.range(0, eligible.size() - 1)];
    return current;
  endfunction

  task automatic offer_beat(read_burst source);
    run_input run;
    int offset;
    int beat;
    logic [255:0] data;
    logic [1:0] response;
    run = source.plan.runs[source.run];
    offset = source.offset + 32 * source.sent;
    beat = offset / 32;
    for (int i = 0; i < 32; i++)
      data[8 * i +: 8] = (offset + i < run.data.size()) ? run.data[offset + i] : traffic.value();
    response = 2'b00;
    if (run.error_beat >= 0 && beat >= run.error_beat)
      if (beat == run.error_beat || (!source.plan.exact_errors && traffic.chance(50)))
        response = (source.plan.exact_errors || traffic.chance(50)) ? 2'b10 : 2'b11;
    if (response != 2'b00)
      for (int i = 0; i < 32; i++)
        data[8 * i +: 8] = traffic.value();
    presented = source;
    m_axi_rvalid <= 1'b1;
    m_axi_rdata <= data;
    m_axi_rid <= source.id;
    m_axi_rresp <= response;
    m_axi_rlast <= source.sent == source.beats - 1;
  endtask

  function automatic void remove_burst(read_burst done);
    foreach (in_request_order[i])
      if (in_request_order[i] == done) begin
        in_request_order.delete(i);
        break;
      end
    void'(by_id[done.id].pop_front());
    done.plan.outstanding--;
  endfunction

  // rst_n is ARESETn here too: the slave drops every burst
  always @(posedge clk) begin
    read_burst next;
    if (rst_n !== 1'b1) begin
      clear_reads();
      ar_held = 0;
      m_axi_arready <= 1'b0;
      m_axi_rvalid <= 1'b0;
    end else begin
      if (ar_held)
        check(m_axi_arvalid === 1'b1 && {m_axi_araddr, m_axi_arid, m_axi_arlen} === ar_held_fields,
              "read address changed before it was taken");
      if (m_axi_arvalid === 1'b1 && m_axi_arready)
        take_address();
      ar_held = m_axi_arvalid === 1'b1 && !m_axi_arready;
      ar_held_fields = {m_axi_araddr, m_axi_arid, m_axi_arlen};
      m_axi_arready <= pacing.chance(arready_percent);

      if (m_axi_rvalid && m_axi_rready === 1'b1 && presented != null) begin
        presented.sent++;
        if (presented.sent == presented.beats)
          remove_burst(presented);
        presented = null;
      end
      if (presented == null) begin
        next = pick_burst();
        if (next != null && !traffic.chance(r_gap_percent))
          offer_beat(next);
        else
          m_axi_rvalid <= 1'b0;
      end
    end
  end

  // STREAM SINK
  bit stream_held;
  logic [292:0] stream_held_fields;
  bit packet_open;
  int packet_core;
  int packet_beats;
  bit stream_failed[4];

  longint window_start_cycle;
  longint window_end_cycle;
  int window_start_records;
  int window_end_records;
  int total_records;
  int expected_total_records;

  function automatic void take_stream_beat();
    job_plan plan;
    int core;
    int count;
    core = m_axis_tid;
    if (jobs.size() == 0) begin
      fail("stream beat with no job running");
      return;
    end
    plan = jobs[0];
    plan.confirmed = 1;
    if (plan.core_finished[core]) begin
      fail($sformatf("core %0d sent a beat after its last one of the job", core));
      return;
    end
    if (packet_open && core != packet_core)
      fail($sformatf("packet of core %0d interleaved with one of core %0d", core, packet_core));
    packet_open = 1;
    packet_core = core;
    packet_beats++;
    check(packet_beats <= 8, $sformatf("packet of core %0d longer than 8 beats", core));
    check(!m_axis_tuser || m_axis_tlast, "TUSER without TLAST");
    if (m_axis_tlast && !m_axis_tuser)
      check(packet_beats == 8, $sformatf("packet of %0d beats from core %0d that does not end its output", packet_beats, core));

    if (!m_axis_tuser) begin
      check(m_axis_tkeep == '1, $sformatf("core %0d beat that is not its last has TKEEP %08x", core, m_axis_tkeep));
    end else if (m_axis_tkeep == '0) begin
      check(plan.outputs[core].position == 0 && plan.outputs[core].expects_empty(),
            $sformatf("null beat from core %0d, which has records to send", core));
    end else begin
      count = $countones(m_axis_tkeep);
      check(m_axis_tkeep == 32'((64'd1 << count) - 1), $sformatf("last beat of core %0d has TKEEP %08x", core, m_axis_tkeep));
    end

    for (int i = 0; i < 32; i++) begin
      if (m_axis_tkeep[i] && !stream_failed[core]) begin
        if ($isunknown(m_axis_tdata[8 * i +: 8]) || !plan.outputs[core].push(m_axis_tdata[8 * i +: 8])) begin
          stream_failed[core] = 1;
          fail({"stream differs from the model: ", plan.outputs[core].describe()});
        end
      end
    end

    while (plan.records_done[core] < plan.models[core].record_ends.size() &&
           plan.models[core].record_ends[plan.records_done[core]] <= plan.outputs[core].position) begin
      plan.records_done[core]++;
      total_records++;
    end
    if (window_start_cycle < 0 && total_records >= expected_total_records / 4) begin
      window_start_cycle = cycle;
      window_start_records = total_records;
    end
    if (window_end_cycle < 0 && total_records >= (3 * expected_total_records) / 4) begin
      window_end_cycle = cycle;
      window_end_records = total_records;
    end

    if (m_axis_tuser) begin
      plan.core_finished[core] = 1;
      if (!stream_failed[core] && plan.outputs[core].complete() < 0) begin
        stream_failed[core] = 1;
        fail({"stream ended early: ", plan.outputs[core].describe()});
      end
    end
    if (m_axis_tlast) begin
      packet_open = 0;
      packet_beats = 0;
    end
  endfunction

  // A job is complete once every core has ended its output and every read
  // has returned. The next job may read or send only after that.
  function automatic void close_jobs();
    job_plan plan;
    int match;
    if (jobs.size() == 0)
      return;
    plan = jobs[0];
    if (!(plan.core_finished[0] && plan.core_finished[1] && plan.core_finished[2] && plan.core_finished[3] && plan.outstanding == 0))
      return;
    for (int r = 0; r < RUN_COUNT; r++) begin
      if (!plan.optional_run[r])
        continue;
      match = plan.outputs[r / WAYS].complete();
      if (match >= 0 && plan.outputs[r / WAYS].expected[0] != plan.outputs[r / WAYS].expected[1])
        check((match == 0) == (plan.reads[r] > 0),
              $sformatf("run %0d was %0sread but the output is that %0s it", r, plan.reads[r] > 0 ? "" : "not ", match == 0 ? "with" : "without"));
    end
    jobs_ended++;
    void'(jobs.pop_front());
    for (int c = 0; c < 4; c++)
      stream_failed[c] = 0;
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      stream_held = 0;
      packet_open = 0;
      packet_beats = 0;
    end else if (top_in_service) begin
      if (stream_held)
        check(m_axis_tvalid === 1'b1 && {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tid, m_axis_tuser} === stream_held_fields,
              "stream beat changed before it was taken");
      if (m_axis_tvalid === 1'b1 && m_axis_tready)
        take_stream_beat();
      stream_held = m_axis_tvalid === 1'b1 && !m_axis_tready;
      stream_held_fields = {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tid, m_axis_tuser};
      close_jobs();
    end
    m_axis_tready <= pacing.chance(tready_percent);
  end

  // RING ACCESS
  task automatic write_descriptors(job_plan plan);
    for (int r = 0; r < RUN_COUNT; r++)
      if (plan.written[r])
        ring.write(0, 8'(r), plan.descriptor[r]);
  endtask

  // The same writes as frames with no gap between them
  task automatic write_descriptors_batch(job_plan plan);
    logic [7:0] addresses[$];
    logic [127:0] values[$];
    for (int r = 0; r < RUN_COUNT; r++) begin
      if (plan.written[r]) begin
        addresses.push_back(8'(r));
        values.push_back(plan.descriptor[r]);
      end
    end
    if (addresses.size() > 0)
      ring.write_batch(0, addresses, values);
  endtask

  task automatic write_start();
    ring.write(0, TOP_CTRL, 128'h1);
  endtask

  task automatic write_clear();
    ring.write(0, TOP_CTRL, 128'h2);
  endtask

  task automatic read_status(output logic [127:0] status);
    ring.wait_cycles(10);
    ring.read(0, TOP_STATUS, status);
  endtask

  // The plan is queued before the START frame goes out, because the job
  // may read before the frame has come back round the ring
  task automatic start_job(job_plan plan);
    write_descriptors(plan);
    jobs.push_back(plan);
    write_start();
  endtask

  // Long ties take many cycles a record, so the limit grows with the jobs
  task automatic wait_jobs(longint limit);
    longint deadline;
    deadline = cycle + limit;
    foreach (jobs[j])
      for (int c = 0; c < 4; c++)
        deadline += 75 * jobs[j].models[c].records;
    while (jobs.size() > 0 && cycle < deadline)
      @(posedge clk);
    if (jobs.size() > 0)
      fail($sformatf("job of region %0d did not finish in %0d cycles: cores done %0d%0d%0d%0d, %0d reads outstanding",
                     jobs[0].region, limit, jobs[0].core_finished[0], jobs[0].core_finished[1],
                     jobs[0].core_finished[2], jobs[0].core_finished[3], jobs[0].outstanding));
  endtask

  // Status after the last job: idle, DONE set, jobs counted, errors per core
  task automatic check_after_jobs(job_plan last, logic [6:0] sticky);
    logic [127:0] value;
    int match;
    read_status(value);
    check(value[1:0] == 2'b00 && value[6:2] == sticky[6:2] && value[31:16] == 16'(jobs_ended) && value[127:32] == '0,
          $sformatf("TOP_STATUS %08x, expected idle with sticky bits %02x and %0d jobs", value[31:0], sticky, jobs_ended));
    if (last == null)
      return;
    for (int c = 0; c < 4; c++) begin
      match = last.outputs[c].complete();
      if (match < 0)
        match = 0;
      ring.read(c + 1, CORE_STATUS, value);
      check(value[WAYS-1:0] == last.outputs[c].expected_errors[match][WAYS-1:0] && value[17:16] == 2'b10,
            $sformatf("core %0d CORE_STATUS %05x, expected errors %04x and DONE", c, value[17:0], last.outputs[c].expected_errors[match][WAYS-1:0]));
      ring.read(c + 1, CORE_RECORDS, value);
      check(value == 128'(last.outputs[c].expected_records[match]),
            $sformatf("core %0d CORE_RECORDS %0d, expected %0d", c, value, last.outputs[c].expected_records[match]));
    end
  endtask

  // A run's error bit is set only as that run ends with an error, so at any time the bits are
  // among those of the job's end
  task automatic check_error_bits(job_plan plan);
    logic [127:0] value;
    logic [WAYS-1:0] allowed;
    for (int c = 0; c < 4; c++) begin
      allowed = '0;
      foreach (plan.outputs[c].expected_errors[i])
        allowed |= plan.outputs[c].expected_errors[i][WAYS-1:0];
      ring.read(c + 1, CORE_STATUS, value);
      check((value[WAYS-1:0] & ~allowed) == '0,
            $sformatf("core %0d CORE_STATUS has error bits %04x during a job, of which only %04x may be set", c, value[WAYS-1:0], allowed));
    end
  endtask

  task automatic check_reset_status(logic [6:0] sticky);
    logic [127:0] value;
    read_status(value);
    check(value == 128'(sticky), $sformatf("TOP_STATUS after rst_n is %08x, expected %02x", value[31:0], sticky));
    for (int c = 0; c < 4; c++) begin
      ring.read(c + 1, CORE_STATUS, value);
      check(value == '0, $sformatf("core %0d CORE_STATUS after rst_n is %05x", c, value[17:0]));
    end
  endtask

  // Drops the bench's side of everything that rst_n ends
  task automatic abandon_jobs();
    jobs.delete();
    jobs_ended = 0;
    for (int c = 0; c < 4; c++)
      stream_failed[c] = 0;
  endtask

  // JOB CONTENTS
  // One more record in a present run of each core makes the core's output a whole number of
  // beats, so its last beat has every keep bit set
  function automatic void whole_beats(ref run_input runs[$]);
    bytes_t key;
    int total;
    int run;
    key.push_back(8'h7e);
    for (int c = 0; c < 4; c++) begin
      total = 0;
      run = c * WAYS;
      for (int w = 0; w < WAYS; w++) begin
        if (runs[c * WAYS + w].present) begin
          total += runs[c * WAYS + w].length;
          run = c * WAYS + w;
        end
      end
      workload.append_record(runs[run], key, (64 - (total + 4) % 32) % 32);
      workload.close_run(runs[run]);
    end
  endfunction

  function automatic void random_runs(ref run_input runs[$], input shape s, input int absent_percent, input int damage_percent);
    runs.delete();
    for (int r = 0; r < RUN_COUNT; r++) begin
      if (workload_rng.chance(absent_percent)) begin
        runs.push_back(workload.empty_run());
      end else begin
        runs.push_back(workload.random_run(s));
        if (workload_rng.chance(damage_percent))
          workload.damage(runs[r]);
      end
    end
  endfunction

  function automatic job_plan random_plan(shape s, int absent_percent, int damage_percent);
    run_input runs[$];
    job_plan plan;
    random_runs(runs, s, absent_percent, damage_percent);
    plan = new_plan(runs);
    vary_absent(plan, 10);
    expect_outputs(plan);
    return plan;
  endfunction

  function automatic job_plan empty_plan();
    run_input runs[$];
    job_plan plan;
    for (int r = 0; r < RUN_COUNT; r++)
      runs.push_back(workload.empty_run());
    plan = new_plan(runs);
    expect_outputs(plan);
    return plan;
  endfunction

  function automatic job_plan listed_plan(run_input runs[$]);
    job_plan plan;
    plan = new_plan(runs);
    expect_outputs(plan);
    return plan;
  endfunction

  // TESTS
  task automatic test_workload();
    run_input core_runs[$];
    run_input runs[$];
    job_plan plan;
    real figure;
    settings(96, 1, 0, 0, 100, 100);
    for (int c = 0; c < 4; c++) begin
      workload.streak_runs(WAYS, 1000, core_runs);
      runs = {runs, core_runs};
    end
    plan = listed_plan(runs);
    expected_total_records = 0;
    for (int c = 0; c < 4; c++)
      expected_total_records += plan.models[c].records;
    start_job(plan);
    wait_jobs(60000);
    check_after_jobs(plan, 7'b0000100);
    if (window_end_cycle > window_start_cycle) begin
      figure = real'(window_end_records - window_start_records) * 1000.0 / real'(window_end_cycle - window_start_cycle);
      $display("FIGURE records_per_kcycle %0.1f", figure);
    end else begin
      fail("no steady-state window in the workload");
    end
  endtask

  task automatic test_random_merge();
    job_plan plan;
    shape s;
    s = new();
    s.records_max = 14;
    settings(96, 0, 1, 20, 70, 60);
    repeat (2) begin
      workload.new_key_space();
      plan = random_plan(s, 50, 0);
      start_job(plan);
      wait_jobs(60000);
      check_after_jobs(plan, 7'b0000100);
    end
  endtask

  task automatic test_run_errors();
    job_plan plan;
    run_input runs[$];
    shape s;
    s = new();
    s.records_max = 12;
    s.long_value_percent = 8;
    settings(96, 0, 1, 10, 90, 80);
    plan = random_plan(s, 60, 80);
    start_job(plan);
    wait_jobs(60000);
    check_after_jobs(plan, 7'b0000100);

    // Core 2 empty, and SLVERR from the first beat of some runs
    random_runs(runs, s, 60, 0);
    for (int w = 0; w < WAYS; w++)
      runs[2 * WAYS + w] = workload.empty_run();
    for (int r = 0; r < RUN_COUNT; r += 5)
      if (runs[r].present)
        runs[r].error_beat = 0;
    plan = new_plan(runs);
    vary_absent(plan, 10);
    expect_outputs(plan);
    start_job(plan);
    wait_jobs(60000);
    check_after_jobs(plan, 7'b0000100);

    plan = empty_plan();
    vary_absent(plan, 15);
    start_job(plan);
    wait_jobs(4000);
    check_after_jobs(plan, 7'b0000100);

    // One way of each tier fails at its first beat while the other ways of the tier are long and
    // still being parsed, so no parser may take another way's error beat for its own
    s.records_min = 30;
    s.records_max = 45;
    s.long_value_percent = 0;
    s.long_key_percent = 0;
    s.tie_percent = 0;
    s.ones_percent = 0;
    runs.delete();
    for (int r = 0; r < RUN_COUNT; r++) begin
      runs.push_back(workload.random_run(s));
      while (runs[r].length < 1100)
        runs[r] = workload.random_run(s);
      if (r % TIER_WAYS == (r / WAYS) % TIER_WAYS)
        runs[r].error_beat = 0;
    end
    plan = listed_plan(runs);
    start_job(plan);
    wait_jobs(80000);
    check_after_jobs(plan, 7'b0000100);

    beats_after_error(0, 1, '{8, 10}, '{18, 36}, 29);
    beats_after_error(WAYS + 5, 7, '{8, 8, 8, 8, 8, 8, 8, 4, 31, 4}, '{19, 19, 19, 19, 19, 19, 19, 5, 20, 5}, 222);
  endtask

  // One run alone, whose error beat is followed at once by OKAY beats of the same burst or of the
  // next read of the run. None of their bytes may take the place of the missing ones.
  task automatic beats_after_error(int run, int error_beat, int key_lengths[$], int value_lengths[$], int sent_bytes);
    run_input runs[$];
    job_plan plan;
    bytes_t key;
    int core;
    core = run / WAYS;
    for (int r = 0; r < RUN_COUNT; r++)
      runs.push_back(workload.empty_run());
    foreach (key_lengths[i]) begin
      key = workload.random_bytes(key_lengths[i], 0);
      key[0] = 8'(i);
      workload.append_record(runs[run], key, value_lengths[i]);
    end
    workload.close_run(runs[run]);
    runs[run].error_beat = error_beat;

    // Byte 256 is set high, so that a cut header completed from the next read asks for a value of
    // over 36 KB
    if (runs[run].length > 256)
      runs[run].data[256] = 8'h90;

    plan = listed_plan(runs);
    plan.exact_errors = 1;
    check(plan.models[core].output_bytes.size() == sent_bytes && plan.models[core].error_bits[run % WAYS],
          $sformatf("run %0d cut at beat %0d: the model sends %0d bytes, expected %0d with the error bit",
                    run, error_beat, plan.models[core].output_bytes.size(), sent_bytes));
    settings(0, 1, 0, 0, 100, 100);
    start_job(plan);
    wait_jobs(20000);
    check_after_jobs(plan, 7'b0000100);
  endtask

  // A start written while a job runs is held, a second one is rejected, and
  // so is a descriptor write while the start is held. DESC_ERROR needs a
  // run beyond 4 * WAYS, which exists only at WAYS = 8.
  task automatic test_back_to_back();
    job_plan first;
    job_plan second;
    job_plan third;
    logic [127:0] value;
    shape s;
    s = new();
    s.records_min = 20;
    s.records_max = 30;
    s.long_value_percent = 3;
    settings(96, 0, 1, 10, 90, 40);

    ring.read(0, TOP_CONFIG, value);
    check(value == 128'(WAYS | (4 << 8)), $sformatf("TOP_CONFIG reads %0x", value));
    first = random_plan(s, 40, 0);
    start_job(first);

    s.records_min = 2;
    s.records_max = 6;
    second = random_plan(s, 90, 0);
    write_descriptors(second);
    jobs.push_back(second);
    write_start();
    read_status(value);
    check(value[1:0] == 2'b11, $sformatf("TOP_STATUS with a start held is %08x", value[31:0]));
    write_start();
    ring.write(0, 8'(choices.range(0, RUN_COUNT - 1)), {1'b1, 31'h0, 32'd4096, 24'h0, 40'h12_3450_0000});
    read_status(value);
    check(value[1:0] == 2'b11 && value[4:3] == 2'b11, $sformatf("TOP_STATUS after rejected writes is %08x", value[31:0]));
    wait_jobs(120000);
    check_after_jobs(second, 7'b0011100);

    ring.read(0, 8'h05, value);
    check(value == '0, "DESC reads other than 0");
    ring.read(0, TOP_CTRL, value);
    check(value == '0, "TOP_CTRL reads other than 0");
    write_clear();
    check_after_jobs(null, 7'b0000000);

    // Both memories are empty after their jobs
    third = empty_plan();
    jobs.push_back(third);
    write_start();
    wait_jobs(4000);
    check_after_jobs(third, 7'b0000100);
  endtask

  // rst_n alone in mid-traffic, with reads outstanding and a packet open
  task automatic test_core_reset();
    job_plan plan;
    job_plan loaded;
    shape s;
    logic [127:0] value;
    bit read_done;
    s = new();
    s.records_min = 30;
    s.records_max = 50;
    settings(96, 0, 1, 10, 90, 50);

    plan = random_plan(s, 70, 0);
    start_job(plan);
    loaded = random_plan(s, 92, 0);
    write_descriptors(loaded);
    while (!(packet_open && jobs.size() > 0 && jobs[0].outstanding > 0))
      @(posedge clk);
    repeat (choices.range(0, 5))
      @(posedge clk);
    read_done = 0;
    fork
      begin
        #(15.0);
        ring.read(0, TOP_CONFIG, value);
        check(value == 128'(WAYS | (4 << 8)), "TOP_CONFIG during rst_n");
        read_done = 1;
      end
    join_none
    core_reset(RESET_MIN_NS);
    abandon_jobs();
    while (!read_done)
      @(posedge ring_clk);
    check_reset_status(7'b0);

    // Descriptors loaded before the reset are gone
    plan = empty_plan();
    jobs.push_back(plan);
    write_start();
    wait_jobs(4000);
    check_after_jobs(plan, 7'b0000100);

    // The same runs again with new data, checked byte for byte
    s.records_min = 3;
    s.records_max = 12;
    plan = random_plan(s, 60, 0);
    start_job(plan);
    wait_jobs(80000);
    check_after_jobs(plan, 7'b0000100);

    // Writes during a long reset are dropped
    write_clear();
    plan = random_plan(s, 80, 0);
    fork
      core_reset(RESET_MIN_NS * 6);
      begin
        #(10.0);
        ring.write(0, 8'h00, plan.descriptor[0]);
        write_start();
      end
    join
    abandon_jobs();
    repeat (choices.range(3, 20))
      @(posedge clk);
    check_reset_status(7'b1000000);
    write_clear();
    check_reset_status(7'b0);
    status_through_reset();
    valids_in_reset();
  endtask

  // ARVALID and TVALID held high against ARREADY and TREADY low when rst_n falls. Core 0 has a run
  // to read, and the other cores offer their empty beats at once.
  task automatic valids_in_reset();
    run_input runs[$];
    job_plan plan;
    shape s;
    longint deadline;
    s = new();
    s.records_min = 3;
    s.records_max = 12;
    settings(96, 0, 1, 0, 0, 0);
    for (int r = 0; r < RUN_COUNT; r++)
      runs.push_back(r == 0 ? workload.random_run(s) : workload.empty_run());
    plan = listed_plan(runs);
    start_job(plan);

    deadline = cycle + 2000;
    while (!(m_axi_arvalid === 1'b1 && m_axis_tvalid === 1'b1) && cycle < deadline)
      @(posedge clk);
    check(m_axi_arvalid === 1'b1 && m_axis_tvalid === 1'b1,
          $sformatf("ARVALID and TVALID were not both offered before the reset: arvalid %b tvalid %b", m_axi_arvalid, m_axis_tvalid));
    repeat (choices.range(0, 5))
      @(posedge clk);

    // The reset windows sample both at every edge and 10 ps after each pin edge
    check(m_axi_arvalid === 1'b1 && m_axis_tvalid === 1'b1, "ARVALID or TVALID dropped with ARREADY and TREADY low");
    core_reset(RESET_MIN_NS);
    abandon_jobs();
    settings(96, 0, 1, 10, 90, 50);
    check_reset_status(7'b0);

    // One run in each core, so that the job after the reset is short
    runs.delete();
    for (int r = 0; r < RUN_COUNT; r++)
      runs.push_back(r % WAYS == 0 ? workload.random_run(s) : workload.empty_run());
    plan = listed_plan(runs);
    start_job(plan);
    wait_jobs(40000);
    check_after_jobs(plan, 7'b0000100);
  endtask

  // Status copies through the end of rst_n. Each step first ends a job, so that every crossing
  // holds a status other than the one after reset, then reads one register at an offset from the
  // pin's rise. The copies must show the state after reset from 8 ring cycles after the pin falls.
  task automatic status_through_reset();
    job_plan plan;
    logic [127:0] value;
    int hops[$];
    int offsets[$];
    int hop;
    int offset;
    for (int step = 0; step < STATUS_STEPS; step++) begin
      hops.push_back(step % 5);
      offsets.push_back(STATUS_FIRST + step / 5);
    end

    // The top's copy also from 3 to 12 ring cycles, where a word left in its crossing by the
    // reset would show
    for (offset = 3; offset <= 12; offset++) begin
      if (offset >= STATUS_FIRST && offset < STATUS_FIRST + STATUS_STEPS / 5)
        continue;
      hops.push_back(0);
      offsets.push_back(offset);
    end

    foreach (hops[step]) begin
      hop = hops[step];
      offset = offsets[step];
      plan = empty_plan();
      start_job(plan);
      wait_jobs(4000);
      ring.wait_cycles(10);
      fork
        core_reset(RESET_MIN_NS);
        begin
          // The register is sampled as byte 2 reaches the node, hop + 3 ring cycles after the call
          #(RESET_MIN_NS + 10.0 * (offset - hop - 3));
          ring.read(hop, hop == 0 ? TOP_STATUS : CORE_STATUS, value);
        end
      join
      abandon_jobs();
      check(value == '0, $sformatf("%s read %0d ring cycles after rst_n rose is %05x, not the state after reset",
                                   hop == 0 ? "TOP_STATUS" : $sformatf("core %0d CORE_STATUS", hop - 1), offset, value[31:0]));
      repeat (4)
        @(posedge clk);
    end
  endtask

  // START swept across the end of rst_n: it is either dropped, with
  // DROPPED set, or taken, and then its job runs
  task automatic test_start_sweep();
    job_plan plan;
    logic [127:0] value;
    settings(96, 0, 1, 0, 100, 100);
    for (int step = 0; step < 10; step++) begin
      plan = empty_plan();
      plan.optional = 1;
      jobs.push_back(plan);
      // The frame ends from 40 ns before to 68 ns after the pin rises
      fork
        begin
          #(145.0 - 12.0 * step);
          core_reset(RESET_MIN_NS);
        end
        write_start();
      join
      ring.wait_cycles(40);
      ring.read(0, TOP_STATUS, value);
      note($sformatf("start sweep step %0d: %s", step, value[6] ? "dropped" : "taken"));
      if (value[6]) begin
        check(!plan.confirmed && value[0] == 1'b0, $sformatf("start both dropped and taken at step %0d", step));
        jobs.delete();
        write_clear();
      end else begin
        wait_jobs(4000);
        check_after_jobs(null, 7'b0000100);
        write_clear();
        jobs_ended = 0;
      end
      core_reset(RESET_MIN_NS);
      abandon_jobs();
      repeat (4)
        @(posedge clk);
    end
  endtask

  // The ring's frames first, then ring_rst_n alone: the job runs on, bytes
  // sent in reset are dropped, a frame in the first ring cycle after is
  // taken, and a descriptor write cut by the reset is applied whole or not
  // at all
  task automatic test_ring_reset();
    job_plan plan;
    run_input runs[$];
    shape s;
    logic [127:0] value;
    int run;

    ring_frames();

    s = new();
    s.records_min = 5;
    s.records_max = 15;
    settings(96, 0, 1, 10, 90, 60);

    plan = random_plan(s, 60, 0);
    start_job(plan);
    repeat (300)
      @(posedge clk);
    fork
      ring_reset(RESET_MIN_NS);
      begin
        #(12.0);
        ring.send(make_frame(1'b1, 0, TOP_CTRL, 128'h1, 3'b0), 5);
      end
    join
    repeat (3)
      @(posedge ring_clk);
    ring.read(0, TOP_CONFIG, value);
    check(value == 128'(WAYS | (4 << 8)), "TOP_CONFIG read in the first ring cycle after reset");
    wait_jobs(80000);
    check_after_jobs(plan, 7'b0000100);

    register_sweep(plan, 7'b0000100);

    for (int step = 0; step < 6; step++) begin
      s.records_min = 1;
      s.records_max = 6;
      plan = random_plan(s, 92, 0);
      run = choices.range(0, RUN_COUNT - 1);
      while (!plan.runs[run].present)
        run = (run + 1) % RUN_COUNT;
      plan.written[run] = 0;
      expect_optional(plan, run);
      write_descriptors(plan);

      // From the frame's 15th byte to 8 cycles after its end
      fork
        ring.send(make_frame(1'b1, 0, 8'(run), plan.descriptor[run], 3'b000), 18);
        begin
          ring.wait_cycles(15);
          #(step * 21.0);
          ring_reset(RESET_MIN_NS);
        end
      join
      repeat (4)
        @(posedge ring_clk);
      ring.returned.delete();
      jobs.push_back(plan);
      write_start();
      wait_jobs(40000);
      check_after_jobs(null, 7'b0000100);
      write_clear();
    end

    // Every core ends with a full beat
    random_runs(runs, s, 60, 0);
    whole_beats(runs);
    plan = new_plan(runs);
    vary_absent(plan, 10);
    expect_outputs(plan);
    for (int c = 0; c < 4; c++)
      check(plan.models[c].output_bytes.size() % 32 == 0, $sformatf("core %0d output of the full-beat job is not whole beats", c));
    start_job(plan);
    wait_jobs(40000);
    check_after_jobs(plan, 7'b0000100);
  endtask

  // REGISTER SWEEP
  // A decode that ignores or misreads one address bit answers one bit away from a register's own
  // address. The sweep reads those addresses at every node after a job, while the counts and
  // status are not zero, and writes the ones next to a register that takes writes. Every address
  // of every node would take 80 s of simulation here, against 40 s for all twelve runs.
  logic [127:0] sweep_top_status;
  logic [127:0] sweep_core[4][4];          // CORE_CTRL to CORE_CONFIG of each core

  function automatic logic [127:0] sweep_value(int hop, logic [7:0] address);
    if (hop == 0)
      return address == TOP_STATUS ? sweep_top_status : (address == TOP_CONFIG ? 128'(WAYS | (4 << 8)) : '0);
    return address <= CORE_CONFIG ? sweep_core[hop - 1][address[1:0]] : '0;
  endfunction

  function automatic bit sweep_mapped(int hop, logic [7:0] address);
    return hop == 0 ? address <= TOP_CONFIG : address <= CORE_CONFIG;
  endfunction

  function automatic logic [255:0] with_neighbours(logic [255:0] set, logic [7:0] address);
    for (int index = 0; index < 8; index++)
      set[address ^ (8'(1) << index)] = 1'b1;
    set[address] = 1'b1;
    return set;
  endfunction

  // Frames to any mix of nodes, sent with no gap between them and each checked as it comes back
  task automatic access_batch(input bit write, input int hops[$], input logic [7:0] addresses[$],
                              input logic [127:0] data[$], output logic [127:0] results[$]);
    logic [143:0] frames[$];
    logic [143:0] back;
    int waited;

    foreach (addresses[i])
      frames.push_back(make_frame(write, hops[i], addresses[i], data[i], 3'(i)));
    ring.returned.delete();
    ring.send_frames(frames);
    waited = 0;
    while (ring.returned.size() < frames.size() && waited < ring.nodes + 40) begin
      @(posedge ring_clk);
      waited++;
    end
    check(ring.returned.size() == frames.size(), $sformatf("%0d of %0d frames came back", ring.returned.size(), frames.size()));

    results.delete();
    foreach (ring.returned[i]) begin
      back = ring.returned[i];
      check(back[15:0] == {addresses[i], write, 1'b1, 3'b000, 3'(i)},
            $sformatf("frame %0d to hop %0d address %02x came back as %02x %02x", i, hops[i], addresses[i], back[7:0], back[15:8]));
      if (write)
        check(back[143:16] == data[i], $sformatf("write frame to hop %0d address %02x came back with its data changed", hops[i], addresses[i]));
      results.push_back(back[143:16]);
    end
  endtask

  task automatic sweep_read(logic [255:0] sets[5], string when);
    int hops[$];
    logic [7:0] addresses[$];
    logic [127:0] data[$];
    logic [127:0] values[$];

    for (int hop = 0; hop < 5; hop++)
      for (int address = 0; address < 256; address++)
        if (sets[hop][address]) begin
          hops.push_back(hop);
          addresses.push_back(8'(address));
          data.push_back('0);
        end
    access_batch(1'b0, hops, addresses, data, values);
    foreach (values[i])
      check(values[i] == sweep_value(hops[i], addresses[i]),
            $sformatf("%s address %02x %s reads %0x, expected %0x", hops[i] == 0 ? "top" : $sformatf("core %0d", hops[i] - 1),
                      addresses[i], when, values[i], sweep_value(hops[i], addresses[i])));
  endtask

  // CORE_CTRL is set for the first reads and cleared before the writes, because its bit 0 selects
  // internal keys in the ECO revision. DESC and TOP_CTRL take no write here.
  task automatic register_sweep(job_plan last, logic [6:0] sticky);
    logic [255:0] reads[5];
    logic [255:0] writes[5];
    logic [255:0] checked[5];
    int hops[$];
    logic [7:0] addresses[$];
    logic [127:0] data[$];
    logic [127:0] results[$];
    int match;

    // Values after the job
    sweep_top_status = 128'(sticky) | (128'(16'(jobs_ended)) << 16);
    for (int c = 0; c < 4; c++) begin
      match = last.outputs[c].complete();
      if (match < 0)
        match = 0;
      sweep_core[c][CORE_CTRL] = 128'($test$plusargs("eco"));
      sweep_core[c][CORE_STATUS] = {110'h0, 2'b10, 16'(last.outputs[c].expected_errors[match][WAYS-1:0])};
      sweep_core[c][CORE_RECORDS] = 128'(last.outputs[c].expected_records[match]);
      sweep_core[c][CORE_CONFIG] = 128'(WAYS);
      check(sweep_core[c][CORE_RECORDS] != '0, $sformatf("register sweep after a job without records in core %0d", c));
    end

    // Addresses by node
    reads[0] = with_neighbours(with_neighbours(with_neighbours('0, TOP_CTRL), TOP_STATUS), TOP_CONFIG);
    writes[0] = with_neighbours(with_neighbours(with_neighbours('0, TOP_CTRL), 8'h00), 8'h3f);
    for (int hop = 1; hop < 5; hop++) begin
      reads[hop] = '0;
      for (int address = 0; address <= CORE_CONFIG; address++)
        reads[hop] = with_neighbours(reads[hop], 8'(address));
      writes[hop] = with_neighbours('0, CORE_CTRL);
    end
    for (int hop = 0; hop < 5; hop++)
      for (int address = 0; address < 256; address++)
        if (sweep_mapped(hop, 8'(address)))
          writes[hop][address] = 1'b0;

    for (int c = 0; c < 4; c++)
      ring.write(c + 1, CORE_CTRL, 128'h1);
    sweep_read(reads, "after a job");
    for (int c = 0; c < 4; c++) begin
      ring.write(c + 1, CORE_CTRL, 128'h0);
      sweep_core[c][CORE_CTRL] = '0;
    end

    // Writes next to registers, then every register and every written address again
    for (int hop = 0; hop < 5; hop++)
      for (int address = 0; address < 256; address++)
        if (writes[hop][address]) begin
          hops.push_back(hop);
          addresses.push_back(8'(address));
          data.push_back({$urandom, $urandom, $urandom, $urandom} | {1'b1, 126'h0, 1'b1});
        end
    access_batch(1'b1, hops, addresses, data, results);
    checked[0] = writes[0];
    for (int hop = 1; hop < 5; hop++)
      checked[hop] = writes[hop] | 256'hf;
    checked[0][TOP_STATUS] = 1'b1;
    checked[0][TOP_CONFIG] = 1'b1;
    sweep_read(checked, "after the writes");
  endtask

  // Both resets at their minimum length from a random start, then each
  // reset swept across a descriptor write and its crossing
  task automatic test_both_resets();
    job_plan plan;
    shape s;
    int run;
    int kind;
    s = new();
    s.records_max = 5;
    settings(96, 0, 1, 0, 100, 100);
    plan = random_plan(s, 70, 0);
    start_job(plan);
    wait_jobs(40000);
    check_after_jobs(plan, 7'b0000100);

    for (int step = 0; step < 6; step++) begin
      kind = step % 3;
      plan = random_plan(s, 92, 0);
      run = choices.range(0, RUN_COUNT - 1);
      while (!plan.runs[run].present)
        run = (run + 1) % RUN_COUNT;
      ring.lossy = 1;
      fork
        write_descriptors(plan);
        begin
          while (ring.busy == 0)
            @(posedge ring_clk);
          ring.wait_cycles(12);
          #(step * 31.0);
          case (kind)
            0: core_reset(RESET_MIN_NS);
            1: ring_reset(RESET_MIN_NS);
            default: both_resets(RESET_MIN_NS);
          endcase
        end
      join
      repeat (4)
        @(posedge ring_clk);
      ring.lossy = 0;
      ring.returned.delete();
      if (kind != 1)
        abandon_jobs();
      write_clear();

      // Whatever survived, the job is loaded again whole
      write_descriptors(plan);
      jobs.push_back(plan);
      write_start();
      wait_jobs(40000);
      check_after_jobs(step == 5 ? plan : null, 7'b0000100);
      write_clear();
    end
  endtask

  // Runs that end early while later bursts are still out. Every run of the job is cut in its
  // first burst, and its later bursts come back long after every core has sent its last beat,
  // while the next job waits as pending on the same runs. Late beats must be dropped, the job
  // must stay busy until they are in, and no state of a run may reach the next job, whose runs
  // are all longer than a kilobyte and end cleanly.
  task automatic test_late_beats();
    job_plan cut;
    job_plan next;
    run_input runs[$];
    logic [127:0] value;
    shape s;
    int starts[$];
    int limit;
    longint deadline;

    // Runs of 400 to 1,000 bytes, so that every burst of a run is asked for at the start
    s = new();
    s.records_min = 8;
    s.records_max = 30;
    s.value_max = 60;
    s.long_key_percent = 0;
    s.long_value_percent = 0;
    for (int r = 0; r < RUN_COUNT; r++) begin
      runs.push_back(workload.random_run(s));
      while (runs[r].length < 400 || runs[r].length > 1000)
        runs[r] = workload.random_run(s);
      workload.record_starts(runs[r], starts);
      limit = 0;
      while (limit + 1 < starts.size() && starts[limit + 1] < 200)
        limit++;
      if (choices.chance(50))
        runs[r].data[starts[choices.range(0, limit)]] = 8'h00;
      else
        runs[r].error_beat = choices.range(0, 7);
    end
    cut = listed_plan(runs);
    cut.hold_late = 1;

    // Every request is out before the first data returns
    settings(1700, 0, 1, 0, 100, 100);
    write_descriptors_batch(cut);
    jobs.push_back(cut);
    write_start();

    s.records_min = 30;
    s.records_max = 45;
    s.value_max = 40;
    s.tie_percent = 10;
    runs.delete();
    for (int r = 0; r < RUN_COUNT; r++) begin
      runs.push_back(workload.random_run(s));
      while (runs[r].length < 1100 || runs[r].length > 1500)
        runs[r] = workload.random_run(s);
    end
    next = listed_plan(runs);
    write_descriptors_batch(next);
    jobs.push_back(next);
    write_start();

    // Every core has sent its last beat while the late bursts are held
    deadline = cycle + 15000;
    while (!(cut.core_finished[0] && cut.core_finished[1] && cut.core_finished[2] && cut.core_finished[3]) && cycle < deadline)
      @(posedge clk);
    check(jobs.size() == 2 && jobs[0] == cut && cut.outstanding > 0,
          $sformatf("late bursts were not out after the last beats: %0d jobs queued, %0d reads out", jobs.size(), cut.outstanding));
    read_status(value);
    check(value[2:0] == 3'b011 && cut.outstanding > 0,
          $sformatf("TOP_STATUS with late bursts out is %08x, expected busy and pending, not done", value[31:0]));
    settings(96, 0, 1, 0, 100, 100);
    cut.release_late = 1;

    // In mid-job no run of the next job has ended, so no error bit may show
    deadline = cycle + 20000;
    while (!(jobs.size() == 1 && jobs[0] == next) && cycle < deadline)
      @(posedge clk);
    repeat (600)
      @(posedge clk);
    check_error_bits(next);
    wait_jobs(80000);
    check_after_jobs(next, 7'b0000100);
    for (int r = 0; r < RUN_COUNT; r++)
      check(next.reads[r] > 0, $sformatf("run %0d of the job after the late beats was never read", r));
  endtask

  // Descriptor memories hold random words after power-up, and each job writes only a few runs.
  // No run without a valid descriptor may be read, in either memory, nor a run of an older job
  // whose words are still in the memory.
  task automatic test_unwritten_runs();
    job_plan plans[$];
    job_plan plan;
    run_input runs[$];
    shape s;
    int picks;
    int run;
    s = new();
    s.records_min = 2;
    s.records_max = 8;
    s.long_value_percent = 0;
    settings(96, 0, 1, 10, 90, 80);

    for (int job = 0; job < 3; job++) begin
      runs.delete();
      for (int r = 0; r < RUN_COUNT; r++)
        runs.push_back(workload.empty_run());
      picks = choices.range(2, 4);
      while (picks > 0) begin
        run = choices.range(0, RUN_COUNT - 1);
        if (runs[run].present || (job == 2 && plans[0].runs[run].present))
          continue;
        runs[run] = workload.random_run(s);
        if (runs[run].present)
          picks--;
      end
      plan = listed_plan(runs);

      // An older job's run written again as not valid or as empty
      if (job == 2) begin
        for (int r = 0; r < RUN_COUNT && picks < 2; r++) begin
          if (!plans[0].runs[r].present)
            continue;
          plan.written[r] = 1;
          plan.descriptor[r] = plans[0].descriptor[r];
          if (picks == 0)
            plan.descriptor[r][127] = 1'b0;
          else
            plan.descriptor[r][95:64] = '0;
          picks++;
        end
      end
      plans.push_back(plan);

      // The second job is loaded while the first runs, and starts when it ends
      if (job == 1) begin
        write_descriptors(plan);
        jobs.push_back(plan);
        write_start();
        wait_jobs(40000);
        check_after_jobs(plan, 7'b0000100);
      end else begin
        start_job(plan);
        if (job == 2) begin
          wait_jobs(40000);
          check_after_jobs(plan, 7'b0000100);
        end
      end
    end
    foreach (plans[j])
      for (int r = 0; r < RUN_COUNT; r++)
        check((plans[j].reads[r] > 0) == plans[j].runs[r].present,
              $sformatf("job %0d run %0d was read %0d times, present %0d", j, r, plans[j].reads[r], plans[j].runs[r].present));
  endtask

  // Frames to every node and past the last one, registers, partial and
  // back-to-back frames, from the state after reset
  task automatic ring_frames();
    logic [127:0] value;
    logic [143:0] frames[$];

    ring.read(0, TOP_CONFIG, value);
    check(value == 128'(WAYS | (4 << 8)), $sformatf("TOP_CONFIG reads %0x", value));
    ring.read(0, TOP_STATUS, value);
    check(value == '0, $sformatf("TOP_STATUS after reset reads %0x", value));
    for (int c = 0; c < 4; c++) begin
      ring.read(c + 1, CORE_CONFIG, value);
      check(value == 128'(WAYS), $sformatf("core %0d CORE_CONFIG reads %0x", c, value));
      ring.read(c + 1, CORE_STATUS, value);
      check(value == '0, $sformatf("core %0d CORE_STATUS after reset reads %0x", c, value));
      ring.read(c + 1, CORE_RECORDS, value);
      check(value == '0, $sformatf("core %0d CORE_RECORDS after reset reads %0x", c, value));
    end
    ring.read(0, 8'h80, value);
    check(value == '0, "unmapped top register did not read as 0");
    ring.write(0, 8'h43, '1);
    ring.read(5, TOP_STATUS, value);
    ring.write(7, TOP_CTRL, 128'h1);
    ring.read(6, 8'h00, value);

    // A partial START frame is dropped
    ring.send(make_frame(1'b1, 0, TOP_CTRL, 128'h1, 3'b0), 17);
    ring.wait_cycles(30);
    ring.read(0, TOP_STATUS, value);
    check(value == '0, $sformatf("partial START frame acted: TOP_STATUS %0x", value));

    frames.delete();
    frames.push_back(make_frame(1'b0, 4, CORE_CONFIG, '0, 3'b011));
    frames.push_back(make_frame(1'b0, 0, TOP_CONFIG, '0, 3'b100));
    frames.push_back(make_frame(1'b1, 6, 8'h00, 128'hab, 3'b000));
    frames.push_back(make_frame(1'b0, 2, CORE_RECORDS, 128'h77, 3'b000));
    ring.returned.delete();
    ring.send_frames(frames);
    ring.wait_cycles(12);
    check(ring.returned.size() == 4, $sformatf("%0d of 4 back-to-back frames came back", ring.returned.size()));
    if (ring.returned.size() == 4) begin
      check(ring.returned[0][143:16] == 128'(WAYS) && ring.returned[0][7:0] == 8'b0100_0011, "first back-to-back frame");
      check(ring.returned[1][143:16] == 128'(WAYS | (4 << 8)) && ring.returned[1][7:0] == 8'b0100_0100, "second back-to-back frame");
      check(ring.returned[2][143:16] == 128'hab && ring.returned[2][7:0] == 8'b1000_1000, "third back-to-back frame");
      check(ring.returned[3][143:16] == '0 && ring.returned[3][7:0] == 8'b0100_0000, "fourth back-to-back frame");
    end
  endtask

  // Run r goes to core r / WAYS and way r % WAYS, which the ARID check and the core models
  // follow. Every run with r % 16 of 8 or more is present, since those runs had no bank when the
  // map was fixed at 16 ways. Below 16 ways, valid descriptors of the runs from 4 * WAYS to 63
  // are written for the first job: none may be read, DESC_ERROR is set, and the next job on the
  // same memory finds their valid bits cleared.
  task automatic test_run_map();
    job_plan plan;
    run_input runs[$];
    shape s;
    int desc_error;
    s = new();
    s.records_min = 3;
    s.records_max = 10;
    s.long_value_percent = 5;
    settings(96, 0, 1, 10, 90, 80);

    // A wrong value here is the check's failing case
    desc_error = RUN_COUNT < DESC_RUNS;
    void'($value$plusargs("desc_error=%d", desc_error));

    for (int job = 0; job < 3; job++) begin
      runs.delete();
      for (int r = 0; r < RUN_COUNT; r++)
        runs.push_back(r % 16 >= 8 ? workload.random_run(s) : workload.empty_run());
      plan = listed_plan(runs);
      write_descriptors(plan);
      if (job == 0)
        for (int r = RUN_COUNT; r < DESC_RUNS; r++)
          ring.write(0, 8'(r), {1'b1, 31'h0, 32'(choices.range(1, 5000)), 24'h0, run_base(plan.region, r)});
      jobs.push_back(plan);
      write_start();
      wait_jobs(60000);
      check_after_jobs(plan, (job == 0 && desc_error != 0) ? 7'b0100100 : 7'b0000100);
      write_clear();
    end
  endtask

  // Long keys and values, prefix ties, keys of eight 0xFF bytes and a tie
  // that reads into a refilled quarter, one kind per core
  task automatic test_ties_long();
    run_input core_runs[$];
    run_input runs[$];
    job_plan plan;
    settings(96, 0, 1, 10, 80, 50);
    workload.refill_tie_runs(WAYS, 2, WAYS / 2 + 1, core_runs);
    runs = {runs, core_runs};
    workload.tier_tie_runs(WAYS, 6 % WAYS, 1, 3, 24, core_runs);
    runs = {runs, core_runs};
    workload.ones_runs(WAYS, core_runs);
    runs = {runs, core_runs};
    workload.trailer_runs(WAYS, WAYS, core_runs);
    runs = {runs, core_runs};
    plan = listed_plan(runs);
    start_job(plan);
    wait_jobs(80000);
    check_after_jobs(plan, 7'b0000100);
  endtask

  // Back-to-back bursts for one core, then responses reordered and
  // interleaved across IDs for all four
  task automatic test_fill_bursts();
    run_input runs[$];
    job_plan plan;
    shape s;
    s = new();
    s.records_min = 20;
    s.records_max = 35;
    s.long_value_percent = 0;
    s.tie_percent = 5;
    s.long_key_percent = 0;
    settings(96, 1, 0, 0, 100, 100);
    for (int r = 0; r < RUN_COUNT; r++)
      runs.push_back(r < WAYS ? workload.random_run(s) : workload.empty_run());
    plan = listed_plan(runs);
    start_job(plan);
    wait_jobs(60000);
    check_after_jobs(plan, 7'b0000100);

    settings(96, 0, 1, 0, 100, 100);
    s.records_min = 5;
    s.records_max = 15;
    plan = random_plan(s, 70, 0);
    start_job(plan);
    wait_jobs(80000);
    check_after_jobs(plan, 7'b0000100);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random_merge";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    traffic = new(longint'(seed) * 8 + 1);
    pacing = new(longint'(seed) * 8 + 2);
    choices = new(longint'(seed) * 8 + 3);
    workload_rng = new(longint'(seed) * 8);
    workload = new(workload_rng);
    ring.nodes = 5;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    m_axi_arready = 1'b0;
    m_axi_rvalid = 1'b0;
    m_axi_rdata = '0;
    m_axi_rid = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 1'b0;
    m_axis_tready = 1'b0;
    cycle = 0;
    clk_low_edges = 0;
    clk_high_edges = 0;
    ring_low_edges = 0;
    ring_high_edges = 0;
    clk_reset_seen = 0;
    ring_reset_seen = 0;
    next_region = 0;
    jobs_ended = 0;
    ar_held = 0;
    stream_held = 0;
    packet_open = 0;
    packet_beats = 0;
    packet_core = 0;
    for (int c = 0; c < 4; c++)
      stream_failed[c] = 0;
    window_start_cycle = -1;
    window_end_cycle = -1;
    window_start_records = 0;
    window_end_records = 0;
    total_records = 0;
    expected_total_records = 0;
    settings(96, 0, 1, 0, 100, 100);
    $display("neuse_mrg_tb test %s seed %0d WAYS %0d period %0.3f ns", test_name, seed, WAYS, period_ns);

    #(RESET_MIN_NS + 3.1);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4)
      @(posedge ring_clk);

    case (test_name)
      "workload":      test_workload();
      "random_merge":  test_random_merge();
      "run_errors":    test_run_errors();
      "back_to_back":  test_back_to_back();
      "core_reset":    test_core_reset();
      "start_sweep":   test_start_sweep();
      "ring_reset":    test_ring_reset();
      "both_resets":   test_both_resets();
      "ties_long":     test_ties_long();
      "fill_bursts":   test_fill_bursts();
      "late_beats":    test_late_beats();
      "unwritten_runs": test_unwritten_runs();
      "run_map":       test_run_map();
      default:         fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

  // WATCHDOG
  initial begin
    #(3_000_000.0);
    fail("watchdog: the test ran past 3 ms");
    finish_bench();
  end

  always @(posedge clk)
    if (failures >= 20)
      finish_bench();

endmodule
