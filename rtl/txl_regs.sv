// TXL APB registers

module txl_regs (
  input  logic        pclk,
  input  logic        prst,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core status, asynchronous levels
  input  logic        core_in_reset_async,
  input  logic        link_active_async,
  input  logic        link_failed_async,
  input  logic        data_fault_async,
  input  logic        acknowledge_async,
  input  logic [15:0] snapshot,

  // held registers read by the core
  output logic        link_enable,
  output logic [7:0]  credit_snp,
  output logic [7:0]  credit_rsp,
  output logic [7:0]  credit_wb,
  output logic [7:0]  retry_limit,
  output logic [15:0] ack_timeout,
  output logic [14:0] inject_config,
  output logic        request,
  output logic        request_clear,
  output logic [2:0]  request_select,
  output logic [4:0]  request_mask
);

  localparam logic [31:0] ID_VALUE = 32'h54584C01;

  localparam logic [9:0] ID            = 10'h000;
  localparam logic [9:0] CTRL          = 10'h001;
  localparam logic [9:0] STATUS        = 10'h002;
  localparam logic [9:0] CREDIT_SNP    = 10'h004;
  localparam logic [9:0] CREDIT_RSP    = 10'h005;
  localparam logic [9:0] CREDIT_WB     = 10'h006;
  localparam logic [9:0] RETRY_LIMIT   = 10'h007;
  localparam logic [9:0] ACK_TIMEOUT   = 10'h008;
  localparam logic [9:0] ERR_INJECT    = 10'h009;
  localparam logic [9:0] CNT_FIRST     = 10'h010;
  localparam logic [9:0] CNT_LAST      = 10'h014;
  localparam logic [9:0] COUNTER_CLEAR = 10'h018;

  logic [4:0]  status_sync;
  logic        core_in_reset;
  logic        link_active;
  logic        link_failed;
  logic        data_fault;
  logic        acknowledge;
  logic        core_reset_seen;
  logic        waiting;

  logic [9:0]  word_address;
  logic        counter_read;
  logic        counter_clear;
  logic        config_write;
  logic        start;
  logic [31:0] read_value;
  logic        error;
  logic        complete;

  // core status
  txl_sync #(.WIDTH(5)) u_status_sync (
    .clk      (pclk),
    .async_in ({acknowledge_async, data_fault_async, link_failed_async, link_active_async, core_in_reset_async}),
    .sync_out (status_sync)
  );

  assign core_in_reset = status_sync[0];
  assign link_active   = status_sync[1];
  assign link_failed   = status_sync[2];
  assign data_fault    = status_sync[3];
  assign acknowledge   = status_sync[4];

  // decode
  assign word_address  = apb_paddr[11:2];
  assign start         = apb_psel & ~apb_pready & ~waiting;
  assign counter_read  = ~apb_pwrite & (word_address >= CNT_FIRST) & (word_address <= CNT_LAST);
  assign counter_clear = apb_pwrite & (word_address == COUNTER_CLEAR);
  assign config_write  = apb_pwrite & (word_address >= CREDIT_SNP) & (word_address <= ERR_INJECT);

  always_comb begin
    read_value = 32'd0;
    error      = 1'b0;
    case (word_address)
      ID: begin
        read_value = ID_VALUE;
        error      = apb_pwrite;
      end
      CTRL: begin
        read_value = {31'd0, link_enable};
        error      = apb_pwrite & core_in_reset;
      end
      STATUS: begin
        read_value = {27'd0, data_fault, link_failed, core_in_reset, core_reset_seen, link_active};
      end
      CREDIT_SNP:  read_value = {24'd0, credit_snp};
      CREDIT_RSP:  read_value = {24'd0, credit_rsp};
      CREDIT_WB:   read_value = {24'd0, credit_wb};
      RETRY_LIMIT: read_value = {24'd0, retry_limit};
      ACK_TIMEOUT: read_value = {16'd0, ack_timeout};
      ERR_INJECT:  read_value = {17'd0, inject_config};
      COUNTER_CLEAR: begin
        error = core_in_reset;
      end
      default: begin
        error = ~((word_address >= CNT_FIRST) & (word_address <= CNT_LAST)) | apb_pwrite;
      end
    endcase
    if (config_write && link_enable) begin
      error = 1'b1;
    end
    if (error) begin
      read_value = 32'd0;
    end
  end

  // Answer in the first access cycle. Counter reads and clears wait for the
  // core handshake instead.
  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
      waiting     <= 1'b0;
      request     <= 1'b0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;

      if (waiting) begin
        if (core_in_reset) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
          waiting     <= 1'b0;
          request     <= 1'b0;
        end else if (acknowledge && request) begin
          apb_pready <= 1'b1;
          apb_prdata <= request_clear ? 32'd0 : {16'd0, snapshot};
          waiting    <= 1'b0;
          request    <= 1'b0;
        end
      end else if (start) begin
        if ((counter_read || counter_clear) && !core_in_reset) begin
          if (!acknowledge) begin
            waiting <= 1'b1;
            request <= 1'b1;
          end
        end else begin
          apb_pready  <= 1'b1;
          apb_pslverr <= error | ((counter_read || counter_clear) & core_in_reset);
          apb_prdata  <= read_value;
        end
      end
    end
  end

  // held operation for the core
  always_ff @(posedge pclk) begin
    if (prst) begin
      request_clear  <= 1'b0;
      request_select <= 3'd0;
      request_mask   <= 5'd0;
    end else if (start && !core_in_reset && !acknowledge && (counter_read || counter_clear)) begin
      request_clear  <= counter_clear;
      request_select <= 3'(word_address - CNT_FIRST);
      request_mask   <= apb_pwdata[4:0];
    end
  end

  // Writes take effect when the access completes.
  assign complete = apb_psel & apb_penable & apb_pready & apb_pwrite & ~apb_pslverr;

  always_ff @(posedge pclk) begin
    if (prst) begin
      link_enable     <= 1'b0;
      core_reset_seen <= 1'b0;
      credit_snp      <= 8'd0;
      credit_rsp      <= 8'd0;
      credit_wb       <= 8'd0;
      retry_limit     <= 8'd4;
      ack_timeout     <= 16'd1024;
      inject_config   <= 15'd0;
    end else begin
      if (complete) begin
        case (word_address)
          CTRL: begin
            if (!core_in_reset) begin
              link_enable <= apb_pwdata[0];
            end
          end
          CREDIT_SNP:  credit_snp <= apb_pwdata[7:0];
          CREDIT_RSP:  credit_rsp <= apb_pwdata[7:0];
          CREDIT_WB:   credit_wb <= apb_pwdata[7:0];
          RETRY_LIMIT: retry_limit <= apb_pwdata[7:0];
          ACK_TIMEOUT: ack_timeout <= apb_pwdata[15:0];
          ERR_INJECT:  inject_config <= {apb_pwdata[14:8], 5'd0, apb_pwdata[2:0]};
          STATUS: begin
            if (apb_pwdata[1]) begin
              core_reset_seen <= 1'b0;
            end
          end
          default: begin
          end
        endcase
      end

      // The core reset clears LINK_EN and is remembered until software
      // clears the status bit.
      if (core_in_reset) begin
        link_enable     <= 1'b0;
        core_reset_seen <= 1'b1;
      end
    end
  end

endmodule
