// TXL line buffer

module txl_line_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // beats of this class from the ingress register
  input  logic         beat_valid,
  input  logic         beat_index,
  input  logic         beat_follows,
  input  logic [255:0] beat_data,

  // packer
  input  logic         take_low,
  input  logic         take_high,
  input  logic         line_placed,
  output logic         staged,
  output logic [511:0] line,

  // agent credits
  input  logic         credit_enable,
  output logic         credit_pulse,
  output logic         overflow_fault,

  // beat 0 macro
  output logic         low_chip_enable,
  output logic         low_write_enable,
  output logic [5:0]   low_address,
  output logic [255:0] low_write_data,
  input  logic [255:0] low_read_data,

  // beat 1 macro
  output logic         high_chip_enable,
  output logic         high_write_enable,
  output logic [5:0]   high_address,
  output logic [255:0] high_write_data,
  input  logic [255:0] high_read_data
);

  // Line pointers carry one extra bit to tell a full buffer from an empty one.
  logic [6:0]   write_line;
  logic [6:0]   complete_line;
  logic [6:0]   read_low_line;
  logic [6:0]   read_high_line;

  logic         low_full;
  logic         high_full;
  logic         low_pending;
  logic         high_pending;
  logic         bypass_high;
  logic         dropping;
  logic [6:0]   credits_owed;

  logic         hold_valid;
  logic         hold_beat;
  logic [5:0]   hold_address;
  logic [255:0] hold_data;

  logic [255:0] staging_low;
  logic [255:0] staging_high;

  logic         beat0;
  logic         beat1;
  logic         buffer_empty;
  logic         buffer_full;
  logic         staging_free;
  logic         bypass_low;
  logic         load_low;
  logic         load_high;
  logic         read_low;
  logic         read_high;
  logic         new_low;
  logic         new_high;
  logic         hold_write_low;
  logic         hold_write_high;
  logic         direct_low;
  logic         direct_high;
  logic         to_hold;
  logic         hold_load;
  logic         low_load;
  logic         low_gated_clk;
  logic         high_gated_clk;
  logic         hold_gated_clk;

  assign beat0 = beat_valid & ~beat_index;
  assign beat1 = beat_follows;

  // bypass and overflow decisions
  assign buffer_empty = write_line == read_high_line;
  assign buffer_full  = (write_line - read_high_line) == 7'd64;
  assign staging_free = ~low_full & ~high_full & ~low_pending & ~high_pending & ~bypass_high;
  assign bypass_low   = beat0 & staging_free & buffer_empty;

  assign new_low  = beat0 & ~bypass_low & ~buffer_full;
  assign new_high = beat1 & ~bypass_high & ~dropping;

  // reads for staging
  assign read_low  = (~low_full | take_low) & ~low_pending & (complete_line != read_low_line);
  assign read_high = (~high_full | take_high) & ~high_pending & ~bypass_high
                   & ((read_high_line != read_low_line) | read_low);

  // A write that meets a read on its macro waits one cycle in the holding
  // register. Reads of one macro are never in consecutive cycles, so the
  // holding register always drains in the next cycle.
  assign hold_write_low  = hold_valid & ~hold_beat & ~read_low;
  assign hold_write_high = hold_valid & hold_beat & ~read_high;
  assign direct_low      = new_low & ~read_low & ~hold_write_low;
  assign direct_high     = new_high & ~read_high & ~hold_write_high;
  assign to_hold         = (new_low & ~direct_low) | (new_high & ~direct_high);

  // The write data select uses only the holding register state, because a
  // held write is the only write its macro can take in that cycle.
  assign low_chip_enable  = read_low | hold_write_low | direct_low;
  assign low_write_enable = ~read_low;
  assign low_address      = read_low ? read_low_line[5:0] : (hold_write_low ? hold_address : write_line[5:0]);
  assign low_write_data   = (hold_valid & ~hold_beat) ? hold_data : beat_data;

  assign high_chip_enable  = read_high | hold_write_high | direct_high;
  assign high_write_enable = ~read_high;
  assign high_address      = read_high ? read_high_line[5:0] : (hold_write_high ? hold_address : write_line[5:0]);
  assign high_write_data   = (hold_valid & hold_beat) ? hold_data : beat_data;

  // holding register
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      hold_beat  <= 1'b0;
    end else begin
      if (to_hold) begin
        hold_valid <= 1'b1;
        hold_beat  <= new_high & ~direct_high;
      end else if (hold_write_low || hold_write_high) begin
        hold_valid <= 1'b0;
      end
    end
  end

  // Load the holding register on every beat of the class. The exact hold
  // decision waits for the read decisions and arrives too late for a gate
  // enable. Overwriting a valid hold is safe because it is written to its
  // macro on the same edge.
  assign hold_load = beat0 | beat1;

  txl_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_gated_clk)
  );

  always_ff @(posedge hold_gated_clk) begin
    hold_address <= write_line[5:0];
    hold_data    <= beat_data;
  end

  // line pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_line     <= 7'd0;
      complete_line  <= 7'd0;
      read_low_line  <= 7'd0;
      read_high_line <= 7'd0;
      dropping       <= 1'b0;
    end else begin
      if (new_high) begin
        write_line <= write_line + 7'd1;
      end
      if (hold_write_high || direct_high) begin
        complete_line <= complete_line + 7'd1;
      end
      if (read_low) begin
        read_low_line <= read_low_line + 7'd1;
      end
      if (read_high) begin
        read_high_line <= read_high_line + 7'd1;
      end
      dropping <= beat0 & ~bypass_low & buffer_full;
    end
  end

  assign overflow_fault = beat0 & ~bypass_low & buffer_full;

  // staging state
  assign load_low  = low_pending | bypass_low;
  // A bypassed line loads beat 1 in the next cycle even when the beat is
  // missing, because the data fault already stops new data headers.
  assign load_high = high_pending | bypass_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_pending  <= 1'b0;
      high_pending <= 1'b0;
      bypass_high  <= 1'b0;
      low_full     <= 1'b0;
      high_full    <= 1'b0;
      staged       <= 1'b0;
    end else begin
      low_pending  <= read_low;
      high_pending <= read_high;
      bypass_high  <= bypass_low;
      low_full     <= load_low | (low_full & ~take_low);
      high_full    <= load_high | (high_full & ~take_high);
      staged       <= load_low | (staged & ~line_placed);
    end
  end

  // A beat 0 may also land in a low half that is empty and not waiting for a
  // read, whether or not it bypasses. Such a half is never read, and this
  // keeps the bypass compare of the line pointers off the gate enable.
  assign low_load = low_pending | (beat0 & ~low_full);

  txl_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (low_load),
    .scan_en   (scan_en),
    .gated_clk (low_gated_clk)
  );

  txl_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (load_high),
    .scan_en   (scan_en),
    .gated_clk (high_gated_clk)
  );

  always_ff @(posedge low_gated_clk) begin
    staging_low <= low_pending ? low_read_data : beat_data;
  end

  always_ff @(posedge high_gated_clk) begin
    staging_high <= high_pending ? high_read_data : beat_data;
  end

  assign line = {staging_high, staging_low};

  // agent credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credits_owed <= 7'd64;
      credit_pulse <= 1'b0;
    end else begin
      credit_pulse <= credit_enable & (credits_owed != 7'd0);
      credits_owed <= credits_owed + {6'd0, load_high} - {6'd0, credit_enable & (credits_owed != 7'd0)};
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(hold_load && hold_valid && !(hold_write_low || hold_write_high)));
      assert (!(take_low && !low_full));
      assert (!(take_high && !high_full));
      assert (!(line_placed && !staged));
      assert (!(low_pending && read_low));
      assert (!(high_pending && read_high));
    end
  end

endmodule
