// Four-state reset check of either level: no control output unknown after both resets.
`timescale 1ns/100fs

module xcheck_tb;
  import neuse_pkg::*;

  localparam realtime CLK_PERIOD = 0.851ns;
  localparam realtime RING_PERIOD = 10ns;
  localparam realtime RING_OFFSET = 3.3ns;
  localparam realtime RESET_LENGTH = 80ns;   // minimum low time of either reset
  localparam int OUT_OF_RESET_EDGE = 3;      // the level leaves reset on this edge after the pin rises
  localparam int IDLE_RING_CYCLES = 300;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ready = 1'b0;

  logic       ring_out_valid;
  logic [7:0] ring_out_data;
  logic [8:0] scan_out;

`ifdef XCHECK_TOP
  logic         m_axi_arvalid;
  logic [39:0]  m_axi_araddr;
  logic [5:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rready;
  logic         m_axis_tvalid;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [1:0]   m_axis_tid;
  logic         m_axis_tuser;

  // DUT
  // Every input is idle: no valid, no ring byte, scan off. The readies are low for the first half of the
  // idle time and high for the second.
  neuse_mrg u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(ready),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arid(m_axi_arid),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid(1'b0),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata('0),
    .m_axi_rid('0),
    .m_axi_rresp('0),
    .m_axi_rlast(1'b0),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(ready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tid(m_axis_tid),
    .m_axis_tuser(m_axis_tuser),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // CONTROL OUTPUTS
  // Addresses, data and their qualifiers (ID, length, size, burst, keep, ring data) are left out: the
  // protocols leave them free while their valid is low, which is all the time here. scan_out is a test output.
  localparam int CLK_CONTROLS = 5;
  wire [0:CLK_CONTROLS-1] clk_controls = {m_axi_arvalid, m_axi_rready, m_axis_tvalid, m_axis_tlast, m_axis_tuser};
  string clk_names [CLK_CONTROLS] = '{"m_axi_arvalid", "m_axi_rready", "m_axis_tvalid", "m_axis_tlast",
    "m_axis_tuser"};
`else
  logic                fill_ready;
  logic                refill_valid;
  logic [WAY_BITS-1:0] refill_way;
  logic                out_valid;
  logic [255:0]        out_data;
  logic [31:0]         out_keep;
  logic                out_last;
  logic                job_done;

  // DUT
  // Every input is idle: no valid, no job start, no ring byte, scan off. The readies are low for the first
  // half of the idle time and high for the second.
  merge_core u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out),
    .fill_valid(1'b0),
    .fill_ready(fill_ready),
    .fill_way('0),
    .fill_data('0),
    .fill_error(1'b0),
    .fill_final(1'b0),
    .fill_bytes(6'd32),
    .refill_valid(refill_valid),
    .refill_ready(ready),
    .refill_way(refill_way),
    .out_valid(out_valid),
    .out_ready(ready),
    .out_data(out_data),
    .out_keep(out_keep),
    .out_last(out_last),
    .job_start(1'b0),
    .job_ways('0),
    .job_done(job_done)
  );

  // CONTROL OUTPUTS
  // Data and its qualifiers (out_data, out_keep, refill_way, ring_out_data) are left out: they mean nothing
  // while their valid is low, which is all the time here. scan_out is a test output.
  localparam int CLK_CONTROLS = 5;
  wire [0:CLK_CONTROLS-1] clk_controls = {fill_ready, refill_valid, out_valid, out_last, job_done};
  string clk_names [CLK_CONTROLS] = '{"fill_ready", "refill_valid", "out_valid", "out_last", "job_done"};
`endif

  wire [0:0] ring_controls = ring_out_valid;
  string ring_names [1] = '{"ring_out_valid"};

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #RING_OFFSET;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // RESETS
  // Both resets are low from the start, with every register unknown, for exactly their minimum length.
  bit done = 1'b0;

  initial begin
    #RESET_LENGTH;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (IDLE_RING_CYCLES / 2) @(posedge ring_clk);
    ready = 1'b1;
    repeat (IDLE_RING_CYCLES - IDLE_RING_CYCLES / 2) @(posedge ring_clk);
    done = 1'b1;
  end

  // SAMPLING
  int clk_edges = 0;
  int ring_edges = 0;
  int clk_samples = 0;
  int ring_samples = 0;
  int unknowns = 0;
  realtime clk_first_known [CLK_CONTROLS];
  realtime ring_first_known [1];

  initial begin
    foreach (clk_first_known[index]) clk_first_known[index] = -1;
    foreach (ring_first_known[index]) ring_first_known[index] = -1;
  end

  always @(posedge clk) begin
    if (rst_n) clk_edges++;
    foreach (clk_first_known[index])
      if (clk_first_known[index] < 0 && !$isunknown(clk_controls[index])) clk_first_known[index] = $realtime;
    if (clk_edges >= OUT_OF_RESET_EDGE && !done) begin
      clk_samples++;
      foreach (clk_names[index])
        if ($isunknown(clk_controls[index])) begin
          if (unknowns < 10)
            $display("XCHECK UNKNOWN %s = %b at clk edge %0d after reset, %0.3f ns", clk_names[index],
              clk_controls[index], clk_edges, $realtime);
          unknowns++;
        end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n) ring_edges++;
    foreach (ring_first_known[index])
      if (ring_first_known[index] < 0 && !$isunknown(ring_controls[index])) ring_first_known[index] = $realtime;
    if (ring_edges >= OUT_OF_RESET_EDGE && !done) begin
      ring_samples++;
      foreach (ring_names[index])
        if ($isunknown(ring_controls[index])) begin
          if (unknowns < 10)
            $display("XCHECK UNKNOWN %s = %b at ring_clk edge %0d after reset, %0.3f ns", ring_names[index],
              ring_controls[index], ring_edges, $realtime);
          unknowns++;
        end
    end
  end

  // VERDICT
  initial begin
    wait (done);
    foreach (clk_names[index])
      $display("XCHECK %s first known at %0.3f ns", clk_names[index], clk_first_known[index]);
    foreach (ring_names[index])
      $display("XCHECK %s first known at %0.3f ns", ring_names[index], ring_first_known[index]);
    if (clk_samples < 100 || ring_samples < 100)
      $fatal(1, "XCHECK FAIL: only %0d clk and %0d ring_clk samples", clk_samples, ring_samples);
    if (unknowns != 0)
      $fatal(1, "XCHECK FAIL: %0d unknown control outputs in %0d clk and %0d ring_clk samples", unknowns,
        clk_samples, ring_samples);
    $display("XCHECK PASS: %0d control outputs known in %0d clk and %0d ring_clk samples",
      CLK_CONTROLS + 1, clk_samples, ring_samples);
    $finish;
  end

endmodule
