// TXL agent ingress

module txl_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // header channels
  input  logic         agt_snp_valid,
  output logic         agt_snp_ready,
  input  logic [63:0]  agt_snp_hdr,
  input  logic         agt_rsp_valid,
  output logic         agt_rsp_ready,
  input  logic [63:0]  agt_rsp_hdr,
  input  logic         agt_wb_valid,
  output logic         agt_wb_ready,
  input  logic [63:0]  agt_wb_hdr,

  // data channel
  input  logic         agt_dat_valid,
  input  logic         agt_dat_class,
  input  logic         agt_dat_beat,
  input  logic [255:0] agt_dat_data,
  input  logic         agt_dat_credit_en,

  // room in each class for one more header
  input  logic         snoop_space,
  input  logic         response_space,
  input  logic         writeback_space,
  output logic         snoop_accept,
  output logic         response_accept,
  output logic         writeback_accept,

  // ingress registers
  output logic         snoop_valid,
  output logic [63:0]  snoop_header,
  output logic         response_valid,
  output logic [63:0]  response_header,
  output logic         writeback_valid,
  output logic [63:0]  writeback_header,

  output logic         beat_valid,
  output logic         beat_class,
  output logic         beat_index,
  output logic         beat_follows,
  output logic [255:0] beat_data,
  output logic         credit_enable,
  output logic         order_fault
);

  logic snoop_ready;
  logic response_ready;
  logic writeback_ready;
  logic snoop_gated_clk;
  logic response_gated_clk;
  logic writeback_gated_clk;
  logic beat_gated_clk;
  logic previous_beat0;
  logic previous_class;

  // Drop the ready outputs as soon as the synchronized reset is asserted.
  assign agt_snp_ready = snoop_ready & ~rst;
  assign agt_rsp_ready = response_ready & ~rst;
  assign agt_wb_ready  = writeback_ready & ~rst;

  assign snoop_accept     = agt_snp_valid & snoop_ready & ~rst;
  assign response_accept  = agt_rsp_valid & response_ready & ~rst;
  assign writeback_accept = agt_wb_valid & writeback_ready & ~rst;

  // ready from queue room
  always_ff @(posedge clk) begin
    if (rst) begin
      snoop_ready     <= 1'b0;
      response_ready  <= 1'b0;
      writeback_ready <= 1'b0;
    end else begin
      snoop_ready     <= snoop_space;
      response_ready  <= response_space;
      writeback_ready <= writeback_space;
    end
  end

  // header valid flags
  always_ff @(posedge clk) begin
    if (rst) begin
      snoop_valid     <= 1'b0;
      response_valid  <= 1'b0;
      writeback_valid <= 1'b0;
    end else begin
      snoop_valid     <= snoop_accept;
      response_valid  <= response_accept;
      writeback_valid <= writeback_accept;
    end
  end

  // header registers with class code and data flag
  txl_clock_gate u_snoop_gate (
    .clk       (clk),
    .enable    (snoop_accept),
    .scan_en   (scan_en),
    .gated_clk (snoop_gated_clk)
  );

  txl_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (response_accept),
    .scan_en   (scan_en),
    .gated_clk (response_gated_clk)
  );

  txl_clock_gate u_writeback_gate (
    .clk       (clk),
    .enable    (writeback_accept),
    .scan_en   (scan_en),
    .gated_clk (writeback_gated_clk)
  );

  always_ff @(posedge snoop_gated_clk) begin
    snoop_header <= {3'b010, agt_snp_hdr[60:0]};
  end

  always_ff @(posedge response_gated_clk) begin
    response_header <= {2'b10, agt_rsp_hdr[61:0]};
  end

  always_ff @(posedge writeback_gated_clk) begin
    writeback_header <= {3'b111, agt_wb_hdr[60:0]};
  end

  // data beat register
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid    <= 1'b0;
      beat_class    <= 1'b0;
      beat_index    <= 1'b0;
      credit_enable <= 1'b0;
    end else begin
      beat_valid    <= agt_dat_valid;
      beat_class    <= agt_dat_class;
      beat_index    <= agt_dat_beat;
      credit_enable <= agt_dat_credit_en;
    end
  end

  txl_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (agt_dat_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_gated_clk)
  );

  always_ff @(posedge beat_gated_clk) begin
    beat_data <= agt_dat_data;
  end

  // beat order check
  assign beat_follows = beat_valid & beat_index & previous_beat0 & (previous_class == beat_class);

  assign order_fault = (beat_valid & beat_index & ~beat_follows) | (previous_beat0 & ~beat_follows);

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_beat0 <= 1'b0;
      previous_class <= 1'b0;
    end else begin
      previous_beat0 <= beat_valid & ~beat_index;
      previous_class <= beat_class;
    end
  end

endmodule
