// TXL port monitor and scoreboard

`timescale 1ns / 1ps

module txl_tb_scoreboard
  import txl_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         snp_valid,
  input logic         snp_ready,
  input logic [63:0]  snp_hdr,
  input logic         rsp_valid,
  input logic         rsp_ready,
  input logic [63:0]  rsp_hdr,
  input logic         wb_valid,
  input logic         wb_ready,
  input logic [63:0]  wb_hdr,
  input logic         dat_valid,
  input logic         dat_class,
  input logic         dat_beat,
  input logic [255:0] dat_data,
  input logic         dat_credit_en,
  input logic         dat_credit_rsp,
  input logic         dat_credit_wb,
  input logic         flit_valid,
  input logic [207:0] flit,
  input logic         stall,
  input logic         ack_valid,
  input logic [7:0]   ack_seq,
  input logic         nack_valid,
  input logic [7:0]   nack_seq,
  input logic [1:0]   credit_snp,
  input logic [1:0]   credit_rsp,
  input logic [1:0]   credit_wb,
  input logic [7:0]   scan_out
);

  // Slack for pipeline delays that the specification leaves open
  localparam int TIMEOUT_SLACK = 24;
  localparam int FAIL_SLACK = 6;
  localparam int FAULT_SLACK = 8;
  localparam int STOP_SLACK = 40;
  localparam int NACK_SLACK = 24;
  localparam int HISTORY = 32;
  localparam int TIMER_SLACK = 4;
  localparam int HEADER_CYCLES = 5;
  localparam int RETURN_HISTORY = 8;

  // Expected header queues: snoop, response without data, response with data, write-back
  localparam int Q_SNP = 0;
  localparam int Q_RSP = 1;
  localparam int Q_RSP_DATA = 2;
  localparam int Q_WB = 3;

  typedef struct {
    logic [63:0] slot;
    longint unsigned accept_cycle;
    longint unsigned order;
  } expected_header;

  typedef struct {
    logic [511:0] line;
    longint unsigned beat0_cycle;
  } expected_line;

  typedef fifo #(expected_header) header_fifo;
  typedef fifo #(expected_line) line_fifo;
  typedef fifo #(longint unsigned) order_fifo;
  header_fifo expected[4];
  line_fifo lines[2];

  // Settings written by the tests
  bit send_allowed = 0;
  bit credits_loaded = 0;
  int credit_limit[3] = '{0, 0, 0};
  int unsigned ack_timeout = 1024;
  int unsigned retry_limit = 4;
  bit measure_latency = 0;
  bit latency_exact = 0;
  bit over_return_allowed = 0;
  bit beat_fault_allowed = 0;
  bit replay_gap_check = 1;
  bit fault_mode = 0;
  longint unsigned fault_cycle = 0;
  bit stop_expected = 0;
  longint unsigned stop_cycle = 0;
  bit fail_expected = 0;
  longint unsigned fail_cycle = 0;
  bit window_open = 0;
  bit lost_check = 0;
  bit verbose = 0;

  // Results read by the tests
  longint unsigned cycle = 0;
  longint unsigned transfers = 0;
  longint unsigned replayed_flits = 0;
  longint unsigned replays_started = 0;
  longint unsigned timeouts_seen = 0;
  longint unsigned nacks_in_range = 0;
  longint unsigned protocol_events = 0;
  longint unsigned over_returns = 0;
  longint unsigned headers_accepted[3] = '{0, 0, 0};
  longint unsigned headers_delivered[3] = '{0, 0, 0};
  longint unsigned lines_accepted[2] = '{0, 0};
  longint unsigned window_cycles = 0;
  longint unsigned window_transfers = 0;
  longint unsigned window_slots = 0;
  longint unsigned window_idle = 0;
  longint unsigned lost_cycles = 0;
  longint unsigned refill_headers = 0;
  longint unsigned refill_flits = 0;
  int latency_worst = 0;
  int latency_count = 0;
  int wb_gaps[$];
  int credit_avail[3] = '{0, 0, 0};
  longint unsigned last_transfer_cycle = 0;
  longint unsigned valid_rose_under_stall = 0;
  longint unsigned snoops_before_response = 0;

  // Sequence numbers as absolute counts since the core reset
  longint unsigned sent_total = 0;
  longint unsigned oldest_abs = 0;
  longint unsigned replay_next = 0;
  bit replay_active = 0;
  int retry_count = 0;
  int unsigned timer = 0;
  bit timeout_pending = 0;
  longint unsigned timeout_cycle = 0;
  bit nack_pending = 0;
  bit nack_seen = 0;
  longint unsigned nack_cycle = 0;
  logic [207:0] stored[256] = '{default: '0};
  longint unsigned stored_abs[256] = '{default: '1};
  int stored_fill[256] = '{default: 0};
  longint unsigned stored_cycle[256] = '{default: 0};
  longint unsigned oldest_history[HISTORY];
  longint unsigned last_wb_flit = 0;
  bit last_wb_valid = 0;

  // Slot framing of first transmissions
  int owed = 0;
  logic [511:0] owed_line;

  // Waiting headers at the last three new flits
  order_fifo waiting_now[3];
  order_fifo waiting_last[3];
  order_fifo waiting_earlier[3];
  longint unsigned last_new_cycle = 0;
  longint unsigned earlier_new_cycle = 0;
  longint unsigned delivered_order = 0;

  // Reset window and per-cycle history
  int unsigned low_run = 0;
  int unsigned high_run = 0;
  int unsigned last_low_run = 0;
  bit reset_acted = 0;
  bit beat0_pending = 0;
  bit beat0_class;
  logic [255:0] beat0_data;
  longint unsigned beat0_cycle;
  bit credit_en_before = 0;
  bit before_valid = 0;
  logic [207:0] before_flit;
  bit before_stall = 0;
  bit before_checked = 0;
  longint unsigned presented_oldest = 0;
  bit unsent_reported = 0;
  int unsigned since_stall = 0;
  int returned[3][RETURN_HISTORY] = '{default: '{default: 0}};

  function automatic void clear_core_state();
    for (int q = 0; q < 4; q++)
      expected[q].clear();
    lines[0].clear();
    lines[1].clear();
    send_allowed = 0;
    credits_loaded = 0;
    fault_mode = 0;
    stop_expected = 0;
    fail_expected = 0;
    sent_total = 0;
    oldest_abs = 0;
    replay_next = 0;
    replay_active = 0;
    retry_count = 0;
    timer = 0;
    timeout_pending = 0;
    nack_pending = 0;
    nack_seen = 0;
    owed = 0;
    beat0_pending = 0;
    last_wb_valid = 0;
    unsent_reported = 0;
    for (int i = 0; i < 256; i++)
      stored_abs[i] = '1;
    for (int i = 0; i < HISTORY; i++)
      oldest_history[i] = 0;
    for (int kind = 0; kind < 3; kind++)
      credit_avail[kind] = 0;
  endfunction

  // Tests call these when they change the link
  function automatic void load_credits(int snoop, int response, int writeback);
    credit_limit[SNP] = snoop;
    credit_limit[RSP] = response;
    credit_limit[WB] = writeback;
    credit_avail = credit_limit;
    credits_loaded = 1;
  endfunction

  function automatic void link_config(int unsigned retries, int unsigned timeout);
    retry_limit = retries;
    ack_timeout = timeout;
  endfunction

  function automatic void expect_failure();
    if (!fail_expected) begin
      fail_expected = 1;
      fail_cycle = cycle;
      if (verbose)
        $display("[%0d] scoreboard: link failure expected", cycle);
    end
  endfunction

  function automatic void expect_data_fault();
    fault_mode = 1;
    fault_cycle = cycle;
  endfunction

  function automatic void expect_stop(bit stopping);
    stop_expected = stopping;
    stop_cycle = cycle;
  endfunction

  function automatic longint unsigned outstanding();
    return sent_total - oldest_abs;
  endfunction

  function automatic int pending_headers();
    return expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size();
  endfunction

  function automatic bit drained();
    return pending_headers() == 0 && lines[0].size() == 0 && lines[1].size() == 0 && owed == 0 && outstanding() == 0;
  endfunction

  function automatic void report_left(string label);
    if (pending_headers() != 0)
      fail($sformatf("%s: headers never sent: %0d snoop, %0d response, %0d response with data, %0d write-back",
                     label, expected[Q_SNP].size(), expected[Q_RSP].size(), expected[Q_RSP_DATA].size(), expected[Q_WB].size()));
    if (lines[0].size() != 0 || lines[1].size() != 0)
      fail($sformatf("%s: lines never sent: %0d response, %0d write-back", label, lines[0].size(), lines[1].size()));
    if (owed != 0)
      fail($sformatf("%s: %0d data slots of a line never sent", label, owed));
    if (outstanding() != 0)
      fail($sformatf("%s: %0d flits never acknowledged", label, outstanding()));
  endfunction

  // Find the absolute number of an 8-bit sequence number within a range
  function automatic bit find_number(logic [7:0] seq, longint unsigned low, longint unsigned count, output longint unsigned found);
    found = 0;
    for (longint unsigned n = low; n < low + count; n++)
      if (n[7:0] == seq) begin
        found = n;
        return 1;
      end
    return 0;
  endfunction

  function automatic void set_oldest(longint unsigned number);
    if (number != oldest_abs) begin
      oldest_abs = number;
      retry_count = 0;
      timer = 0;
    end
  endfunction

  function automatic logic [63:0] expected_slot(int kind, logic [63:0] hdr);
    logic carries_data;
    case (kind)
      SNP: carries_data = 1'b0;
      RSP: carries_data = hdr[61];
      default: carries_data = 1'b1;
    endcase
    return {class_code(kind), carries_data, hdr[60:0]};
  endfunction

  // Match one header slot of a first transmission
  function automatic void deliver_header(logic [63:0] slot);
    int kind;
    int q;
    bit with_data;
    expected_header head;
    kind = code_class(slot[63:62]);
    with_data = kind == WB || (kind == RSP && slot[61]);
    if (kind == SNP && slot[61])
      fail($sformatf("snoop slot %h has the data flag set", slot));
    if (kind == WB && !slot[61])
      fail($sformatf("write-back slot %h has the data flag clear", slot));
    case (kind)
      SNP: q = Q_SNP;
      RSP: q = slot[61] ? Q_RSP_DATA : Q_RSP;
      default: q = Q_WB;
    endcase
    headers_delivered[kind]++;

    // Link credit of the class
    credit_avail[kind]--;
    if (!credits_loaded || credit_avail[kind] < 0)
      fail($sformatf("%s header %h sent beyond the link credits (limit %0d)", class_name(kind), slot, credit_limit[kind]));

    if (with_data && fault_mode && cycle > fault_cycle + FAULT_SLACK)
      fail($sformatf("data-carrying %s header %h placed after a data fault", class_name(kind), slot));

    if (expected[q].size() == 0) begin
      fail($sformatf("%s header %h was never accepted, or was sent twice", class_name(kind), slot));
      if (with_data) begin
        owed = 8;
        owed_line = '0;
      end
      return;
    end
    head = expected[q].front();
    delivered_order = head.order;
    if (head.slot != slot) begin
      int position;
      position = -1;
      for (int i = 0; i < expected[q].size(); i++)
        if (expected[q].at(i).slot == slot)
          position = i;
      if (position < 0)
        fail($sformatf("%s slot %h matches no accepted header (next expected %h)", class_name(kind), slot, head.slot));
      else
        fail($sformatf("%s header %h sent out of order, %0d older ones still queued (next expected %h)", class_name(kind), slot, position, head.slot));
      if (position > 0) begin
        head = expected[q].at(position);
        delivered_order = head.order;
        expected[q].remove(position);
      end else if (position == 0) begin
        void'(expected[q].pop());
      end
    end else begin
      void'(expected[q].pop());
    end

    // A response without data may pass only responses within the window
    if (q == Q_RSP) begin
      int older;
      older = 0;
      for (int i = 0; i < expected[Q_RSP_DATA].size(); i++)
        if (expected[Q_RSP_DATA].at(i).order < head.order)
          older++;
      if (older > LOOKAHEAD - 1)
        fail($sformatf("response %h passed %0d older responses with data, more than the lookahead of %0d allows", slot, older, LOOKAHEAD));
    end

    // Attach the line and measure the latency
    if (with_data) begin
      expected_line line;
      int d;
      d = data_class(kind);
      if (lines[d].size() == 0) begin
        fail($sformatf("data-carrying %s header %h sent before its line arrived", class_name(kind), slot));
        owed_line = '0;
        line.beat0_cycle = head.accept_cycle;
      end else begin
        line = lines[d].pop();
        owed_line = line.line;
      end
      owed = 8;
      if (measure_latency)
        note_latency(slot, cycle - (line.beat0_cycle > head.accept_cycle ? line.beat0_cycle : head.accept_cycle));
    end else if (measure_latency) begin
      note_latency(slot, cycle - head.accept_cycle);
    end

    if (kind == WB) begin
      if (window_open && last_wb_valid)
        wb_gaps.push_back(int'(sent_total - last_wb_flit));
      last_wb_flit = sent_total;
      last_wb_valid = 1;
    end
  endfunction

  function automatic void note_latency(logic [63:0] slot, longint unsigned latency);
    latency_count++;
    if (int'(latency) > latency_worst)
      latency_worst = int'(latency);
    if (verbose)
      $display("[%0d] latency %0d cycles for %s header %h", cycle, latency, class_name(code_class(slot[63:62])), slot);
    if (latency_exact && latency != 5)
      fail($sformatf("%s header %h took %0d cycles on an idle link, not 5", class_name(code_class(slot[63:62])), slot, latency));
  endfunction

  // Record the age of every header still waiting in each class
  function automatic void note_waiting();
    for (int kind = 0; kind < 3; kind++)
      waiting_now[kind].clear();
    for (int q = 0; q < 4; q++) begin
      int kind;
      kind = q == Q_SNP ? SNP : q == Q_WB ? WB : RSP;
      for (int i = 0; i < expected[q].size(); i++)
        waiting_now[kind].push(expected[q].at(i).order);
    end
  endfunction

  // Count the headers of a class older than the given one that waited two new flits ago
  function automatic int waited_ahead(int kind, longint unsigned order);
    int ahead;
    ahead = 0;
    for (int i = 0; i < waiting_earlier[kind].size(); i++)
      if (waiting_earlier[kind].at(i) < order)
        ahead++;
    return ahead;
  endfunction

  // Parse and check a flit sent for the first time
  function automatic int first_transmission(logic [207:0] data);
    bit content;
    bit has_header;
    bit has_data;
    bit in_step;
    bit all_refilled;
    int filled;
    int kinds[3];
    content = 0;
    has_header = 0;
    has_data = 0;
    all_refilled = 1;
    filled = 0;
    kinds = '{-1, -1, -1};

    // A header that had LOOKAHEAD or more older ones of its class waiting
    // two flits earlier, with the three flits selected on consecutive edges,
    // was placed through a window refill in the edge after a pop.
    in_step = sent_total >= 2 && cycle == last_new_cycle + 1 && last_new_cycle == earlier_new_cycle + 1
              && since_stall > HEADER_CYCLES;
    note_waiting();
    for (int k = 0; k < 3; k++) begin
      logic [63:0] slot;
      slot = data[64*k +: 64];
      if (owed > 0) begin
        logic [63:0] word;
        word = owed_line[64*(8-owed) +: 64];
        if (slot != word)
          fail($sformatf("flit %0d slot %0d holds %h, expected line word %0d = %h", sent_total, k, slot, 8 - owed, word));
        owed--;
        content = 1;
        has_data = 1;
        filled++;
      end else if (slot != '0) begin
        content = 1;
        filled++;
        if (code_class(slot[63:62]) < 0) begin
          fail($sformatf("flit %0d slot %0d holds %h with class code 00 but is not empty", sent_total, k, slot));
        end else begin
          has_header = 1;
          kinds[k] = code_class(slot[63:62]);
          deliver_header(slot);
          if (in_step && (kinds[k] == SNP || (kinds[k] == RSP && !slot[61]))
              && waited_ahead(kinds[k], delivered_order) >= LOOKAHEAD) begin
            refill_headers++;
            if (verbose)
              $display("[%0d] scoreboard: %s %h placed through a window refill after a pop", cycle, class_name(kinds[k]), slot);
          end else begin
            all_refilled = 0;
          end
        end
      end
    end
    if (!content)
      fail($sformatf("flit %0d carries no header and no data", sent_total));
    if (has_header && !has_data && all_refilled)
      refill_flits++;
    for (int kind = 0; kind < 3; kind++) begin
      order_fifo spare;
      spare = waiting_earlier[kind];
      waiting_earlier[kind] = waiting_last[kind];
      waiting_last[kind] = waiting_now[kind];
      waiting_now[kind] = spare;
    end
    earlier_new_cycle = last_new_cycle;
    last_new_cycle = cycle;
    // Two snoops ahead of a response, which only a starved snoop class places
    if (kinds[0] == SNP && kinds[1] == SNP && kinds[2] == RSP)
      snoops_before_response++;
    if (has_header && stop_expected && cycle > stop_cycle + STOP_SLACK)
      fail($sformatf("flit %0d carries a new header after the link was disabled", sent_total));
    return filled;
  endfunction

  // Classify a transferred flit as a replay or a new flit
  function automatic void take_flit(logic [207:0] data);
    longint unsigned start;
    longint unsigned floor;
    bit found;
    transfers++;
    last_transfer_cycle = cycle;
    if (window_open)
      window_transfers++;

    // Replay going on
    if (replay_next < sent_total && stored_abs[replay_next[7:0]] == replay_next && data == stored[replay_next[7:0]]) begin
      if (replay_next == oldest_abs)
        timer = 0;
      if (window_open)
        window_slots += longint'(stored_fill[replay_next[7:0]]);
      replayed_flits++;
      replay_next++;
      if (replay_next >= sent_total)
        replay_active = 0;
      return;
    end

    // Replay starting at the oldest number
    floor = oldest_history[(cycle + 1) % HISTORY];
    if (floor > oldest_abs)
      floor = oldest_abs;
    found = 0;
    for (longint unsigned n = floor; n <= oldest_abs && n < sent_total && !found; n++)
      if (stored_abs[n[7:0]] == n && data == stored[n[7:0]]) begin
        found = 1;
        start = n;
      end
    if (found) begin
      bit by_nack;
      bit by_timeout;
      by_nack = nack_pending || (nack_seen && cycle <= nack_cycle + NACK_SLACK);
      by_timeout = !by_nack;
      if (!by_nack && !timeout_pending && !(ack_timeout != 0 && timer + TIMER_SLACK >= ack_timeout))
        fail($sformatf("replay from %0d with no nack and no time-out (timer %0d of %0d)", start, timer, ack_timeout));
      if (by_timeout)
        timeouts_seen++;
      if (verbose)
        $display("[%0d] scoreboard: replay from %0d to %0d (%s)", cycle, start, sent_total - 1, by_timeout ? "time-out" : "nack");
      replays_started++;
      replayed_flits++;
      if (start == oldest_abs) begin
        retry_count++;
        timer = 0;
      end
      replay_active = 1;
      replay_next = start + 1;
      if (replay_next >= sent_total)
        replay_active = 0;
      nack_pending = 0;
      timeout_pending = 0;
      if (window_open)
        window_slots += longint'(stored_fill[start[7:0]]);
      return;
    end

    // A flit presented under phy_stall leaves when the stall ends, ahead of the replay, even when its number was
    // freed meanwhile. The replay it belonged to may run on from the next number.
    found = 0;
    for (longint unsigned n = presented_oldest; n < oldest_abs && n < sent_total && !found; n++)
      if (stored_abs[n[7:0]] == n && data == stored[n[7:0]]) begin
        found = 1;
        start = n;
      end
    if (found) begin
      if (verbose)
        $display("[%0d] scoreboard: flit %0d, held under phy_stall, left after its number was freed", cycle, start);
      replayed_flits++;
      replay_active = 1;
      replay_next = start + 1;
      if (replay_next >= sent_total)
        replay_active = 0;
      return;
    end

    // New flit with the next number
    if (crc_matches(data, sent_total[7:0])) begin
      int filled;
      if (replay_active && replay_next < sent_total)
        fail($sformatf("new flit %0d sent before the replay reached the newest number (next replay %0d)", sent_total, replay_next));
      filled = first_transmission(data);
      stored[sent_total[7:0]] = data;
      stored_abs[sent_total[7:0]] = sent_total;
      stored_fill[sent_total[7:0]] = filled;
      stored_cycle[sent_total[7:0]] = cycle;
      if (window_open)
        window_slots += longint'(filled);
      if (replay_next == sent_total || !replay_active)
        replay_next = sent_total + 1;
      sent_total++;
      if (sent_total - oldest_abs > MAX_OUTSTANDING)
        fail($sformatf("%0d numbers outstanding, more than %0d", sent_total - oldest_abs, MAX_OUTSTANDING));
      return;
    end

    fail($sformatf("flit %h is neither the next flit %0d (CRC %h) nor a stored flit", data, sent_total, flit_crc(sent_total[7:0], data[191:0])));
  endfunction

  // Apply acks and nacks as the specification judges them
  function automatic bit take_ack_nack();
    longint unsigned number;
    bit event_seen;
    event_seen = 0;
    if (verbose && (ack_valid || nack_valid))
      $display("[%0d] scoreboard: ack %b %0d, nack %b %0d, outstanding %0d to %0d", cycle, ack_valid, ack_seq, nack_valid, nack_seq,
               oldest_abs, sent_total - 1);
    if (ack_valid) begin
      if (find_number(ack_seq, oldest_abs, outstanding(), number))
        set_oldest(number + 1);
      else
        event_seen = 1;
    end
    if (nack_valid) begin
      if (find_number(nack_seq, oldest_abs, outstanding() + 1, number)) begin
        nacks_in_range++;
        if (number == sent_total) begin
          set_oldest(sent_total);
          replay_active = 0;
        end else begin
          set_oldest(number);
          if (retry_count >= int'(retry_limit)) begin
            expect_failure();
          end else begin
            nack_pending = 1;
            nack_seen = 1;
            nack_cycle = cycle;
          end
        end
      end else begin
        event_seen = 1;
      end
    end
    return event_seen;
  endfunction

  // Link credit returns
  function automatic bit take_credits();
    int give[3];
    bit over;
    give[SNP] = int'(credit_snp);
    give[RSP] = int'(credit_rsp);
    give[WB] = int'(credit_wb);
    over = 0;
    for (int kind = 0; kind < 3; kind++)
      returned[kind][cycle % RETURN_HISTORY] = give[kind];
    for (int kind = 0; kind < 3; kind++) begin
      credit_avail[kind] += give[kind];
      if (credits_loaded && credit_avail[kind] > credit_limit[kind]) begin
        over = 1;
        credit_avail[kind] = credit_limit[kind];
        if (!over_return_allowed)
          fail($sformatf("%s link credits returned beyond the limit of %0d", class_name(kind), credit_limit[kind]));
      end
    end
    if (over)
      over_returns++;
    return over;
  endfunction

  // A cycle without a flit is lost when a header without data could have
  // been placed. Data headers are not judged, because their lines may still
  // be on the way from the macros. Credits returned in the last few cycles
  // may not have reached the counter yet, so they are not counted.
  function automatic void check_lost_cycle();
    string placeable;
    int credits[3];
    int responses_before;
    placeable = "";
    for (int kind = 0; kind < 3; kind++) begin
      credits[kind] = credit_avail[kind];
      for (int i = 0; i < RETURN_HISTORY; i++)
        credits[kind] -= returned[kind][i];
    end

    // oldest snoop
    if (expected[Q_SNP].size() != 0 && credits[SNP] > 0
        && expected[Q_SNP].front().accept_cycle + HEADER_CYCLES <= cycle)
      placeable = $sformatf("snoop %h", expected[Q_SNP].front().slot);

    // responses without data among the first LOOKAHEAD queued responses
    for (int i = 0; i < expected[Q_RSP].size() && placeable == "" && credits[RSP] > 0; i++) begin
      expected_header item;
      item = expected[Q_RSP].at(i);
      responses_before = i;
      for (int k = 0; k < expected[Q_RSP_DATA].size(); k++)
        if (expected[Q_RSP_DATA].at(k).order < item.order)
          responses_before++;
      if (responses_before < LOOKAHEAD && item.accept_cycle + HEADER_CYCLES <= cycle)
        placeable = $sformatf("response %h with %0d responses ahead", item.slot, responses_before);
    end

    if (placeable != "") begin
      lost_cycles++;
      fail($sformatf("no flit sent although %s was accepted %0d or more cycles ago and could be placed", placeable,
                     HEADER_CYCLES));
    end
  endfunction

  function automatic void accept_header(int kind, logic [63:0] hdr);
    expected_header item;
    int q;
    item.slot = expected_slot(kind, hdr);
    item.accept_cycle = cycle;
    item.order = headers_accepted[kind];
    case (kind)
      SNP: q = Q_SNP;
      RSP: q = hdr[61] ? Q_RSP_DATA : Q_RSP;
      default: q = Q_WB;
    endcase
    expected[q].push(item);
    headers_accepted[kind]++;
  endfunction

  initial begin
    foreach (expected[q])
      expected[q] = new();
    foreach (lines[d])
      lines[d] = new();
    foreach (waiting_now[kind]) begin
      waiting_now[kind] = new();
      waiting_last[kind] = new();
      waiting_earlier[kind] = new();
    end
    clear_core_state();
  end

  always @(posedge clk) begin
    bit quiet;
    bit ignore;
    bit transfer;
    bit event_seen;
    cycle = cycle + 1;
    cycle_now = cycle;

    // Core reset window
    if (!rst_n) begin
      low_run++;
      high_run = 0;
    end else begin
      if (high_run == 0)
        last_low_run = low_run;
      high_run++;
      low_run = 0;
    end
    quiet = (!rst_n && low_run >= 3) || (rst_n && high_run <= 2 && last_low_run >= 3);
    ignore = !rst_n || high_run <= 2;
    if (quiet)
      reset_acted = 1;

    if (quiet) begin
      if (snp_ready || rsp_ready || wb_ready)
        fail("agt_*_ready high during core reset");
      if (dat_credit_rsp || dat_credit_wb)
        fail("agt_dat_credit_* pulse during core reset");
      if (flit_valid)
        fail("phy_flit_valid high during core reset");
    end

    if (ignore) begin
      clear_core_state();
    end else begin
      // Accepted headers
      if (snp_valid && snp_ready)
        accept_header(SNP, snp_hdr);
      if (rsp_valid && rsp_ready)
        accept_header(RSP, rsp_hdr);
      if (wb_valid && wb_ready)
        accept_header(WB, wb_hdr);

      // Lines as pairs of beats
      begin
        bit had_beat0;
        had_beat0 = beat0_pending;
        beat0_pending = 0;
        if (dat_valid && dat_beat) begin
          if (had_beat0 && beat0_class == dat_class) begin
            expected_line line;
            line.line = {dat_data, beat0_data};
            line.beat0_cycle = beat0_cycle;
            lines[dat_class].push(line);
            lines_accepted[dat_class]++;
          end else if (!beat_fault_allowed) begin
            fail("agent sent a beat 1 without its beat 0");
          end
        end else begin
          if (had_beat0 && !beat_fault_allowed)
            fail("agent sent a beat 0 without its beat 1");
          if (dat_valid) begin
            beat0_pending = 1;
            beat0_class = dat_class;
            beat0_data = dat_data;
            beat0_cycle = cycle;
          end
        end
      end

      // Data credits only while the registered enable is high
      if ((dat_credit_rsp || dat_credit_wb) && !credit_en_before)
        fail("agt_dat_credit_* pulse while the registered agt_dat_credit_en is low");

      // Egress holds under stall
      if (before_checked && before_stall && before_valid && (!flit_valid || flit != before_flit))
        fail($sformatf("phy_flit %s under phy_stall", flit_valid ? "changed" : "was withdrawn"));
      // Count new flits presented under stall, which the interface allows
      if (before_checked && before_stall && !before_valid && flit_valid)
        valid_rose_under_stall++;

      if (flit_valid && !send_allowed && !unsent_reported) begin
        fail("phy_flit_valid high before LINK_EN was raised again after core reset");
        unsent_reported = 1;
      end
      if (flit_valid && fail_expected && cycle > fail_cycle + FAIL_SLACK)
        fail("phy_flit_valid high on a failed link");

      if (flit_valid && !(before_checked && before_valid && before_stall && flit == before_flit))
        presented_oldest = oldest_abs;

      transfer = flit_valid && !stall;
      if (window_open && !transfer)
        window_idle++;
      if (lost_check && !transfer && since_stall > HEADER_CYCLES && send_allowed && !replay_active && !nack_pending
          && !timeout_pending && !fault_mode && !stop_expected && !fail_expected)
        check_lost_cycle();
      since_stall = stall ? 0 : since_stall + 1;
      if (transfer)
        take_flit(flit);

      // Protocol model
      event_seen = 0;
      if (!fail_expected)
        event_seen = take_ack_nack();
      if (take_credits())
        event_seen = 1;
      if (event_seen)
        protocol_events++;

      // Time-out model
      if (!fail_expected && ack_timeout != 0 && outstanding() != 0 && !stall)
        timer++;
      if (!fail_expected && ack_timeout != 0 && timer >= ack_timeout + TIMER_SLACK && !timeout_pending) begin
        if (retry_count >= int'(retry_limit)) begin
          expect_failure();
        end else begin
          timeout_pending = 1;
          timeout_cycle = cycle;
        end
      end
      if (timeout_pending && !fail_expected && cycle > timeout_cycle + TIMEOUT_SLACK) begin
        fail($sformatf("no replay within %0d cycles of the time-out of flit %0d", TIMEOUT_SLACK, oldest_abs));
        timeout_pending = 0;
        timer = 0;
      end
      if (nack_pending && !fail_expected && cycle > nack_cycle + 4 * TIMEOUT_SLACK && !stall) begin
        fail($sformatf("no replay after the nack of %0d", oldest_abs));
        nack_pending = 0;
      end

      // Replays go one flit a cycle
      if (replay_gap_check && replay_active && replay_next < sent_total && !transfer && !stall && !fail_expected
          && !(nack_pending || cycle <= nack_cycle + NACK_SLACK))
        fail($sformatf("replay paused before flit %0d with phy_stall low", replay_next));

      oldest_history[cycle % HISTORY] = oldest_abs;
      if (window_open)
        window_cycles++;
    end

    credit_en_before = dat_credit_en;
    before_valid = flit_valid;
    before_flit = flit;
    before_stall = stall;
    before_checked = !ignore;
  end

endmodule
