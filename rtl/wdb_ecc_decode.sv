// Link ECC correction

module wdb_ecc_decode (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  // Return the column of a data bit, the (i+1)-th integer from 3 up that is not a power of two
  function automatic logic [6:0] column_of(input int data_bit);
    int found;
    column_of = '0;
    found = 0;
    for (int column = 3; column < 128; column++) begin
      if ((column & (column - 1)) != 0) begin
        if (found == data_bit) begin
          column_of = column[6:0];
        end
        found++;
      end
    end
  endfunction

  localparam logic [6:0] LAST_COLUMN = column_of(63);

  logic [7:0]  expected;
  logic [6:0]  syndrome;
  logic        parity;
  logic [63:0] flip;
  logic        beyond_columns;

  // Recompute the check bits over the received data
  wdb_ecc_encode encode (
    .data(data),
    .check(expected)
  );

  assign syndrome = expected[6:0] ^ check[6:0];
  assign parity = ^{data, check};

  // Flip the data bit whose column matches an odd-parity syndrome
  for (genvar i = 0; i < 64; i++) begin : correct
    localparam logic [6:0] COLUMN = column_of(i);
    assign flip[i] = parity & (syndrome == COLUMN);
  end

  assign corrected = data ^ flip;

  // Classify the error. A syndrome above the last column with odd parity
  // matches no single bit, so it is reported as uncorrectable.
  assign beyond_columns = syndrome > LAST_COLUMN;
  assign single_error = parity & ~beyond_columns;
  assign double_error = (~parity & (syndrome != 7'd0)) | (parity & beyond_columns);

endmodule
