// TXL header queue

module txl_hdr_queue #(
  parameter int LOOKAHEAD = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         accept,
  input  logic         accept_flag,
  input  logic         in_valid,
  input  logic [63:0]  in_header,
  input  logic [1:0]   pops,

  output logic         space,
  output logic [2:0]   refill_valid,
  output logic         refill_waiting,
  output logic [2:0]   refill_flag,
  output logic [191:0] refill_word
);

  localparam int DEPTH = 16;

  logic [63:0] storage [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  fetch_pointer;
  logic [4:0]  stored;
  logic [2:0]  window_estimate;
  logic [2:0]  window_room;
  logic [4:0]  available;
  logic [1:0]  refill_limit;
  logic [1:0]  refill_count;
  logic [5:0]  held_base;
  logic [DEPTH-1:0] stored_flag;
  logic [DEPTH-1:0] next_stored_flag;
  logic [3:0]  next_fetch;
  logic [4:0]  next_stored;
  logic [2:0]  flag_ahead;

  // entries, one clock gate each
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_gated_clk;
    logic [63:0] header;

    txl_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid & (write_pointer == 4'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_gated_clk)
    );

    always_ff @(posedge entry_gated_clk) begin
      header <= in_header;
    end

    assign storage[entry] = header;
  end

  // Keep the data flag of each entry, and of the next three refill words, in
  // registers. The window needs the flags early, and the wide refill mux
  // behind the fetch pointer is too slow for that.
  always_comb begin
    next_stored_flag = stored_flag;
    if (in_valid) begin
      next_stored_flag[write_pointer] = in_header[61];
    end
    next_fetch  = fetch_pointer + {2'd0, refill_count};
    next_stored = available - {3'd0, refill_count};
    for (int slot = 0; slot < 3; slot++) begin
      if (next_stored > 5'(slot)) begin
        flag_ahead[slot] = next_stored_flag[next_fetch + 4'(slot)];
      end else begin
        flag_ahead[slot] = accept_flag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stored_flag <= '0;
      refill_flag <= 3'b000;
    end else begin
      stored_flag <= next_stored_flag;
      refill_flag <= flag_ahead;
    end
  end

  // The estimate minus the registered pops is the window count at the start
  // of the cycle. The pops of this cycle are too late to cross to the queue,
  // so the room counts the window's extra place instead.
  assign window_room    = 3'(LOOKAHEAD + 1) - window_estimate + {1'b0, pops};

  // count refill words
  assign available      = stored + {4'd0, in_valid};
  assign refill_waiting = (stored != 5'd0) | in_valid;

  always_comb begin
    refill_limit = (window_room < 3'd3) ? window_room[1:0] : 2'd3;
    refill_count = (available < {3'd0, refill_limit}) ? available[1:0] : refill_limit;
  end

  // pick refill words from storage or the ingress register
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      refill_valid[slot] = refill_count > 2'(slot);
      if (stored > 5'(slot)) begin
        refill_word[64*slot +: 64] = storage[fetch_pointer + 4'(slot)];
      end else begin
        refill_word[64*slot +: 64] = in_header;
      end
    end
  end

  // update pointers and counts
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer   <= '0;
      fetch_pointer   <= '0;
      stored          <= '0;
      window_estimate <= '0;
    end else begin
      write_pointer   <= write_pointer + {3'd0, in_valid};
      fetch_pointer   <= next_fetch;
      stored          <= next_stored;
      window_estimate <= window_estimate + {1'b0, refill_count} - {1'b0, pops};
    end
  end

  // Count the header in the ingress register and the one being accepted, so
  // that the class never holds more than sixteen.
  assign held_base = {1'b0, stored} + {3'd0, window_estimate} + {5'd0, in_valid} - {4'd0, pops};
  assign space     = accept ? (held_base < 6'd15) : (held_base < 6'd16);

endmodule
