// TXL constant tables

package txl_pkg;

  localparam int CRC_MESSAGE_BITS = 200;
  localparam logic [15:0] CRC_POLYNOMIAL = 16'h1021;

  // For each CRC bit, the message bits it depends on (bits 199:0) and the
  // contribution of the initial value 0xFFFF (bit 200), found by running the
  // serial definition symbolically.
  function automatic logic [16*(CRC_MESSAGE_BITS+1)-1:0] crc_terms();
    localparam int WIDTH = CRC_MESSAGE_BITS + 1;
    logic [16*WIDTH-1:0] term;
    logic [WIDTH-1:0]    feedback;

    term = '0;
    for (int crc_bit = 0; crc_bit < 16; crc_bit++) begin
      term[WIDTH*crc_bit + CRC_MESSAGE_BITS] = 1'b1;
    end

    for (int message_bit = CRC_MESSAGE_BITS - 1; message_bit >= 0; message_bit--) begin
      feedback = term[WIDTH*15 +: WIDTH];
      feedback[message_bit] = ~feedback[message_bit];
      for (int crc_bit = 15; crc_bit > 0; crc_bit--) begin
        term[WIDTH*crc_bit +: WIDTH] = term[WIDTH*(crc_bit-1) +: WIDTH] ^ (CRC_POLYNOMIAL[crc_bit] ? feedback : '0);
      end
      term[0 +: WIDTH] = CRC_POLYNOMIAL[0] ? feedback : '0;
    end

    return term;
  endfunction

  // SEC-DED column of each of the 104 data bits: the 56 eight-bit values of
  // weight 3 in increasing order, then the first 48 values of weight 5.
  function automatic logic [8*104-1:0] secded_columns();
    logic [8*104-1:0]  column;
    int                found;
    int                ones;

    column = '0;
    found  = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        ones = 0;
        for (int position = 0; position < 8; position++) begin
          ones = ones + ((value >> position) & 1);
        end
        if (ones == weight && found < 104) begin
          column[8*found +: 8] = 8'(value);
          found = found + 1;
        end
      end
    end

    return column;
  endfunction

  // data bits covered by each check bit
  function automatic logic [8*104-1:0] secded_masks();
    logic [8*104-1:0] column;
    logic [8*104-1:0] mask;

    column = secded_columns();
    for (int check = 0; check < 8; check++) begin
      for (int data_bit = 0; data_bit < 104; data_bit++) begin
        mask[104*check + data_bit] = column[8*data_bit + check];
      end
    end

    return mask;
  endfunction

endpackage
