// TXL lookahead window

module txl_window #(
  parameter int LOOKAHEAD = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic [2:0]                refill_valid,
  input  logic                      refill_waiting,
  input  logic [2:0]                refill_flag,
  input  logic [191:0]              refill_word,
  input  logic [3*LOOKAHEAD-1:0]    remove_mask,
  input  logic [1:0]                pop_count,

  output logic [LOOKAHEAD-1:0]      entry_valid,
  output logic [LOOKAHEAD-1:0]      entry_flag,
  output logic [64*LOOKAHEAD-1:0]   entry,

  // runs for the next flit, with data entries skipped (pass) or with the
  // run ending at the first data entry (stop)
  output logic [3*LOOKAHEAD-1:0]    pass_element,
  output logic [2:0]                pass_count,
  output logic [3*LOOKAHEAD-1:0]    stop_element,
  output logic [2:0]                stop_count,
  output logic [2:0]                stop_data
);

  // One place more than format selection reads. The header refilled into it
  // moves up on the edge where an older one leaves, before the queue has seen
  // the pop.
  localparam int DEPTH     = LOOKAHEAD + 1;
  localparam int SLOT_BITS = (DEPTH > 4) ? 3 : 2;

  // Headers stay in the physical slot they were written to. Only the short
  // order list below moves when headers leave, so the wide data never waits
  // for the late pop count.
  logic [63:0]          slot_data  [DEPTH];
  logic [SLOT_BITS-1:0] entry_slot [DEPTH];
  logic [DEPTH-1:0]     order_valid;
  logic [DEPTH-1:0]     order_flag;

  logic [DEPTH-1:0]     slot_busy;
  logic [DEPTH-1:0]     slot_free;
  logic [DEPTH-1:0]     slot_held;
  logic [2:0]           free_rank  [DEPTH+1];
  logic [SLOT_BITS-1:0] refill_slot [3];
  logic [DEPTH-1:0]     slot_load;
  logic [63:0]          slot_next  [DEPTH];

  logic [DEPTH-1:0]     keep       [4];
  logic [3:0]           prefix     [4][DEPTH+1];
  logic [3:0]           fill       [4];
  logic [SLOT_BITS-1:0] candidate_slot [4][DEPTH];
  logic [DEPTH-1:0]     candidate_flag [4];
  logic [DEPTH-1:0]     candidate_valid [4];
  logic [DEPTH-1:0]     candidate_busy [4];
  logic [1:0]           refill_count;
  logic [3*LOOKAHEAD-1:0] candidate_pass_element [4];
  logic [2:0]           candidate_pass_count [4];
  logic [3*LOOKAHEAD-1:0] candidate_stop_element [4];
  logic [2:0]           candidate_stop_count [4];
  logic [2:0]           candidate_stop_data [4];
  logic [2:0]           pass_rank;
  logic [2:0]           stop_rank;
  logic                 data_seen;

  assign refill_count = {1'b0, refill_valid[0]} + {1'b0, refill_valid[1]} + {1'b0, refill_valid[2]};

  // free physical slots and where each refill word goes
  assign slot_free = ~slot_busy;

  always_comb begin
    free_rank[0] = 3'd0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      free_rank[slot+1] = free_rank[slot] + {2'd0, slot_free[slot]};
    end

    for (int word = 0; word < 3; word++) begin
      refill_slot[word] = '0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (slot_free[slot] && free_rank[slot] == 3'(word)) begin
          refill_slot[word] = SLOT_BITS'(slot);
        end
      end
    end

    for (int slot = 0; slot < DEPTH; slot++) begin
      slot_next[slot] = refill_word[63:0];
      for (int word = 1; word < 3; word++) begin
        if (free_rank[slot] == 3'(word)) begin
          slot_next[slot] = refill_word[64*word +: 64];
        end
      end
    end
  end

  // Load every free slot while the queue has a header waiting, rather than
  // only the slots that take a refill word. The refill count arrives too late
  // for a gate enable, and a free slot is never read.
  assign slot_load = slot_free & {DEPTH{refill_waiting}};

  // slot storage, one clock gate each
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic        slot_gated_clk;
    logic [63:0] header;

    txl_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_load[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_gated_clk)
    );

    always_ff @(posedge slot_gated_clk) begin
      header <= slot_next[slot];
    end

    assign slot_data[slot] = header;
  end

  // Build the next order list for each possible pop count, so the late pop
  // count only drives the final select.
  always_comb begin
    for (int count = 0; count < 4; count++) begin
      if (count == 0) begin
        keep[count] = order_valid;
      end else begin
        keep[count] = order_valid & ~DEPTH'(remove_mask[LOOKAHEAD*(count-1) +: LOOKAHEAD]);
      end

      prefix[count][0] = 4'd0;
      for (int index = 0; index < DEPTH; index++) begin
        prefix[count][index+1] = prefix[count][index] + {3'd0, keep[count][index]};
      end
      fill[count] = prefix[count][DEPTH] + {2'd0, refill_count};

      for (int position = 0; position < DEPTH; position++) begin
        candidate_slot[count][position] = '0;
        candidate_flag[count][position] = 1'b0;
        for (int index = position; index < DEPTH; index++) begin
          if (keep[count][index] && prefix[count][index] == 4'(position)) begin
            candidate_slot[count][position] = candidate_slot[count][position] | entry_slot[index];
            candidate_flag[count][position] = candidate_flag[count][position] | order_flag[index];
          end
        end
        for (int word = 0; word < 3; word++) begin
          if (refill_valid[word] && (prefix[count][DEPTH] + 4'(word)) == 4'(position)) begin
            candidate_slot[count][position] = candidate_slot[count][position] | refill_slot[word];
            candidate_flag[count][position] = candidate_flag[count][position] | refill_flag[word];
          end
        end
        candidate_valid[count][position] = fill[count] > 4'(position);
      end

      candidate_busy[count] = '0;
      for (int position = 0; position < DEPTH; position++) begin
        if (candidate_valid[count][position]) begin
          candidate_busy[count][candidate_slot[count][position]] = 1'b1;
        end
      end
    end
  end

  // Work out the runs of every candidate list, so the next flit starts
  // from registered runs.
  always_comb begin
    for (int count = 0; count < 4; count++) begin
      candidate_pass_element[count] = '0;
      candidate_stop_element[count] = '0;
      candidate_stop_data[count]    = 3'b000;
      pass_rank = 3'd0;
      stop_rank = 3'd0;
      data_seen = 1'b0;
      for (int position = 0; position < LOOKAHEAD; position++) begin
        if (candidate_valid[count][position] && !candidate_flag[count][position]) begin
          if (pass_rank < 3'd3) begin
            candidate_pass_element[count][LOOKAHEAD*pass_rank[1:0] + position] = 1'b1;
          end
          pass_rank = pass_rank + 3'd1;
        end
        if (candidate_valid[count][position] && !data_seen) begin
          if (stop_rank < 3'd3) begin
            candidate_stop_element[count][LOOKAHEAD*stop_rank[1:0] + position] = 1'b1;
            candidate_stop_data[count][stop_rank[1:0]] = candidate_flag[count][position];
          end
          stop_rank = stop_rank + 3'd1;
          data_seen = candidate_flag[count][position];
        end
      end
      candidate_pass_count[count] = {pass_rank >= 3'd3, pass_rank >= 3'd2, pass_rank >= 3'd1};
      candidate_stop_count[count] = {stop_rank >= 3'd3, stop_rank >= 3'd2, stop_rank >= 3'd1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_element <= '0;
      pass_count   <= 3'b000;
      stop_element <= '0;
      stop_count   <= 3'b000;
      stop_data    <= 3'b000;
    end else begin
      pass_element <= candidate_pass_element[pop_count];
      pass_count   <= candidate_pass_count[pop_count];
      stop_element <= candidate_stop_element[pop_count];
      stop_count   <= candidate_stop_count[pop_count];
      stop_data    <= candidate_stop_data[pop_count];
    end
  end

  // order list and the physical slots it holds
  always_ff @(posedge clk) begin
    if (rst) begin
      order_valid <= '0;
      order_flag  <= '0;
      slot_busy   <= '0;
      for (int position = 0; position < DEPTH; position++) begin
        entry_slot[position] <= '0;
      end
    end else begin
      order_valid <= candidate_valid[pop_count];
      order_flag  <= candidate_flag[pop_count];
      slot_busy   <= candidate_busy[pop_count];
      for (int position = 0; position < DEPTH; position++) begin
        entry_slot[position] <= candidate_slot[pop_count][position];
      end
    end
  end

  // visible entries in age order
  assign entry_valid = order_valid[LOOKAHEAD-1:0];
  assign entry_flag  = order_flag[LOOKAHEAD-1:0];

  always_comb begin
    for (int position = 0; position < LOOKAHEAD; position++) begin
      entry[64*position +: 64] = slot_data[entry_slot[position]];
    end
  end

  // invariants
  always_comb begin
    slot_held = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (order_valid[index]) begin
        slot_held[entry_slot[index]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (fill[pop_count] <= 4'(DEPTH));
      assert (slot_busy == slot_held);
    end
  end

endmodule
