// Line data and mask memory

module wdb_sram_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clock;
  logic write_clock;

  wdb_sram_clocks clocks (
    .clk(clk),
    .test_enable(test_enable),
    .read_enable(read_enable),
    .write_enable(write_enable),
    .read_clock(read_clock),
    .write_clock(write_clock)
  );

  fakeregfile_128x64 memory (
    .rclk(read_clock),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wclk(write_clock),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
