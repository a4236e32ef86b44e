// Neuse-MRG top: four merge cores, descriptor store, prefetch and output staging.
module neuse_mrg
  import neuse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [5:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [255:0] m_axi_rdata,
  input  logic [5:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tid,
  output logic         m_axis_tuser,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // RESETS
  // The clk reset is built from its synchronizer here, not with reset_sync, because rready is
  // loaded from the synchronizer's output so that it is high in the first cycle out of reset.
  logic rst_n_synced;
  logic reset;
  logic ring_reset;
  logic checks_on;
  logic ring_checks_on;
  logic ring_reset_seen;
  logic clk_reset_seen;
  logic clk_cross_reset;
  logic ring_cross_reset;

  sync_cell u_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_n_synced)
  );

  always_ff @(posedge clk) begin
    reset <= !rst_n_synced;
  end

  reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .reset(ring_reset)
  );

  // The assertions wait for the reset pin and then for the synchronized reset to end, since from a
  // random power-up state the synchronizer can read low before any reset has reached the logic.
  assign checks_on = rst_n && !reset;
  assign ring_checks_on = ring_rst_n && !ring_reset;

  // VALID OUTPUTS IN RESET
  // rst_n is ARESETn of the read manager and of the stream, which must hold ARVALID and TVALID low for
  // as long as it is low. The registers behind them clear only when the synchronized reset arrives,
  // three clk edges after the pin falls, so the pin itself gates both outputs. When the pin rises,
  // the registers have been cleared and stay so for three more edges, so the rise never reaches a port.
  logic arvalid_held;
  logic tvalid_held;

  assign m_axi_arvalid = arvalid_held && rst_n;
  assign m_axis_tvalid = tvalid_held && rst_n;

  // CROSSING RESETS
  sync_cell u_ring_reset_to_clk (
    .clk(clk),
    .d(ring_reset),
    .q(ring_reset_seen)
  );

  sync_cell u_clk_reset_to_ring (
    .clk(ring_clk),
    .d(reset),
    .q(clk_reset_seen)
  );

  always_ff @(posedge clk) begin
    clk_cross_reset <= reset || ring_reset_seen;
  end

  always_ff @(posedge ring_clk) begin
    ring_cross_reset <= ring_reset || clk_reset_seen;
  end

  // SIGNALS
  logic [CORES:0]                   ring_valid;
  logic [CORES:0][7:0]              ring_data;
  logic [CORES:0][8:0]              scan_chain;

  logic                             desc_write;
  logic                             desc_accept;
  logic [RUN_BITS-1:0]              desc_index;
  logic [31:0]                      desc_base;
  logic [31:0]                      desc_length;
  logic                             desc_valid;
  logic                             start;
  logic                             clear;
  logic [STATUS_BITS-1:0]           status;

  logic                             active_bank;
  logic [DESC_RUNS-1:0]             active_valid;
  logic                             job_end;
  logic                             job_start;
  logic                             job_running;
  logic [CORES*WAYS-1:0]            job_ways;
  logic [CORES-1:0]                 job_done;
  logic [CORES-1:0]                 core_sent;

  logic                             fetch_enable;
  logic                             fetch_write;
  logic [RUN_BITS:0]                fetch_addr;
  logic [63:0]                      fetch_wdata;
  logic [63:0]                      fetch_rdata;
  logic                             fetch_idle;

  logic [CORES-1:0]                 refill_valid;
  logic [CORES-1:0]                 refill_ready;
  logic [CORES-1:0][WAY_BITS-1:0]   refill_way;

  logic                             burst_done;
  logic [ID_BITS-1:0]               burst_id;
  logic                             lookup_final;
  logic [5:0]                       lookup_bytes;

  logic [CORES-1:0]                 fill_valid;
  logic [CORES-1:0]                 fill_ready;
  logic [WAY_BITS-1:0]              fill_way;
  logic [BEAT_BITS-1:0]             fill_data;
  logic                             fill_error;
  logic                             fill_final;
  logic [5:0]                       fill_bytes;
  logic                             fill_idle;

  logic [CORES-1:0]                 out_valid;
  logic [CORES-1:0]                 out_ready;
  logic [CORES-1:0][BEAT_BITS-1:0]  out_data;
  logic [CORES-1:0][31:0]           out_keep;
  logic [CORES-1:0]                 out_last;

  logic [CORES-1:0]                 packet_ready;
  logic [CORES-1:0]                 head_valid;
  logic [CORES-1:0][BEAT_BITS-1:0]  head_data;
  logic [CORES-1:0]                 head_last;
  logic [CORES-1:0][31:0]           last_keep;
  logic [CORES-1:0]                 pop;

  // RING AND SCAN
  // The top's own scan segment is stitched in the layout after core 3.
  assign ring_out_valid = ring_valid[CORES];
  assign ring_out_data = ring_data[CORES];
  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[CORES];

  // REGISTERS AND JOB CONTROL
  top_regs u_regs (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .checks_on(ring_checks_on),
    .ring_cross_reset(ring_cross_reset),
    .clk_reset_seen(clk_reset_seen),
    .clk(clk),
    .clk_cross_reset(clk_cross_reset),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_valid[0]),
    .ring_out_data(ring_data[0]),
    .desc_write(desc_write),
    .desc_index(desc_index),
    .desc_base(desc_base),
    .desc_length(desc_length),
    .desc_valid(desc_valid),
    .start(start),
    .clear(clear),
    .status(status)
  );

  job_control u_job (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .start(start),
    .clear(clear),
    .desc_write(desc_write),
    .desc_accept(desc_accept),
    .active_bank(active_bank),
    .active_valid(active_valid),
    .job_end(job_end),
    .job_start(job_start),
    .job_running(job_running),
    .job_ways(job_ways),
    .core_done(job_done),
    .core_sent(core_sent),
    .fetch_idle(fetch_idle),
    .fill_idle(fill_idle),
    .status(status)
  );

  desc_store u_desc (
    .clk(clk),
    .reset(reset),
    .checks_on(checks_on),
    .scan_en(scan_en),
    .active_bank(active_bank),
    .desc_write(desc_accept),
    .desc_index(desc_index),
    .desc_base(desc_base),
    .desc_length(desc_length),
    .desc_valid(desc_valid),
    .job_end(job_end),
    .active_valid(active_valid),
    .fetch_enable(fetch_enable),
    .fetch_write(fetch_write),
    .fetch_addr(fetch_addr),
    .fetch_wdata(fetch_wdata),
    .fetch_rdata(fetch_rdata)
  );

  // READ PATH
  prefetch_scheduler u_prefetch (
    .clk(clk),
    .reset(reset),
    .checks_on(checks_on),
    .scan_en(scan_en),
    .job_start(job_start),
    .job_running(job_running),
    .refill_valid(refill_valid),
    .refill_way(refill_way),
    .refill_ready(refill_ready),
    .desc_enable(fetch_enable),
    .desc_write(fetch_write),
    .desc_addr(fetch_addr),
    .desc_wdata(fetch_wdata),
    .desc_rdata(fetch_rdata),
    .m_axi_arvalid(arvalid_held),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arid(m_axi_arid),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .burst_done(burst_done),
    .burst_id(burst_id),
    .lookup_id(burst_id),
    .lookup_final(lookup_final),
    .lookup_bytes(lookup_bytes),
    .fetch_idle(fetch_idle)
  );

  fill_distributor u_fill (
    .clk(clk),
    .reset(reset),
    .checks_on(checks_on),
    .reset_next(!rst_n_synced),
    .scan_en(scan_en),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rid(m_axi_rid),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .burst_done(burst_done),
    .burst_id(burst_id),
    .lookup_final(lookup_final),
    .lookup_bytes(lookup_bytes),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_way(fill_way),
    .fill_data(fill_data),
    .fill_error(fill_error),
    .fill_final(fill_final),
    .fill_bytes(fill_bytes),
    .fill_idle(fill_idle)
  );

  // OUTPUT PATH
  for (genvar core = 0; core < CORES; core++) begin : g_stage
    stage_buffer u_stage (
      .clk(clk),
      .reset(reset),
      .checks_on(checks_on),
      .scan_en(scan_en),
      .core_valid(out_valid[core]),
      .core_ready(out_ready[core]),
      .core_data(out_data[core]),
      .core_keep(out_keep[core]),
      .core_last(out_last[core]),
      .packet_ready(packet_ready[core]),
      .head_valid(head_valid[core]),
      .head_data(head_data[core]),
      .head_last(head_last[core]),
      .last_keep(last_keep[core]),
      .pop(pop[core])
    );
  end

  output_arbiter u_output (
    .clk(clk),
    .reset(reset),
    .checks_on(checks_on),
    .scan_en(scan_en),
    .packet_ready(packet_ready),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_last(head_last),
    .last_keep(last_keep),
    .pop(pop),
    .core_sent(core_sent),
    .m_axis_tvalid(tvalid_held),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tid(m_axis_tid),
    .m_axis_tuser(m_axis_tuser)
  );

  // MERGE CORES
  merge_core u_core0 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_valid[0]),
    .ring_in_data(ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data(ring_data[1]),
    .scan_en(scan_en),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1]),
    .fill_valid(fill_valid[0]),
    .fill_ready(fill_ready[0]),
    .fill_way(fill_way),
    .fill_data(fill_data),
    .fill_error(fill_error),
    .fill_final(fill_final),
    .fill_bytes(fill_bytes),
    .refill_valid(refill_valid[0]),
    .refill_ready(refill_ready[0]),
    .refill_way(refill_way[0]),
    .out_valid(out_valid[0]),
    .out_ready(out_ready[0]),
    .out_data(out_data[0]),
    .out_keep(out_keep[0]),
    .out_last(out_last[0]),
    .job_start(job_start),
    .job_ways(job_ways[0*WAYS +: WAYS]),
    .job_done(job_done[0])
  );

  merge_core u_core1 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_valid[1]),
    .ring_in_data(ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data(ring_data[2]),
    .scan_en(scan_en),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2]),
    .fill_valid(fill_valid[1]),
    .fill_ready(fill_ready[1]),
    .fill_way(fill_way),
    .fill_data(fill_data),
    .fill_error(fill_error),
    .fill_final(fill_final),
    .fill_bytes(fill_bytes),
    .refill_valid(refill_valid[1]),
    .refill_ready(refill_ready[1]),
    .refill_way(refill_way[1]),
    .out_valid(out_valid[1]),
    .out_ready(out_ready[1]),
    .out_data(out_data[1]),
    .out_keep(out_keep[1]),
    .out_last(out_last[1]),
    .job_start(job_start),
    .job_ways(job_ways[1*WAYS +: WAYS]),
    .job_done(job_done[1])
  );

  merge_core u_core2 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_valid[2]),
    .ring_in_data(ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data(ring_data[3]),
    .scan_en(scan_en),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[3]),
    .fill_valid(fill_valid[2]),
    .fill_ready(fill_ready[2]),
    .fill_way(fill_way),
    .fill_data(fill_data),
    .fill_error(fill_error),
    .fill_final(fill_final),
    .fill_bytes(fill_bytes),
    .refill_valid(refill_valid[2]),
    .refill_ready(refill_ready[2]),
    .refill_way(refill_way[2]),
    .out_valid(out_valid[2]),
    .out_ready(out_ready[2]),
    .out_data(out_data[2]),
    .out_keep(out_keep[2]),
    .out_last(out_last[2]),
    .job_start(job_start),
    .job_ways(job_ways[2*WAYS +: WAYS]),
    .job_done(job_done[2])
  );

  merge_core u_core3 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_valid[3]),
    .ring_in_data(ring_data[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data(ring_data[4]),
    .scan_en(scan_en),
    .scan_in(scan_chain[3]),
    .scan_out(scan_chain[4]),
    .fill_valid(fill_valid[3]),
    .fill_ready(fill_ready[3]),
    .fill_way(fill_way),
    .fill_data(fill_data),
    .fill_error(fill_error),
    .fill_final(fill_final),
    .fill_bytes(fill_bytes),
    .refill_valid(refill_valid[3]),
    .refill_ready(refill_ready[3]),
    .refill_way(refill_way[3]),
    .out_valid(out_valid[3]),
    .out_ready(out_ready[3]),
    .out_data(out_data[3]),
    .out_keep(out_keep[3]),
    .out_last(out_last[3]),
    .job_start(job_start),
    .job_ways(job_ways[3*WAYS +: WAYS]),
    .job_done(job_done[3])
  );

endmodule
