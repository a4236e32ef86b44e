// Scan shift bench: a pseudo-random pattern through every chain of a layout's netlist.
`timescale 1ns/1ps

`ifndef SCAN_DUT
`define SCAN_DUT merge_core
`endif

module scan_tb;

  localparam int CHAINS = 9;
  localparam int RING_CHAIN = 8;
  localparam int WINDOW = 256;           // bits compared after each chain fills
  localparam realtime PERIOD = 10ns;     // shift mode, both clocks
  localparam realtime RING_OFFSET = 3ns;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int unsigned seed = 1;
  int failures = 0;
  int finished = 0;
  int longest = 0;

  // DUT
  // Only the clock, reset, ring and scan ports are driven. With scan_en high every flop takes SI and every
  // clock gate is open, so the other inputs cannot reach a chain.
  `SCAN_DUT u_dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #RING_OFFSET;
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // CHAINS
  // Bit k of the pattern goes in before rising edge k. After edge k the output holds bit k - length + 1, so the
  // output is first known after exactly length edges, and then follows the pattern, inverted for an
  // inverting chain.
  for (genvar index = 0; index < CHAINS; index++) begin : g_chain
    wire chain_clock = (index == RING_CHAIN) ? ring_clk : clk;

    initial begin
      int length;
      int polarity;
      int total;
      int first_known;
      int mismatches;
      bit pattern[];
      logic expected;
      logic observed;
      int unsigned state;

      if (!$value$plusargs($sformatf("chain%0d_length=%%d", index), length) || length < 1)
        $fatal(1, "SCAN FAIL chain %0d: no length given", index);
      if (!$value$plusargs($sformatf("chain%0d_polarity=%%d", index), polarity))
        $fatal(1, "SCAN FAIL chain %0d: no polarity given", index);
      total = length + WINDOW;
      if (total > longest) longest = total;

      // Xorshift pattern, one stream a chain
      void'($value$plusargs("seed=%d", seed));
      state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b) ^ (index * 32'hc2b2ae35);
      if (state == 0) state = 1;
      pattern = new[total];
      foreach (pattern[bit_index]) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[bit_index] = state[0];
      end

      first_known = -1;
      mismatches = 0;
      for (int cycle = 0; cycle < total; cycle++) begin
        scan_in[index] = pattern[cycle];
        @(negedge chain_clock);
        observed = scan_out[index];
        if (first_known < 0 && !$isunknown(observed)) first_known = cycle;
        if (cycle >= length - 1) begin
          expected = pattern[cycle - length + 1] ^ polarity[0];
          if (observed !== expected) begin
            if (mismatches < 4)
              $display("SCAN MISMATCH chain %0d after %0d shifts: %b, expected %b", index, cycle + 1,
                observed, expected);
            mismatches++;
          end
        end
      end

      if (first_known != length - 1 || mismatches != 0) begin
        $display("SCAN FAIL chain %0d: length %0d, first known output after %0d shifts, %0d of %0d bits wrong",
          index, length, first_known + 1, mismatches, WINDOW + 1);
        failures++;
      end else begin
        $display("SCAN PASS chain %0d: length %0d, %s, %0d bits back after exactly %0d shifts", index, length,
          polarity ? "inverting" : "non-inverting", WINDOW + 1, length);
      end
      finished++;
    end
  end

  // VERDICT
  initial begin
    wait (finished == CHAINS);
    if (failures != 0)
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

  initial begin
    #1ns;
    #(PERIOD * (longest + 16));
    $fatal(1, "SCAN FAIL: time-out with %0d of %0d chains done", finished, CHAINS);
  end

endmodule
