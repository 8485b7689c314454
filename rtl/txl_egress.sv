// TXL egress register and skid

module txl_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         push,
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
  logic [1:0]   next_count;
  logic         head_valid;
  logic         pop;
  logic         entry_gated_clk;

  assign head_valid = count != 2'd0;
  assign pop        = head_valid & ~phy_stall;
  assign room       = count != 2'd3;

  // Drop the valid output as soon as the synchronized reset is asserted.
  assign phy_flit_valid = head_valid & ~rst;
  assign phy_flit       = flit[0];

  // shift out on a transfer, append a push
  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      if (pop && entry < 2 && 2'(entry + 1) < count) begin
        next_flit[entry]  = flit[entry+1];
        next_seq[entry]   = seq[entry+1];
        next_first[entry] = first[entry+1];
      end else if (!pop && 2'(entry) < count) begin
        next_flit[entry]  = flit[entry];
        next_seq[entry]   = seq[entry];
        next_first[entry] = first[entry];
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

  txl_clock_gate u_gate (
    .clk       (clk),
    .enable    (pop | push),
    .scan_en   (scan_en),
    .gated_clk (entry_gated_clk)
  );

  always_ff @(posedge entry_gated_clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      flit[entry]  <= next_flit[entry];
      seq[entry]   <= next_seq[entry];
      first[entry] <= next_first[entry];
    end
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
    end
  end

endmodule
