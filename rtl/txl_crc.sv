// TXL sequence number and CRC stage

module txl_crc (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         payload_valid,
  input  logic [191:0] payload,
  input  logic         replay_busy,
  input  logic         drain,
  input  logic         egress_room,

  output logic         payload_taken,
  output logic         crc_push,
  output logic         crc_valid,
  output logic [207:0] crc_flit,
  output logic [7:0]   crc_seq,
  output logic [7:0]   next_seq
);

  localparam logic [16*201-1:0] TERM = txl_pkg::crc_terms();

  logic [200:0] message;
  logic [15:0]  crc;
  logic         crc_gated_clk;

  // stage moves
  assign crc_push      = crc_valid & ~replay_busy & egress_room;
  assign payload_taken = payload_valid & ~replay_busy & (~crc_valid | crc_push);

  // CRC over the number and the three slots
  assign message = {1'b1, next_seq, payload};

  always_comb begin
    for (int crc_bit = 0; crc_bit < 16; crc_bit++) begin
      crc[crc_bit] = ^(message & TERM[201*crc_bit +: 201]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_valid <= 1'b0;
      next_seq  <= 8'd0;
    end else begin
      if (payload_taken) begin
        crc_valid <= 1'b1;
        next_seq  <= next_seq + 8'd1;
      end else if (crc_push || drain) begin
        crc_valid <= 1'b0;
      end
    end
  end

  txl_clock_gate u_crc_gate (
    .clk       (clk),
    .enable    (payload_taken),
    .scan_en   (scan_en),
    .gated_clk (crc_gated_clk)
  );

  always_ff @(posedge crc_gated_clk) begin
    crc_flit <= {crc, payload};
    crc_seq  <= next_seq;
  end

endmodule
