// TXL retry buffer and link protocol

module txl_retry (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // receive side
  input  logic         rxs_ack_valid,
  input  logic [7:0]   rxs_ack_seq,
  input  logic         rxs_nack_valid,
  input  logic [7:0]   rxs_nack_seq,

  // numbers
  input  logic         flit_selected,
  input  logic [7:0]   next_seq,
  output logic         number_available,

  // CRC stage
  input  logic         crc_valid,
  input  logic [207:0] crc_flit,
  input  logic [7:0]   crc_seq,
  input  logic         crc_push,
  output logic         replay_busy,
  output logic         drain,

  // egress
  input  logic [1:0]   egress_count,
  output logic         replay_push,
  output logic         replay_offered,
  output logic [207:0] replay_flit,
  output logic [7:0]   replay_seq,
  output logic         replay_first,
  input  logic         sent_valid,
  input  logic [7:0]   sent_seq,
  input  logic         sent_first,
  input  logic         stall,

  // configuration copies
  input  logic [7:0]   retry_limit,
  input  logic [15:0]  ack_timeout,
  input  logic         inject_arm,
  input  logic [14:0]  inject_config,

  // status and counter events
  output logic         link_failed,
  output logic         event_corrected,
  output logic         event_uncorrected,
  output logic         event_nack,
  output logic         event_timeout,
  output logic         event_protocol,

  // retry macros
  output logic         low_chip_enable,
  output logic         low_write_enable,
  output logic [7:0]   low_address,
  output logic [127:0] low_write_data,
  input  logic [127:0] low_read_data,
  output logic         high_chip_enable,
  output logic         high_write_enable,
  output logic [7:0]   high_address,
  output logic [127:0] high_write_data,
  input  logic [127:0] high_read_data
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    DRAIN = 2'd1,
    READ  = 2'd2
  } replay_state_t;

  replay_state_t state;

  logic         ack_valid;
  logic [7:0]   ack_seq;
  logic         nack_valid;
  logic [7:0]   nack_seq;

  logic [7:0]   oldest;
  logic [7:0]   select_seq;
  logic [7:0]   sent_pointer;
  logic [7:0]   retry_count;
  logic [15:0]  timer;
  logic         timer_expired;
  logic         inject_armed;

  logic [7:0]   read_pointer;
  logic         first_pending;
  logic         read_issued;
  logic [7:0]   issued_seq;
  logic         issued_first;
  logic         read_data_valid;
  logic [223:0] read_data;
  logic         read_gated_clk;

  logic         range_wraps;
  logic         ack_in_range;
  logic         ack_ok;
  logic         nack_ok;
  logic         after_wraps;
  logic         nack_from_after;
  logic         nack_ok_after_ack;
  logic         nack_ok_alone;
  logic         nack_moves;
  logic [7:0]   oldest_next;
  logic         oldest_moves;
  logic [7:0]   advance_nack;
  logic [7:0]   advance_ack;
  logic [7:0]   oldest_advance;
  logic [7:0]   distance_keep;
  logic [7:0]   distance_ack;
  logic [7:0]   distance_nack;
  logic [7:0]   distance;

  logic         nack_replay;
  logic         nack_stop;
  logic         timeout_fire;
  logic         replay_request;
  logic         limit_zero;
  logic         count_at_limit;
  logic         limit_reached;
  logic         fail_now;
  logic         start;
  logic [7:0]   replay_from;

  logic         push_possible;
  logic         data_held_next;
  logic [2:0]   worst_count;
  logic         read_now;
  logic         read_done;

  logic         write;
  logic [7:0]   low_check;
  logic [7:0]   high_check;
  logic [111:0] flip_mask;
  logic [6:0]   inject_position;
  logic [111:0] low_codeword;
  logic [111:0] high_codeword;

  logic [103:0] low_data;
  logic [103:0] high_data;
  logic         low_corrected;
  logic         high_corrected;
  logic         low_uncorrectable;
  logic         high_uncorrectable;
  logic         consume;
  logic         uncorrectable;

  logic         timer_restart;
  logic         timer_run;
  logic         sent_oldest;
  logic [7:0]   sent_advance;

  // receive-side input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid  <= 1'b0;
      nack_valid <= 1'b0;
    end else begin
      ack_valid  <= rxs_ack_valid;
      nack_valid <= rxs_nack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_seq  <= rxs_ack_seq;
    nack_seq <= rxs_nack_seq;
  end

  // Judge the ack first and the nack against the range the ack leaves. Both
  // orders are worked out side by side to keep the path short. Each range
  // check is a set of plain compares against registers, split on whether the
  // outstanding range wraps past 255, instead of a subtraction and a compare.
  assign range_wraps   = oldest > next_seq;
  assign ack_in_range  = range_wraps ? ((ack_seq >= oldest) | (ack_seq < next_seq))
                                     : ((ack_seq >= oldest) & (ack_seq < next_seq));
  assign ack_ok        = ack_valid & ack_in_range;
  assign nack_ok_alone = range_wraps ? ((nack_seq >= oldest) | (nack_seq <= next_seq))
                                     : ((nack_seq >= oldest) & (nack_seq <= next_seq));

  // The range left by an ack starts at ack_seq + 1, so an ack of 255 leaves
  // one that starts at 0 and never wraps.
  assign after_wraps       = (ack_seq != 8'd255) & (ack_seq >= next_seq);
  assign nack_from_after   = (ack_seq == 8'd255) | (nack_seq > ack_seq);
  assign nack_ok_after_ack = after_wraps ? (nack_from_after | (nack_seq <= next_seq))
                                         : (nack_from_after & (nack_seq <= next_seq));
  assign nack_ok           = nack_valid & (ack_ok ? nack_ok_after_ack : nack_ok_alone);

  always_comb begin
    if (nack_ok) begin
      oldest_next = nack_seq;
    end else if (ack_ok) begin
      oldest_next = ack_seq + 8'd1;
    end else begin
      oldest_next = oldest;
    end
  end

  // An ack in range always moves the oldest number, so only the nack needs
  // a compare, and that one is made from registers.
  assign nack_moves     = nack_seq != oldest;
  assign oldest_moves   = nack_ok ? nack_moves : ack_ok;
  assign event_protocol = (ack_valid & ~ack_ok) | (nack_valid & ~nack_ok);
  assign event_nack     = nack_ok;

  // Number available for the selection two edges after the ack is sampled.
  assign distance_keep = select_seq - oldest;
  assign distance_ack  = select_seq - ack_seq - 8'd1;
  assign distance_nack = select_seq - nack_seq;

  always_comb begin
    if (nack_ok) begin
      distance = distance_nack;
    end else if (ack_ok) begin
      distance = distance_ack;
    end else begin
      distance = distance_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest           <= 8'd0;
      select_seq       <= 8'd0;
      number_available <= 1'b1;
    end else begin
      oldest           <= oldest_next;
      select_seq       <= select_seq + {7'd0, flit_selected};
      number_available <= flit_selected ? (distance < 8'd254) : (distance != 8'd255);
    end
  end

  // replay requests
  assign nack_replay    = nack_ok & (nack_seq != next_seq);
  assign nack_stop      = nack_ok & (nack_seq == next_seq) & (state != IDLE);
  assign timeout_fire   = timer_expired & ~timer_restart & ~ack_ok & ~nack_ok & ~link_failed;
  assign replay_request = (nack_replay | timeout_fire) & ~link_failed;
  assign limit_zero     = retry_limit == 8'd0;
  assign count_at_limit = retry_count >= retry_limit;
  assign limit_reached  = oldest_moves ? limit_zero : count_at_limit;
  assign fail_now       = (replay_request & limit_reached) | (consume & uncorrectable);
  assign start          = (replay_request | nack_stop) & ~fail_now & ~link_failed;
  assign replay_from    = nack_ok ? nack_seq : oldest;
  assign event_timeout  = timeout_fire;

  // replay flow control into the egress
  assign push_possible  = egress_count != 2'd3;
  assign data_held_next = read_issued | (read_data_valid & ~push_possible);
  assign worst_count    = {1'b0, egress_count} + {2'd0, read_data_valid & push_possible};
  assign read_now       = (state == READ) & (read_pointer != next_seq)
                        & (~data_held_next | (worst_count <= 3'd2));
  assign read_done      = (state == READ) & (read_pointer == next_seq) & ~read_issued & ~read_data_valid;

  assign replay_busy = state != IDLE;
  assign drain       = state == DRAIN;

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      read_pointer    <= 8'd0;
      first_pending   <= 1'b0;
      read_issued     <= 1'b0;
      issued_first    <= 1'b0;
      read_data_valid <= 1'b0;
      link_failed     <= 1'b0;
    end else if (fail_now || link_failed) begin
      state           <= IDLE;
      read_issued     <= 1'b0;
      read_data_valid <= 1'b0;
      link_failed     <= 1'b1;
    end else if (start) begin
      state           <= DRAIN;
      read_pointer    <= replay_from;
      first_pending   <= 1'b1;
      read_issued     <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      case (state)
        DRAIN:   state <= READ;
        READ:    if (read_done) state <= IDLE;
        default: state <= IDLE;
      endcase
      if (read_now) begin
        read_pointer  <= read_pointer + 8'd1;
        first_pending <= 1'b0;
      end
      read_issued     <= read_now;
      issued_first    <= first_pending;
      read_data_valid <= read_issued | (read_data_valid & ~push_possible);
    end
  end

  always_ff @(posedge clk) begin
    issued_seq <= read_pointer;
  end

  // read data register
  txl_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_issued),
    .scan_en   (scan_en),
    .gated_clk (read_gated_clk)
  );

  always_ff @(posedge read_gated_clk) begin
    read_data    <= {high_read_data[111:0], low_read_data[111:0]};
    replay_seq   <= issued_seq;
    replay_first <= issued_first;
  end

  // correct on the way to the egress
  txl_secded_decode u_low_decode (
    .codeword      (read_data[111:0]),
    .data          (low_data),
    .corrected     (low_corrected),
    .uncorrectable (low_uncorrectable)
  );

  txl_secded_decode u_high_decode (
    .codeword      (read_data[223:112]),
    .data          (high_data),
    .corrected     (high_corrected),
    .uncorrectable (high_uncorrectable)
  );

  assign uncorrectable     = low_uncorrectable | high_uncorrectable;
  assign consume           = read_data_valid & push_possible & (state == READ);
  assign replay_offered    = consume & ~link_failed;
  assign replay_push       = replay_offered & ~uncorrectable;
  assign replay_flit       = {high_data, low_data};
  assign event_corrected   = consume & ~uncorrectable & (low_corrected | high_corrected);
  assign event_uncorrected = consume & uncorrectable;

  // retry-buffer writes
  assign write = crc_push | (drain & crc_valid);

  txl_secded_encode u_low_encode (
    .data  (crc_flit[103:0]),
    .check (low_check)
  );

  txl_secded_encode u_high_encode (
    .data  (crc_flit[207:104]),
    .check (high_check)
  );

  // error injection
  // Kind 2 flips each bit whose lower neighbour is the position, and bit 0
  // for position 111, so a position of 112 or more flips no bit.
  assign inject_position = inject_config[14:8];

  always_comb begin
    for (int codeword_bit = 0; codeword_bit < 112; codeword_bit++) begin
      flip_mask[codeword_bit] = inject_armed
                              & (((inject_config[1:0] != 2'd0) & (inject_position == 7'(codeword_bit)))
                              | ((inject_config[1:0] == 2'd2) & (inject_position == 7'((codeword_bit + 111) % 112))));
    end
  end

  assign low_codeword  = {low_check, crc_flit[103:0]} ^ (inject_config[2] ? '0 : flip_mask);
  assign high_codeword = {high_check, crc_flit[207:104]} ^ (inject_config[2] ? flip_mask : '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_armed <= 1'b0;
    end else if (inject_arm) begin
      inject_armed <= 1'b1;
    end else if (write) begin
      inject_armed <= 1'b0;
    end
  end

  // retry macro ports
  assign low_chip_enable   = write | read_now;
  assign low_write_enable  = write;
  assign low_address       = write ? crc_seq : read_pointer;
  assign low_write_data    = {16'd0, low_codeword};
  assign high_chip_enable  = write | read_now;
  assign high_write_enable = write;
  assign high_address      = write ? crc_seq : read_pointer;
  assign high_write_data   = {16'd0, high_codeword};

  // time-out and retry count
  // The restart is registered to keep the ack path off the timer. The
  // time-out is therefore judged one cycle after the oldest number moves.
  assign sent_oldest = sent_valid & (sent_seq == oldest);

  always_ff @(posedge clk) begin
    if (rst) begin
      timer_restart <= 1'b1;
    end else begin
      timer_restart <= oldest_moves | sent_oldest | start;
    end
  end

  assign timer_run     = (sent_pointer != oldest) & ~stall & (ack_timeout != 16'd0) & ~link_failed;

  always_ff @(posedge clk) begin
    if (rst) begin
      timer         <= 16'd0;
      timer_expired <= 1'b0;
    end else if (timer_restart) begin
      timer         <= 16'd0;
      timer_expired <= 1'b0;
    end else if (timer_run) begin
      timer         <= timer + 16'd1;
      timer_expired <= (timer + 16'd1) >= ack_timeout;
    end else begin
      timer_expired <= 1'b0;
    end
  end

  // The sent pointer marks the next flit of the current pass, and is pulled
  // up when an ack frees flits beyond it. The distance the oldest number
  // moves is worked out for the ack and the nack before either is judged.
  assign advance_nack = nack_seq - oldest;
  assign advance_ack  = ack_seq - oldest + 8'd1;

  always_comb begin
    if (nack_ok) begin
      oldest_advance = advance_nack;
    end else if (ack_ok) begin
      oldest_advance = advance_ack;
    end else begin
      oldest_advance = 8'd0;
    end
  end

  always_comb begin
    sent_advance = sent_pointer;
    if (sent_valid && sent_seq == sent_pointer) begin
      sent_advance = sent_pointer + 8'd1;
    end
    if ((sent_advance - oldest) < oldest_advance) begin
      sent_advance = oldest_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_pointer <= 8'd0;
      retry_count  <= 8'd0;
    end else begin
      if (start) begin
        sent_pointer <= replay_from;
      end else begin
        sent_pointer <= sent_advance;
      end
      // Charge a replay only when its first flit carries the oldest number. A
      // first flit sent after a nack or an ack moved the oldest number on
      // charges nothing.
      if (oldest_moves) begin
        retry_count <= 8'd0;
      end else if (sent_oldest && sent_first && retry_count != 8'hFF) begin
        retry_count <= retry_count + 8'd1;
      end
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write && read_now));
      assert (!(crc_push && replay_busy));
    end
  end

endmodule
