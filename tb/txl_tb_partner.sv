// TXL link partner model

`timescale 1ns / 1ps

module txl_tb_partner
  import txl_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flit_valid,
  input  logic [207:0] flit,
  output logic         stall,
  output logic         ack_valid,
  output logic [7:0]   ack_seq,
  output logic         nack_valid,
  output logic [7:0]   nack_seq,
  output logic [1:0]   credit_snp,
  output logic [1:0]   credit_rsp,
  output logic [1:0]   credit_wb
);

  // Acknowledge and credit behaviour
  int unsigned ack_delay = 250;
  int unsigned credit_delay = 250;
  bit auto_ack = 1;
  bit auto_nack = 1;
  bit drop_acks = 0;
  int unsigned drop_nacks = 0;
  bit credit_hold[3] = '{0, 0, 0};
  int unsigned stray_acks = 0;

  // Damage: flits taken as bad although their CRC is good
  int unsigned damage_per_mille = 0;
  int unsigned damage_count[256] = '{default: 0};

  // Stall: 0 off, 1 random bursts, 2 held by the test
  int stall_mode = 0;
  int unsigned stall_per_mille = 0;
  int unsigned stall_max_length = 1;
  bit stall_force = 0;

  // Events driven by the test in place of the model's own
  typedef struct {
    bit ack;
    logic [7:0] ack_seq;
    bit nack;
    logic [7:0] nack_seq;
    logic [1:0] credit[3];
  } manual_event;
  manual_event manual[$];

  // Receive state
  logic [7:0] expected_seq;
  bit nack_armed;
  int owed;
  longint unsigned now = 0;
  longint unsigned accepted = 0;
  longint unsigned rejected = 0;
  longint unsigned nacks_sent = 0;
  longint unsigned acks_sent = 0;
  longint unsigned credits_returned[3] = '{0, 0, 0};
  longint unsigned headers_received[3] = '{0, 0, 0};
  int unsigned stall_left;

  typedef struct {
    longint unsigned due;
    logic [7:0] seq;
  } ack_entry;
  ack_entry acks[$];
  typedef fifo #(longint unsigned) due_fifo;
  due_fifo credit_due[3];

  initial begin
    foreach (credit_due[kind])
      credit_due[kind] = new();
  end
  int credit_pending[3] = '{0, 0, 0};

  function automatic void send_manual(bit ack, logic [7:0] ack_number, bit nack, logic [7:0] nack_number,
                                      int snp_credits = 0, int rsp_credits = 0, int wb_credits = 0);
    manual_event item;
    item.ack = ack;
    item.ack_seq = ack_number;
    item.nack = nack;
    item.nack_seq = nack_number;
    item.credit[SNP] = snp_credits[1:0];
    item.credit[RSP] = rsp_credits[1:0];
    item.credit[WB] = wb_credits[1:0];
    manual.push_back(item);
  endfunction

  function automatic int credits_owed(int kind);
    return credit_due[kind].size() + credit_pending[kind];
  endfunction

  function automatic bit quiet();
    return acks.size() == 0 && manual.size() == 0 && credits_owed(SNP) == 0 && credits_owed(RSP) == 0 && credits_owed(WB) == 0;
  endfunction

  // Count headers of an accepted flit and keep the slot framing
  function automatic void count_headers(logic [207:0] data);
    for (int k = 0; k < 3; k++) begin
      logic [63:0] slot;
      int kind;
      slot = data[64*k +: 64];
      if (owed > 0) begin
        owed--;
        continue;
      end
      if (slot == '0)
        continue;
      kind = code_class(slot[63:62]);
      if (kind < 0)
        continue;
      headers_received[kind]++;
      credit_due[kind].push(now + longint'(credit_delay));
      if (kind == WB || (kind == RSP && slot[61]))
        owed = 8;
    end
  endfunction

  always @(posedge clk) begin
    now <= now + 1;
    if (!rst_n) begin
      expected_seq <= '0;
      nack_armed <= 1;
      owed = 0;
      acks.delete();
      manual.delete();
      for (int kind = 0; kind < 3; kind++) begin
        credit_due[kind].clear();
        credit_pending[kind] = 0;
      end
      stall <= 0;
      stall_left <= 0;
      ack_valid <= 0;
      nack_valid <= 0;
      credit_snp <= 0;
      credit_rsp <= 0;
      credit_wb <= 0;
    end else begin
      bit nack_now;
      bit ack_now;
      logic [7:0] ack_number;
      int give[3];
      nack_now = 0;

      // Take a flit and judge it against the expected number
      if (flit_valid && !stall) begin
        bit good;
        good = crc_matches(flit, expected_seq);
        if (good && damage_count[expected_seq] != 0) begin
          damage_count[expected_seq]--;
          good = 0;
        end else if (good && chance(damage_per_mille)) begin
          good = 0;
        end
        if (good) begin
          accepted++;
          count_headers(flit);
          acks.push_back('{due: now + ack_delay, seq: expected_seq});
          expected_seq <= expected_seq + 1;
          nack_armed <= 1;
        end else begin
          rejected++;
          if (nack_armed) begin
            nack_armed <= 0;
            if (drop_nacks != 0)
              drop_nacks--;
            else if (auto_nack)
              nack_now = 1;
          end
        end
      end

      // A nack frees every number before it, so acks still waiting would fall outside the range
      if (nack_now)
        acks.delete();

      // Acknowledge everything due by the next edge
      ack_now = 0;
      ack_number = '0;
      while (acks.size() != 0 && acks[0].due <= now + 1) begin
        ack_number = acks[0].seq;
        ack_now = 1;
        void'(acks.pop_front());
      end
      if (drop_acks || !auto_ack)
        ack_now = 0;

      // Acks of numbers that were never sent
      if (stray_acks != 0) begin
        stray_acks--;
        ack_now = 1;
        ack_number = expected_seq + 8'h80;
      end

      // Return credits of freed buffers, at most three a class
      for (int kind = 0; kind < 3; kind++) begin
        while (credit_due[kind].size() != 0 && credit_due[kind].front() <= now + 1) begin
          credit_pending[kind]++;
          void'(credit_due[kind].pop());
        end
        give[kind] = 0;
        if (!credit_hold[kind]) begin
          give[kind] = credit_pending[kind] > 3 ? 3 : credit_pending[kind];
          credit_pending[kind] -= give[kind];
        end
      end

      // Replace with a test event when one is queued
      if (manual.size() != 0) begin
        manual_event item;
        item = manual.pop_front();
        ack_now = item.ack;
        ack_number = item.ack_seq;
        nack_now = item.nack;
        for (int kind = 0; kind < 3; kind++) begin
          credit_pending[kind] += give[kind];
          give[kind] = int'(item.credit[kind]);
        end
        nack_seq <= item.nack_seq;
      end else begin
        nack_seq <= expected_seq;
      end
      for (int kind = 0; kind < 3; kind++)
        credits_returned[kind] += longint'(give[kind]);
      if (ack_now)
        acks_sent++;
      if (nack_now)
        nacks_sent++;
      ack_valid <= ack_now;
      ack_seq <= ack_number;
      nack_valid <= nack_now;
      credit_snp <= give[SNP][1:0];
      credit_rsp <= give[RSP][1:0];
      credit_wb <= give[WB][1:0];

      // Stall pattern
      case (stall_mode)
        1: begin
          if (stall_left > 1) begin
            stall_left <= stall_left - 1;
          end else if (stall_left == 1) begin
            stall_left <= 0;
            stall <= 0;
          end else if (chance(stall_per_mille)) begin
            stall_left <= 1 + random_below(stall_max_length);
            stall <= 1;
          end
        end
        2: stall <= stall_force;
        default: stall <= 0;
      endcase
    end
  end

endmodule
