// TXL SEC-DED decoder

module txl_secded_decode (
  input  logic [111:0] codeword,
  output logic [103:0] data,
  output logic         corrected,
  output logic         uncorrectable
);

  localparam logic [8*104-1:0] COLUMN = txl_pkg::secded_columns();

  logic [7:0]   expected;
  logic [7:0]   syndrome;
  logic [103:0] flip;
  logic         check_bit_error;

  txl_secded_encode u_encode (
    .data  (codeword[103:0]),
    .check (expected)
  );

  assign syndrome = expected ^ codeword[111:104];

  always_comb begin
    for (int data_bit = 0; data_bit < 104; data_bit++) begin
      flip[data_bit] = syndrome == COLUMN[8*data_bit +: 8];
    end
  end

  assign check_bit_error = (syndrome != 8'd0) && ((syndrome & (syndrome - 8'd1)) == 8'd0);
  assign data            = codeword[103:0] ^ flip;
  assign corrected       = (|flip) | check_bit_error;
  assign uncorrectable   = (syndrome != 8'd0) & ~corrected;

endmodule
