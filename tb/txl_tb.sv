// TXL testbench

`timescale 1ns / 1ps

module txl_tb;
  import txl_tb_pkg::*;

  // Clocks and resets
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic agent_rst_n = 0;
  logic partner_rst_n = 0;

  // Reset pins
  // The tests set the levels above from initial processes, where Verilator runs a nonblocking assignment as a
  // blocking one. Copy them to the pins with nonblocking assignments, so a flop never samples a level set at its own edge.
  logic rst_n_pin = 0;
  logic presetn_pin = 0;
  logic agent_rst_n_pin = 0;
  logic partner_rst_n_pin = 0;
  always @(rst_n) rst_n_pin <= rst_n;
  always @(presetn) presetn_pin <= presetn;
  always @(agent_rst_n) agent_rst_n_pin <= agent_rst_n;
  always @(partner_rst_n) partner_rst_n_pin <= partner_rst_n;

  // Agent ports
  logic         agt_snp_valid;
  logic         agt_snp_ready;
  logic [63:0]  agt_snp_hdr;
  logic         agt_rsp_valid;
  logic         agt_rsp_ready;
  logic [63:0]  agt_rsp_hdr;
  logic         agt_wb_valid;
  logic         agt_wb_ready;
  logic [63:0]  agt_wb_hdr;
  logic         agt_dat_valid;
  logic         agt_dat_class;
  logic         agt_dat_beat;
  logic [255:0] agt_dat_data;
  logic         agt_dat_credit_en;
  logic         agt_dat_credit_rsp;
  logic         agt_dat_credit_wb;

  // PHY and receive-side ports
  logic         phy_flit_valid;
  logic [207:0] phy_flit;
  logic         phy_stall;
  logic         rxs_ack_valid;
  logic [7:0]   rxs_ack_seq;
  logic         rxs_nack_valid;
  logic [7:0]   rxs_nack_seq;
  logic [1:0]   rxs_credit_snp;
  logic [1:0]   rxs_credit_rsp;
  logic [1:0]   rxs_credit_wb;

  // APB and test ports
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  txl dut (
    .clk                (clk),
    .rst_n              (rst_n_pin),
    .agt_snp_valid      (agt_snp_valid),
    .agt_snp_ready      (agt_snp_ready),
    .agt_snp_hdr        (agt_snp_hdr),
    .agt_rsp_valid      (agt_rsp_valid),
    .agt_rsp_ready      (agt_rsp_ready),
    .agt_rsp_hdr        (agt_rsp_hdr),
    .agt_wb_valid       (agt_wb_valid),
    .agt_wb_ready       (agt_wb_ready),
    .agt_wb_hdr         (agt_wb_hdr),
    .agt_dat_valid      (agt_dat_valid),
    .agt_dat_class      (agt_dat_class),
    .agt_dat_beat       (agt_dat_beat),
    .agt_dat_data       (agt_dat_data),
    .agt_dat_credit_en  (agt_dat_credit_en),
    .agt_dat_credit_rsp (agt_dat_credit_rsp),
    .agt_dat_credit_wb  (agt_dat_credit_wb),
    .phy_flit_valid     (phy_flit_valid),
    .phy_flit           (phy_flit),
    .phy_stall          (phy_stall),
    .rxs_ack_valid      (rxs_ack_valid),
    .rxs_ack_seq        (rxs_ack_seq),
    .rxs_nack_valid     (rxs_nack_valid),
    .rxs_nack_seq       (rxs_nack_seq),
    .rxs_credit_snp     (rxs_credit_snp),
    .rxs_credit_rsp     (rxs_credit_rsp),
    .rxs_credit_wb      (rxs_credit_wb),
    .pclk               (pclk),
    .presetn            (presetn_pin),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  txl_tb_agent agent (
    .clk            (clk),
    .rst_n          (agent_rst_n_pin),
    .snp_valid      (agt_snp_valid),
    .snp_ready      (agt_snp_ready),
    .snp_hdr        (agt_snp_hdr),
    .rsp_valid      (agt_rsp_valid),
    .rsp_ready      (agt_rsp_ready),
    .rsp_hdr        (agt_rsp_hdr),
    .wb_valid       (agt_wb_valid),
    .wb_ready       (agt_wb_ready),
    .wb_hdr         (agt_wb_hdr),
    .dat_valid      (agt_dat_valid),
    .dat_class      (agt_dat_class),
    .dat_beat       (agt_dat_beat),
    .dat_data       (agt_dat_data),
    .dat_credit_en  (agt_dat_credit_en),
    .dat_credit_rsp (agt_dat_credit_rsp),
    .dat_credit_wb  (agt_dat_credit_wb)
  );

  txl_tb_partner partner (
    .clk        (clk),
    .rst_n      (partner_rst_n_pin),
    .flit_valid (phy_flit_valid),
    .flit       (phy_flit),
    .stall      (phy_stall),
    .ack_valid  (rxs_ack_valid),
    .ack_seq    (rxs_ack_seq),
    .nack_valid (rxs_nack_valid),
    .nack_seq   (rxs_nack_seq),
    .credit_snp (rxs_credit_snp),
    .credit_rsp (rxs_credit_rsp),
    .credit_wb  (rxs_credit_wb)
  );

  txl_tb_scoreboard scoreboard (
    .clk            (clk),
    .rst_n          (rst_n_pin),
    .snp_valid      (agt_snp_valid),
    .snp_ready      (agt_snp_ready),
    .snp_hdr        (agt_snp_hdr),
    .rsp_valid      (agt_rsp_valid),
    .rsp_ready      (agt_rsp_ready),
    .rsp_hdr        (agt_rsp_hdr),
    .wb_valid       (agt_wb_valid),
    .wb_ready       (agt_wb_ready),
    .wb_hdr         (agt_wb_hdr),
    .dat_valid      (agt_dat_valid),
    .dat_class      (agt_dat_class),
    .dat_beat       (agt_dat_beat),
    .dat_data       (agt_dat_data),
    .dat_credit_en  (agt_dat_credit_en),
    .dat_credit_rsp (agt_dat_credit_rsp),
    .dat_credit_wb  (agt_dat_credit_wb),
    .flit_valid     (phy_flit_valid),
    .flit           (phy_flit),
    .stall          (phy_stall),
    .ack_valid      (rxs_ack_valid),
    .ack_seq        (rxs_ack_seq),
    .nack_valid     (rxs_nack_valid),
    .nack_seq       (rxs_nack_seq),
    .credit_snp     (rxs_credit_snp),
    .credit_rsp     (rxs_credit_rsp),
    .credit_wb      (rxs_credit_wb),
    .scan_out       (scan_out)
  );

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.943;
  real clk_high_ns;
  real clk_low_ns;
  real pclk_phase_ns;
  longint unsigned cycle_budget = 20000;
  int unsigned apb_wait_limit = 64;
  int unsigned progress_interval = 5000;

  // Clock generation
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("progress=%d", progress_interval));
    if ($test$plusargs("verbose"))
      scoreboard.verbose = 1;
    random_seed(longint'(seed));
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    pclk_phase_ns = real'((seed * 7919) % 10000) / 1000.0;
    fork
      forever begin
        #(clk_low_ns) clk = 1;
        #(clk_high_ns) clk = 0;
      end
      begin
        #(pclk_phase_ns);
        forever begin
          pclk = 1;
          #5.0 pclk = 0;
          #5.0;
        end
      end
    join_none
  end

  // Watchdog and progress
  always @(posedge clk) begin
    if (scoreboard.cycle > cycle_budget) begin
      $display("BENCH FAIL: watchdog, test %s exceeded its budget of %0d cycles", test_name, cycle_budget);
      $finish;
    end
    if (scoreboard.cycle % progress_interval == 0)
      $display("[%0d] progress: %0d flits sent, %0d replayed, %0d outstanding, %0d accepted by the partner, %0d headers queued, %0d errors",
               scoreboard.cycle, scoreboard.transfers, scoreboard.replayed_flits, scoreboard.outstanding(), partner.accepted,
               scoreboard.pending_headers(), error_count);
  end

  // APB response rules that hold in every cycle
  int unsigned apb_high_run = 0;
  int unsigned apb_low_run = 0;
  int unsigned apb_last_low_run = 0;
  always @(posedge pclk) begin
    if (!presetn_pin) begin
      apb_low_run <= apb_low_run + 1;
      apb_high_run <= 0;
    end else begin
      if (apb_high_run == 0)
        apb_last_low_run <= apb_low_run;
      apb_low_run <= 0;
      if (apb_high_run < 100)
        apb_high_run <= apb_high_run + 1;
    end
    // The APB side is in reset once its synchronizer has passed the reset on, two pclk edges after presetn falls
    if (apb_pready && ((!presetn_pin && apb_low_run >= 3) || (presetn_pin && apb_high_run < 2 && (apb_high_run == 0 ? apb_low_run : apb_last_low_run) >= 3)))
      fail($sformatf("apb_pready high %s (presetn %b, %0d pclk cycles)", presetn_pin ? "within two pclk cycles after presetn rose" : "while presetn is low",
                     presetn_pin, presetn_pin ? apb_high_run + 1 : apb_low_run + 1));
  end

  // Step helpers
  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic pstep(int cycles = 1);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic note(string text);
    $display("[%0d] %s: %s", scoreboard.cycle, test_name, text);
  endtask

  // APB master, serving one request at a time and checking its response
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  bit          request_now;
  bit          request_checked;
  bit          request_error;
  bit          request_core_side;
  bit          request_value;
  logic [31:0] request_expected;
  logic [31:0] request_mask;
  bit          request_counter;
  int          request_low;
  int          request_high;
  string       request_label;
  logic [31:0] apb_response_data;
  bit          apb_response_error;
  int          apb_response_waits;
  int unsigned apb_posted = 0;
  int unsigned apb_served = 0;
  bit          apb_hold_select = 0;

  // Drive from an always process, whose nonblocking assignments Verilator keeps, so the access never races the pclk flops
  always begin
    wait (apb_posted != apb_served);
    if (!request_now)
      @(posedge pclk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= request_write;
    apb_paddr <= request_address;
    apb_pwdata <= request_data;
    @(posedge pclk);
    apb_penable <= 1;
    apb_response_waits = 0;
    // Sample the response mid-cycle, so the bench never races the edge that completes the access
    forever begin
      @(negedge pclk);
      if (apb_pready)
        break;
      apb_response_waits++;
      if (apb_response_waits > int'(apb_wait_limit)) begin
        fail($sformatf("APB %s of %h never completed", request_write ? "write" : "read", request_address));
        break;
      end
    end
    apb_response_data = apb_prdata;
    apb_response_error = apb_pslverr;
    @(posedge pclk);
    // Keep apb_psel high when the test starts the next access on this edge. Verilator can commit two nonblocking
    // assignments to one signal from one process in one time step in the wrong order, and the select would be lost.
    if (!apb_hold_select) begin
      apb_psel <= 0;
      apb_pwrite <= 0;
    end
    apb_penable <= 0;

    // Check the response against the request
    if (request_checked) begin
      if (apb_response_error != request_error)
        fail($sformatf("%sAPB %s of %h ended with pslverr %b, expected %b", request_label, request_write ? "write" : "read",
                       request_address, apb_response_error, request_error));
      if (!request_write && apb_response_error && apb_response_data != 0)
        fail($sformatf("%sAPB read of %h ended with pslverr and data %h, expected 0", request_label, request_address, apb_response_data));
      if (!request_core_side && apb_response_waits != 0)
        fail($sformatf("%sAPB %s of %h took %0d wait states", request_label, request_write ? "write" : "read", request_address,
                       apb_response_waits));
    end
    if (request_value && (apb_response_data & request_mask) != (request_expected & request_mask))
      fail($sformatf("%sregister %h reads %h, expected %h under mask %h", request_label, request_address, apb_response_data,
                     request_expected, request_mask));
    if (request_counter) begin
      int value;
      value = int'(apb_response_data[15:0]);
      if (apb_response_data[31:16] != 0)
        fail($sformatf("counter %h reads %h with reserved bits set", request_address, apb_response_data));
      if (value < request_low || value > request_high) begin
        if (request_low == request_high)
          fail($sformatf("%s counter reads %0d, expected %0d", request_label, value, request_low));
        else
          fail($sformatf("%s counter reads %0d, expected %0d to %0d", request_label, value, request_low, request_high));
      end else begin
        $display("[%0d] %s: %s counter %0d", scoreboard.cycle, test_name, request_label, value);
      end
    end
    apb_served++;
  end

  task automatic apb_post(bit write, logic [11:0] address, logic [31:0] data, bit now, bit checked, bit error, bit core_side,
                          bit value, logic [31:0] expected, logic [31:0] mask, bit counter, int low, int high, string label);
    wait (apb_posted == apb_served);
    request_write = write;
    request_address = address;
    request_data = data;
    request_now = now;
    request_checked = checked;
    request_error = error;
    request_core_side = core_side;
    request_value = value;
    request_expected = expected;
    request_mask = mask;
    request_counter = counter;
    request_low = low;
    request_high = high;
    request_label = label;
    apb_posted++;
    wait (apb_posted == apb_served);
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output int waits, input bit on_this_edge = 0);
    apb_post(write, address, data, on_this_edge, 0, 0, 0, 0, 0, 0, 0, 0, 0, "");
    read_data = apb_response_data;
    error = apb_response_error;
    waits = apb_response_waits;
  endtask

  // Registers of the APB side answer without wait states
  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit error_expected = 0, bit core_side = 0);
    apb_post(1, address, data, 0, 1, error_expected, core_side, 0, 0, 0, 0, 0, 0, "");
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit error_expected = 0, input bit core_side = 0);
    apb_post(0, address, 0, 0, 1, error_expected, core_side, 0, 0, 0, 0, 0, 0, "");
    data = apb_response_data;
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFFFFFF, bit error_expected = 0,
                            bit core_side = 0);
    apb_post(0, address, 0, 0, 1, error_expected, core_side, 1, expected, mask, 0, 0, 0, "");
  endtask

  task automatic expect_counter(logic [11:0] address, int low, int high, string label);
    apb_post(0, address, 0, 0, 1, 0, 1, 0, 0, 0, 1, low, high, label);
  endtask

  task automatic read_counter(logic [11:0] address, output int value);
    apb_post(0, address, 0, 0, 1, 0, 1, 0, 0, 0, 0, 0, 0, "");
    value = int'(apb_response_data[15:0]);
  endtask

  task automatic expect_status(logic [31:0] expected, logic [31:0] mask, string label);
    apb_post(0, REG_STATUS, 0, 0, 1, 0, 0, 1, expected, mask, 0, 0, 0, {label, ": "});
  endtask

  task automatic clear_counters();
    apb_write(REG_COUNTER_CLEAR, 32'h1F, 0, 1);
  endtask

  // Link bring-up and shutdown
  task automatic configure(int snoop, int response, int writeback, int retries, int timeout, logic [31:0] inject = 0);
    apb_write(REG_CREDIT_SNP, snoop);
    apb_write(REG_CREDIT_RSP, response);
    apb_write(REG_CREDIT_WB, writeback);
    apb_write(REG_RETRY_LIMIT, retries);
    apb_write(REG_ACK_TIMEOUT, timeout);
    apb_write(REG_ERR_INJECT, inject);
  endtask

  task automatic link_up(int snoop, int response, int writeback, int retries = 4, int timeout = 1024, logic [31:0] inject = 0);
    configure(snoop, response, writeback, retries, timeout, inject);
    apb_write(REG_CTRL, 1);
    if (!scoreboard.credits_loaded)
      scoreboard.load_credits(snoop, response, writeback);
    scoreboard.link_config(retries, timeout);
    scoreboard.send_allowed = 1;
    scoreboard.expect_stop(0);
    pstep(4);
  endtask

  task automatic link_down();
    apb_write(REG_CTRL, 0);
    scoreboard.expect_stop(1);
    step(40);
  endtask

  // Resets, held for at least 16 clk and 4 pclk cycles
  task automatic hold_reset(int clk_cycles);
    realtime start;
    start = $realtime;
    step(clk_cycles);
    while ($realtime - start < 40.0)
      step();
  endtask

  task automatic core_reset(int clk_cycles = 16, bit with_partner = 1, int agent_lead = 0);
    @(posedge clk);
    rst_n <= 0;
    agent_rst_n <= 0;
    if (with_partner)
      partner_rst_n <= 0;
    hold_reset(clk_cycles);
    if (agent_lead > 0) begin
      agent_rst_n <= 1;
      step(agent_lead);
      rst_n <= 1;
    end else if (agent_lead < 0) begin
      rst_n <= 1;
      step(-agent_lead);
      agent_rst_n <= 1;
    end else begin
      rst_n <= 1;
      agent_rst_n <= 1;
    end
    partner_rst_n <= 1;
    pstep(4);
  endtask

  task automatic partner_reset();
    @(posedge clk);
    partner_rst_n <= 0;
    step(2);
    partner_rst_n <= 1;
    step(2);
  endtask

  task automatic apb_reset();
    @(posedge pclk);
    presetn <= 0;
    scoreboard.expect_stop(1);
    hold_reset(16);
    @(posedge pclk);
    presetn <= 1;
    pstep(3);
  endtask

  task automatic both_resets(int clk_cycles = 16);
    @(posedge clk);
    rst_n <= 0;
    presetn <= 0;
    agent_rst_n <= 0;
    partner_rst_n <= 0;
    hold_reset(clk_cycles);
    rst_n <= 1;
    presetn <= 1;
    agent_rst_n <= 1;
    partner_rst_n <= 1;
    pstep(3);
  endtask

  // Wait until every header, line, ack and credit has gone through
  string idle_label;
  int idle_limit;
  int unsigned idle_posted = 0;
  int unsigned idle_served = 0;

  initial forever begin
    int waited;
    wait (idle_posted != idle_served);
    waited = 0;
    while (waited < idle_limit && (agent.busy() || !scoreboard.drained() || !partner.quiet() || agt_dat_valid)) begin
      step();
      waited++;
    end
    if (waited >= idle_limit) begin
      fail($sformatf("%s: traffic did not drain within %0d cycles", idle_label, idle_limit));
      scoreboard.report_left(idle_label);
    end
    step(4);
    idle_served++;
  end

  task automatic wait_idle(string label, int limit = 3000);
    idle_label = label;
    idle_limit = limit;
    idle_posted++;
    wait (idle_posted == idle_served);
  endtask

  task automatic wait_sent(longint unsigned count, int limit = 1000);
    int waited;
    waited = 0;
    while (scoreboard.sent_total < count && waited < limit) begin
      step();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("only %0d of %0d flits sent", scoreboard.sent_total, count));
  endtask

  task automatic wait_replay_done(int limit = 1000);
    int waited;
    waited = 0;
    while ((scoreboard.replay_active || scoreboard.nack_pending) && waited < limit) begin
      step();
      waited++;
    end
    if (waited >= limit)
      fail("replay did not finish");
    step(4);
  endtask

  // Ready levels and data credits on an idle link
  task automatic check_idle_ports(string label);
    if (!(agt_snp_ready && agt_rsp_ready && agt_wb_ready))
      fail($sformatf("%s: agt_*_ready not all high with empty queues (%b%b%b)", label, agt_snp_ready, agt_rsp_ready, agt_wb_ready));
    for (int d = 0; d < 2; d++)
      if (agent.credits[d] != LINE_BUFFERS)
        fail($sformatf("%s: agent holds %0d %s data credits on an idle link, expected %0d", label, agent.credits[d],
                       d ? "write-back" : "response", LINE_BUFFERS));
  endtask

  // Offer single headers spaced out so that each takes its own flit
  task automatic add_spaced(int kind, int count, int spacing = 3);
    for (int i = 0; i < count; i++)
      agent.add(kind, 0, i * spacing, 0);
  endtask

  task automatic traffic(int unsigned snoop, int unsigned response, int unsigned writeback, int cycles, int unsigned data_share = 250);
    agent.rate[SNP] = snoop;
    agent.rate[RSP] = response;
    agent.rate[WB] = writeback;
    agent.data_share = data_share;
    agent.generate_on = 1;
    step(cycles);
    agent.generate_on = 0;
  endtask

  function automatic logic [7:0] seq_of(longint unsigned number);
    return number[7:0];
  endfunction

  // Manual events reach the port on the second edge
  task automatic manual_ack(longint unsigned number);
    partner.send_manual(1, seq_of(number), 0, 0);
    step(2);
  endtask

  task automatic manual_nack(longint unsigned number);
    partner.send_manual(0, 0, 1, seq_of(number));
    step(2);
  endtask

  task automatic expect_no_protocol_errors(string label);
    expect_counter(REG_CNT_PROTOCOL, 0, 0, {label, " protocol"});
  endtask

  // Power-up with both sides reset
  task automatic power_up();
    logic [31:0] status;
    rst_n = 0;
    presetn = 0;
    agent_rst_n = 0;
    partner_rst_n = 0;
    #60;
    @(posedge pclk);
    presetn <= 1;
    @(posedge clk);
    rst_n <= 1;
    agent_rst_n <= 1;
    partner_rst_n <= 1;
    pstep(4);

    // Wait until the APB side sees the core out of reset, which takes longer from a random start
    for (int poll = 0; poll < 20; poll++) begin
      apb_read(REG_STATUS, status);
      if (status[2] == 1'b0)
        break;
    end
    apb_write(REG_STATUS, 32'h2);
    expect_status(0, 32'h1F, "after power-up");
  endtask

  // ------------------------------------------------------------------
  // workload: mixed traffic at 110% of slot capacity

  task automatic test_workload();
    real flit_rate;
    real slot_fill;
    longint unsigned starved;
    cycle_budget = 12500;
    partner.ack_delay = 250;
    partner.credit_delay = 250;
    link_up(192, 192, 192);

    // Rates give 3.3 slots a cycle at 4.2 slots a header
    agent.rate[SNP] = 236;
    agent.rate[RSP] = 314;
    agent.rate[WB] = 236;
    agent.data_share = 250;
    agent.line_lag = 0;
    agent.generate_on = 1;

    // Judge lost cycles from the start of traffic, because the queues run
    // short only while the backlog builds. Warm up as long as the reference
    // model does, so that random dips in the offered load never empty the
    // backlog inside the window.
    scoreboard.lost_check = 1;
    note("traffic on, warming up for 4000 cycles");
    step(4000);
    scoreboard.window_open = 1;
    starved = 0;
    for (int i = 0; i < 3500; i++) begin
      step();
      if (agent.pending_headers() == 0)
        starved++;
      if (i % 1000 == 999)
        note($sformatf("%0d flits sent, %0d headers waiting in the agent (%0d), %0d %0d %0d accepted", scoreboard.transfers, agent.pending_headers(), agent.headers[0].size() + agent.headers[1].size() + agent.headers[2].size(), agent.headers_accepted[0], agent.headers_accepted[1], agent.headers_accepted[2]));
    end
    scoreboard.window_open = 0;
    scoreboard.lost_check = 0;
    agent.generate_on = 0;
    if (starved != 0)
      note($sformatf("offered load ran out in %0d cycles of the window", starved));
    note("traffic off, draining");
    wait_idle("workload", 2000);
    check_idle_ports("workload");

    flit_rate = real'(scoreboard.window_transfers) / real'(scoreboard.window_cycles);
    slot_fill = real'(scoreboard.window_slots) / real'(scoreboard.window_transfers);
    note($sformatf("window of %0d cycles: %0d flits, %0d filled slots", scoreboard.window_cycles, scoreboard.window_transfers,
                   scoreboard.window_slots));
    note($sformatf("headers delivered: %0d snoop, %0d response, %0d write-back", scoreboard.headers_delivered[SNP],
                   scoreboard.headers_delivered[RSP], scoreboard.headers_delivered[WB]));
    note($sformatf("%0d cycles without a flit in the window, %0d cycles since traffic began with a header without data that could have been placed",
                   scoreboard.window_idle, scoreboard.lost_cycles));
    note($sformatf("%0d headers without data placed through a window refill just after a pop, %0d flits holding nothing else",
                   scoreboard.refill_headers, scoreboard.refill_flits));
    $display("FIGURE flit_rate %0.4f", flit_rate);
    $display("FIGURE slot_fill %0.4f", slot_fill);
    if (flit_rate < 1.0)
      fail($sformatf("flit rate %0.4f under load, the specification needs 1.0", flit_rate));
    if (slot_fill < 2.7)
      fail($sformatf("slot fill %0.4f, the specification needs at least 2.7", slot_fill));

    expect_no_protocol_errors("workload");
    expect_counter(REG_CNT_NACK, 0, 0, "nack");
    expect_counter(REG_CNT_TIMEOUT, 0, 0, "time-out");
    expect_status(32'h1, 32'h1F, "after workload");
  endtask

  // ------------------------------------------------------------------
  // latency: one header at a time on an idle link

  task automatic test_latency();
    cycle_budget = 3000;
    partner.ack_delay = 20;
    partner.credit_delay = 10;
    link_up(64, 64, 64);
    scoreboard.measure_latency = 1;
    scoreboard.latency_exact = 1;
    scoreboard.verbose = 1;
    for (int round = 0; round < 3; round++) begin
      note($sformatf("round %0d", round));

      // Headers without data
      agent.add(SNP, 0, 2, 0);
      wait_idle("snoop");
      agent.add(RSP, 0, 2, 0);
      wait_idle("response");

      // Beats in the same cycles as the header
      agent.add(RSP, 1, 2, 2);
      wait_idle("response with data, beats with the header");
      agent.add(WB, 1, 2, 2);
      wait_idle("write-back, beats with the header");

      // Beats ahead of the header
      agent.add(RSP, 1, 12, 0);
      wait_idle("response with data, beats earlier");
      agent.add(WB, 1, 12 + round, 0);
      wait_idle("write-back, beats earlier");

      // Beats after the header
      agent.add(WB, 1, 2, 3 + round);
      wait_idle("write-back, beats later");
      agent.add(RSP, 1, 2, 4);
      wait_idle("response with data, beats later");
      step(int'(random_below(7)));
    end

    // A nack of the newest number plus one replays nothing, so it must not delay a header beside it
    note("nack of the newest number plus one beside a new header");
    partner.auto_ack = 0;
    for (int lead = -1; lead <= 2; lead++) begin
      longint unsigned base;
      base = scoreboard.sent_total;
      agent.add(SNP, 0, 0, 0);
      wait_sent(base + 1);
      step(4);
      agent.add(SNP, 0, lead < 0 ? 1 : 0, 0);
      if (lead > 0)
        step(lead);
      partner.send_manual(0, 0, 1, seq_of(base + 1));
      wait_sent(base + 2);
      step(4);
      manual_ack(base + 1);
      wait_idle("nack of the newest number plus one");
    end
    partner.auto_ack = 1;
    note($sformatf("%0d headers measured", scoreboard.latency_count));
    $display("FIGURE header_latency %0d", scoreboard.latency_worst);
    check_idle_ports("latency");
    expect_no_protocol_errors("latency");
  endtask

  // ------------------------------------------------------------------
  // wb_stream: sustained write-backs take three flits a line

  task automatic test_wb_stream();
    int wrong;
    longint unsigned delivered_before;
    longint unsigned starved_before;
    cycle_budget = 6500;
    partner.ack_delay = 120;
    partner.credit_delay = 60;

    // Fill every header queue with the link down: each holds exactly sixteen
    for (int i = 0; i < 20; i++) begin
      agent.add(SNP, 0, 0, 0);
      agent.add(RSP, 0, 0, 0);
      agent.add(WB, 1, 0, 0);
    end
    step(80);
    for (int kind = 0; kind < 3; kind++)
      if (agent.headers_accepted[kind] != 16)
        fail($sformatf("class %0d queue took %0d headers with the link down, not 16", kind, agent.headers_accepted[kind]));
    note("each header queue took 16 headers with the link down");
    link_up(128, 128, 128);
    wait_idle("queue fill", 2000);

    delivered_before = scoreboard.headers_delivered[WB];
    for (int i = 0; i < 260; i++)
      agent.add(WB, 1, 0, 0);
    note("260 write-backs queued");
    while (scoreboard.headers_delivered[WB] < delivered_before + 20)
      step();
    scoreboard.window_open = 1;
    while (scoreboard.headers_delivered[WB] < delivered_before + 230)
      step();
    scoreboard.window_open = 0;
    wrong = 0;
    foreach (scoreboard.wb_gaps[i])
      if (scoreboard.wb_gaps[i] != 3) begin
        if (wrong < 5)
          fail($sformatf("write-back %0d of the window followed the previous one by %0d flits, not 3", i, scoreboard.wb_gaps[i]));
        wrong++;
      end
    note($sformatf("%0d write-backs in the window, %0d not three flits apart, %0d flits in %0d cycles", scoreboard.wb_gaps.size(),
                   wrong, scoreboard.window_transfers, scoreboard.window_cycles));
    if (scoreboard.wb_gaps.size() < 200)
      fail("too few write-backs measured");
    if (scoreboard.window_transfers != scoreboard.window_cycles)
      fail("the write-back stream left idle cycles on the link");
    wait_idle("write-back stream", 2000);

    // Lines trailing their headers, with response data in between
    note("write-backs with late lines and response data");
    for (int i = 0; i < 60; i++) begin
      agent.add(WB, 1, i, i + int'(random_below(12)));
      if (i % 3 == 0)
        agent.add(RSP, 1, i, i + 1);
    end
    wait_idle("late lines", 2000);

    // Response lines hold one or two snoops back until the snoops starve and go first, ahead of a response pair
    note("starved snoops placed ahead of responses with data");
    starved_before = scoreboard.snoops_before_response;
    for (int round = 0; round < 8; round++) begin
      for (int i = 0; i < 10; i++) begin
        agent.add(RSP, 0, 0, 0);
        agent.add(RSP, 1, 0, 0);
      end
      for (int k = 0; k <= round % 2; k++)
        agent.add(SNP, 0, 4 + round / 2, 0);
      wait_idle("starved snoops");
    end
    if (scoreboard.snoops_before_response == starved_before)
      fail("no flit carried starved snoops ahead of a response");

    starved_writebacks();
    check_idle_ports("wb_stream");
    expect_no_protocol_errors("wb_stream");
  endtask

  // Responses with data offered every cycle and write-backs every second cycle, each line sent ahead of its header,
  // with phy_stall high two cycles in three so that responses always wait. Each response line fills three flits, and
  // the next write-back line is staged by the flit after its predecessor's last word. That header counts 16 flits and
  // then waits for the next flit that owes no line, so write-backs are placed at most 21 flits apart.
  task automatic starved_writebacks();
    localparam int WB_GAP_LIMIT = 21;
    longint unsigned start;
    longint unsigned responses;
    int cycles;
    int longest;
    note("write-backs behind responses with data, phy_stall high two cycles in three");
    for (int i = 0; i < 150; i++)
      agent.add(RSP, 1, i, 0);
    for (int i = 0; i < 75; i++)
      agent.add(WB, 1, 2 * i, 0);
    partner.stall_mode = 2;
    cycles = 0;
    start = scoreboard.transfers;
    while (scoreboard.transfers < start + 60) begin
      partner.stall_force = cycles % 3 != 0;
      step();
      cycles++;
    end

    scoreboard.wb_gaps.delete();
    scoreboard.window_open = 1;
    start = scoreboard.transfers;
    responses = scoreboard.headers_delivered[RSP];
    while (scoreboard.transfers < start + 240) begin
      partner.stall_force = cycles % 3 != 0;
      step();
      cycles++;
    end
    scoreboard.window_open = 0;
    partner.stall_mode = 0;
    longest = 0;
    foreach (scoreboard.wb_gaps[i])
      if (scoreboard.wb_gaps[i] > longest)
        longest = scoreboard.wb_gaps[i];
    note($sformatf("%0d write-backs and %0d responses placed in 240 flits, write-backs at most %0d flits apart",
                   scoreboard.wb_gaps.size(), scoreboard.headers_delivered[RSP] - responses, longest));
    if (agent.headers[RSP].size() == 0)
      fail("the agent ran out of responses during the measurement");
    if (scoreboard.wb_gaps.size() < 240 / WB_GAP_LIMIT - 1)
      fail($sformatf("%0d write-backs placed in 240 flits behind responses, expected at least %0d", scoreboard.wb_gaps.size(),
                     240 / WB_GAP_LIMIT - 1));
    if (longest > WB_GAP_LIMIT)
      fail($sformatf("write-backs placed up to %0d flits apart behind responses, more than %0d", longest, WB_GAP_LIMIT));
    wait_idle("starved write-backs", 3000);
  endtask

  // ------------------------------------------------------------------
  // stall: egress holds, and a long stall is not a lost ack

  task automatic test_stall();
    longint unsigned base;
    longint unsigned replays;
    cycle_budget = 18000;
    partner.ack_delay = 40;
    partner.credit_delay = 40;
    link_up(96, 96, 96);

    note("random stall bursts under mixed traffic");
    partner.stall_mode = 1;
    partner.stall_per_mille = 150;
    partner.stall_max_length = 6;
    traffic(150, 200, 150, 1500);
    wait_idle("random stall", 2000);

    note("stall held for 200 cycles with traffic queued");
    partner.stall_mode = 2;
    partner.stall_force = 1;
    traffic(200, 250, 200, 200);
    partner.stall_force = 0;
    wait_idle("long stall", 2000);

    // Short time-out and retry limit for the long stalls
    link_down();
    partner.ack_delay = 10;
    link_up(96, 96, 96, 2, 40);
    note("stall of 300 cycles before the flits leave");
    partner.stall_force = 1;
    step(2);
    add_spaced(SNP, 6);
    step(300);
    partner.stall_force = 0;
    wait_idle("stall before send");

    note("stall of 300 cycles with sent flits waiting for their ack");
    partner.auto_ack = 0;
    partner.auto_nack = 0;
    base = scoreboard.sent_total;
    add_spaced(SNP, 4, 1);
    wait_sent(base + 4);
    partner.stall_force = 1;
    step(300);
    partner.stall_force = 0;
    step(5);
    manual_ack(scoreboard.sent_total - 1);
    wait_idle("stall with outstanding flits");

    note("stall of 300 cycles in the middle of a replay");
    base = scoreboard.sent_total;
    add_spaced(SNP, 6, 3);
    wait_sent(base + 6);
    step(4);
    replays = scoreboard.replays_started;
    manual_nack(base);
    while (scoreboard.replays_started == replays)
      step();
    step(2);
    partner.stall_force = 1;
    step(300);
    partner.stall_force = 0;
    wait_replay_done();
    manual_ack(scoreboard.sent_total - 1);
    wait_idle("stall during replay");
    partner.auto_ack = 1;
    partner.auto_nack = 1;
    partner.stall_mode = 0;

    if (scoreboard.replays_started != replays + 1)
      fail($sformatf("%0d replays during the stall tests, expected only the one nacked", scoreboard.replays_started - replays));
    expect_counter(REG_CNT_TIMEOUT, 0, 0, "time-out");
    expect_counter(REG_CNT_NACK, 1, 1, "nack");
    expect_no_protocol_errors("stall");
    expect_status(32'h1, 32'h1F, "after long stalls");
    check_idle_ports("stall");

    held_first_flit_case(0, 2);
    held_first_flit_case(0, 1);
    held_first_flit_case(1, 1);
    held_first_flit_case(1, 2);
    core_reset(20);
    apb_write(REG_STATUS, 32'h2);
    partner.auto_ack = 1;
    partner.auto_nack = 1;
    link_up(96, 96, 96);
    traffic(150, 200, 150, 300);
    wait_idle("after the held first flits");
    check_idle_ports("held first flits");
  endtask

  // A time-out replays from flit N, whose copy is presented under phy_stall and held. While it waits, a nack of N+5
  // restarts the replay, or an ack of N+9 frees every number. Flit N then leaves first and counts against no number,
  // so the retry limit allows exactly as many further replays of the new oldest number as the count left says.
  task automatic held_first_flit_case(bit freed_by_ack, int limit);
    longint unsigned base;
    longint unsigned first_sent;
    longint unsigned replays;
    int expected_replays;
    bit held;
    string freeing;
    freeing = freed_by_ack ? "an ack frees every number" : "a nack restarts the replay";
    note($sformatf("retry limit %0d, time-out replay held under phy_stall while %s", limit, freeing));
    core_reset(20);
    apb_write(REG_STATUS, 32'h2);
    link_up(255, 255, 255, limit, 510);
    partner.auto_ack = 0;
    partner.auto_nack = 0;
    partner.stall_mode = 2;
    partner.stall_force = 0;
    base = scoreboard.sent_total;
    if (!freed_by_ack)
      partner.damage_count[seq_of(base + 5)] = 8;

    // Send flits N to N+4, whose acks are lost, and N+5 to N+9 about 470 cycles later
    add_spaced(SNP, 5, 7);
    wait_sent(base + 1);
    first_sent = scoreboard.last_transfer_cycle;
    wait_sent(base + 5);
    while (scoreboard.cycle < first_sent + 467)
      step();
    add_spaced(SNP, 5, 7);
    wait_sent(base + 10);

    // Drop phy_stall for one cycle in 32 only, and never while a flit is presented, so that the time-out replay's
    // first flit is presented under the stall whatever the replay latency
    while (scoreboard.timer < 500)
      step();
    held = 0;
    for (int waited = 0; waited < 1000 && !held; waited++) begin
      partner.stall_force = waited % 32 != 31 || phy_flit_valid;
      step();
      held = phy_flit_valid && phy_stall && phy_flit == scoreboard.stored[seq_of(base)];
    end
    partner.stall_force = 1;
    if (held)
      note($sformatf("replay of flit %0d presented under phy_stall, bench time-out count %0d", base, scoreboard.timer));
    else
      fail($sformatf("the time-out replay of flit %0d was not presented under phy_stall", base));

    step(30);
    if (freed_by_ack)
      partner.send_manual(1, seq_of(base + 9), 0, 0);
    else
      partner.send_manual(0, 0, 1, seq_of(base + 5));
    step(40);
    partner.stall_force = 0;
    wait_replay_done();
    if (freed_by_ack) begin
      agent.add(SNP, 0, 0, 0);
      wait_sent(base + 11);
    end
    expected_replays = freed_by_ack ? limit : limit - 1;
    if (scoreboard.retry_count != limit - expected_replays)
      fail($sformatf("bench model counts %0d replays of flit %0d, expected %0d", scoreboard.retry_count, scoreboard.oldest_abs,
                     limit - expected_replays));

    // Wait for time-outs to replay the oldest number up to the limit, and for the next one to fail the link
    replays = scoreboard.replays_started;
    for (int waited = 0; waited < (limit + 2) * 600 && !scoreboard.fail_expected; waited++)
      step();
    step(50);
    note($sformatf("%0d time-out replays of flit %0d", scoreboard.replays_started - replays, scoreboard.oldest_abs));
    if (!scoreboard.fail_expected)
      fail($sformatf("bench model did not reach the retry limit of %0d", limit));
    if (scoreboard.replays_started - replays != longint'(expected_replays))
      fail($sformatf("flit %0d replayed %0d times by time-outs before the link failed, expected %0d", scoreboard.oldest_abs,
                     scoreboard.replays_started - replays, expected_replays));
    expect_status(32'h9, 32'h1F, "after the retry limit");

    partner.damage_count[seq_of(base + 5)] = 0;
    partner.stall_mode = 0;
  endtask

  // ------------------------------------------------------------------
  // credits: link credits, queue depth and data credits

  // Count protocol errors on an idle link, where every snoop and response credit is already held
  task automatic protocol_edge_case(string label, bit ack, bit nack, int snoop_credits, int response_credits,
                                    bit next_ack, int next_snoop_credits, int expected);
    logic [7:0] outside;
    longint unsigned events;
    note($sformatf("protocol errors: %s", label));
    outside = seq_of(scoreboard.sent_total + 100);
    apb_write(REG_COUNTER_CLEAR, 32'h10, 0, 1);
    events = scoreboard.protocol_events;
    partner.send_manual(ack, outside, nack, outside, snoop_credits, response_credits, 0);
    if (next_ack || next_snoop_credits != 0)
      partner.send_manual(next_ack, outside, 0, 0, next_snoop_credits, 0, 0);
    step(8);
    if (scoreboard.protocol_events - events != longint'(expected))
      fail($sformatf("%s: bench counted %0d protocol error cycles, expected %0d", label, scoreboard.protocol_events - events,
                     expected));
    expect_counter(REG_CNT_PROTOCOL, expected, expected, label);
  endtask

  task automatic protocol_errors_by_edge();
    scoreboard.over_return_allowed = 1;
    protocol_edge_case("ack out of range and an over-return on one edge", 1, 0, 1, 0, 0, 0, 1);
    protocol_edge_case("nack out of range and an over-return on one edge", 0, 1, 1, 0, 0, 0, 1);
    protocol_edge_case("ack, nack and over-return on one edge", 1, 1, 1, 0, 0, 0, 1);
    protocol_edge_case("ack and over-returns of two classes on one edge", 1, 0, 2, 3, 0, 0, 1);
    protocol_edge_case("over-return, then an ack out of range on the next edge", 0, 0, 1, 0, 1, 0, 2);
    protocol_edge_case("ack out of range, then an over-return on the next edge", 1, 0, 0, 0, 0, 1, 2);
    scoreboard.over_return_allowed = 0;
  endtask

  // Check that a flit holds one response without data, of the given tag, in slot 0 and nothing else
  function automatic void expect_lone_response(longint unsigned number, logic [19:0] tag, string label);
    logic [207:0] data;
    data = scoreboard.stored[seq_of(number)];
    if (scoreboard.stored_abs[seq_of(number)] != number || data[63:61] != 3'b100 || data[19:0] != tag || data[191:64] != '0)
      fail($sformatf("%s: flit %0d holds %h %h %h, expected response tag %h without data alone in slot 0", label, number,
                     data[191:128], data[127:64], data[63:0], tag));
  endfunction

  // With the response credits used up, queue a response without data, three responses with data whose lines are held
  // back and a second response without data. Once the credits return, the first leaves alone, and the second, now
  // fourth in its queue, must pass the three in the flit on the next edge.
  task automatic response_after_pop();
    longint unsigned delivered;
    longint unsigned accepted;
    longint unsigned base;
    longint unsigned first_edge;
    longint unsigned second_edge;
    logic [19:0] first_tag;
    logic [19:0] second_tag;
    note("response without data fifth behind three held for their lines, response credits withheld");
    partner.credit_hold[RSP] = 1;
    delivered = scoreboard.headers_delivered[RSP];
    accepted = agent.headers_accepted[RSP];

    // Use up the eight response credits
    for (int i = 0; i < 8; i++)
      agent.add(RSP, 0, 0, 0);
    step(60);

    // Queue the five, lines kept back
    first_tag = agent.next_tag[19:0];
    agent.add(RSP, 0, 0, 0);
    for (int i = 0; i < 3; i++)
      agent.add_header(RSP, 1, 0);
    second_tag = agent.next_tag[19:0];
    agent.add(RSP, 0, 0, 0);
    step(40);
    if (scoreboard.headers_delivered[RSP] != delivered + 8 || agent.headers_accepted[RSP] != accepted + 13)
      fail($sformatf("%0d responses sent and %0d accepted on 8 link credits, expected 8 and 13",
                     scoreboard.headers_delivered[RSP] - delivered, agent.headers_accepted[RSP] - accepted));

    // Return the credits and watch the next two flits
    base = scoreboard.sent_total;
    partner.credit_hold[RSP] = 0;
    wait_sent(base + 2, 100);
    expect_lone_response(base, first_tag, "first response after the credit return");
    expect_lone_response(base + 1, second_tag, "response fourth behind three held for their lines");
    first_edge = scoreboard.stored_cycle[seq_of(base)];
    second_edge = scoreboard.stored_cycle[seq_of(base + 1)];
    if (second_edge != first_edge + 1)
      fail($sformatf("response fourth behind three held for their lines left %0d edges after the one ahead, expected 1",
                     second_edge - first_edge));
    else
      note($sformatf("response fourth behind three held for their lines left on edge %0d, one after the response ahead",
                     second_edge));

    // Send the held lines
    for (int i = 0; i < 3; i++)
      agent.add_line(0, 0, 0);
    wait_idle("response after a pop");
  endtask

  // Eight snoops queued with the link disabled fill the snoop window and its queue. Once the link is enabled they
  // must leave in flits on consecutive edges, with no edge lost while the window refills.
  task automatic snoops_after_pop();
    longint unsigned delivered;
    longint unsigned base;
    int gaps;
    note("eight snoops parked with the link disabled");
    link_down();
    delivered = scoreboard.headers_delivered[SNP];
    base = scoreboard.sent_total;
    for (int i = 0; i < 8; i++)
      agent.add(SNP, 0, 0, 0);
    step(40);
    link_up(8, 8, 8);
    for (int waited = 0; waited < 200 && scoreboard.headers_delivered[SNP] < delivered + 8; waited++)
      step();
    if (scoreboard.headers_delivered[SNP] != delivered + 8)
      fail($sformatf("%0d of 8 parked snoops sent", scoreboard.headers_delivered[SNP] - delivered));

    // Compare the transfer edges of the flits that carried them
    gaps = 0;
    for (longint unsigned number = base + 1; number < scoreboard.sent_total; number++)
      if (scoreboard.stored_cycle[seq_of(number)] != scoreboard.stored_cycle[seq_of(number - 1)] + 1) begin
        fail($sformatf("parked snoops: flit %0d left %0d edges after flit %0d, expected 1", number,
                       scoreboard.stored_cycle[seq_of(number)] - scoreboard.stored_cycle[seq_of(number - 1)], number - 1));
        gaps++;
      end
    if (gaps == 0)
      note($sformatf("8 parked snoops left in %0d flits on consecutive edges", scoreboard.sent_total - base));
    wait_idle("snoops after a pop");
  endtask

  task automatic test_credits();
    longint unsigned sent_before;
    cycle_budget = 7000;
    partner.ack_delay = 30;
    partner.credit_delay = 30;
    link_up(8, 8, 8);

    note("snoop credits withheld, 30 snoops offered");
    partner.credit_hold[SNP] = 1;
    sent_before = scoreboard.headers_delivered[SNP];
    for (int i = 0; i < 30; i++)
      agent.add(SNP, 0, 0, 0);
    step(200);
    if (scoreboard.headers_delivered[SNP] - sent_before != 8)
      fail($sformatf("%0d snoops sent on 8 link credits", scoreboard.headers_delivered[SNP] - sent_before));
    if (agent.headers_accepted[SNP] - sent_before != 8 + QUEUE_DEPTH)
      fail($sformatf("%0d snoops accepted while %0d were sent, expected a queue of %0d", agent.headers_accepted[SNP] - sent_before,
                     scoreboard.headers_delivered[SNP] - sent_before, QUEUE_DEPTH));
    if (agt_snp_ready)
      fail("agt_snp_ready high with the snoop queue full");
    partner.credit_hold[SNP] = 0;
    wait_idle("snoop starvation");

    note("write-back credits withheld, 12 write-backs offered");
    partner.credit_hold[WB] = 1;
    sent_before = scoreboard.headers_delivered[WB];
    for (int i = 0; i < 12; i++)
      agent.add(WB, 1, 0, 0);
    step(250);
    if (scoreboard.headers_delivered[WB] - sent_before != 8)
      fail($sformatf("%0d write-backs sent on 8 link credits", scoreboard.headers_delivered[WB] - sent_before));
    partner.credit_hold[WB] = 0;
    wait_idle("write-back starvation");
    response_after_pop();
    snoops_after_pop();

    note("credits returned beyond the limit");
    scoreboard.over_return_allowed = 1;
    clear_counters();
    partner.send_manual(0, 0, 0, 0, 1, 3, 0);
    step(3);
    partner.send_manual(0, 0, 0, 0, 0, 0, 2);
    step(3);
    scoreboard.over_return_allowed = 0;
    if (scoreboard.over_returns != 2)
      fail($sformatf("bench counted %0d over-returns, expected 2", scoreboard.over_returns));
    expect_counter(REG_CNT_PROTOCOL, 2, 2, "protocol after over-return");
    protocol_errors_by_edge();

    note("counter saturated at its limit, 12 snoops on held credits");
    partner.credit_hold[SNP] = 1;
    sent_before = scoreboard.headers_delivered[SNP];
    for (int i = 0; i < 12; i++)
      agent.add(SNP, 0, 0, 0);
    step(200);
    if (scoreboard.headers_delivered[SNP] - sent_before != 8)
      fail($sformatf("%0d snoops sent after saturation, expected the limit of 8", scoreboard.headers_delivered[SNP] - sent_before));
    partner.credit_hold[SNP] = 0;
    wait_idle("saturation");
    check_idle_ports("link credits");

    // Lines parked in the buffers while the packer is stopped
    note("20 write-back lines with the link disabled");
    link_down();
    for (int i = 0; i < 20; i++)
      agent.add(WB, 1, 0, 0);
    step(200);
    if (agent.credits[1] != LINE_BUFFERS - 20 + 1)
      fail($sformatf("agent holds %0d write-back credits with 20 lines sent and one staged, expected %0d", agent.credits[1],
                     LINE_BUFFERS - 19));
    link_up(8, 8, 8);
    wait_idle("parked lines");
    check_idle_ports("parked lines");

    note("core reset with agt_dat_credit_en raised 300 cycles late");
    agent.credit_en_delay = 300;
    core_reset(40);
    step(250);
    if (agent.credits_received[0] + agent.credits_received[1] != 0 && agent.credits[0] + agent.credits[1] != 0)
      fail("data credits counted before agt_dat_credit_en was raised");
    step(200);
    if (agent.credits[0] != LINE_BUFFERS || agent.credits[1] != LINE_BUFFERS)
      fail($sformatf("after a late credit enable the agent holds %0d and %0d data credits, expected %0d each", agent.credits[0],
                     agent.credits[1], LINE_BUFFERS));
    agent.credit_en_delay = 1;
    link_up(12, 12, 12);
    traffic(100, 150, 100, 400);
    wait_idle("after late credit enable");
    check_idle_ports("late credit enable");

    note("APB reset with 5 snoop credits in use, limit raised to 40 afterwards");
    partner.credit_hold[SNP] = 1;
    sent_before = scoreboard.headers_delivered[SNP];
    for (int i = 0; i < 5; i++)
      agent.add(SNP, 0, 0, 0);
    step(60);
    apb_reset();
    apb_expect(REG_CREDIT_SNP, 0);
    apb_expect(REG_CTRL, 0);
    link_up(40, 40, 40);
    for (int i = 0; i < 12; i++)
      agent.add(SNP, 0, 0, 0);
    step(200);
    if (scoreboard.headers_delivered[SNP] - sent_before != 12)
      fail($sformatf("%0d snoops sent across the APB reset on a limit of 12 with 5 in use, expected 12",
                     scoreboard.headers_delivered[SNP] - sent_before));
    partner.credit_hold[SNP] = 0;
    wait_idle("APB reset with credits in use");
    check_idle_ports("credits");
    expect_no_protocol_errors("credits");
  endtask

  // ------------------------------------------------------------------
  // replay: nack cases judged by the outstanding range

  task automatic test_replay();
    longint unsigned base;
    longint unsigned newest;
    longint unsigned flits;
    int nacks;
    cycle_budget = 10000;
    partner.ack_delay = 40;
    partner.credit_delay = 40;
    link_up(128, 128, 128, 4, 150);

    note("random damage under mixed traffic");
    partner.damage_per_mille = 15;
    traffic(150, 200, 150, 2000);
    wait_idle("random damage", 3000);
    partner.damage_per_mille = 0;
    note($sformatf("%0d nacks, %0d replays, %0d time-outs", partner.nacks_sent, scoreboard.replays_started, scoreboard.timeouts_seen));
    if (partner.nacks_sent == 0)
      fail("random damage produced no nack");
    expect_counter(REG_CNT_NACK, int'(scoreboard.nacks_in_range), int'(scoreboard.nacks_in_range), "nack");
    expect_counter(REG_CNT_TIMEOUT, int'(scoreboard.timeouts_seen), int'(scoreboard.timeouts_seen), "time-out");
    expect_no_protocol_errors("random damage");
    clear_counters();

    // Acks and nacks from the test, time-out off
    link_down();
    link_up(128, 128, 128, 4, 0);
    partner.auto_ack = 0;
    partner.auto_nack = 0;
    nacks = 0;
    base = scoreboard.sent_total;
    add_spaced(SNP, 10, 4);
    wait_sent(base + 10);
    step(20);
    newest = base + 9;

    note("nack in range");
    flits = scoreboard.replayed_flits;
    manual_nack(base + 3);
    nacks++;
    wait_replay_done();
    if (scoreboard.replayed_flits - flits != 7)
      fail($sformatf("nack of the fourth flit replayed %0d flits, expected 7", scoreboard.replayed_flits - flits));

    note("nack during a replay");
    flits = scoreboard.replayed_flits;
    manual_nack(base + 3);
    nacks++;
    while (scoreboard.replayed_flits < flits + 2)
      step();
    manual_nack(base + 6);
    nacks++;
    wait_replay_done();

    note("ack and nack in one cycle, nack in range after the ack");
    flits = scoreboard.replayed_flits;
    partner.send_manual(1, seq_of(base + 7), 1, seq_of(base + 8));
    nacks++;
    step(2);
    wait_replay_done();
    if (scoreboard.replayed_flits - flits != 2)
      fail($sformatf("ack of 7 with nack of 8 replayed %0d flits, expected 2", scoreboard.replayed_flits - flits));

    note("ack and nack in one cycle, nack out of range after the ack");
    flits = scoreboard.replayed_flits;
    partner.send_manual(1, seq_of(base + 8), 1, seq_of(base + 8));
    step(60);
    if (scoreboard.replayed_flits != flits)
      fail("nack below the range after an ack in the same cycle replayed flits");

    note("ack out of range, nack out of range");
    manual_ack(newest + 5);
    step(10);
    manual_nack(newest + 2);
    step(60);
    if (scoreboard.replayed_flits != flits)
      fail("nack beyond the newest number plus one replayed flits");
    if (scoreboard.oldest_abs != base + 9)
      fail("an out-of-range ack moved the oldest number");

    note("nack of the newest number plus one");
    manual_nack(newest + 1);
    step(60);
    if (scoreboard.replayed_flits != flits)
      fail("nack of the newest number plus one replayed flits");

    note("ack across the wrap from number 255 to 0");
    partner.auto_ack = 1;
    // Bring the next number to 252
    while (seq_of(scoreboard.sent_total) != 8'd252) begin
      logic [7:0] missing;
      missing = 8'd252 - seq_of(scoreboard.sent_total);
      add_spaced(SNP, int'(missing), 1);
      wait_idle("numbers up to the wrap");
    end
    partner.auto_ack = 0;
    base = scoreboard.sent_total;
    add_spaced(SNP, 8, 4);
    wait_sent(base + 8);
    step(20);
    // Numbers 252 to 3 are outstanding, and the first ack names 1
    manual_ack(base + 5);
    manual_ack(base + 7);
    step(10);
    expect_counter(REG_CNT_PROTOCOL, 3, 3, "protocol after acks across the wrap");

    note("ack during a replay, time-out off for 1200 cycles");
    base = scoreboard.sent_total;
    add_spaced(SNP, 10, 4);
    wait_sent(base + 10);
    step(1200);
    manual_nack(base);
    nacks++;
    while (scoreboard.replayed_flits < flits + 3)
      step();
    manual_ack(base + 9);
    wait_replay_done();
    step(20);
    if (scoreboard.outstanding() != 0)
      fail("flits left outstanding after the ack during a replay");
    if (scoreboard.protocol_events != 3)
      fail($sformatf("bench model counted %0d protocol errors, expected 3", scoreboard.protocol_events));
    expect_counter(REG_CNT_NACK, nacks, nacks + 1, "nack");
    expect_counter(REG_CNT_PROTOCOL, 3, 3, "protocol");
    expect_counter(REG_CNT_TIMEOUT, 0, 0, "time-out");

    note("one flit damaged four times with a retry limit of 4");
    partner.auto_ack = 1;
    partner.auto_nack = 1;
    link_down();
    link_up(128, 128, 128, 4, 60);
    clear_counters();
    base = scoreboard.sent_total;
    partner.damage_count[seq_of(base + 20)] = 4;
    traffic(100, 150, 100, 800);
    wait_idle("repeated damage", 3000);
    expect_status(32'h1, 32'h1F, "after four damaged copies");
    expect_counter(REG_CNT_NACK, 1, 1, "nack");
    expect_counter(REG_CNT_TIMEOUT, 3, 3, "time-out");
    expect_no_protocol_errors("repeated damage");
    check_idle_ports("replay");
  endtask

  // ------------------------------------------------------------------
  // timeout: lost acks and the retry limit

  task automatic test_timeout();
    longint unsigned base;
    longint unsigned timeouts;
    cycle_budget = 20000;
    partner.ack_delay = 20;
    partner.credit_delay = 20;
    link_up(64, 64, 64, 4, 100);

    note("all acks of a burst lost, six times over");
    for (int round = 0; round < 6; round++) begin
      partner.drop_acks = 1;
      base = scoreboard.sent_total;
      add_spaced(SNP, 8, 3);
      wait_sent(base + 8);
      timeouts = scoreboard.timeouts_seen;
      while (scoreboard.timeouts_seen == timeouts && scoreboard.cycle < cycle_budget)
        step();
      partner.drop_acks = 0;
      wait_idle("lost acks");
    end
    if (scoreboard.timeouts_seen != 6)
      fail($sformatf("%0d time-outs for six bursts with lost acks", scoreboard.timeouts_seen));
    expect_status(32'h1, 32'h1F, "after lost acks");
    expect_counter(REG_CNT_TIMEOUT, 6, 6, "time-out");
    expect_counter(REG_CNT_NACK, 0, 6, "nack");
    expect_no_protocol_errors("lost acks");

    note("last acks of a burst lost");
    partner.auto_ack = 0;
    base = scoreboard.sent_total;
    add_spaced(SNP, 8, 3);
    wait_sent(base + 8);
    step(10);
    manual_ack(base + 4);
    timeouts = scoreboard.timeouts_seen;
    while (scoreboard.timeouts_seen == timeouts && scoreboard.cycle < cycle_budget)
      step();
    partner.auto_ack = 1;
    wait_idle("last acks lost");
    expect_status(32'h1, 32'h1F, "after last acks lost");

    note("acks spaced 70 cycles apart against a time-out of 100");
    partner.auto_ack = 0;
    base = scoreboard.sent_total;
    add_spaced(SNP, 6, 2);
    wait_sent(base + 6);
    for (int i = 0; i < 6; i++) begin
      step(70);
      manual_ack(base + i);
    end
    partner.auto_ack = 1;
    wait_idle("spaced acks");
    if (scoreboard.timeouts_seen != timeouts + 1)
      fail("time-out while the oldest number kept moving");

    // Start the nacked replay from each number modulo 8, since the sent number reported back must match every bit
    note("time-out after a nack replay, from eight consecutive numbers");
    for (int round = 0; round < 8; round++) begin
      partner.drop_acks = 1;
      base = scoreboard.sent_total;
      partner.damage_count[seq_of(base + 1)] = 1;
      add_spaced(SNP, 3, 3);
      wait_sent(base + 3);
      timeouts = scoreboard.timeouts_seen;
      for (int waited = 0; waited < 400 && scoreboard.timeouts_seen == timeouts; waited++)
        step();
      if (scoreboard.timeouts_seen == timeouts)
        fail($sformatf("no time-out after the nack replay from flit %0d", base + 1));
      partner.drop_acks = 0;
      wait_idle("time-out after a nack replay");
    end

    note("acks of a burst lost with a time-out of 513 cycles");
    link_down();
    link_up(64, 64, 64, 4, 513);
    partner.drop_acks = 1;
    base = scoreboard.sent_total;
    add_spaced(SNP, 4, 3);
    wait_sent(base + 4);
    timeouts = scoreboard.timeouts_seen;
    for (int waited = 0; waited < 800 && scoreboard.timeouts_seen == timeouts; waited++)
      step();
    if (scoreboard.timeouts_seen == timeouts)
      fail("no time-out with a time-out of 513 cycles");
    partner.drop_acks = 0;
    wait_idle("time-out of 513");

    // The partner nacks again only after it has accepted a good flit
    agent.add(SNP, 0, 0, 0);
    wait_idle("good flit after the time-out");

    note("acks withheld with the time-out off, numbering stops at 255 outstanding");
    link_down();
    link_up(64, 64, 64, 4, 0);
    partner.auto_ack = 0;
    base = scoreboard.sent_total;
    add_spaced(SNP, 270, 1);
    wait_sent(base + MAX_OUTSTANDING);
    step(100);
    if (scoreboard.sent_total != base + MAX_OUTSTANDING)
      fail($sformatf("%0d flits sent with acks withheld, expected %0d", scoreboard.sent_total - base, MAX_OUTSTANDING));
    manual_ack(base + MAX_OUTSTANDING - 1);
    partner.auto_ack = 1;
    wait_idle("full numbering window");

    note("retry limit 1, two lone flits each damaged once");
    link_down();
    link_up(64, 64, 64, 1, 200);
    clear_counters();
    base = scoreboard.sent_total;
    partner.damage_count[seq_of(base)] = 1;
    partner.damage_count[seq_of(base + 1)] = 1;
    agent.add(SNP, 0, 0, 0);
    wait_idle("first lone flit");
    agent.add(SNP, 0, 0, 0);
    wait_idle("second lone flit");
    expect_status(32'h1, 32'h1F, "after two single-flit replays");
    expect_counter(REG_CNT_NACK, 2, 2, "nack");

    // An ack in the cycle the time-out expires is taken and no time-out is counted. Around that cycle the link
    // therefore either carries on or fails, and never replays, so the model's time-out is off here.
    note("ack beside the time-out with the retry count at its limit");
    link_down();
    link_up(64, 64, 64, 1, 60);
    scoreboard.link_config(1, 0);
    partner.auto_ack = 0;
    partner.auto_nack = 0;
    for (int offset = 0; offset <= 4; offset++) begin
      logic [31:0] status;
      base = scoreboard.sent_total;
      agent.add(SNP, 0, 0, 0);
      wait_sent(base + 1);
      manual_nack(base);
      wait_replay_done();
      while (longint'(scoreboard.cycle) < longint'(scoreboard.last_transfer_cycle) + 58 + offset)
        step();
      partner.send_manual(1, seq_of(base), 0, 0);
      step(40);
      apb_read(REG_STATUS, status);
      if (status[ST_LINK_FAILED]) begin
        note($sformatf("ack %0d cycles after the replay: link failed", 58 + offset));
        core_reset(20);
        apb_write(REG_STATUS, 32'h2);
        link_up(64, 64, 64, 1, 60);
        scoreboard.link_config(1, 0);
      end else begin
        note($sformatf("ack %0d cycles after the replay: link up", 58 + offset));
      end
    end
    partner.auto_ack = 1;
    partner.auto_nack = 1;

    note("retry limit 2 exceeded by a flit damaged three times");
    link_down();
    link_up(64, 64, 64, 2, 60);
    clear_counters();
    base = scoreboard.sent_total;
    partner.damage_count[seq_of(base)] = 3;
    add_spaced(SNP, 8, 2);
    step(500);
    if (!scoreboard.fail_expected)
      fail("bench model did not reach the retry limit");
    expect_status(32'h9, 32'h1F, "after the retry limit");
    agent.add(SNP, 0, 0, 0);
    agent.add(WB, 1, 0, 0);
    step(300);
    expect_counter(REG_CNT_NACK, 1, 1, "nack");
    expect_counter(REG_CNT_TIMEOUT, 2, 2, "time-out");

    note("core reset recovers the failed link");
    core_reset(20);
    expect_status(32'h2, 32'h0A, "core reset seen");
    apb_write(REG_STATUS, 32'h2);
    link_up(64, 64, 64, 0, 100);
    expect_status(32'h1, 32'h1F, "after recovery");
    traffic(100, 100, 100, 200);
    wait_idle("after recovery");

    note("retry limit 0 fails the link on the first nack");
    base = scoreboard.sent_total;
    partner.damage_count[seq_of(base)] = 1;
    add_spaced(SNP, 3, 2);
    step(200);
    if (!scoreboard.fail_expected)
      fail("bench model did not fail the link on a retry limit of 0");
    expect_status(32'h9, 32'h1F, "after a nack with retry limit 0");
    core_reset(20);
    apb_write(REG_STATUS, 32'h2);
    link_up(64, 64, 64);
    traffic(100, 100, 100, 200);
    wait_idle("after second recovery");
    lowered_retry_limit();
    lowered_ack_timeout();
    check_idle_ports("timeout");
  endtask

  // Write one link setting with LINK_EN low, and raise LINK_EN so the core copies it
  task automatic relink(logic [11:0] address, int value, int retries, int timeout);
    apb_write(REG_CTRL, 0);
    scoreboard.expect_stop(1);
    apb_write(address, value);
    apb_write(REG_CTRL, 1);
    scoreboard.link_config(retries, timeout);
    scoreboard.expect_stop(0);
  endtask

  task automatic lowered_retry_limit();
    longint unsigned base;
    longint unsigned replays;
    longint unsigned timeouts;
    note("retry limit lowered from 5 to 1 after three time-out replays");
    link_down();
    link_up(64, 64, 64, 5, 510);
    clear_counters();
    partner.auto_ack = 0;
    partner.auto_nack = 0;
    base = scoreboard.sent_total;
    add_spaced(SNP, 3, 3);
    wait_sent(base + 3);
    timeouts = scoreboard.timeouts_seen;
    while (scoreboard.timeouts_seen < timeouts + 3 && scoreboard.cycle < cycle_budget)
      step();
    while (scoreboard.replay_active)
      step();
    if (scoreboard.retry_count != 3)
      fail($sformatf("bench model counts %0d replays of flit %0d, expected 3", scoreboard.retry_count, base));

    relink(REG_RETRY_LIMIT, 1, 1, 510);
    replays = scoreboard.replays_started;
    for (int waited = 0; waited < 700 && !scoreboard.fail_expected; waited++)
      step();
    if (!scoreboard.fail_expected)
      fail("bench model did not fail the link after the retry limit was lowered");
    step(50);
    if (scoreboard.replays_started != replays)
      fail($sformatf("flit %0d replayed %0d more times with a retry count of 3 against a limit of 1", base,
                     scoreboard.replays_started - replays));
    expect_status(32'h9, 32'h1F, "after a time-out with the retry limit lowered below the count");
    // Three time-outs replayed and the fourth failed the link, which counts too
    expect_counter(REG_CNT_TIMEOUT, 4, 4, "time-out");

    core_reset(20);
    apb_write(REG_STATUS, 32'h2);
    partner.auto_ack = 1;
    partner.auto_nack = 1;
    link_up(64, 64, 64);
    traffic(100, 100, 100, 200);
    wait_idle("after the lowered retry limit");
  endtask

  task automatic lowered_ack_timeout();
    longint unsigned base;
    longint unsigned replays;
    longint unsigned change_cycle;
    note("time-out lowered from 3000 to 600 cycles 2000 cycles after the oldest flit left");
    link_down();
    link_up(64, 64, 64, 4, 3000);
    clear_counters();
    partner.auto_ack = 0;
    partner.auto_nack = 0;
    base = scoreboard.sent_total;
    add_spaced(SNP, 3, 3);
    wait_sent(base + 1);
    change_cycle = scoreboard.last_transfer_cycle + 2000;
    wait_sent(base + 3);
    while (scoreboard.cycle < change_cycle)
      step();
    replays = scoreboard.replays_started;

    relink(REG_ACK_TIMEOUT, 600, 4, 600);
    change_cycle = scoreboard.cycle;
    for (int waited = 0; waited < 200 && scoreboard.replays_started == replays; waited++)
      step();
    if (scoreboard.replays_started == replays)
      fail("no replay within 200 cycles of LINK_EN rising with the time-out lowered below the count");
    else
      note($sformatf("time-out replay %0d cycles after the LINK_EN write", scoreboard.cycle - change_cycle));
    wait_replay_done();
    manual_ack(scoreboard.sent_total - 1);
    step(20);
    expect_counter(REG_CNT_TIMEOUT, 1, 1, "time-out");
    expect_status(32'h1, 32'h1F, "after the lowered time-out");

    partner.auto_ack = 1;
    partner.auto_nack = 1;
    link_down();
    link_up(64, 64, 64);
    wait_idle("after the lowered time-out");
  endtask

  // ------------------------------------------------------------------
  // secded: injected retry-buffer errors

  task automatic secded_case(int kind, int half, int position);
    longint unsigned base;
    logic [31:0] inject;
    int corrected;
    int flips;
    string outcome;
    inject = {17'h0, 7'(position), 5'h0, 1'(half), 2'(kind)};
    flips = position >= 112 ? 0 : kind == 2 ? 2 : 1;
    case (flips)
      0: outcome = "nothing flipped";
      1: outcome = "one-bit error";
      default: outcome = "two-bit error";
    endcase
    note($sformatf("kind %0d, half %0d, codeword bit %0d: %s", kind, half, position, outcome));
    read_counter(REG_CNT_CORRECTED, corrected);
    link_down();
    partner.auto_ack = 0;
    partner.auto_nack = 0;
    link_up(64, 64, 64, 4, 0, inject);
    base = scoreboard.sent_total;
    agent.add(SNP, 0, 0, 0);
    agent.add(WB, 1, 4, 0);
    agent.add(RSP, 0, 8, 0);
    agent.add(SNP, 0, 12, 0);
    step(60);
    if (scoreboard.sent_total < base + 3)
      fail("fewer than three flits sent for the injection case");
    if (flips < 2) begin
      manual_nack(base);
      wait_replay_done();
      manual_ack(scoreboard.sent_total - 1);
      step(20);
      expect_counter(REG_CNT_CORRECTED, corrected + flips, corrected + flips, "corrected");
      expect_counter(REG_CNT_UNCORRECTED, 0, 0, "uncorrected");
      expect_status(32'h1, 32'h1F, {"after a replay, ", outcome});
      link_down();
      apb_write(REG_ERR_INJECT, 0);
      partner.auto_ack = 1;
      partner.auto_nack = 1;
      link_up(64, 64, 64);
      wait_idle("after a corrected error");
    end else begin
      scoreboard.expect_failure();
      manual_nack(base);
      step(100);
      expect_counter(REG_CNT_UNCORRECTED, 1, 1, "uncorrected");
      expect_counter(REG_CNT_CORRECTED, corrected, corrected, "corrected");

      // Clear every other counter: the uncorrected count must stay
      apb_write(REG_COUNTER_CLEAR, 32'h1D, 0, 1);
      expect_counter(REG_CNT_UNCORRECTED, 1, 1, "uncorrected after clearing the others");
      expect_counter(REG_CNT_CORRECTED, 0, 0, "corrected after its clear");
      expect_status(32'h9, 32'h1F, "after an uncorrectable error");
      apb_write(REG_CTRL, 0);
      apb_write(REG_ERR_INJECT, 0);
      core_reset(20);
      apb_write(REG_STATUS, 32'h2);
      partner.auto_ack = 1;
      partner.auto_nack = 1;
      link_up(64, 64, 64);
    end
  endtask

  // Kind 2 at one codeword position, armed by a LINK_EN rise and read back by a nack of one snoop
  task automatic neighbour_case(int position);
    longint unsigned base;
    longint unsigned replays;
    longint unsigned replayed;
    int flipped;
    string label;
    flipped = position < 112;
    label = $sformatf("kind 2 at bit %0d", position);
    apb_write(REG_CTRL, 0);
    scoreboard.expect_stop(1);
    apb_write(REG_ERR_INJECT, {17'h0, 7'(position), 5'h0, 1'(position % 2), 2'd2});
    apb_write(REG_CTRL, 1);
    if (!scoreboard.credits_loaded)
      scoreboard.load_credits(64, 64, 64);
    scoreboard.send_allowed = 1;
    scoreboard.expect_stop(0);
    pstep(2);

    // Send one flit and nack it
    base = scoreboard.sent_total;
    agent.add(SNP, 0, 0, 0);
    wait_sent(base + 1);
    replays = scoreboard.replays_started;
    replayed = scoreboard.replayed_flits;
    if (flipped)
      scoreboard.expect_failure();
    manual_nack(base);
    if (flipped) begin
      step(30);
      if (scoreboard.replayed_flits != replayed)
        fail($sformatf("%s: %0d flits replayed after a two-bit error", label, scoreboard.replayed_flits - replayed));
    end else begin
      wait_replay_done();
      if (scoreboard.replays_started != replays + 1 || scoreboard.replayed_flits != replayed + 1)
        fail($sformatf("%s: %0d replays of %0d flits, expected one of one", label, scoreboard.replays_started - replays,
                       scoreboard.replayed_flits - replayed));
      manual_ack(base);
    end

    // Check the counters and recover a failed link
    expect_counter(REG_CNT_CORRECTED, 0, 0, {label, " corrected"});
    expect_counter(REG_CNT_UNCORRECTED, flipped, flipped, {label, " uncorrected"});
    expect_status(flipped ? 32'h9 : 32'h1, 32'h1F, label);
    if (flipped) begin
      core_reset(16);
      apb_write(REG_STATUS, 32'h2);
    end
  endtask

  // Sweep kind 2 over every position, in the low half for even and the high half for odd positions. Positions 0 to
  // 111 must fail the link on an uncorrectable replay, and 112 to 127 must replay the flit unchanged.
  task automatic neighbour_sweep();
    note("kind 2 at every codeword position from 0 to 127");
    link_down();
    configure(64, 64, 64, 4, 0);
    scoreboard.link_config(4, 0);
    clear_counters();
    partner.auto_ack = 0;
    partner.auto_nack = 0;
    for (int position = 0; position < 128; position++)
      neighbour_case(position);
    link_down();
    apb_write(REG_ERR_INJECT, 0);
    partner.auto_ack = 1;
    partner.auto_nack = 1;
    link_up(64, 64, 64);
    wait_idle("after the kind 2 sweep");
  endtask

  task automatic test_secded();
    cycle_budget = 75000;
    partner.ack_delay = 20;
    partner.credit_delay = 20;
    link_up(64, 64, 64);
    traffic(100, 100, 100, 200);
    wait_idle("warm-up");
    secded_case(1, 0, int'(random_below(104)));
    secded_case(1, 1, 104 + int'(random_below(8)));
    secded_case(1, 1, int'(random_below(104)));
    secded_case(2, 0, 111);
    secded_case(2, 1, int'(random_below(111)));

    // Inject past the codeword, where the second bit of kind 2 must not wrap into it
    secded_case(2, 0, 127);
    secded_case(2, 1, 127);
    secded_case(1, 0, 127);
    secded_case(3, 1, 127);
    secded_case(2, 1, 126);
    secded_case(2, 0, 112);
    secded_case(3, 0, int'(random_below(104)));
    neighbour_sweep();
    traffic(100, 100, 100, 200);
    wait_idle("after injection");
    check_idle_ports("secded");
  endtask

  // ------------------------------------------------------------------
  // apb: register map, errors and crossings

  task automatic test_apb();
    logic [11:0] unused_offsets[8] = '{12'h00C, 12'h028, 12'h03C, 12'h054, 12'h05C, 12'h064, 12'h100, 12'hFFC};
    logic [31:0] data;
    int value;
    bit error;
    int waits;
    cycle_budget = 100000;
    partner.ack_delay = 20;
    partner.credit_delay = 20;

    note("reset values");
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_CTRL, 0);
    apb_expect(REG_STATUS, 0);
    apb_expect(REG_CREDIT_SNP, 0);
    apb_expect(REG_CREDIT_RSP, 0);
    apb_expect(REG_CREDIT_WB, 0);
    apb_expect(REG_RETRY_LIMIT, 4);
    apb_expect(REG_ACK_TIMEOUT, 1024);
    apb_expect(REG_ERR_INJECT, 0);
    apb_expect(REG_CNT_CORRECTED, 0, '1, 0, 1);
    apb_expect(REG_CNT_UNCORRECTED, 0, '1, 0, 1);
    apb_expect(REG_CNT_NACK, 0, '1, 0, 1);
    apb_expect(REG_CNT_TIMEOUT, 0, '1, 0, 1);
    apb_expect(REG_CNT_PROTOCOL, 0, '1, 0, 1);
    apb_expect(REG_COUNTER_CLEAR, 0, '1, 0, 1);

    note("address bits 1:0 ignored");
    apb_expect(12'h001, ID_VALUE);
    apb_expect(12'h013, 0);

    note("writable fields and reserved bits");
    apb_write(REG_CREDIT_SNP, 32'hFFFFFFA5);
    apb_write(REG_CREDIT_RSP, 32'h1234565A);
    apb_write(REG_CREDIT_WB, 32'hFFFFFFFF);
    apb_write(REG_RETRY_LIMIT, 32'hABCDEF17);
    apb_write(REG_ACK_TIMEOUT, 32'hFFFFFFFF);
    apb_write(REG_ERR_INJECT, 32'hFFFFFFFE);
    apb_expect(REG_CREDIT_SNP, 32'hA5);
    apb_expect(REG_CREDIT_RSP, 32'h5A);
    apb_expect(REG_CREDIT_WB, 32'hFF);
    apb_expect(REG_RETRY_LIMIT, 32'h17);
    apb_expect(REG_ACK_TIMEOUT, 32'hFFFF);
    apb_expect(REG_ERR_INJECT, 32'h7F06);
    apb_write(REG_ERR_INJECT, 32'h00005501);
    apb_expect(REG_ERR_INJECT, 32'h5501);
    apb_write(REG_ERR_INJECT, 0);
    apb_write(REG_ACK_TIMEOUT, 32'h0000A5A5);
    apb_expect(REG_ACK_TIMEOUT, 32'hA5A5);
    apb_write(REG_STATUS, 32'hFFFFFFFF);
    apb_expect(REG_STATUS, 0);

    note("pslverr cases");
    apb_write(REG_ID, 32'h12345678, 1, 1);
    apb_expect(REG_ID, ID_VALUE);
    apb_write(REG_CNT_NACK, 32'h1, 1, 1);
    apb_write(REG_CNT_PROTOCOL, 32'hFFFF, 1, 1);
    apb_expect(REG_CNT_PROTOCOL, 0, '1, 0, 1);
    foreach (unused_offsets[i]) begin
      apb_expect(unused_offsets[i], 0, '1, 1, 1);
      apb_write(unused_offsets[i], 32'hFFFFFFFF, 1, 1);
    end

    note("configuration refused while LINK_EN is high");
    link_up(32, 32, 32, 4, 1024);
    apb_expect(REG_CTRL, 1);
    data = 0;
    for (int i = 0; i < 10 && data[0] == 0; i++)
      apb_read(REG_STATUS, data);
    if (data[ST_LINK_ACTIVE] != 1)
      fail("STATUS.LINK_ACTIVE not set after LINK_EN");
    apb_write(REG_CREDIT_SNP, 7, 1);
    apb_write(REG_CREDIT_RSP, 7, 1);
    apb_write(REG_CREDIT_WB, 7, 1);
    apb_write(REG_RETRY_LIMIT, 7, 1);
    apb_write(REG_ACK_TIMEOUT, 7, 1);
    apb_write(REG_ERR_INJECT, 1, 1);
    apb_expect(REG_CREDIT_SNP, 32);
    apb_expect(REG_CREDIT_RSP, 32);
    apb_expect(REG_CREDIT_WB, 32);
    apb_expect(REG_RETRY_LIMIT, 4);
    apb_expect(REG_ACK_TIMEOUT, 1024);
    apb_expect(REG_ERR_INJECT, 0);
    apb_write(REG_CTRL, 32'hFFFFFFFF);
    apb_expect(REG_CTRL, 1);

    note("counters through the crossing");
    traffic(100, 100, 100, 200);
    wait_idle("apb traffic");
    partner.auto_ack = 0;
    partner.auto_nack = 0;
    begin
      longint unsigned base;
      base = scoreboard.sent_total;
      add_spaced(SNP, 4);
      wait_sent(base + 4);
      step(10);
      manual_nack(base + 1);
      wait_replay_done();
      manual_ack(base + 3);
      manual_ack(base + 3);
      step(10);
      manual_nack(base + 7);
      step(10);
    end
    partner.auto_ack = 1;
    partner.auto_nack = 1;
    expect_counter(REG_CNT_NACK, 1, 1, "nack");
    expect_counter(REG_CNT_PROTOCOL, 2, 2, "protocol");
    expect_counter(REG_CNT_CORRECTED, 0, 0, "corrected");

    // Start the second read in the cycle after the first completes, while the first acknowledge is still high
    note("counter reads back to back");
    apb_hold_select = 1;
    apb_transfer(0, REG_CNT_NACK, 0, data, error, waits);
    apb_hold_select = 0;
    if (error || data != 1)
      fail($sformatf("first of two back-to-back counter reads: pslverr %b, data %h, expected 1", error, data));
    apb_transfer(0, REG_CNT_PROTOCOL, 0, data, error, waits, 1);
    if (error || data != 2)
      fail($sformatf("second of two back-to-back counter reads: pslverr %b, data %h, expected 2", error, data));
    apb_write(REG_COUNTER_CLEAR, 32'h4, 0, 1);
    expect_counter(REG_CNT_NACK, 0, 0, "nack after its clear");
    expect_counter(REG_CNT_PROTOCOL, 2, 2, "protocol after the nack clear");
    apb_write(REG_COUNTER_CLEAR, 32'h10, 0, 1);
    expect_counter(REG_CNT_PROTOCOL, 0, 0, "protocol after its clear");

    note("protocol counter saturates at 0xFFFF");
    partner.stray_acks = 65540;
    while (partner.stray_acks != 0)
      step(1000);
    step(10);
    expect_counter(REG_CNT_PROTOCOL, 16'hFFFF, 16'hFFFF, "saturated protocol");
    apb_write(REG_COUNTER_CLEAR, 32'h10, 0, 1);
    expect_counter(REG_CNT_PROTOCOL, 0, 0, "protocol after clearing the saturated value");

    note("LINK_EN low clears LINK_ACTIVE");
    link_down();
    pstep(4);
    expect_status(0, 32'h1F, "after LINK_EN low");

    note("accesses during a long core reset");
    @(posedge clk);
    rst_n <= 0;
    agent_rst_n <= 0;
    partner_rst_n <= 0;
    pstep(6);
    expect_status(32'h6, 32'h1F, "core in reset");
    apb_transfer(0, REG_CNT_NACK, 0, data, error, waits);
    if (!error || data != 0 || waits != 0)
      fail($sformatf("counter read in core reset: pslverr %b, data %h, %0d wait states", error, data, waits));
    apb_transfer(0, REG_COUNTER_CLEAR, 0, data, error, waits);
    if (!error || data != 0 || waits != 0)
      fail($sformatf("COUNTER_CLEAR read in core reset: pslverr %b, data %h, %0d wait states", error, data, waits));
    apb_transfer(1, REG_COUNTER_CLEAR, 32'h1F, data, error, waits);
    if (!error || waits != 0)
      fail($sformatf("COUNTER_CLEAR write in core reset: pslverr %b, %0d wait states", error, waits));
    apb_write(REG_CTRL, 1, 1);
    apb_expect(REG_CTRL, 0);
    apb_expect(REG_ID, ID_VALUE);
    apb_write(REG_CREDIT_SNP, 16);
    apb_expect(REG_CREDIT_SNP, 16);
    @(posedge clk);
    rst_n <= 1;
    agent_rst_n <= 1;
    partner_rst_n <= 1;
    pstep(4);
    expect_status(32'h2, 32'h1F, "core out of reset");
    apb_write(REG_STATUS, 32'hFFFFFFFD);
    expect_status(32'h2, 32'h1F, "STATUS written with bit 1 low");
    apb_write(REG_STATUS, 32'h2);
    expect_status(0, 32'h1F, "CORE_RESET_SEEN cleared");

    note("core reset during a counter read");
    fork
      begin
        apb_transfer(0, REG_CNT_TIMEOUT, 0, data, error, waits);
      end
      begin
        @(posedge pclk);
        @(posedge clk);
        rst_n <= 0;
        agent_rst_n <= 0;
      end
    join
    if (!error || data != 0)
      fail($sformatf("counter read across a core reset: pslverr %b, data %h", error, data));
    hold_reset(16);
    @(posedge clk);
    rst_n <= 1;
    agent_rst_n <= 1;
    pstep(4);
    apb_write(REG_STATUS, 32'h2);
    expect_counter(REG_CNT_TIMEOUT, 0, 0, "time-out after core reset");

    // Time the reset so the APB side sees it between the start and the end of the access
    note("CTRL write as the core enters reset");
    @(posedge pclk);
    rst_n <= 0;
    agent_rst_n <= 0;
    apb_transfer(1, REG_CTRL, 1, data, error, waits);
    hold_reset(16);
    @(posedge clk);
    rst_n <= 1;
    agent_rst_n <= 1;
    pstep(4);
    apb_expect(REG_CTRL, 0);
    expect_status(32'h2, 32'h1F, "after a CTRL write as the core entered reset");
    apb_write(REG_STATUS, 32'h2);

    note("access started in APB reset and in the first cycle after it");
    fork
      begin
        @(posedge pclk);
        presetn <= 0;
        pstep(4);
        presetn <= 1;
      end
      begin
        pstep(2);
        apb_transfer(0, REG_ID, 0, data, error, waits);
        if (error || data != ID_VALUE)
          fail($sformatf("ID read across APB reset: pslverr %b, data %h", error, data));
      end
    join
    pstep(6);
    @(posedge pclk);
    presetn <= 0;
    pstep(4);
    presetn <= 1;
    apb_transfer(0, REG_RETRY_LIMIT, 0, data, error, waits, 1);
    if (error || data != 4)
      fail($sformatf("read in the first cycle after APB reset: pslverr %b, data %h", error, data));
    note($sformatf("read in the first cycle after APB reset took %0d wait states", waits));
    apb_transfer(0, REG_CNT_NACK, 0, data, error, waits);
    if (error || data != 0)
      fail($sformatf("counter read after APB reset: pslverr %b, data %h", error, data));

    note("link runs after the APB tests");
    partner_reset();
    link_up(32, 32, 32);
    traffic(100, 100, 100, 300);
    wait_idle("after apb tests");
    check_idle_ports("apb");
  endtask

  // ------------------------------------------------------------------
  // reset_core: core reset alone and data faults

  task automatic data_fault_case(string label, int fault, int class_index, int most_counts = 1);
    note({"data fault: ", label});
    core_reset(16);
    apb_write(REG_STATUS, 32'h2);
    link_up(64, 64, 64);
    clear_counters();

    // Lines of two write-backs and one response ahead of their headers
    agent.add_line(1, 0, 0);
    agent.add_line(1, 0, 0);
    agent.add_line(0, 0, 0);
    step(20);
    scoreboard.beat_fault_allowed = 1;
    agent.add_line(class_index, 0, fault);
    step(4);
    scoreboard.expect_data_fault();
    step(10);
    agent.add_header(WB, 1, 0);
    agent.add_header(WB, 1, 0);
    agent.add_header(RSP, 1, 0);
    add_spaced(SNP, 6, 2);
    add_spaced(RSP, 2, 5);
    step(200);
    if (scoreboard.expected[0].size() != 0 || scoreboard.expected[1].size() != 0)
      fail("snoops or responses without data held back after a data fault");
    if (scoreboard.expected[3].size() != 2 || scoreboard.expected[2].size() != 1)
      fail("data-carrying headers sent after a data fault");
    expect_status(32'h11, 32'h1F, {label, ": DATA_FAULT"});
    expect_counter(REG_CNT_PROTOCOL, 1, most_counts, {label, ": protocol"});
    scoreboard.beat_fault_allowed = 0;
  endtask

  task automatic test_reset_core();
    longint unsigned quiet_start;
    cycle_budget = 12000;
    partner.ack_delay = 60;
    partner.credit_delay = 60;
    link_up(96, 96, 96);

    note("core reset alone in mid-traffic, partner keeps its state");
    agent.rate = '{150, 200, 150};
    agent.generate_on = 1;
    step(300 + int'(random_below(200)));
    @(posedge clk);
    rst_n <= 0;
    agent_rst_n <= 0;
    hold_reset(30);
    rst_n <= 1;
    agent_rst_n <= 1;
    quiet_start = scoreboard.cycle;
    step(400);
    agent.generate_on = 0;
    if (scoreboard.last_transfer_cycle > quiet_start)
      fail("flits sent after a core reset before LINK_EN was raised again");
    expect_status(32'h2, 32'h1F, "core reset seen");
    apb_expect(REG_CTRL, 0);
    note("partner reset, link enabled again");
    partner_reset();
    apb_write(REG_STATUS, 32'h2);
    link_up(96, 96, 96);
    clear_counters();
    traffic(150, 200, 150, 500);
    wait_idle("after one-sided core reset");
    expect_no_protocol_errors("after one-sided core reset");

    // Agent and block leave reset one cycle apart with work waiting
    for (int order = 0; order < 2; order++) begin
      note(order == 0 ? "agent leaves reset one cycle before the block" : "block leaves reset one cycle before the agent");
      @(posedge clk);
      rst_n <= 0;
      agent_rst_n <= 0;
      partner_rst_n <= 0;
      step(3);
      for (int i = 0; i < 6; i++) begin
        agent.add(WB, 1, 0, 0);
        agent.add(RSP, 1, 0, 0);
        agent.add(SNP, 0, 0, 0);
      end
      hold_reset(16);
      partner_rst_n <= 1;
      if (order == 0) begin
        agent_rst_n <= 1;
        step();
        rst_n <= 1;
      end else begin
        rst_n <= 1;
        step();
        agent_rst_n <= 1;
      end
      step(4);
      link_up(96, 96, 96);
      wait_idle("reset release order");
      check_idle_ports("reset release order");
      apb_write(REG_STATUS, 32'h2);
    end

    data_fault_case("lone beat 1", 1, 1);
    data_fault_case("beat 0 without beat 1", 2, 0);
    data_fault_case("beat 1 of the other class", 3, 1, 2);

    note("data fault: line beyond the buffers");
    core_reset(16);
    apb_write(REG_STATUS, 32'h2);
    for (int i = 0; i < LINE_BUFFERS + 1; i++)
      agent.add_line(1, 0, 0);
    step(400);
    if (agent.pending_lines() != 0)
      fail($sformatf("%0d lines still waiting for credits with 64 buffers and staging free", agent.pending_lines()));
    if (agent.credits[1] != 0)
      fail($sformatf("agent holds %0d write-back credits with every buffer full", agent.credits[1]));
    scoreboard.beat_fault_allowed = 1;
    agent.add_line(1, 0, 4);
    step(10);
    scoreboard.expect_data_fault();
    expect_status(32'h10, 32'h1F, "overflow DATA_FAULT");
    expect_counter(REG_CNT_PROTOCOL, 1, 1, "overflow protocol");
    scoreboard.beat_fault_allowed = 0;

    note("data fault in a write-back stream");
    core_reset(16);
    apb_write(REG_STATUS, 32'h2);
    link_up(96, 96, 96);
    for (int i = 0; i < 30; i++)
      agent.add(WB, 1, 0, 0);
    while (scoreboard.headers_delivered[WB] < 8)
      step();
    scoreboard.beat_fault_allowed = 1;
    agent.add_line(0, 0, 1);
    while (agent.pending_lines() != 0 && agent.lines[0].size() != 0)
      step();
    step(3);
    scoreboard.expect_data_fault();
    add_spaced(SNP, 4, 2);
    step(200);
    if (scoreboard.owed != 0)
      fail("data slots of a placed line missing after a data fault");
    if (scoreboard.expected[0].size() != 0)
      fail("snoops held back after a data fault");
    expect_status(32'h11, 32'h1F, "stream DATA_FAULT");
    scoreboard.beat_fault_allowed = 0;

    note("core reset at its minimum length");
    core_reset(16);
    expect_status(32'h2, 32'h1F, "minimum core reset seen");
    apb_write(REG_STATUS, 32'h2);
    step(80);
    check_idle_ports("minimum core reset");
    expect_counter(REG_CNT_PROTOCOL, 0, 0, "protocol after core reset");
    link_up(96, 96, 96);
    traffic(150, 200, 150, 400);
    wait_idle("after minimum core reset");
    check_idle_ports("reset_core");
  endtask

  // ------------------------------------------------------------------
  // reset_apb: APB reset alone, and both resets together

  task automatic test_reset_apb();
    longint unsigned base;
    longint unsigned timeouts;
    int delays[6] = '{0, 1, 3, 5, 8, 13};
    cycle_budget = 15000;
    partner.ack_delay = 40;
    partner.credit_delay = 40;
    link_up(96, 96, 96, 3, 80);

    note("APB reset alone in mid-traffic");
    agent.rate = '{150, 200, 150};
    agent.generate_on = 1;
    step(200 + int'(random_below(200)));
    apb_reset();
    step(100);
    agent.generate_on = 0;
    apb_expect(REG_CTRL, 0);
    apb_expect(REG_RETRY_LIMIT, 4);
    apb_expect(REG_ACK_TIMEOUT, 1024);
    apb_expect(REG_CREDIT_WB, 0);
    if (scoreboard.outstanding() != 0)
      fail("acks did not go on after the APB reset");
    link_up(96, 96, 96, 3, 120);
    wait_idle("after APB reset");

    // The core keeps its copies of the time-out and retry limit
    foreach (delays[i]) begin
      note($sformatf("APB reset %0d cycles into a replay", delays[i]));
      partner.auto_ack = 0;
      partner.auto_nack = 0;
      base = scoreboard.sent_total;
      add_spaced(SNP, 8, 2);
      wait_sent(base + 8);
      step(4);
      timeouts = scoreboard.timeouts_seen;
      manual_nack(base);
      step(delays[i]);
      apb_reset();
      for (int waited = 0; waited < 400 && scoreboard.timeouts_seen == timeouts; waited++)
        step();
      if (scoreboard.timeouts_seen == timeouts)
        fail("no time-out after the APB reset with acks withheld");
      manual_ack(scoreboard.sent_total - 1);
      partner.auto_ack = 1;
      partner.auto_nack = 1;
      wait_replay_done();
      link_up(96, 96, 96, 3, 120);
      wait_idle("APB reset during replay");
    end

    note("both resets together at minimum length in traffic");
    for (int round = 0; round < 3; round++) begin
      agent.rate = '{150, 200, 150};
      agent.generate_on = 1;
      step(100 + int'(random_below(300)));
      agent.generate_on = 0;
      both_resets(16);
      apb_expect(REG_ID, ID_VALUE);
      expect_status(0, 32'h1D, "after both resets");
      apb_write(REG_STATUS, 32'h2);
      check_idle_ports("both resets");
      link_up(96, 96, 96, 3, 80);
      traffic(150, 200, 150, 200);
      wait_idle("after both resets");
    end

    note("both resets at each cycle of a counter read");
    for (int offset = 0; offset < 10; offset++) begin
      logic [31:0] data;
      bit error;
      int waits;
      fork
        begin
          apb_transfer(0, REG_CNT_NACK, 0, data, error, waits);
          if (data != 0)
            fail($sformatf("counter read cut by both resets at offset %0d returned %h", offset, data));
        end
        begin
          pstep(1 + offset / 2);
          if (offset % 2)
            step(3);
          @(posedge clk);
          rst_n <= 0;
          presetn <= 0;
          agent_rst_n <= 0;
          partner_rst_n <= 0;
          hold_reset(16);
          rst_n <= 1;
          presetn <= 1;
          agent_rst_n <= 1;
          partner_rst_n <= 1;
        end
      join
      pstep(4);
      apb_transfer(0, REG_CNT_NACK, 0, data, error, waits);
      if (error || data != 0)
        fail($sformatf("counter read after both resets at offset %0d: pslverr %b, data %h", offset, error, data));
      apb_expect(REG_ID, ID_VALUE);
    end
    apb_write(REG_STATUS, 32'h2);
    link_up(96, 96, 96);
    traffic(150, 200, 150, 300);
    wait_idle("after counter-read resets");
    check_idle_ports("reset_apb");
  endtask

  // ------------------------------------------------------------------
  // mixed: random settings, stalls, damage and link toggles

  task automatic test_mixed();
    int unsigned credits[3];
    cycle_budget = 15000;
    for (int kind = 0; kind < 3; kind++)
      credits[kind] = 16 + random_below(240);
    partner.ack_delay = 5 + random_below(120);
    partner.credit_delay = 5 + random_below(120);
    note($sformatf("credits %0d %0d %0d, ack delay %0d, credit delay %0d", credits[SNP], credits[RSP], credits[WB],
                   partner.ack_delay, partner.credit_delay));
    link_up(credits[SNP], credits[RSP], credits[WB], 6, 200);
    partner.stall_mode = 1;
    partner.stall_per_mille = 60;
    partner.stall_max_length = 4;
    partner.damage_per_mille = 5;
    agent.line_lag = 30;
    agent.header_gap = 100;
    agent.beat_gap = 100;
    for (int round = 0; round < 8; round++) begin
      note($sformatf("round %0d", round));
      traffic(50 + random_below(250), 50 + random_below(300), 50 + random_below(250), 600, random_below(1000));
      if (round % 2 == 1) begin
        link_down();
        step(50);
        link_up(credits[SNP], credits[RSP], credits[WB], 6, 200);
      end
    end
    partner.damage_per_mille = 0;
    wait_idle("mixed", 4000);
    partner.stall_mode = 0;
    step(20);
    note($sformatf("%0d flits, %0d replays, %0d time-outs", scoreboard.transfers, scoreboard.replays_started, scoreboard.timeouts_seen));
    expect_counter(REG_CNT_NACK, int'(scoreboard.nacks_in_range), int'(scoreboard.nacks_in_range), "nack");
    expect_counter(REG_CNT_TIMEOUT, int'(scoreboard.timeouts_seen), int'(scoreboard.timeouts_seen), "time-out");
    expect_no_protocol_errors("mixed");
    check_idle_ports("mixed");
  endtask

  // ------------------------------------------------------------------

  // Each test runs in its own process
  event tests_go;
  bit test_known = 0;

  task automatic finish_test();
    step(10);
    $display("[%0d] phy_flit_valid rose under phy_stall in %0d cycles", scoreboard.cycle, scoreboard.valid_rose_under_stall);
    $display("[%0d] %s finished: %0d flits sent, %0d replayed", scoreboard.cycle, test_name, scoreboard.transfers,
             scoreboard.replayed_flits);
    if (error_count != 0)
      $display("BENCH FAIL: %0d errors", error_count);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    #0.1;
    $display("test %s, seed %0d, clk period %0.3f ns, pclk phase %0.3f ns", test_name, seed, period_ns, pclk_phase_ns);
    power_up();
    -> tests_go;
    #1;
    if (!test_known) begin
      $display("BENCH FAIL: unknown test %s", test_name);
      $finish;
    end
  end

  initial begin
    @(tests_go);
    if (test_name == "workload") begin
      test_known = 1;
      test_workload();
      finish_test();
    end
  end

  initial begin
    @(tests_go);
    if (test_name == "latency") begin
      test_known = 1;
      test_latency();
      finish_test();
    end
  end

  initial begin
    @(tests_go);
    if (test_name == "wb_stream") begin
      test_known = 1;
      test_wb_stream();
      finish_test();
    end
  end

  initial begin
    @(tests_go);
    if (test_name == "stall") begin
      test_known = 1;
      test_stall();
      finish_test();
    end
  end

  initial begin
    @(tests_go);
    if (test_name == "credits") begin
      test_known = 1;
      test_credits();
      finish_test();
    end
  end

  initial begin
    @(tests_go);
    if (test_name == "replay") begin
      test_known = 1;
      test_replay();
      finish_test();
    end
  end

  initial begin
    @(tests_go);
    if (test_name == "timeout") begin
      test_known = 1;
      test_timeout();
      finish_test();
    end
  end

  initial begin
    @(tests_go);
    if (test_name == "secded") begin
      test_known = 1;
      test_secded();
      finish_test();
    end
  end

  initial begin
    @(tests_go);
    if (test_name == "apb") begin
      test_known = 1;
      test_apb();
      finish_test();
    end
  end

  initial begin
    @(tests_go);
    if (test_name == "reset_core") begin
      test_known = 1;
      test_reset_core();
      finish_test();
    end
  end

  initial begin
    @(tests_go);
    if (test_name == "reset_apb") begin
      test_known = 1;
      test_reset_apb();
      finish_test();
    end
  end

  initial begin
    @(tests_go);
    if (test_name == "mixed") begin
      test_known = 1;
      test_mixed();
      finish_test();
    end
  end

endmodule
