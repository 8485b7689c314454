// TXL SEC-DED encoder

module txl_secded_encode (
  input  logic [103:0] data,
  output logic [7:0]   check
);

  localparam logic [8*104-1:0] MASK = txl_pkg::secded_masks();

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      check[bit_index] = ^(data & MASK[104*bit_index +: 104]);
    end
  end

endmodule
