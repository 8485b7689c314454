// TXL egress register and skid

module txl_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         push,
  input  logic         push_offered,
  input  logic [207:0] push_flit,
  input  logic [7:0]   push_seq,
  input  logic         push_first,
  input  logic         flush,
  input  logic         link_failed,

  output logic [1:0]   count,
  output logic         room,

  input  logic         phy_stall,
  output logic         phy_flit_valid,
  output logic [207:0] phy_flit,

  output logic         sent_valid,
  output logic [7:0]   sent_seq,
  output logic         sent_first,
  output logic         stall
);

  // entry 0 drives the port, entries 1 and 2 form the skid
  logic [207:0] flit  [3];
  logic [7:0]   seq   [3];
  logic         first [3];
  logic [207:0] next_flit  [3];
  logic [7:0]   next_seq   [3];
  logic         next_first [3];
  logic [2:0]   entry_load;
  logic [1:0]   next_count;
  logic         head_valid;
  logic         pop;

  assign head_valid = count != 2'd0;
  assign pop        = head_valid & ~phy_stall;
  assign room       = count != 2'd3;

  // Drop the valid output as soon as the synchronized reset is asserted.
  assign phy_flit_valid = head_valid & ~rst;
  assign phy_flit       = flit[0];

  // Each entry has its own gate, which holds it while it is neither shifted
  // nor written. The enables use push_offered, a superset of push that comes
  // straight from registers, so the SEC-DED decode stays off the gate enables.
  // An entry loaded on an offer that is not pushed lies beyond the count.
  assign entry_load[0] = pop | (~head_valid & push_offered);
  assign entry_load[1] = (pop & count[1]) | (push_offered & (count == 2'd1));
  assign entry_load[2] = push_offered & count[1];

  // Select shifted or pushed data from the count alone, to keep phy_stall off
  // the wide muxes.
  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      if (entry < 2 && count > 2'(entry + 1)) begin
        next_flit[entry]  = flit[entry+1];
        next_seq[entry]   = seq[entry+1];
        next_first[entry] = first[entry+1];
      end else begin
        next_flit[entry]  = push_flit;
        next_seq[entry]   = push_seq;
        next_first[entry] = push_first;
      end
    end
  end

  // A replay drops the skid. The flit on the port is kept while it stalls,
  // because a presented flit must hold until it is taken.
  always_comb begin
    if (link_failed) begin
      next_count = 2'd0;
    end else if (flush) begin
      next_count = (head_valid & ~pop) ? 2'd1 : 2'd0;
    end else begin
      next_count = count - {1'b0, pop} + {1'b0, push};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
    end else begin
      count <= next_count;
    end
  end

  // entries, one clock gate each
  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    logic         entry_gated_clk;
    logic [207:0] entry_flit;
    logic [7:0]   entry_seq;
    logic         entry_first;

    txl_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_gated_clk)
    );

    always_ff @(posedge entry_gated_clk) begin
      entry_flit  <= next_flit[entry];
      entry_seq   <= next_seq[entry];
      entry_first <= next_first[entry];
    end

    assign flit[entry]  = entry_flit;
    assign seq[entry]   = entry_seq;
    assign first[entry] = entry_first;
  end

  // registered transfer report and stall copy
  always_ff @(posedge clk) begin
    if (rst) begin
      sent_valid <= 1'b0;
      stall      <= 1'b0;
    end else begin
      sent_valid <= pop;
      stall      <= phy_stall;
    end
  end

  always_ff @(posedge clk) begin
    sent_seq   <= seq[0];
    sent_first <= first[0];
  end

  // invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && count == 2'd3));
      assert (!(push && flush));
      assert (!(push && !push_offered));
    end
  end

endmodule
