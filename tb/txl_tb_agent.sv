// TXL caching agent model

`timescale 1ns / 1ps

module txl_tb_agent
  import txl_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         snp_valid,
  input  logic         snp_ready,
  output logic [63:0]  snp_hdr,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [63:0]  rsp_hdr,
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [63:0]  wb_hdr,
  output logic         dat_valid,
  output logic         dat_class,
  output logic         dat_beat,
  output logic [255:0] dat_data,
  output logic         dat_credit_en,
  input  logic         dat_credit_rsp,
  input  logic         dat_credit_wb
);

  // Line faults the agent can be told to commit
  localparam int FAULT_NONE = 0;
  localparam int FAULT_LONE_BEAT1 = 1;
  localparam int FAULT_LONE_BEAT0 = 2;
  localparam int FAULT_CLASS_SWAP = 3;
  localparam int FAULT_NO_CREDIT = 4;

  typedef struct {
    logic [63:0] hdr;
    longint unsigned offer_cycle;
  } header_item;

  typedef struct {
    logic [511:0] line;
    longint unsigned send_cycle;
    int fault;
  } line_item;

  typedef fifo #(header_item) header_fifo;
  typedef fifo #(line_item) line_fifo;
  header_fifo headers[3];
  line_fifo lines[2];

  initial begin
    foreach (headers[kind])
      headers[kind] = new();
    foreach (lines[d])
      lines[d] = new();
  end

  // Traffic generator settings
  bit generate_on = 0;
  int unsigned rate[3] = '{0, 0, 0};
  int unsigned data_share = 250;
  int unsigned line_lag = 0;
  int unsigned header_gap = 0;
  int unsigned beat_gap = 0;

  // Credit enable after the agent's own reset
  int unsigned credit_en_delay = 1;

  // Counts read by the tests
  int credits[2] = '{0, 0};
  longint unsigned credits_received[2] = '{0, 0};
  longint unsigned lines_sent[2] = '{0, 0};
  longint unsigned headers_accepted[3] = '{0, 0, 0};
  longint unsigned headers_made = 0;
  longint unsigned now = 0;
  int unsigned next_tag = 1;

  logic [2:0] offer;
  logic [2:0] ready;
  logic [63:0] offer_hdr[3];
  logic [255:0] beat1_data;
  bit beat1_pending;
  bit beat1_class;
  bit idle_next;
  bit in_reset;
  int unsigned since_reset;

  assign ready = {wb_ready, rsp_ready, snp_ready};
  assign snp_valid = offer[SNP];
  assign rsp_valid = offer[RSP];
  assign wb_valid = offer[WB];
  assign snp_hdr = offer_hdr[SNP];
  assign rsp_hdr = offer_hdr[RSP];
  assign wb_hdr = offer_hdr[WB];

  // Build a header with a unique tag in bits 19:0
  function automatic logic [63:0] make_header(int kind, bit carries_data);
    logic [63:0] hdr;
    hdr = random64();
    hdr[19:0] = next_tag[19:0];
    next_tag++;
    if (kind == RSP)
      hdr[61] = carries_data;
    headers_made++;
    return hdr;
  endfunction

  // Queue a header, and its line for a data-carrying one
  function automatic void add(int kind, bit carries_data, int header_delay, int line_delay, int fault = FAULT_NONE);
    header_item item;
    line_item line;
    bit with_data;
    with_data = kind == WB || (kind == RSP && carries_data);
    item.hdr = make_header(kind, with_data);
    item.offer_cycle = now + longint'(header_delay);
    headers[kind].push(item);
    if (with_data) begin
      line.line = random_line();
      line.send_cycle = now + longint'(line_delay);
      line.fault = fault;
      lines[data_class(kind)].push(line);
    end
  endfunction

  // Queue a header alone, its line sent separately
  function automatic void add_header(int kind, bit carries_data, int header_delay);
    header_item item;
    item.hdr = make_header(kind, carries_data);
    item.offer_cycle = now + longint'(header_delay);
    headers[kind].push(item);
  endfunction

  // Queue a line with no header, for faults and buffer filling
  function automatic void add_line(int class_index, int line_delay, int fault);
    line_item line;
    line.line = random_line();
    line.send_cycle = now + longint'(line_delay);
    line.fault = fault;
    lines[class_index].push(line);
  endfunction

  function automatic int pending_headers();
    return headers[SNP].size() + headers[RSP].size() + headers[WB].size();
  endfunction

  function automatic int pending_lines();
    return lines[0].size() + lines[1].size() + int'(beat1_pending);
  endfunction

  function automatic bit busy();
    return pending_headers() != 0 || pending_lines() != 0 || offer != 0;
  endfunction

  // Offer headers, holding valid until accepted
  always @(posedge clk) begin
    now <= now + 1;
    if (!rst_n) begin
      if (!in_reset) begin
        for (int kind = 0; kind < 3; kind++)
          headers[kind].clear();
      end
      offer <= '0;
    end else begin
      // Generate traffic at the set rates
      if (generate_on) begin
        for (int kind = 0; kind < 3; kind++)
          if (chance(rate[kind]))
            add(kind, kind == RSP && chance(data_share), 0, int'(random_below(line_lag + 1)));
      end

      for (int kind = 0; kind < 3; kind++) begin
        bit holding;
        holding = offer[kind];
        if (offer[kind] && ready[kind]) begin
          void'(headers[kind].pop());
          headers_accepted[kind]++;
          holding = 0;
        end
        if (!holding && headers[kind].size() != 0 && headers[kind].front().offer_cycle <= now && !chance(header_gap)) begin
          offer_hdr[kind] <= headers[kind].front().hdr;
          holding = 1;
        end
        offer[kind] <= holding;
      end
    end
  end

  // Count data credits and send lines as two beats
  always @(posedge clk) begin
    if (!rst_n) begin
      if (!in_reset) begin
        lines[0].clear();
        lines[1].clear();
      end
      in_reset <= 1;
      since_reset <= 0;
      credits[0] <= 0;
      credits[1] <= 0;
      dat_credit_en <= 0;
      dat_valid <= 0;
      beat1_pending <= 0;
      idle_next <= 0;
    end else begin
      int credit_count[2];
      bit sent;
      in_reset <= 0;
      since_reset <= since_reset + 1;
      credit_count = credits;

      // Count pulses while the enable is driven high
      if (dat_credit_en) begin
        if (dat_credit_rsp) begin
          credit_count[0]++;
          credits_received[0]++;
        end
        if (dat_credit_wb) begin
          credit_count[1]++;
          credits_received[1]++;
        end
      end
      for (int d = 0; d < 2; d++)
        if (credit_count[d] > LINE_BUFFERS)
          fail($sformatf("agent holds %0d %s data credits, more than the %0d line buffers", credit_count[d], d ? "write-back" : "response", LINE_BUFFERS));

      if (!dat_credit_en && since_reset + 1 >= credit_en_delay)
        dat_credit_en <= 1;

      // Drive the next beat
      sent = 0;
      if (beat1_pending) begin
        dat_valid <= 1;
        dat_class <= beat1_class;
        dat_beat <= 1;
        dat_data <= beat1_data;
        beat1_pending <= 0;
        sent = 1;
      end else if (!idle_next && !chance(beat_gap)) begin
        int first;
        first = int'(random_below(2));
        for (int n = 0; n < 2 && !sent; n++) begin
          int d;
          line_item item;
          d = (first + n) % 2;
          if (lines[d].size() == 0)
            continue;
          item = lines[d].front();
          if (item.send_cycle > now)
            continue;
          if (item.fault == FAULT_NONE && credit_count[d] == 0)
            continue;
          void'(lines[d].pop());
          sent = 1;
          dat_valid <= 1;
          dat_class <= d[0];
          dat_data <= item.line[255:0];
          dat_beat <= item.fault == FAULT_LONE_BEAT1;
          beat1_data <= item.line[511:256];
          beat1_class <= item.fault == FAULT_CLASS_SWAP ? !d[0] : d[0];
          beat1_pending <= item.fault == FAULT_NONE || item.fault == FAULT_CLASS_SWAP || item.fault == FAULT_NO_CREDIT;
          idle_next <= item.fault == FAULT_LONE_BEAT0;
          if (item.fault == FAULT_NONE) begin
            credit_count[d]--;
            lines_sent[d]++;
          end
        end
      end
      if (!beat1_pending && !sent)
        idle_next <= 0;
      if (!sent)
        dat_valid <= 0;
      credits <= credit_count;
    end
  end

endmodule
