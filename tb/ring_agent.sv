module ring_agent (
  input  logic       ring_clk,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  import bench_pkg::*;

  int nodes = 1;                          // nodes between ring_in and ring_out
  logic [143:0] returned[$];
  int partial_frames = 0;
  int bytes_out = 0;
  bit busy = 0;
  bit lossy = 0;                          // a reset may end frames in flight

  logic [143:0] collecting;
  int collected = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  end

  // FRAME COLLECTOR
  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      bytes_out++;
      collecting[8 * collected +: 8] = ring_out_data;
      collected++;
      if (collected == 18) begin
        returned.push_back(collecting);
        collected = 0;
      end
    end else begin
      if (collected != 0)
        partial_frames++;
      collected = 0;
    end
  end

  // SENDING
  // Bytes change on the falling edge and are taken on the next rising one.
  // A count under 18 sends a partial frame, which the valid-low cycle after
  // it ends.
  task automatic send(logic [143:0] frame, int count);
    for (int i = 0; i < count; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[8 * i +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  // Frames with no gap between them
  task automatic send_frames(logic [143:0] frames[$]);
    foreach (frames[f]) begin
      for (int i = 0; i < 18; i++) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = frames[f][8 * i +: 8];
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge ring_clk);
  endtask

  // ACCESS
  // One register access with every check of the returned frame. A frame for
  // a hop beyond the last node must come back unacknowledged.
  task automatic access(input bit write, input int hop, input logic [7:0] address,
                        input logic [127:0] data, output logic [127:0] result);
    logic [143:0] frame;
    logic [143:0] back;
    logic [2:0] reserved;
    logic [7:0] header;
    int waited;
    bit taken;

    if (busy)
      fail("ring agent used by two processes at once");
    busy = 1;
    reserved = 3'($urandom_range(0, 7));
    frame = make_frame(write, hop, address, data, reserved);
    returned.delete();
    send(frame, 18);

    waited = 0;
    while (returned.size() == 0 && waited < nodes + 40) begin
      @(posedge ring_clk);
      waited++;
    end
    result = '0;
    if (returned.size() == 0) begin
      if (!lossy)
        fail($sformatf("ring frame to hop %0d address %02x did not come back", hop, address));
    end else begin
      back = returned.pop_front();
      header = back[7:0];
      taken = hop < nodes;
      check(header[7] == write && header[2:0] == reserved && back[15:8] == address,
            $sformatf("ring frame came back changed: header %02x address %02x", header, back[15:8]));
      check(header[6] == taken,
            $sformatf("ring frame to hop %0d came back with acknowledge %0d", hop, header[6]));
      check(header[5:3] == 3'(taken ? 0 : hop - nodes),
            $sformatf("ring frame to hop %0d came back with hop count %0d", hop, header[5:3]));
      if (write || !taken)
        check(back[143:16] == data, $sformatf("ring frame to hop %0d address %02x came back with its data changed", hop, address));
      result = back[143:16];
    end
    busy = 0;
  endtask

  // Write frames sent with no gap between them, each checked as it comes back
  task automatic write_batch(input int hop, input logic [7:0] addresses[$], input logic [127:0] values[$]);
    logic [143:0] frames[$];
    logic [143:0] back;
    int waited;

    if (busy)
      fail("ring agent used by two processes at once");
    busy = 1;
    foreach (addresses[i])
      frames.push_back(make_frame(1'b1, hop, addresses[i], values[i], 3'(i)));
    returned.delete();
    send_frames(frames);

    waited = 0;
    while (returned.size() < frames.size() && waited < nodes + 40) begin
      @(posedge ring_clk);
      waited++;
    end
    check(returned.size() == frames.size(), $sformatf("%0d of %0d write frames came back", returned.size(), frames.size()));
    foreach (returned[i]) begin
      back = returned[i];
      check(back[143:8] == frames[i][143:8] && back[7:0] == (frames[i][7:0] | 8'h40),
            $sformatf("write frame %0d to hop %0d address %02x came back as %02x %02x", i, hop, addresses[i], back[7:0], back[15:8]));
    end
    busy = 0;
  endtask

  task automatic read(input int hop, input logic [7:0] address, output logic [127:0] result);
    access(1'b0, hop, address, 128'h0, result);
  endtask

  task automatic write(input int hop, input logic [7:0] address, input logic [127:0] data);
    logic [127:0] unused;
    access(1'b1, hop, address, data, unused);
  endtask

endmodule
