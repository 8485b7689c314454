// TXL flit packer

module txl_packer #(
  parameter int LOOKAHEAD = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // window refill from the header queues
  input  logic [2:0]   snoop_refill_valid,
  input  logic         snoop_refill_waiting,
  input  logic [2:0]   snoop_refill_flag,
  input  logic [191:0] snoop_refill_word,
  input  logic [2:0]   response_refill_valid,
  input  logic         response_refill_waiting,
  input  logic [2:0]   response_refill_flag,
  input  logic [191:0] response_refill_word,
  input  logic [2:0]   writeback_refill_valid,
  input  logic         writeback_refill_waiting,
  input  logic [2:0]   writeback_refill_flag,
  input  logic [191:0] writeback_refill_word,
  output logic [1:0]   snoop_pops,
  output logic [1:0]   response_pops,
  output logic [1:0]   writeback_pops,

  // line staging, index 0 response and 1 write-back
  input  logic [1:0]   line_staged,
  input  logic [511:0] response_line,
  input  logic [511:0] writeback_line,
  output logic [1:0]   take_low,
  output logic [1:0]   take_high,
  output logic [1:0]   line_placed,

  // link credits
  input  logic [1:0]   rxs_credit_snp,
  input  logic [1:0]   rxs_credit_rsp,
  input  logic [1:0]   rxs_credit_wb,
  input  logic         credit_load,
  input  logic [7:0]   credit_init_snp,
  input  logic [7:0]   credit_init_rsp,
  input  logic [7:0]   credit_init_wb,
  output logic         credit_error,

  // control
  input  logic         link_enabled,
  input  logic         link_failed,
  input  logic         data_fault,
  input  logic         number_available,
  input  logic         payload_taken,
  output logic         flit_selected,
  output logic         payload_valid,
  output logic [191:0] payload
);

  localparam int SNOOP     = 0;
  localparam int RESPONSE  = 1;
  localparam int WRITEBACK = 2;
  localparam int SNOOP_RUN = (LOOKAHEAD < 3) ? LOOKAHEAD : 3;

  logic [LOOKAHEAD-1:0]    snoop_valid;
  logic [64*LOOKAHEAD-1:0] snoop_entry;
  logic [LOOKAHEAD-1:0]    snoop_flag;
  logic [LOOKAHEAD-1:0]    response_valid;
  logic [LOOKAHEAD-1:0]    response_flag;
  logic [LOOKAHEAD-1:0]    writeback_flag;
  logic [3*LOOKAHEAD-1:0]  snoop_pass_element;
  logic [2:0]              snoop_pass_count;
  logic [3*LOOKAHEAD-1:0]  snoop_stop_element;
  logic [2:0]              snoop_stop_count;
  logic [2:0]              snoop_stop_data;
  logic [3*LOOKAHEAD-1:0]  response_pass_element;
  logic [2:0]              response_pass_count;
  logic [3*LOOKAHEAD-1:0]  response_stop_element;
  logic [2:0]              response_stop_count;
  logic [2:0]              response_stop_data;
  logic [3*LOOKAHEAD-1:0]  writeback_pass_element;
  logic [2:0]              writeback_pass_count;
  logic [3*LOOKAHEAD-1:0]  writeback_stop_element;
  logic [2:0]              writeback_stop_count;
  logic [2:0]              writeback_stop_data;
  logic [64*LOOKAHEAD-1:0] response_entry;
  logic [LOOKAHEAD-1:0]    writeback_valid;
  logic [64*LOOKAHEAD-1:0] writeback_entry;

  logic [3:0]   owed_count;
  logic [3:0]   owed_next;
  logic         owed_class_next;
  logic [1:0]   owed_takes_low;
  logic [1:0]   owed_takes_high;
  logic [7:0]   owed_select  [3];
  logic [2:0]   owed_room;
  logic         owed_small;
  logic         owed_class;
  logic [7:0]   credit       [3];
  logic [7:0]   limit        [3];
  logic [3:1]   credit_ge    [3];
  logic [1:0]   credit_return [3];
  logic [4:0]   starve_count [3];
  logic [2:0]   queued;
  logic [2:0]   eligible;
  logic [1:0]   line_ready;
  logic         turn;

  logic         go;
  logic         advance;
  logic [2:0]   header_room;
  logic         data_allowed;
  logic [1:0]   data_ok;

  // runs are thermometer codes of the headers a class could place back to back
  logic [2:0]   run          [3];
  logic [2:0]   run_data;
  logic [LOOKAHEAD-1:0] response_element [3];
  logic [2:0]   rank_key     [3];
  logic [1:0]   place_order  [3];
  logic [2:0]   order        [3];

  logic [2:0]   room         [4];
  logic [2:0]   position_run [3];
  logic         position_data [3];
  logic [2:0]   position_placed [3];
  logic         position_data_placed [3];

  logic [2:0]   placed       [3];
  logic [1:0]   placed_count [3];
  logic [1:0]   start_slot   [3];
  logic [2:0]   start_at     [3];
  logic [2:0]   end_slot     [3];
  logic [2:0]   data_placed;
  logic         any_placed;
  logic         produce;

  logic [63:0]  owed_word    [3];
  logic [63:0]  response_word [3];
  logic [63:0]  slot_data    [3];
  logic [3*LOOKAHEAD-1:0] snoop_remove;
  logic [3*LOOKAHEAD-1:0] response_remove;
  logic [3*LOOKAHEAD-1:0] writeback_remove;
  logic [1:0]   pop_count    [3];
  logic [8:0]   credit_sum   [3];
  logic [8:0]   credit_left  [3][4];
  logic         credit_over  [3][4];
  logic [7:0]   credit_next  [3][4];
  logic [3:1]   credit_next_ge [3][4];
  logic         payload_gated_clk;

  // lookahead windows
  txl_window #(.LOOKAHEAD(LOOKAHEAD)) u_snoop_window (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .refill_valid   (snoop_refill_valid),
    .refill_waiting (snoop_refill_waiting),
    .refill_flag    (snoop_refill_flag),
    .refill_word    (snoop_refill_word),
    .remove_mask    (snoop_remove),
    .pop_count      (pop_count[SNOOP]),
    .entry_valid    (snoop_valid),
    .entry_flag     (snoop_flag),
    .entry          (snoop_entry),
    .pass_element   (snoop_pass_element),
    .pass_count     (snoop_pass_count),
    .stop_element   (snoop_stop_element),
    .stop_count     (snoop_stop_count),
    .stop_data      (snoop_stop_data)
  );

  txl_window #(.LOOKAHEAD(LOOKAHEAD)) u_response_window (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .refill_valid   (response_refill_valid),
    .refill_waiting (response_refill_waiting),
    .refill_flag    (response_refill_flag),
    .refill_word    (response_refill_word),
    .remove_mask    (response_remove),
    .pop_count      (pop_count[RESPONSE]),
    .entry_valid    (response_valid),
    .entry_flag     (response_flag),
    .entry          (response_entry),
    .pass_element   (response_pass_element),
    .pass_count     (response_pass_count),
    .stop_element   (response_stop_element),
    .stop_count     (response_stop_count),
    .stop_data      (response_stop_data)
  );

  txl_window #(.LOOKAHEAD(LOOKAHEAD)) u_writeback_window (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .refill_valid   (writeback_refill_valid),
    .refill_waiting (writeback_refill_waiting),
    .refill_flag    (writeback_refill_flag),
    .refill_word    (writeback_refill_word),
    .remove_mask    (writeback_remove),
    .pop_count      (pop_count[WRITEBACK]),
    .entry_valid    (writeback_valid),
    .entry_flag     (writeback_flag),
    .entry          (writeback_entry),
    .pass_element   (writeback_pass_element),
    .pass_count     (writeback_pass_count),
    .stop_element   (writeback_stop_element),
    .stop_count     (writeback_stop_count),
    .stop_data      (writeback_stop_data)
  );

  // flit step enable
  assign advance = ~payload_valid | payload_taken;
  assign go      = advance & number_available & ~link_failed;

  // Slots left after owed data, and whether a new line may start, are kept
  // in registers beside the owed count.
  assign header_room  = link_enabled ? owed_room : 3'b000;
  assign data_allowed = owed_small;
  assign data_ok      = line_staged & {2{data_allowed & ~data_fault}};

  // snoop and write-back runs
  always_comb begin
    run[SNOOP] = 3'b000;
    for (int index = 0; index < SNOOP_RUN; index++) begin
      run[SNOOP][index] = snoop_valid[index] & credit_ge[SNOOP][index+1];
    end
    run[WRITEBACK] = {2'b00, writeback_valid[0] & credit_ge[WRITEBACK][1] & data_ok[1]};
  end

  // Response run from the registered descriptors: responses without data
  // pass data responses that are held back, and an eligible data response
  // ends the run.
  always_comb begin
    logic [2:0] count;

    if (data_ok[0]) begin
      count = response_stop_count;
      for (int element = 0; element < 3; element++) begin
        response_element[element] = response_stop_element[LOOKAHEAD*element +: LOOKAHEAD];
      end
      run_data[RESPONSE] = (response_stop_data[0] & credit_ge[RESPONSE][1])
                         | (response_stop_data[1] & credit_ge[RESPONSE][2])
                         | (response_stop_data[2] & credit_ge[RESPONSE][3]);
    end else begin
      count = response_pass_count;
      for (int element = 0; element < 3; element++) begin
        response_element[element] = response_pass_element[LOOKAHEAD*element +: LOOKAHEAD];
      end
      run_data[RESPONSE] = 1'b0;
    end

    run[RESPONSE]       = count & {credit_ge[RESPONSE][3], credit_ge[RESPONSE][2], credit_ge[RESPONSE][1]};
    run_data[SNOOP]     = 1'b0;
    run_data[WRITEBACK] = 1'b1;
  end

  // Judge starvation from the next header alone: a credit and, for a data
  // header, a staged line. Owed data is left out, because it keeps a
  // write-back out of its run in two flits of every three.
  assign line_ready = line_staged & {2{~data_fault}};
  assign queued     = {writeback_valid[0], response_valid[0], snoop_valid[0]};

  always_comb begin
    eligible[SNOOP]     = snoop_valid[0] & credit_ge[SNOOP][1];
    eligible[RESPONSE]  = credit_ge[RESPONSE][1] & (line_ready[0] ? response_stop_count[0] : response_pass_count[0]);
    eligible[WRITEBACK] = writeback_valid[0] & credit_ge[WRITEBACK][1] & line_ready[1];
  end

  // Order the classes: starved classes first, then responses, then snoops
  // and write-backs in turn.
  always_comb begin
    rank_key[RESPONSE]  = {~starve_count[RESPONSE][4], 2'd0};
    rank_key[SNOOP]     = {~starve_count[SNOOP][4], turn ? 2'd2 : 2'd1};
    rank_key[WRITEBACK] = {~starve_count[WRITEBACK][4], turn ? 2'd1 : 2'd2};
    for (int class_index = 0; class_index < 3; class_index++) begin
      place_order[class_index] = 2'd0;
      for (int other = 0; other < 3; other++) begin
        if (other != class_index && rank_key[other] < rank_key[class_index]) begin
          place_order[class_index] = place_order[class_index] + 2'd1;
        end
      end
    end
    for (int position = 0; position < 3; position++) begin
      for (int class_index = 0; class_index < 3; class_index++) begin
        order[position][class_index] = place_order[class_index] == 2'(position);
      end
    end
  end

  // walk the three places
  always_comb begin
    room[0] = header_room;
    for (int position = 0; position < 3; position++) begin
      position_run[position]  = 3'b000;
      position_data[position] = 1'b0;
      for (int class_index = 0; class_index < 3; class_index++) begin
        if (order[position][class_index]) begin
          position_run[position]  = position_run[position] | run[class_index];
          position_data[position] = position_data[position] | run_data[class_index];
        end
      end
      position_placed[position]      = position_run[position] & room[position];
      position_data_placed[position] = position_data[position] & position_run[position][0]
                                     & ((position_run[position] & ~room[position]) == 3'b000);
      if (position_data_placed[position]) begin
        room[position+1] = 3'b000;
      end else begin
        case ({room[position], position_placed[position]})
          {3'b111, 3'b001}: room[position+1] = 3'b011;
          {3'b111, 3'b011}: room[position+1] = 3'b001;
          {3'b111, 3'b111}: room[position+1] = 3'b000;
          {3'b011, 3'b001}: room[position+1] = 3'b001;
          {3'b011, 3'b011}: room[position+1] = 3'b000;
          {3'b001, 3'b001}: room[position+1] = 3'b000;
          default:          room[position+1] = room[position];
        endcase
      end
    end
  end

  // per-class result
  always_comb begin
    for (int class_index = 0; class_index < 3; class_index++) begin
      placed[class_index]      = 3'b000;
      start_slot[class_index]  = 2'd0;
      start_at[class_index]    = 3'b000;
      data_placed[class_index] = 1'b0;
      for (int position = 0; position < 3; position++) begin
        if (order[position][class_index]) begin
          placed[class_index]      = position_placed[position];
          data_placed[class_index] = position_data_placed[position];
          start_at[class_index]    = {room[position][0] & ~room[position][1],
                                      room[position][1] & ~room[position][2],
                                      room[position][2]};
          case (room[position])
            3'b111:  start_slot[class_index] = 2'd0;
            3'b011:  start_slot[class_index] = 2'd1;
            3'b001:  start_slot[class_index] = 2'd2;
            default: start_slot[class_index] = 2'd3;
          endcase
        end
      end
      placed_count[class_index] = {1'b0, placed[class_index][0]} + {1'b0, placed[class_index][1]}
                                + {1'b0, placed[class_index][2]};
      end_slot[class_index] = {1'b0, start_slot[class_index]} + {1'b0, placed_count[class_index]};
    end
  end

  assign any_placed = placed[SNOOP][0] | placed[RESPONSE][0] | placed[WRITEBACK][0];
  assign produce    = (owed_count != 4'd0) | any_placed;

  // The owed words use their own one-hot select registers, so the wide data
  // mux does not load the owed count that the control logic reads.
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      owed_word[slot] = '0;
      for (int word = 0; word < 8; word++) begin
        if (owed_select[slot][word]) begin
          owed_word[slot] = owed_word[slot] | (owed_class ? writeback_line[64*word +: 64]
                                                          : response_line[64*word +: 64]);
        end
      end
    end
  end

  // response run elements, from registered state only
  always_comb begin
    for (int element = 0; element < 3; element++) begin
      response_word[element] = '0;
      for (int index = 0; index < LOOKAHEAD; index++) begin
        if (response_element[element][index]) begin
          response_word[element] = response_word[element] | response_entry[64*index +: 64];
        end
      end
    end
  end

  // The slot mux takes each start slot one-hot from the room thermometer,
  // which saves the encode and compare on the path into the payload.
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      slot_data[slot] = '0;
      if (owed_count > 4'(slot)) begin
        slot_data[slot] = owed_word[slot];
      end

      for (int element = 0; element <= slot; element++) begin
        if (placed[SNOOP][element] && start_at[SNOOP][slot-element]) begin
          slot_data[slot] = slot_data[slot] | snoop_entry[64*element +: 64];
        end
        if (placed[RESPONSE][element] && start_at[RESPONSE][slot-element]) begin
          slot_data[slot] = slot_data[slot] | response_word[element];
        end
      end
      if (placed[WRITEBACK][0] && start_at[WRITEBACK][slot]) begin
        slot_data[slot] = slot_data[slot] | writeback_entry[63:0];
      end

      // words 0 and 1 of a line placed in this flit
      for (int word = 0; word < 2; word++) begin
        if (data_placed[RESPONSE] && end_slot[RESPONSE] + 3'(word) == 3'(slot)) begin
          slot_data[slot] = slot_data[slot] | response_line[64*word +: 64];
        end
        if (data_placed[WRITEBACK] && end_slot[WRITEBACK] + 3'(word) == 3'(slot)) begin
          slot_data[slot] = slot_data[slot] | writeback_line[64*word +: 64];
        end
      end
    end
  end

  // window pops
  always_comb begin
    for (int class_index = 0; class_index < 3; class_index++) begin
      pop_count[class_index] = go ? placed_count[class_index] : 2'd0;
    end
    for (int count = 1; count <= 3; count++) begin
      for (int index = 0; index < LOOKAHEAD; index++) begin
        snoop_remove[LOOKAHEAD*(count-1) + index]     = index < count;
        writeback_remove[LOOKAHEAD*(count-1) + index] = index < count;
        response_remove[LOOKAHEAD*(count-1) + index]  = 1'b0;
        for (int element = 0; element < count; element++) begin
          if (response_element[element][index]) begin
            response_remove[LOOKAHEAD*(count-1) + index] = 1'b1;
          end
        end
      end
    end
  end

  // next owed count
  always_comb begin
    if (data_placed[RESPONSE]) begin
      owed_next       = 4'd5 + {1'b0, end_slot[RESPONSE]};
      owed_class_next = 1'b0;
    end else if (data_placed[WRITEBACK]) begin
      owed_next       = 4'd5 + {1'b0, end_slot[WRITEBACK]};
      owed_class_next = 1'b1;
    end else begin
      owed_next       = (owed_count >= 4'd3) ? owed_count - 4'd3 : 4'd0;
      owed_class_next = owed_class;
    end
  end

  assign flit_selected = go & produce;

  // line staging handshakes
  always_comb begin
    for (int line = 0; line < 2; line++) begin
      take_low[line]  = go & owed_takes_low[line];
      take_high[line] = go & owed_takes_high[line];
    end
    line_placed[0] = go & data_placed[RESPONSE];
    line_placed[1] = go & data_placed[WRITEBACK];
  end

  // payload register
  always_ff @(posedge clk) begin
    if (rst) begin
      payload_valid <= 1'b0;
    end else if (go) begin
      payload_valid <= produce;
    end else if (payload_taken) begin
      payload_valid <= 1'b0;
    end
  end

  txl_clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (go),
    .scan_en   (scan_en),
    .gated_clk (payload_gated_clk)
  );

  always_ff @(posedge payload_gated_clk) begin
    payload <= {slot_data[2], slot_data[1], slot_data[0]};
  end

  // owed data, pops and arbitration state
  always_ff @(posedge clk) begin
    if (rst) begin
      owed_count     <= 4'd0;
      owed_class     <= 1'b0;
      owed_room      <= 3'b111;
      owed_small     <= 1'b1;
      owed_takes_low  <= 2'b00;
      owed_takes_high <= 2'b00;
      for (int slot = 0; slot < 3; slot++) begin
        owed_select[slot] <= 8'd0;
      end
      snoop_pops     <= 2'd0;
      response_pops  <= 2'd0;
      writeback_pops <= 2'd0;
      turn           <= 1'b0;
      for (int class_index = 0; class_index < 3; class_index++) begin
        starve_count[class_index] <= 5'd0;
      end
    end else begin
      snoop_pops     <= pop_count[SNOOP];
      response_pops  <= pop_count[RESPONSE];
      writeback_pops <= pop_count[WRITEBACK];

      if (go) begin
        owed_count <= owed_next;
        owed_class <= owed_class_next;
        owed_small <= owed_next <= 4'd3;
        case (owed_next)
          4'd0:    owed_room <= 3'b111;
          4'd1:    owed_room <= 3'b011;
          4'd2:    owed_room <= 3'b001;
          default: owed_room <= 3'b000;
        endcase
        for (int line = 0; line < 2; line++) begin
          owed_takes_low[line]  <= (owed_class_next == line[0]) & (owed_next >= 4'd5) & (owed_next <= 4'd7);
          owed_takes_high[line] <= (owed_class_next == line[0]) & (owed_next >= 4'd1) & (owed_next <= 4'd3);
        end
        for (int slot = 0; slot < 3; slot++) begin
          owed_select[slot] <= 8'd1 << (4'd8 - owed_next + 4'(slot));
        end
      end

      if (go && produce) begin
        if (placed[WRITEBACK][0]) begin
          turn <= 1'b0;
        end else if (placed[SNOOP][0]) begin
          turn <= 1'b1;
        end
        for (int class_index = 0; class_index < 3; class_index++) begin
          if (placed[class_index][0] || !queued[class_index]) begin
            starve_count[class_index] <= 5'd0;
          end else if (eligible[class_index] && !starve_count[class_index][4]) begin
            starve_count[class_index] <= starve_count[class_index] + 5'd1;
          end
        end
      end
    end
  end

  // link credits
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int class_index = 0; class_index < 3; class_index++) begin
        credit_return[class_index] <= 2'd0;
      end
    end else begin
      credit_return[SNOOP]     <= rxs_credit_snp;
      credit_return[RESPONSE]  <= rxs_credit_rsp;
      credit_return[WRITEBACK] <= rxs_credit_wb;
    end
  end

  // Work out the next credit for every possible number of placed headers,
  // so the late pop count only selects among them.
  always_comb begin
    for (int class_index = 0; class_index < 3; class_index++) begin
      credit_sum[class_index] = {1'b0, credit[class_index]} + {7'd0, credit_return[class_index]};
      for (int count = 0; count < 4; count++) begin
        credit_left[class_index][count] = credit_sum[class_index] - 9'(count);
        credit_over[class_index][count] = credit_left[class_index][count] > {1'b0, limit[class_index]};
        credit_next[class_index][count] = credit_over[class_index][count] ? limit[class_index]
                                                                          : credit_left[class_index][count][7:0];
        credit_next_ge[class_index][count] = {credit_next[class_index][count] >= 8'd3,
                                              credit_next[class_index][count] >= 8'd2,
                                              credit_next[class_index][count] >= 8'd1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_error <= 1'b0;
      for (int class_index = 0; class_index < 3; class_index++) begin
        credit[class_index]    <= 8'd0;
        limit[class_index]     <= 8'd0;
        credit_ge[class_index] <= 3'b000;
      end
    end else if (credit_load) begin
      credit_error         <= 1'b0;
      credit[SNOOP]        <= credit_init_snp;
      credit[RESPONSE]     <= credit_init_rsp;
      credit[WRITEBACK]    <= credit_init_wb;
      limit[SNOOP]         <= credit_init_snp;
      limit[RESPONSE]      <= credit_init_rsp;
      limit[WRITEBACK]     <= credit_init_wb;
      credit_ge[SNOOP]     <= {credit_init_snp >= 8'd3, credit_init_snp >= 8'd2, credit_init_snp >= 8'd1};
      credit_ge[RESPONSE]  <= {credit_init_rsp >= 8'd3, credit_init_rsp >= 8'd2, credit_init_rsp >= 8'd1};
      credit_ge[WRITEBACK] <= {credit_init_wb >= 8'd3, credit_init_wb >= 8'd2, credit_init_wb >= 8'd1};
    end else begin
      for (int class_index = 0; class_index < 3; class_index++) begin
        credit[class_index]    <= credit_next[class_index][pop_count[class_index]];
        credit_ge[class_index] <= credit_next_ge[class_index][pop_count[class_index]];
      end
      credit_error <= credit_over[SNOOP][pop_count[SNOOP]]
                    | credit_over[RESPONSE][pop_count[RESPONSE]]
                    | credit_over[WRITEBACK][pop_count[WRITEBACK]];
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(line_placed[0] && !line_staged[0]));
      assert (!(line_placed[1] && !line_staged[1]));
      assert ($countones(data_placed) <= 1);
    end
  end

endmodule
