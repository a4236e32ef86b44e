// Fill unit: landing storage for two bursts, one write bus per bank tier and refill requests.
module fill_unit
  import neuse_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        checks_on,   // assertions only
  input  logic                        scan_en,

  input  logic                        fill_valid,
  output logic                        fill_ready,
  input  logic [WAY_BITS-1:0]         fill_way,
  input  logic [BEAT_BITS-1:0]        fill_data,
  input  logic                        fill_error,
  input  logic                        fill_final,
  input  logic [5:0]                  fill_bytes,

  output logic                        refill_valid,
  input  logic                        refill_ready,
  output logic [WAY_BITS-1:0]         refill_way,

  input  logic                        job_start,
  input  logic [WAYS-1:0]             job_ways,
  input  logic [WAYS-1:0]             way_ended,
  input  logic                        release_valid,   // the assembler is done with a quarter
  input  logic [LEVELS-1:0]           release_way,

  output logic [WAYS-1:0]             bank_write_en,
  output logic [BANK_ADDR_BITS-1:0]   bank_write_addr [2],
  output logic [WORD_BITS-1:0]        bank_write_data [2],
  output logic [1:0]                  bank_write_final,    // first word of a run's final beat
  output logic [5:0]                  bank_write_bytes [2],
  output logic [1:0]                  bank_write_fault,    // an error beat ends a way's data, no write
  output logic [WAY_BITS-1:0]         bank_write_way [2],

  output logic [WORD_INDEX_BITS-1:0]  fill_words [WAYS],   // words written since job start
  output logic [WAYS-1:0]             end_known,
  output logic [OFFSET_BITS-1:0]      end_offset [WAYS],
  output logic                        landing_empty
);

  localparam int SLOT_BITS = 4;

  // LANDING SLOTS
  logic [BEAT_BITS-1:0]     slot_data [LANDING_SLOTS];
  logic [WAY_BITS-1:0]      slot_way [LANDING_SLOTS];
  logic [LANDING_SLOTS-1:0] slot_error;
  logic [LANDING_SLOTS-1:0] slot_final;
  logic [5:0]               slot_bytes [LANDING_SLOTS];
  logic [LANDING_SLOTS-1:0] slot_free;
  logic [LANDING_SLOTS-1:0] allocate;       // one-hot slot for the next beat
  logic [SLOT_BITS-1:0]     allocate_index;
  logic [4:0]               landing_count;

  logic                     accept;
  logic                     accept_tier;
  logic [LANDING_SLOTS-1:0] slot_release;
  logic [LANDING_SLOTS-1:0] free_next;
  logic [LANDING_SLOTS-1:0] allocate_next;
  logic [SLOT_BITS-1:0]     allocate_index_next;

  // TIER ORDER QUEUES
  logic [SLOT_BITS-1:0]     order [2][LANDING_SLOTS];
  logic [SLOT_BITS-1:0]     order_head [2];
  logic [SLOT_BITS-1:0]     order_tail [2];
  logic [4:0]               order_count [2];

  // WRITE ENGINES
  logic [1:0]               engine_word [2];
  logic [SLOT_BITS-1:0]     engine_slot [2];
  logic                     engine_busy [2];
  logic [WAY_BITS-1:0]      engine_way [2];
  logic                     engine_closed [2];
  logic                     engine_error [2];
  logic                     engine_write [2];
  logic                     engine_done [2];
  logic [WORD_INDEX_BITS-1:0] engine_index [2];

  logic                     write_valid [2];
  logic                     write_error [2];
  logic                     write_first_final [2];
  logic [WAY_BITS-1:0]      write_way [2];
  logic [WORD_INDEX_BITS-1:0] write_index [2];
  logic [5:0]               write_bytes [2];

  // PER-WAY STATE
  logic [WAYS-1:0]          fill_closed;
  logic [WAYS-1:0]          way_closed;
  logic [2:0]               pending [WAYS];
  logic [LEVELS-1:0]        last_pick;

  assign way_closed = fill_closed | way_ended;

  // ACCEPT
  // Ready comes from the slot count alone, so it never depends on the beat's way, and it is high in
  // the first cycle after reset.
  assign fill_ready = !reset && (landing_count != 5'(LANDING_SLOTS));
  assign accept = fill_valid && fill_ready;
  assign accept_tier = fill_way >= WAY_BITS'(TIER_WAYS);

  for (genvar i = 0; i < LANDING_SLOTS; i++) begin : g_slot
    logic [BEAT_BITS-1:0] data;
    logic [WAY_BITS-1:0]  way;
    logic                 error;
    logic                 final_beat;
    logic [5:0]           bytes;
    logic                 slot_clock;

    clock_gate u_gate (
      .clk(clk),
      .enable(reset || (accept && allocate[i])),
      .test_en(scan_en),
      .gclk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (reset) begin
        data <= '0;
        way <= '0;
        error <= 1'b0;
        final_beat <= 1'b0;
        bytes <= 6'd0;
      end else begin
        data <= fill_data;
        way <= fill_way;
        error <= fill_error;
        final_beat <= fill_final;
        bytes <= fill_bytes;
      end
    end

    assign slot_data[i] = data;
    assign slot_way[i] = way;
    assign slot_error[i] = error;
    assign slot_final[i] = final_beat;
    assign slot_bytes[i] = bytes;
  end

  // SLOT ALLOCATION
  always_comb begin
    slot_release = '0;
    for (int t = 0; t < 2; t++) begin
      if (engine_done[t]) begin
        slot_release[engine_slot[t]] = 1'b1;
      end
    end
    free_next = (slot_free & ~(accept ? allocate : '0)) | slot_release;
    allocate_next = '0;
    allocate_index_next = '0;
    for (int i = LANDING_SLOTS - 1; i >= 0; i--) begin
      if (free_next[i]) begin
        allocate_next = '0;
        allocate_next[i] = 1'b1;
        allocate_index_next = SLOT_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_free <= '1;
      allocate <= LANDING_SLOTS'(1);
      allocate_index <= '0;
      landing_count <= 5'd0;
    end else begin
      slot_free <= free_next;
      allocate <= allocate_next;
      allocate_index <= allocate_index_next;
      landing_count <= landing_count + 5'(accept) - 5'(engine_done[0]) - 5'(engine_done[1]);
    end
  end

  // ORDER QUEUES
  // Each tier drains its own beats in arrival order, so a busy tier never holds up the other.
  for (genvar t = 0; t < 2; t++) begin : g_order
    logic push;

    assign push = accept && (accept_tier == 1'(t));

    always_ff @(posedge clk) begin
      if (reset) begin
        order_head[t] <= '0;
        order_tail[t] <= '0;
        order_count[t] <= 5'd0;
        for (int i = 0; i < LANDING_SLOTS; i++) begin
          order[t][i] <= '0;
        end
      end else begin
        if (push) begin
          order[t][order_tail[t]] <= allocate_index;
          order_tail[t] <= order_tail[t] + SLOT_BITS'(1);
        end
        if (engine_done[t]) begin
          order_head[t] <= order_head[t] + SLOT_BITS'(1);
        end
        order_count[t] <= order_count[t] + 5'(push) - 5'(engine_done[t]);
      end
    end
  end

  // WRITE ENGINES
  // A beat becomes four word writes on its tier's bus. A beat with an error writes nothing and
  // ends the way's data at its first byte. Beats of a closed way are dropped in one cycle.
  for (genvar t = 0; t < 2; t++) begin : g_engine
    logic [WORD_INDEX_BITS-1:0] base;
    logic                       way_in_range;

    assign engine_busy[t] = order_count[t] != 5'd0;
    assign engine_slot[t] = order[t][order_head[t]];
    assign engine_way[t] = slot_way[engine_slot[t]];
    assign way_in_range = int'(engine_way[t]) < WAYS;
    // The way is checked at a beat's first word only, since the final beat closes it as it starts. An
    // error beat closes it in the next cycle already, through the write stage's copy of the error, one
    // cycle before fill_closed shows it, so the way's next beat in the queue is dropped and not written
    // at the error beat's place.
    assign engine_closed[t] = (engine_word[t] == 2'd0)
                              && (!way_in_range || way_closed[engine_way[t]]
                                  || (write_error[t] && write_way[t] == engine_way[t]));
    assign engine_error[t] = engine_busy[t] && !engine_closed[t] && slot_error[engine_slot[t]];
    assign engine_write[t] = engine_busy[t] && !engine_closed[t] && !slot_error[engine_slot[t]];
    assign engine_done[t] = (engine_busy[t] && engine_closed[t]) || engine_error[t]
                            || (engine_write[t] && engine_word[t] == 2'd3);

    // The word in the write stage is not yet counted in fill_words.
    assign base = fill_words[engine_way[t]];
    assign engine_index[t] = base + WORD_INDEX_BITS'(write_valid[t] && write_way[t] == engine_way[t]);

    always_ff @(posedge clk) begin
      if (reset) begin
        engine_word[t] <= 2'd0;
      end else if (engine_done[t]) begin
        engine_word[t] <= 2'd0;
      end else if (engine_write[t]) begin
        engine_word[t] <= engine_word[t] + 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        write_valid[t] <= 1'b0;
        write_error[t] <= 1'b0;
        write_first_final[t] <= 1'b0;
        write_way[t] <= '0;
        write_index[t] <= '0;
        write_bytes[t] <= 6'd0;
      end else begin
        write_valid[t] <= engine_write[t];
        write_error[t] <= engine_error[t];
        write_first_final[t] <= engine_write[t] && engine_word[t] == 2'd0 && slot_final[engine_slot[t]];
        write_way[t] <= engine_way[t];
        write_index[t] <= engine_index[t];
        write_bytes[t] <= slot_bytes[engine_slot[t]];
      end
    end

    logic [WORD_BITS-1:0] write_word;
    logic                 data_clock;

    clock_gate u_data_gate (
      .clk(clk),
      .enable(reset || engine_write[t]),
      .test_en(scan_en),
      .gclk(data_clock)
    );

    always_ff @(posedge data_clock) begin
      if (reset) begin
        write_word <= '0;
      end else begin
        write_word <= slot_data[engine_slot[t]][WORD_BITS*engine_word[t] +: WORD_BITS];
      end
    end

    assign bank_write_data[t] = write_word;

    assign bank_write_addr[t] = write_index[t][BANK_ADDR_BITS-1:0];
    assign bank_write_final[t] = write_first_final[t];
    assign bank_write_bytes[t] = write_bytes[t];
    assign bank_write_fault[t] = write_error[t];
    assign bank_write_way[t] = write_way[t];
  end

  // Write enables are registered one-hot, so every bank pin is driven from a register.
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_write_en <= '0;
    end else begin
      for (int w = 0; w < WAYS; w++) begin
        bank_write_en[w] <= engine_write[w / TIER_WAYS] && (engine_way[w / TIER_WAYS] == WAY_BITS'(w));
      end
    end
  end

  assign landing_empty = (landing_count == 5'd0) && !write_valid[0] && !write_valid[1];

  // WAY FILL STATE
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    localparam int TIER = w / TIER_WAYS;

    logic mine_write;
    logic mine_error;

    assign mine_write = write_valid[TIER] && (write_way[TIER] == WAY_BITS'(w));
    assign mine_error = write_error[TIER] && (write_way[TIER] == WAY_BITS'(w));

    always_ff @(posedge clk) begin
      if (reset) begin
        fill_words[w] <= '0;
        end_known[w] <= 1'b0;
        end_offset[w] <= '0;
        fill_closed[w] <= 1'b1;
      end else if (job_start) begin
        fill_words[w] <= '0;
        end_known[w] <= 1'b0;
        end_offset[w] <= '0;
        fill_closed[w] <= 1'b0;
      end else if (mine_write) begin
        fill_words[w] <= fill_words[w] + WORD_INDEX_BITS'(1);
        if (write_first_final[TIER]) begin
          end_known[w] <= 1'b1;
          end_offset[w] <= {write_index[TIER], 3'b000} + OFFSET_BITS'(write_bytes[TIER]);
          fill_closed[w] <= 1'b1;
        end
      end else if (mine_error) begin
        end_known[w] <= 1'b1;
        end_offset[w] <= {write_index[TIER], 3'b000};
        fill_closed[w] <= 1'b1;
      end
    end
  end

  // FINAL BEAT AT THE PORT
  // Requests stop once a way's final or error beat is taken at the port, not when it reaches the
  // bank. The flag is registered, so a request picked in the beat's own cycle may still be
  // offered once; the top drops it as a request for a fully fetched run.
  logic [WAYS-1:0]         port_closed;
  logic [WAYS-1:0]         closing;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      closing[w] = accept && (fill_final || fill_error) && (fill_way == WAY_BITS'(w));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_closed <= '1;
    end else if (job_start) begin
      port_closed <= '0;
    end else begin
      port_closed <= port_closed | closing;
    end
  end

  // REFILL REQUESTS
  // Each live way starts a job with four free quarters and gains one each time the assembler
  // leaves a quarter behind. A closed way asks for nothing more.
  logic                    refill_load;
  logic [WAYS-1:0]         eligible;
  logic                    pick_found;
  logic                    upper_found;
  logic [LEVELS-1:0]       upper_pick;
  logic [LEVELS-1:0]       lowest_pick;
  logic [LEVELS-1:0]       pick;

  assign refill_load = !refill_valid || refill_ready;

  // Round robin: the first eligible way above the last one served, else the lowest eligible way.
  always_comb begin
    upper_found = 1'b0;
    upper_pick = '0;
    lowest_pick = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      eligible[w] = (pending[w] != 3'd0) && !way_closed[w] && !port_closed[w];
      if (eligible[w]) begin
        lowest_pick = LEVELS'(w);
        if (LEVELS'(w) > last_pick) begin
          upper_found = 1'b1;
          upper_pick = LEVELS'(w);
        end
      end
    end
    pick_found = eligible != '0;
    pick = upper_found ? upper_pick : lowest_pick;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      refill_valid <= 1'b0;
      refill_way <= '0;
      last_pick <= '0;
    end else if (job_start) begin
      refill_valid <= 1'b0;
      last_pick <= LEVELS'(WAYS - 1);
    end else if (refill_load) begin
      refill_valid <= pick_found;
      if (pick_found) begin
        refill_way <= WAY_BITS'(pick);
        last_pick <= pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int w = 0; w < WAYS; w++) begin
        pending[w] <= 3'd0;
      end
    end else if (job_start) begin
      for (int w = 0; w < WAYS; w++) begin
        pending[w] <= job_ways[w] ? 3'd4 : 3'd0;
      end
    end else begin
      for (int w = 0; w < WAYS; w++) begin
        pending[w] <= pending[w]
                      + 3'(release_valid && release_way == LEVELS'(w))
                      - 3'(refill_load && pick_found && pick == LEVELS'(w));
      end
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (checks_on && !reset) begin
      assert (!(accept && landing_count == 5'(LANDING_SLOTS)));
      assert (!(accept && (allocate & slot_free) == '0));
    end
  end

endmodule
