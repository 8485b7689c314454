// TXL transmit link layer

module txl #(
  parameter int LOOKAHEAD = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         agt_snp_valid,
  output logic         agt_snp_ready,
  input  logic [63:0]  agt_snp_hdr,
  input  logic         agt_rsp_valid,
  output logic         agt_rsp_ready,
  input  logic [63:0]  agt_rsp_hdr,
  input  logic         agt_wb_valid,
  output logic         agt_wb_ready,
  input  logic [63:0]  agt_wb_hdr,

  input  logic         agt_dat_valid,
  input  logic         agt_dat_class,
  input  logic         agt_dat_beat,
  input  logic [255:0] agt_dat_data,
  input  logic         agt_dat_credit_en,
  output logic         agt_dat_credit_rsp,
  output logic         agt_dat_credit_wb,

  output logic         phy_flit_valid,
  output logic [207:0] phy_flit,
  input  logic         phy_stall,

  input  logic         rxs_ack_valid,
  input  logic [7:0]   rxs_ack_seq,
  input  logic         rxs_nack_valid,
  input  logic [7:0]   rxs_nack_seq,
  input  logic [1:0]   rxs_credit_snp,
  input  logic [1:0]   rxs_credit_rsp,
  input  logic [1:0]   rxs_credit_wb,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic core_reset;
  logic apb_reset;

  // ingress
  logic         snoop_space;
  logic         response_space;
  logic         writeback_space;
  logic         snoop_accept;
  logic         response_accept;
  logic         writeback_accept;
  logic         snoop_valid;
  logic [63:0]  snoop_header;
  logic         response_valid;
  logic [63:0]  response_header;
  logic         writeback_valid;
  logic [63:0]  writeback_header;
  logic         beat_valid;
  logic         beat_class;
  logic         beat_index;
  logic         beat_follows;
  logic [255:0] beat_data;
  logic         credit_enable;
  logic         order_fault;

  // queues and windows
  logic [2:0]   snoop_refill_valid;
  logic         snoop_refill_waiting;
  logic [2:0]   snoop_refill_flag;
  logic [191:0] snoop_refill_word;
  logic [2:0]   response_refill_valid;
  logic         response_refill_waiting;
  logic [2:0]   response_refill_flag;
  logic [191:0] response_refill_word;
  logic [2:0]   writeback_refill_valid;
  logic         writeback_refill_waiting;
  logic [2:0]   writeback_refill_flag;
  logic [191:0] writeback_refill_word;
  logic [1:0]   snoop_pops;
  logic [1:0]   response_pops;
  logic [1:0]   writeback_pops;

  // line buffers
  logic [1:0]   line_staged;
  logic [511:0] response_line;
  logic [511:0] writeback_line;
  logic [1:0]   take_low;
  logic [1:0]   take_high;
  logic [1:0]   line_placed;
  logic [1:0]   credit_pulse;
  logic [1:0]   overflow_fault;
  logic         rsp_low_chip_enable;
  logic         rsp_low_write_enable;
  logic [5:0]   rsp_low_address;
  logic [255:0] rsp_low_write_data;
  logic [255:0] rsp_low_read_data;
  logic         rsp_high_chip_enable;
  logic         rsp_high_write_enable;
  logic [5:0]   rsp_high_address;
  logic [255:0] rsp_high_write_data;
  logic [255:0] rsp_high_read_data;
  logic         wb_low_chip_enable;
  logic         wb_low_write_enable;
  logic [5:0]   wb_low_address;
  logic [255:0] wb_low_write_data;
  logic [255:0] wb_low_read_data;
  logic         wb_high_chip_enable;
  logic         wb_high_write_enable;
  logic [5:0]   wb_high_address;
  logic [255:0] wb_high_write_data;
  logic [255:0] wb_high_read_data;

  // packer and pipeline
  logic         credit_load;
  logic         credit_error;
  logic         link_enabled;
  logic         link_failed;
  logic         data_fault;
  logic         number_available;
  logic         payload_taken;
  logic         flit_selected;
  logic         payload_valid;
  logic [191:0] payload;
  logic         crc_push;
  logic         crc_valid;
  logic [207:0] crc_flit;
  logic [7:0]   crc_seq;
  logic [7:0]   next_seq;
  logic         replay_busy;
  logic         drain;

  // egress
  logic [1:0]   egress_count;
  logic         egress_room;
  logic         replay_push;
  logic         replay_offered;
  logic [207:0] replay_flit;
  logic [7:0]   replay_seq;
  logic         replay_first;
  logic         push;
  logic         push_offered;
  logic [207:0] push_flit;
  logic [7:0]   push_seq;
  logic         push_first;
  logic         sent_valid;
  logic [7:0]   sent_seq;
  logic         sent_first;
  logic         stall;

  // retry macros
  logic         retry_low_chip_enable;
  logic         retry_low_write_enable;
  logic [7:0]   retry_low_address;
  logic [127:0] retry_low_write_data;
  logic [127:0] retry_low_read_data;
  logic         retry_high_chip_enable;
  logic         retry_high_write_enable;
  logic [7:0]   retry_high_address;
  logic [127:0] retry_high_write_data;
  logic [127:0] retry_high_read_data;

  // configuration and counters
  logic         event_corrected;
  logic         event_uncorrected;
  logic         event_nack;
  logic         event_timeout;
  logic         event_protocol;
  logic [7:0]   retry_limit;
  logic [15:0]  ack_timeout;
  logic         inject_arm;
  logic [14:0]  inject_config;
  logic         link_active;
  logic         acknowledge;
  logic [15:0]  snapshot;
  logic         apb_link_enable;
  logic [7:0]   apb_credit_snp;
  logic [7:0]   apb_credit_rsp;
  logic [7:0]   apb_credit_wb;
  logic [7:0]   apb_retry_limit;
  logic [15:0]  apb_ack_timeout;
  logic [14:0]  apb_inject_config;
  logic         request;
  logic         request_clear;
  logic [2:0]   request_select;
  logic [4:0]   request_mask;

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // reset synchronizers
  txl_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (core_reset)
  );

  txl_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .reset_n_in (presetn),
    .reset      (apb_reset)
  );

  // ingress
  txl_ingress u_ingress (
    .clk               (clk),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .agt_snp_valid     (agt_snp_valid),
    .agt_snp_ready     (agt_snp_ready),
    .agt_snp_hdr       (agt_snp_hdr),
    .agt_rsp_valid     (agt_rsp_valid),
    .agt_rsp_ready     (agt_rsp_ready),
    .agt_rsp_hdr       (agt_rsp_hdr),
    .agt_wb_valid      (agt_wb_valid),
    .agt_wb_ready      (agt_wb_ready),
    .agt_wb_hdr        (agt_wb_hdr),
    .agt_dat_valid     (agt_dat_valid),
    .agt_dat_class     (agt_dat_class),
    .agt_dat_beat      (agt_dat_beat),
    .agt_dat_data      (agt_dat_data),
    .agt_dat_credit_en (agt_dat_credit_en),
    .snoop_space       (snoop_space),
    .response_space    (response_space),
    .writeback_space   (writeback_space),
    .snoop_accept      (snoop_accept),
    .response_accept   (response_accept),
    .writeback_accept  (writeback_accept),
    .snoop_valid       (snoop_valid),
    .snoop_header      (snoop_header),
    .response_valid    (response_valid),
    .response_header   (response_header),
    .writeback_valid   (writeback_valid),
    .writeback_header  (writeback_header),
    .beat_valid        (beat_valid),
    .beat_class        (beat_class),
    .beat_index        (beat_index),
    .beat_follows      (beat_follows),
    .beat_data         (beat_data),
    .credit_enable     (credit_enable),
    .order_fault       (order_fault)
  );

  // header queues
  txl_hdr_queue #(.LOOKAHEAD(LOOKAHEAD)) u_snoop_queue (
    .clk            (clk),
    .rst            (core_reset),
    .scan_en        (scan_en),
    .accept         (snoop_accept),
    .accept_flag    (1'b0),
    .in_valid       (snoop_valid),
    .in_header      (snoop_header),
    .pops           (snoop_pops),
    .space          (snoop_space),
    .refill_valid   (snoop_refill_valid),
    .refill_waiting (snoop_refill_waiting),
    .refill_flag    (snoop_refill_flag),
    .refill_word    (snoop_refill_word)
  );

  txl_hdr_queue #(.LOOKAHEAD(LOOKAHEAD)) u_response_queue (
    .clk            (clk),
    .rst            (core_reset),
    .scan_en        (scan_en),
    .accept         (response_accept),
    .accept_flag    (agt_rsp_hdr[61]),
    .in_valid       (response_valid),
    .in_header      (response_header),
    .pops           (response_pops),
    .space          (response_space),
    .refill_valid   (response_refill_valid),
    .refill_waiting (response_refill_waiting),
    .refill_flag    (response_refill_flag),
    .refill_word    (response_refill_word)
  );

  txl_hdr_queue #(.LOOKAHEAD(LOOKAHEAD)) u_writeback_queue (
    .clk            (clk),
    .rst            (core_reset),
    .scan_en        (scan_en),
    .accept         (writeback_accept),
    .accept_flag    (1'b1),
    .in_valid       (writeback_valid),
    .in_header      (writeback_header),
    .pops           (writeback_pops),
    .space          (writeback_space),
    .refill_valid   (writeback_refill_valid),
    .refill_waiting (writeback_refill_waiting),
    .refill_flag    (writeback_refill_flag),
    .refill_word    (writeback_refill_word)
  );

  // line buffers
  txl_line_buffer u_response_line (
    .clk               (clk),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid & ~beat_class),
    .beat_index        (beat_index),
    .beat_follows      (beat_follows & ~beat_class),
    .beat_data         (beat_data),
    .take_low          (take_low[0]),
    .take_high         (take_high[0]),
    .line_placed       (line_placed[0]),
    .staged            (line_staged[0]),
    .line              (response_line),
    .credit_enable     (credit_enable),
    .credit_pulse      (credit_pulse[0]),
    .overflow_fault    (overflow_fault[0]),
    .low_chip_enable   (rsp_low_chip_enable),
    .low_write_enable  (rsp_low_write_enable),
    .low_address       (rsp_low_address),
    .low_write_data    (rsp_low_write_data),
    .low_read_data     (rsp_low_read_data),
    .high_chip_enable  (rsp_high_chip_enable),
    .high_write_enable (rsp_high_write_enable),
    .high_address      (rsp_high_address),
    .high_write_data   (rsp_high_write_data),
    .high_read_data    (rsp_high_read_data)
  );

  txl_line_buffer u_writeback_line (
    .clk               (clk),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid & beat_class),
    .beat_index        (beat_index),
    .beat_follows      (beat_follows & beat_class),
    .beat_data         (beat_data),
    .take_low          (take_low[1]),
    .take_high         (take_high[1]),
    .line_placed       (line_placed[1]),
    .staged            (line_staged[1]),
    .line              (writeback_line),
    .credit_enable     (credit_enable),
    .credit_pulse      (credit_pulse[1]),
    .overflow_fault    (overflow_fault[1]),
    .low_chip_enable   (wb_low_chip_enable),
    .low_write_enable  (wb_low_write_enable),
    .low_address       (wb_low_address),
    .low_write_data    (wb_low_write_data),
    .low_read_data     (wb_low_read_data),
    .high_chip_enable  (wb_high_chip_enable),
    .high_write_enable (wb_high_write_enable),
    .high_address      (wb_high_address),
    .high_write_data   (wb_high_write_data),
    .high_read_data    (wb_high_read_data)
  );

  // Credit pulses drop as soon as the synchronized reset is asserted.
  assign agt_dat_credit_rsp = credit_pulse[0] & ~core_reset;
  assign agt_dat_credit_wb  = credit_pulse[1] & ~core_reset;

  // line macros
  txl_ram_line u_rsp_beat0 (
    .clk          (clk),
    .chip_enable  (rsp_low_chip_enable),
    .write_enable (rsp_low_write_enable),
    .address      (rsp_low_address),
    .write_data   (rsp_low_write_data),
    .read_data    (rsp_low_read_data)
  );

  txl_ram_line u_rsp_beat1 (
    .clk          (clk),
    .chip_enable  (rsp_high_chip_enable),
    .write_enable (rsp_high_write_enable),
    .address      (rsp_high_address),
    .write_data   (rsp_high_write_data),
    .read_data    (rsp_high_read_data)
  );

  txl_ram_line u_wb_beat0 (
    .clk          (clk),
    .chip_enable  (wb_low_chip_enable),
    .write_enable (wb_low_write_enable),
    .address      (wb_low_address),
    .write_data   (wb_low_write_data),
    .read_data    (wb_low_read_data)
  );

  txl_ram_line u_wb_beat1 (
    .clk          (clk),
    .chip_enable  (wb_high_chip_enable),
    .write_enable (wb_high_write_enable),
    .address      (wb_high_address),
    .write_data   (wb_high_write_data),
    .read_data    (wb_high_read_data)
  );

  // packer
  txl_packer #(.LOOKAHEAD(LOOKAHEAD)) u_packer (
    .clk                      (clk),
    .rst                      (core_reset),
    .scan_en                  (scan_en),
    .snoop_refill_valid       (snoop_refill_valid),
    .snoop_refill_waiting     (snoop_refill_waiting),
    .snoop_refill_flag        (snoop_refill_flag),
    .snoop_refill_word        (snoop_refill_word),
    .response_refill_valid    (response_refill_valid),
    .response_refill_waiting  (response_refill_waiting),
    .response_refill_flag     (response_refill_flag),
    .response_refill_word     (response_refill_word),
    .writeback_refill_valid   (writeback_refill_valid),
    .writeback_refill_waiting (writeback_refill_waiting),
    .writeback_refill_flag    (writeback_refill_flag),
    .writeback_refill_word    (writeback_refill_word),
    .snoop_pops               (snoop_pops),
    .response_pops            (response_pops),
    .writeback_pops           (writeback_pops),
    .line_staged              (line_staged),
    .response_line            (response_line),
    .writeback_line           (writeback_line),
    .take_low                 (take_low),
    .take_high                (take_high),
    .line_placed              (line_placed),
    .rxs_credit_snp           (rxs_credit_snp),
    .rxs_credit_rsp           (rxs_credit_rsp),
    .rxs_credit_wb            (rxs_credit_wb),
    .credit_load              (credit_load),
    .credit_init_snp          (apb_credit_snp),
    .credit_init_rsp          (apb_credit_rsp),
    .credit_init_wb           (apb_credit_wb),
    .credit_error             (credit_error),
    .link_enabled             (link_enabled),
    .link_failed              (link_failed),
    .data_fault               (data_fault),
    .number_available         (number_available),
    .payload_taken            (payload_taken),
    .flit_selected            (flit_selected),
    .payload_valid            (payload_valid),
    .payload                  (payload)
  );

  // sequence number and CRC
  txl_crc u_crc (
    .clk           (clk),
    .rst           (core_reset),
    .scan_en       (scan_en),
    .payload_valid (payload_valid),
    .payload       (payload),
    .replay_busy   (replay_busy),
    .drain         (drain),
    .egress_room   (egress_room),
    .payload_taken (payload_taken),
    .crc_push      (crc_push),
    .crc_valid     (crc_valid),
    .crc_flit      (crc_flit),
    .crc_seq       (crc_seq),
    .next_seq      (next_seq)
  );

  // retry buffer
  txl_retry u_retry (
    .clk               (clk),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .rxs_ack_valid     (rxs_ack_valid),
    .rxs_ack_seq       (rxs_ack_seq),
    .rxs_nack_valid    (rxs_nack_valid),
    .rxs_nack_seq      (rxs_nack_seq),
    .flit_selected     (flit_selected),
    .next_seq          (next_seq),
    .number_available  (number_available),
    .crc_valid         (crc_valid),
    .crc_flit          (crc_flit),
    .crc_seq           (crc_seq),
    .crc_push          (crc_push),
    .replay_busy       (replay_busy),
    .drain             (drain),
    .egress_count      (egress_count),
    .replay_push       (replay_push),
    .replay_offered    (replay_offered),
    .replay_flit       (replay_flit),
    .replay_seq        (replay_seq),
    .replay_first      (replay_first),
    .sent_valid        (sent_valid),
    .sent_seq          (sent_seq),
    .sent_first        (sent_first),
    .stall             (stall),
    .retry_limit       (retry_limit),
    .ack_timeout       (ack_timeout),
    .inject_arm        (inject_arm),
    .inject_config     (inject_config),
    .link_failed       (link_failed),
    .event_corrected   (event_corrected),
    .event_uncorrected (event_uncorrected),
    .event_nack        (event_nack),
    .event_timeout     (event_timeout),
    .event_protocol    (event_protocol),
    .low_chip_enable   (retry_low_chip_enable),
    .low_write_enable  (retry_low_write_enable),
    .low_address       (retry_low_address),
    .low_write_data    (retry_low_write_data),
    .low_read_data     (retry_low_read_data),
    .high_chip_enable  (retry_high_chip_enable),
    .high_write_enable (retry_high_write_enable),
    .high_address      (retry_high_address),
    .high_write_data   (retry_high_write_data),
    .high_read_data    (retry_high_read_data)
  );

  txl_ram_retry u_retry_lo (
    .clk          (clk),
    .chip_enable  (retry_low_chip_enable),
    .write_enable (retry_low_write_enable),
    .address      (retry_low_address),
    .write_data   (retry_low_write_data),
    .read_data    (retry_low_read_data)
  );

  txl_ram_retry u_retry_hi (
    .clk          (clk),
    .chip_enable  (retry_high_chip_enable),
    .write_enable (retry_high_write_enable),
    .address      (retry_high_address),
    .write_data   (retry_high_write_data),
    .read_data    (retry_high_read_data)
  );

  // egress
  // Switch the replay mux from the replay state rather than from crc_push.
  // The CRC stage never pushes during a replay, and the retry unit pushes
  // only then.
  assign push         = crc_push | replay_push;
  assign push_offered = crc_push | replay_offered;
  assign push_flit    = replay_busy ? replay_flit : crc_flit;
  assign push_seq     = replay_busy ? replay_seq : crc_seq;
  assign push_first   = replay_busy & replay_first;

  txl_egress u_egress (
    .clk            (clk),
    .rst            (core_reset),
    .scan_en        (scan_en),
    .push           (push),
    .push_offered   (push_offered),
    .push_flit      (push_flit),
    .push_seq       (push_seq),
    .push_first     (push_first),
    .flush          (drain),
    .link_failed    (link_failed),
    .count          (egress_count),
    .room           (egress_room),
    .phy_stall      (phy_stall),
    .phy_flit_valid (phy_flit_valid),
    .phy_flit       (phy_flit),
    .sent_valid     (sent_valid),
    .sent_seq       (sent_seq),
    .sent_first     (sent_first),
    .stall          (stall)
  );

  // configuration, counters and crossings
  txl_core_regs u_core_regs (
    .clk                 (clk),
    .rst                 (core_reset),
    .scan_en             (scan_en),
    .link_enable_async   (apb_link_enable),
    .retry_limit_async   (apb_retry_limit),
    .ack_timeout_async   (apb_ack_timeout),
    .inject_config_async (apb_inject_config),
    .request_async       (request),
    .request_clear       (request_clear),
    .request_select      (request_select),
    .request_mask        (request_mask),
    .event_corrected     (event_corrected),
    .event_uncorrected   (event_uncorrected),
    .event_nack          (event_nack),
    .event_timeout       (event_timeout),
    .event_protocol      (event_protocol),
    .credit_error        (credit_error),
    .order_fault         (order_fault),
    .overflow_fault      (overflow_fault),
    .link_failed         (link_failed),
    .link_enabled        (link_enabled),
    .credit_load         (credit_load),
    .retry_limit         (retry_limit),
    .ack_timeout         (ack_timeout),
    .inject_arm          (inject_arm),
    .inject_config       (inject_config),
    .data_fault          (data_fault),
    .link_active         (link_active),
    .acknowledge         (acknowledge),
    .snapshot            (snapshot)
  );

  txl_regs u_regs (
    .pclk                (pclk),
    .prst                (apb_reset),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .core_in_reset_async (core_reset),
    .link_active_async   (link_active),
    .link_failed_async   (link_failed),
    .data_fault_async    (data_fault),
    .acknowledge_async   (acknowledge),
    .snapshot            (snapshot),
    .link_enable         (apb_link_enable),
    .credit_snp          (apb_credit_snp),
    .credit_rsp          (apb_credit_rsp),
    .credit_wb           (apb_credit_wb),
    .retry_limit         (apb_retry_limit),
    .ack_timeout         (apb_ack_timeout),
    .inject_config       (apb_inject_config),
    .request             (request),
    .request_clear       (request_clear),
    .request_select      (request_select),
    .request_mask        (request_mask)
  );

endmodule
