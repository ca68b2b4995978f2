// Register file macro model with the LEF pin names

module fakeregfile_32x46 (
  input              rclk,
  input              ren_in,
  input      [4:0]   raddr_in,
  output reg [45:0]  rdata_out,
  input              wclk,
  input              wen_in,
  input      [4:0]   waddr_in,
  input      [45:0]  wdata_in,
  input      [45:0]  wmask_in
);

  reg [45:0] words [0:31];

  // Read the word as it was before a write on the same edge
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= words[raddr_in];

  // Write the bits selected by the mask
  always @(posedge wclk)
    if (wen_in)
      words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

endmodule
