// Link ECC check bits

module wdb_ecc_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // Select the data bits of each check bit. Data bit i has as its column
  // the (i+1)-th integer from 3 up that is not a power of two.
  function automatic logic [63:0] check_mask(input int check_bit);
    int data_bit;
    check_mask = '0;
    data_bit = 0;
    for (int column = 3; column < 128; column++) begin
      if ((column & (column - 1)) != 0 && data_bit < 64) begin
        check_mask[data_bit] = column[check_bit];
        data_bit++;
      end
    end
  endfunction

  for (genvar j = 0; j < 7; j++) begin : hamming
    localparam logic [63:0] MASK = check_mask(j);
    assign check[j] = ^(data & MASK);
  end

  // Cover data and check bits with the overall parity
  assign check[7] = ^{data, check[6:0]};

endmodule
