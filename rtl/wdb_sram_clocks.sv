// Macro port clocks

module wdb_sram_clocks (
  input  logic clk,
  input  logic test_enable,
  input  logic read_enable,
  input  logic write_enable,
  output logic read_clock,
  output logic write_clock
);

  // Clock each port only in the cycles that access it. The macro charges
  // its clock energy on every edge, whatever its enables hold.
  wdb_clock_gate read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(test_enable),
    .gated_clk(read_clock)
  );

  wdb_clock_gate write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(test_enable),
    .gated_clk(write_clock)
  );

endmodule
