// TXL core-side configuration and counters

module txl_core_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // APB-side registers, held while their qualifier is stable
  input  logic        link_enable_async,
  input  logic [7:0]  retry_limit_async,
  input  logic [15:0] ack_timeout_async,
  input  logic [14:0] inject_config_async,
  input  logic        request_async,
  input  logic        request_clear,
  input  logic [2:0]  request_select,
  input  logic [4:0]  request_mask,

  // counter events
  input  logic        event_corrected,
  input  logic        event_uncorrected,
  input  logic        event_nack,
  input  logic        event_timeout,
  input  logic        event_protocol,
  input  logic        credit_error,
  input  logic        order_fault,
  input  logic [1:0]  overflow_fault,
  input  logic        link_failed,

  // core controls
  output logic        link_enabled,
  output logic        credit_load,
  output logic [7:0]  retry_limit,
  output logic [15:0] ack_timeout,
  output logic        inject_arm,
  output logic [14:0] inject_config,
  output logic        data_fault,

  // status and handshake back to the APB side
  output logic        link_active,
  output logic        acknowledge,
  output logic [15:0] snapshot
);

  logic        link_enable;
  logic        link_enable_previous;
  logic        link_rise;
  logic        first_rise_seen;
  logic        request;
  logic        copy_gated_clk;
  logic        snapshot_gated_clk;
  logic        snapshot_load;
  logic        clear_now;
  logic [4:0]  event_flag;
  logic        protocol_delayed;
  logic [15:0] counter [5];

  // link enable
  txl_sync u_link_enable_sync (
    .clk      (clk),
    .async_in (link_enable_async),
    .sync_out (link_enable)
  );

  // A high LINK_EN after a core reset is not a rise, so the core waits for
  // software to clear it and set it again.
  always_ff @(posedge clk) begin
    if (rst) begin
      link_enable_previous <= 1'b1;
      first_rise_seen      <= 1'b0;
      link_active          <= 1'b0;
      link_enabled         <= 1'b0;
    end else begin
      link_enable_previous <= link_enable;
      if (link_rise) begin
        first_rise_seen <= 1'b1;
      end
      link_active  <= link_rise | (link_active & link_enable);
      link_enabled <= (link_rise | (link_active & link_enable)) & ~link_failed;
    end
  end

  assign link_rise    = link_enable & ~link_enable_previous;
  assign credit_load  = link_rise & ~first_rise_seen;
  assign inject_arm   = link_rise & (inject_config_async[1:0] != 2'd0);

  // configuration copies
  txl_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (link_rise | rst),
    .scan_en   (scan_en),
    .gated_clk (copy_gated_clk)
  );

  always_ff @(posedge copy_gated_clk) begin
    if (rst) begin
      retry_limit   <= 8'd0;
      ack_timeout   <= 16'd0;
      inject_config <= 15'd0;
    end else begin
      retry_limit   <= retry_limit_async;
      ack_timeout   <= ack_timeout_async;
      inject_config <= inject_config_async;
    end
  end

  // data fault
  always_ff @(posedge clk) begin
    if (rst) begin
      data_fault <= 1'b0;
    end else if (order_fault || overflow_fault != 2'b00) begin
      data_fault <= 1'b1;
    end
  end

  // counter events
  // Delay ack, nack and data faults one cycle, so that they meet a link
  // credit over-return of the same input edge and that edge counts once.
  always_ff @(posedge clk) begin
    if (rst) begin
      protocol_delayed <= 1'b0;
      event_flag       <= 5'd0;
    end else begin
      protocol_delayed <= event_protocol | order_fault | (|overflow_fault);
      event_flag       <= {protocol_delayed | credit_error,
                           event_timeout, event_nack, event_uncorrected, event_corrected};
    end
  end

  // counter read and clear handshake
  txl_sync u_request_sync (
    .clk      (clk),
    .async_in (request_async),
    .sync_out (request)
  );

  assign clear_now     = request & ~acknowledge & request_clear;
  assign snapshot_load = request & ~acknowledge & ~request_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request;
    end
  end

  // saturating counters
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < 5; index++) begin
        counter[index] <= 16'd0;
      end
    end else begin
      for (int index = 0; index < 5; index++) begin
        if (clear_now && request_mask[index]) begin
          counter[index] <= 16'd0;
        end else if (event_flag[index] && counter[index] != 16'hFFFF) begin
          counter[index] <= counter[index] + 16'd1;
        end
      end
    end
  end

  txl_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_load),
    .scan_en   (scan_en),
    .gated_clk (snapshot_gated_clk)
  );

  always_ff @(posedge snapshot_gated_clk) begin
    case (request_select)
      3'd0:    snapshot <= counter[0];
      3'd1:    snapshot <= counter[1];
      3'd2:    snapshot <= counter[2];
      3'd3:    snapshot <= counter[3];
      default: snapshot <= counter[4];
    endcase
  end

endmodule
